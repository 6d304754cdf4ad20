Run g4: sign-off of the 1.2 GHz grade
=====================================

Run g4 is the grade's routed layout from the flow files of commit 1e7d846
(``make g1200-signoff RECORD=1``, 23 min 53 s). Every check of the
sign-off passed but ``faults``, which wrote the grade's figures into
``runs/signoff.csv`` and so did not compare them:

::

   PASS  slack        45 of 45 items passed, 496 s
   PASS  clocks       22 of 22 items passed, 862 s
   PASS  drc          3 of 3 items passed, 913 s
   PASS  ir           2 of 2 items passed, 1012 s
   PASS  frozen       4 of 4 items passed, 321 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       1 of 3 items passed, 64 s
           error g1200_pin_moved: the command fails without the fault: make[2]: Leaving directory ...
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL acq_1200 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The two faults whose commands are make targets of the grade failed on the
clean copy already. The sign-off ran inside ``make g1200-signoff``, so the
faults' own ``make g1200-check`` inherited ``GRADE=1200`` from make's
environment, and the forwarding rule ``g1200-%`` existed only in the
release's grade (``No rule to make target 'g1200-check'``). The rule now
stands in both, and the faults check alone, run with the same environment,
passed:

::

   PASS  faults       3 of 3 items passed, 65 s

A sign-off run directly from the shell (run g3) had passed the same
faults. The release check repeats the whole sign-off from a clean clone.

Timing
------

.. list-table::
   :header-rows: 1

   * - check
     - slack (ps)
     - path
   * - setup, func, SS
     - +33.9
     - ``u_carrier.u_phase_loop.v_re_q[2]`` to ``e15_q[9]``
   * - hold, func, FF
     - +8.3
     - ``u_carrier.u_phase_loop.e0_q[3]`` to ``e15_q[2]/SI``
   * - removal, shift, FF
     - +12.7
     - ``rst_cap_n`` to the capture reset synchronizer
   * - setup, shift, SS
     - +2,672.6
     - ``res_ready`` to ``u_result.out_data_q[46]``

Figures: 68,393 synthesized cells, 11,518.6 um2 of cell area,
438,269 um of wire, 138.1 mW on the workload at TT, IR drop 2.32% on VDD
and 2.07% on VSS, 43,401 stock-rule markers of the deck on its 89
windows and no judged violation, bench 17 of 17 items at 833.333 ps,
mutants 30 of 30 and 18 of 20 in control, coverage 96.4% of lines and
branches. The ``frozen`` check found 0 changes of ports, pins, pin order
and outline against release 1.1's routed layout.

Own measurements
----------------

From the same call, on the routed layout:

::

   utilization 52.4% (cells 11677 um2, macros 9724 um2, core 40869 um2), target none, reported
   hold buffers 2230, 187.8 um2 of 11676.7 um2 standard cells: 1.61%, under 10
   SLVT cells 11211 of 74096: 15.1%, at most 28
   clk_core insertion delay (ps)                264.3, at most 350             ok
   clk_core unscheduled skew (ps)               42.6 over 11589 sinks          ok
   clk_core frame_buffer offset (ps)            -62.3 for -60, spread 8.6      ok
   clk_core u_resamp.g_farrow[3].s3_h offset (ps) 30.0 for 30, spread 12.1       ok
   clk_cfg to clk_core setup (ps) 124.5        ok
   pins as the abstract's               309 of 309 equal, 0 more here      ok
   xcheck: PASS
   lef_compare: outside the obstructions all 2518 lines are equal
   scan-sim: PASS, 16 chains, 12176 scan flops, 1116 shift cycles

The strict equivalence check of the routed netlist against the RTL
(``make g1200-final-equivalence``) ended EQUIVALENT, with the fill and tap
instances of the netlist left out of the comparison. The flow's own layout of g4 was rebuilt once more in the
same call, because a comment of ``flow/floorplan.tcl`` had changed, and
its ``final.def`` came out byte for byte as before.

Not run on g4: further draws of the rule deck (``--seed``), which cover
other windows of the die.
