# half-symbol cases on the locked bench's workload run

PHASE_WORK ?= build/phase
PHASE_CASES ?= tests/cases/half_symbol
PHASE_FOLDERS := two four

# the trees that eco-tree, lp-tree and wide-tree make
PHASE_ECO_TREE := build/eco/tree
PHASE_LP_TREE := build/lowpower/tree
PHASE_WIDE_TREE := build/wide/tree

.PHONY: phase-cases phase-cases-bad

# $(1) work folder, $(2) tree, $(3) models outside the tree
define phase_files
rm -rf $(1) && mkdir -p $(1)
ls $(2)/tb/models/*.sv $(3) $(2)/rtl/*.sv > $(1)/files.f
python3 -c 'import json; print("\n".join(json.load(open("tb/bench.json"))["files"]))' | sed 's|^|$(2)/|' >> $(1)/files.f
endef

# $(1) work folder, $(2) case folder. The simulator's exit status is left
# in status.
phase_run = start=$$(date +%s%N); \
  $(call SIMULATE_RTL,acq_tb,$(1)/files.f,$(1)/$(2).log) +period_ns=0.941176 +test=workload \
    +cases=$(PHASE_CASES)/$(2); \
  status=$$?; \
  { grep ' record: \|^FIGURE ' $(1)/$(2).log; tail -n 1 $(1)/$(2).log; } | sed "s|^|$(2): |"; \
  echo "$(2): exit $$status, $$(( ($$(date +%s%N) - start) / 1000000 )) ms ($(1)/$(2).log)"

# $(1) work folder, $(2) tree, $(3) models outside the tree
define phase_release
$(call phase_files,$(1),$(2),$(3))
@failed=0; for folder in $(PHASE_FOLDERS); do \
  $(call phase_run,$(1),$$folder); \
  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(1)/$$folder.log)" = "BENCH PASS" ] || failed=1; \
  done; test $$failed -eq 0
endef

phase-cases: eco-tree lp-tree wide-tree
	$(call phase_release,$(PHASE_WORK)/release_1.0,.,)
	$(call phase_release,$(PHASE_WORK)/release_1.1,$(PHASE_ECO_TREE),)
	$(call phase_release,$(PHASE_WORK)/release_1.4,$(PHASE_LP_TREE),)
	$(call phase_release,$(PHASE_WORK)/release_1.5,$(PHASE_WIDE_TREE),wide/fakeram_256x128.sv)

# Release 1.0 without the resampler's start step must fail both runs on
# the workload case's status or frame start. exact.hex comes from the
# mended model, so a failure of the exact words alone does not count.
PHASE_BAD := $(PHASE_WORK)/unmended

phase-cases-bad:
	rm -rf $(PHASE_BAD) && mkdir -p $(PHASE_BAD)/tree && cp -r rtl tb $(PHASE_BAD)/tree/
	patch -d $(PHASE_BAD)/tree -p1 -s --no-backup-if-mismatch < tests/cases/half_symbol/unmended.patch
	! cmp -s $(PHASE_BAD)/tree/rtl/acq_resamp.sv rtl/acq_resamp.sv
	$(call phase_files,$(PHASE_BAD)/run,$(PHASE_BAD)/tree,)
	@failed=0; for folder in $(PHASE_FOLDERS); do \
	  $(call phase_run,$(PHASE_BAD)/run,$$folder); \
	  if [ "$$(tail -n 1 $(PHASE_BAD)/run/$$folder.log)" = "BENCH PASS" ]; then \
	    echo "$$folder: passes without the start step"; failed=1; \
	  elif ! grep '^BENCH FAIL *[0-9.]* ns workload: \(status [0-9]*, expected 0$$\|frame_start 0x[0-9a-f]*, expected \)' \
	    $(PHASE_BAD)/run/$$folder.log; then \
	    echo "$$folder: no record mismatch of the workload case"; failed=1; \
	  fi; \
	  done; test $$failed -eq 0
