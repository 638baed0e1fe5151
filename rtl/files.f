rtl/eq_sync.sv
rtl/eq_reset_sync.sv
rtl/eq_clock_gate.sv
rtl/eq_sram_256x128.sv
rtl/eq_sram_256x64.sv
rtl/eq_passthru.sv
rtl/eq_apb.sv
rtl/eq_bp_ingress.sv
rtl/eq_transpose.sv
rtl/eq_slot_ctrl.sv
rtl/eq_ctx.sv
rtl/eq_lane.sv
rtl/eq_reduce.sv
rtl/eq_egress.sv
rtl/eq_cd_ingress.sv
rtl/felloe_eq.sv
