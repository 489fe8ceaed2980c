Release 2.2: the reference model and testbench for the refused transfers. The model refuses unmapped words
and STATUS writes, and the testbench checks the ERROR responses inside its twelve runs, most of them in the
ahb run.
Applied with patch -p1 by make eco_src.

--- a/model/scaler_model.sv
+++ b/model/scaler_model.sv
@@ -76,7 +76,12 @@
   endfunction
 
   function automatic bit is_mapped(int index);
-    return is_staged(index) || index == COMMIT || index == STATUS;
+    return index < REG_WORDS && (is_staged(index) || index == COMMIT || index == STATUS);
+  endfunction
+
+  // ERROR for unmapped words and STATUS writes (from release 2.2)
+  function automatic bit is_refused(int index, bit write);
+    return !is_mapped(index) || (write && index == STATUS);
   endfunction
 
   function automatic bit [31:0] read_mask(int index);
--- a/tb/scaler_tb.sv
+++ b/tb/scaler_tb.sv
@@ -493,6 +493,8 @@
       return OKAY;
     if (op.size != 2 || op.address[1:0] != 0)
       return ERROR;
+    if (is_refused(index, op.write))
+      return ERROR;
     if (op.write && index < REG_WORDS && is_staged(index)) begin
       if (pending_state == SURE)
         return ERROR;
@@ -630,7 +632,9 @@
     drive_address(0, '0);
     other_phase <= #1 0;
     other_ready <= #1 1;
-    ahb_busy = 0;
+    // Cleared after the edge, so that the idle check at the edge that ends
+    // an ERROR's second cycle sees the bus as busy in every simulator.
+    ahb_busy <= #1 0;
   endtask
 
   task automatic ahb_run();
@@ -1144,6 +1148,8 @@
           ahb_op_t op = ahb_op(r % 3 != 2, 12'(4 * (COEF + r % 16)), random32());
           if (r % 5 == 4)
             op.size = 3'd1;
+          if (r % 7 == 3)
+            op.address = 12'(4 * (128 + 37 * r));
           ahb_ops.push_back(op);
         end
         ahb_run();
@@ -1151,7 +1157,9 @@
       begin
         repeat (12) @(posedge hclk);
         bus_reset(8);
+        ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 1));
         ahb_ops.push_back(ahb_op(0, 12'(4 * COEF), 0));
+        ahb_ops.push_back(ahb_op(0, 12'h03C, 0));
         ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
         ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), 1));
         ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
@@ -1190,15 +1198,13 @@
   // register file and bus
   task automatic test_ahb();
     bit [31:0] values [REG_WORDS];
+    int range_ends [6] = '{6, 15, 31, 63, 127, 1023};
+    bit [11:0] refused_offsets [7] = '{12'h01C, 12'h03C, 12'h080, 12'h0FC, 12'h200, 12'hFFC, 12'h008};
 
-    // reset values and unmapped words
+    // reset values, and ERROR for every unmapped word
     for (int a = 0; a < 1024; a++)
       ahb_ops.push_back(ahb_op(0, 12'(4 * a), 0));
     ahb_run();
-    for (int a = 0; a < 1024; a += 3)
-      if (a >= REG_WORDS || !is_mapped(a))
-        ahb_ops.push_back(ahb_op(1, 12'(4 * a), random32()));
-    ahb_run();
 
     // every staged register, back to back
     for (int index = 0; index < REG_WORDS; index++) begin
@@ -1207,10 +1213,59 @@
         ahb_ops.push_back(ahb_op(1, 12'(4 * index), values[index]));
     end
     ahb_run();
+
+    // refused writes, then every register read back
+    for (int a = 0; a < 1024; a++)
+      if (is_refused(a, 1))
+        ahb_ops.push_back(ahb_op(1, 12'(4 * a), random32()));
+    ahb_run();
     for (int index = 0; index < REG_WORDS; index++)
       ahb_ops.push_back(ahb_op(0, 12'(4 * index), 0));
     ahb_run();
 
+    // both sides of each range edge, every ERROR followed by another transfer
+    foreach (range_ends[e]) begin
+      int low = range_ends[e];
+      int high = (low + 1) % 1024;
+      ahb_ops.push_back(ahb_op(1, 12'(4 * low), random32()));
+      ahb_ops.push_back(ahb_op(1, 12'(4 * high), random32()));
+      ahb_ops.push_back(ahb_op(0, 12'(4 * low), 0));
+      ahb_ops.push_back(ahb_op(0, 12'(4 * high), 0));
+      ahb_ops.push_back(ahb_op(0, 12'(4 * low), 0));
+    end
+    ahb_run();
+
+    // STATUS writes refused, COMMIT read as 0
+    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 32'h7));
+    ahb_ops.push_back(ahb_op(0, 12'(4 * STATUS), 0));
+    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 32'hffff_ffff));
+    ahb_ops.push_back(ahb_op(0, 12'(4 * COMMIT), 0));
+    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 0));
+    ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
+    ahb_run();
+
+    // refused offsets on transfers that are not taken
+    foreach (refused_offsets[u]) begin
+      ahb_op_t op = ahb_op(1, refused_offsets[u], random32());
+      op.trans = 2'b00;
+      ahb_ops.push_back(op);
+      op.trans = 2'b01;
+      op.write = 0;
+      ahb_ops.push_back(op);
+      op = ahb_op(u % 2, refused_offsets[u], random32());
+      op.other = 1;
+      op.stall = 4'(u % 3);
+      ahb_ops.push_back(op);
+      ahb_ops.push_back(ahb_op(1, refused_offsets[u], random32()));
+      op.stall = 0;
+      ahb_ops.push_back(op);
+      op.other = 0;
+      op.trans = 2'b00;
+      ahb_ops.push_back(op);
+      ahb_ops.push_back(ahb_op(0, 12'(4 * EDGE), 0));
+    end
+    ahb_run();
+
     // CTRL bits, read right behind the write and again from the flops
     for (int value = 0; value < 8; value++) begin
       ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), {value[2] ? 29'h1fff_ffff : 29'd0, value[2:0]}));
@@ -1270,6 +1325,11 @@
     ahb_ops.push_back(ahb_op(1, 12'(4 * COMMIT), 1));
     ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 0));
     ahb_ops.push_back(ahb_op(0, 12'(4 * STATUS), 0));
+    ahb_ops.push_back(ahb_op(0, 12'(4 * COMMIT), 0));
+    ahb_ops.push_back(ahb_op(1, 12'h080, random32()));
+    ahb_ops.push_back(ahb_op(0, 12'hFFC, 0));
+    ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 1));
+    ahb_ops.push_back(ahb_op(0, 12'(4 * STATUS), 0));
     ahb_ops.push_back(ahb_op(1, 12'(4 * EDGE), 3));
     ahb_ops.push_back(ahb_op(0, 12'(4 * EDGE), 0));
     ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
@@ -1466,6 +1526,13 @@
         read_status();
         if (!status_read[2])
           fail("STATUS.SCANNING low during a frame");
+        ahb_ops.push_back(ahb_op(1, 12'(4 * STATUS), 0));
+        ahb_ops.push_back(ahb_op(0, 12'h1FC, 0));
+        ahb_ops.push_back(ahb_op(1, 12'h020, random32()));
+        ahb_run();
+        read_status();
+        if (!status_read[2])
+          fail("STATUS.SCANNING low after refused transfers in a frame");
       end
     join
     wait_commit_done();
