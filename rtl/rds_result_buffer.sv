// Result buffer of the four regions
module rds_result_buffer
  import rds_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic                                     scan_en,
  input  logic [1:0]                               part_id,

  // chains at the end of the reads
  input  logic                                     load,
  input  logic [1:0]                               load_slot,
  input  logic [REGIONS-1:0][N-1:0]                chain_valid,
  input  logic [REGIONS-1:0][N-1:0][9:0]           chain_pt,
  input  logic [REGIONS-1:0][N-1:0][RANK_BITS-1:0] chain_store,
  input  logic [REGIONS-1:0][N-1:0][21:0]          chain_payload,

  // results to the reorder banks
  output logic                                     res_valid,
  output logic [31:0]                              res_word,
  output logic [RANK_BITS-1:0]                     res_rank,
  output logic [1:0]                               res_slot
);

  localparam int LAST_QUARTER = REGIONS - 1;
  localparam int LAST_RANK = N - 1;

  logic [REGIONS-1:0][N-1:0]                held_valid;
  logic [REGIONS-1:0][N-1:0][9:0]           held_pt;
  logic [REGIONS-1:0][N-1:0][RANK_BITS-1:0] held_store;
  logic [REGIONS-1:0][N-1:0][21:0]          held_payload;
  logic                                     held_clk;

  logic                 active;
  logic [1:0]           quarter;
  logic [RANK_BITS-1:0] rank;
  logic [1:0]           slot;
  logic [1:0]           region;

  logic [REGIONS-1:0][N-1:0] rank_hot;
  logic [REGIONS-1:0][N-1:0] store_hot;

  logic                 pick_valid;
  logic [9:0]           pick_pt;
  logic [RANK_BITS-1:0] pick_store;

  logic                 entry_active;
  logic                 entry_valid;
  logic [9:0]           entry_pt;
  logic [RANK_BITS-1:0] entry_store;
  logic [1:0]           entry_region;
  logic [RANK_BITS-1:0] entry_rank;
  logic [21:0]          entry_payload;

  // copy the chains in one cycle
  rds_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_valid <= chain_valid;
    held_pt <= chain_pt;
    held_store <= chain_store;
    held_payload <= chain_payload;
  end

  // unload four quarters of N ranks, starting with region part_id
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      quarter <= '0;
      rank <= '0;
      slot <= '0;
    end else if (load) begin
      active <= 1'b1;
      quarter <= '0;
      rank <= '0;
      slot <= load_slot;
    end else if (active) begin
      if (rank == RANK_BITS'(LAST_RANK)) begin
        active <= quarter != 2'(LAST_QUARTER);
        quarter <= quarter + 2'd1;
        rank <= '0;
      end else begin
        rank <= rank + 1'b1;
      end
    end
  end

  assign region = part_id + quarter;

  // decode the rank and the store
  for (genvar r = 0; r < REGIONS; r++) begin : g_decode
    for (genvar k = 0; k < N; k++) begin : g_rank
      assign rank_hot[r][k] = region == 2'(r) && rank == RANK_BITS'(k);
      assign store_hot[r][k] = entry_region == 2'(r) && entry_store == RANK_BITS'(k);
    end
  end

  // pick the rank's pT and store
  always_comb begin
    pick_valid = 1'b0;
    pick_pt = '0;
    pick_store = '0;
    for (int r = 0; r < REGIONS; r++) begin
      for (int k = 0; k < N; k++) begin
        pick_valid = pick_valid | (rank_hot[r][k] & held_valid[r][k]);
        pick_pt = pick_pt | ({10{rank_hot[r][k]}} & held_pt[r][k]);
        pick_store = pick_store | ({RANK_BITS{rank_hot[r][k]}} & held_store[r][k]);
      end
    end
  end

  // register the picked rank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_active <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      entry_active <= active;
      entry_valid <= active && pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_pt <= pick_pt;
    entry_store <= pick_store;
    entry_region <= region;
    entry_rank <= rank;
  end

  // fetch the payload from its store
  always_comb begin
    entry_payload = '0;
    for (int r = 0; r < REGIONS; r++) begin
      for (int s = 0; s < N; s++) begin
        entry_payload = entry_payload | ({22{store_hot[r][s]}} & held_payload[r][s]);
      end
    end
  end

  // drive the ports, zero outside the unload and for an empty rank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_word <= '0;
      res_rank <= '0;
      res_slot <= '0;
    end else begin
      res_valid <= entry_active;
      res_word <= entry_valid ? {entry_pt, entry_payload} : '0;
      res_rank <= entry_active ? entry_rank : '0;
      res_slot <= entry_active ? slot : '0;
    end
  end

endmodule
