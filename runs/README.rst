Runs
====

Each row is a layout run of the full RTL. The rows p1 to p4 end at
detailed placement, with timing at SS on ideal clocks in ``func`` and
overflow from global routing of the placed design. The rows r1 to r4 are
routed. Their setup WNS and TNS are at SS in ``func``, and their hold is the
worst hold or removal slack over both modes and all corners, as the
sign-off command found it where it ran, and as the flow's own extraction
gave it otherwise (marked "flow"). Every run uses 5% derates (10% on the
macros) and 30/8 ps of uncertainty. Figures through the SRAMs rest on their
typical-only views and are estimates. The DRC count is the router's markers
and, where sign-off ran, the rule deck's. The commit is the one checked out
when the run was made. The runs p1, p2 and p4 took parts of the RTL from
the working tree before they were committed (p4 a newer
``acq_carrier.sv``), and all runs used the flow files of the working tree.
The runs r1 to r4 took the RTL of commit e25e465 with no local changes.
Runs r5 and r6 took RTL from the working tree while the fixes of the
third review were being made, and the runs r7 and r8 the RTL of commit
ffb726d with no local changes. From run r5 on, the flow has an ECO stage
on the routed database. It found nothing failing in any of these runs, so
it changed none of them. Run e1 is release 1.1's functional ECO on the
routed database of run r8, with the RTL of commit ffb726d and
``eco/acq_eco.patch``.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
     - commit
     - date
   * - p1, trial core 142 x 227 um
     - detailed placement
     - -30.6
     - -331.7
     - -7.7
     - not run
     - not run
     - 21,242 (66%)
     - fd023a7
     - 2026-12-20
   * - p2, core 159.8 x 255.7 um
     - detailed placement
     - -4.5
     - -8.9
     - -7.9
     - not run
     - not run
     - 21,261 (52%)
     - 34c9c10
     - 2026-12-20
   * - p3, core 159.8 x 255.7 um
     - detailed placement
     - -5.7
     - -15.2
     - -7.7
     - 8 tracks on M6
     - not run
     - 21,250 (52%)
     - d3d70af
     - 2026-12-20
   * - p4, core 159.8 x 255.7 um
     - detailed placement
     - 0.0
     - 0.0
     - -7.7
     - not run
     - not run
     - 21,396 (52%)
     - d3d70af
     - 2026-12-20

   * - r1, core 159.8 x 255.7 um
     - GDS
     - +40.7
     - 0.0
     - -73.2 (removal, shift)
     - 0
     - 0 router, deck not run
     - 21,077 (51.6%)
     - e25e465
     - 2026-12-20
   * - r2
     - GDS, whole sign-off
     - +37.4
     - 0.0
     - +7.9
     - 0
     - 0 router, 0 deck
     - 21,142 (51.7%)
     - e25e465
     - 2026-12-20
   * - r3
     - GDS
     - +27.1 (flow)
     - 0.0
     - +7.7 (flow)
     - 0
     - 0 router, deck not run
     - not kept
     - e25e465
     - 2026-12-20
   * - r4
     - GDS, whole sign-off
     - +38.8
     - 0.0
     - +7.6
     - 0
     - 0 router, 0 deck
     - 21,139 (51.7%)
     - e25e465
     - 2026-12-20
   * - r5, the changed RTL
     - routed, ECO stage
     - +30.4 (flow)
     - 0.0
     - +8.1 (flow)
     - 0
     - 0 router, deck not run
     - 21,442 (52%)
     - working tree after 451687f
     - 2026-12-20
   * - r6, macro hangs evened out
     - routed, ECO stage
     - +25.4 (flow)
     - 0.0
     - +4.8 (flow)
     - 0
     - 0 router, deck not run
     - not kept
     - working tree after ebf96f0
     - 2026-12-20
   * - r7, fixed RTL
     - GDS, whole sign-off
     - +37.2
     - 0.0
     - +7.6
     - 0
     - 0 router, 0 deck
     - 21,214 (52.3%)
     - ffb726d, bench in progress
     - 2026-12-20
   * - r8, fixed RTL and bench
     - GDS, whole sign-off
     - +37.2
     - 0.0
     - +7.6
     - 0
     - 0 router, 0 deck
     - 21,214 (52.3%)
     - 7137544
     - 2026-12-20
   * - e1, release 1.1: functional ECO on r8's routed database
     - GDS, whole sign-off
     - +37.2
     - 0.0
     - +8.2
     - 0
     - 0 router, 0 deck in ten draws
     - 21,236 (52.3%)
     - 1175108
     - 2026-12-20

