deliberate test bug: STATUS.UPDATES_PENDING counts frozen passes.
The bit is 1 while any slot is in the update state, whether its pass took FREEZE = 0 or 1.
Apply with patch -p1 from the repository root in a scratch copy, never to the committed tree.

--- a/build/felloe_eq_eco/src/rtl/eq_ctx.sv
+++ b/build/felloe_eq_eco/src/rtl/eq_ctx.sv
@@ -442,7 +442,7 @@
     if (!rst_n) begin
       updates_pending <= 1'b0;
     end else begin
-      updates_pending <= (update_mask & ~pass_frozen) != 4'b0000;
+      updates_pending <= update_mask != 4'b0000;
     end
   end
 
