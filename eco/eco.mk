# Release 1.1: the functional ECO on release 1.0's routed database
#
# The patch goes onto a copy of rtl/ and tb/, which synthesis reads with
# the release's script. The plan compares that netlist with the release's,
# and the ECO stage applies it to the routed database that the release's
# stages rebuild.

ECO := build/eco
ECO_RESULTS := $(ECO)/results
ECO_REPORTS := $(ECO)/reports
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_RTL = $(RTL:%=$(ECO_TREE)/%)
ECO_STAGE = scripts/stamp.sh $(ECO_STAMPS)/$(1) $(ECO_LOGS)/$(1).log
export ECO_HOOKS := $(CURDIR)/tools/eco_hooks.tcl

.PHONY: eco-synth eco-plan eco-except eco-layout eco-gds eco-equivalence eco-bench \
  eco-metrics eco-metrics-bad eco-scan-sim eco-xcheck eco-handoff eco-handoff-bad eco-handoff-views eco-signoff eco-image

eco-synth: eco-tree
	@mkdir -p $(ECO)/synth
	@printf '%s\n' $(ECO_RTL) > $(ECO)/synth/files.f
	@$(call ECO_STAGE,synth) $(ECO_RTL) constraints/func.sdc $(TOOL_FILES) -- \
	  $(SYNTHESIS) $(ECO)/synth/files.f constraints/func.sdc $(ECO)/synth

# Paths in the stages' commands are relative, because the stamps hash the
# command, and a copy of the project in another folder must find its
# stages up to date.

# The plan must name the same removed cells as the committed exceptions of
# the ECO's sign-off.
eco-plan: eco-synth eco
	@$(call ECO_STAGE,plan) $(ECO_STAMPS)/synth $(STAMPS)/eco flow/eco_plan.py flow/eco_netlist.py -- \
	  python3 flow/eco_plan.py $(BUILD)/synth/acq.v $(ECO)/synth/acq.v $(RESULTS)/final.v \
	  $(RESULTS)/final.def $(REPORTS)/scan_chains.txt $(ECO)/plan
	@cmp $(ECO)/plan/frozen_except.toml signoff/acq_eco_except.toml || \
	  { echo "eco-plan: signoff/acq_eco_except.toml differs from the plan (make eco-except)"; exit 1; }

eco-except:
	python3 flow/eco_plan.py $(BUILD)/synth/acq.v $(ECO)/synth/acq.v $(RESULTS)/final.v \
	  $(RESULTS)/final.def $(REPORTS)/scan_chains.txt $(ECO)/plan
	cp $(ECO)/plan/frozen_except.toml signoff/acq_eco_except.toml

eco-layout: eco-plan
	@mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	@$(call ECO_STAGE,layout) $(ECO_STAMPS)/plan $(SETUP) $(ECO_HOOKS) flow/eco_function.tcl \
	  constraints/shift.sdc -- \
	  env RESULTS_DIR=$(ECO_RESULTS) REPORTS_DIR=$(ECO_REPORTS) \
	  ECO_START_DIR=$(RESULTS) ECO_EDITS=$(ECO)/plan/edits.tcl \
	  $(LAYOUT) flow/eco_function.tcl
	cp $(ECO)/plan/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt

eco-gds: eco-layout
	@$(call ECO_STAGE,gds) $(ECO_STAMPS)/layout flow/gds.py -- \
	  $(PYTHON_EXE) flow/gds.py $(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.gds

# strict, as for the release: the ECO netlist against the patched RTL
eco-equivalence: eco-layout
	@$(call ECO_STAGE,equivalence) $(ECO_STAMPS)/layout $(ECO_RTL) $(TOOL_FILES) -- \
	  $(EQUIVALENCE) $(ECO)/synth/files.f $(ECO_RESULTS)/final.v $(ECO)/synth/stages $(ECO)/equivalence

eco-bench: eco-tree
	signoff run signoff/acq_eco.toml --only lock,design,bench --out build/signoff/eco_bench

eco-image: eco-layout
	DEF=$(ECO_RESULTS)/final.def PNG=$(ECO)/routed.png $(OPENROAD) scripts/image.tcl > $(ECO_LOGS)/image.log 2>&1
	pngquant --force --posterize 2 --quality 0-40 16 --output runs/eco_routed.png $(ECO)/routed.png

# the project's own measurements, the reset check and the scan shift on the ECO
ECO_ROUTED := CHECK_DEF=$(ECO_RESULTS)/final.def
ECO_TIMED = $(ECO_ROUTED) CORNER=$(1) SPEF=$(ECO_RESULTS)/final.spef SDC=constraints/func.sdc \
  SCHEDULE=$(REPORTS)/schedule_intent.rpt

eco-metrics: eco-layout
	$(ECO_ROUTED) $(OPENROAD) scripts/utilization.tcl
	$(ECO_ROUTED) $(OPENROAD) scripts/hold_share.tcl
	$(ECO_ROUTED) $(OPENROAD) scripts/slvt_share.tcl
	$(call ECO_TIMED,slow) $(LAYOUT) scripts/clock_report.tcl
	$(call ECO_TIMED,fast) $(LAYOUT) scripts/clock_report.tcl
	CORNER=slow SPEF=$(ECO_RESULTS)/final.spef SDC=constraints/func.sdc $(ECO_ROUTED) $(LAYOUT) scripts/loop_slack.tcl
	CORNER=fast SPEF=$(ECO_RESULTS)/final.spef SDC=constraints/func.sdc $(ECO_ROUTED) $(LAYOUT) scripts/loop_slack.tcl
	$(call ECO_TIMED,slow) $(LAYOUT) scripts/cross_clock.tcl
	$(call ECO_TIMED,fast) $(LAYOUT) scripts/cross_clock.tcl

# The cross-clock report must refuse a layout without extracted parasitics.
eco-metrics-bad: eco-layout
	! $(ECO_ROUTED) CORNER=slow SPEF=$(ECO_RESULTS)/missing.spef SDC=constraints/func.sdc \
	  $(LAYOUT) scripts/cross_clock.tcl

eco-scan-sim: eco-layout
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO_RESULTS)/final.v SCAN_REPORT=$(ECO_REPORTS)/scan_chains.txt \
	  SCAN_DIR=$(CHECKS)/eco_scan

