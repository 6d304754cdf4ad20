Checks beyond sign-off
======================

Two of the project's own checks run outside the sign-off command. Each is a
make target that prints its figures and exits non-zero on a miss, and each
has a second target that feeds it a broken input and passes only if the
check fails for the expected reason. The simulator commands and options are
in ``tools/sim.mk`` and the targets in ``scripts/checks.mk``. Work files go
to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
     - time
   * - ``make xcheck``
     - four-state reset simulation of the RTL
     - under a second
   * - ``make xcheck-bad``
     - the same on two broken RTL copies, which must fail
     - about a second
   * - ``make scan-sim``
     - scan shift simulation of the stitched netlist
     - about 5 s
   * - ``make scan-sim-bad``
     - the same on two broken netlist copies, which must fail
     - about 15 s

Four-state reset simulation
---------------------------

The testbench ``tests/reset_xcheck/acq_reset_xcheck_tb.sv`` simulates the
RTL top ``acq`` with the clock-gate model ``tb/models/ICGx1_ASAP7_75t_L.sv``
and the SRAM models in ``tb/models``. Every register starts unknown and
every input is held at a known value. ``clk_core`` runs at 0.941176 ns,
``clk_cfg`` at half that rate with rising edges aligned, and ``clk_cap`` at
1.388889 ns from an offset of 0.3791 ns. The three resets are inactive for
the first few cycles, so the design runs in its unknown state, then each
falls between two edges of its clock and is held for 10 cycles of that
clock.

From the third rising edge after a reset input falls, the first after its
synchronizer's output has fallen, the testbench counts every edge at which
an output of that domain is unknown. It judges ``cfg_awready``,
``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and ``cfg_rvalid`` on
``clk_cfg``, ``cfg_bresp`` and ``cfg_rresp`` whenever their valid is not 0,
and ``res_valid`` and ``scan_out`` on ``clk_core``. A probe bound into every
``acq_icg`` counts the core cycles in reset in which the gated clock is not
high, which is the test of design review finding DR-07. After the resets
the testbench writes ``CHANNEL``, reads it back, reads ``ID``, writes
``RATE_EN`` to 0 and writes ``START``. The acquisition ends at once with
``bad_config``, and the record must be fully known with status 4 and
channel 5. A last read of ``STATUS`` must show that status too.

Result on the current RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - unknown output samples (cfg domain, 52 edges judged)
     - 0
   * - unknown output samples (core domain, 110 edges judged)
     - 0
   * - clock gates found, gate cycles judged, gate cycles not open
     - 3, 21, 0
   * - record
     - known, status 4 (``bad_config``), channel 5
   * - result
     - pass

``make xcheck-bad`` runs two copies of the RTL made in the build folder.

.. list-table::
   :header-rows: 1

   * - copy
     - what the check reported
   * - ``acq_result.sv`` without the reset of ``out_valid_q``
     - ``res_valid`` unknown at 58 of 110 edges and a record of unknown bits,
       fail
   * - ``acq_eq.sv`` without ``!rst_n`` in the enable of the tap clock gate
     - the gate closed in 7 of 21 gate cycles in reset, no output unknown,
       fail

The second copy shows why the gate probe is there. The registers behind the
tap gate do not reach a control output in this short sequence, so the
unknown outputs alone would have passed it.

Scan shift simulation
---------------------

The flow swaps every functional flop except the synchronizer stages for an
``SDFHx*`` scan flop and stitches 16 chains by location, each inside one
clock domain. ``flow/scan_stitch.tcl`` connects each flop's ``QN`` straight
to the next ``SI``, so a chain inverts once per flop, and ends it in an
``AND2`` with ``scan_mode``. Layout may later put buffers on these nets.

``make scan-sim`` copies ``SCAN_NETLIST`` (``build/flow/results/placed.v``
by default) and ``SCAN_REPORT``, the stitch report
``build/flow/reports/scan_chains.txt``, into ``build/checks/scan``.
``scripts/scan_sim/prepare.py`` renames every L and SL cell of the copy to its
R twin, because the kit has Verilog models for R cells only. It takes each
chain's length and domain from the report, and counts the scan flops of
each domain by following their clock pins back through buffers and clock
gates to a clock port. The netlist is then simulated with the kit's models,
their timing checks off, and the SRAM models of ``tb/models``.

