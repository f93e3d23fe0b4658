// Clock gate

module rof_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  output logic gated_clk
);

  // The latch in the cell samples enable while clk is low. test_mode forces the clock on in scan.
  sg13g2_slgcp_1 u_cell (
    .GATE (enable),
    .SCE  (test_mode),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
