Release 1.1: every column interface error flags the header of its own row (review row 27).
make eco-rtl applies it to a copy of rtl/ in build/eco, and rtl/ stays as released in 1.0.

--- a/rtl/cdec_col_if.sv
+++ b/rtl/cdec_col_if.sv
@@ -16,11 +16,10 @@
   input  logic        col_reset_next,
   input  logic        col_phase_next,
   input  logic        col_window_next,
-  input  logic        row_start,
 
   output logic [15:0] word,
   output logic        col_error,
-  output logic        row_error
+  output logic        res_error
 );
 
   // Pin registers
@@ -54,17 +53,36 @@
   logic [3:1] slot;
   logic       window_sampled;
 
+  // A row's first cycle at the pins, delayed to stand beside its col_error (review row 27)
+  logic row_first_q;
+  logic row_first_checked;
+  logic row_error;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      slot           <= '0;
-      window_sampled <= 1'b0;
-      col_error      <= 1'b0;
-      row_error      <= 1'b0;
+      slot              <= '0;
+      window_sampled    <= 1'b0;
+      col_error         <= 1'b0;
+      row_first_q       <= 1'b0;
+      row_first_checked <= 1'b0;
+      row_error         <= 1'b0;
     end else begin
-      slot           <= {slot[2:1], col_req};
-      window_sampled <= window_q;
-      col_error      <= window_sampled & (valid_q ^ slot[3]);
-      row_error      <= (row_error & ~row_start) | col_error;
+      slot              <= {slot[2:1], col_req};
+      window_sampled    <= window_q;
+      col_error         <= window_sampled & (valid_q ^ slot[3]);
+      row_first_q       <= col_start & col_reset & ~col_phase;
+      row_first_checked <= row_first_q;
+      row_error         <= (row_error & ~row_first_checked) | col_error;
+    end
+  end
+
+  // Flag of the last finished row. It is taken as the next row begins, and follows row_error while no
+  // row runs, so a row after which the sequencer stops is flagged too.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      res_error <= 1'b0;
+    end else if (row_first_checked | ~window_sampled) begin
+      res_error <= row_error;
     end
   end
 
--- a/rtl/cdec_linebuf_ctrl.sv
+++ b/rtl/cdec_linebuf_ctrl.sv
@@ -71,14 +71,12 @@
     end
   end
 
-  // Row error, over the cycles that are written
+  // Flag of the partition's last finished row, on its way to the middle (review row 27)
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       row_error <= 1'b0;
-    end else if (window_start) begin
-      row_error <= 1'b0;
-    end else if (macro_wen && result_error) begin
-      row_error <= 1'b1;
+    end else begin
+      row_error <= result_error;
     end
   end
 
--- a/rtl/cdec_part.sv
+++ b/rtl/cdec_part.sv
@@ -94,7 +94,6 @@
   logic        col_reset_next;
   logic        col_phase_next;
   logic        col_window_next;
-  logic        row_start;
   logic        acc_read;
   logic [7:0]  acc_read_addr;
   logic        acc_write;
@@ -133,7 +132,6 @@
     .col_reset_next        (col_reset_next),
     .col_phase_next        (col_phase_next),
     .col_window_next       (col_window_next),
-    .row_start             (row_start),
     .acc_read              (acc_read),
     .acc_read_addr         (acc_read_addr),
     .acc_write             (acc_write),
@@ -155,7 +153,6 @@
   // Column interface
   logic [15:0] word;
   logic        col_error;
-  logic        row_error;
 
   cdec_col_if u_col_if (
     .clk            (clk),
@@ -171,10 +168,9 @@
     .col_reset_next (col_reset_next),
     .col_phase_next (col_phase_next),
     .col_window_next(col_window_next),
-    .row_start      (row_start),
     .word           (word),
     .col_error      (col_error),
-    .row_error      (row_error)
+    .res_error      (res_error)
   );
 
   // Clock gates, one per macro port, the gain lanes and the collar
@@ -516,9 +512,7 @@
     .result   (result),
     .load_even(result_load_even),
     .load_odd (result_load_odd),
-    .row_error(row_error),
-    .res_data (res_data),
-    .res_error(res_error)
+    .res_data (res_data)
   );
 
 endmodule
--- a/rtl/cdec_readout.sv
+++ b/rtl/cdec_readout.sv
@@ -1,9 +1,10 @@
 // Readout of the line buffers onto the output stream
 //
-// Once a row's window has ended we send its header and then read the four buffers in column order, one word
-// per cycle while the output FIFO has room. A read is counted against the FIFO from the cycle it is issued,
-// and its data come back from every buffer after the same READ_LATENCY cycles, so a short shift register
-// here tells us which buffer's data to push and when. Backpressure therefore only holds the issue back.
+// Once a row has ended we send its header, with the partitions' error flags of that row, and then read the
+// four buffers in column order, one word per cycle while the output FIFO has room. A read is counted against
+// the FIFO from the cycle it is issued, and its data come back from every buffer after the same READ_LATENCY
+// cycles, so a short shift register here tells us which buffer's data to push and when. Backpressure
+// therefore only holds the issue back.
 module cdec_readout #(
   parameter int READ_LATENCY = 5
 ) (
@@ -11,6 +12,7 @@
   input  logic             rst_n,
 
   input  logic             row_ready,
+  input  logic             row_closed,
   input  logic             row_dropped,
   input  logic [15:0]      row_number,
   input  logic [7:0]       row_n,
@@ -30,10 +32,12 @@
   output logic             m_axis_tuser
 );
 
