// Reset synchroniser
module rds_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic sync_rst_n
);

  logic first;
  logic second;

  // assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  // In scan mode the reset pin drives the registers directly, so that the
  // tester controls every reset.
  assign sync_rst_n = scan_mode ? rst_n : second;

endmodule
