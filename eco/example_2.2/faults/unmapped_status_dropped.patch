deliberate test bug: the STATUS term is dropped, so writes to STATUS get OKAY

--- a/eco/unmapped_rtl.patch
+++ b/eco/unmapped_rtl.patch
@@ -45,6 +45,6 @@
 +  // A refused transfer gets the same ERROR response as an erroring one, and
 +  // its data phase writes nothing.
-+  assign refused = !is_mapped(address_word) | (hwrite & (address_word == 10'(WORD_STATUS)));
++  assign refused = !is_mapped(address_word);
 +
    always_ff @(posedge hclk or negedge hresetn) begin
      if (!hresetn) begin
