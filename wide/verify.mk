# the derivative's simulation checks (port-trace compare, gate rules, gate shares)

# Release 1.4's RTL is the reference. The revision is the derivative's tree
# with its macro model, which stays outside the tree's tb/models. With
# REVISION_TREE=$(LP_TREE) REVISION_MODELS= every check runs on release 1.4
# against itself.
REVISION_TREE ?= $(WIDE_TREE)
REVISION_MODELS ?= wide/fakeram_256x128.sv
REVISION_PREREQUISITE := $(if $(filter $(WIDE_TREE),$(REVISION_TREE)),tree,lp-tree)
VERIFY := build/wide/verify

# port traces of release 1.4 and the derivative: the twelve locked runs and
# the two rate-edge runs at sign-off, a subset with both rate-edge runs in CI
WIDE_TRACE_WORK := $(VERIFY)/trace
WIDE_TRACE_CI_RUNS := workload,errors,reset_cap,reset_core,warm_start,fifo_tail
RATE_CASES := --case rate_low=workload:tests/cases/rate_edges/low \
  --case rate_high=workload:tests/cases/rate_edges/high
WIDE_COMPARE = python3 scripts/trace_compare.py --simulator '$(SIMULATE_TRACE)' \
  --reference $(LP_TREE) --revision $(REVISION_TREE) $(REVISION_MODELS:%=--revision-model %)

.PHONY: trace-compare trace-compare-ci trace-compare-bad queue-bad gate-check-bad gate-share gate-share-lp \
  gate-share-bad

trace-compare: $(REVISION_PREREQUISITE)
	$(WIDE_COMPARE) $(RATE_CASES) --work $(WIDE_TRACE_WORK)/all

trace-compare-ci: $(REVISION_PREREQUISITE)
	$(WIDE_COMPARE) --runs $(WIDE_TRACE_CI_RUNS) $(RATE_CASES) --work $(WIDE_TRACE_WORK)/ci

# The revision's trace shows res_valid one cycle late, so the compare must
# end with exit 1 and name that port at the first difference.
trace-compare-bad: $(REVISION_PREREQUISITE)
	@mkdir -p $(WIDE_TRACE_WORK)
	@$(WIDE_COMPARE) --runs workload --work $(WIDE_TRACE_WORK)/bad \
	  --revision-plusarg +port_trace_delay=res_valid > $(WIDE_TRACE_WORK)/bad.log; \
	  status=$$?; cat $(WIDE_TRACE_WORK)/bad.log; test $$status -eq 1
	grep -q '^workload: differs: first at cycle [0-9]* ([0-9.]* ns), res_valid: reference ., revision .;' \
	  $(WIDE_TRACE_WORK)/bad.log
	grep -q '^TRACE COMPARE FAIL: 0 of 1 runs same' $(WIDE_TRACE_WORK)/bad.log

# With five queue entries and reads of two stream words, a pass at 0x3FFFF
# gets four words in five cycles. The rate_high run must then differ from
# release 1.4, first at release 1.4's record, and its header pass must read
# more PASS_CYCLES. The depths are variables so that the case can be tried
# on release 1.4's tree, whose queue has five entries.
QUEUE_DEPTH_GOOD ?= 6
QUEUE_DEPTH_BAD ?= 5
QUEUE_BAD := $(VERIFY)/queue_bad

queue-bad: $(REVISION_PREREQUISITE)
	rm -rf $(QUEUE_BAD) && mkdir -p $(QUEUE_BAD) && cp -r $(REVISION_TREE)/rtl $(REVISION_TREE)/tb $(QUEUE_BAD)/
	sed -i 's/^  localparam int QUEUE_DEPTH = $(QUEUE_DEPTH_GOOD);$$/  localparam int QUEUE_DEPTH = $(QUEUE_DEPTH_BAD);/' \
	  $(QUEUE_BAD)/rtl/acq_fb.sv
	! cmp -s $(QUEUE_BAD)/rtl/acq_fb.sv $(REVISION_TREE)/rtl/acq_fb.sv
	@python3 scripts/trace_compare.py --simulator '$(SIMULATE_TRACE)' --reference $(LP_TREE) \
	  --revision $(QUEUE_BAD) $(REVISION_MODELS:%=--revision-model %) --cases-only \
	  --case rate_high=workload:tests/cases/rate_edges/high --work $(QUEUE_BAD)/trace > $(QUEUE_BAD)/compare.log; \
	  status=$$?; cat $(QUEUE_BAD)/compare.log; test $$status -eq 1
	grep -q '^rate_high: differs: first at cycle [0-9]* ([0-9.]* ns), .*res_valid: reference 1, revision 0' \
	  $(QUEUE_BAD)/compare.log
	@reference=$$(sed -n 's/^FIGURE pass_cycles \([0-9]*\)$$/\1/p' $(QUEUE_BAD)/trace/reference/rate_high.log); \
	  revision=$$(sed -n 's/^FIGURE pass_cycles \([0-9]*\)$$/\1/p' $(QUEUE_BAD)/trace/revision/rate_high.log); \
	  echo "rate_high: PASS_CYCLES $$reference in release 1.4, $$revision with $(QUEUE_DEPTH_BAD) queue entries"; \
	  test -n "$$reference" && test -n "$$revision" && test "$$revision" -gt "$$reference"

# The gate rules in the RTL must stop the workload run on a frame-buffer
# bank whose gate ignores its chip enable or stays open, and on the three
# changed enables of release 1.4's case.
GATE_BAD := $(VERIFY)/gate_bad

