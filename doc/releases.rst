Releases
========

Warm turn in every release
--------------------------

A warm start turns the loaded equalizer taps back by the angle of their
centre tap, so the phase of an ``ok`` record carries only the turn of its
own acquisition's passes, however many warm starts of the channel came
before it (carrier section, Taps at the start of an acquisition; commit
a3ba243). ``rtl/`` carries the turn, so every release carries it, and
release 1.4's patch takes the turn's tap writes into the tap gate's rules.
The cases ``tests/cases/warm_chain`` hold 60 fresh workload draws that the
bench acquires in turn on one channel. They pass on releases 1.0, 1.1, 1.4
and 1.5, and release 1.0 without the turn fails them on the phase of 21
records (``make warm-chain`` and ``make warm-chain-bad``, both in CI).

The turn adds 64 registers and about 1,500 cells. Release 1.4's routed
utilization rose to 53.5%, so its check now holds it between 51% and 54%,
as the wide-word derivative's (DR-51).

Every release was laid out again on the RTL of a3ba243 with the flow
files of ae3d41f: release 1.0 as run r11, release 1.1 as the functional
ECO e5 on r11's routed database, release 1.2 as g7, 1.3 as c5, 1.4 as l6
and 1.5 as w4. Each run's ``final.def`` hash is in
``runs/release_1.N.sha256`` and its views in ``handoff/``, and the
README's table gives each target against these runs
(``runs/warm_turn.rst``).

``make signoff RECORD=1`` at 5cf55be, from the working tree with every
stage built on the machine, rebuilt every release to the committed
hashes, ran each build's own checks and failing cases, and ended with
``rc=2`` and

::

   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS acq_1200: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_compact: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_lp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_wide: 31 passed; not applicable: antenna, levels, record

Its one failure was the sign-off of ``acq_eco`` on run e4, the first ECO
on r11, whose plan gave a new flop the clock leaf of a gated neighbour.
Commit f7f0a33 mends the plan, and run e5 is the ECO built with it.
``make eco-signoff RECORD=1`` at a59b1a3 ended with ``rc=2`` and

::

   SIGNOFF FAIL acq_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, record

because the equivalence check left the next states of 39 of the
equalizer's registers undecided. Its check against the patched RTL, its
gate-level runs and the ECO's own checks passed, and so did the
project's strict equivalence check of the ECO netlist against the patched
RTL (``make eco-equivalence``), which stands in. The item is open in
``signoff/pending``, and release 1.1 is not signed off on run e5
(``runs/warm_turn.rst``, Sign-off).

Each run passed the sign-off's one draw of the rule deck. No ``--seed``
draw, no ``--release`` run and no run from a clean clone were made on
these layouts.

Start offset in every release
-----------------------------

Every pass's timing loop closes near the symbol instants, whatever the
start phase of the window (search section, Start step and start offset).
A rate pass runs its first 80 symbols with the loop open and takes a
start step of half a symbol when the rate metric's contrast over its first
64 symbols is negative (commit ed83e7e). The header and carrier passes
start at the start offset of the winning rate pass, with the loop closed
from their first symbols (commits b35063e and 1231ccf). ``rtl/`` carries
both, so every release carries them, and release 1.4's patch carries the
offset's registers on the resampler's gated clock. The cases
``tests/cases/half_symbol/two`` and ``four`` start half a symbol off and
fail on a resampler without the step. ``early`` holds headers 50 and 40
symbols into such a window and ``nine`` two 9 dB draws with headers 146
and 124 symbols in, and both fail on a resampler with the step in every
pass (``make phase-cases``, ``make phase-cases-bad`` and ``make
phase-cases-step-bad``, all in CI).

Every build takes its pins from ``handoff/slot_pins.lef``, the pins of
release 1.1's abstract. In the compact derivative ``scan_mode`` reaches
the scan output gates through four buffers, one for each group of
neighbouring gates, since as one net it broke the slew limit at sign-off
(commit 4cb90f0).

