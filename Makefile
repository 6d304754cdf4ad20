# acq: synthesis, layout and checks

.DEFAULT_GOAL := all

BUILD := build/flow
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
export SDC_FILE := $(CURDIR)/constraints/func.sdc
export TMPDIR := /tmp

include tools/tools.mk

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SETUP := flow/setup.tcl constraints/func.sdc
STAGE = scripts/stamp.sh $(STAMPS)/$(1) $(LOGS)/$(1).log
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: ci-scan all synth floorplan pdn scan global place early equivalence check check-global \
  check-bad bench ci signoff image clean

all: place early equivalence check image

# synthesis
synth:
	@mkdir -p $(BUILD)/synth
	@printf '%s\n' $(RTL) > $(BUILD)/synth/files.f
	@$(call STAGE,synth) design.json $(RTL) constraints/func.sdc $(TOOL_FILES) -- \
	  $(SYNTHESIS) $(BUILD)/synth/files.f constraints/func.sdc $(BUILD)/synth

# layout stages
floorplan: synth
	@mkdir -p $(RESULTS) $(REPORTS)
	@$(call STAGE,floorplan) $(STAMPS)/synth $(SETUP) flow/floorplan.tcl -- \
	  $(LAYOUT) flow/floorplan.tcl

pdn: floorplan
	@$(call STAGE,pdn) $(STAMPS)/floorplan $(SETUP) flow/pdn.tcl -- \
	  $(LAYOUT) flow/pdn.tcl

scan: pdn
	@$(call STAGE,scan) $(STAMPS)/pdn $(SETUP) flow/scan_swap.tcl -- \
	  $(LAYOUT) flow/scan_swap.tcl

global: scan
	@$(call STAGE,global) $(STAMPS)/scan $(SETUP) flow/place_global.tcl flow/scan_stitch.tcl -- \
	  $(LAYOUT) flow/place_global.tcl

place: global
	@$(call STAGE,place) $(STAMPS)/global $(SETUP) flow/place_detail.tcl -- \
	  $(LAYOUT) flow/place_detail.tcl

# checks
early: global
	@$(call STAGE,early) $(STAMPS)/global signoff/acq.toml signoff/acq.limits.toml \
	  constraints/func.sdc constraints/shift.sdc design.json -- \
	  signoff run signoff/acq.toml --early $(RESULTS)/global.def --out build/signoff/early

equivalence: global
	@$(call STAGE,equivalence) $(STAMPS)/global design.json $(RTL) $(TOOL_FILES) -- \
	  $(EQUIVALENCE) $(BUILD)/synth/files.f $(RESULTS)/global.v $(BUILD)/synth/stages $(BUILD)/equivalence

check: place
	CHECK_DEF=$(RESULTS)/placed.def $(OPENROAD) scripts/check_floorplan.tcl

check-global: global
	CHECK_DEF=$(RESULTS)/global.def $(OPENROAD) scripts/check_floorplan.tcl

# The check must refuse a layout with a frame-buffer macro turned R90.
check-bad: global
	sed -E '0,/fakeram_256x64 \+ (FIXED|PLACED) \(([ 0-9]+)\) (N|FN)/s//fakeram_256x64 + FIXED (\2) W/' \
	  $(RESULTS)/global.def > $(RESULTS)/bad_orient.def
	! CHECK_DEF=$(RESULTS)/bad_orient.def $(OPENROAD) scripts/check_floorplan.tcl

bench:
	signoff run signoff/acq.toml --only lock,design,bench,mutants --out build/signoff/bench

ci: bench global early equivalence check-global check-bad xcheck xcheck-bad ci-scan

# The chains are checked on the netlist of global placement, where CI stops.
ci-scan: global
	$(MAKE) scan-sim scan-sim-bad SCAN_NETLIST=$(RESULTS)/global.v

# The picture is cut to 16 colours (pngquant, a Debian package) to keep it small.
image: place
	DEF=$(RESULTS)/placed.def PNG=$(BUILD)/placed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/image.log 2>&1
	pngquant --force --posterize 2 --quality 10-40 16 --output runs/placed.png $(BUILD)/placed.png

# The whole sign-off on the furthest layout that the flow has built so far.
# Until the flow routes, that is the placed design, and routing, decks and
# parasitic timing fail.
signoff: place
	signoff run signoff/acq.toml \
	  -D layout=$(firstword $(wildcard $(RESULTS)/final.def) $(RESULTS)/placed.def)

clean:
	rm -rf $(BUILD)

include tools/sim.mk
include scripts/checks.mk
