// Reorder banks
module rds_reorder
  import rds_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // results from the partitions
  input  logic [PARTS-1:0]              res_valid,
  input  logic [32*PARTS-1:0]           res_word,
  input  logic [RANK_BITS*PARTS-1:0]    res_rank,
  input  logic [2*PARTS-1:0]            res_slot,

  // output order
  output logic                          out_header,
  output logic [1:0]                    out_slot,
  output logic                          out_valid,
  output logic [32*REGIONS-1:0]         out_data
);

  // stage the results twice
  // All partitions unload in the same cycles, so partition 0's rank and slot
  // address every bank and the other partitions carry only their words.
  logic [PARTS-1:0]        first_valid;
  logic                    second_valid;
  logic [PARTS-1:0][31:0]  second_word;
  logic [RANK_BITS-1:0]    first_rank;
  logic [RANK_BITS-1:0]    second_rank;
  logic [1:0]              first_slot;
  logic [1:0]              second_slot;
  logic [PARTS-1:0]        first_clk;
  logic [PARTS-1:0]        second_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= '0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= res_valid;
      second_valid <= first_valid[0];
      for (int part = 1; part < PARTS; part++) begin
        assert (res_valid[part] == res_valid[0])
          else $error("rds_reorder: partition %0d unloads out of step", part);
        assert (!res_valid[0] || res_rank[RANK_BITS*part +: RANK_BITS] == res_rank[RANK_BITS-1:0])
          else $error("rds_reorder: partition %0d sends another rank", part);
        assert (!res_valid[0] || res_slot[2*part +: 2] == res_slot[1:0])
          else $error("rds_reorder: partition %0d sends another slot", part);
      end
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : g_part
    logic [31:0] first_word;
    logic [31:0] staged_word;

    rds_clock_gate u_first_gate (
      .clk(clk),
      .enable(res_valid[part]),
      .scan_en(scan_en),
      .gated_clk(first_clk[part])
    );

    always_ff @(posedge first_clk[part]) begin
      first_word <= res_word[32*part +: 32];
    end

    rds_clock_gate u_second_gate (
      .clk(clk),
      .enable(first_valid[part]),
      .scan_en(scan_en),
      .gated_clk(second_clk[part])
    );

    always_ff @(posedge second_clk[part]) begin
      staged_word <= first_word;
    end

    assign second_word[part] = staged_word;
  end

  always_ff @(posedge first_clk[0]) begin
    first_rank <= res_rank[RANK_BITS-1:0];
    first_slot <= res_slot[1:0];
  end

  always_ff @(posedge second_clk[0]) begin
    second_rank <= first_rank;
    second_slot <= first_slot;
  end

  // count the unload quarters, one-hot
  logic [3:0] quarter;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter <= 4'b0001;
    end else if (!second_valid) begin
      quarter <= 4'b0001;
    end else if (second_rank == RANK_BITS'(N - 1)) begin
      quarter <= {quarter[2:0], quarter[3]};
    end
  end

  // select each bank's partition
  // Bank r holds eta slice r, which partition (r - q) mod 4 sends in quarter q.
  logic                      write_enable;
  logic                      write_clk;
  logic [REGIONS-1:0][7:0]   write_address;
  logic [REGIONS-1:0][31:0]  write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= second_valid;
    end
  end

  rds_clock_gate u_write_gate (
    .clk(clk),
    .enable(second_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  for (genvar bank = 0; bank < REGIONS; bank++) begin : g_bank
    logic [1:0]  source_part;
    logic [31:0] source_word;
    logic [7:0]  bank_address;
    logic [31:0] bank_data;

    always_comb begin
      source_part = '0;
      source_word = '0;
      for (int part = 0; part < PARTS; part++) begin
        if (quarter[(bank - part) & 3]) begin
          source_part = source_part | 2'(part);
          source_word = source_word | second_word[part];
        end
      end
    end

    always_ff @(posedge write_clk) begin
      bank_address <= {second_slot, source_part, second_rank};
      bank_data <= source_word;
    end

    assign write_address[bank] = bank_address;
    assign write_data[bank] = bank_data;
  end

  // schedule the output reads
  // Reading starts in the cycle after quarter 3 reaches the write registers,
  // 3N + 1 cycles after the first unload write, so that no bank reads a word
  // in the cycle in which it is written. Bank 0 takes partition 1 in quarter 3.
  logic       read_start;
  logic       read_enable;
  logic [7:0] read_address;
  logic       read_last;

  assign read_start = write_enable && write_address[0][5:0] == {2'd1, 4'd0};
  assign read_last = read_address[5:4] == 2'd3 && read_address[3:0] == RANK_BITS'(N - 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (read_start) begin
      read_enable <= 1'b1;
    end else if (read_last) begin
      read_enable <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_address <= {write_address[0][7:6], 6'd0};
    end else if (read_enable && read_address[3:0] == RANK_BITS'(N - 1)) begin
      read_address[5:4] <= read_address[5:4] + 2'd1;
      read_address[3:0] <= 4'd0;
    end else if (read_enable) begin
      read_address[3:0] <= read_address[3:0] + 4'd1;
    end
  end

  // mark the output words
  logic read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_header <= 1'b0;
      read_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      out_header <= read_enable && read_address[5:0] == 6'd0;
      read_pending <= read_enable;
      out_valid <= read_pending;
    end
  end

  assign out_slot = read_address[7:6];

  // place the banks
  logic [REGIONS-1:0][31:0] read_data;

  rds_sram_2p u_bank0 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[0])
  );

  rds_sram_2p u_bank1 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[1])
  );

  rds_sram_2p u_bank2 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address[2]),
    .write_data(write_data[2]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[2])
  );

  rds_sram_2p u_bank3 (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address[3]),
    .write_data(write_data[3]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[3])
  );

  // register the read data beside each bank
  logic read_clk;

  rds_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_pending),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    out_data <= read_data;
  end

endmodule
