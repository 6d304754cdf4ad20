# The low-power revision: release 1.1's RTL with lowpower/acq_lp.patch on
# top of eco/acq_eco.patch, at release 1.1's clocks, on its outline and
# pins. The Makefile includes this with GRADE=lp, and the release's make
# runs each target below as lp-NAME.

.PHONY: tree bench ci

# the revision's RTL and bench, a copy of release 1.1's with the patch
# applied, replaced only when it differs
LP_TREE := build/lowpower/tree
LP_PATCH := lowpower/acq_lp.patch

tree: eco-tree
	mkdir -p $(dir $(LP_TREE))
	flock $(LP_TREE).lock sh -c '\
	  rm -rf $(LP_TREE).new && cp -r $(ECO_TREE) $(LP_TREE).new && \
	  patch -d $(LP_TREE).new -p1 -s --no-backup-if-mismatch < $(LP_PATCH) && \
	  if diff -r -q $(LP_TREE).new $(LP_TREE) > /dev/null 2>&1; then rm -rf $(LP_TREE).new; \
	  else rm -rf $(LP_TREE) && mv $(LP_TREE).new $(LP_TREE); fi'

bench: tree
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci: bench trace-compare-ci trace-compare-bad gate-check-bad global early equivalence check-global check-bad \
  check-ratio-bad check-pin-bad spares-check spares-check-bad

# port traces of release 1.1 and the revision on the locked runs: a subset
# in CI, all twelve at sign-off
TRACE_WORK := build/lowpower/trace
TRACE_CI_RUNS := workload,backpressure,reset_cap,reset_core,warm_start,axi_order
TRACE_COMPARE = python3 scripts/trace_compare.py --simulator '$(SIMULATE_TRACE)' \
  --reference $(ECO_TREE) --revision $(LP_TREE)

.PHONY: trace-compare trace-compare-ci trace-compare-bad gate-check-bad

trace-compare-ci: tree
	$(TRACE_COMPARE) --runs $(TRACE_CI_RUNS) --work $(TRACE_WORK)/ci

trace-compare: tree
	$(TRACE_COMPARE) --work $(TRACE_WORK)/all

# The revision's trace shows res_valid one cycle late, so the compare must
# end with exit 1 and name that port at the first difference.
trace-compare-bad: tree
	@mkdir -p $(TRACE_WORK)
	@$(TRACE_COMPARE) --runs workload --work $(TRACE_WORK)/bad \
	  --revision-plusarg +port_trace_delay=res_valid > $(TRACE_WORK)/bad.log; \
	  status=$$?; cat $(TRACE_WORK)/bad.log; test $$status -eq 1
	grep -q '^workload: differs: first at cycle [0-9]* ([0-9.]* ns), res_valid: reference ., revision .;' \
	  $(TRACE_WORK)/bad.log
	grep -q '^TRACE COMPARE FAIL: 0 of 1 runs same' $(TRACE_WORK)/bad.log

# The gate rules in the RTL must stop the workload run on a changed
# enable: the decoder's gate without its pls_done term, and two that the
# sign-off's mutants change without a port seeing it (mutants 19 and 32 of
# run l3, whose runs leave the rules out): the FIFO's read gate held open,
# and the carrier's step gate open outside reset.
GATE_BAD := build/lowpower/gate_bad

