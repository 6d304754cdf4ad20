# The wide-word derivative: release 1.4 with the frame buffer in six
# 256x128 banks, in release 1.1's slot
include = "signoff/acq_wide.limits.toml"
name = "acq_wide"
design = "wide/design.json"

# the derivative's routed layout; make wide-signoff builds it from a clean
# checkout
[vars]
build = "build/wide"

[files]
synth = "$build/flow/synth/acq.v"
def = "$build/flow/results/final.def"
gds = "$build/flow/results/final.gds"

# The derivative takes release 1.1's slot at the chip top: the outline and
# every pin, its shape and its order are release 1.1's, whose routed layout
# make rebuilds.
[frozen]
start = "build/eco/results/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the wide-word derivative takes release 1.1's slot at the chip top, so its outline and pins must not move"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["wide/fakeram_256x128.sv"]

# Release 1.1's frame-buffer banks are 256x64 macros, which the frozen
# table's start holds, so their view must be read although the derivative
# places none.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# AXI inputs that the register file does not read
[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "addresses are byte addresses of 32-bit registers, and bits 1 and 0 are ignored, as the interface specification says under Ports"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]",
  "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "every writable field lies in bits 23:0 and the bits above are reserved, which ignore writes, so the top byte and its strobe are not stored"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan_mode gate on scan_out are put in after synthesis"

# resets in function
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_cap_n"]
modes = ["func"]
reason = "asynchronous reset inputs, released through acq_reset_sync in their own domain"

# resets in shift
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "rst_cap_n"]
modes = ["shift"]
reason = "the tester holds every reset inactive while it shifts"

# clk_cap crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.u_ingress.wptr_gray_q", "u_capture.u_ingress.group_active_q",
  "u_capture.u_ingress.ack_q", "u_capture.u_ingress.first_flag_q",
  "u_capture.u_cap_reset_sync.rsync_stage4_q"]
reason = "Gray write pointer and capture status into clk_core through acq_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.rsync_stage4_q", "u_capture.u_fb.capture_enable_q"]
reason = "core reset and capture enable into clk_cap through acq_sync"

[[crossing]]
scheme = "qualified"
from = ["u_capture.u_ingress.ctime_first_q"]
gated_by = ["u_capture.u_fifo.u_status_sync.sync_stage2_q"]
reason = "first transfer time, held in clk_cap while its flag crosses the status synchronizer"

# the derivative's hand-off views, copied from build/wide/handoff by
# make wide-handoff-views
[[rebuilt]]
committed = "handoff/release_1.5/acq.lef"
built = "$build/handoff/acq.lef"

[[rebuilt]]
committed = "handoff/release_1.5/acq_SS.lib"
built = "$build/handoff/acq_SS.lib"

[[rebuilt]]
committed = "handoff/release_1.5/acq_TT.lib"
built = "$build/handoff/acq_TT.lib"

[[rebuilt]]
committed = "handoff/release_1.5/acq_FF.lib"
built = "$build/handoff/acq_FF.lib"

# faults in the project's own checks of the derivative
[[fault]]
name = "wide_pin_moved"
build = "python3 scripts/move_pin.py build/wide/flow/results/placed.def build/wide/flow/results/placed.def"
command = "make wide-check"
says = "differs from the abstract"
needs = ["build/wide/flow/results/placed.def"]

[[fault]]
name = "wide_chain_broken"
build = "python3 scripts/scan_sim/break_chain.py build/wide/flow/results/final.v build/wide/flow/results/final.v"
command = "make wide-scan-sim SCAN_NETLIST=build/wide/flow/results/final.v"
says = "scan-sim: chain"
needs = ["build/wide/flow/results/final.v", "build/wide/flow/reports/scan_chains.txt"]
