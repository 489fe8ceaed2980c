Release 1.1: the reference model and testbench for CTRL.BLANK. The model reads bit 1 back and sends black beats
while the active bit is set, and the testbench checks BLANK inside its twelve runs.
Applied with patch -p1 by make eco_src, in name order with the RTL patch; the two touch different files.

--- a/model/scaler_model.sv
+++ b/model/scaler_model.sv
@@ -22,6 +22,7 @@
 
   // decoded register set
   bit enable;
+  bit blank;
   int width;
   int height;
   int lowres_base;
@@ -80,7 +81,7 @@
 
   function automatic bit [31:0] read_mask(int index);
     if (index == CTRL)
-      return 32'h1;
+      return 32'h3;
     if (index == STATUS)
       return 32'h7;
     if (index == GEOMETRY)
@@ -117,6 +118,7 @@
 
   function automatic void load_config(input reg_image_t image);
     enable = image[CTRL][0];
+    blank = image[CTRL][1];
     width = 8 * int'(image[GEOMETRY][10:3]);
     height = 2 * int'(image[GEOMETRY][27:17]);
     lowres_base = int'(image[LOWRES_BASE][17:0]);
@@ -274,8 +276,11 @@
     return scaled_pixel(x, y);
   endfunction
 
+  // The beat keeps its GRAM reads while BLANK is set, and only its pixels go to 0.
   function automatic bit [119:0] output_beat(int y, int k);
     bit [119:0] beat;
+    if (blank)
+      return '0;
     for (int p = 0; p < 4; p++)
       beat[30 * p +: 30] = output_pixel(4 * k + p, y);
     return beat;
--- a/tb/scaler_tb.sv
+++ b/tb/scaler_tb.sv
@@ -126,6 +126,7 @@
   longint line_start_edge [CANDIDATES];
   int line_beats [CANDIDATES];
   int line_y [CANDIDATES];
+  bit line_black [CANDIDATES];
   bit [119:0] line_data [CANDIDATES][MAX_BEATS];
   bit line_native [CANDIDATES][MAX_BEATS];
   bit [17:0] line_native_address [CANDIDATES][MAX_BEATS];
@@ -148,6 +149,12 @@
   int latency_max = 0;
   int latency_min = 1000;
 
+  // beats of one frame, and the latency of black lines
+  int tally_beats = 0;
+  int tally_black = 0;
+  int black_latency_max = 0;
+  int black_latency_min = 1000;
+
   function automatic int image_width(input reg_image_t image);
     return 8 * int'(image[GEOMETRY][10:3]);
   endfunction
