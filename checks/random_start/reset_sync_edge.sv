// Bench-only: one falling edge on every synchronized reset at the start of a random-start run

// The simulator applies an asynchronous clear only on its edge, so a synchronizer that starts at 0 leaves its
// reset net low without ever falling, and a flop behind a clock gate that is shut through the reset keeps
// its random start value. We hold each synchronizer output high for the first 0.5 ns and then release it,
// which gives the net the edge that the clear level acts through in silicon.
module reset_sync_edge;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    force cdec_reset_sync.rst_n_sync = 1'b1;
    #0.5;
    release cdec_reset_sync.rst_n_sync;
    $display("reset edge: %m");
  end

endmodule

bind cdec_reset_sync reset_sync_edge u_reset_sync_edge ();