The testbench ``scripts/scan_sim/acq_scan_tb.sv`` drives all three clock
ports from one 200 MHz clock, holds ``scan_en`` and ``scan_mode`` at 1 and
the resets inactive, and shifts a pseudo-random pattern into each chain for
the longest chain plus 288 cycles. ``scripts/scan_sim/judge.py`` then
requires of each chain that ``scan_out`` first becomes known exactly after
as many edges as the report gives, that every later bit equals the bit
shifted in that many edges earlier (complemented for a chain of odd
length), and that at least 256 bits were compared. It also requires that
every flop on the chain is clocked from the chain's domain, and that the
chains of each domain hold all of its scan flops.

Result on the placed netlist, with 12,237 scan flops and 1,121 shift cycles:

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - length
     - ``scan_out``
     - bits compared
     - result
   * - 0
     - ``clk_cap``
     - 211
     - inverted
     - 911
     - pass
   * - 1
     - ``clk_cfg``
     - 375
     - inverted
     - 747
     - pass
   * - 2 to 5, 7 to 10, 12 to 14
     - ``clk_core``
     - 832
     - true
     - 290
     - pass
   * - 6, 11, 15
     - ``clk_core``
     - 833
     - inverted
     - 289
     - pass

The report's lengths add up to the scan flops found in each domain (211,
375 and 11,651). The netlist after global placement,
``build/flow/results/global.v``, passed the same check.

``make scan-sim-bad`` breaks chain 4 of a copy with
``scripts/scan_sim/break_chain.py``.

.. list-table::
   :header-rows: 1

   * - copy
     - what the check reported
   * - ``SI`` of the chain's 301st and 501st flops swapped, which leaves a
       chain of 632 and a loop of 200
     - chain 4 known after 632 edges, 154 of 290 bits wrong, fail
   * - ``SI`` of the 301st flop tied low
     - chain 4 known after 532 edges, 146 of 290 bits wrong, fail

1.2 GHz grade
-------------

Every target above also runs on the 1.2 GHz grade as ``make g1200-NAME``,
with work files in ``build/g1200/checks``. ``make g1200-xcheck`` simulates
release 1.1's RTL, which the grade shares. Its testbench keeps the clock
periods given above, which an RTL simulation without delays does not
depend on. ``make g1200-scan-sim`` shifts through the chains of the
grade's netlist, which has the same 16 chains.

The grade adds four checks of its own, each with a target that must see
it fail. ``make g1200-signoff`` runs the failing cases of the last three
too.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - failing case
   * - ``make g1200-check``
     - the floorplan check, and the die and every signal pin against
       release 1.1's abstract
     - ``make g1200-check-pin-bad``, one pin moved by 1 um
   * - ``make g1200-abstract-compare``
     - the grade's abstract against release 1.1's outside the obstructions
     - ``make g1200-abstract-compare-bad``, one pin shape moved
   * - ``make g1200-cross-clock``
     - setup of at least 20 ps and hold of at least 0 between ``clk_cfg``
       and ``clk_core``, at SS and FF
     - ``make g1200-cross-clock-bad``, a layout without parasitics, and
       release 1.1's routed layout at the grade's clocks, whose read of
       ``RESULT`` and ``STATUS`` has -12.5 ps of setup
   * - ``make g1200-identity``
     - the grade's rebuilt ``final.def`` against run g7's SHA-256 in
       ``runs/release_1.2.sha256``
     - ``make g1200-identity-bad``, a copy with one line added

``make g1200-signoff`` runs the identity check and its failing case before
the sign-off, so ``make signoff``, which calls it, fails if the grade's
layout no longer rebuilds to run g7's. Releases 1.0 and 1.1 are held to
``runs/release_1.0.sha256`` and ``runs/release_1.1.sha256`` by
``make release-identity`` and ``make eco-identity``, whose failing cases
``make signoff`` does not run.

