diff -ruN a/rtl/vsr_loader.sv b/rtl/vsr_loader.sv
--- a/rtl/vsr_loader.sv
+++ b/rtl/vsr_loader.sv
@@ -7,6 +7,7 @@
   output logic         load_done,
   output logic         load_short,
   output logic         load_long,
+  output logic         load_lost,
 
   input  logic [127:0] s_vol_tdata,
   input  logic         s_vol_tvalid,
@@ -45,6 +46,25 @@
   logic         long_next;
   logic         done_next;
 
+  logic         unmarked_beat;
+  logic [11:0]  segment_beats;
+  logic         segment_marked;
+  logic         moving_shape;
+  logic         moving_ready;
+  logic         fixed_ready;
+  logic         stream_end;
+  logic [11:0]  segment_step;
+  logic         marked_taken;
+  logic         pair_lost;
+  logic [3:0]   lost_pairs;
+  logic [3:0]   pairs_if_end;
+  logic [3:0]   pairs_if_not;
+  logic         lost_pending;
+  logic         starting;
+  logic         retire_if_end;
+  logic         retire_if_not;
+  logic         retire;
+
   logic [1:0]   x_word;
   logic [3:0]   y_quotient;
   logic [1:0]   y_remainder;
@@ -107,6 +127,79 @@
     end
   end
 