Release 1.5: the wide-word derivative
-------------------------------------

Release 1.5 is release 1.4 with the frame buffer in six ``fakeram_256x128``
banks of eight samples a word in place of twelve 256x64 banks, for the same
slot at the chip top: release 1.4's function, clock gates, clocks, modes,
port budgets, outline, pins and spare-cell scheme, and every target of
release 1.4. The RTL change is ``wide/acq_wide.patch`` on top of the 1.1
and 1.4 patches, and ``rtl/``, ``tb/`` and both patches are unchanged. A
capture pairs the FIFO's 64-bit words into 128-bit bank words, a pass reads
128 bits and hands the resampler release 1.4's word stream, and the
read-ahead queue holds six stream words, a read waiting for two free
entries (DR-50). The macro's simulation model is the project's own, in
``wide/``. The locked testbench passes unchanged, and the output ports of
release 1.4's RTL and the derivative's are equal in every cycle of the
twelve locked runs and of two runs of its own at the lowest and highest
accepted rates (``make wide-trace-compare``).

The layout keeps release 1.4's floorplan with two 84 um banks in each of
the three columns, each bank's gate beside it, and 78 spare clusters. Run
w1 signed off with ``SIGNOFF PASS acq_wide: 31 passed`` (antenna and
levels not applicable, the record check writing the derivative's first
row): 37.3 ps of setup at SS, 7.8 ps of hold at FF, 64.0 mW on the
workload at TT, of which 21.7 mW is logic, and 1.08% and 1.10% of IR drop
(``runs/wide.rst``). Its routed utilization is 53.4%, within the 51% to
54% of DR-51. Its views and spare list are in ``handoff/release_1.5/``.

Release 1.5 is commit e607dfd. From a clean clone with an empty build
folder and an empty environment but ``PATH``, ``make signoff`` rebuilt
releases 1.0 to 1.4 to the ``final.def`` of runs r8, e1, g4, c1 and l3 and
the derivative to run w1's (``runs/release_1.5.sha256``), and ran in
144 min 1 s (exit 0), with every own check in target and every failing
case failing:

::

   SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_wide: 32 passed; not applicable: antenna, levels

``signoff run signoff/acq_wide.toml --release`` on that build ended in
19 min 24 s with

::

   SIGNOFF PASS acq_wide: 32 passed; not applicable: antenna, levels

CI from a clean clone of e607dfd with an empty ``HOME`` passed
(``1 passed, 0 failed``) in 8 min with the five builds side by side. The
document changes after it touch nothing that ``make signoff`` runs.

Release 1.4: the low-power revision
-----------------------------------

Release 1.4 is release 1.1 with clock gating, for the same slot at the
chip top: its function, SRAMs, clocks, modes, port budgets, outline and
pins, and every target of the 1.0625 GHz grade. The RTL change is
``lowpower/acq_lp.patch`` on top of the 1.1 patch, and ``rtl/``, ``tb/``
and the 1.1 patch are unchanged. Every macro is clocked through a gate of
its own that opens on the macro's registered request. The resampler, the
SOF correlator and the header decoder are clocked from their start strobe
until their done strobe has cleared, and the correlator's search datapath
only on the advances of the header pass. The sampled configuration, the
register file and the result's hold entry are clocked when they can load.
The block specification's section Clock gating lists all 27 gates, and
the gate rules are assertions beside each gate, which every run of the
locked testbench executes. The locked testbench passes unchanged, and the
output ports of release 1.1's RTL and the revision's are equal in every
cycle of all twelve locked runs (``make lp-trace-compare``).