+  // CLOSING comes last, so that the release 1.0 codes of the other states stand
   typedef enum logic [1:0] {
     IDLE,
     HEADER,
-    DATA
+    DATA,
+    CLOSING
   } state_t;
 
   // A credit comes back READ_LATENCY + 4 cycles after its read is issued (issue register, the read, FIFO input
@@ -76,6 +80,11 @@
       case (state)
         IDLE: begin
           if (row_ready) begin
+            state <= CLOSING;
+          end
+        end
+        CLOSING: begin
+          if (row_closed) begin
             state <= HEADER;
           end
         end
@@ -107,8 +116,12 @@
       dropped_pending <= 16'd0;
       dropped_total   <= 16'd0;
     end else begin
+      if (row_closed) begin
+        header[35:32] <= row_errors;
+      end
       if (row_ready) begin
-        header          <= {16'd0, row_n, 4'd0, row_errors, dropped_pending, row_number};
+        header[63:36]   <= {16'd0, row_n, 4'd0};
+        header[31:0]    <= {dropped_pending, row_number};
         dropped_pending <= {15'd0, row_dropped};
       end else if (row_dropped && (dropped_pending != 16'hFFFF)) begin
         dropped_pending <= dropped_pending + 16'd1;
--- a/rtl/cdec_result_reg.sv
+++ b/rtl/cdec_result_reg.sv
@@ -8,9 +8,7 @@
   input  logic [16*GAIN_LANES-1:0] result,
   input  logic                     load_even,
   input  logic                     load_odd,
-  input  logic                     row_error,
-  output logic [63:0]              res_data,
-  output logic                     res_error
+  output logic [63:0]              res_data
 );
 
   localparam int SHARE = 4 / GAIN_LANES;
@@ -29,12 +27,4 @@
     end
   end
 
-  always_ff @(posedge gclk or negedge rst_n) begin
-    if (!rst_n) begin
-      res_error <= 1'b0;
-    end else if (load_even | load_odd) begin
-      res_error <= row_error;
-    end
-  end
-
 endmodule
--- a/rtl/cdec_sequencer.sv
+++ b/rtl/cdec_sequencer.sv
@@ -28,6 +28,7 @@
   output logic        window_start,
 
   output logic        row_ready,
+  output logic        row_closed,
   output logic        row_dropped,
   output logic [15:0] row_number,
   output logic [7:0]  row_n,
@@ -48,9 +49,13 @@
   // a cycle before the first write at S+8 (S+9 with two gain lanes).
   localparam logic [7:0] WINDOW_TICK = (GAIN_LANES == 2) ? 8'd13 : 8'd12;
 
-  // Row ready follows the last write at S+8+255 (S+9+510) once the error flags have reached the middle.
+  // Row ready follows the last write at S+8+255 (S+9+510) once the write flags have reached the middle.
   localparam logic [7:0] READY_TICK = 8'd20;
 
+  // The row's last cycle at the south pins is six cycles after its row_end. The partitions show its error
+  // flags four cycles later, and they reach the readout after four more stages (review row 27).
+  localparam logic [4:0] CLOSE_CYCLES = 5'd15;
+
   segment_t    segment;
   logic        active;
   logic [7:0]  tick;
@@ -183,13 +188,23 @@
   end
 
   // Row events for the readout and counters
+  logic [4:0] close_count;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       row_ready   <= 1'b0;
+      row_closed  <= 1'b0;
       row_dropped <= 1'b0;
+      close_count <= 5'd0;
     end else begin
       row_ready   <= active && results_spare && (tick == READY_TICK) && row_kept;
+      row_closed  <= (close_count == 5'd1);
       row_dropped <= (window_now && readout_reading) || abort;
+      if (row_end && row_kept) begin
+        close_count <= CLOSE_CYCLES;
+      end else if (close_count != 5'd0) begin
+        close_count <= close_count - 5'd1;
+      end
     end
   end
 
--- a/rtl/cdec_sweep_ctrl.sv
+++ b/rtl/cdec_sweep_ctrl.sv
@@ -28,7 +28,6 @@
   output logic        col_reset_next,
   output logic        col_phase_next,
   output logic        col_window_next,
-  output logic        row_start,
 
   output logic        acc_read,
   output logic [7:0]  acc_read_addr,
@@ -150,7 +149,6 @@
   assign col_reset_next = active & period_modreset;
   assign col_phase_next = active & period_phase;
   assign col_window_next = active;
-  assign row_start = start & modreset_q & ~phase_q;
 
   // Read stage, drives port A of both accumulator memories. Its next state also goes to the
   // coefficient port, which registers it, so the coefficient memories are read in the same cycle as
--- a/rtl/cdec_top.sv
+++ b/rtl/cdec_top.sv
@@ -215,6 +215,7 @@
   branch_out_t seq_out;
   logic        readout_reading;
   logic        row_ready;
+  logic        row_closed;
   logic        row_dropped;
   logic [15:0] row_number;
   logic [7:0]  row_n;
@@ -238,6 +239,7 @@
     .seq_busy        (seq_out.busy),
     .window_start    (seq_out.window_start),
     .row_ready       (row_ready),
+    .row_closed      (row_closed),
     .row_dropped     (row_dropped),
     .row_number      (row_number),
     .row_n           (row_n),
@@ -288,6 +290,7 @@
     .clk           (clk),
     .rst_n         (core_rst_n),
     .row_ready     (row_ready),
+    .row_closed    (row_closed),
     .row_dropped   (row_dropped),
     .row_number    (row_number),
     .row_n         (row_n),
