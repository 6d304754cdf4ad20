# acq: synthesis, layout and checks

.DEFAULT_GOAL := all

# The grade picks the clocks, RTL, constraints, layout settings and build
# folder: 1062 for releases 1.0 and 1.1 at 1.0625 GHz, 1200 for the
# 1.2 GHz grade (g1200/grade.mk, whose targets start with g1200-) and
# compact for the compact derivative at 1.0625 GHz (compact/grade.mk,
# targets compact-NAME), lp for the low-power revision of release 1.1
# (lowpower/grade.mk, targets lp-NAME) and wide for its wide-word
# derivative (wide/grade.mk, targets wide-NAME).
GRADE ?= 1062
ifeq ($(GRADE),1062)
BUILD := build/flow
DESIGN := design.json
FUNC_SDC := constraints/func.sdc
CONFIG := signoff/acq.toml
CONFIG_FILES := signoff/acq.toml signoff/acq.limits.toml
SIGNOFF_OUT := build/signoff
SYNTH_EFFORT :=
HANDOFF := build/handoff
GRADE_PINS := handoff/slot_pins.lef
CHECK_ROOT := build/checks
CORE_RATIO := 1.6
UTILIZATION_HELD :=
else ifeq ($(GRADE),1200)
BUILD := build/g1200/flow
DESIGN := g1200/design.json
FUNC_SDC := constraints/func_1200.sdc
CONFIG := signoff/acq_1200.toml
CONFIG_FILES := signoff/acq_1200.toml signoff/acq_1200.limits.toml
SIGNOFF_OUT := build/g1200/signoff
SYNTH_EFFORT := high
HANDOFF := build/g1200/handoff
GRADE_PINS := handoff/slot_pins.lef
CHECK_ROOT := build/g1200/checks
CORE_RATIO := 1.6
UTILIZATION_HELD := UTILIZATION_TARGET=none
else ifeq ($(GRADE),compact)
BUILD := build/compact/flow
DESIGN := compact/design.json
FUNC_SDC := constraints/func.sdc
CONFIG := signoff/acq_compact.toml
CONFIG_FILES := signoff/acq_compact.toml signoff/acq_compact.limits.toml
SIGNOFF_OUT := build/compact/signoff
SYNTH_EFFORT :=
HANDOFF := build/compact/handoff
GRADE_PINS := handoff/slot_pins.lef
CHECK_ROOT := build/compact/checks
CORE_RATIO := 1.25
UTILIZATION_HELD := UTILIZATION_TARGET=60
else ifeq ($(GRADE),lp)
BUILD := build/lowpower/flow
DESIGN := lowpower/design.json
FUNC_SDC := constraints/func.sdc
CONFIG := signoff/acq_lp.toml
CONFIG_FILES := signoff/acq_lp.toml signoff/acq_lp.limits.toml
SIGNOFF_OUT := build/lowpower/signoff
SYNTH_EFFORT :=
HANDOFF := build/lowpower/handoff
GRADE_PINS := handoff/slot_pins.lef
CHECK_ROOT := build/lowpower/checks
CORE_RATIO := 1.6
UTILIZATION_HELD := UTILIZATION_TARGET=52.5 UTILIZATION_SPAN=1.5
CROSS_HOLD := 20
else ifeq ($(GRADE),wide)
BUILD := build/wide/flow
DESIGN := wide/design.json
FUNC_SDC := constraints/func.sdc
CONFIG := signoff/acq_wide.toml
CONFIG_FILES := signoff/acq_wide.toml signoff/acq_wide.limits.toml
SIGNOFF_OUT := build/wide/signoff
SYNTH_EFFORT :=
HANDOFF := build/wide/handoff
GRADE_PINS := handoff/slot_pins.lef
CHECK_ROOT := build/wide/checks
CORE_RATIO := 1.6
UTILIZATION_HELD := UTILIZATION_TARGET=52.5 UTILIZATION_SPAN=1.5
CROSS_HOLD := 20
GRADE_MODELS := wide/fakeram_256x128.sv
else
$(error GRADE is 1062, 1200, compact, lp or wide)
endif
GRADE_SETTINGS := flow/grade_$(GRADE).tcl
export FLOW_GRADE := $(CURDIR)/$(GRADE_SETTINGS)

RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := $(CURDIR)/flow
export RESULTS_DIR := $(CURDIR)/$(RESULTS)
export REPORTS_DIR := $(CURDIR)/$(REPORTS)
export NETLIST := $(CURDIR)/$(BUILD)/synth/acq.v
export SDC_FILE := $(CURDIR)/$(FUNC_SDC)
export SHIFT_SDC_FILE := $(CURDIR)/constraints/shift.sdc
export TMPDIR := /tmp
PYTHON_EXE ?= python3

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
SETUP := flow/setup.tcl $(FUNC_SDC) $(LAYOUT_HOOKS) $(GRADE_SETTINGS)
STAGE = scripts/stamp.sh $(STAMPS)/$(1) $(LOGS)/$(1).log
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: ci-scan all synth floorplan pdn scan spares global place cts route-global route eco gds early \
  equivalence check check-global check-bad metrics bench ci signoff image routed-image clean

# The release grade's all builds the other grades' too; each of those builds
# its own alone.
all: place early equivalence check image $(if $(filter 1062,$(GRADE)),g1200-all compact-all lp-all wide-all)

# synthesis
synth: $(if $(filter 1200 compact,$(GRADE)),eco-tree)$(if $(filter lp wide,$(GRADE)),tree)
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	@$(call STAGE,synth) $(DESIGN) $(RTL) $(FUNC_SDC) $(TOOL_FILES) -- \
	  $(SYNTHESIS) $(BUILD)/synth/files.f $(FUNC_SDC) $(BUILD)/synth $(SYNTH_EFFORT)

# layout stages
floorplan: synth
	@mkdir -p $(RESULTS) $(REPORTS)
	@$(call STAGE,floorplan) $(STAMPS)/synth $(SETUP) flow/floorplan.tcl flow/abstract_pins.tcl \
	  $(GRADE_PINS) -- \
	  $(LAYOUT) flow/floorplan.tcl

pdn: floorplan
	@$(call STAGE,pdn) $(STAMPS)/floorplan $(SETUP) flow/pdn.tcl -- \
	  $(LAYOUT) flow/pdn.tcl

scan: pdn
	@$(call STAGE,scan) $(STAMPS)/pdn $(SETUP) flow/scan_swap.tcl -- \
	  $(LAYOUT) flow/scan_swap.tcl

# A build with spare cells fixes them after scan insertion, ahead of
# global placement.
ifneq ($(filter lp wide,$(GRADE)),)
GLOBAL_FROM := spares
else
GLOBAL_FROM := scan
endif

spares: scan
	@$(call STAGE,spares) $(STAMPS)/scan $(SETUP) flow/spares.tcl -- \
	  $(LAYOUT) flow/spares.tcl

global: $(GLOBAL_FROM)
	@$(call STAGE,global) $(STAMPS)/$(GLOBAL_FROM) $(SETUP) flow/place_global.tcl flow/scan_stitch.tcl -- \
	  $(LAYOUT) flow/place_global.tcl

place: global
	@$(call STAGE,place) $(STAMPS)/global $(SETUP) flow/place_detail.tcl -- \
	  $(LAYOUT) flow/place_detail.tcl

cts: place
	@$(call STAGE,cts) $(STAMPS)/place $(SETUP) flow/cts.tcl constraints/shift.sdc -- \
	  $(LAYOUT) flow/cts.tcl

route-global: cts
	@$(call STAGE,route_global) $(STAMPS)/cts $(SETUP) flow/route_global.tcl constraints/shift.sdc -- \
	  $(LAYOUT) flow/route_global.tcl

route: route-global
	@$(call STAGE,route) $(STAMPS)/route_global $(SETUP) flow/route_detail.tcl constraints/shift.sdc -- \
	  $(LAYOUT) flow/route_detail.tcl

# The ECO stage repairs what still fails on the routed database, then fills
# and writes the final views.
eco: route
	@$(call STAGE,eco) $(STAMPS)/route $(SETUP) flow/eco.tcl constraints/shift.sdc -- \
	  $(LAYOUT) flow/eco.tcl

# The cell layouts are merged into the routed DEF by KLayout. No fakeram
# has a layout in the kit, so those cells stay empty.
gds: eco
	@$(call STAGE,gds) $(STAMPS)/eco flow/gds.py -- \
	  $(PYTHON_EXE) flow/gds.py $(RESULTS)/final.def $(RESULTS)/final.gds

# checks
early: global
	@$(call STAGE,early) $(STAMPS)/global $(CONFIG_FILES) \
	  $(FUNC_SDC) constraints/shift.sdc $(DESIGN) -- \
	  signoff run $(CONFIG) --early $(RESULTS)/global.def --out $(SIGNOFF_OUT)/early