# $(1) case, $(2) file, $(3) line as it stands, $(4) the changed line,
# $(5) what the rule must say
define gate_bad_case
rm -rf $(GATE_BAD)/$(1) && mkdir -p $(GATE_BAD)/$(1) && cp -r $(LP_TREE)/rtl $(LP_TREE)/tb $(GATE_BAD)/$(1)/
sed -i 's/^  $(3)$$/  $(4)/' $(GATE_BAD)/$(1)/rtl/$(2)
! cmp -s $(GATE_BAD)/$(1)/rtl/$(2) $(LP_TREE)/rtl/$(2)
ls $(GATE_BAD)/$(1)/tb/models/*.sv $(GATE_BAD)/$(1)/rtl/*.sv > $(GATE_BAD)/$(1)/files.f
python3 -c 'import json; print("\n".join(json.load(open("tb/bench.json"))["files"]))' \
  | sed 's|^|$(GATE_BAD)/$(1)/|' >> $(GATE_BAD)/$(1)/files.f
! $(call SIMULATE_RTL,acq_tb,$(GATE_BAD)/$(1)/files.f,$(GATE_BAD)/$(1)/sim.log) +period_ns=0.941176 +test=workload
grep -q 'gate check: .*$(5)' $(GATE_BAD)/$(1)/sim.log
endef

gate-check-bad: tree
	$(call gate_bad_case,decoder,acq_pls_dec.sv,assign unit_open = pls_start || state_q != IDLE || pls_done;,assign unit_open = pls_start || state_q != IDLE;,u_pls_dec shut while the decoder runs)
	$(call gate_bad_case,fifo_read,acq_ram_fifo.sv,assign read_open  = ren || !rrst_n;,assign read_open  = ren || 1;,u_fifo_ram read side open without a read)
	$(call gate_bad_case,step,acq_carrier.sv,assign step_open = advance || pass_start || !rst_n;,assign step_open = advance || pass_start || rst_n;,u_carrier step clock open without an advance)

# The floorplan check must refuse a layout with one pin off its place in
# release 1.1's abstract.
.PHONY: check-pin-bad
check-pin-bad: global
	python3 scripts/move_pin.py $(RESULTS)/global.def $(RESULTS)/bad_pin.def
	! $(call FLOOR_CHECK,$(RESULTS)/bad_pin.def) > $(LOGS)/check_pin_bad.log 2>&1
	grep -q '^pin .* differs from the abstract' $(LOGS)/check_pin_bad.log

# spare cells: count, reach, ties and open outputs; the check must refuse a
# layout with one cluster renamed away. It reads detailed placement, the
# first legal one: global placement leaves cells off the site grid, over a
# fixed spare until legalization moves them.
.PHONY: spares-check spares-check-bad
spares-check: place
	CHECK_DEF=$(RESULTS)/placed.def $(OPENROAD) scripts/check_spares.tcl

spares-check-bad: place
	sed 's/\<spare_c04_r05_/keep_c04_r05_/g' $(RESULTS)/placed.def > $(RESULTS)/bad_spares.def
	! cmp -s $(RESULTS)/placed.def $(RESULTS)/bad_spares.def
	! CHECK_DEF=$(RESULTS)/bad_spares.def $(OPENROAD) scripts/check_spares.tcl > $(LOGS)/spares_bad.log 2>&1
	grep -q '^farthest from a cluster .*MISS' $(LOGS)/spares_bad.log

# pictures, cut to 16 colours as the release's
.PHONY: image routed-image
image: place
	DEF=$(RESULTS)/placed.def PNG=$(BUILD)/placed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/image.log 2>&1
	pngquant --force --posterize 2 --quality 10-40 16 --output runs/lowpower_placed.png $(BUILD)/placed.png

routed-image: eco
	DEF=$(RESULTS)/final.def PNG=$(BUILD)/routed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/routed_image.log 2>&1
	pngquant --force --posterize 2 --quality 0-40 16 --output runs/lowpower_routed.png $(BUILD)/routed.png

# The cross-clock report must refuse a layout without extracted parasitics,
# and this layout with the clk_core pin 30 ps behind clk_cfg's, which leaves
# under 20 ps of hold from clk_cfg to clk_core at FF.
.PHONY: cross-clock-bad
cross-clock-bad: eco
	! $(ROUTED) CORNER=slow SPEF=$(RESULTS)/missing.spef SDC=$(FUNC_SDC) $(LAYOUT) scripts/cross_clock.tcl
	{ cat $(FUNC_SDC); echo 'set_clock_latency -source 30 [get_clocks clk_core]'; } > $(BUILD)/cross_clock_bad.sdc
	! $(ROUTED) CORNER=fast SPEF=$(RESULTS)/final.spef SDC=$(BUILD)/cross_clock_bad.sdc \
	  CROSS_HOLD=$(CROSS_HOLD) $(LAYOUT) scripts/cross_clock.tcl > $(LOGS)/cross_clock_bad.log 2>&1
	grep -q '^clk_cfg to clk_core hold .*MISS, under 20' $(LOGS)/cross_clock_bad.log

# The revision's abstract must have release 1.1's size, pins, pin shapes
# and order, and the comparison must refuse one with a pin shape moved.
.PHONY: abstract-compare abstract-compare-bad handoff-views
abstract-compare: handoff
	python3 scripts/lef_compare.py handoff/acq.lef $(HANDOFF)/acq.lef

abstract-compare-bad: handoff
	sed '0,/^    PORT/{n;n;s/RECT  \([0-9.]*\) /RECT  1.0\1 /}' $(HANDOFF)/acq.lef > $(HANDOFF)/bad_pin.lef
	! cmp -s $(HANDOFF)/acq.lef $(HANDOFF)/bad_pin.lef
	! python3 scripts/lef_compare.py handoff/acq.lef $(HANDOFF)/bad_pin.lef

# the revision's views and spare list, committed in handoff/release_1.4/
handoff-views: handoff spares-routed
	mkdir -p handoff/release_1.4
	cp $(HANDOFF)/acq.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/acq_%.lib) $(HANDOFF)/spares.csv handoff/release_1.4/

# setup and hold of every clock gate's enable, at SS and FF in both modes;
# the check must refuse the layout against a clk_core of 200 ps, where the
# enables come too late
.PHONY: gating-slack gating-slack-bad
GATING = $(ROUTED) CORNER=$(1) SPEF=$(RESULTS)/final.spef SDC=$(2) $(LAYOUT) scripts/gating_slack.tcl

gating-slack: eco
	$(call GATING,slow,$(FUNC_SDC))
	$(call GATING,fast,$(FUNC_SDC))
	$(call GATING,slow,constraints/shift.sdc)
	$(call GATING,fast,constraints/shift.sdc)

gating-slack-bad: eco
	sed 's/^create_clock -name clk_core -period 941.176 /create_clock -name clk_core -period 200 /' \
	  $(FUNC_SDC) > $(RESULTS)/fast_core.sdc
	! cmp -s $(FUNC_SDC) $(RESULTS)/fast_core.sdc
	! $(call GATING,slow,$(RESULTS)/fast_core.sdc) > $(LOGS)/gating_bad.log 2>&1
	grep -q '^setup (ps) .*MISS' $(LOGS)/gating_bad.log

# spares on the routed layout, and their list for the hand-off notes
.PHONY: spares-routed
spares-routed: eco
	@mkdir -p $(HANDOFF)
	SPARES_LIST=$(HANDOFF)/spares.csv CHECK_DEF=$(RESULTS)/final.def $(OPENROAD) scripts/check_spares.tcl

# runs/release_1.4.sha256 holds the SHA-256 of the revision's final.def
.PHONY: identity identity-bad
identity: eco
	sha256sum -c runs/release_1.4.sha256

identity-bad: eco
	mkdir -p $(BUILD)/identity/build/lowpower/flow/results
	sed '1s/^/# changed\n/' $(RESULTS)/final.def > $(BUILD)/identity/build/lowpower/flow/results/final.def
	! (cd $(BUILD)/identity && sha256sum -c $(CURDIR)/runs/release_1.4.sha256)

# sign-off of the routed revision, then the project's own measurements and
# checks on it; the frozen table reads release 1.1's routed layout
.PHONY: signoff
signoff: handoff
	status=0; \
	$(MAKE) identity identity-bad || status=1; \
	$(MAKE) GRADE=1062 eco-layout || status=1; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/acq_lp $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k metrics metrics-bad cross-clock cross-clock-bad gating-slack gating-slack-bad check check-routed \
	  check-chain-bad xcheck xcheck-bad final-equivalence abstract-compare abstract-compare-bad spares-routed \
	  trace-compare gate-check-bad || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RESULTS)/final.v || status=1; \
	exit $$status
