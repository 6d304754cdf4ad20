# The 1.2 GHz grade: release 1.1's RTL (rtl/ with eco/acq_eco.patch) at
# clk_core 833.333 ps, clk_cfg 1666.667 ps and clk_cap 1388.889 ps, on
# release 1.1's outline and pins. The Makefile includes this with
# GRADE=1200, and the release's make runs each target below as g1200-NAME.

.PHONY: bench ci ci-scan check-pin-bad image routed-image signoff cross-clock-bad abstract-compare \
  abstract-compare-bad handoff-views identity identity-bad

bench: eco-tree
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

ci: bench global early equivalence check-global check-bad check-ratio-bad check-pin-bad

# The floorplan check must refuse a layout with one pin off its place in
# release 1.1's abstract.
check-pin-bad: global
	python3 scripts/move_pin.py $(RESULTS)/global.def $(RESULTS)/bad_pin.def
	! $(call FLOOR_CHECK,$(RESULTS)/bad_pin.def) > $(LOGS)/check_pin_bad.log 2>&1
	grep -q '^pin .* differs from the abstract' $(LOGS)/check_pin_bad.log

# pictures, cut to 16 colours as the release's
image: place
	DEF=$(RESULTS)/placed.def PNG=$(BUILD)/placed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/image.log 2>&1
	pngquant --force --posterize 2 --quality 10-40 16 --output runs/g1200_placed.png $(BUILD)/placed.png

routed-image: eco
	DEF=$(RESULTS)/final.def PNG=$(BUILD)/routed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/routed_image.log 2>&1
	pngquant --force --posterize 2 --quality 0-40 16 --output runs/g1200_routed.png $(BUILD)/routed.png

# The report must refuse a layout without extracted parasitics, and release
# 1.1's routed layout at the grade's clocks, whose read of RESULT and STATUS
# misses.
cross-clock-bad: eco
	! $(ROUTED) CORNER=slow SPEF=$(RESULTS)/missing.spef SDC=$(FUNC_SDC) $(LAYOUT) scripts/cross_clock.tcl
	$(MAKE) GRADE=1062 eco-layout
	! CHECK_DEF=build/eco/results/final.def CORNER=slow SPEF=build/eco/results/final.spef SDC=$(FUNC_SDC) \
	  $(LAYOUT) scripts/cross_clock.tcl > $(LOGS)/cross_clock_bad.log 2>&1
	grep -q '^clk_cfg to clk_core setup .*MISS, under 20' $(LOGS)/cross_clock_bad.log

# The grade's abstract must have release 1.1's size, pins, pin shapes and
# order, and the comparison must refuse one with a pin shape moved.
abstract-compare: handoff
	python3 scripts/lef_compare.py handoff/acq.lef $(HANDOFF)/acq.lef

abstract-compare-bad: handoff
	sed '0,/^    PORT/{n;n;s/RECT  \([0-9.]*\) /RECT  1.0\1 /}' $(HANDOFF)/acq.lef > $(HANDOFF)/bad_pin.lef
	! cmp -s $(HANDOFF)/acq.lef $(HANDOFF)/bad_pin.lef
	! python3 scripts/lef_compare.py handoff/acq.lef $(HANDOFF)/bad_pin.lef

# the grade's views, committed in handoff/release_1.2/
handoff-views: handoff
	cp $(HANDOFF)/acq.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/acq_%.lib) handoff/release_1.2/

# runs/release_1.2.sha256 holds the SHA-256 of run g7's final.def
identity: eco
	sha256sum -c runs/release_1.2.sha256

identity-bad: eco
	mkdir -p $(BUILD)/identity/build/g1200/flow/results
	sed '1s/^/# changed\n/' $(RESULTS)/final.def > $(BUILD)/identity/build/g1200/flow/results/final.def
	! (cd $(BUILD)/identity && sha256sum -c $(CURDIR)/runs/release_1.2.sha256)

# sign-off of the routed grade, then the project's own measurements and
# checks on it
signoff: handoff
	status=0; \
	$(MAKE) identity identity-bad || status=1; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/acq_1200 $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k metrics cross-clock check check-routed check-chain-bad xcheck final-equivalence abstract-compare \
	  cross-clock-bad abstract-compare-bad || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RESULTS)/final.v || status=1; \
	exit $$status