equivalence: global
	@$(call STAGE,equivalence) $(STAMPS)/global $(DESIGN) $(RTL) $(TOOL_FILES) -- \
	  $(EQUIVALENCE) $(BUILD)/synth/files.f $(RESULTS)/global.v $(BUILD)/synth/stages $(BUILD)/equivalence

# A grade that takes an earlier release's pins is compared with its
# abstract: the 1.2 GHz grade pin by pin, the compact derivative by side
# and order.
FLOOR_CHECK = CORE_RATIO=$(CORE_RATIO) CHECK_DEF=$(1) $(if $(GRADE_PINS),$(if $(filter compact,$(GRADE)),PIN_ORDER,PINS)_FROM=$(GRADE_PINS)) \
  $(OPENROAD) scripts/check_floorplan.tcl

check: place
	$(call FLOOR_CHECK,$(RESULTS)/placed.def)

check-global: global
	$(call FLOOR_CHECK,$(RESULTS)/global.def)

# The same check on the routed layout, whose scan chains run through the
# buffers and inverters that repair put in; it must refuse a layout with
# one chain cut behind such a buffer.
.PHONY: check-routed check-chain-bad
check-routed: eco
	$(call FLOOR_CHECK,$(RESULTS)/final.def)

check-chain-bad: eco
	python3 scripts/break_def_chain.py $(RESULTS)/final.def $(RESULTS)/bad_chain.def
	! $(call FLOOR_CHECK,$(RESULTS)/bad_chain.def) > $(LOGS)/check_chain_bad.log 2>&1
	grep -q '^chain [0-9]* breaks after' $(LOGS)/check_chain_bad.log

# The check must refuse a layout with a frame-buffer macro turned R90.
check-bad: global
	sed -E '0,/(fakeram_256x(64|128)) \+ (FIXED|PLACED) \(([ 0-9]+)\) (N|FN)/s//\1 + FIXED (\4) W/' \
	  $(RESULTS)/global.def > $(RESULTS)/bad_orient.def
	! $(call FLOOR_CHECK,$(RESULTS)/bad_orient.def)

# The check must refuse a core stretched north and south by 1.4 (2.24:1 at
# release 1.1's size).
.PHONY: check-ratio-bad
check-ratio-bad: global
	awk '/^ROW /{$$5 = int($$5 * 1.4)} /^DIEAREA /{$$8 = int($$8 * 1.4)} {print}' \
	  $(RESULTS)/global.def > $(RESULTS)/bad_ratio.def
	! $(call FLOOR_CHECK,$(RESULTS)/bad_ratio.def) > $(LOGS)/check_ratio_bad.log 2>&1
	grep -q '^core height over width .* MISS$$' $(LOGS)/check_ratio_bad.log

ifeq ($(GRADE),1062)
bench:
	signoff run signoff/acq.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench

ci: bench eco-bench model-check phase-cases phase-cases-bad phase-cases-step-bad phase-cases-mutant-bad \
  warm-chain warm-chain-bad global early equivalence check-global check-bad \
  check-ratio-bad xcheck xcheck-bad ci-scan g1200-ci compact-ci lp-ci wide-ci


# The chains are checked on the netlist of global placement, where CI stops.
ci-scan: global
	$(MAKE) scan-sim scan-sim-bad SCAN_NETLIST=$(RESULTS)/global.v

# The picture is cut to 16 colours (pngquant, a Debian package) to keep it small.
image: place
	DEF=$(RESULTS)/placed.def PNG=$(BUILD)/placed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/image.log 2>&1
	pngquant --force --posterize 2 --quality 10-40 16 --output runs/placed.png $(BUILD)/placed.png

routed-image: eco
	DEF=$(RESULTS)/final.def PNG=$(BUILD)/routed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/routed_image.log 2>&1
	pngquant --force --posterize 2 --quality 0-40 16 --output runs/routed.png $(BUILD)/routed.png
endif

# the project's own measurements on the routed layout
ROUTED := CHECK_DEF=$(RESULTS)/final.def
TIMED = $(ROUTED) CORNER=$(1) SPEF=$(RESULTS)/final.spef SDC=$(FUNC_SDC) \
  SCHEDULE=$(REPORTS)/schedule_intent.rpt

.PHONY: utilization hold-share slvt-share clock-report metrics-bad final-equivalence cross-clock