1.2 GHz grade
-------------

The runs g1 to g4 are the 1.2 GHz grade (release 1.1's RTL, commit
cd4e783 with ``eco/acq_eco.patch``) at 833.333 ps. Their WNS and TNS are at
SS in ``func``, after placement with ideal clocks where the run stopped
there, and routed with the flow's extraction otherwise, and the sign-off's
where it ran. Runs g1 to g3 used the flow files of the working tree while
the grade's flow was written, and run g4 those of commit 1e7d846.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
   * - g1, placed
     - detailed placement
     - -13.7
     - -47.5
     - -8.0 (ideal clocks)
     - 0
     - not run
     - 20,974 (51%)
   * - g1, the release's flow at 833 ps
     - routed
     - +23.6 (flow)
     - 0.0
     - +7.2 (flow)
     - 0
     - 0 router
     - 21,412 (52%)
   * - g2, 38 late groups
     - clock trees
     - +8.2
     - 0.0
     - +8.0 (flow)
     - not run
     - not run
     - not recorded
   * - g3, 2 late groups
     - GDS, whole sign-off
     - +33.9
     - 0.0
     - +8.5
     - 0
     - 0 router, 0 deck
     - 21,422 (52%)
   * - g4, g3 with ``clk_cfg`` aligned before the late groups
     - GDS, whole sign-off
     - +33.9
     - 0.0
     - +8.3
     - 0
     - 0 router, 0 deck in three draws
     - 21,401 (52%)

Runs g2 to g4 differ from g1 only in the late groups. Run g3 aligned
``clk_cfg`` to a mean arrival of ``clk_core`` taken after the frame-buffer
group was built, where the release takes it before, so its ``clk_cfg``
tree got a fifth root buffer. Run g4 takes the mean as the release does
(``runs/g1200.rst``).

Compact derivative
------------------

Run c1 is the compact derivative: release 1.1's RTL (``rtl/`` with
``eco/acq_eco.patch``) at 1.0625 GHz on the 170.964 x 213.300 um die, with
the flow files of commit 49188c0. Its WNS and TNS are at SS in ``func``,
after placement with ideal clocks in the first row, and by the sign-off in
the second.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
   * - c1, placed
     - detailed placement
     - -1.3
     - -1.3
     - -7.7 (ideal clocks)
     - 0
     - not run
     - 20,989 (59%)
   * - c1
     - GDS, whole sign-off
     - +34.4
     - 0.0
     - +6.4
     - 0
     - 0 router, 0 deck in three draws
     - 21,293 (59.7%)

Low-power revision
------------------

