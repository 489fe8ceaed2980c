Release 2.2: ERROR for a transfer to a word where no register lives and for a write to STATUS.
A refused transfer clears data_write as an erroring one does, so the registers whose next state
changes are hreadyout, hresp and data_write. The design list points at the patched copy under
build/eco/src. Applied with patch -p1 by make eco_src.

--- a/rtl/ahb_regs.sv
+++ b/rtl/ahb_regs.sv
@@ -3,7 +3,9 @@
 // Holds the staged register set and the commit request on hclk. Transfers are
 // decoded in the address phase, where a bad size or alignment, or a staged
 // write that would land while a commit is pending, turns into a two-cycle
-// ERROR response. Writes take hwdata at the end of the data phase, and reads
+// ERROR response. From release 2.2, a transfer to a word where no register
+// lives, or a write to the read-only STATUS, is refused with the same
+// response. Writes take hwdata at the end of the data phase, and reads
 // return a registered value in it. After hresetn has been low for four hclk
 // edges and the synchronized acknowledge is low, the staged set loads its
 // reset values, so the clk domain never copies a set that is changing.
@@ -47,6 +49,13 @@
     return (word[9:7] == 3'd0) & (word[6] | (word[6:4] == 3'd1) | low_block);
   endfunction
 
+  // Registers live at words 0 to 6, 16 to 31 and 64 to 127.
+  function automatic logic is_mapped(logic [9:0] word);
+    logic low_block;
+    low_block = (word[6:4] == 3'd0) & (word[3:0] <= 4'd6);
+    return (word[9:7] == 3'd0) & (word[6] | (word[6:4] == 3'd1) | low_block);
+  endfunction
+
   function automatic logic [31:0] field_mask(logic [9:0] word);
     if (word[6]) begin
       case (word[1:0])
@@ -111,6 +120,7 @@
   logic commit_set;
   logic locked;
   logic error;
+  logic refused;
   logic data_write;
   logic [9:0] data_word;
   logic [9:0] address_word;
@@ -123,6 +133,10 @@
   assign locked = commit_req | ack_sync | commit_set;
   assign error = bad_form | (hwrite & is_staged(address_word) & locked);
 
+  // A refused transfer gets the same ERROR response as an erroring one, and
+  // its data phase writes nothing.
+  assign refused = !is_mapped(address_word) | (hwrite & (address_word == 10'(WORD_STATUS)));
+
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       hreadyout <= 1'b1;
@@ -138,6 +152,10 @@
         hreadyout <= 1'b0;
         hresp <= 1'b1;
         data_write <= 1'b0;
+      end else if (take & refused) begin
+        hreadyout <= 1'b0;
+        hresp <= 1'b1;
+        data_write <= 1'b0;
       end else begin
         hreadyout <= 1'b1;
         hresp <= 1'b0;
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