utilization: eco
	$(ROUTED) $(UTILIZATION_HELD) $(OPENROAD) scripts/utilization.tcl

hold-share: eco
	$(ROUTED) $(OPENROAD) scripts/hold_share.tcl

slvt-share: eco
	$(ROUTED) $(OPENROAD) scripts/slvt_share.tcl

clock-report: eco
	$(call TIMED,slow) $(LAYOUT) scripts/clock_report.tcl
	$(call TIMED,fast) $(LAYOUT) scripts/clock_report.tcl

metrics: utilization hold-share slvt-share clock-report loop-slack

# hold buffers by the paths they serve, at FF; a report that must refuse
# the placed layout, which has no hold buffer yet
.PHONY: hold-cause hold-cause-bad
hold-cause: eco
	$(call TIMED,fast) $(LAYOUT) scripts/hold_cause.tcl

hold-cause-bad: eco
	! CHECK_DEF=$(RESULTS)/placed.def CORNER=fast SDC=$(FUNC_SDC) $(LAYOUT) scripts/hold_cause.tcl

# strict equivalence of the routed netlist with the RTL
final-equivalence: eco
	@$(call STAGE,final_equivalence) $(STAMPS)/eco $(DESIGN) $(RTL) $(TOOL_FILES) -- \
	  $(EQUIVALENCE) $(BUILD)/synth/files.f $(RESULTS)/final.v $(BUILD)/synth/stages $(BUILD)/final_equivalence

# paths between clk_cfg and clk_core, setup with the top's 20 ps to spare,
# and hold too where the build keeps that allowance (CROSS_HOLD)
cross-clock: eco
	$(call TIMED,slow) $(if $(CROSS_HOLD),CROSS_HOLD=$(CROSS_HOLD)) $(LAYOUT) scripts/cross_clock.tcl
	$(call TIMED,fast) $(if $(CROSS_HOLD),CROSS_HOLD=$(CROSS_HOLD)) $(LAYOUT) scripts/cross_clock.tcl

# Each measurement must refuse a bad layout: the floorplan without its
# cells, every gate renamed as a hold buffer, every cell made SLVT, and the
# placement before its clock trees.
metrics-bad: eco loop-slack-bad
	! CHECK_DEF=$(RESULTS)/floorplan.def $(UTILIZATION_HELD) $(OPENROAD) scripts/utilization.tcl
	sed -E 's/\b_([0-9]+)_\b/hold\1/g' $(RESULTS)/final.def > $(RESULTS)/bad_hold.def
	! CHECK_DEF=$(RESULTS)/bad_hold.def $(OPENROAD) scripts/hold_share.tcl
	sed -E 's/_ASAP7_75t_L /_ASAP7_75t_SL /' $(RESULTS)/final.def > $(RESULTS)/bad_slvt.def
	! CHECK_DEF=$(RESULTS)/bad_slvt.def $(OPENROAD) scripts/slvt_share.tcl
	! CHECK_DEF=$(RESULTS)/placed.def CORNER=slow SDC=$(FUNC_SDC) \
	  SCHEDULE=$(REPORTS)/schedule_intent.rpt $(LAYOUT) scripts/clock_report.tcl

# The whole sign-off of the routed block in both modes at SS and FF, then
# the project's own measurements. Every stage is rebuilt as its inputs ask.
# RECORD=1 renews runs/signoff.csv, which is committed with the change
# that moved the figures. The hand-off views come first, because sign-off
# compares them with their committed copies.
ifeq ($(GRADE),1062)
# Release 1.0's routed layout must come out as in run r10 before the ECO
# of release 1.1 goes onto it; that ECO is signed off in the same call.
signoff: handoff
	status=0; \
	$(MAKE) release-identity || status=1; \
	signoff run signoff/acq.toml --out build/signoff/acq $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k metrics check check-routed check-chain-bad xcheck || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RESULTS)/final.v || status=1; \
	$(MAKE) eco-signoff || status=1; \
	$(MAKE) GRADE=1200 signoff || status=1; \
	$(MAKE) GRADE=compact signoff || status=1; \
	$(MAKE) GRADE=lp signoff || status=1; \
	$(MAKE) GRADE=wide signoff || status=1; \
	exit $$status

# runs/release_1.0.sha256 holds the SHA-256 of run r11's final.def
.PHONY: release-identity release-identity-bad
release-identity: eco
	sha256sum -c runs/release_1.0.sha256