The runs l1 to l3 are the low-power revision: release 1.1's RTL
(``rtl/`` with ``eco/acq_eco.patch``) with ``lowpower/acq_lp.patch`` on
top, at 1.0625 GHz on release 1.1's outline and pins. Runs l1 and l2 used
earlier states of the patch and of the clock tree stage, and run l3 the
flow files of commit 507113d. Their WNS and hold are from the
flow's extraction, and the sign-off's in the last row. Run l1's sign-off
was stopped after 16 checks, and run l2 missed the 80 ps skew limit and
was not signed off (``lowpower.rst``).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
   * - l1, macro gates behind hang buffers
     - GDS, sign-off to the macros check
     - +32.1 (flow)
     - 0.0
     - +7.3 (flow)
     - not recorded
     - 0 router, no deck result
     - not recorded
   * - l2, ``hdr_we`` in the correlator's enable
     - routed, clock report
     - +31.9 (flow)
     - 0.0
     - +8.2 (flow)
     - not recorded
     - 0 router, deck not run
     - not recorded
   * - l3, gates hung without buffers on near nets
     - routed
     - +29.1 (flow)
     - 0.0
     - +8.4 (flow)
     - not recorded
     - 0 router
     - 21,561 (52.8%)
   * - l3
     - GDS, whole sign-off
     - 39.1
     - not recorded
     - 8.0, removal 13.4
     - not recorded
     - 0 router, rule deck passed its one draw (the sign-off's) with no judged violation
     - 21,561 (52.8%)

Wide-word derivative
--------------------

Run w1 is the wide-word derivative: release 1.4's RTL with
``wide/acq_wide.patch`` on top, at 1.0625 GHz on release 1.1's outline and
pins, with the flow files of commit a785ae0 (``wide.rst``). Its first row
is from the flow's extraction and its second from the sign-off.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
   * - w1, six 256x128 banks
     - routed
     - +28.1 (flow)
     - 0.0
     - +6.7 (flow)
     - 0 after global routing
     - 0 router
     - 21,816 (53.4%)
   * - w1
     - GDS, whole sign-off
     - 37.3
     - 0.0
     - 7.8, removal 11.2
     - 0 after global routing
     - 0 router, rule deck passed three draws (the sign-off's and ``--seed`` 2 and 3) with no judged violation
     - 21,816 (53.4%)

Timing loop start
-----------------

Runs r9 to w2 are every release laid out again on the resampler with the
timing loop's open start (commit ed83e7e), each on its own RTL and patches
as before (``timing_start.rst``). Their WNS and TNS are at SS in
``func`` and their hold the worst over both modes and all corners, all from
the sign-off of ``make signoff`` at 4cb90f0 (``acq_eco`` at 8306077), with
one draw of the rule deck each. Run c2 failed the sign-off's electrical
check on the slew of the ``scan_mode`` net, and its figures were not kept.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
     - commit
     - date
   * - r9, release 1.0 on the mended resampler
     - GDS, whole sign-off
     - +27.1
     - 0.0
     - +5.1
     - 0
     - 0 router, 0 deck
     - 21,204 (52.3%)
     - ad794eb
     - 2026-12-22
   * - e2, release 1.1: functional ECO on r9's routed database
     - GDS, whole sign-off
     - +36.4
     - 0.0
     - +7.7
     - 0
     - 0 router, 0 deck
     - 21,230 (52.3%)
     - ad794eb
     - 2026-12-22
   * - g5, release 1.2
     - GDS, whole sign-off
     - +29.2
     - 0.0
     - +4.1
     - 0
     - 0 router, 0 deck
     - 21,428 (52.8%)
     - ad794eb
     - 2026-12-22
   * - c2, release 1.3
     - GDS, sign-off failed electrical
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - not kept
     - ad794eb
     - 2026-12-22
   * - c3, release 1.3 with ``scan_mode`` in four groups
     - GDS, whole sign-off
     - +41.2
     - 0.0
     - +7.5
     - 0
     - 0 router, 0 deck
     - 21,227 (60.0%)
     - 4cb90f0
     - 2026-12-22
   * - l4, release 1.4
     - GDS, whole sign-off
     - +36.5
     - 0.0
     - +6.3
     - 0
     - 0 router, 0 deck
     - 21,472 (52.9%)
     - ad794eb
     - 2026-12-22
   * - w2, release 1.5
     - GDS, whole sign-off
     - +33.2
     - 0.0
     - +6.5
     - 0
     - 0 router, 0 deck
     - 21,574 (53.2%)
     - ad794eb
     - 2026-12-22

Start offset
------------

Runs r10 to w3 laid out every release again on the resampler whose
header and carrier passes start at the winning rate pass's start offset
(commits b35063e and 1231ccf), each on its own RTL and patches as before,
with the flow files of ae3d41f (``start_offset.rst``). Their WNS and TNS
were taken at SS in ``func`` and their hold as the worst over both modes
and all corners, all from the sign-off of ``make signoff RECORD=1`` at
221af19, with one draw of the rule deck each.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
     - commit
     - date
   * - r10, release 1.0 on the start-offset resampler
     - GDS, whole sign-off
     - +35.3
     - 0.0
     - +7.3
     - 0
     - 0 router, 0 deck
     - 21,295 (52.5%)
     - 221af19
     - 2026-12-23
   * - e3, release 1.1: functional ECO on r10's routed database
     - GDS, whole sign-off
     - +35.3
     - 0.0
     - +8.3
     - 0
     - 0 router, 0 deck
     - 21,317 (52.5%)
     - 221af19
     - 2026-12-23
   * - g6, release 1.2
     - GDS, whole sign-off
     - +28.8
     - 0.0
     - +8.2
     - 0
     - 0 router, 0 deck
     - 21,417 (52.8%)
     - 221af19
     - 2026-12-23
   * - c4, release 1.3
     - GDS, whole sign-off
     - +32.2
     - 0.0
     - +6.4
     - 0
     - 0 router, 0 deck
     - 21,377 (60.4%)
     - 221af19
     - 2026-12-23
   * - l5, release 1.4
     - GDS, whole sign-off
     - +40.6
     - 0.0
     - +8.0
     - 0
     - 0 router, 0 deck
     - 21,500 (53.0%)
     - 221af19
     - 2026-12-23
   * - w3, release 1.5
     - GDS, whole sign-off
     - +34.1
     - 0.0
     - +5.5
     - 0
     - 0 router, 0 deck
     - 21,721 (53.5%)
     - 221af19
     - 2026-12-23

Warm turn
---------

Runs r11 to w4 laid out every release again on the RTL of a3ba243, whose
equalizer turns the loaded taps back after a warm start, each on its own
patches as before, with the flow files of ae3d41f (``warm_turn.rst``).
Their WNS and TNS are at SS in ``func`` and their hold is the worst over
both modes and all corners, from the sign-off of ``make signoff
RECORD=1`` at 5cf55be and, for run e5, of ``make eco-signoff RECORD=1``
at a59b1a3, with one draw of the rule deck each. Their area is the
standard cells and macros of the routed utilization check. Run e4, the
first ECO of release 1.1 on r11, failed the sign-off because a new flop
took a gated clock leaf. Run e5 is the same ECO with the mended plan, and
its sign-off failed only the equivalence check, which left the next
states of 39 registers undecided.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area, cells and macros (um2)
     - commit
     - date
   * - r11, release 1.0 with the warm turn
     - GDS, whole sign-off
     - +39.7
     - 0.0
     - +0.8 (shift, FF)
     - 0
     - 0 router, 0 deck
     - 21,602 (52.9%)
     - 5cf55be
     - 2026-12-25
   * - e4, release 1.1: functional ECO on r11's routed database
     - GDS, sign-off failed
     - +40.1
     - 0.0
     - +1.6 (shift, FF)
     - 0
     - 0 router, 0 deck
     - 21,623 (52.9%)
     - 5cf55be
     - 2026-12-25
   * - e5, release 1.1: e4 with the mended ECO plan
     - GDS, sign-off failed on equivalence (undecided)
     - +39.8
     - 0.0
     - +1.5 (shift, FF)
     - 0
     - 0 router, 0 deck
     - 21,623 (52.9%)
     - f7f0a33, sign-off at a59b1a3
     - 2026-12-25
   * - g7, release 1.2
     - GDS, whole sign-off
     - +29.4
     - 0.0
     - +7.5
     - 0
     - 0 router, 0 deck
     - 21,639 (52.9%)
     - 5cf55be
     - 2026-12-25
   * - c5, release 1.3
     - GDS, whole sign-off
     - +38.4
     - 0.0
     - +8.8
     - 0
     - 0 router, 0 deck
     - 21,605 (60.6%)
     - 5cf55be
     - 2026-12-25
   * - l6, release 1.4
     - GDS, whole sign-off
     - +36.6
     - 0.0
     - +7.9
     - 0
     - 0 router, 0 deck
     - 21,874 (53.5%)
     - 5cf55be
     - 2026-12-25
   * - w4, release 1.5
     - GDS, whole sign-off
     - +36.5
     - 0.0
     - +8.0
     - 0
     - 0 router, 0 deck
     - 22,059 (54.0%)
     - 5cf55be
     - 2026-12-25

Records
-------

- ``grid_m7.rst``: M7 straps join the M6 straps to the M8 mesh.
- ``early_constraints.rst``: derates, exception reasons and ``scan_in``
  delays for the early sign-off checks.
- ``core_resize.rst``: the core sized from the full netlist.
- ``channel_congestion.rst``: no blockage at the frame-buffer channel.
- ``placed_timing.rst``: worst setup path of each unit after placement.
- ``r1_first_route.rst``: the banks of a column stand apart, and the flow
  times the shift mode.
- ``r2_both_modes.rst``: repair in both modes at both corners, and the
  first whole sign-off.
- ``r4_lead_trim.rst``: the frame-buffer lead is trimmed on global routes.
- ``signoff_r4.rst``: the sign-off report and timing of run r4.
- ``handoff.rst``: the hand-off views and their sanity figures.
- ``eco_stage.rst``: the ECO stage, tried on a routed layout with hold
  made to fail.
- ``r5_macro_hangs.rst``: the macro clock hangs and the frame-buffer trim,
  after ``clk_core`` skew reached 84.7 ps in run r5.
- ``signoff_r8.rst``: the sign-off report, timing and rule deck draws of
  run r8, and the violations by class from run r5 on.
- ``eco_e1.rst``: the functional ECO of release 1.1 on run r8's routed
  database: the changed registers and their cones, the estimate against
  the cells added, timing before and after, the rule deck draws and what
  failed on the way.
- ``g1200.rst``: the 1.2 GHz grade's runs g1 to g4, synthesis at the new
  clock, the late groups tried and kept.
- ``g1200_g4.rst``: the sign-off report and timing of run g4, and its own
  measurements.
- ``g1200_release.rst``: the release check of release 1.2, and the rule
  deck draws of the grade.
- ``compact.rst``: the compact derivative's run c1, its floorplan,
  sign-off and own measurements.
- ``compact_release.rst``: the release check of release 1.3.
- ``lowpower.rst``: the low-power revision's runs l1 to l3, the macro
  gate hangs that broke ``clk_core`` skew in l2, power before and after,
  and the revision's own measurements.
- ``timing_start.rst``: the timing loop's start mend, the new runs r9,
  e2, g5, c2, c3, l4 and w2 of every release, the slot pins, the
  ``scan_mode`` slew of c2 and the sign-off of them all.
- ``start_offset.rst``: the header and carrier passes start at the
  winning rate pass's start offset, the new runs r10, e3, g6, c4, l5 and
  w3 of every release and the sign-off of them all.
- ``warm_turn.rst``: a warm start turns the loaded taps back by the
  angle of the centre tap, the new runs r11, e4, e5, g7, c5, l6 and w4 of
  every release, the gated clock leaf that failed e4 and the sign-off of
  them all.
- ``wide.rst``: the wide-word derivative's run w1, its placement, sign-off
  and own measurements, and where release 1.4's hold buffers went.


Release checks
--------------

``make signoff`` from a clean clone of commit 821f6a0, with an empty build
folder, rebuilt every stage from synthesis to GDS and ran the whole
sign-off and the project's measurements in 34 min 44 s. It ended in
``SIGNOFF PASS acq: 29 passed`` (frozen, antenna, rebuilt, levels and
faults not applicable), and its record check matched ``runs/signoff.csv``
on all 16 figures, so the committed flow reproduced run r4.

The release check of release 1.0 is in ``signoff_r8.rst``.

``signoff.csv`` holds the main figures of the runs r11, e5, g7, c5, l6
and w4, against which the sign-off's record check compares later runs.

The pictures show the runs r11 to w4 with the supply straps hidden:
``placed.png`` and ``routed.png`` release 1.0, ``eco_routed.png`` release
1.1 (run e5), ``g1200_routed.png`` the grade, ``compact_placed.png`` and
``compact_routed.png`` the compact derivative, ``lowpower_placed.png`` and
``lowpower_routed.png`` the low-power revision, and ``wide_placed.png`` and
``wide_routed.png`` the wide-word derivative.
