deliberate test bug: CTRL bit 1 (FREEZE) reads 0.
The register still holds and sends the written value, but an APB read of CTRL returns 0 in bit 1.
Apply with patch -p1 from the repository root in a scratch copy, never to the committed tree.

--- a/build/felloe_eq_eco/src/rtl/eq_apb.sv
+++ b/build/felloe_eq_eco/src/rtl/eq_apb.sv
@@ -168,7 +168,7 @@
     if (!in_write) begin
       if (hit_ctrl) begin
         local_rdata[0] = ctrl_lossless;
-        local_rdata[1] = ctrl_freeze;
+        local_rdata[1] = 1'b0;
       end
       if (hit_status) begin
         local_rdata[0] = core_ready_status;
