deliberate test bug: a CTRL read returns 0 in bit 1 whatever BLANK holds

--- a/eco/blank_rtl.patch
+++ b/eco/blank_rtl.patch
@@ -51,7 +51,7 @@
        end else if (address_word[6:4] == 3'd0) begin
          case (address_word[3:0])
 -          4'(WORD_CTRL): stored_value = {31'd0, ctrl_enable};
-+          4'(WORD_CTRL): stored_value = {30'd0, ctrl_blank, ctrl_enable};
++          4'(WORD_CTRL): stored_value = {31'd0, ctrl_enable};
            4'(WORD_STATUS): stored_value = {29'd0, scanning_sync, underrun_sync, commit_req | ack_sync | commit_set};
            4'(WORD_GEOMETRY): stored_value = {4'd0, height_halves, 6'd0, width_eighths, 3'd0};
            4'(WORD_LOWRES_BASE): stored_value = {14'd0, lowres_base};
