deliberate test bug: STATUS.UPDATES_PENDING is stuck at 0.
The core register never rises, so firmware that polls it before a CTX_DATA write can be overtaken by
an unfrozen write-back that is still on its way.
Apply with patch -p1 from the repository root in a scratch copy, never to the committed tree.

--- a/build/felloe_eq_eco/src/rtl/eq_ctx.sv
+++ b/build/felloe_eq_eco/src/rtl/eq_ctx.sv
@@ -442,7 +442,7 @@
     if (!rst_n) begin
       updates_pending <= 1'b0;
     end else begin
-      updates_pending <= (update_mask & ~pass_frozen) != 4'b0000;
+      updates_pending <= 1'b0;
     end
   end
 
