// Partition node of the register chain
module rds_part_regs
  import rds_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   scan_en,
  input  logic [1:0]                             part_id,

  // register chain pins
  input  logic                                   chain_in_valid,
  input  logic                                   chain_in_write,
  input  logic [11:0]                            chain_in_address,
  input  logic [15:0]                            chain_in_data,
  input  logic [1:0]                             chain_in_status,
  output logic                                   chain_out_valid,
  output logic                                   chain_out_write,
  output logic [11:0]                            chain_out_address,
  output logic [15:0]                            chain_out_data,
  output logic [1:0]                             chain_out_status,

  // boundaries and overflow counts
  input  logic                                   apply,
  input  logic [LINKS_PER_PART-1:0][REGIONS-1:0] overflow,
  output logic [2:0][8:0]                        boundary
);

  localparam int COUNTERS = LINKS_PER_PART * REGIONS;
  localparam logic [7:0] BOUNDARY_BASE = 8'h00;
  localparam logic [7:0] ACTIVE_BASE = 8'h03;
  localparam logic [7:0] OVERFLOW_BASE = 8'h10;
  localparam logic [7:0] OVERFLOW_CLEAR_BASE = 8'h30;
  localparam logic [2:0][8:0] BOUNDARY_RESET = {9'h080, 9'h000, 9'h180};

  logic [2:0][8:0]           shadow;
  logic [COUNTERS-1:0][15:0] counter;

  logic [3:0]  node;
  logic [7:0]  register;
  logic        claim;
  logic        claim_write;
  logic [15:0] read_value;
  logic        known;

  logic [2:0]          shadow_enable;
  logic [2:0]          shadow_clk;
  logic                active_enable;
  logic                active_clk;
  logic [COUNTERS-1:0] counter_write;
  logic [COUNTERS-1:0] counter_clear;
  logic [COUNTERS-1:0] counter_enable;
  logic [COUNTERS-1:0] counter_clk;

  // decode the access
  assign node = 4'd1 + 4'(part_id);
  assign register = chain_in_address[7:0];

  always_comb begin
    known = 1'b0;
    read_value = '0;
    for (int b = 0; b < 3; b++) begin
      known = known | (register == BOUNDARY_BASE + 8'(b)) | (register == ACTIVE_BASE + 8'(b));
      read_value = read_value | ({16{register == BOUNDARY_BASE + 8'(b)}} & 16'(shadow[b]));
      read_value = read_value | ({16{register == ACTIVE_BASE + 8'(b)}} & 16'(boundary[b]));
    end
    for (int c = 0; c < COUNTERS; c++) begin
      known = known | (register == OVERFLOW_BASE + 8'(c)) | (register == OVERFLOW_CLEAR_BASE + 8'(c));
      read_value = read_value | ({16{register == OVERFLOW_BASE + 8'(c)}} & counter[c]);
      read_value = read_value | ({16{register == OVERFLOW_CLEAR_BASE + 8'(c)}} & counter[c]);
    end
  end

  // An access refused upstream or already claimed passes unchanged.
  assign claim = chain_in_valid && chain_in_status == CHAIN_UNCLAIMED && chain_in_address[11:8] == node && known;
  assign claim_write = claim && chain_in_write;

  // register the chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chain_out_valid <= 1'b0;
      chain_out_write <= 1'b0;
      chain_out_address <= '0;
      chain_out_data <= '0;
      chain_out_status <= CHAIN_UNCLAIMED;
    end else begin
      chain_out_valid <= chain_in_valid;
      chain_out_write <= chain_in_write;
      chain_out_address <= chain_in_address;
      chain_out_data <= claim && !chain_in_write ? read_value : chain_in_data;
      chain_out_status <= claim ? CHAIN_DONE : chain_in_status;
    end
  end

  // Gated registers keep their gates open throughout reset, because a
  // simulator sees no reset edge when the reset is low from time zero.
  for (genvar b = 0; b < 3; b++) begin : g_boundary
    // write a shadow boundary
    assign shadow_enable[b] = !rst_n || (claim_write && register == BOUNDARY_BASE + 8'(b));

    rds_clock_gate u_gate (
      .clk(clk),
      .enable(shadow_enable[b]),
      .scan_en(scan_en),
      .gated_clk(shadow_clk[b])
    );

    always_ff @(posedge shadow_clk[b] or negedge rst_n) begin
      if (!rst_n) begin
        shadow[b] <= BOUNDARY_RESET[b];
      end else begin
        shadow[b] <= chain_in_data[8:0];
      end
    end
  end

  // copy the shadow set into the active set
  assign active_enable = !rst_n || apply;

  rds_clock_gate u_active_gate (
    .clk(clk),
    .enable(active_enable),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk or negedge rst_n) begin
    if (!rst_n) begin
      boundary <= BOUNDARY_RESET;
    end else begin
      boundary <= shadow;
    end
  end

  // count lost objects, a write or a clearing read winning over an increment
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    assign counter_write[c] = claim_write && (register == OVERFLOW_BASE + 8'(c) || register == OVERFLOW_CLEAR_BASE + 8'(c));
    assign counter_clear[c] = claim && !chain_in_write && register == OVERFLOW_CLEAR_BASE + 8'(c);
    assign counter_enable[c] = !rst_n || counter_write[c] || counter_clear[c] || (overflow[c / REGIONS][c % REGIONS] && counter[c] != 16'hFFFF);

    rds_clock_gate u_gate (
      .clk(clk),
      .enable(counter_enable[c]),
      .scan_en(scan_en),
      .gated_clk(counter_clk[c])
    );

    always_ff @(posedge counter_clk[c] or negedge rst_n) begin
      if (!rst_n) begin
        counter[c] <= '0;
      end else begin
        if (counter_write[c])
          counter[c] <= chain_in_data;
        else if (counter_clear[c])
          counter[c] <= '0;
        else
          counter[c] <= counter[c] + 16'd1;
      end
    end
  end

endmodule
