// Clock gate
module rds_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // Instantiate the kit's gate so that simulation sees its latch.
  sg13g2_slgcp_1 u_cell (
    .CLK(clk),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated_clk)
  );

endmodule