The layout keeps release 1.1's floorplan, macro places, pins and grid and
adds 81 clusters of spare cells (810 cells, every point of the
standard-cell area within 18.92 um of one), fixed before global placement.
Each macro's gate stands beside its macro and hangs the macro on the tree
after it is built, and the paths between ``clk_cfg`` and ``clk_core`` are
repaired with 20 ps more uncertainty than the constraints give, so that the
top keeps its 20 ps allowance between the two clock pins (DR-44). Run l3
signed off with ``SIGNOFF PASS acq_lp: 31 passed`` (antenna and levels not
applicable, the record check writing the revision's first row): 39.1 ps of
setup at SS, 8.0 ps of hold at FF, 64.6 mW on the workload at TT against
the goal of 80 mW, of which 20.9 mW is logic against 25.9 mW (release 1.1:
122.2 and 32.4 mW), and 1.51% of IR drop on each rail
(``runs/lowpower.rst``). Its views and spare list are in
``handoff/release_1.4/``.

Release 1.4 is commit aa6b615. From a clean clone with an empty build
folder and an empty environment but ``PATH``, ``make signoff`` rebuilt
releases 1.0, 1.1, 1.2 and 1.3 to the ``final.def`` of runs r8, e1, g4 and
c1 and the revision to run l3's, and ran in 140 min 32 s (exit 0), with
every own check in target and every failing case failing:

::

   SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_compact: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_lp: 32 passed; not applicable: antenna, levels

``signoff run signoff/acq_lp.toml --release`` on that build ended in
17 min 36 s with

::

   SIGNOFF PASS acq_lp: 32 passed; not applicable: antenna, levels

CI from a clean clone of aa6b615 with an empty ``HOME`` passed
(``1 passed, 0 failed``) in 13 min with the four builds side by side.
Commit 9fa52b3 after it mends ``make all``, which recursed in a grade's
own make. It and the document changes after it touch nothing that
``make signoff`` runs.

Release 1.3: the compact derivative
-----------------------------------

Release 1.3 is release 1.1's function (the RTL with ``eco/acq_eco.patch``),
SRAMs, clocks, modes and port budgets on a die 12.7% smaller,
170.964 x 213.300 um, sized for 60% utilization at release 1.1's cell and
macro area with the long edges west and east (1.25:1). No RTL or test
changed. The pins keep release 1.1's sides and, along each edge, its
order, so the chip top's bus plan carries over. The derivative has its own
design file (``compact/design.json``), layout settings
(``flow/grade_compact.tcl``), make rules (``compact/grade.mk``, targets
``make compact-NAME``), build folder (``build/compact``) and sign-off
configuration (``signoff/acq_compact.toml``), and shares release 1.1's
constraints. Every outline now comes from one floorplan script, which
reads the core size, the frame-buffer arrangement, the north pin region,
the source of the pin order and the upper strap offsets from each build's
settings. Releases 1.0 to 1.2 rebuild unchanged with it.

The frame-buffer array stands against the north edge, which leaves 41 um
below it for the capture FIFO and the capture pins, and the other macros
keep their corners (*Floorplan*, Compact derivative). The first and only
arrangement placed at -1.3 ps with scan, clock gates, OCV and uncertainty
in, and routed without overflow. Its run c1 signed off with
``SIGNOFF PASS acq_compact: 31 passed`` (antenna and levels not
applicable): +34.4 ps of setup at SS, +6.4 ps of hold at FF, IR drop 2.48%
on VDD and 2.20% on VSS, 59.7% utilization, every own measurement in target
(``runs/compact.rst``). Its views are in ``handoff/release_1.3/``.

Release 1.3 is commit 26015e7. From a clean clone with an empty build
folder, ``make signoff`` rebuilt releases 1.0, 1.1 and 1.2 to the
``final.def`` of runs r8, e1 and g4 and the derivative to run c1's, and ran
in 135 min 27 s (exit 0), with every own check in target:

::

   SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_compact: 32 passed; not applicable: antenna, levels

``signoff run signoff/acq_compact.toml --release`` on that build ended in
23 min 42 s with

::

   SIGNOFF PASS acq_compact: 32 passed; not applicable: antenna, levels

The first release check, of commit 72c7798, failed the faults check of
``acq``, because the stage stamps counted the path of the Python that ran
the GDS step, which the sign-off sets differently in its copies. Commit
26015e7 fixed the stamps (``runs/compact_release.rst``).

Release 1.2: the 1.2 GHz grade
------------------------------

Release 1.2 is a faster grade of release 1.1: the same function (the RTL
with ``eco/acq_eco.patch``), SRAMs, ports, die and pins, with ``clk_core``
at 1.2 GHz (833.333 ps), ``clk_cfg`` at 600 MHz and ``clk_cap`` at
720 MHz. No RTL or test changed. Timing is closed by synthesis at the new
clock, placement, a clock schedule derived from the placed slack, sizing
and Vt. The grade has its own design file (``g1200/design.json``),
constraints (``constraints/func_1200.sdc``, with the shift constraints
shared), layout settings (``flow/grade_1200.tcl``), make rules
(``g1200/grade.mk``, targets ``make g1200-NAME``), build folder
(``build/g1200``) and sign-off configuration (``signoff/acq_1200.toml``),
which includes the specification's limits of the grade. The 1.0625 GHz
releases build as before, and ``make signoff`` checks that they still come
out as runs r8 and e1. The routed layout is pictured in
``runs/g1200_routed.png``.

The README's table gives each target against the routed run g4
(``runs/g1200.rst``), whose flow files are those of commit 1e7d846.
Figures through the SRAMs rest on their typical-only Liberty views and are
estimates. The grade's schedule is in ``doc/clocking.rst``, its floorplan
in ``doc/floorplan.rst``, what the top must know in
``doc/integration.rst``, its views in ``doc/handoff.rst``, and the findings
of its review (DR-34 to DR-38) in ``doc/design_review.rst``.

The sign-off of run g4 passed every check but its faults check, whose
clean runs of two make targets failed on a rule that only the release's
grade had. After that fix the faults check passed on its own
(``runs/g1200_g4.rst``).

Release 1.2 is commit 8ffe25e. The release check ran from a clean clone
of it with an empty build folder. ``make signoff`` rebuilt release 1.0 and
found its ``final.def`` equal to run r8's, ran release 1.1's ECO and found
its ``final.def`` equal to run e1's, built the grade from synthesis to GDS
with a ``final.def`` equal to run g4's, and ended in 74 min 7 s with ::

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels

each record check matching ``runs/signoff.csv`` (16 of 16 figures), and
every own measurement and check of the three within target, the grade's
strict equivalence check of the routed netlist (equivalent, in 23 s) and
its failing cases included. ``signoff run signoff/acq_1200.toml
--release`` on the same build then ended in 18 min 8 s with ::

    SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels

with no item of the command's own pending. Two more draws of the rule
deck on run g4's GDS (``--seed 2`` and ``--seed 3``) passed with no judged
violation (44,474 and 44,167 stock-rule markers), so the grade's layout
has been checked on at least 89 and at most 267 of the die's 442 windows
(``runs/g1200_release.rst``).

Release 1.1
-----------

Release 1.1 is the commit named in its release check below. It closes the
rest of DR-23. In release 1.0 a capture reset that entered less than
about 8 core cycles before an ``ok`` record was written, or while the
record waited for room or sat in the result buffer, let that record leave
with a frame start in the old time base, which a tracker cannot tell from
a good one. In release 1.1 every record that has not completed its
handshake when the core sees the capture domain in reset leaves, and reads
in ``RESULT0`` to ``RESULT3`` and ``STATUS``, as ``capture_reset`` with its
frame start 0 (the interface specification, Resets).

The change is a functional ECO, as after hand-off. ``rtl/`` and ``tb/``
stay as released, and ``make signoff`` still rebuilds release 1.0's routed
database, whose ``final.def`` it checks against run r8's SHA-256. The
patch ``eco/acq_eco.patch`` gives each result-buffer entry a lost flag
(two new flops), has the sequencer mark a record written after the reset,
and adds the bench's cases to ``reset_cap``. Three of the four case groups
fail on release 1.0 and all pass on the ECO netlist in the sign-off's gate
simulation. The ECO stage (``flow/eco_plan.py``, ``flow/eco_function.tcl``)
synthesizes the patched copy with the release's script, brings the cones
of the 156 changed endpoints into the routed database, removes the 334
gates that died, places the new cells in free sites with every start cell
locked, routes the touched nets, repairs where timing failed, fills and
writes the views. The ECO has its own sign-off configuration
(``signoff/acq_eco.toml``) with the frozen table against release 1.0's
database (``runs/eco_e1.rst``).

The README's table gives each target against the ECO run e1, a functional
ECO on release 1.0's routed database (RTL of commit ffb726d with
``eco/acq_eco.patch``, flow and sign-off at commit 1175108). Its whole
sign-off passed every check but the faults check, whose clean run failed
on absolute paths in the ECO's stage commands. After that fix the faults
check passed on its own (``runs/eco_e1.rst``), and the release check
repeats the whole sign-off from a clean clone. Records of the runs are in
``runs/``.

