deliberate test bug: hresetn leaves the staged CTRL.BLANK as it was

--- a/eco/blank_rtl.patch
+++ b/eco/blank_rtl.patch
@@ -34,7 +34,7 @@
  
    always_ff @(posedge ctrl_gclk) begin
      ctrl_enable <= reset_load ? 1'b0 : hwdata[0];
-+    ctrl_blank <= reset_load ? 1'b0 : hwdata[1];
++    ctrl_blank <= reset_load ? ctrl_blank : hwdata[1];
    end
  
    clock_gate u_geometry_gate (
