deliberate test bug: the output merge ignores BLANK, so black frames carry their pixels

--- a/eco/blank_rtl.patch
+++ b/eco/blank_rtl.patch
@@ -113,7 +113,7 @@
    always_comb begin
      for (int p = 0; p < 4; p++) begin
 -      if (!beat_valid) begin
-+      if (!beat_valid | blank) begin
++      if (!beat_valid) begin
          merged[30 * p +: 30] = '0;
        end else if (nat_sel[p]) begin
          merged[30 * p +: 30] = nat_pix[30 * p +: 30];