Compact derivative
------------------

The two checks above also run on the compact derivative as
``make compact-xcheck`` and ``make compact-scan-sim``, with work files in
``build/compact/checks``. The first simulates release 1.1's RTL, which the
derivative shares, at the clock periods given above, which are the
derivative's too. The second shifts through the derivative's 16 chains.
Their failing cases, ``make compact-xcheck-bad`` and
``make compact-scan-sim-bad``, have not been run on the derivative, and
neither is part of its CI or sign-off.

Floorplan check
~~~~~~~~~~~~~~~

Two items of the floorplan check (``scripts/check_floorplan.tcl``,
*Floorplan*, Checks) depend on the build, and both serve every build.

The core item holds the derivative to the sites and rows of its settings
file, 3,126 by 782 (1.2508:1), and to a target ratio of 1.25
(``CORE_RATIO`` in the Makefile), the outline that its limits fix (design
review, DR-39). A die of the right area but another shape, such as the
1.63:1 die of DR-39 or the right die on its side, fails the ratio.

The pins' sides and order are compared with an earlier release's abstract
when ``PIN_ORDER_FROM`` names one (DR-40). The Makefile names release 1.1's
``handoff/acq.lef`` for the derivative. The check gives every signal pin
the edge nearest to its centre, on the layout's die and on the abstract's,
sorts each edge's pins along it and requires the same names in the same
order on the west, north, east and south edges. At the first difference
on an edge it prints the pin there (in the abstract) and the pin here (in
the layout). A pin on the wrong side shows as a difference on two edges.
The 1.2 GHz grade keeps its comparison of every pin's shape
(``PINS_FROM``), while the derivative's pins have new places, so only
their sides and order are compared.

On run c1's placed layout the check reported no miss, with 36, 108, 130
and 35 pins in release 1.1's order on the west, north, east and south
edges. ``make compact-check-order-bad`` swaps the places of
``res_data[68]`` and ``res_data[66]``, the first two pins of the east
edge, in a copy of the DEF of global placement (``scripts/swap_pins.py``
exchanges their ``PLACED`` lines). The check must fail with a line about
the east edge, and on run c1 it printed the following.

.. code-block:: text

   pins on the east edge differ from the abstract's order, first difference: res_data[68] there, res_data[66] here

CI
~~

``make ci`` runs ``make compact-ci``, which stops at global placement.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make compact-lock-design``
     - the sign-off's lock and design checks of
       ``signoff/acq_compact.toml``. The derivative's bench is release
       1.1's, which ``make eco-bench`` runs.
   * - ``make compact-global``
     - the layout flow through global placement
   * - ``make compact-early``
     - the sign-off with ``--early`` on the DEF of global placement
   * - ``make compact-equivalence``
     - strict equivalence of the netlist of global placement with the RTL
   * - ``make compact-check-global``
     - the floorplan check on the DEF of global placement
   * - ``make compact-check-bad``
     - the same on a copy with a frame-buffer macro turned R90, which must
       fail
   * - ``make compact-check-order-bad``
     - the same on a copy with two result pins swapped, which must fail

Sign-off
~~~~~~~~

``make compact-signoff`` first builds the derivative's hand-off views,
because the sign-off compares them with their committed copies, and
rebuilds release 1.1's routed layout (``make eco-layout``), which the
sign-off's ``[frozen]`` table reads. It then runs the following, and
fails if any of them fails. ``make signoff`` calls it after the other
builds.

- the sign-off of ``signoff/acq_compact.toml``, whose faults swap the two
  result pins in the placed DEF for ``make compact-check`` and break a
  chain in the routed netlist for ``make compact-scan-sim``, each of which
  must fail
- the project's own measurements (``make compact-metrics``), with
  utilization held to 60% within a point, and their failing cases
  (``make compact-metrics-bad``)
- the cross-clock report at SS and FF and its failing case, a layout
  without parasitics (``make compact-cross-clock-bad``)
- the floorplan check on the placed layout (``make compact-check``)
- the four-state reset simulation (``make compact-xcheck``)
- strict equivalence of the routed netlist with the RTL
  (``make compact-final-equivalence``)
