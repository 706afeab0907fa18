diff -ruN a/rtl/bolgatanga.sv b/rtl/bolgatanga.sv
--- a/rtl/bolgatanga.sv
+++ b/rtl/bolgatanga.sv
@@ -89,7 +89,7 @@
 
   logic        pixel_error;
   logic [1:0]  frame_error;
-  logic [5:0]  status_flags;
+  logic [6:0]  status_flags;
 
   logic        status_valid;
   logic [63:0] status_data;
@@ -132,6 +132,7 @@
 
   // estimator
   logic        estimate_done;
+  logic        thumb_good;
   logic [5:0]  estimate_width;
   logic [5:0]  estimate_height;
   logic        target_bank;
@@ -158,6 +159,7 @@
     .weight_addr    (weight_addr),
     .weight_wdata   (weight_wdata),
     .estimate_busy  (estimate_busy),
+    .thumb_good     (thumb_good),
     .estimate_done  (estimate_done),
     .estimate_width (estimate_width),
     .estimate_height(estimate_height),
@@ -189,6 +191,7 @@
     .frame_width    (frame_width),
     .frame_height   (frame_height),
     .estimate_done  (estimate_done),
+    .thumb_good     (thumb_good),
     .target_bank    (target_bank),
     .frame_last_line(frame_last_line),
     .next_set_busy  (next_set_busy),
