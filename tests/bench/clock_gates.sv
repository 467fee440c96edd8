// Clock gate check of the RTL bench, bound into every cdec_clock_gate
`timescale 1ns/1ps

// One gate's cycles against its wrapper's inputs. The kit's cell latches GATE and SCE while clk is low, so a
// cycle asks for a pulse when enable, test_enable or the reset was asserted as clk rose. We judge from the
// first falling edge of clk, once the cell's latch has been through a low phase.
module cdec_tb_gate_check (
  input logic clk,
  input logic rst_n,
  input logic enable,
  input logic test_enable,
  input logic gclk
);

  logic open;
  bit   asked = 0;
  bit   pulsed = 0;
  bit   judged = 0;

  always_latch
    if (!clk)
      open = enable || !rst_n || test_enable;

  always @(posedge clk)
    asked = open;

  always @(posedge gclk)
    pulsed = 1;

  // The first error ends the run, since a faulty gate repeats it in most cycles.
  always @(negedge clk) begin
    if (judged && pulsed != asked) begin
      if (pulsed)
        $display("ERROR at %0.3f ns: clock gate %m: gclk pulsed with enable, test_enable and reset all off", $realtime);
      else
        $display("ERROR at %0.3f ns: clock gate %m: no gclk pulse in a cycle that asked for one", $realtime);
      $display("BENCH FAIL: clock gate check");
      $finish;
    end
    pulsed = 0;
    judged = 1;
  end

endmodule

bind cdec_clock_gate cdec_tb_gate_check u_gate_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .enable     (enable),
  .test_enable(test_enable),
  .gclk       (gclk)
);
