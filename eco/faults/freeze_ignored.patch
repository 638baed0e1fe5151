deliberate test bug: CTRL.FREEZE is ignored at the write-back.
The context macros' write enables no longer look at the pass's frozen flag, so every update
pass writes back, frozen or not.
Apply with patch -p1 from the repository root in a scratch copy, never to the committed tree.

--- a/build/felloe_eq_eco/src/rtl/eq_ctx.sv
+++ b/build/felloe_eq_eco/src/rtl/eq_ctx.sv
@@ -461,7 +461,7 @@
     if (read_issue || write_back_issue) begin
       mem_ce = 4'b1111;
     end
-    if (write_back_issue && !pass_frozen[op_slot]) begin
+    if (write_back_issue) begin
       mem_we = 4'b1111;
     end
     if (register_issue) begin
