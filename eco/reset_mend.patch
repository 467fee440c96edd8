Release 1.3: a reset can only cut a coefficient access, never move it, and each domain's reset reaches
the far end of a ring handshake as a synchronous clear (design review rows 34 and 35). make eco-rtl applies it
after release 1.1's patch to the copy of rtl/ in build/eco.

--- a/rtl/cdec_part.sv
+++ b/rtl/cdec_part.sv
@@ -54,9 +54,7 @@
 
   // Reset synchronizers
   logic core_reset_n;
-  logic core_reset_ring_n;
   logic ring_reset_n;
-  logic ring_reset_core_n;
 
   cdec_reset_sync u_core_reset (
     .clk        (clk),
@@ -65,13 +63,6 @@
     .rst_n_sync (core_reset_n)
   );
 
-  cdec_reset_sync u_core_reset_ring (
-    .clk        (ring_clk),
-    .rst_n_async(rst_n),
-    .test_mode  (test_mode),
-    .rst_n_sync (core_reset_ring_n)
-  );
-
   cdec_reset_sync u_ring_reset (
     .clk        (ring_clk),
     .rst_n_async(ring_rst_n),
@@ -79,13 +70,6 @@
     .rst_n_sync (ring_reset_n)
   );
 
-  cdec_reset_sync u_ring_reset_core (
-    .clk        (clk),
-    .rst_n_async(ring_rst_n),
-    .test_mode  (test_mode),
-    .rst_n_sync (ring_reset_core_n)
-  );
-
   // Sweep controller
   logic        busy;
   logic        bist_active;
