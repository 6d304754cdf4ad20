Warm turn: runs r11, e4, e5, g7, c5, l6 and w4
===============================================

Cause
-----

Every ``ok`` acquisition saves the channel's taps, and the next start of
that channel loads them. The equalizer's error ``y (|y|^2 - R^2)`` does
not change when all the taps turn together, so noise turns them freely
from pass to pass, and nothing took that common turn out. The turn that
one acquisition left was where the next began. The record's phase is the
decoder's phase plus the residual measured behind the equalizer, so it
carried the sum of the turns of all the channel's warm starts, without
bound. Frequency, MODCOD and frame start were not affected.

On 60 fresh draws of the workload case acquired in turn on channel 0
(draws 300 to 359, the first cold and every later one warm), the model and
release 1.0's RTL gave the same 60 ``ok`` records. Their phase was more
than the case's 136 (in 2^-12 turns) off in 21 of them, from the 29th on,
for example:

::

   BENCH FAIL 1980632.151 ns chain_28: phase 1127, expected 989 +- 136
   chain_46: phase 3800, expected 285 +- 136

Each of the same draws started cold stays within 124 (10.9 degrees).

Mend
----

Commit a3ba243 turns the taps back after a warm load. The equalizer
repeats the 14 CORDIC vectoring steps of ``vec`` on the centre tap and
applies the same steps to every tap, so all the taps turn by the angle of
the centre tap and the centre tap ends on the positive real axis, as
after a cold start. Five shift-and-add steps take back the CORDIC gain
(0.607237 against 1/1.646760). The turn is serial, 21 cycles a tap with
the centre tap first, and ends 63 cycles after ``pass_start``, inside the
first pass, which has ``car_mode`` 0 and neither uses nor updates the taps.
A simulation assertion checks that no tap update comes during the turn. A
cold start is unchanged bit for bit, and so is every case without a warm
start (carrier section, Taps at the start of an acquisition).

The reference model does the same (``carrier.turn_warm_taps``). The
``exact.hex`` of the five cases with warm starts (``basic``, ``scrambled``
and the 8PSK, 16APSK and 32APSK families) were written again, and
``python3 -m model.check`` passes 23 of 23. The half-symbol and rate-edge
cases' exact words are unchanged. Release 1.4's patch takes the turn's
tap writes into the tap gate's rules, and the tap gate's fault patch
follows the new enable line.

Figures of the reference model
------------------------------

``python3 -m model.warm_chain`` at a3ba243, phase error in 2^-12 turns
(degrees in brackets). The first three rows are the 60 draws above. The
mixed chains are 8 chains of 60 new workload signals each, with the header
300 to 4,000 symbols into the window, a frame type drawn from the four, an
offset within 0.20 cycles per symbol and a new phase. They leave out the
records with a wrong turn choice of the measuring pass (DR-28), 4 of the
480 with the taps turned back or every start cold and 5 without the turn:

.. list-table::
   :header-rows: 1

   * - acquisitions
     - taps turned back
     - taps loaded as saved
     - every start cold
   * - 60 draws, worst
     - 124 (10.9)
     - 581 (51.1)
     - 124 (10.9)
   * - 60 draws, 90th percentile
     - 68
     - 467
     - 68
   * - 60 draws, beyond 136
     - 0
     - 21
     - 0
   * - mixed chains, worst
     - 183 (16.1)
     - 240 (21.1)
     - 184 (16.2)
   * - mixed chains, 90th percentile
     - 74
     - 103
     - 75
   * - mixed chains, beyond 136
     - 2
     - 13
     - 2
   * - largest angle of a saved centre tap, both sets
     - 28.6 degrees
     - 125.5 degrees
     - 28.7 degrees

The worst mixed record, 183, is 184 from a cold start too, so a warm start
now gives what a cold one gives. The mixed chains drift less than the 60
draws without the turn, because their offsets and header places change
from one acquisition to the next, and their 90th percentile stays within
136 even then. Only the chain of fixed draws is used as a failing test.

Tests
-----