+  // pairs whose mark was lost
+  // A segment runs from a slab end, a marked beat or a reset to the next
+  // slab end. An unmarked segment of exactly one moving slab followed by an
+  // unmarked segment of exactly one fixed slab is a pair without its mark,
+  // and it retires the oldest descriptor that has not met its own pair.
+  // A descriptor is retired where it waits or as its load starts, so the
+  // loader never waits while a lost pair is pending. The retire overrides
+  // the framing state machine as its last step, because the stream ports
+  // reach it late.
+  // Every term that the stream ports decide is formed from registers twice,
+  // for a slab end in this cycle and for none, and stream_end selects.
+  assign unmarked_beat = s_vol_tvalid & accepting & ~s_vol_tuser;
+  assign stream_end = unmarked_beat & s_vol_tlast;
+  assign moving_ready = ~segment_marked & (segment_beats == 12'd2303);
+  assign fixed_ready = ~segment_marked & (segment_beats == 12'd767) & moving_shape;
+  assign pair_lost = stream_end & fixed_ready;
+  assign starting = (state == IDLE) & load_start;
+  assign retire_if_end = fixed_ready & ((state == START) | starting) | starting & lost_pending;
+  assign retire_if_not = starting & lost_pending;
+  assign retire = stream_end ? retire_if_end : retire_if_not;
+
+  // A marked beat is taken only while a descriptor waits, and an unmarked
+  // one whenever the loader accepts, so the ports select among values that
+  // registers have formed.
+  assign segment_step = (segment_beats == 12'hfff) ? segment_beats : segment_beats + 12'd1;
+  assign marked_taken = (state == START);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      segment_beats <= 12'd0;
+      segment_marked <= 1'b0;
+      moving_shape <= 1'b0;
+    end else if (s_vol_tvalid && accepting) begin
+      if (!s_vol_tuser) begin
+        segment_beats <= s_vol_tlast ? 12'd0 : segment_step;
+        segment_marked <= s_vol_tlast ? 1'b0 : segment_marked;
+        moving_shape <= s_vol_tlast ? moving_ready : moving_shape;
+      end else if (marked_taken) begin
+        segment_beats <= s_vol_tlast ? 12'd0 : 12'd1;
+        segment_marked <= ~s_vol_tlast;
+        moving_shape <= s_vol_tlast ? 1'b0 : moving_shape;
+      end
+    end
+  end
+
+  // A lost pair that retires a descriptor in its own last cycle is not
+  // counted. The count saturates, so a sixteenth pending lost pair is lost.
+  always_comb begin
+    pairs_if_end = lost_pairs;
+    if (fixed_ready && !retire_if_end && (lost_pairs != 4'hf)) begin
+      pairs_if_end = lost_pairs + 4'd1;
+    end else if (!fixed_ready && retire_if_end) begin
+      pairs_if_end = lost_pairs - 4'd1;
+    end
+    pairs_if_not = lost_pairs;
+    if (retire_if_not) begin
+      pairs_if_not = lost_pairs - 4'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lost_pairs <= 4'd0;
+      lost_pending <= 1'b0;
+    end else if (stream_end) begin
+      lost_pairs <= pairs_if_end;
+      lost_pending <= pairs_if_end != 4'd0;
+    end else begin
+      lost_pairs <= pairs_if_not;
+      lost_pending <= pairs_if_not != 4'd0;
+    end
+  end
+
   // slab framing
   // Any framing error ends the pair at once. The rest of its beats are then
   // discarded as unmarked beats, up to the next pair's mark.
@@ -173,11 +266,22 @@
       state <= IDLE;
       accepting <= 1'b0;
     end else begin
-      state <= state_next;
+      state <= retire ? IDLE : state_next;
       accepting <= 1'b1;
     end
   end
 
+  // a descriptor can be retired in the cycle of its own load_start
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      load_lost <= 1'b0;
+    end else if (load_start) begin
+      load_lost <= retire;
+    end else begin
+      load_lost <= load_lost | retire;
+    end
+  end
+
   // framing flags, held from the slab's end to load_done
   always_ff @(posedge clk) begin
     if (rst || load_start) begin
@@ -209,7 +313,7 @@
       near_done <= 1'b0;
     end else begin
       near_we <= bank_select;
-      near_done <= done_next;
+      near_done <= done_next | retire;
     end
   end
 
diff -ruN a/rtl/vsr_regs.sv b/rtl/vsr_regs.sv
--- a/rtl/vsr_regs.sv
+++ b/rtl/vsr_regs.sv
@@ -19,7 +19,7 @@
   input  logic        settings_done,
 
   input  logic        status_load,
-  input  logic [81:0] status_data
+  input  logic [83:0] status_data
 );
 
   localparam logic [5:0] ADDR_ID = 6'h00;
@@ -33,7 +33,7 @@
   localparam logic [5:0] ADDR_RAMP2 = 6'h0a;
 
   localparam logic [26:0] RAMP_RESET = 27'h100;
-  localparam logic [31:0] ID_VALUE = {16'h5652, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h5652, 8'h02, 8'(LANES)};
 
   logic        clear;
   logic [5:0]  word_addr;
@@ -64,11 +64,11 @@
   logic        ramp2_clk;
   logic        rdata_clk;
 
-  logic [2:0]  sticky;
-  logic [2:0]  sticky_set;
-  logic [2:0]  sticky_clear;
-  logic [5:0]  error_counts;
-  logic [5:0]  error_counts_seen;
+  logic [3:0]  sticky;
+  logic [3:0]  sticky_set;
+  logic [3:0]  sticky_clear;
+  logic [7:0]  error_counts;
+  logic [7:0]  error_counts_seen;
   logic        primed;
   logic        status_fresh;
 
@@ -194,8 +194,8 @@
 
   // error flags
   // status_data holds a new word from the cycle after status_load
-  assign error_counts = status_data[7:2];
-  assign sticky_clear = (plain_access & reg_we & hit_status) ? reg_wdata[10:8] : 3'b000;
+  assign error_counts = {status_data[83:82], status_data[7:2]};
+  assign sticky_clear = (plain_access & reg_we & hit_status) ? reg_wdata[11:8] : 4'b0000;
 
   always_ff @(posedge clk) begin
     if (clear) begin
@@ -206,14 +206,14 @@
   end
 
   always_comb begin
-    for (int i = 0; i < 3; i++) begin
+    for (int i = 0; i < 4; i++) begin
       sticky_set[i] = status_fresh & primed & (error_counts[2*i +: 2] != error_counts_seen[2*i +: 2]);
     end
   end
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      sticky <= 3'b000;
+      sticky <= 4'b0000;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_set;
     end
@@ -222,7 +222,7 @@
   // the first status word after a reset of either domain only sets the baseline
   always_ff @(posedge clk) begin
     if (clear) begin
-      error_counts_seen <= 6'd0;
+      error_counts_seen <= 8'd0;
       primed <= 1'b0;
     end else if (status_fresh) begin
       error_counts_seen <= error_counts;
@@ -235,7 +235,7 @@
     case (word_addr)
       ADDR_ID:         read_value = ID_VALUE;
       ADDR_CTRL:       read_value = {31'd0, ctrl_enable};
-      ADDR_STATUS:     read_value = {21'd0, sticky, 6'd0, status_data[1:0]};
+      ADDR_STATUS:     read_value = {20'd0, sticky, 6'd0, status_data[1:0]};
       ADDR_PAIRS:      read_value = status_data[39:8];
       ADDR_LAST:       read_value = status_data[71:40];
       ADDR_LAST_FLAGS: read_value = {22'd0, status_data[81:72]};
diff -ruN a/rtl/vsr_seq.sv b/rtl/vsr_seq.sv
--- a/rtl/vsr_seq.sv
+++ b/rtl/vsr_seq.sv
@@ -15,6 +15,7 @@
   input  logic               load_done,
   input  logic               load_short,
   input  logic               load_long,
+  input  logic               load_lost,
 
   output logic               iter_start,
   output logic               iter_first,
@@ -44,7 +45,7 @@
   output logic [63:0]        rec_word3,
   input  logic               rec_taken,
 
-  output logic [81:0]        status
+  output logic [83:0]        status
 );
 
   typedef enum logic [2:0] {
@@ -101,6 +102,7 @@
   logic [1:0]          seam_errors;
   logic [1:0]          short_slabs;
   logic [1:0]          long_slabs;
+  logic [1:0]          lost_marks;
 
   logic                descriptor_clk;
   logic                result_clk;
@@ -223,7 +225,7 @@
   assign at_edge = (moved_x == 3'sd3) | (moved_x == -3'sd3) | (moved_y == 3'sd3) | (moved_y == -3'sd3) | (moved_z == 3'sd3) | (moved_z == -3'sd3);
   assign at_limit = iteration == 4'd8;
   assign converged = winner == CENTER;
-  assign load_failed = (seam == 2'd3) | load_short | load_long;
+  assign load_failed = (seam == 2'd3) | load_short | load_long | load_lost;
 
   // phases
   always_ff @(posedge clk) begin
@@ -263,6 +265,7 @@
             flags[0] <= seam == 2'd3;
             flags[1] <= load_short;
             flags[2] <= load_long;
+            flags[6] <= load_lost;
           end else if (load_done) begin
             state <= ITERATE;
             iter_start <= 1'b1;
@@ -351,6 +354,7 @@
       seam_errors <= 2'd0;
       short_slabs <= 2'd0;
       long_slabs <= 2'd0;
+      lost_marks <= 2'd0;
     end else begin
       pairs <= pairs + 32'd1;
       last <= {center_z[2], center_z, center_y[2], center_y, center_x[2], center_x, iteration, tag};
@@ -358,9 +362,10 @@
       seam_errors <= seam_errors + {1'b0, flags[0]};
       short_slabs <= short_slabs + {1'b0, flags[1]};
       long_slabs <= long_slabs + {1'b0, flags[2]};
+      lost_marks <= lost_marks + {1'b0, flags[6]};
     end
   end
 
-  assign status = {last_flags, last, pairs, long_slabs, short_slabs, seam_errors, settings_ready, state != IDLE};
+  assign status = {lost_marks, last_flags, last, pairs, long_slabs, short_slabs, seam_errors, settings_ready, state != IDLE};
 
 endmodule
diff -ruN a/rtl/vsr_top.sv b/rtl/vsr_top.sv
--- a/rtl/vsr_top.sv
+++ b/rtl/vsr_top.sv
@@ -68,14 +68,15 @@
   logic                         settings_done;
   logic                         settings_load;
   logic [81:0]                  settings;
-  logic [81:0]                  status;
+  logic [83:0]                  status;
   logic                         status_load;
-  logic [81:0]                  status_data;
+  logic [83:0]                  status_data;
 
   logic                         load_start;
   logic                         load_done;
   logic                         load_short;
   logic                         load_long;
+  logic                         load_lost;
   logic [8:0]                   mb_we;
   logic [2:0]                   fb_we;
   logic [7:0]                   near_waddr;
@@ -245,8 +246,8 @@
 
   // status is sent again as soon as the previous word has arrived
   vsr_cdc_word #(
-    .WIDTH       (82),
-    .RESET_VALUE (82'd0)
+    .WIDTH       (84),
+    .RESET_VALUE (84'd0)
   ) u_status_cdc (
     .test_en  (scan_en),
     .src_clk  (clk_core),
@@ -276,6 +277,7 @@
     .load_done     (load_done),
     .load_short    (load_short),
     .load_long     (load_long),
+    .load_lost     (load_lost),
     .iter_start    (iter_start),
     .iter_first    (iter_first),
     .iter_cx       (iter_cx),
@@ -312,6 +314,7 @@
     .load_done    (load_done),
     .load_short   (load_short),
     .load_long    (load_long),
+    .load_lost    (load_lost),
     .s_vol_tdata  (s_vol_tdata),
     .s_vol_tvalid (s_vol_tvalid),
     .s_vol_tlast  (s_vol_tlast),