eco-xcheck: eco-tree
	@$(call xcheck_run,$(CHECKS)/eco_xcheck,$(ECO_RTL))

# the floorplan and scan check on the ECO's routed layout, where chains 13
# and 15 carry the ECO's two new flops, and its failing case
.PHONY: eco-check-routed eco-check-chain-bad
eco-check-routed: eco-layout
	CHAIN_SPREAD=2 $(call FLOOR_CHECK,$(ECO_RESULTS)/final.def)

eco-check-chain-bad: eco-layout
	python3 scripts/break_def_chain.py $(ECO_RESULTS)/final.def $(ECO_RESULTS)/bad_chain.def
	! CHAIN_SPREAD=2 $(call FLOOR_CHECK,$(ECO_RESULTS)/bad_chain.def) > $(ECO_LOGS)/check_chain_bad.log 2>&1
	grep -q '^chain [0-9]* breaks after' $(ECO_LOGS)/check_chain_bad.log

# hand-off views from the ECO's database; the abstract must equal release 1.0's
ECO_HANDOFF := $(ECO)/handoff
ECO_HANDOFF_STEP = scripts/stamp.sh $(ECO_HANDOFF)/stamps/$(1) $(ECO_HANDOFF)/logs/$(1).log

eco-handoff: eco-gds
	@mkdir -p $(ECO_HANDOFF)
	cp $(ECO_RESULTS)/final.gds $(ECO_HANDOFF)/acq.gds
	cp constraints/func.sdc constraints/shift.sdc $(ECO_HANDOFF)/
	grep -v '^set_driving_cell' constraints/func.sdc > $(ECO_HANDOFF)/func_view.sdc
	@$(call ECO_HANDOFF_STEP,abstract) $(ECO_STAMPS)/gds flow/handoff.tcl -- \
	  env HANDOFF_DIR=$(ECO_HANDOFF) RESULTS_DIR=$(ECO_RESULTS) $(LAYOUT) flow/handoff.tcl
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(ECO_RESULTS)/final.spef $(ECO_HANDOFF)/acq_$(corner).spef && \
	  $(call ECO_HANDOFF_STEP,view_$(corner)) $(ECO_STAMPS)/gds $(ECO_HANDOFF)/func_view.sdc flow/handoff_view.tcl -- \
	  env HANDOFF_CORNER=$(corner) HANDOFF_DIR=$(ECO_HANDOFF) RESULTS_DIR=$(ECO_RESULTS) \
	  $(LAYOUT) flow/handoff_view.tcl && ) true
	$(PYTHON_EXE) flow/handoff_check.py $(ECO_HANDOFF) res_valid $(HANDOFF_CORNERS) > $(ECO_HANDOFF)/check.rpt; \
	  status=$$?; cat $(ECO_HANDOFF)/check.rpt; exit $$status
	python3 scripts/lef_compare.py handoff/release_1.0/acq.lef $(ECO_HANDOFF)/acq.lef

# The comparison must refuse an abstract with one pin shape moved.
eco-handoff-bad: eco-handoff
	sed '0,/^    PORT/{n;n;s/RECT  \([0-9.]*\) /RECT  1.0\1 /}' $(ECO_HANDOFF)/acq.lef > $(ECO_HANDOFF)/bad_pin.lef
	! cmp -s $(ECO_HANDOFF)/acq.lef $(ECO_HANDOFF)/bad_pin.lef
	! python3 scripts/lef_compare.py handoff/release_1.0/acq.lef $(ECO_HANDOFF)/bad_pin.lef

# release 1.1's views, the ones that chip integration takes from handoff/
eco-handoff-views: eco-handoff
	cp $(ECO_HANDOFF)/acq.lef $(HANDOFF_CORNERS:%=$(ECO_HANDOFF)/acq_%.lib) handoff/

# make handoff builds release 1.1's views as well
handoff: eco-handoff

# runs/release_1.1.sha256 holds the SHA-256 of run e5's final.def
.PHONY: eco-identity eco-identity-bad
eco-identity: eco-layout
	sha256sum -c runs/release_1.1.sha256

eco-identity-bad: eco-layout
	mkdir -p $(ECO)/identity/build/eco/results
	sed '1s/^/# changed\n/' $(ECO_RESULTS)/final.def > $(ECO)/identity/build/eco/results/final.def
	! (cd $(ECO)/identity && sha256sum -c $(CURDIR)/runs/release_1.1.sha256)

# sign-off of the ECO layout, then the project's own checks on it
eco-signoff: eco-handoff
	status=0; \
	$(MAKE) eco-identity || status=1; \
	signoff run signoff/acq_eco.toml --out build/signoff/acq_eco $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k eco-metrics eco-xcheck eco-scan-sim eco-check-routed eco-check-chain-bad || status=1; \
	exit $$status