``tests/cases/warm_chain`` holds the 60 draws as ``chain_00`` to
``chain_59``, each with the exact block for the context at its start
(``python3 -m model.gen_chain_cases``). The locked bench's ``warm_chain``
run acquires them in turn. ``make warm-chain`` runs it on releases 1.0,
1.1, 1.4 and 1.5, 60 ``ok`` records each, all checked exactly, in 11 to
18 s a run. ``make warm-chain-bad`` runs it on release 1.0 with the
equalizer of 38cadbc and must fail on the phase alone, in exactly the 21
cases that the model with unturned taps lists. Both are in CI. Four bad
inputs were tried on these checks and each failed as it should: the
mended tree given as the bad one, a frequency tolerance of 0 in a copy of
the bench, release 1.1 pointed at the unmended tree, and a changed word
of one ``exact.hex``.

Layouts
-------

Every release was laid out again on the RTL of a3ba243 with the flow files
of ae3d41f. Release 1.1's ECO runs on r11 with the same scripts and patch
(619 cells added, 346 removed), and its frozen exception list was written
again from r11 (``make eco-except``). The figures of the flow's own
extraction, before its ECO stage, which found nothing to repair in any of
them:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at FF (ps)
     - routed utilization
   * - r11
     - +32.7
     - +7.2
     - 52.9%
   * - e4
     - +32.7
     - +7.0
     - 52.9%
   * - e5
     - +32.7
     - +7.1
     - 52.9%
   * - g7
     - +22.0
     - +7.9
     - 52.9%, reported
   * - c5
     - +31.1
     - +8.9
     - 60.6%
   * - l6
     - +24.4
     - +8.3
     - 53.5%
   * - w4
     - +29.1
     - +8.3
     - 53.98%

The turn adds 64 registers and about 1,500 cells to release 1.0's
synthesis (69,454 to 70,941 cells, 19,555 to 19,725 um2). Release 1.4 was
at 53.0% on l5 and is now past the 52% ± 1 of release 1.1's outline, as
the wide-word derivative's registers were (DR-51), so its utilization
check holds it between 51% and 54% too. The outline is unchanged. w4 lies
just inside its window.

Release 1.1's abstract differs from release 1.0's in 4,706 obstruction
lines (e5, 4,713 on e4), and every line outside the obstructions is equal
(``signoff/pending``).

ECO clock leaf
--------------

Run e4 failed release 1.1's sign-off (``make signoff RECORD=1`` at
5cf55be) on three checks:

::

   FAIL  equiv        5 of 6 items passed, 565 s
           fail registers: 1 of 12394 registers' next states differ from the synthesised netlist: u_result.out_lost_q
   FAIL  gatesim      23 of 24 items passed, 931 s
           fail final/test=reset_cap: fails from seed1, seed2, seed3, ones: BENCH FAIL 199294.689 ns rst_cap_n 1 cycles before the write: waiting record ...
   FAIL  rtl          5 of 6 items passed, 1025 s
   SIGNOFF FAIL acq_eco (not signed off): 28 passed; failed: gatesim, equiv, rtl; not applicable: antenna, levels, record

The ECO's plan puts each of its two new flops on the scan chain of its
clock, beside the nearest chain flop, and took that flop's clock net. On
r11 the nearest flop to ``u_result.out_lost_q`` was
``u_carrier.u_eq.distance_q[17]``, whose leaf ``clknet_leaf_59__013353_``
hangs below the carrier's loop gate (``ICGx3``), so the new flop was
clocked only in carrier steps. In the earlier runs the nearest flop happened to be on a leaf of the
ungated tree. ``flow/eco_plan.py`` now takes only chain flops whose clock
comes from the port through buffers and inverters alone. ``out_lost_q``
then goes on chain 14 before ``u_result.out_data_q[48]`` on
``clknet_leaf_357_clk_core``, ``hold_lost_q`` keeps its place on chain 12,
and the frozen exception list is unchanged. Run e5 is the ECO on r11 with
that plan.

Sign-off
--------

``make signoff RECORD=1`` at 5cf55be ran from the working tree, serially,
with every stage up to date from the builds above, and each release
rebuilt to its committed hash (``runs/release_1.N.sha256``). Commit
f7f0a33 landed while it ran. The failing case of the grade's cross-clock
check then rebuilt release 1.1's ECO with the mended plan, so the frozen
checks of the compact derivative, the low-power revision and the
wide-word derivative compared their ports and pins with run e5's database
instead of e4's. Both keep r11's ports, pins and order.

The chain ended with ``rc=2``. Its one failure was the sign-off of
``acq_eco`` on run e4 (section ECO clock leaf). The ECO's own checks ran
after it and passed, as did the own checks and failing cases of every
other build, and make then returned the ECO's failure:

