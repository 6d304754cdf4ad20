Release check of release 1.2
============================

Release 1.2 is commit 8ffe25e. It was cloned into an empty folder with the
lock copy beside it and no build folder, and ``make signoff`` ran from
there in 74 min 7 s (exit 0). It rebuilt every stage of the three layouts
and found each ``final.def`` equal to its run:

::

   build/flow/results/final.def: OK        (run r8, runs/release_1.0.sha256)
   build/eco/results/final.def: OK         (run e1, runs/release_1.1.sha256)
   b01d2be47ecb120bcb1cefbf05b935cbd04c551a835e733f3cc1785d90b5a00d  build/g1200/flow/results/final.def

The last is the SHA-256 of run g4's ``final.def`` as well. The three
sign-offs ended in

::

   SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels

with each ``record`` check at 16 of 16 figures and the grade's ``faults``
check at 3 of 3. The own measurements and checks of each passed:

::

   utilization: reported
   hold share: ok
   SLVT share: ok
   clock report: all within target
   loop slack: every group timed and met
   cross clock: every path between the two clocks is timed and met, setup with 20 ps to spare
   pins as the abstract's               309 of 309 equal, 0 more here      ok
   floorplan check: 0 misses
   xcheck: PASS
   final_equivalence: done in 23 s
   lef_compare: outside the obstructions all 2518 lines are equal
   scan-sim: PASS, 16 chains, 12176 scan flops, 1116 shift cycles

These are the grade's lines. Its failing cases (the cross-clock report on
a layout without parasitics and on release 1.1's layout at the grade's
clocks, and the abstract compare with a pin shape moved) failed as they
must.

``signoff run signoff/acq_1200.toml --release`` on the same build then
ended in 18 min 8 s with

::

   SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels

Rule deck
---------

The sign-off's draw covers 89 of the die's 442 windows. Two more draws on
run g4's GDS in the working build, each with its own ``--out``, passed:

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - judged violations
     - stock-rule markers
   * - sign-off (g4)
     - 89
     - 0
     - 43,401
   * - ``--seed 2``
     - 89
     - 0
     - 44,474
   * - ``--seed 3``
     - 89
     - 0
     - 44,167

The command does not name its windows, so the grade's layout has been
checked on at least 89 and at most 267 windows.

CI
--

``.ci/run`` from a clean clone of the same commit, with an empty ``HOME``,
ended in "1 passed, 0 failed" after 21 min of ``make ci``, while the
release check ran beside it.