release-identity-bad: eco
	mkdir -p $(BUILD)/identity/build/flow/results
	sed '1s/^/# changed\n/' $(RESULTS)/final.def > $(BUILD)/identity/build/flow/results/final.def
	! (cd $(BUILD)/identity && sha256sum -c $(CURDIR)/runs/release_1.0.sha256)
endif

clean:
	rm -rf $(BUILD)

# the 1.2 GHz grade's targets (g1200/grade.mk and the stages above), from
# any grade, since the sign-off's faults call them from within a grade's
# make; the same for the compact derivative
g1200-%:
	$(MAKE) GRADE=1200 $*

compact-%:
	$(MAKE) GRADE=compact $*

lp-%:
	$(MAKE) GRADE=lp $*

wide-%:
	$(MAKE) GRADE=wide $*

include tools/sim.mk
include scripts/checks.mk
include scripts/phase_cases.mk
include scripts/warm_chain.mk

# release 1.1's RTL and bench: the patch on a copy of rtl/ and tb/, which
# the ECO, the 1.2 GHz grade and the compact derivative read. The copy is
# replaced only when it differs, so that a run reading it is not disturbed
# by another target, and under a lock, since grades may build side by side.
ECO_TREE := build/eco/tree
ECO_PATCH := eco/acq_eco.patch

.PHONY: eco-tree
eco-tree:
	mkdir -p $(dir $(ECO_TREE))
	flock $(ECO_TREE).lock sh -c '\
	  rm -rf $(ECO_TREE).new && mkdir -p $(ECO_TREE).new && cp -r rtl tb $(ECO_TREE).new/ && \
	  patch -d $(ECO_TREE).new -p1 -s --no-backup-if-mismatch < $(ECO_PATCH) && \
	  if diff -r -q $(ECO_TREE).new $(ECO_TREE) > /dev/null 2>&1; then rm -rf $(ECO_TREE).new; \
	  else rm -rf $(ECO_TREE) && mv $(ECO_TREE).new $(ECO_TREE); fi'

ifeq ($(GRADE),1062)
include eco/eco.mk
else
include $(if $(filter 1200,$(GRADE)),g1200,$(if $(filter lp,$(GRADE)),lowpower,$(if $(filter wide,$(GRADE)),wide,compact)))/grade.mk
endif

# hand-off views for chip integration, from the routed layout
# Each timing view is written in a session that holds only its corner, from
# the functional SDC without set_driving_cell, since the top drives the
# inputs with its own cells. ASAP7 has one set of extraction rules, so the
# flow's own SPEF serves every corner.
HANDOFF_CORNERS := SS TT FF
export HANDOFF_DIR := $(CURDIR)/$(HANDOFF)
HANDOFF_STEP = scripts/stamp.sh $(HANDOFF)/stamps/$(1) $(HANDOFF)/logs/$(1).log

.PHONY: handoff
handoff: gds
	@mkdir -p $(HANDOFF)
	cp $(RESULTS)/final.gds $(HANDOFF)/acq.gds
	cp $(FUNC_SDC) constraints/shift.sdc $(HANDOFF)/
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(HANDOFF)/func_view.sdc
	@$(call HANDOFF_STEP,abstract) $(STAMPS)/gds flow/handoff.tcl flow/abstract_whole.py $(GRADE_SETTINGS) -- \
	  $(LAYOUT) flow/handoff.tcl
	@$(foreach corner,$(HANDOFF_CORNERS),cp $(RESULTS)/final.spef $(HANDOFF)/acq_$(corner).spef && \
	  $(call HANDOFF_STEP,view_$(corner)) $(STAMPS)/gds $(HANDOFF)/func_view.sdc flow/handoff_view.tcl -- \
	  env HANDOFF_CORNER=$(corner) $(LAYOUT) flow/handoff_view.tcl && ) true
	$(PYTHON_EXE) flow/handoff_check.py $(HANDOFF) res_valid $(HANDOFF_CORNERS) > $(HANDOFF)/check.rpt; \
	  status=$$?; cat $(HANDOFF)/check.rpt; exit $$status

# Release 1.0's abstract and timing views are committed in
# handoff/release_1.0/, and the sign-off checks that they equal the ones
# just built. handoff/ itself holds release 1.1's (eco/eco.mk).
.PHONY: handoff-views
ifeq ($(GRADE),1062)
handoff-views: handoff
	cp $(HANDOFF)/acq.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/acq_%.lib) handoff/release_1.0/
endif