@@ -211,6 +218,7 @@
       if (edge_count - last_line_edge[c] < 64'(beats + 16))
         continue;
       load_config(candidate_image[c]);
+      line_black[c] = blank;
       last_line_edge[c] = edge_count;
       if (c == 0)
         lines_checked++;
@@ -265,7 +273,7 @@
         end
       end
       wrong = sd_valid !== expect_valid || sd_line !== expect_last;
-      if (!(skip_data && expect_valid) && sd_data !== expect_data)
+      if (!(skip_data && expect_valid && !line_black[c]) && sd_data !== expect_data)
         wrong = 1;
       if (native_slot && (gram_rd_en !== 1'b1 || gram_rd_addr !== native_expect))
         wrong = 1;
@@ -294,7 +302,8 @@
       fail($sformatf("bus matches none of the %0d register sets it may show: valid %b last %b data %030h",
                      candidate_count, sd_valid, sd_line, sd_data));
       for (int c = 0; c < candidate_count; c++)
-        $display("  set %0d: enable %b, line %0d open %b, %0d lines sent", c, candidate_image[c][CTRL][0], line_y[c], line_open[c], lines_sent[c]);
+        $display("  set %0d: enable %b blank %b, line %0d open %b, %0d lines sent", c, candidate_image[c][CTRL][0],
+                 candidate_image[c][CTRL][1], line_y[c], line_open[c], lines_sent[c]);
       clear_candidates(candidate_image[0]);
     end
   endfunction
@@ -303,6 +312,9 @@
     if (sd_valid !== 1'b1)
       return;
     beats_seen++;
+    tally_beats++;
+    if (sd_data === '0)
+      tally_black++;
     if (!span_open) begin
       int latency = int'(edge_count - 1 - last_line_edge[0]);
       span_open = 1;
@@ -311,6 +323,12 @@
         latency_max = latency;
       if (latency < latency_min)
         latency_min = latency;
+      if (line_black[0]) begin
+        if (latency > black_latency_max)
+          black_latency_max = latency;
+        if (latency < black_latency_min)
+          black_latency_min = latency;
+      end
     end
     if (sd_line === 1'b1) begin
       beat_span += edge_count - span_first + 1;
@@ -936,10 +954,38 @@
     show(build, 286, 6);
   endtask
 
+  // One frame of a BLANK sequence. The next set is committed during the
+  // frame's second line, so this frame must end with the bit it started with.
+  task automatic blank_frame(int width, int height, bit black, bit commit_next, input reg_image_t next_set);
+    int period = min_period(width) + 48;
+    longint first_edge;
+    tally_beats = 0;
+    tally_black = 0;
+    first_edge = edge_count;
+    fork
+      run_frame(height, period);
+      begin
+        wait_commit_done();
+        if (commit_next) begin
+          while (edge_count < first_edge + 700 + period + 4)
+            @(posedge clk);
+          write_image(next_set);
+          ahb_write(4 * COMMIT, 1);
+        end
+      end
+    join
+    if (tally_beats != height * width / 4)
+      fail($sformatf("%0d beats in a frame of %0d", tally_beats, height * width / 4));
+    if (tally_black != (black ? tally_beats : 0))
+      fail($sformatf("%0d of %0d beats black in a frame with BLANK %b", tally_black, tally_beats, black));
+  endtask
+
   // hresetn across a commit
   task automatic test_commit_reset();
     reg_image_t first_set;
     reg_image_t second_set;
+    reg_image_t black_set;
+    reg_image_t edge_set;
     image_base(16, 4);
     build[EDGE] = 2;
     image_region(0, 1, 0, 8, 0, 4, NATIVE, 2);
@@ -952,6 +998,22 @@
     second_set = build;
     show(first_set, min_period(24));
 
+    // BLANK set and cleared in mid-stream, with EDGE changed beside it
+    black_set = first_set;
+    black_set[CTRL] = 3;
+    black_set[EDGE] = 6;
+    edge_set = first_set;
+    edge_set[EDGE] = 6;
+    blank_frame(16, 4, 0, 1, black_set);
+    blank_frame(16, 4, 1, 1, edge_set);
+    blank_frame(16, 4, 0, 1, black_set);
+    blank_frame(16, 4, 1, 0, black_set);
+    blank_frame(16, 4, 1, 1, first_set);
+    blank_frame(16, 4, 0, 0, first_set);
+    $display("black lines: latency from %0d to %0d cycles", black_latency_min, black_latency_max);
+    if (black_latency_min != 10 || black_latency_max != 10)
+      fail($sformatf("black lines: latency from %0d to %0d cycles, expected 10", black_latency_min, black_latency_max));
+
     for (int s = 0; s < 32; s++) begin
       if (candidate_image[0] == first_set)
         write_image(second_set);
@@ -1043,6 +1105,7 @@
   task automatic test_resets();
     reg_image_t first_set;
     reg_image_t second_set;
+    reg_image_t black_set;
     image_base(24, 6);
     build[LOWRES_BASE] = PLANE + 'h800;
     image_region(0, 1, 8, 16, 1, 5, NATIVE, 2);
@@ -1052,6 +1115,8 @@
     image_random_coefs(16);
     image_region(3, 1, 0, 24, 2, 3, NATIVE + 'h100, 6);
     second_set = build;
+    black_set = first_set;
+    black_set[CTRL] = 3;
     show(first_set, min_period(24));
 
     // rst_n alone during host beats and scan-out
@@ -1071,6 +1136,7 @@
 
     // hresetn alone during AHB traffic, with the display running
     host_gap = 30;
+    ahb_write(4 * CTRL, 3);
     fork
       run_frame(6, min_period(24));
       begin
@@ -1086,6 +1152,7 @@
         repeat (12) @(posedge hclk);
         bus_reset(8);
         ahb_ops.push_back(ahb_op(0, 12'(4 * COEF), 0));
+        ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
         ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), 1));
         ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
         ahb_execute();
@@ -1117,6 +1184,7 @@
 
     // commit pending through rst_n, frame start swept over the release
     sweep_release(first_set, second_set);
+    sweep_release(first_set, black_set);
   endtask
 
   // register file and bus
@@ -1142,6 +1210,15 @@
     for (int index = 0; index < REG_WORDS; index++)
       ahb_ops.push_back(ahb_op(0, 12'(4 * index), 0));
     ahb_run();
+
+    // CTRL bits, read right behind the write and again from the flops
+    for (int value = 0; value < 8; value++) begin
+      ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), {value[2] ? 29'h1fff_ffff : 29'd0, value[2:0]}));
+      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
+      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
+    end
+    ahb_run();
+
     for (int index = 0; index < REG_WORDS; index++)
       if (is_staged(index)) begin
         ahb_op_t op = ahb_op(1, 12'(4 * index), random32());
@@ -1205,6 +1282,20 @@
     ahb_read(4 * EDGE);
     run_lines(2, 300);
 
+    // BLANK refused while pending, set and clear alike
+    for (int value = 0; value < 4; value += 2) begin
+      ahb_write(4 * CTRL, value);
+      ahb_ops.push_back(ahb_op(1, 12'(4 * COMMIT), 1));
+      ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), value ^ 2));
+      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
+      ahb_ops.push_back(ahb_op(1, 12'(4 * CTRL), value ^ 3));
+      ahb_ops.push_back(ahb_op(0, 12'(4 * CTRL), 0));
+      ahb_run();
+      repeat (3) @(posedge hclk);
+      pulse_frame();
+      wait_commit_done();
+    end
+
     // a working set committed after all that
     image_base(16, 4);
     write_image(build);
@@ -1278,7 +1369,7 @@
 
   // random frames
   task automatic test_random();
-    for (int f = 0; f < 4; f++) begin
+    for (int f = 0; f < 6; f++) begin
       int width = 8 * random_range(1, 40);
       int height = 2 * random_range(1, 8);
       int period;
@@ -1286,6 +1377,8 @@
       build[LOWRES_BASE] = random_range(0, GRAM_WORDS - 1);
       image_random_coefs(f == 2 ? 0 : 30);
       build[EDGE] = random_range(0, 15);
+      if (f >= 4)
+        build[CTRL] = 3;
       for (int n = 0; n < 16; n++)
         if (random_range(0, 99) < 60) begin
           int x_start = random_range(0, width);
@@ -1340,6 +1433,26 @@
     join
     check_no_underrun();
 
+    // the same while black, and cleared again with BLANK
+    build[CTRL] = 3;
+    configure(build);
+    skip_data = 1;
+    fork
+      run_frame(6, 347, 20);
+      wait_commit_done();
+    join
+    repeat (6) @(posedge hclk);
+    underrun_state = SURE;
+    read_status();
+    skip_data = 0;
+    build[CTRL] = 1;
+    configure(build);
+    fork
+      run_frame(6, 347);
+      wait_commit_done();
+    join
+    check_no_underrun();
+
     // early and surplus line starts, a frame restarted, SCANNING
     image_base(64, 4);
     configure(build);
@@ -1373,6 +1486,15 @@
     read_status();
     if (status_read[2])
       fail("STATUS.SCANNING high with ENABLE 0");
+    build[CTRL] = 2;
+    configure(build);
+    fork
+      run_frame(4, 32);
+      wait_commit_done();
+    join
+    read_status();
+    if (status_read[2])
+      fail("STATUS.SCANNING high with ENABLE 0 and BLANK 1");
     build[CTRL] = 1;
     show(build, 32);
   endtask
