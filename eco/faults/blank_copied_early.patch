deliberate test bug: the output merge takes the staged BLANK, which acts as soon as it is written and not at the frame start

--- a/eco/blank_rtl.patch
+++ b/eco/blank_rtl.patch
@@ -123,7 +123,7 @@
      .scan_en(scan_en),
      .beat_valid(beat_valid),
      .beat_last(beat_last),
-+    .blank(active_cfg.blank),
++    .blank(staged_cfg.blank),
      .lane_pix(lane_pix),
      .nat_sel(nat_sel),
      .nat_pix(nat_pix),
