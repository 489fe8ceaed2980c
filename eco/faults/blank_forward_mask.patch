deliberate test bug: a CTRL read right behind a CTRL write drops bit 1 of the written value

--- a/eco/blank_rtl.patch
+++ b/eco/blank_rtl.patch
@@ -18,7 +18,7 @@
      end
      case (word[3:0])
 -      4'd0: return 32'h0000_0001;
-+      4'd0: return 32'h0000_0003;
++      4'd0: return 32'h0000_0001;
        4'd3: return 32'h0FFE_07F8;
        4'd4: return 32'h0003_FFFF;
        4'd5: return 32'h0000_03FF;