@@ -390,14 +374,14 @@
   ) u_ring_node (
     .ring_clk         (ring_clk),
     .ring_reset_n     (ring_reset_n),
-    .core_reset_ring_n(core_reset_ring_n),
+    .rst_n_level      (rst_n),
     .ring_in_data     (ring_in_data),
     .ring_in_frame    (ring_in_frame),
     .ring_out_data    (ring_out_data),
     .ring_out_frame   (ring_out_frame),
     .clk              (clk),
     .core_reset_n     (core_reset_n),
-    .ring_reset_core_n(ring_reset_core_n),
+    .ring_rst_n_level (ring_rst_n),
     .core_req         (core_req),
     .core_op          (core_op),
     .core_addr        (core_addr),
--- a/rtl/cdec_part_regs.sv
+++ b/rtl/cdec_part_regs.sv
@@ -77,23 +77,35 @@
     end
   end
 
-  // Coefficient port, the sweep's read-ahead never meets a ring access because of the refusal
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      coef_men  <= 2'b00;
-      coef_wen  <= 2'b00;
-      coef_ren  <= 1'b0;
-      coef_addr <= 8'd0;
+  // Coefficient port. The memories sample its registers at the next edge of their gated clock, and a
+  // reset must not move an access within that window, so none of them has an asynchronous clear.
+  // A ring access is decided a cycle ahead in one flip-flop of its own, whose inputs a reset may
+  // clear at any time; the port then takes the memory, address, data and mask from the held
+  // request, which stays put for the whole access. The sweep's read-ahead never meets a ring
+  // access because of the refusal, and a reset clears the port by its inputs within two edges.
+  logic access_write;
+  logic access_read;
+
+  always_ff @(posedge clk) begin
+    access_write <= coef_write_go;
+    access_read  <= coef_read_go;
+  end
+
+  always_ff @(posedge clk) begin
+    coef_men  <= {2{sweep_coef_read}} | ({2{access_write | access_read}} & memory);
+    coef_wen  <= {2{access_write}} & memory;
+    coef_ren  <= sweep_coef_read | access_read;
+    if (sweep_coef_read) begin
+      coef_addr <= sweep_coef_addr;
+    end else if (access_write | access_read) begin
+      coef_addr <= core_addr[9:2];
     end else begin
-      coef_men  <= {2{sweep_coef_read}} | ({2{coef_write_go | coef_read_go}} & memory);
-      coef_wen  <= {2{coef_write_go}} & memory;
-      coef_ren  <= sweep_coef_read | coef_read_go;
-      coef_addr <= sweep_coef_read ? sweep_coef_addr : core_addr[9:2];
+      coef_addr <= 8'd0;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (coef_write_go) begin
+    if (access_write) begin
       coef_din       <= core_wdata;
       coef_mask_low  <= ~core_addr[0];
       coef_mask_high <= core_addr[0];
@@ -121,7 +133,7 @@
 
   assign coef_clock_enable = coef_men | coef_men_held | {2{bist_active}};
 
-  // Answers, a coefficient read waits for its capture three cycles after the request
+  // Answers, a coefficient read waits for its capture four cycles after the request
   logic [2:1] read_step;
   logic       answer_coef;
   logic       answer_memory;
@@ -134,7 +146,7 @@
       core_status <= CORE_DONE;
       answer_coef <= 1'b0;
     end else begin
-      read_step <= {read_step[1], coef_read_go};
+      read_step <= {read_step[1], access_read};
       core_done <= (core_req & ~coef_read_go) | read_step[2];
       if (core_req) begin
         answer_coef <= coef_read_go;
--- a/rtl/cdec_ring_node.sv
+++ b/rtl/cdec_ring_node.sv
@@ -12,7 +12,7 @@
 ) (
   input  logic        ring_clk,
   input  logic        ring_reset_n,
-  input  logic        core_reset_ring_n,
+  input  logic        rst_n_level,
   input  logic [7:0]  ring_in_data,
   input  logic        ring_in_frame,
   output logic [7:0]  ring_out_data,
@@ -20,7 +20,7 @@
 
   input  logic        clk,
   input  logic        core_reset_n,
-  input  logic        ring_reset_core_n,
+  input  logic        ring_rst_n_level,
   output logic        core_req,
   output logic [2:0]  core_op,
   output logic [9:0]  core_addr,
@@ -108,6 +108,8 @@
   logic coef_write_point;
   logic core_point;
   logic core_down;
+  logic core_up;
+  logic ring_up;
   logic refuse_now;
   logic blocked_now;
 
@@ -122,7 +124,7 @@
   assign coef_write_point = body & is_coef_write & group_byte & (phase == 2'd2) & pending_valid & ring_in_frame;
 
   assign core_point = (reg_point & ~local_id & ~local_refused) | coef_read_point | coef_write_point;
-  assign core_down = ~core_reset_ring_n;
+  assign core_down = ~core_up;
   assign refuse_now = core_point & core_down;
   assign blocked_now = core_point & ~core_down & busy;
   assign launch = core_point & ~core_down & ~busy;
@@ -364,26 +366,39 @@
     end
   end
 
-  // Handshake, each end also cleared by the far domain's reset
-  logic ring_side_rst_n;
-  logic core_side_rst_n;
+  // Handshake. Each domain takes the other's reset pin through a two-flop synchronizer of its level,
+  // apart from the reset synchronizers, and uses it only as data: the ring domain as core_down, the
+  // core domain as the clear of the handshake's core end. Neither changes between its clock's edges.
   logic [44:0] core_request;
 
-  assign ring_side_rst_n = ring_reset_n & core_reset_ring_n;
-  assign core_side_rst_n = core_reset_n & ring_reset_core_n;
+  cdec_sync_2ff u_core_up_sync (
+    .clk  (ring_clk),
+    .rst_n(ring_reset_n),
+    .d    (rst_n_level),
+    .q    (core_up)
+  );
+
+  cdec_sync_2ff u_ring_up_sync (
+    .clk  (clk),
+    .rst_n(core_reset_n),
+    .d    (ring_rst_n_level),
+    .q    (ring_up)
+  );
 
   cdec_toggle_handshake #(
     .REQUEST_WIDTH (45),
     .RESPONSE_WIDTH(34)
   ) u_handshake (
     .ring_clk       (ring_clk),
-    .ring_side_rst_n(ring_side_rst_n),
+    .ring_rst_n     (ring_reset_n),
+    .ring_clear     (core_down),
     .launch         (launch),
     .request        (request),
     .busy           (busy),
     .response       (response),
     .clk            (clk),
-    .core_side_rst_n(core_side_rst_n),
+    .core_rst_n     (core_reset_n),
+    .core_clear     (~ring_up),
     .core_req       (core_req),
     .core_request   (core_request),
     .core_done      (core_done),
--- a/rtl/cdec_toggle_handshake.sv
+++ b/rtl/cdec_toggle_handshake.sv
@@ -1,18 +1,23 @@
-// Toggle handshake from the ring domain to the core domain with held request and response
+// Toggle handshake from the ring domain to the core domain with held request and response. Each end
+// is reset asynchronously only by its own domain's reset. The far domain's reset reaches it as a
+// synchronous clear, a level that the node has already taken through a synchronizer into this
+// domain, so no register of the handshake changes between its own clock edges.
 
 module cdec_toggle_handshake #(
   parameter int REQUEST_WIDTH  = 45,
   parameter int RESPONSE_WIDTH = 34
 ) (
   input  logic                      ring_clk,
-  input  logic                      ring_side_rst_n,
+  input  logic                      ring_rst_n,
+  input  logic                      ring_clear,
   input  logic                      launch,
   input  logic [REQUEST_WIDTH-1:0]  request,
   output logic                      busy,
   output logic [RESPONSE_WIDTH-1:0] response,
 
   input  logic                      clk,
-  input  logic                      core_side_rst_n,
+  input  logic                      core_rst_n,
+  input  logic                      core_clear,
   output logic                      core_req,
   output logic [REQUEST_WIDTH-1:0]  core_request,
   input  logic                      core_done,
@@ -27,9 +32,11 @@
   logic                      ack_toggle;
   logic [RESPONSE_WIDTH-1:0] held_response;
 
-  // Ring side
-  always_ff @(posedge ring_clk or negedge ring_side_rst_n) begin
-    if (!ring_side_rst_n) begin
+  // Ring side. While the core is in reset the toggle returns to 0, the state of the core end.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      req_toggle <= 1'b0;
+    end else if (ring_clear) begin
       req_toggle <= 1'b0;
     end else if (launch) begin
       req_toggle <= ~req_toggle;
@@ -42,9 +49,10 @@
     end
   end
 
+  // ack_toggle is 0 throughout a core reset, which outlasts the two stages
   cdec_sync_2ff u_ack_sync (
     .clk  (ring_clk),
-    .rst_n(ring_side_rst_n),
+    .rst_n(ring_rst_n),
     .d    (ack_toggle),
     .q    (ack_seen)
   );
@@ -52,19 +60,26 @@
   assign busy = req_toggle ^ ack_seen;
   assign response = held_response;
 
-  // Core side
+  // Core side. While the ring is in reset req_toggle returns to 0: the clear keeps that edge from
+  // passing for a request and returns ack_toggle to 0, the state of the ring end. The clear's
+  // synchronizer samples ring_rst_n itself, and req_toggle is cleared later through the ring's reset
+  // synchronizer, so the clear is never seen after the edge of req_toggle that the reset makes.
   cdec_sync_2ff u_req_sync (
     .clk  (clk),
-    .rst_n(core_side_rst_n),
+    .rst_n(core_rst_n),
     .d    (req_toggle),
     .q    (req_seen)
   );
 
-  always_ff @(posedge clk or negedge core_side_rst_n) begin
-    if (!core_side_rst_n) begin
+  always_ff @(posedge clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
       req_level  <= 1'b0;
       core_req   <= 1'b0;
       ack_toggle <= 1'b0;
+    end else if (core_clear) begin
+      req_level  <= req_seen;
+      core_req   <= 1'b0;
+      ack_toggle <= 1'b0;
     end else begin
       req_level  <= req_seen;
       core_req   <= req_seen ^ req_level;
@@ -73,7 +88,7 @@
   end
 
   always_ff @(posedge clk) begin
-    if (req_seen ^ req_level) begin
+    if ((req_seen ^ req_level) & ~core_clear) begin
       core_request <= held_request;
     end
     if (core_done) begin
--- a/rtl/cdec_top.sv
+++ b/rtl/cdec_top.sv
@@ -74,9 +74,7 @@
 
   // Resets
   logic core_rst_n;
-  logic core_reset_ring_n;
   logic ring_reset_n;
-  logic ring_reset_core_n;
 
   cdec_reset_sync u_core_reset_sync (
     .clk         (clk),
@@ -85,13 +83,6 @@
     .rst_n_sync  (core_rst_n)
   );
 
-  cdec_reset_sync u_core_reset_ring_sync (
-    .clk         (ring_clk),
-    .rst_n_async (rst_n),
-    .test_mode   (test_mode),
-    .rst_n_sync  (core_reset_ring_n)
-  );
-
   cdec_reset_sync u_ring_reset_sync (
     .clk         (ring_clk),
     .rst_n_async (ring_rst_n),
@@ -99,13 +90,6 @@
     .rst_n_sync  (ring_reset_n)
   );
 
-  cdec_reset_sync u_ring_reset_core_sync (
-    .clk         (clk),
-    .rst_n_async (ring_rst_n),
-    .test_mode   (test_mode),
-    .rst_n_sync  (ring_reset_core_n)
-  );
-
   // BIST request. The synchronizer stays by mbist_en at the west end, and one more register lets the request
   // cross to the middle on a bare wire before it meets the sequencer's row logic.
   logic bist_request_west;
@@ -158,14 +142,14 @@
   ) u_ring_node (
     .ring_clk          (ring_clk),
     .ring_reset_n      (ring_reset_n),
-    .core_reset_ring_n (core_reset_ring_n),
+    .rst_n_level       (rst_n),
     .ring_in_data      (chain_data[0]),
     .ring_in_frame     (chain_frame[0]),
     .ring_out_data     (chain_data[1]),
     .ring_out_frame    (chain_frame[1]),
     .clk               (clk),
     .core_reset_n      (core_rst_n),
-    .ring_reset_core_n (ring_reset_core_n),
+    .ring_rst_n_level  (ring_rst_n),
     .core_req          (core_req),
     .core_op           (core_op),
     .core_addr         (core_addr),