- the scan shift simulation of the routed netlist, ``final.v``

The first run on c1 ended as follows. The sign-off passed 31 items and
failed its record item, since ``runs/signoff.csv`` had no row for
``acq_compact`` yet. A run with ``--record`` writes that row.

.. list-table::
   :header-rows: 1

   * - check, run c1
     - result
   * - sign-off
     - 31 items passed, record failed (no row yet), setup +34.4 ps,
       hold +6.4 ps, faults 2 of 2
   * - utilization, hold buffers, SLVT
     - 59.7% for 60 within a point, 1.49%, 8.9%
   * - cross-clock, worst hold
     - 15.7 ps at FF from ``clk_cfg`` to ``clk_core``
   * - floorplan check, placed layout
     - no miss
   * - four-state reset simulation
     - pass, 0 unknown output samples, 0 gate cycles not open
   * - strict equivalence, routed netlist
     - equivalent, 29 s
   * - scan shift simulation, routed netlist
     - pass, 16 chains, 12,176 scan flops, 1,116 shift cycles

That run also ran the floorplan check on the routed layout. The pin order
held there on every edge, but the chain trace, which then followed buffers
only, found 6,746 of the 12,176 scan flops on chains and the check
reported 18 misses. The scan shift simulation passed every chain of the
same routed netlist. The trace now follows every repair cell, and the
routed check is back in every build's sign-off target (Low-power
revision, below).

Low-power revision
------------------

The two checks at the top also run on the low-power revision as
``make lp-xcheck`` and ``make lp-scan-sim``, with work files in
``build/lowpower/checks``. The reset check simulates the revision's RTL.
It passed with no unknown output sample, found 27 gates and judged 175
gate cycles, in none of which a gate was shut. The revision adds the five
checks below. Each prints its figures, exits non-zero on a miss and has a
failing case that must fail.

Port-trace compare
~~~~~~~~~~~~~~~~~~

``scripts/trace_compare.py`` simulates release 1.1's RTL and the
revision's on the same runs of the locked testbench, two simulations side
by side, and compares every output port of ``acq`` in every ``clk_core``
cycle. A run passes only if the two traces are the same. ``make
lp-trace-compare`` compares all twelve runs in about 12 s and is part of
``make lp-signoff``. ``make lp-trace-compare-ci`` compares six of them in
CI (``workload``, ``backpressure``, ``reset_cap``, ``reset_core``,
``warm_start`` and ``axi_order``). On the revision all twelve runs were the
same.

``make lp-trace-compare-bad`` runs ``workload`` with the revision's
``res_valid`` shown one cycle late in its trace. The compare must fail and
name ``res_valid`` at the first difference.

Gate assertions
~~~~~~~~~~~~~~~

The gate rules are assertions in the revision's RTL, beside each gate
(*Blusher-ACQ specification*, Clock gating). Every simulation of the RTL
runs them, so ``make lp-bench``, the sign-off's bench check on the
revision, runs them in each of its twelve runs. It passed 17 of 17 items.

``make lp-gate-check-bad`` changes one enable at a time in a copy of the
RTL and runs ``workload``, which must fail with the rule's message: the
header decoder's gate without ``pls_done`` (``shut while the decoder
runs``), the FIFO's read gate held open (``read side open without a
read``) and the carrier's step gate open outside reset (``step clock open
without an advance``). The last two are the changes of the sign-off's
mutants 19 and 32, which no port shows and which the mutant runs, without
the rules, let survive.

Spare check
~~~~~~~~~~~

