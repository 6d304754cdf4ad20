# half-symbol cases on the locked bench's workload run

PHASE_WORK ?= build/phase
PHASE_CASES ?= tests/cases/half_symbol
PHASE_FOLDERS := two four early nine

# the trees that eco-tree, lp-tree and wide-tree make
PHASE_ECO_TREE := build/eco/tree
PHASE_LP_TREE := build/lowpower/tree
PHASE_WIDE_TREE := build/wide/tree

.PHONY: phase-cases phase-cases-bad phase-cases-step-bad phase-cases-mutant-bad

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

# $(1) work folder, $(2) patch that takes release 1.0's resampler back.
# The tree and its file list are made in $(1).
define phase_bad_tree
$(call phase_bad_tree_of,$(1),$(2),acq_resamp.sv)
endef

# $(3) the file that the patch must change
define phase_bad_tree_of
rm -rf $(1) && mkdir -p $(1)/tree && cp -r rtl tb $(1)/tree/
patch -d $(1)/tree -p1 -s --no-backup-if-mismatch < $(2)
! cmp -s $(1)/tree/rtl/$(3) rtl/$(3)
$(call phase_files,$(1)/run,$(1)/tree,)
endef

# $(1) work folder, $(2) folders, $(3) pattern of the record mismatch that
# each folder's run must show. exact.hex comes from the mended model, so a
# failure of the exact words alone does not count.
define phase_bad_runs
@failed=0; for folder in $(2); do \
  $(call phase_run,$(1)/run,$$folder); \
  if [ "$$(tail -n 1 $(1)/run/$$folder.log)" = "BENCH PASS" ]; then \
    echo "$$folder: passes on the resampler of $(1)"; failed=1; \
  elif ! grep '^BENCH FAIL *[0-9.]* ns workload: \($(3)\)' $(1)/run/$$folder.log; then \
    echo "$$folder: no record mismatch of the workload case"; failed=1; \
  fi; \
  done; test $$failed -eq 0
endef

STATUS_MISS := status [0-9]*, expected 0$$\|frame_start 0x[0-9a-f]*, expected
MODCOD_MISS := modcod [0-9]*, expected [0-9]*$$

# Release 1.0 without the start offset and without the start step must fail
# the half-symbol runs on the workload case's status or frame start.
PHASE_BAD := $(PHASE_WORK)/unmended

phase-cases-bad:
	$(call phase_bad_tree,$(PHASE_BAD),tests/cases/half_symbol/unmended.patch)
	$(call phase_bad_runs,$(PHASE_BAD),two four early,$(STATUS_MISS))

# Release 1.0 with the start step in every pass and without the start
# offset must fail the early header on its status or frame start, and the
# 9 dB header with a wrong MODCOD in an ok record.
PHASE_STEP_BAD := $(PHASE_WORK)/step

phase-cases-step-bad:
	$(call phase_bad_tree,$(PHASE_STEP_BAD),tests/cases/half_symbol/step.patch)
	$(call phase_bad_runs,$(PHASE_STEP_BAD),early,$(STATUS_MISS))
	$(call phase_bad_runs,$(PHASE_STEP_BAD),nine,$(MODCOD_MISS))

# Mutant 2 of the sign-off's draw survives the locked cases. The early
# header's exact frequency must catch it.
PHASE_MUTANT_BAD := $(PHASE_WORK)/mutant2
EXACT_MISS := freq 0x[0-9a-f]*, exact 0x[0-9a-f]*$$

phase-cases-mutant-bad:
	$(call phase_bad_tree_of,$(PHASE_MUTANT_BAD),tests/cases/half_symbol/mutant2.patch,acq_carrier.sv)
	$(call phase_bad_runs,$(PHASE_MUTANT_BAD),early,$(EXACT_MISS))
