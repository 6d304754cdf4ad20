include = "signoff/acq.limits.toml"
design = "design.json"

# the routed layout; make signoff builds it from a clean checkout
[vars]
layout = "build/flow/results/final.def"

[files]
synth = "build/flow/synth/acq.v"
def = "$layout"
gds = "build/flow/results/final.gds"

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

# release 1.0's hand-off views, copied from build/handoff by make handoff-views
[[rebuilt]]
committed = "handoff/release_1.0/acq.lef"
built = "build/handoff/acq.lef"

[[rebuilt]]
committed = "handoff/release_1.0/acq_SS.lib"
built = "build/handoff/acq_SS.lib"

[[rebuilt]]
committed = "handoff/release_1.0/acq_TT.lib"
built = "build/handoff/acq_TT.lib"

[[rebuilt]]
committed = "handoff/release_1.0/acq_FF.lib"
built = "build/handoff/acq_FF.lib"

# faults in the project's own checks
[[fault]]
name = "res_valid_without_reset"
patch = "tests/faults/result_valid_unreset.patch"
command = "make xcheck"
says = "xcheck: MISS unknown record status"

[[fault]]
name = "tap_gate_closed_in_reset"
patch = "tests/faults/tap_gate_closed_in_reset.patch"
command = "make xcheck"
says = "xcheck: FAIL"

[[fault]]
name = "scan_inputs_swapped"
build = "python3 scripts/scan_sim/break_chain.py build/flow/results/placed.v build/flow/results/placed.v"
command = "make scan-sim"
says = "scan-sim: chain 4:"
needs = ["build/flow/results/placed.v", "build/flow/reports/scan_chains.txt"]

[[fault]]
name = "scan_input_tied_low"
build = "python3 scripts/scan_sim/break_chain.py --tie build/flow/results/placed.v build/flow/results/placed.v"
command = "make scan-sim"
says = "scan-sim: chain 4:"
needs = ["build/flow/results/placed.v", "build/flow/reports/scan_chains.txt"]

# the first frame-buffer macro turned R90
[[fault]]
name = "frame_buffer_turned"
build = '''sed -i -E '0,/fakeram_256x64 \+ (FIXED|PLACED) \(([ 0-9]+)\) (N|FN)/s//fakeram_256x64 + FIXED (\2) W/' build/flow/results/placed.def'''
command = "make check"
says = "R90 at"
needs = ["build/flow/results/placed.def"]

# the placement before its clock trees in place of the routed layout
[[fault]]
name = "no_clock_trees"
build = "cp build/flow/results/placed.def build/flow/results/final.def"
command = "make clock-report"
says = "misses"
needs = ["build/flow/results/placed.def", "build/flow/results/final.def", "build/flow/results/final.spef"]

# the SS timing view in place of the FF one
[[fault]]
name = "fast_view_from_slow_corner"
build = "cp build/handoff/acq_SS.lib build/handoff/acq_FF.lib"
command = "make handoff"
says = "not faster:"
# make handoff builds release 1.1's views first, from the ECO's files
needs = ["build/handoff/acq_SS.lib", "build/handoff/acq_FF.lib", "build/handoff/acq_TT.lib",
  "build/eco/results/final.gds", "build/eco/results/final.spef", "build/eco/handoff/acq.lef",
  "build/eco/handoff/acq_SS.lib", "build/eco/handoff/acq_TT.lib", "build/eco/handoff/acq_FF.lib"]
