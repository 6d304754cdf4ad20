# Release 1.1: the functional ECO on release 1.0's routed database
include = ["signoff/acq.limits.toml", "signoff/acq_eco_except.toml"]
name = "acq_eco"
design = "eco/design.json"

# the ECO's layout; make eco-signoff builds it from a clean checkout
[vars]
eco = "build/eco"

[files]
synth = "$eco/synth/acq.v"
def = "$eco/results/final.def"
gds = "$eco/results/final.gds"

# The ECO starts from release 1.0's routed database, which make rebuilds
# from the frozen RTL and scripts. The removed gates and the added flops,
# with their reason, are in the included exceptions, which the plan writes.
[frozen]
start = "build/flow/results/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# cells added at most twice the estimate of the plan (554 cells: the
# synthesized cones of the changed registers and ports and the two new
# flops), and no start cell moved
[[goal]]
figure = "cells_added"
max = 1108

[[goal]]
figure = "cells_moved"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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


# release 1.1's hand-off views, copied from build/eco/handoff by
# make eco-handoff-views; release 1.0's stay in handoff/release_1.0/
[[rebuilt]]
committed = "handoff/acq.lef"
built = "$eco/handoff/acq.lef"

[[rebuilt]]
committed = "handoff/acq_SS.lib"
built = "$eco/handoff/acq_SS.lib"

[[rebuilt]]
committed = "handoff/acq_TT.lib"
built = "$eco/handoff/acq_TT.lib"

[[rebuilt]]
committed = "handoff/acq_FF.lib"
built = "$eco/handoff/acq_FF.lib"

# faults in the project's own checks of the ECO
[[fault]]
name = "eco_chain_broken"
build = "python3 scripts/scan_sim/break_chain.py build/eco/results/final.v build/eco/results/final.v"
command = "make eco-scan-sim"
says = "scan-sim: chain"
needs = ["build/eco/results/final.v", "build/eco/reports/scan_chains.txt"]

[[fault]]
name = "eco_abstract_pin_moved"
build = '''sed -i '0,/^    PORT/{n;n;s/RECT  \([0-9.]*\) /RECT  1.0\1 /}' build/eco/handoff/acq.lef'''
command = "python3 scripts/lef_compare.py handoff/release_1.0/acq.lef build/eco/handoff/acq.lef"
says = "lef_compare: FAIL"
needs = ["build/eco/handoff/acq.lef"]

[[fault]]
name = "eco_exception_dropped"
patch = "tests/faults/eco_except_dropped.patch"
command = "make eco-plan"
says = "differs from the plan"
