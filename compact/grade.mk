# The compact derivative: release 1.1's RTL (rtl/ with eco/acq_eco.patch)
# and clocks on an outline of its own, with release 1.1's pin sides and
# order. The Makefile includes this with GRADE=compact, and the release's
# make runs each target below as compact-NAME.

.PHONY: lock-design ci check-order-bad image routed-image cross-clock-bad \
  handoff-views identity identity-bad signoff

# Its bench is release 1.1's, which make eco-bench runs.
lock-design: eco-tree
	signoff run $(CONFIG) --only lock,design --out $(SIGNOFF_OUT)/design

ci: lock-design global early equivalence check-global check-bad check-ratio-bad check-order-bad

# The floorplan check must refuse a layout with two result pins swapped.
check-order-bad: global
	python3 scripts/swap_pins.py $(RESULTS)/global.def $(RESULTS)/bad_order.def 'res_data[68]' 'res_data[66]'
	! $(call FLOOR_CHECK,$(RESULTS)/bad_order.def) > $(LOGS)/check_order_bad.log 2>&1
	grep -q "^pins on the east edge differ from the abstract's order" $(LOGS)/check_order_bad.log

# pictures, cut to 16 colours as the release's
image: place
	DEF=$(RESULTS)/placed.def PNG=$(BUILD)/placed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/image.log 2>&1
	pngquant --force --posterize 2 --quality 10-40 16 --output runs/compact_placed.png $(BUILD)/placed.png

routed-image: eco
	DEF=$(RESULTS)/final.def PNG=$(BUILD)/routed.png $(OPENROAD) scripts/image.tcl > $(LOGS)/routed_image.log 2>&1
	pngquant --force --posterize 2 --quality 0-40 16 --output runs/compact_routed.png $(BUILD)/routed.png

# The cross-clock report must refuse a layout without extracted parasitics.
cross-clock-bad: eco
	! $(ROUTED) CORNER=slow SPEF=$(RESULTS)/missing.spef SDC=$(FUNC_SDC) $(LAYOUT) scripts/cross_clock.tcl

# the derivative's views, committed in handoff/release_1.3/
handoff-views: handoff
	cp $(HANDOFF)/acq.lef $(HANDOFF_CORNERS:%=$(HANDOFF)/acq_%.lib) handoff/release_1.3/

# runs/release_1.3.sha256 holds the SHA-256 of run c5's final.def
identity: eco
	sha256sum -c runs/release_1.3.sha256

identity-bad: eco
	mkdir -p $(BUILD)/identity/build/compact/flow/results
	sed '1s/^/# changed\n/' $(RESULTS)/final.def > $(BUILD)/identity/build/compact/flow/results/final.def
	! (cd $(BUILD)/identity && sha256sum -c $(CURDIR)/runs/release_1.3.sha256)

# sign-off of the routed derivative, then the project's own measurements
# and checks on it; the frozen table reads release 1.1's routed layout
signoff: handoff
	status=0; \
	$(MAKE) identity identity-bad || status=1; \
	$(MAKE) GRADE=1062 eco-layout || status=1; \
	signoff run $(CONFIG) --out $(SIGNOFF_OUT)/acq_compact $(if $(RECORD),--record) || status=1; \
	$(MAKE) -k metrics metrics-bad cross-clock cross-clock-bad check check-routed check-chain-bad xcheck xcheck-bad \
	  final-equivalence || status=1; \
	$(MAKE) scan-sim SCAN_NETLIST=$(RESULTS)/final.v || status=1; \
	exit $$status
