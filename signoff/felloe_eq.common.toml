# Felloe-EQ sign-off settings of both speed grades
# Each grade's configuration includes this file after its locked limits, and adds its modes and layout.

# Scan flops are swapped in and stitched in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flops are swapped in after the floorplan and stitched by location after global placement; the RTL ties scan_out to 0"

# Scan ports in the functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Bit-plane input in the shift mode
[[timing.port]]
name = "bp_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Pass-through bus in the shift mode
[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Decisions in the shift mode
[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Corrected data in the shift mode
[[timing.port]]
name = "cd_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB in the shift mode
[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan chains in the shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Core reset in the shift mode
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# APB reset in the shift mode
[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SRAM macros of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-stage synchronizer with asynchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan drives every register's reset"

# Core flags into the APB domain
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_ack", "u_apb.reg_ack", "u_apb.core_alive", "u_apb.core_known", "u_apb.core_ctrl_ready", "u_ctx.updates_pending"]
reason = "single-bit handshake and status flags from clk, each through a two-flop synchronizer on pclk"

# APB requests into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ctrl_req", "u_apb.reg_req", "u_apb.alive_echo"]
reason = "single-bit requests and the echo of the core's alive flag from pclk, each through a two-flop synchronizer on clk"

# Control word into the core
[[crossing]]
scheme = "qualified"
from = ["u_apb.ctrl_data", "u_apb.ctrl_data_freeze"]
to = ["u_apb.core_lossless", "u_apb.core_freeze"]
reason = "held in pclk while ctrl_req is up; the core loads it on the rising edge of its synchronized copy"

# Register request fields into the core
[[crossing]]
scheme = "qualified"
from = ["u_apb.reg_kind", "u_apb.reg_write", "u_apb.reg_word", "u_apb.reg_block", "u_apb.reg_wdata"]
to = ["u_apb.serve_kind", "u_apb.ctx_req_write", "u_apb.ctx_req_word", "u_apb.ctx_req_block", "u_apb.ctx_req_wdata"]
reason = "held in pclk while reg_req is up; the core captures them on the rising edge of its synchronized copy"

# Read data back to the APB side
[[crossing]]
scheme = "qualified"
from = ["u_apb.serve_rdata"]
to = ["u_apb.core_rdata"]
reason = "held in clk until the request is served; the APB side takes it once the synchronized reg_ack is seen"

# Unused upper bits of the decision beat
[[allow]]
what = "constant_output"
names = ["dec_data"]
reason = "an output beat holds 7 bits per lane in bits 7L-1 to 0, and the specification drives the bits above them at zero"

# Inputs that the block does not read
[[allow]]
what = "unread_input"
names = ["apb_addr", "bp_first", "cd_first"]
reason = "registers are word aligned, so apb_addr[1:0] are ignored; sections are framed by beat counts (10L bit-plane beats, 6L corrected beats), and bp_first and cd_first are only checked by RTL assertions, as the specification leaves framing errors undefined"

# Planted faults, one for each serious review finding with a hardware fix
[[fault]]
patch = "tests/faults/r1_read_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r2_lossless.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r3_tag_compare.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_bp_ready_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r5_rmw_split.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c2_claim_given_up.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c3_first_beat_slot.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/c4_ctrl_resend.patch"
fails = "bench"

# Planted faults in the repairs at the ports
[[fault]]
patch = "tests/faults/p1_reset_echo.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/p2_wait_with_ready.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/p2_no_guard.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/p3_drop_slot.patch"
fails = "bench"

# Planted faults in the FREEZE logic
[[fault]]
patch = "tests/faults/freeze_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/freeze_at_write_back.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/freeze_read_bit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pending_stuck_low.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/pending_counts_frozen.patch"
fails = "bench"
