// Latch-based clock gate of the kit

module cdec_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Open while the reset is asserted, so that every flop behind the gate sees clock edges then.
  // Its reset does not depend on how a simulator treats a clear that is held from time zero.
  sg13g2_slgcp_1 u_cell (
    .GCLK(gclk),
    .GATE(enable || !rst_n),
    .CLK (clk),
    .SCE (test_enable)
  );

endmodule