One requirement of the ECO is missed. Its abstract was to stay unchanged,
and it differs from release 1.0's in the obstructions on M3 to M7 and the
implants, while size, pins and their order are equal. The miss stands in
``signoff/pending`` and under the README's Known limits.

Release 1.1 is commit 252a9d3. The release check ran from a clean clone
of it with an empty build folder. ``make signoff`` rebuilt release 1.0 from
synthesis to GDS, found its ``final.def`` equal to run r8's, ran the ECO's
stages and both sign-offs with the own measurements and checks, and ended
in 47 min 45 s with ::

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels

each record check matching ``runs/signoff.csv`` (16 of 16 figures), the
ECO's ``final.def`` equal to that of run e1, and every own measurement and
check within target. ``make eco-equivalence`` on the same build found the
ECO netlist equivalent in 37 s. ``signoff run signoff/acq_eco.toml
--release`` on the same build then ended in 21 min 30 s with ::

    SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels

with no item of the command's own pending. The one miss of the ECO, the
abstract's obstructions, is a row of the project's own in
``signoff/pending``, which the command does not judge.

An earlier release check, of commit 54e21ee, failed the release
configuration's faults check. ``make handoff`` now builds release 1.1's
views too, and the fault's copy lacked the ECO's files. Commit 5844cf7 gave
the fault those files (``runs/eco_e1.rst``).

