Release check of release 1.3
============================

Release 1.3 is commit 26015e7. It was cloned into an empty folder with the
lock copy beside it and no build folder, and ``make signoff`` ran there
with an empty environment but for ``PATH``, in 135 min 27 s (exit 0). For
part of that time CI and a second sign-off ran beside it. It rebuilt
every stage of the four layouts and found each ``final.def`` equal to its
run:

::

   build/flow/results/final.def: OK           (run r8, runs/release_1.0.sha256)
   build/eco/results/final.def: OK            (run e1, runs/release_1.1.sha256)
   build/g1200/flow/results/final.def: OK     (run g4, runs/release_1.2.sha256)
   build/compact/flow/results/final.def: OK   (run c1, runs/release_1.3.sha256)

The four sign-offs ended in

::

   SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_compact: 32 passed; not applicable: antenna, levels

with each ``record`` check at 16 of 16 figures. The own measurements and
checks of each build passed, and their failing cases failed. The
derivative's lines:

::

   utilization: ok
   hold share: ok
   SLVT share: ok
   clock report: all within target
   loop slack: every group timed and met
   cross clock: every path between the two clocks is timed and met, setup with 20 ps to spare
   east pins in the abstract's order    130 here, 130 there                ok
   floorplan check: 0 misses
   xcheck: PASS
   final_equivalence: done in 35 s
   scan-sim: PASS, 16 chains, 12176 scan flops, 1116 shift cycles

The first release check, of commit 72c7798, had failed the ``faults``
check of ``acq``. Run outside the sign-off with no ``PYTHON_EXE``, make had
stamped the GDS stages with ``python3``, while the sign-off sets its own
Python when it runs make in its copies of the project. The stamps counted
the program's path, so the copy rebuilt both GDS stages without the routed
DEFs, which it leaves out:

::

   ERROR faults       6 of 7 items passed, 54 s
           error fast_view_from_slow_corner: the command fails without the fault: make[1]: *** [eco/eco.mk:54: eco-gds] Error 1

Commit 26015e7 leaves the program's folder out of the stamp, and that
check was stopped after ``acq`` and started again.

``signoff run signoff/acq_compact.toml --release`` on the same build then
ended in 23 min 42 s (exit 0) with

::

   SIGNOFF PASS acq_compact: 32 passed; not applicable: antenna, levels

A first ``--release`` run, started beside the end of ``make signoff``, was
killed by the kernel for want of memory after 410 s and was run again
alone.

CI from a clean clone of 26015e7 with an empty ``HOME`` ended in
``1 passed, 0 failed`` (``make ci`` 12 min, the three builds side by side).