``scripts/check_spares.tcl`` reads a placed or routed layout and checks
the spare cells. Every cluster must hold one cell of each master, all of
the L flavour, the spares must make up 0.5 to 2% of the standard cells,
and every point of a 1 um grid over the core outside the macros must lie
within 20 um of a cluster's middle. Every input must come from a tie cell
and every flop clock from ``clk_core``, no output may drive a load, and a
tie may drive spares only. Each spare must be fixed, on a row and its site
grid, clear of the macros and of every other cell. ``make
lp-spares-check`` runs it in CI on the layout of detailed placement, the
first legal one (global placement may leave a cell over a fixed spare
until legalization moves it, as it did for one cell of the wide-word
derivative's build at ed83e7e), and
``make lp-spares-routed`` on the routed layout at sign-off, where it also
writes ``spares.csv`` for the hand-off. On run l3 it found 810 spares,
1.05% of 76,887 cells, and 18.92 um as the largest distance.

``make lp-spares-check-bad`` renames cluster ``c04_r05`` away in a copy
of the layout, and the check fails on the farthest point, now 23.56 um
from a cluster.

Floorplan check on routed layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain trace of the floorplan check (``scripts/check_floorplan.tcl``)
now follows the scan chains through every buffer, inverter and delay cell,
so the check runs on routed layouts too. Until then the trace lost the
flops behind repair cells, and it found only 3,698, 3,698, 4,414 and 6,746
of about 12,176 flops on chains in the routed layouts of releases 1.0 to
1.3. With the change it traces 16 of 16 chains with every flop on all
four. Release 1.1's routed layout has two chains of 842 flops and the
others of 840 or 841, because the ECO added a flop to chains 12 and 14, so
its routed check takes ``CHAIN_SPREAD=2`` (``make eco-check-routed``).

Every build's sign-off target runs the check on its ``final.def``
(``make check-routed``, ``make lp-check-routed`` and the like). The
failing case, ``make check-chain-bad`` and its twins, cuts one chain behind
a repair cell in a copy (``scripts/break_def_chain.py``), and the check
must fail with a line ``chain N breaks after`` that names the last flop
reached on that chain.

Cross-clock hold floor
~~~~~~~~~~~~~~~~~~~~~~

``scripts/cross_clock.tcl`` takes a hold floor, ``CROSS_HOLD``, which is 0
unless set. The revision's ``make lp-cross-clock`` sets it to 20 ps and
reports setup and hold in both directions between ``clk_cfg`` and
``clk_core`` at SS and at FF, so a path under 20 ps of setup or hold fails
(design review, DR-48). On run l6 the least figure was 43.0 ps of hold at
FF, from ``clk_cfg`` to ``clk_core``.

``make lp-cross-clock-bad`` runs the report on a layout without
parasitics, which must fail, and at FF with the floor of 20 ps on the
revision's own routed layout with the ``clk_core`` pin 30 ps behind
``clk_cfg``'s (a source latency added to a copy of ``func.sdc``). That
leaves 13.0 ps of hold from ``clk_cfg`` to ``clk_core`` on run l6, and the
report must fail with ``clk_cfg to clk_core hold ... MISS, under 20``.
``make wide-cross-clock-bad`` does the same on the wide-word derivative
(6.2 ps on run w4).

Gating slack
~~~~~~~~~~~~

``scripts/gating_slack.tcl`` reports the worst setup and hold slack at the
enable pins of all clock gates, at one corner in one mode, on the routed
layout with its parasitics. ``make lp-gating-slack`` runs it at SS and FF
in ``func`` and ``shift`` and fails on a negative slack or on no gate
found. On run l3 it found 27 gates, with 213.5 ps of setup at SS in
``func`` (``u_resamp.sym_valid`` to the correlator's search gate) and
74.5 ps of hold at FF (the capture reset synchronizer to the FIFO's write
gate). ``make lp-gating-slack-bad`` runs it against a ``clk_core`` of
200 ps, and it must fail with a setup miss.

Wide-word derivative
--------------------

The checks of the low-power revision run on the wide-word derivative too,
as ``make wide-NAME`` with work files in ``build/wide/checks`` and
``build/wide/verify``. The derivative's macro model lives in ``wide/`` and
is added to every simulation of its RTL and netlists. On run w1 the
reset check passed with no unknown output sample, found 21 gates and
judged 133 gate cycles, in none of which a gate was shut, and the scan
check shifted 16 chains with 12,549 flops. The derivative changes or adds
the checks below.

Port-trace compare at the rate edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wide-trace-compare`` compares release 1.4's RTL with the
derivative's on the twelve locked runs and on two runs of its own,
``rate_low`` and ``rate_high``. These run the locked test ``workload`` on
the case folders ``tests/cases/rate_edges/low`` and ``high``, whose passes
run at ``RATE`` 0x18000 (1.5 samples per symbol) and 0x3FFFF (just under
4.0), one enabled rate each, through the header pass and the carrier
passes to an ``ok`` record. ``model/gen_rate_cases.py`` writes them from
fixed seeds and checks them against the reference model
(``python3 -m model.check`` calls that check too). The compare also binds a
probe that counts the cycles in which the frame buffer offers a word that
the resampler does not take, and reports the figure for each side. A run
without that figure fails. At 0x18000 the resampler held the stream back
in 51,110 cycles on both sides, at 0x3FFFF in none. CI runs
``make wide-trace-compare-ci``: ``workload``, ``errors``, ``reset_cap``,
``reset_core``, ``warm_start``, ``fifo_tail`` and both rate-edge runs.

``make wide-queue-bad`` copies the derivative's RTL with a five-entry
queue and compares ``rate_high`` with release 1.4. It must differ, first
at ``res_valid``, and the copy's header pass must read more
``PASS_CYCLES`` (3,875 against 3,108, DR-50). ``make
wide-trace-compare-bad`` is the revision's case with ``res_valid`` one
cycle late.

Gate assertions and gate shares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make wide-gate-check-bad`` runs release 1.4's three cases on the
derivative's RTL and two of its own on a frame-buffer bank: its gate
enable without the chip enable (``shut while the macro is enabled``) and
held open (``open while the macro is idle``).

``make wide-gate-share`` binds a probe into every ``acq_icg`` instance of
the ``workload`` run and prints, for each gate, its clock, the cycles in
which it is open and the share. The probe names each gate's clock from
its edges, and a gate whose clock shows no edges or matches no domain
fails it, as does a run without gates. ``make wide-gate-share-lp`` runs it
on release 1.4's RTL, where it gives the open shares of the block
specification's table, and ``make wide-gate-share-bad`` ties the bank
gates' clocks low in a copy, which must fail.

Utilization and macros
~~~~~~~~~~~~~~~~~~~~~~

The utilization check holds the derivative between 51% and 54%
(``UTILIZATION_TARGET=52.5``, ``UTILIZATION_SPAN=1.5``, DR-51), and its
case on the floorplan without cells must still fail. The floorplan check
expects six 256x128 frame-buffer macros where the other builds expect
twelve 256x64, and its orientation case turns one of them.

The sign-off's frozen table reads release 1.1's routed layout, whose
frame buffer is twelve 256x64 macros. The derivative's configuration
therefore names that macro as well, so that its view is read. The
derivative places none.

Hold buffers by path
~~~~~~~~~~~~~~~~~~~~

``scripts/hold_cause.tcl`` is a report, not a check. It times each chain
of hold buffers of a routed layout at one corner through its first buffer
and counts the buffers by the capture register's unit and clock gate, and
by the launch and capture clocks, with the mean clock skew. A buffer
behind a merge serves several paths, so a chain that a path between
``clk_cfg`` and ``clk_core`` passes is counted under that path. It fails
when it finds no hold buffer or times none. ``runs/wide.rst`` gives its
figures for runs e1, l3 and the derivative.

What make runs
--------------

``make ci`` runs the sign-off command's lock, design, bench, mutant and
coverage checks, synthesis, the layout through global placement with scan
stitching, the early sign-off on the placed DEF, the equivalence check of
the placed netlist against the RTL, the floorplan check, the four-state
reset simulation and the scan shift simulation through all 16 chains, each
own check with its failing case. It also runs the ECO's lock, design and
bench checks on the patched bench (``make eco-bench``), and the grade's lock,
design and bench checks, layout through global placement, early sign-off,
placed-netlist equivalence and floorplan check against release 1.1's pins
with its failing cases (``make g1200-ci``), and the compact derivative's
lock and design checks, layout through global placement, early sign-off,
placed-netlist equivalence and floorplan check against release 1.1's pin
sides and order with its failing cases (``make compact-ci``), and the
low-power revision's lock, design and bench checks, the port-trace
comparison of six runs with release 1.1's, layout through global
placement, early sign-off, placed-netlist equivalence, floorplan check
against release 1.1's pins and the spare check, with their failing cases
(``make lp-ci``), and the wide-word derivative's (``make wide-ci``,
below). ``.ci/run`` installs what CI needs and runs the five builds side
by side.

``make signoff`` builds release 1.0 and runs its sign-off, the utilization,
hold-buffer, SLVT, clock and loop-slack reports (``make metrics``), the
floorplan check and the reset and scan shift simulations of the routed
netlist. It then checks that release 1.0's ``final.def`` is run r11's
(``make release-identity``) and runs the ECO (``eco/eco.mk``): the patched
copy in ``build/eco/tree``, its synthesis, the plan, the ECO stage, GDS, the strict
equivalence check, the views, the sign-off ``signoff/acq_eco.toml`` and the
same own checks with the cross-clock slack. Last it builds the grade from
synthesis to GDS (``make g1200-signoff``) with its views, its sign-off
``signoff/acq_1200.toml``, the same own checks, the cross-clock slack, the
strict equivalence of the routed netlist and the comparison of its abstract
with release 1.1's, after checking that its ``final.def`` is run g7's. Then
the compact derivative follows in the same way (``make compact-signoff``),
checked against run c5's ``final.def``, with its sign-off
``signoff/acq_compact.toml`` and the same own checks. Last comes the
low-power revision (``make lp-signoff``), checked against run l6's
``final.def``, with its sign-off ``signoff/acq_lp.toml``, the same own checks,
the cross-clock hold floor of 20 ps, the routed spare check and the
port-trace comparison of all twelve runs. Every build's sign-off target
also runs the floorplan check on the routed layout with its cut-chain
case.

The grade's targets are ``make g1200-NAME`` with the build folder
``build/g1200``. The compact derivative's targets are ``make compact-NAME``,
its build folder is ``build/compact`` and its sign-off configuration is
``signoff/acq_compact.toml``. The low-power revision's are ``make lp-NAME``,
``build/lowpower`` and ``signoff/acq_lp.toml``, with its RTL patch in
``lowpower/``, and the wide-word derivative's ``make wide-NAME``,
``build/wide`` and ``signoff/acq_wide.toml``, with its RTL patch and macro
model in ``wide/``.

The wide-word derivative (``make wide-signoff``) comes last, checked
against run w4's ``final.def`` (``runs/release_1.5.sha256``), with its
sign-off ``signoff/acq_wide.toml``, the same own checks, the port-trace
compare of the twelve locked runs and the two rate-edge runs, the
five-entry queue case, the gate-rule cases and the gate-share probe. In CI
``make wide-ci`` runs its lock, design and bench checks, the port-trace
compare of six locked runs and both rate-edge runs, the gate shares, the failing cases,
layout through global placement, the early sign-off, placed-netlist
equivalence, the floorplan check against release 1.1's pins and the spare
check.

Limits
------

The reset check runs one reset order and one sequence, with no capture
traffic, so it says nothing about a register that only a capture or a full
acquisition reaches. The gate probe judges every gate in the core domain's
reset window. Up to release 1.3 every gate of ``acq`` is on ``clk_core``.
Release 1.4 has a gate on ``clk_cfg`` and one on ``clk_cap``, which open in
their own domain's reset and which a core reset does not reach, so the
probe judges only the gates whose clock edges come one ``clk_core`` period
apart.

The scan check takes its expected lengths from the flow's own report, so a
report and a netlist from different runs of the flow fail it wherever their
chains differ. It expects no inverter between two flops of a chain, as the
stitch script builds them. Renaming L and SL cells to R assumes that the
flavours share their functions. A comparison of the Liberty functions of the
netlist's L and SL cells with those of their R twins found them equal, but
it was run once by hand and is not part of the check.

The order comparison of the floorplan check looks at the names along each
edge, not at the distances between pins, so pins bunched or spread
differently from release 1.1's still pass it.