# $(1) case, $(2) file, $(3) line as it stands, $(4) the changed line,
# $(5) what the rule must say
define wide_gate_bad_case
rm -rf $(GATE_BAD)/$(1) && mkdir -p $(GATE_BAD)/$(1) && cp -r $(REVISION_TREE)/rtl $(REVISION_TREE)/tb $(GATE_BAD)/$(1)/
sed -i 's/^  $(3)$$/  $(4)/' $(GATE_BAD)/$(1)/rtl/$(2)
! cmp -s $(GATE_BAD)/$(1)/rtl/$(2) $(REVISION_TREE)/rtl/$(2)
ls $(GATE_BAD)/$(1)/tb/models/*.sv $(REVISION_MODELS) $(GATE_BAD)/$(1)/rtl/*.sv > $(GATE_BAD)/$(1)/files.f
python3 -c 'import json; print("\n".join(json.load(open("tb/bench.json"))["files"]))' \
  | sed 's|^|$(GATE_BAD)/$(1)/|' >> $(GATE_BAD)/$(1)/files.f
! $(call SIMULATE_RTL,acq_tb,$(GATE_BAD)/$(1)/files.f,$(GATE_BAD)/$(1)/sim.log) +period_ns=0.941176 +test=workload
grep -m 1 'gate check: ' $(GATE_BAD)/$(1)/sim.log
grep -q 'gate check: .*$(5)' $(GATE_BAD)/$(1)/sim.log
endef

gate-check-bad: $(REVISION_PREREQUISITE)
	$(call wide_gate_bad_case,bank_enable,acq_ram_fb.sv,assign gate_open = ce || !rst_n;,assign gate_open = !rst_n;,u_capture\.[^ ]* shut while the macro is enabled)
	$(call wide_gate_bad_case,bank_open,acq_ram_fb.sv,assign gate_open = ce || !rst_n;,assign gate_open = ce || 1;,u_capture\.[^ ]* open while the macro is idle)
	$(call wide_gate_bad_case,decoder,acq_pls_dec.sv,assign unit_open = pls_start || state_q != IDLE || pls_done;,assign unit_open = pls_start || state_q != IDLE;,u_pls_dec shut while the decoder runs)
	$(call wide_gate_bad_case,fifo_read,acq_ram_fifo.sv,assign read_open  = ren || !rrst_n;,assign read_open  = ren || 1;,u_fifo_ram read side open without a read)
	$(call wide_gate_bad_case,step,acq_carrier.sv,assign step_open = advance || pass_start || !rst_n;,assign step_open = advance || pass_start || rst_n;,u_carrier step clock open without an advance)

# Open share of every clock gate on the workload run, from a probe bound into
# each acq_icg. A run without a gate, or with a gate whose clock shows no
# edges or matches no domain clock, fails. The bad case ties the gates of
# the frame-buffer banks to a clock held at 0.
SHARE := $(VERIFY)/gate_share

# $(1) work folder, $(2) tree, $(3) models outside the tree
define gate_share_run
rm -rf $(1) && mkdir -p $(1)
ls $(2)/tb/models/*.sv $(3) $(2)/rtl/*.sv > $(1)/files.f
python3 -c 'import json; print("\n".join(json.load(open("tb/bench.json"))["files"]))' | sed 's|^|$(2)/|' >> $(1)/files.f
echo scripts/trace/gate_share_probe.sv >> $(1)/files.f
endef

define gate_share_table
sed -n '/^gate share: /,/^GATE SHARE /p' $(1)/sim.log
grep -q '^GATE SHARE PASS: ' $(1)/sim.log
! grep -q '^GATE SHARE FAIL' $(1)/sim.log
endef

gate-share: $(REVISION_PREREQUISITE)
	$(call gate_share_run,$(SHARE)/revision,$(REVISION_TREE),$(REVISION_MODELS))
	$(call SIMULATE_RTL,acq_tb,$(SHARE)/revision/files.f,$(SHARE)/revision/sim.log) +period_ns=0.941176 +test=workload
	grep -q '^BENCH PASS' $(SHARE)/revision/sim.log
	$(call gate_share_table,$(SHARE)/revision)

gate-share-lp: lp-tree
	$(call gate_share_run,$(SHARE)/lp,$(LP_TREE),)
	$(call SIMULATE_RTL,acq_tb,$(SHARE)/lp/files.f,$(SHARE)/lp/sim.log) +period_ns=0.941176 +test=workload
	grep -q '^BENCH PASS' $(SHARE)/lp/sim.log
	$(call gate_share_table,$(SHARE)/lp)

gate-share-bad: $(REVISION_PREREQUISITE)
	rm -rf $(SHARE)/bad_tree && mkdir -p $(SHARE)/bad_tree && cp -r $(REVISION_TREE)/rtl $(REVISION_TREE)/tb $(SHARE)/bad_tree/
	sed -i '/^  acq_icg u_gate (/,/);/s/^    \.clk         (clk),$$/    .clk         (1'"'"'b0),/' $(SHARE)/bad_tree/rtl/acq_ram_fb.sv
	! cmp -s $(SHARE)/bad_tree/rtl/acq_ram_fb.sv $(REVISION_TREE)/rtl/acq_ram_fb.sv
	$(call gate_share_run,$(SHARE)/bad,$(SHARE)/bad_tree,$(REVISION_MODELS))
	-$(call SIMULATE_RTL,acq_tb,$(SHARE)/bad/files.f,$(SHARE)/bad/sim.log) +period_ns=0.941176 +test=workload
	sed -n '/^gate share: /,$$p' $(SHARE)/bad/sim.log | grep -v '^[0-9 .]* ns \|^BENCH'
	! grep -q '^GATE SHARE PASS' $(SHARE)/bad/sim.log
	grep -q '^GATE SHARE FAIL: u_capture\.[^ ]* counted 0 cycles of its clock' $(SHARE)/bad/sim.log