Release 1.0
-----------

Release 1.0 is commit d9f70e3, which added this section to the README.
Chip integration takes the block from it alone: the RTL, the constraints,
the flow that rebuilds the layout with ``make signoff``, and the committed
abstract and timing views in ``handoff/`` (since release 1.1 in
``handoff/release_1.0/``). The RTL was frozen at commit c932179 and, after
the third and fourth reviews, is frozen again at commit e107f19 (the RTL of
runs r7 and r8), with each change named by its review row.

Closed since the first sign-off (run r4): the five faults of the third
review (DR-20 to DR-24), the carrier loop's slips on the workload (DR-25
to DR-27, with the measuring pass), strict equivalence (DR-32), an ECO
stage on the routed database, the hand-off views under the sign-off's
rebuilt check, and the project's own checks planted as faults.

The release check ran from a clean clone of d9f70e3 with an empty build
folder. ``make signoff`` rebuilt every stage from synthesis to GDS, gave a
``final.def`` identical to that of run r8 and hand-off views equal to the
committed ones, and ended in 29 min 6 s with ::

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels

its record check matching ``runs/signoff.csv`` on all 16 figures and every
own measurement and check within target. ``signoff run signoff/acq.toml
--release`` on the same build then ended in 22 min 41 s with ::

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels

with nothing pending (``runs/signoff_r8.rst``). Nothing differed from what
the README of that commit states.
