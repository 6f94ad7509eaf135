// Arjuno-RDS partition
module rds_part
  import rds_pkg::*;
(
  // clock, reset and straps
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic [1:0]            part_id,

  // link streams from the receivers
  input  logic [2:0]            lnk_valid,
  input  logic [95:0]           lnk_object,
  input  logic                  lnk_end,
  input  logic [2:0]            lnk_verdict,
  input  logic [1:0]            lnk_end_slot,

  // event strobes from the timer
  input  logic                  evt_window,
  input  logic [1:0]            evt_slot,
  input  logic                  evt_apply,
  input  logic                  evt_read,
  input  logic [1:0]            evt_read_slot,

  // results to the reorder banks
  output logic                  res_valid,
  output logic [31:0]           res_word,
  output logic [RANK_BITS-1:0]  res_rank,
  output logic [1:0]            res_slot,

  // configuration chain
  input  logic                  chain_in_valid,
  input  logic                  chain_in_write,
  input  logic [11:0]           chain_in_address,
  input  logic [15:0]           chain_in_data,
  input  logic [1:0]            chain_in_status,
  output logic                  chain_out_valid,
  output logic                  chain_out_write,
  output logic [11:0]           chain_out_address,
  output logic [15:0]           chain_out_data,
  output logic [1:0]            chain_out_status,

  // scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out
);

  logic rst_n;

  logic [1:0] partition;

  logic        access_valid;
  logic        access_write;
  logic [11:0] access_address;
  logic [15:0] access_data;
  logic [1:0]  access_status;
  logic       window_start;
  logic [1:0] window_slot;
  logic       apply;
  logic       read_start;
  logic [1:0] read_slot_in;
  logic       frame_end;
  logic [2:0] frame_commit;
  logic [1:0] frame_slot;

  logic [2:0][8:0]                                  boundary;
  logic [LINKS_PER_PART-1:0][REGIONS-1:0]           overflow;
  logic [LINKS_PER_PART-1:0][3:0][REGIONS-1:0][3:0] committed;

  logic [LINKS_PER_PART-1:0]       write_enable;
  logic [LINKS_PER_PART-1:0][7:0]  write_address;
  logic [LINKS_PER_PART-1:0][31:0] write_data;
  logic [LINKS_PER_PART-1:0]       read_enable;
  logic [LINKS_PER_PART-1:0][7:0]  read_address;
  logic [LINKS_PER_PART-1:0][31:0] read_data;

  logic                     chain_clear;
  logic [REGIONS-1:0]       insert_valid;
  logic [REGIONS-1:0][31:0] insert_object;
  logic                     chain_done;
  logic [1:0]               read_slot;

  logic [REGIONS-1:0][N-1:0]                chain_valid;
  logic [REGIONS-1:0][N-1:0][9:0]           chain_pt;
  logic [REGIONS-1:0][N-1:0][RANK_BITS-1:0] chain_store;
  logic [REGIONS-1:0][N-1:0][21:0]          chain_payload;

  // synchronise the reset
  rds_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .sync_rst_n(rst_n)
  );

  // register the strap
  always_ff @(posedge core_clk) begin
    partition <= part_id;
  end

  // capture the register chain
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= chain_in_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    access_write <= chain_in_write;
    access_address <= chain_in_address;
    access_data <= chain_in_data;
    access_status <= chain_in_status;
  end

  // capture the event strobes and verdicts
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start <= 1'b0;
      window_slot <= '0;
      apply <= 1'b0;
      read_start <= 1'b0;
      read_slot_in <= '0;
      frame_end <= 1'b0;
      frame_commit <= '0;
      frame_slot <= '0;
    end else begin
      window_start <= evt_window;
      window_slot <= evt_slot;
      apply <= evt_apply;
      read_start <= evt_read;
      read_slot_in <= evt_read_slot;
      frame_end <= lnk_end;
      frame_commit <= lnk_verdict;
      frame_slot <= lnk_end_slot;
    end
  end

  // map and store each link
  for (genvar j = 0; j < LINKS_PER_PART; j++) begin : g_link
    rds_mapper u_mapper (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .lnk_valid(lnk_valid[j]),
      .lnk_object(lnk_object[32*j +: 32]),
      .window_start(window_start),
      .window_slot(window_slot),
      .frame_end(frame_end),
      .frame_commit(frame_commit[j]),
      .frame_slot(frame_slot),
      .boundary(boundary),
      .write_enable(write_enable[j]),
      .write_address(write_address[j]),
      .write_data(write_data[j]),
      .overflow(overflow[j]),
      .committed(committed[j])
    );

    rds_sram_2p u_bank (
      .clk(core_clk),
      .write_enable(write_enable[j]),
      .write_address(write_address[j]),
      .write_data(write_data[j]),
      .read_enable(read_enable[j]),
      .read_address(read_address[j]),
      .read_data(read_data[j])
    );
  end

  // read the previous event
  rds_scheduler u_scheduler (
    .clk(core_clk),
    .rst_n(rst_n),
    .read_start(read_start),
    .read_slot_in(read_slot_in),
    .committed(committed),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data),
    .chain_clear(chain_clear),
    .insert_valid(insert_valid),
    .insert_object(insert_object),
    .chain_done(chain_done),
    .read_slot(read_slot)
  );

  // sort each region
  for (genvar r = 0; r < REGIONS; r++) begin : g_region
    rds_sort_chain u_chain (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(chain_clear),
      .insert_valid(insert_valid[r]),
      .insert_object(insert_object[r]),
      .entry_valid(chain_valid[r]),
      .entry_pt(chain_pt[r]),
      .entry_store(chain_store[r]),
      .store_payload(chain_payload[r])
    );
  end

  // hold and unload the results
  rds_result_buffer u_result_buffer (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .part_id(partition),
    .load(chain_done),
    .load_slot(read_slot),
    .chain_valid(chain_valid),
    .chain_pt(chain_pt),
    .chain_store(chain_store),
    .chain_payload(chain_payload),
    .res_valid(res_valid),
    .res_word(res_word),
    .res_rank(res_rank),
    .res_slot(res_slot)
  );

  // configuration registers
  rds_part_regs u_regs (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .part_id(partition),
    .chain_in_valid(access_valid),
    .chain_in_write(access_write),
    .chain_in_address(access_address),
    .chain_in_data(access_data),
    .chain_in_status(access_status),
    .chain_out_valid(chain_out_valid),
    .chain_out_write(chain_out_write),
    .chain_out_address(chain_out_address),
    .chain_out_data(chain_out_data),
    .chain_out_status(chain_out_status),
    .apply(apply),
    .overflow(overflow),
    .boundary(boundary)
  );

  // The scan chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
