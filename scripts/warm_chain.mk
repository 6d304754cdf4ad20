# warm chains of the workload signal on the locked bench's warm_chain run

CHAIN_WORK ?= build/warm_chain
CHAIN_CASES ?= tests/cases/warm_chain
CHAIN_PATCH ?= $(CHAIN_CASES)/unmended.patch

.PHONY: warm-chain warm-chain-bad warm-chain-patch

# $(1) work folder, $(2) pattern of the failed checks to show. One line of
# counts per run. The simulator's exit status is left in status.
chain_run = start=$$(date +%s); \
  $(call SIMULATE_RTL,acq_tb,$(1)/files.f,$(1)/chain.log) +period_ns=0.941176 +test=warm_chain \
    +cases=$(CHAIN_CASES); \
  status=$$?; \
  records=$$(grep -c ' record: ' $(1)/chain.log); \
  ok=$$(grep -c ' record: status 0 ' $(1)/chain.log); \
  exact=$$(grep -c ': exact block [0-9]*, ' $(1)/chain.log); \
  fails=$$(grep -c '^BENCH FAIL ' $(1)/chain.log); \
  grep '$(2)' $(1)/chain.log | head -n 24; \
  echo "$(1): $$records records, $$ok ok, $$exact checked exactly, $$fails failed checks, '$$(tail -n 1 $(1)/chain.log)', exit $$status, $$(( $$(date +%s) - start )) s"

CHAIN_LENGTH = $$(ls -d $(CHAIN_CASES)/chain_[0-9]* | wc -l)

# $(1) work folder, $(2) tree, $(3) models outside the tree
define chain_release
$(call phase_files,$(1),$(2),$(3))
@$(call chain_run,$(1),^BENCH FAIL); \
  test $$status -eq 0 && test "$$(tail -n 1 $(1)/chain.log)" = "BENCH PASS" && test $$records -eq $(CHAIN_LENGTH) \
  && test $$exact -eq $(CHAIN_LENGTH)
endef

warm-chain: eco-tree lp-tree wide-tree
	$(call chain_release,$(CHAIN_WORK)/release_1.0,.,)
	$(call chain_release,$(CHAIN_WORK)/release_1.1,$(PHASE_ECO_TREE),)
	$(call chain_release,$(CHAIN_WORK)/release_1.4,$(PHASE_LP_TREE),)
	$(call chain_release,$(CHAIN_WORK)/release_1.5,$(PHASE_WIDE_TREE),wide/fakeram_256x128.sv)

# Release 1.0 with the equalizer before the warm turn must fail the chain on
# the phase of ok records alone, in exactly the cases where the model with
# unturned warm taps leaves the phase tolerance. exact.hex comes from the
# present model, so failures of the exact words are expected and ignored.
CHAIN_BAD := $(CHAIN_WORK)/unmended
CHAIN_PHASE_MISS := ^BENCH FAIL *[0-9.]* ns chain_[0-9]*: phase [0-9]*, expected [0-9]* +- [0-9]*$$
CHAIN_EXACT_MISS := exact 0x[0-9a-f]*$$\|symbol store words differ from exact.hex$$

warm-chain-bad:
	$(call phase_bad_tree_of,$(CHAIN_BAD),$(CHAIN_PATCH),acq_eq.sv)
	python3 -m model.gen_chain_cases --unmended --out $(CHAIN_CASES) > $(CHAIN_BAD)/model.log
	@predicted=$$(sed -n 's/^phase misses with unturned taps: //p' $(CHAIN_BAD)/model.log); \
	  echo "model with unturned taps, phase misses: $$predicted"; \
	  $(call chain_run,$(CHAIN_BAD)/run,$(CHAIN_PHASE_MISS)); \
	  log=$(CHAIN_BAD)/run/chain.log; \
	  found=$$(grep '$(CHAIN_PHASE_MISS)' $$log | sed 's/.* ns \(chain_[0-9]*\): .*/\1/' | uniq | xargs); \
	  other=$$(grep '^BENCH FAIL ' $$log | grep -v '$(CHAIN_PHASE_MISS)' | grep -v '$(CHAIN_EXACT_MISS)' \
	    | grep -v '^BENCH FAIL [0-9]* errors$$'); \
	  echo "bench, phase misses: $$found"; \
	  failed=0; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "passes on the equalizer of $(CHAIN_BAD)"; failed=1; \
	  elif ! tail -n 1 $$log | grep -q '^BENCH FAIL [0-9]* errors$$'; then echo "the run did not end"; failed=1; fi; \
	  if [ $$records -ne $(CHAIN_LENGTH) ]; then echo "$$records records for $(CHAIN_LENGTH) cases"; failed=1; fi; \
	  if [ -n "$$other" ]; then echo "failures other than the phase:"; echo "$$other" | head -n 12; failed=1; fi; \
	  if [ -z "$$predicted" ] || [ "$$predicted" = none ]; then echo "the model predicts no phase miss"; failed=1; fi; \
	  if [ "$$found" != "$$predicted" ]; then echo "phase misses differ from the model's"; failed=1; fi; \
	  test $$failed -eq 0

# The patch takes the equalizer back to its form at 38cadbc, before the warm
# turn.
warm-chain-patch:
	mkdir -p $(CHAIN_WORK)
	git show 38cadbc:rtl/acq_eq.sv > $(CHAIN_WORK)/acq_eq_38cadbc.sv
	echo "The equalizer without the warm turn: rtl/acq_eq.sv as at 38cadbc, written by make warm-chain-patch and applied by make warm-chain-bad" \
	  > $(CHAIN_CASES)/unmended.patch
	diff -u --label a/rtl/acq_eq.sv --label b/rtl/acq_eq.sv rtl/acq_eq.sv $(CHAIN_WORK)/acq_eq_38cadbc.sv \
	  >> $(CHAIN_CASES)/unmended.patch; test $$? -eq 1
