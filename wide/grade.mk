# The wide-word derivative: release 1.4 with wide/acq_wide.patch on top of
# the 1.1 and 1.4 patches, the frame buffer in six 256x128 banks, on
# release 1.1's outline and pins. The Makefile includes this with
# GRADE=wide, and the release's make runs each target below as wide-NAME.

.PHONY: tree bench ci

# the derivative's RTL and bench, a copy of release 1.4's with the patch
# applied, replaced only when it differs
LP_TREE := build/lowpower/tree
WIDE_TREE := build/wide/tree
WIDE_PATCH := wide/acq_wide.patch

tree: lp-tree
	mkdir -p $(dir $(WIDE_TREE))
	flock $(WIDE_TREE).lock sh -c '\
	  rm -rf $(WIDE_TREE).new && cp -r $(LP_TREE) $(WIDE_TREE).new && \
	  patch -d $(WIDE_TREE).new -p1 -s --no-backup-if-mismatch < $(WIDE_PATCH) && \
	  if diff -r -q $(WIDE_TREE).new $(WIDE_TREE) > /dev/null 2>&1; then rm -rf $(WIDE_TREE).new; \
	  else rm -rf $(WIDE_TREE) && mv $(WIDE_TREE).new $(WIDE_TREE); fi'

bench: tree
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci: bench trace-compare-ci trace-compare-bad queue-bad gate-check-bad gate-share gate-share-bad global early \
  equivalence check-global check-bad check-ratio-bad check-pin-bad spares-check spares-check-bad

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
	pngquant --force --posterize 2 --quality 10-40 16 --output runs/wide_placed.png $(BUILD)/placed.png

routed-image: eco
	DEF=$(RESULTS)/final.def PNG=$(BUILD)/routed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/routed_image.log 2>&1
	pngquant --force --posterize 2 --quality 0-40 16 --output runs/wide_routed.png $(BUILD)/routed.png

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

# The derivative's abstract must have release 1.1's size, pins, pin shapes
# and order, and the comparison must refuse one with a pin shape moved.
.PHONY: abstract-compare abstract-compare-bad handoff-views
abstract-compare: handoff
	python3 scripts/lef_compare.py handoff/acq.lef $(HANDOFF)/acq.lef

abstract-compare-bad: handoff
	sed '0,/^    PORT/{n;n;s/RECT  \([0-9.]*\) /RECT  1.0\1 /}' $(HANDOFF)/acq.lef > $(HANDOFF)/bad_pin.lef
	! cmp -s $(HANDOFF)/acq.lef $(HANDOFF)/bad_pin.lef
	! python3 scripts/lef_compare.py handoff/acq.lef $(HANDOFF)/bad_pin.lef

# the derivative's views and spare list, committed in handoff/release_1.5/
handoff-views: handoff spares-routed
	mkdir -p handoff/release_1.5
	cp $(HANDOFF)/acq.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/acq_%.lib) $(HANDOFF)/spares.csv handoff/release_1.5/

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

# runs/release_1.5.sha256 holds the SHA-256 of the derivative's final.def
.PHONY: identity identity-bad
identity: eco
	sha256sum -c runs/release_1.5.sha256

identity-bad: eco
	mkdir -p $(BUILD)/identity/build/wide/flow/results
	sed '1s/^/# changed\n/' $(RESULTS)/final.def > $(BUILD)/identity/build/wide/flow/results/final.def
	! (cd $(BUILD)/identity && sha256sum -c $(CURDIR)/runs/release_1.5.sha256)

# sign-off of the routed derivative, then the project's own measurements and
# checks on it; the frozen table reads release 1.1's routed layout
.PHONY: signoff
signoff: handoff
	status=0; \
	$(MAKE) identity identity-bad || status=1; \
	$(MAKE) GRADE=1062 eco-layout || status=1; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/acq_wide $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k metrics metrics-bad cross-clock cross-clock-bad gating-slack gating-slack-bad check check-routed \
	  check-chain-bad xcheck xcheck-bad final-equivalence abstract-compare abstract-compare-bad spares-routed \
	  trace-compare trace-compare-bad queue-bad gate-check-bad gate-share gate-share-bad || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RESULTS)/final.v || status=1; \
	exit $$status

include wide/verify.mk
