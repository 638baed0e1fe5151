deliberate test bug: CTRL.FREEZE is sampled in the write cycle instead of at the claim.
The write enables follow the core copy of FREEZE as it stands when the write-back is made, so a pass
claimed with FREEZE = 0 writes nothing if FREEZE was set during it, and the reverse.
Apply with patch -p1 from the repository root in a scratch copy, never to the committed tree.

--- a/build/felloe_eq_eco/src/rtl/eq_ctx.sv
+++ b/build/felloe_eq_eco/src/rtl/eq_ctx.sv
@@ -461,7 +461,7 @@
     if (read_issue || write_back_issue) begin
       mem_ce = 4'b1111;
     end
-    if (write_back_issue && !pass_frozen[op_slot]) begin
+    if (write_back_issue && !freeze) begin
       mem_we = 4'b1111;
     end
     if (register_issue) begin
