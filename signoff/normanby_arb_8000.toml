# ----------------------------------------------------------------------
# normanby_arb_8000.toml: sign-off configuration of the 8000 grade
# ----------------------------------------------------------------------

# The release 1.4 layout graded at clk_dfi 1.000 ns and clk_noc 0.995 ns.
# Design, netlist and layout are those of the 7200 configuration. The
# design description differs only in the two periods, and the constraints
# only in the periods and the crossing bounds. The one-layout grading of
# release 1.3, with its frozen table against release 1.1 and its goals of
# no cell added, removed, moved or resized, stays at commit 69e6ccd,
# because the base layers changed.
include = "signoff/normanby_arb_8000.limits.toml"
design  = "grade/design_8000.json"

[files]
synth = "build/synth/normanby_arb.v"
def   = "build/flow/results/asap7/normanby_arb/base/6_final.def"
gds   = "build/flow/results/asap7/normanby_arb/base/6_final.gds"

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/8000/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/8000/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/8000/capture.sdc"]

# ----------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------

# The kit's model ORs each write into the old word.
[[macro]]
name  = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are swapped in and stitched in the layout, after synthesis"

# ----------------------------------------------------------------------
# Timing beyond the specification's limits
# ----------------------------------------------------------------------

# Uncertainty of the clocks that the limits leave out of a mode
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["clk_dfi", "pclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = ["clk_noc"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["pclk"]
modes          = ["capture"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.033]

# At-speed capture keeps the functional budgets of the fast interfaces
[[timing.port]]
name      = ["ig*"]
modes     = ["capture"]
input_ns  = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = ["eg*"]
modes     = ["capture"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.40]

# The tester drives and samples on scan_clk with the APB budget
[[timing.port]]
name      = ["apb_*", "irq"]
modes     = ["capture"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["ig*", "eg*", "apb_*", "irq"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["shift"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = ["scan_out*"]
output_ns = [0.0, 4.5]

# Drivers and loads of every port, in every mode
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ----------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["g_lane[*].u_lane.u_read.read_echo", "g_lane[*].u_lane.u_read.read_flush",
          "g_lane[*].u_lane.u_read.read_gray", "g_lane[*].u_lane.u_write.write_flush_ack",
          "g_lane[*].u_lane.u_write.write_gray", "g_lane[*].u_lane.u_write.write_request",
          "u_regs.config_ack", "u_regs.config_request", "u_regs.copy_valid",
          "u_regs.load_request", "u_regs.load_request_echo", "u_regs.status_ack",
          "u_regs.status_request"]
reason = "Gray FIFO pointers, the flush handshake and the register toggles, each through two stages"

[[crossing]]
scheme = "reset"
from   = ["rst_noc_n"]
to     = ["u_reset_sync_noc.u_sync.sync_stage1"]
reason = "asynchronous reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_dfi_n"]
to     = ["u_reset_sync_dfi.u_sync.sync_stage1"]
reason = "asynchronous reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_sync_apb.u_sync.sync_stage1"]
reason = "asynchronous reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_noc_n", "rst_dfi_n"]
to     = ["u_reset_sync_noc_on_dfi.u_sync.sync_stage1", "u_reset_sync_dfi_on_noc.u_sync.sync_stage1"]
reason = "each domain's reset port seen by the other domain's port enable, through a two-stage synchronizer of its own"

[[crossing]]
scheme = "reset"
from   = ["g_lane[*].u_lane.u_write.write_reset", "u_reset_sync_apb.u_sync.sync_stage2",
          "u_reset_sync_dfi.u_sync.sync_stage2"]
reason = "a domain's synchronized reset, seen by the other domain through a synchronizer (FIFO clear handshake, reset indication to the registers)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.status_hold"]
reason = "parity counts held still while their toggle crosses; pclk takes them one cycle after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.config_hold"]
reason = "register snapshot held still while its toggle crosses; clk_dfi takes it one cycle after the synchronized toggle"

[[crossing]]
scheme = "static"
from   = ["u_clock_controller_dfi.double_pulse", "u_clock_controller_noc.double_pulse"]
reason = "pulse count control, loaded only by scan shift and still while the PLL clocks run"

[[crossing]]
scheme = "synchroniser"
from   = ["test_trigger"]
to     = ["u_clock_controller_dfi.u_trigger_sync.sync_stage1", "u_clock_controller_noc.u_trigger_sync.sync_stage1"]
reason = "capture trigger from the tester, asynchronous to both PLL clocks"

[[crossing]]
scheme = "other"
from   = ["test_trigger"]
to     = ["u_clock_controller_dfi.u_pulse_gate.u_icg.ENA", "u_clock_controller_noc.u_pulse_gate.u_icg.ENA"]
reason = "level term of the pulse gate enable; the tester raises test_trigger with the counter idle and lowers it only after the pulses, so it is still at every PLL edge where the counter opens the gate"

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[14]", "apb_wdata[15]"]
reason = "the byte offset within a word is ignored, and bits 15:14 are unassigned in every register"

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

# make signoff writes the grade's constraints and manifest again into
# build/grade/views/rebuilt, beside the committed ones in views/8000
[[rebuilt]]
committed = "views/8000/normanby_arb_*.sdc"
built     = "build/grade/views/rebuilt/normanby_arb_*.sdc"

[[rebuilt]]
committed = "views/8000/manifest.txt"
built     = "build/grade/views/rebuilt/manifest.txt"
