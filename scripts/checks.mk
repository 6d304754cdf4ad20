# checks beyond sign-off: reset from an unknown state, scan shift

CHECKS := $(CHECK_ROOT)
CHECK_RTL = $(RTL)
MACRO_MODELS = $(filter-out %/ICGx1_ASAP7_75t_L.sv,$(wildcard tb/models/*.sv)) $(GRADE_MODELS)

XCHECK_DIR = $(CHECKS)/xcheck
XCHECK_TB = tests/reset_xcheck/acq_reset_xcheck_tb.sv

# netlist and stitch report under test
SCAN_NETLIST ?= $(RESULTS)/placed.v
SCAN_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_DIR = $(CHECKS)/scan

.PHONY: xcheck xcheck-bad scan-sim scan-sim-bad

# $(1) work folder, $(2) RTL files
xcheck_run = mkdir -p $(1) && rm -f $(1)/sim.log \
  && printf '%s\n' tb/models/ICGx1_ASAP7_75t_L.sv $(MACRO_MODELS) $(2) $(XCHECK_TB) > $(1)/files.f \
  && { start=$$(date +%s%N); \
    $(call SIMULATE_RTL,acq_reset_xcheck_tb,$(1)/files.f,$(1)/sim.log); status=$$?; \
    grep -i '^xcheck:\|fatal\|error' $(1)/sim.log; \
    echo "xcheck: simulation $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status"; \
    [ $$status -eq 0 ] && grep -qx 'xcheck: PASS' $(1)/sim.log; }

xcheck:
	@$(call xcheck_run,$(XCHECK_DIR),$(CHECK_RTL))

# The check must fail on an RTL copy whose res_valid register has no reset,
# and on one whose tap clock gate is not forced open in reset. The copies
# are taken from the build's own RTL, which is the patched tree in the
# grades after release 1.1.
RESULT_RTL = $(filter %/acq_result.sv,$(CHECK_RTL))
EQ_RTL = $(filter %/acq_eq.sv,$(CHECK_RTL))
xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad_result $(XCHECK_DIR)/bad_gate
	sed "/out_valid_q    <= 1'b0;/d" $(RESULT_RTL) > $(XCHECK_DIR)/bad_result/acq_result.sv
	! cmp -s $(RESULT_RTL) $(XCHECK_DIR)/bad_result/acq_result.sv
	@! { $(call xcheck_run,$(XCHECK_DIR)/bad_result,$(patsubst $(RESULT_RTL),$(XCHECK_DIR)/bad_result/acq_result.sv,$(CHECK_RTL))); }
	grep -q '^xcheck: res_valid *[1-9]' $(XCHECK_DIR)/bad_result/sim.log
	sed 's/ || !rst_n;/;/' $(EQ_RTL) > $(XCHECK_DIR)/bad_gate/acq_eq.sv
	! cmp -s $(EQ_RTL) $(XCHECK_DIR)/bad_gate/acq_eq.sv
	@! { $(call xcheck_run,$(XCHECK_DIR)/bad_gate,$(patsubst $(EQ_RTL),$(XCHECK_DIR)/bad_gate/acq_eq.sv,$(CHECK_RTL))); }
	grep -q '^xcheck: clock gates not open in reset: [1-9]' $(XCHECK_DIR)/bad_gate/sim.log

# $(1) work folder, $(2) netlist, $(3) stitch report
scan_run = mkdir -p $(1) && rm -f $(1)/sim.log $(1)/result.txt \
  && python3 scripts/scan_sim/prepare.py $(2) $(3) $(1) \
  && printf '%s\n' +incdir+$(1) $(MACRO_MODELS) $(1)/netlist.v scripts/scan_sim/acq_scan_tb.sv > $(1)/files.f \
  && { start=$$(date +%s%N); \
    $(call SIMULATE_GATES,acq_scan_tb,$(1)/files.f,$(1)/sim.log); status=$$?; \
    grep -i 'fatal\|error' $(1)/sim.log; \
    echo "scan-sim: simulation $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status"; \
    [ $$status -eq 0 ] && python3 scripts/scan_sim/judge.py $(1)/chains.json $(1)/sim.log > $(1)/result.txt; \
    result=$$?; cat $(1)/result.txt 2>/dev/null; [ $$status -eq 0 ] && [ $$result -eq 0 ]; }

# The netlist and report are copied first, because the flow may rewrite them.
scan-sim:
	@mkdir -p $(SCAN_DIR)
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v
	cp $(SCAN_REPORT) $(SCAN_DIR)/scan_chains.txt
	@$(call scan_run,$(SCAN_DIR)/run,$(SCAN_DIR)/netlist.v,$(SCAN_DIR)/scan_chains.txt)

# The check must fail on a copy with two SI pins of one chain swapped, and
# on one with an SI pin tied low.
scan-sim-bad:
	@mkdir -p $(SCAN_DIR)/bad_swap $(SCAN_DIR)/bad_tie
	cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist_bad.v
	cp $(SCAN_REPORT) $(SCAN_DIR)/scan_chains_bad.txt
	python3 scripts/scan_sim/break_chain.py $(SCAN_DIR)/netlist_bad.v $(SCAN_DIR)/bad_swap/broken.v
	@! { $(call scan_run,$(SCAN_DIR)/bad_swap,$(SCAN_DIR)/bad_swap/broken.v,$(SCAN_DIR)/scan_chains_bad.txt); }
	grep -q '^scan-sim: chain 4: ' $(SCAN_DIR)/bad_swap/result.txt
	python3 scripts/scan_sim/break_chain.py --tie $(SCAN_DIR)/netlist_bad.v $(SCAN_DIR)/bad_tie/broken.v
	@! { $(call scan_run,$(SCAN_DIR)/bad_tie,$(SCAN_DIR)/bad_tie/broken.v,$(SCAN_DIR)/scan_chains_bad.txt); }
	grep -q '^scan-sim: chain 4: ' $(SCAN_DIR)/bad_tie/result.txt

# worst slack of the loops and the SRAM paths on the routed layout
LOOP_DIR = $(CHECKS)/loop
LOOP_SLACK = CORNER=$(2) SPEF=$(RESULTS)/final.spef SDC=$(FUNC_SDC) \
  CHECK_DEF=$(1) $(LAYOUT) scripts/loop_slack.tcl

.PHONY: loop-slack loop-slack-bad

loop-slack: eco
	$(call LOOP_SLACK,$(RESULTS)/final.def,slow)
	$(call LOOP_SLACK,$(RESULTS)/final.def,fast)

# The report must fail on a copy whose phase registers are renamed, and on
# the placement, which has no extracted parasitics.
loop-slack-bad: eco
	@mkdir -p $(LOOP_DIR)
	sed 's/u_phase_loop\.phase\b/u_phase_loop.angle/g' $(RESULTS)/final.def > $(LOOP_DIR)/renamed.def
	! $(call LOOP_SLACK,$(LOOP_DIR)/renamed.def,slow) > $(LOOP_DIR)/renamed.log 2>&1
	grep -q '^phase accumulator .*matches no register' $(LOOP_DIR)/renamed.log
	! CORNER=slow SDC=$(FUNC_SDC) CHECK_DEF=$(RESULTS)/placed.def \
	  $(LAYOUT) scripts/loop_slack.tcl > $(LOOP_DIR)/placed.log 2>&1
	grep -q '^loop slack: no SPEF' $(LOOP_DIR)/placed.log

# every case against the reference model, exact.hex bit for bit
.PHONY: model-check

model-check:
	python3 -m model.check

# model frequency error over fresh workload draws, minutes, outside CI
.PHONY: model-fresh model-fresh-ladder

model-fresh:
	python3 -m model.fresh_draws

model-fresh-ladder:
	python3 -m model.fresh_draws --ladder

# model phase error over chains of warm starts, minutes, outside CI
.PHONY: model-warm

model-warm:
	python3 -m model.warm_chain
