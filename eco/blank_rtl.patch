Release 1.1: CTRL.BLANK, the staged blank bit, its copy in the active set and the gating of sd_data.
The design list points at the patched copy under build/eco/src. Applied with patch -p1 by make eco_src.

--- a/rtl/scaler_pkg.sv
+++ b/rtl/scaler_pkg.sv
@@ -25,6 +25,7 @@
 
   typedef struct packed {
     logic enable;
+    logic blank;
     logic [10:0] width;
     logic [11:0] height;
     logic [17:0] lowres_base;
--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -60,7 +60,7 @@
       return 32'hFFFF_FFFF;
     end
     case (word[3:0])
-      4'd0: return 32'h0000_0001;
+      4'd0: return 32'h0000_0003;
       4'd3: return 32'h0FFE_07F8;
       4'd4: return 32'h0003_FFFF;
       4'd5: return 32'h0000_03FF;
@@ -166,6 +166,7 @@
 
   // staged registers
   logic ctrl_enable;
+  logic ctrl_blank;
   logic [7:0] width_eighths;
   logic [10:0] height_halves;
   logic [17:0] lowres_base;
@@ -188,6 +189,7 @@
 
   always_ff @(posedge ctrl_gclk) begin
     ctrl_enable <= reset_load ? 1'b0 : hwdata[0];
+    ctrl_blank <= reset_load ? 1'b0 : hwdata[1];
   end
 
   clock_gate u_geometry_gate (
@@ -329,6 +331,7 @@
   end
 
   assign staged_cfg.enable = ctrl_enable;
+  assign staged_cfg.blank = ctrl_blank;
   assign staged_cfg.width = {width_eighths, 3'd0};
   assign staged_cfg.height = {height_halves, 1'd0};
   assign staged_cfg.lowres_base = lowres_base;
@@ -362,7 +365,7 @@
         stored_value = coef[address_word[3:0]];
       end else if (address_word[6:4] == 3'd0) begin
         case (address_word[3:0])
-          4'(WORD_CTRL): stored_value = {31'd0, ctrl_enable};
+          4'(WORD_CTRL): stored_value = {30'd0, ctrl_blank, ctrl_enable};
           4'(WORD_STATUS): stored_value = {29'd0, scanning_sync, underrun_sync, commit_req | ack_sync | commit_set};
           4'(WORD_GEOMETRY): stored_value = {4'd0, height_halves, 6'd0, width_eighths, 3'd0};
           4'(WORD_LOWRES_BASE): stored_value = {14'd0, lowres_base};
--- a/rtl/cfg_sync.sv
+++ b/rtl/cfg_sync.sv
@@ -54,6 +54,7 @@
   // frame-level fields
   logic misc_gclk;
   logic enable;
+  logic blank;
   logic [7:0] width_eighths;
   logic [10:0] height_halves;
   logic [17:0] lowres_base;
@@ -70,6 +71,7 @@
   always_ff @(posedge misc_gclk or negedge rst_n) begin
     if (!rst_n) begin
       enable <= 1'b0;
+      blank <= 1'b0;
       width_eighths <= 8'd135;
       height_halves <= 11'd1200;
       lowres_base <= 18'd0;
@@ -77,6 +79,7 @@
       edge_shift <= 4'd4;
     end else begin
       enable <= staged_cfg.enable;
+      blank <= staged_cfg.blank;
       width_eighths <= staged_cfg.width[10:3];
       height_halves <= staged_cfg.height[11:1];
       lowres_base <= staged_cfg.lowres_base;
@@ -86,6 +89,7 @@
   end
 
   assign active_cfg.enable = enable;