diff -ruN a/rtl/bolgatanga_pkg.sv b/rtl/bolgatanga_pkg.sv
--- a/rtl/bolgatanga_pkg.sv
+++ b/rtl/bolgatanga_pkg.sv
@@ -44,4 +44,8 @@
   localparam logic [23:0] PHASE_Y_RESET = 24'hff8204;
   localparam logic [12:0] LAYER_SHIFT_RESET = {5'd8, 3'd0, 5'd7};
 
+  // largest thumbnail that gets an estimate
+  localparam logic [5:0] THUMB_MAX_WIDTH = 6'd60;
+  localparam logic [5:0] THUMB_MAX_HEIGHT = 6'd34;
+
 endpackage
diff -ruN a/rtl/config_regs.sv b/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -32,7 +32,7 @@
 
   input  logic        pixel_error,
   input  logic [1:0]  frame_error,
-  input  logic [5:0]  status_flags,
+  input  logic [6:0]  status_flags,
 
   output logic        status_full,
   output logic        status_valid,
@@ -173,7 +173,7 @@
   always_comb begin
     case (index)
       REG_ID: read_value = ID_VALUE;
-      REG_STATUS: read_value = {26'd0, status_flags};
+      REG_STATUS: read_value = {25'd0, status_flags};
       REG_PIXEL_ERRORS: read_value = {16'd0, pixel_errors};
       REG_FRAME_ERRORS: read_value = {16'd0, frame_errors};
       REG_FRAME_WIDTH: read_value = {19'd0, frame_width};
diff -ruN a/rtl/curve_estimator.sv b/rtl/curve_estimator.sv
--- a/rtl/curve_estimator.sv
+++ b/rtl/curve_estimator.sv
@@ -29,6 +29,7 @@
   input  logic [63:0]     weight_wdata,
 
   output logic            estimate_busy,
+  output logic            thumb_good,
   output logic            estimate_done,
   output logic [5:0]      estimate_width,
   output logic [5:0]      estimate_height,
@@ -43,6 +44,8 @@
   logic        capture_write;
   logic [10:0] capture_address;
   logic        close;
+  logic        good_size;
+  logic        good_close;
 
   thumbnail_capture u_capture (
     .clk          (clk),
@@ -56,6 +59,7 @@
     .write        (capture_write),
     .write_address(capture_address),
     .close        (close),
+    .good_size    (good_size),
     .width        (estimate_width),
     .height       (estimate_height)
   );
@@ -71,9 +75,9 @@
       param_bank <= 1'b0;
       estimate_done <= 1'b0;
     end else begin
-      start <= close;
+      start <= good_close;
       estimate_done <= param_valid && param_last;
-      if (close) begin
+      if (good_close) begin
         running <= 1'b1;
         param_bank <= target_bank;
       end else if (estimate_done) begin
@@ -82,7 +86,11 @@
     end
   end
 
+  // A thumbnail of a bad size closes without an estimate. The input hold still sees every close,
+  // so a bad close may hold the next beat for one cycle.
+  assign good_close = close && good_size;
   assign estimate_busy = running || close;
+  assign thumb_good = good_size;
 
   // scheduler
   logic        weight_read;
diff -ruN a/rtl/frame_sequencer.sv b/rtl/frame_sequencer.sv
--- a/rtl/frame_sequencer.sv
+++ b/rtl/frame_sequencer.sv
@@ -19,13 +19,14 @@
   input  logic [11:0] frame_height,
 
   input  logic        estimate_done,
+  input  logic        thumb_good,
 
   output logic        target_bank,
   output logic        frame_last_line,
   output logic        next_set_busy,
   output logic        pixel_error,
   output logic [1:0]  frame_error,
-  output logic [5:0]  status_flags,
+  output logic [6:0]  status_flags,
 
   output logic        map_bank,
   output logic        map_beat,
@@ -50,6 +51,7 @@
   logic        thumb_open;
   logic        estimate_running;
   logic        estimate_bank;
+  logic        size_error;
 
   // beat decode
   logic pixel_beat;
@@ -57,12 +59,14 @@
   logic frame_start;
   logic thumb_start;
   logic thumb_close;
+  logic good_close;
 
   assign pixel_beat = in_valid && (in_kind == KIND_PIXEL);
   assign thumb_beat = in_valid && (in_kind == KIND_THUMB);
   assign frame_start = pixel_beat && in_first;
   assign thumb_start = thumb_beat && in_first;
   assign thumb_close = thumb_beat && in_last && (thumb_open || in_first);
+  assign good_close = thumb_close && thumb_good;
 
   // position of the stage-0 beat in its frame
   logic        in_frame;
@@ -155,6 +159,7 @@
       thumb_open <= 1'b0;
       estimate_running <= 1'b0;
       estimate_bank <= 1'b0;
+      size_error <= 1'b0;
     end else begin
       if (frame_start) begin
         active_bank <= next_bank;
@@ -172,13 +177,18 @@
         estimate_running <= 1'b0;
         bank_valid[estimate_bank] <= 1'b1;
       end
-      // a close starts the next estimate into the bank that the next frame does not use
-      if (thumb_close) begin
+      // a close of a good size starts the next estimate into the bank that the next frame does
+      // not use; a bad size leaves every bank as it was
+      if (good_close) begin
         estimate_running <= 1'b1;
         estimate_bank <= ~next_bank;
         closed_bank <= ~next_bank;
         bank_valid[~next_bank] <= 1'b0;
       end
+
+      if (thumb_close) begin
+        size_error <= !thumb_good;
+      end
     end
   end
 
@@ -213,7 +223,7 @@
   // a frame start can end the active frame and find its own set busy in the same beat
   assign frame_error = 2'(early_end) + 2'(set_busy);
 
-  assign status_flags = {next_bank, active_bank, bank_valid, frame_active, estimate_running};
+  assign status_flags = {size_error, next_bank, active_bank, bank_valid, frame_active, estimate_running};
 
   // strobes to the upsampler
   assign map_bank = next_bank;
diff -ruN a/rtl/thumbnail_capture.sv b/rtl/thumbnail_capture.sv
--- a/rtl/thumbnail_capture.sv
+++ b/rtl/thumbnail_capture.sv
@@ -13,6 +13,7 @@
   output logic        write,
   output logic [10:0] write_address,
   output logic        close,
+  output logic        good_size,
   output logic [5:0]  width,
   output logic [5:0]  height
 );
@@ -34,6 +35,11 @@
 
   logic        frame_start;
 
+  // size check: the verdict is taken from the live size at the first beat and kept, so that a
+  // one-beat thumbnail is judged by its own size and not by the one latched before it
+  logic        first_good;
+  logic        kept_good;
+
   assign accepted = in_valid && (in_kind == KIND_THUMB) && (in_first || open);
 
   // a frame's first beat drops an open thumbnail, so it gets no estimate
@@ -47,10 +53,14 @@
   assign write = accepted && in_range;
   assign write_address = in_first ? 11'd0 : count;
   assign close = accepted && in_last;
+  assign first_good = (thumb_width != 6'd0) && (thumb_width <= THUMB_MAX_WIDTH)
+                   && (thumb_height != 6'd0) && (thumb_height <= THUMB_MAX_HEIGHT);
+  assign good_size = in_first ? first_good : kept_good;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       open <= 1'b0;
+      kept_good <= 1'b0;
       width <= '0;
       height <= '0;
       last_column <= '0;
@@ -62,6 +72,7 @@
     end else if (accepted) begin
       open <= !in_last;
       if (in_first) begin
+        kept_good <= first_good;
         width <= thumb_width;
         height <= thumb_height;
         last_column <= thumb_width - 6'd1;
