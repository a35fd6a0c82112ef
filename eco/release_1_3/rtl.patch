--- a/rtl/top/msa_cfg_bus.sv
+++ b/rtl/top/msa_cfg_bus.sv
@@ -26,7 +26,7 @@
   input  logic [3:0][31:0] cfg_rdata
 );
 
-  localparam logic [5:0] TOP_LAST = 6'h09;
+  localparam logic [5:0] TOP_LAST = 6'h0A;
   localparam logic [5:0] STATION_LAST = 6'h17;
 
   logic [3:0]  block;
--- a/rtl/top/msa_top_regs.sv
+++ b/rtl/top/msa_top_regs.sv
@@ -23,10 +23,11 @@
   output logic [msa_pkg::LAG_BITS-1:0] live_lag,
   output logic [7:0]  trig_min_sum,
   output logic [7:0]  trig_high_sum,
-  output logic [7:0]  trig_mask
+  output logic [7:0]  trig_mask,
+  output logic        own_mask_only
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D53_4101;
+  localparam logic [31:0] BLOCK_ID = 32'h4D53_4102;   // [7:0] metal revision
   localparam logic [msa_pkg::LAG_BITS-1:0] LIVE_LAG_RESET = 16;
 
   logic        config_enable;
@@ -88,6 +89,17 @@
     end
   end
 
+  // TRIGGER OPTIONS
+  // Made in metal on the 1.2 base from a spare flop, which is clocked by the free core clock and holds
+  // its value through a multiplexer
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      own_mask_only <= 1'b0;
+    end else if (write && (index == 6'h0A)) begin
+      own_mask_only <= wdata[0];
+    end
+  end
+
   // COUNTERS
   // A write clears its counter, and an event in the same cycle is still counted.
   assign drops = 3'(pacing_left[0]) + 3'(pacing_left[1]) + 3'(pacing_left[2]) + 3'(pacing_left[3]);
@@ -119,6 +131,7 @@
       6'h07: rdata = {16'd0, stale_tracks};
       6'h08: rdata = {16'd0, pacing_drops};
       6'h09: rdata = {16'd0, trigger_words};
+      6'h0A: rdata = {31'd0, own_mask_only};
       default: rdata = 32'd0;
     endcase
   end
--- a/rtl/top/msa_track_in.sv
+++ b/rtl/top/msa_track_in.sv
@@ -10,6 +10,7 @@
 
   input  logic [11:0] x,
   input  logic [8:0]  strobe_count,
+  input  logic        own_mask_only,
 
   output logic        read_request,
   output logic [7:0]  read_addr,
@@ -84,7 +85,7 @@
       logic [11:0] back;
 
       back = track_bx - history_bx[k];
-      if (history_valid[k] && (back != 12'd0) && (back <= 12'(HISTORY))) begin
+      if (history_valid[k] && !own_mask_only && (back != 12'd0) && (back <= 12'(HISTORY))) begin
         earlier_mask = earlier_mask | history_mask[k];
       end
     end
--- a/rtl/top/navsari_msa.sv
+++ b/rtl/top/navsari_msa.sv
@@ -86,6 +86,7 @@
   logic [7:0]       trig_min_sum;
   logic [7:0]       trig_high_sum;
   logic [7:0]       trig_mask;
+  logic             own_mask_only;
 
   logic [3:0]       cfg_enable;
   logic [3:0]       cfg_sel;
@@ -283,7 +284,8 @@
     .live_lag      (live_lag),
     .trig_min_sum  (trig_min_sum),
     .trig_high_sum (trig_high_sum),
-    .trig_mask     (trig_mask)
+    .trig_mask     (trig_mask),
+    .own_mask_only (own_mask_only)
   );
 
   // STATIONS
@@ -446,6 +448,7 @@
     .trk_phi_mask(trk_phi_mask),
     .x           (x),
     .strobe_count(strobe_count),
+    .own_mask_only(own_mask_only),
     .read_request(read_request),
     .read_addr   (read_addr),
     .track_seen  (track_seen),
