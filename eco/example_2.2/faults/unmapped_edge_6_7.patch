deliberate test bug: the low block runs to word 7, so word 7 is accepted

--- a/eco/unmapped_rtl.patch
+++ b/eco/unmapped_rtl.patch
@@ -23,7 +23,7 @@
 +  // Registers live at words 0 to 6, 16 to 31 and 64 to 127.
 +  function automatic logic is_mapped(logic [9:0] word);
 +    logic low_block;
-+    low_block = (word[6:4] == 3'd0) & (word[3:0] <= 4'd6);
++    low_block = (word[6:4] == 3'd0) & (word[3:0] <= 4'd7);
 +    return (word[9:7] == 3'd0) & (word[6] | (word[6:4] == 3'd1) | low_block);
 +  endfunction
 +
