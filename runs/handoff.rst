Hand-off views of run r4
========================

``make handoff`` ran on the routed layout of run r4. Every layout stage was
up to date, so nothing in ``build/flow`` was rebuilt, and the views were
written in 44 s from an empty ``build/handoff``. A second call found every
step up to date and took under 2 s. ``doc/handoff.rst`` says how each view is
made.

.. list-table::
   :header-rows: 1

   * - file
     - size (bytes)
   * - ``acq.gds``
     - 136,518,550
   * - ``acq.lef``
     - 1,919,153
   * - ``acq.v``
     - 9,628,588
   * - ``acq_SS.lib``
     - 735,543
   * - ``acq_TT.lib``
     - 754,626
   * - ``acq_FF.lib``
     - 766,627
   * - ``acq_SS.spef``, ``acq_TT.spef``, ``acq_FF.spef``
     - 78,535,630 each
   * - ``func.sdc``
     - 4,782
   * - ``shift.sdc``
     - 2,560

The abstract has 309 signal pins and VDD and VSS on eight M9 straps each.

Sanity figures
--------------

These are from ``check.rpt``, with the delays at a 20 ps clock slew and the
10 fF load of ``func.sdc``.

.. list-table::
   :header-rows: 1

   * - corner
     - ``res_valid`` late rise (ps)
     - ``res_valid`` early fall (ps)
     - ``clk_core`` minimum period (ps)
   * - SS
     - 453.8
     - 381.3
     - 914.2
   * - TT
     - 327.6
     - 277.7
     - 667.5
   * - FF
     - 255.6
     - 218.2
     - 567.9

All 683 delay arcs and minimum periods of the FF view are below those of
the SS view, at 0.54 to 0.62 times the SS figure (median 0.57). The
minimum period of ``clk_core`` at SS leaves 27.0 ps of the 941.2 ps
period, which is the flow's own setup slack of run r4.

A top of one ``acq`` instance, timed in ``sta`` with the SS and the FF view,
read 454.2 ps late and 381.6 ps early at ``res_valid`` at SS, and 255.8 and
218.4 ps at FF. The 0.4 ps over ``check.rpt`` is the port's own pin load
on top of the 10 fF.

Trials
------

Two sessions outside the target tried what the precautions guard against.
With SS and FF loaded together through ``flow/setup.tcl``, the FF view
written with ``-scene func_fast`` had the same arcs as the FF view of
``make handoff``, but the SS minimum periods (``clk_core`` 914.2 ps) and
nominal conditions of 25 C and 0.70 V in place of 0 C and 0.77 V.
``flow/handoff_check.py`` fails such a view. An SS view written from
``func.sdc`` with its ``set_driving_cell`` line was the same as the one
without it, apart from the header, so with the layout tool of this run the
driver did not reach the arcs (the version is in the tools notes). The
target still leaves the line out.

Committed views
---------------

The abstract and the three timing views are now committed in ``handoff/``
and compared with each rebuild by the sign-off command's rebuilt check.
The layout tool put its own name and version in the first line of each of
these files, so a new tool version would have failed the check on an
unchanged layout. ``flow/handoff.tcl`` and ``flow/handoff_view.tcl`` now
replace that line with a fixed header naming the script. We rebuilt the
views of run r4 from its routed database with the new scripts.

.. list-table::
   :header-rows: 1

   * - file
     - size before (bytes)
     - size after (bytes)
   * - ``acq.lef``
     - 1,919,153
     - 1,919,187
   * - ``acq_SS.lib``
     - 735,543
     - 735,591
   * - ``acq_TT.lib``
     - 754,626
     - 754,674
   * - ``acq_FF.lib``
     - 766,627
     - 766,675

Below the header every file was the same as before. Two sessions with
different thread counts wrote identical files. A checkout of commit c2c8149
rebuilt the layout from synthesis to the same ``final.def`` (the same
SHA-256), and its ``make handoff`` took 51 s, of which 13 s for the GDS,
and gave views equal to the committed ones byte for byte:

::

   PASS  rebuilt      4 of 4 items passed, 1 s
           pass handoff/acq.lef: equals build/handoff/acq.lef
           pass handoff/acq_SS.lib: 0 entries differ from build/handoff/acq_SS.lib

With one LEF pin moved by 0.048 um and one Liberty constraint raised from
800.6 to 820.0 ps in the committed copies, the same check failed on both
files and passed the other two.

``make handoff-views``, which copies the built views into ``handoff/``,
was not run, because the target is not in the Makefile yet. The committed
files are plain copies of the built ones.

Run r8
------

The committed views in ``handoff/`` were copied by ``make handoff-views``
from the views that ``make handoff`` wrote on the routed layout of run r8
(RTL of commit ffb726d), and the sign-off of run r8 found them equal to
the views it had just built (rebuilt check, 4 of 4). The sanity check of
the timing views gave:

::

   clock-to-output of res_valid at 20 ps clock slew and 10 fF (ps)
   corner  early rise  early fall  late rise  late fall
   SS           378.2       374.1      444.1      457.1
   TT           272.6       272.5      321.4      331.4
   FF           211.8       213.2      250.3      258.9
   minimum period (ps)
   SS      clk_cap 703.6  clk_cfg 821.5  clk_core 913.8
   TT      clk_cap 503.1  clk_cfg 583.3  clk_core 662.1
   FF      clk_cap 394.1  clk_cfg 448.5  clk_core 572.6
   arcs and periods: 683 in SS, 683 in FF, 683 in both, 683 faster in FF
   FF over SS: 0.54 to 0.63, median 0.57

The SS view's minimum period for ``clk_core`` (913.8 ps) leaves 27.4 ps of
the 941.2 ps period, the flow's own setup slack of run r8 before its ECO
stage.
