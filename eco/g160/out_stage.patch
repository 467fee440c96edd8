160 MHz grade: the readout's 66-bit output register is clocked through a gate enabled by its load
condition, so m_axis_tready no longer fans out to a load mux on every bit. make g160-rtl applies it after
release 1.1's patch to a copy of rtl/ in build/g160.

--- a/rtl/cdec_out_fifo.sv
+++ b/rtl/cdec_out_fifo.sv
@@ -4,13 +4,15 @@
 // to that entry in the next cycle, so the 66-bit entries never load from the readout's select logic directly.
 // The oldest entry, picked by a one-hot read pointer, is popped whenever the skid register is empty, into the
 // output register if that is free or being taken and otherwise into the skid register. The pop and the credit
-// counters thus depend on flops only, and m_axis_tready goes no further than the output stage. A beat can
-// leave two cycles after its push at the earliest.
+// counters thus depend on flops only, and m_axis_tready goes no further than the output stage. There the
+// 66-bit output register is clocked through a gate that opens when it loads, so m_axis_tready drives the
+// gate's enable and the valid and skid flags only. A beat can leave two cycles after its push at the earliest.
 module cdec_out_fifo #(
   parameter int DEPTH = 9
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        test_mode,
 
   input  logic        push,
   input  logic [63:0] push_data,
@@ -41,6 +43,7 @@
   logic [65:0]           skid;
   logic                  skid_full;
   logic                  advance;
+  logic                  out_clk;
 
   assign pop   = filled && !skid_full;
   assign empty = !staged_valid && !filled && !m_axis_tvalid;
@@ -130,12 +133,22 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  // Only the beat's bits are behind the gate. m_axis_tvalid stays on clk, because it also clears when a
+  // beat is taken with nothing to follow it.
+  cdec_clock_gate u_gate_out (
+    .clk        (clk),
+    .rst_n      (rst_n),
+    .enable     (advance),
+    .test_enable(test_mode),
+    .gclk       (out_clk)
+  );
+
+  always_ff @(posedge out_clk or negedge rst_n) begin
     if (!rst_n) begin
       m_axis_tdata <= '0;
       m_axis_tuser <= 1'b0;
       m_axis_tlast <= 1'b0;
-    end else if (advance) begin
+    end else begin
       {m_axis_tuser, m_axis_tlast, m_axis_tdata} <= skid_full ? skid : head;
     end
   end
--- a/rtl/cdec_readout.sv
+++ b/rtl/cdec_readout.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
+  input  logic             test_mode,
 
   input  logic             row_ready,
   input  logic             row_closed,
@@ -202,6 +203,7 @@
   ) u_out_fifo (
     .clk           (clk),
     .rst_n         (rst_n),
+    .test_mode     (test_mode),
     .push          (push),
     .push_data     (push_data),
     .push_user     (header_push),
--- a/rtl/cdec_top.sv
+++ b/rtl/cdec_top.sv
@@ -289,6 +289,7 @@
   ) u_readout (
     .clk           (clk),
     .rst_n         (core_rst_n),
+    .test_mode     (test_mode),
     .row_ready     (row_ready),
     .row_closed    (row_closed),
     .row_dropped   (row_dropped),
