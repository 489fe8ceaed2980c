deliberate test bug: the active BLANK keeps its reset value, since the frame start never copies it

--- a/eco/blank_rtl.patch
+++ b/eco/blank_rtl.patch
@@ -77,7 +77,7 @@
        edge_shift <= 4'd4;
      end else begin
        enable <= staged_cfg.enable;
-+      blank <= staged_cfg.blank;
++      blank <= blank;
        width_eighths <= staged_cfg.width[10:3];
        height_halves <= staged_cfg.height[11:1];
        lowres_base <= staged_cfg.lowres_base;
