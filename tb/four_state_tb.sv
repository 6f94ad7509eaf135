// Four-state reset bench

// Applies both resets with every input idle, releases them and runs the
// clocks, then watches the outputs at each falling core edge until the end:
// no control output may be unknown or floating, and at the top each data
// output must be zero while its valid is low. Each watched output is reported
// with its count of bad samples.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 7.485;
  localparam real RING_PERIOD = 50.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic watching = 1'b0;
  int   cycles;
  int   samples;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

`ifdef TOP
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        tx0_valid;
  logic [65:0] tx0_data;
  logic        tx1_valid;
  logic [65:0] tx1_data;
  logic [8:0]  scan_out;

  rds_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(16'h0000),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .rx0_valid(1'b0),
    .rx0_data(34'h0),
    .rx1_valid(1'b0),
    .rx1_data(34'h0),
    .rx2_valid(1'b0),
    .rx2_data(34'h0),
    .rx3_valid(1'b0),
    .rx3_data(34'h0),
    .rx4_valid(1'b0),
    .rx4_data(34'h0),
    .rx5_valid(1'b0),
    .rx5_data(34'h0),
    .rx6_valid(1'b0),
    .rx6_data(34'h0),
    .rx7_valid(1'b0),
    .rx7_data(34'h0),
    .rx8_valid(1'b0),
    .rx8_data(34'h0),
    .rx9_valid(1'b0),
    .rx9_data(34'h0),
    .rx10_valid(1'b0),
    .rx10_data(34'h0),
    .rx11_valid(1'b0),
    .rx11_data(34'h0),
    .tx0_valid(tx0_valid),
    .tx0_data(tx0_data),
    .tx1_valid(tx1_valid),
    .tx1_data(tx1_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(9'h000),
    .scan_out(scan_out)
  );

  localparam int WATCHED = 9;
  string names [WATCHED] = '{"tx0_valid", "tx1_valid", "ring_out_valid", "scan_out",
                             "tx0_data", "tx1_data", "ring_out_data",
                             "tx0_data zero while idle", "tx1_data zero while idle"};
  int bad [WATCHED];

  // Count the bad samples of each watched output.
  task automatic look();
    if ($isunknown(tx0_valid)) bad[0]++;
    if ($isunknown(tx1_valid)) bad[1]++;
    if ($isunknown(ring_out_valid)) bad[2]++;
    if ($isunknown(scan_out)) bad[3]++;
    if ($isunknown(tx0_data)) bad[4]++;
    if ($isunknown(tx1_data)) bad[5]++;
    if ($isunknown(ring_out_data)) bad[6]++;
    if (tx0_valid !== 1'b1 && tx0_data !== 66'h0) bad[7]++;
    if (tx1_valid !== 1'b1 && tx1_data !== 66'h0) bad[8]++;
  endtask

  // The ring's data must also be zero while its valid is low; it changes on
  // the ring clock, so it is watched there.
  int ring_idle_bad = 0;
  int ring_samples = 0;
  always @(negedge ring_clk) begin
    if (watching) begin
      ring_samples++;
      if (ring_out_valid !== 1'b1 && ring_out_data !== 16'h0000) ring_idle_bad++;
    end
  end
`else
  logic        res_valid;
  logic [31:0] res_word;
  logic [3:0]  res_rank;
  logic [1:0]  res_slot;
  logic        chain_out_valid;
  logic        chain_out_write;
  logic [11:0] chain_out_address;
  logic [15:0] chain_out_data;
  logic [1:0]  chain_out_status;
  logic [7:0]  scan_out;

  rds_part dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .part_id(2'd1),
    .lnk_valid(3'b000),
    .lnk_object(96'h0),
    .lnk_end(1'b0),
    .lnk_verdict(3'b000),
    .lnk_end_slot(2'b00),
    .evt_window(1'b0),
    .evt_slot(2'b00),
    .evt_apply(1'b0),
    .evt_read(1'b0),
    .evt_read_slot(2'b00),
    .res_valid(res_valid),
    .res_word(res_word),
    .res_rank(res_rank),
    .res_slot(res_slot),
    .chain_in_valid(1'b0),
    .chain_in_write(1'b0),
    .chain_in_address(12'h000),
    .chain_in_data(16'h0000),
    .chain_in_status(2'b00),
    .chain_out_valid(chain_out_valid),
    .chain_out_write(chain_out_write),
    .chain_out_address(chain_out_address),
    .chain_out_data(chain_out_data),
    .chain_out_status(chain_out_status),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // The specification leaves the partition's data outputs open while their
  // valid is low, so only the valid bits and scan are watched.
  localparam int WATCHED = 3;
  string names [WATCHED] = '{"res_valid", "chain_out_valid", "scan_out"};
  int bad [WATCHED];

  task automatic look();
    if ($isunknown(res_valid)) bad[0]++;
    if ($isunknown(chain_out_valid)) bad[1]++;
    if ($isunknown(scan_out)) bad[2]++;
  endtask
`endif

  // Note which scan outputs were ever unknown.
  logic [$bits(scan_out)-1:0] scan_unknown = '0;

  always @(negedge core_clk) begin
    if (watching) begin
      samples++;
      look();
      for (int bit_index = 0; bit_index < $bits(scan_out); bit_index++)
        if ($isunknown(scan_out[bit_index])) scan_unknown[bit_index] = 1'b1;
    end
  end

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100;
    samples = 0;
    for (int index = 0; index < WATCHED; index++) bad[index] = 0;

    // Hold both resets over four ring periods, then release them between
    // edges of either clock.
    #(4 * RING_PERIOD + 1.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Leave four ring periods for the synchronisers and the first registers.
    #(4 * RING_PERIOD);
    watching = 1'b1;
    #(cycles * CORE_PERIOD);
    watching = 1'b0;

    // report
    for (int index = 0; index < WATCHED; index++)
      $display("OUTPUT %s SAMPLES %0d BAD %0d", names[index], samples, bad[index]);
`ifdef TOP
    $display("OUTPUT %s SAMPLES %0d BAD %0d", "ring_out_data zero while idle", ring_samples, ring_idle_bad);
`endif
    $display("SCAN UNKNOWN %b", scan_unknown);
    $finish;
  end

endmodule
