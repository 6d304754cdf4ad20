Run c1: the compact derivative
==============================

Run c1 is release 1.1's RTL (``rtl/`` with ``eco/acq_eco.patch``) at
1.0625 GHz on the compact outline, from the flow files of commit 49188c0
(``make compact-eco``, then ``make compact-signoff RECORD=1``, 23 min). It
is the derivative's first and only layout run. The outline, the array
against the north edge and the pin order are described in the floorplan
document, section Compact derivative.

Placement and routing
---------------------

Placed timing at SS, with scan flops, clock gates, 5% OCV and 30/8 ps of
uncertainty in and ideal clocks, had a WNS of -1.3 ps in the equalizer,
against -16.1 ps in the derotator for release 1.0's placement. The shorter
core pulls the datapath closer to the array and to the result port. Global
routing of the placed design ended without overflow. Its tightest area,
at 113% of what detailed routing can fill, lies in the frame-buffer
channel (29.6, 130.0 um), and 0.8% of the die is above 100%. Detailed
routing left no marker, and the ECO stage found nothing failing.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold FF (ps)
     - utilization
   * - placed, ideal clocks
     - -1.3
     - -7.7 (SS)
     - 58.9%
   * - routed, flow extraction
     - +28.2
     - +6.7
     - 60%
   * - sign-off
     - +34.4
     - +6.4
     - 59.7%

Sign-off
--------

::

   PASS  frozen       2 of 2 items passed, 353 s
   PASS  slack        45 of 45 items passed, 485 s
   PASS  drc          3 of 3 items passed, 962 s
   PASS  ir           2 of 2 items passed, 1248 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 23 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS acq_compact: 31 passed; not applicable: antenna, levels, record

The frozen check held ports and pin order against release 1.1's routed
layout, and the goals held die area, width and height. A first sign-off
run without ``RECORD`` had passed 31 checks and failed only the record
check, since ``runs/signoff.csv`` had no row for the derivative yet. The
flow's final timing summary:

::

   router markers 0, wiring faults 0
   func_slow max worst slack 28.2
   func_fast min worst slack 6.7
   shift_fast min worst slack 6.7
   Design area 21293 um^2 60% utilization.

Own measurements
----------------

.. list-table::
   :header-rows: 1

   * - measurement
     - run c1
     - target
   * - utilization, routed
     - 59.7% (cells 11,569 um2, macros 9,724 um2, core 35,641 um2)
     - 60% ± 1
   * - ``clk_core`` insertion, SS / FF
     - 250.6 / 151.9 ps
     - at most 350 ps
   * - ``clk_core`` skew of unscheduled sinks, SS / FF
     - 43.0 / 26.5 ps
     - at most 80 ps
   * - frame-buffer lead, intended and achieved SS / FF
     - -60, -66.8 / -51.0 ps (estimates)
     - intended at most 60, achieved within ±100 ps
   * - late groups
     - none, placed timing needed none
     - only where placed slack needs them
   * - phase loop, tap update return
     - +37.2 and +29.1 ps setup at SS, +19.5 and +14.1 ps hold at FF
     - met
   * - ``clk_cfg`` to ``clk_core``
     - +136.4 ps setup at SS, +15.7 ps hold at FF
     - at least 20 ps of setup at SS
   * - ``clk_core`` to ``clk_cfg``
     - +576.2 ps setup at SS, +30.7 ps hold at FF
     - at least 20 ps of setup at SS
   * - hold buffers
     - 1.49% of cell area (2,060)
     - under 10%
   * - SLVT share
     - 8.9% (6,643 of 74,276 cells)
     - at most 28%
   * - scan shift
     - 16 chains, 12,176 flops, 1,116 shift cycles
     - every chain
   * - four-state reset simulation
     - no unknown control output, clock gates open in reset
     - pass
   * - strict equivalence, routed netlist
     - equivalent (29 s)
     - equivalent
   * - pin sides and order
     - 36, 108, 130 and 35 pins in release 1.1's order
     - as release 1.1's abstract

Every failing case of these measurements failed as it must: the
floorplan check on two swapped result pins, the utilization on the
floorplan without cells, the hold share with every gate renamed as a hold
buffer, the SLVT share with every cell made SLVT, the clock report on the
placement, the loop report on renamed phase registers and without
parasitics, the cross-clock report without parasitics, and the reset
simulation on an RTL copy without the ``res_valid`` reset and on one with
the tap clock gate shut in reset.

What was not done
-----------------

The floorplan check was also tried on the routed layout in the first
sign-off run. Its chain trace follows buffers only and found 6,746 of
12,176 flops behind the repair cells, while the scan shift simulation of
the routed netlist passed every chain, so the routed check was dropped
and the trace stays a check of the placed layout. Besides the sign-off's
own draw of the rule deck (80 of 396 windows, 38,940 stock markers),
``--only drc --seed 2`` and ``--seed 3`` passed on c1's GDS with no judged
violation (36,086 and 40,359 stock markers), so 80 to 240 of the windows
were checked. No second
arrangement of the macros was tried, since the first met every target.

The pictures ``compact_placed.png`` and ``compact_routed.png`` now show run
c3 (``timing_start.rst``).
