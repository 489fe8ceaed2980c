deliberate test bug: the output merge sends black while BLANK is 0 and pixels while it is 1

--- a/eco/blank_rtl.patch
+++ b/eco/blank_rtl.patch
@@ -113,7 +113,7 @@
    always_comb begin
      for (int p = 0; p < 4; p++) begin
 -      if (!beat_valid) begin
-+      if (!beat_valid | blank) begin
++      if (!beat_valid | !blank) begin
          merged[30 * p +: 30] = '0;
        end else if (nat_sel[p]) begin
          merged[30 * p +: 30] = nat_pix[30 * p +: 30];
