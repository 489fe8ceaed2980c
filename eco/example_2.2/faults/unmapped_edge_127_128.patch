deliberate test bug: the top of the table is compared with 128 inclusive, so word 128 is accepted

--- a/eco/unmapped_rtl.patch
+++ b/eco/unmapped_rtl.patch
@@ -24,7 +24,7 @@
 +  function automatic logic is_mapped(logic [9:0] word);
 +    logic low_block;
 +    low_block = (word[6:4] == 3'd0) & (word[3:0] <= 4'd6);
-+    return (word[9:7] == 3'd0) & (word[6] | (word[6:4] == 3'd1) | low_block);
++    return (word <= 10'd128) & (word[6] | (word[6:4] == 3'd1) | low_block);
 +  endfunction
 +
    function automatic logic [31:0] field_mask(logic [9:0] word);