+  assign active_cfg.blank = blank;
   assign active_cfg.width = {width_eighths, 3'd0};
   assign active_cfg.height = {height_halves, 1'd0};
   assign active_cfg.lowres_base = lowres_base;
--- a/rtl/out_merge.sv
+++ b/rtl/out_merge.sv
@@ -1,10 +1,16 @@
 // Source-driver output registers
+//
+// From release 1.1, the active BLANK bit sends black: every beat keeps its
+// valid and line flags and carries 0 in place of its pixels. A frame start
+// never falls within a line's beats, so the active set changes between beats
+// of different frames only.
 module out_merge (
   input  logic clk,
   input  logic rst_n,
   input  logic scan_en,
   input  logic beat_valid,
   input  logic beat_last,
+  input  logic blank,
   input  logic [3:0][29:0] lane_pix,
   input  logic [3:0] nat_sel,
   input  logic [119:0] nat_pix,
@@ -18,7 +24,7 @@
   // native or scaled pixel
   always_comb begin
     for (int p = 0; p < 4; p++) begin
-      if (!beat_valid) begin
+      if (!beat_valid | blank) begin
         merged[30 * p +: 30] = '0;
       end else if (nat_sel[p]) begin
         merged[30 * p +: 30] = nat_pix[30 * p +: 30];
--- a/rtl/scaler.sv
+++ b/rtl/scaler.sv
@@ -336,6 +336,7 @@
     .scan_en(scan_en),
     .beat_valid(beat_valid),
     .beat_last(beat_last),
+    .blank(active_cfg.blank),
     .lane_pix(lane_pix),
     .nat_sel(nat_sel),
     .nat_pix(nat_pix),
--- a/constraints/scaler_func.sdc
+++ b/constraints/scaler_func.sdc
@@ -78,7 +78,7 @@
 # The staged set is a qualified crossing: it holds still from the request until the acknowledge is back,
 # and the clk domain copies it only inside that window. It gets the same one-period bound.
 set active_set [get_cells {
-    u_cfg_sync.enable* u_cfg_sync.width_eighths* u_cfg_sync.height_halves* u_cfg_sync.lowres_*
+    u_cfg_sync.enable* u_cfg_sync.blank* u_cfg_sync.width_eighths* u_cfg_sync.height_halves* u_cfg_sync.lowres_*
     u_cfg_sync.edge_shift* u_cfg_sync.g_coef*.value* u_cfg_sync.g_region*.value*
 }]
 set_max_delay 8.0 -ignore_clock_latency -from [get_clocks hclk] -to $active_set
--- a/design.json
+++ b/design.json
@@ -1,22 +1,22 @@
 {
   "top": "scaler",
   "files": [
-    "rtl/scaler_pkg.sv",
-    "rtl/clock_gate.sv",
-    "rtl/sync_2ff.sv",
-    "rtl/reset_sync.sv",
-    "rtl/lbuf_sram.sv",
-    "rtl/lbuf.sv",
-    "rtl/lbuf_ctrl.sv",
-    "rtl/gram_if.sv",
-    "rtl/fetch_sched.sv",
-    "rtl/host_fmt.sv",
-    "rtl/ahb_regs.sv",
-    "rtl/cfg_sync.sv",
-    "rtl/window.sv",
-    "rtl/lane.sv",
-    "rtl/out_merge.sv",
-    "rtl/scaler.sv"
+    "build/eco/src/rtl/scaler_pkg.sv",
+    "build/eco/src/rtl/clock_gate.sv",
+    "build/eco/src/rtl/sync_2ff.sv",
+    "build/eco/src/rtl/reset_sync.sv",
+    "build/eco/src/rtl/lbuf_sram.sv",
+    "build/eco/src/rtl/lbuf.sv",
+    "build/eco/src/rtl/lbuf_ctrl.sv",
+    "build/eco/src/rtl/gram_if.sv",
+    "build/eco/src/rtl/fetch_sched.sv",
+    "build/eco/src/rtl/host_fmt.sv",
+    "build/eco/src/rtl/ahb_regs.sv",
+    "build/eco/src/rtl/cfg_sync.sv",
+    "build/eco/src/rtl/window.sv",
+    "build/eco/src/rtl/lane.sv",
+    "build/eco/src/rtl/out_merge.sv",
+    "build/eco/src/rtl/scaler.sv"
   ],
   "inc": [],
   "clocks": [
@@ -27,17 +27,17 @@
   "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
   "bench": {
     "top": "scaler_tb",
-    "files": ["model/scaler_model.sv", "tb/scaler_tb.sv"],
+    "files": ["build/eco/src/model/scaler_model.sv", "build/eco/src/tb/scaler_tb.sv"],
     "inc": [],
     "data": [],
     "seconds": 40,
     "plusargs": ["+test=workload", "+test=edges", "+test=native16", "+test=directions", "+test=reset700", "+test=commit_reset", "+test=resets", "+test=ahb", "+test=host", "+test=random", "+test=tcon", "+test=slots"]
   },
   "spec": "doc/spec.rst",
-  "model": "model/scaler_model.sv",
+  "model": "build/eco/src/model/scaler_model.sv",
   "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
   "platform": "ihp-sg13g2",
-  "flow": {"config": "flow/config.mk", "sdc": ["constraints/scaler_func.sdc"]},
+  "flow": {"config": "flow/config.mk", "sdc": ["build/eco/src/constraints/scaler_func.sdc"]},
   "goal": {"figure": "throughput_mpixel_s", "claimed": null},
   "lineage": {"kind": "own", "documents": []}
 }