::

   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL acq_eco (not signed off): 28 passed; failed: gatesim, equiv, rtl; not applicable: antenna, levels, record
   SIGNOFF PASS acq_1200: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_compact: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_lp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_wide: 31 passed; not applicable: antenna, levels, record

A first ``make eco-signoff RECORD=1`` of run e5, at f7f0a33, failed the
sign-off's rebuilt check, because ``handoff/`` still held e4's views.
Commit a59b1a3 took e5's views, whose abstract differs from release 1.0's
in 4,706 obstruction lines, and the run was repeated there. It ended with
``rc=2`` and

::

   SIGNOFF FAIL acq_eco (not signed off): 30 passed; failed: equiv; not applicable: antenna, levels, record

The gate-level runs, ``reset_cap`` among them, and the check of the
routed netlist against the patched RTL passed, and so did the ECO's own
checks (``make eco-metrics``, the four-state reset simulation, the scan
shift and the routed floorplan check with its failing case). The
equivalence check of the routed netlist against the synthesized one left
39 of the 12,394 registers' next states undecided, all of them the
equalizer's error products ``u_carrier.u_eq.error_re_high_q[5]`` to
``[23]`` and ``error_re_low_q[5]`` to ``[24]``. None of them is among the
ECO's 156 changed endpoints, and on e4 the same check failed only on
``u_result.out_lost_q``. The ECO keeps these multiplier cones as
release 1.0's synthesis built them for r11, while the synthesis of the
patched RTL, which the check compares with, builds them from other cells
(156 against 154 cells in the cone of ``error_re_high_q[10]``, with other
adder and AND-OR mixes), and the comparison stops at its conflict limit on
the two structures. The project's strict equivalence check of the ECO
netlist against the patched RTL (``make eco-equivalence``) passed on e5
in 1,512 s and stands in. The item is open in ``signoff/pending`` with a
reason that starts with ``tool:``, and release 1.1 is not signed off on
run e5. No sign-off was run again with the row in place.

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold, worst (ps)
     - power (mW)
     - IR drop (%)
   * - r11
     - +39.7
     - +0.8 (shift, FF)
     - 122.4
     - 2.14
   * - e4
     - +40.1
     - +1.6 (shift, FF)
     - 122.4
     - 2.14
   * - e5
     - +39.8
     - +1.5 (shift, FF)
     - 122.4
     - 2.14
   * - g7
     - +29.4
     - +7.5
     - 138.3
     - 2.31
   * - c5
     - +38.4
     - +8.8
     - 122.5
     - 2.51
   * - l6
     - +36.6
     - +7.9
     - 65.1
     - 1.72
   * - w4
     - +36.5
     - +8.0
     - 64.2
     - 1.09

Power and IR drop rest on the SRAMs' typical-only views and are
estimates. The pass length is 6,180 cycles in every bench.
``runs/signoff.csv`` holds the figures of r11, g7, c5, l6 and w4 from the
chain and those of e5 from its own run.

In r11, e4 and e5 the worst hold is in ``shift`` at FF, from
``scan_in[12]`` to the scan input of ``u_sof_corr.delay_z[25][2]``. On
r10 the worst hold over both modes was 7.3 ps. In ``func`` the three keep
7.5 ps at FF.

Mutant 2 of every build's draw, bit 8 of the carrier unit's first header
half's imaginary sum held at 0, survives the locked cases (29 of 30
caught in ``acq``, ``acq_eco``, ``acq_1200`` and ``acq_compact``, 27 of
30 in ``acq_lp`` and ``acq_wide``). The other survivors of the gated
builds, 19 and 32 in ``acq_lp`` and 19 and 31 in ``acq_wide``, change only
a gate enable, and survivors 108 and 111 of the control draw are as
before.

The cross-clock failing cases still fail on the new layouts. With
``clk_core`` 30 ps late, the hold from ``clk_cfg`` to ``clk_core`` at FF
is 13.0 ps on l6 and 6.2 ps on w4, under the 20 ps floor, and the grade's
case, release 1.1's layout timed at 833 ps, gives -12.5 ps of setup from
``clk_cfg`` to ``clk_core``.

Not done: no ``--seed`` draws of the rule deck and no ``--release`` run on
the new layouts, and no run of the whole ``make signoff`` from a clean
clone. Each run passed the sign-off's one draw of the deck.
