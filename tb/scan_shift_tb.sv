// Scan shift bench

// Shifts a random pattern into every chain at once and watches each scan
// output: it must stay unknown until exactly the chain's length in cycles has
// passed, and then give back the pattern bit for bit. The chain lengths and
// polarities come as plusargs from the netlist's trace; a length of zero
// leaves a chain out.
`timescale 1ns/1ps

module scan_shift_tb;

`ifdef TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif
  localparam int MAX_BITS = 4096;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int unsigned length [CHAINS];
  int unsigned invert [CHAINS];
  int          first [CHAINS];
  int unsigned errors [CHAINS];
  logic        sent [CHAINS][MAX_BITS];
  int unsigned bits;
  int unsigned cycles;
  logic [31:0] state [CHAINS];

  // Shift mode: both controls high and the resets released, so that the
  // reset pins reach the registers straight through the synchronisers.
`ifdef TOP
  rds_top dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  rds_part dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .part_id(2'd0),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // next pattern bit of one chain
  function automatic logic next_bit(int chain);
    logic [31:0] value;
    value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[0];
  endfunction

  initial begin
    // read the chains
    if (!$value$plusargs("bits=%d", bits)) bits = 64;
    if (bits > MAX_BITS) bits = MAX_BITS;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int unsigned value;
      key = $sformatf("length%0d=%%d", chain);
      length[chain] = $value$plusargs(key, value) ? value : 0;
      key = $sformatf("invert%0d=%%d", chain);
      invert[chain] = $value$plusargs(key, value) ? value : 0;
      state[chain] = 32'h9e3779b9 ^ (chain * 32'h85ebca6b + 1);
      first[chain] = -1;
      errors[chain] = 0;
      if (length[chain] + bits > cycles) cycles = length[chain] + bits;
    end

    // Shift: drive the next bit, raise both clocks, then look at each output
    // after the edge, when it has taken `edges` edges.
    for (int unsigned edges = 1; edges <= cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        value = next_bit(chain);
        if (edges - 1 < bits) sent[chain][edges - 1] = value;
        scan_in[chain] = (edges - 1 < bits) ? value : 1'b0;
      end
      #10;
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #20;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] != 0) begin
          if (first[chain] < 0 && (scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1)) first[chain] = edges;
          if (edges >= length[chain] && edges - length[chain] < bits &&
              scan_out[chain] !== (sent[chain][edges - length[chain]] ^ invert[chain][0]))
            errors[chain]++;
        end
      end
      #5;
      core_clk = 1'b0;
      ring_clk = 1'b0;
      #15;
    end

    // report
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] != 0)
        $display("CHAIN %0d LENGTH %0d FIRST %0d ERRORS %0d", chain, length[chain], first[chain], errors[chain]);
    end
    $finish;
  end

endmodule
