Low-power revision: runs l1 to l3
=================================

The revision takes release 1.1's RTL (``rtl/`` with ``eco/acq_eco.patch``)
with ``lowpower/acq_lp.patch`` on top, at release 1.1's clocks, on its
outline and pins (``flow/grade_lp.tcl``). The patch adds 24 clock gates to
the three of release 1.1. Synthesis gives 68,859 cells and 12,214
registers, against 69,045 cells and the same 12,214 registers for release
1.1. Runs l1 and l2 used earlier states of the patch and of the clock tree
stage, described below, and run l3 the flow files of commit
507113d.

l1: the first layout
--------------------

The first layout took a patch without ``hdr_we``, the header write strobe,
in the enable of the correlator's unit gate (``u_sof_corr.u_unit_gate``),
and a clock tree stage that already resized each macro gate to
``ICGx4_ASAP7_75t_L`` but still put a ``BUFx8`` hang buffer ahead of it.
It routed with no router marker, at +32.1 ps of setup at SS and +7.3 ps of
hold at FF by the flow's extraction. The clock report at SS gave 281.1 ps
of ``clk_core`` insertion and 35.4 ps of skew, and the paths between
``clk_cfg`` and ``clk_core`` kept 38.8 and 43.7 ps of hold at FF.

Its sign-off was stopped after the macros check to free the machine for
run l3. By then 16 checks had passed, from the lock check to the macros
check, among them the bench with 17 of 17 items, equivalence, the frozen
table, slack with 45 of 45 items and LVS. The power check had not run, so
l1 has no power figure.

l2: ``hdr_we`` in the correlator's enable
-----------------------------------------

Run l2 took the patch with ``hdr_we`` in the correlator's unit enable, as
the gate table of the block specification has it, and the same flow. It
routed with no marker, at +31.9 ps of setup and +8.2 ps of hold, but the
clock report at SS found 116.1 ps of ``clk_core`` skew against the limit
of 80 ps, and 326.7 ps of insertion.

The hang buffers of the two symbol-RAM gates and a macro delay buffer had
been moved onto the net of the ``clk_core`` port itself, whose wire then
ran 240 um to the south-east corner. The port net carried 46.6 fF with a
slew of 159 ps, which delayed every sink of the clock by about 60 ps,
while the macros had been balanced to the placement estimate (a mean of
238 ps). Run l2 was not signed off, and it has no power figure either.

l3: no hang buffer, near nets only
----------------------------------

``flow/cts.tcl`` now hangs a gated macro by its gate alone, with no buffer
ahead of it, and moves it only to a tree net within 60 um and never onto
the port's net. The twelve frame-buffer gates hang directly on the group
buffer. Run l3 routed with no marker, at +29.1 ps of setup at SS, +8.4 ps
of hold at FF and +8.4 ps of shift hold by the flow's extraction. The
schedule report of the clock tree stage:

::

   mean register arrival clk_core 238.3 ps, clk_cap 154.1 ps
   u_capture.u_fifo_ram.u_write_gate.u_cell/CLK target 154.1 achieved 186.7
   u_capture.u_fifo_ram.u_read_gate.u_cell/CLK target 238.3 achieved 280.9
   u_ctx_store.u_ram.u_gate.u_cell/CLK target 238.3 achieved 278.3
   u_sym_store.g_bank\[0\].u_ram.u_gate.u_cell/CLK target 238.3 achieved 248.7
   u_sym_store.g_bank\[1\].u_ram.u_gate.u_cell/CLK target 238.3 achieved 250.1
   frame_buffer target 188.3 achieved 196.8
   frame_buffer on global routes: offset -53.9 ps, group buffer BUFx16f_ASAP7_75t_L, 0 trim buffers

By this estimate the FIFO's two sides and the context RAM end up 30 to
45 ps late against their aims, but after routing the skew of ``clk_core``
is 53.7 ps at SS, within the 80 ps limit. The flow's final
timing summary:

::

   router markers 0, wiring faults 0
   func_slow max worst slack 29.1
   func_fast min worst slack 8.4
   shift_fast min worst slack 8.4

The sign-off of run l3 (``make lp-signoff RECORD=1``) gave 39.1 ps of
setup at SS, 8.0 ps of hold at FF, 13.4 ps of removal and 2,603 ps of
shift setup. The mutant runs caught 28 of 30 and 18 of 20. Of the
survivors, 108 and 111 are release 1.1's, and 19 and 32 change only a
gate's enable (the FIFO's read gate held open, the carrier's step gate
open outside reset), which no port shows. The gate rules in the RTL stop
the workload run on both (``make lp-gate-check-bad``), but the mutant runs
leave the rules out. Coverage reached 96.5% of lines and 96.4% of
branches, and the rule deck's one draw found no judged violation.

::

   SIGNOFF PASS acq_lp: 31 passed; not applicable: antenna, levels, record

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.1 (run e1)
     - l1
     - l2
     - l3
   * - setup at SS, flow extraction (ps)
     -
     - +32.1
     - +31.9
     - +29.1
   * - hold at FF, flow extraction (ps)
     -
     - +7.3
     - +8.2
     - +8.4
   * - ``clk_core`` insertion at SS (ps)
     - 274.3
     - 281.1
     - 326.7
     - 284.9 (estimate)
   * - ``clk_core`` skew at SS (ps)
     - 44.2
     - 35.4
     - 116.1, miss
     - 53.7 (estimate)
   * - least hold between ``clk_cfg`` and ``clk_core`` at FF (ps)
     - 21.3
     - 38.8
     - not measured
     - 38.6
   * - hold buffers
     - 1.92% (2,648)
     - not measured
     - not measured
     - 2.60% (3,648)
   * - sign-off
     - passed
     - stopped after 16 checks
     - not run
     - see above
   * - power at TT (mW)
     - 122.2
     - none
     - none
     - 64.6

Power
-----

The sign-off's power check runs the workload at TT. Run l3 is the only
run of the revision with a power figure.

.. list-table:: Power on the workload at TT (mW)
   :header-rows: 1

   * - class
     - release 1.1 (run e1)
     - run l3
     - goal
   * - clock
     - 6.8
     - 4.1
     -
   * - sequential
     - 17.1
     - 9.9
     -
   * - combinational
     - 8.5
     - 6.9
     -
   * - logic, the three rows above
     - 32.4
     - 20.9
     - at most 25.9
   * - SRAM, placeholder views (estimate)
     - 49.8
     - 3.7
     -
   * - SRAM, specification's figures
     - 40.0
     - 40.0
     -
   * - SRAM, both rows (the sign-off's macro class)
     - 89.8
     - 43.7
     -
   * - total
     - 122.2
     - 64.6
     - at most 80

The placeholder views charge every clock edge at a macro, which a compiled
SRAM gated on its enable would not, so the SRAM saving is an estimate. The
static IR drop is 1.51% on VDD and 1.51% on VSS, which leaves
1.49% and 1.49% of the 3% to the top.

Own measurements
----------------

.. list-table::
   :header-rows: 1

   * - measurement
     - run l3
     - target
   * - utilization, routed
     - 52.8% (cells 11,837 um2, macros 9,724 um2, core 40,869 um2)
     - 52% ± 1, as release 1.1
   * - ``clk_core`` insertion, SS / FF
     - 284.9 / 165.8 ps (estimates, at the FIFO's read clock)
     - at most 350 ps
   * - ``clk_core`` skew of unscheduled sinks, SS / FF
     - 53.7 / 31.4 ps (estimates)
     - at most 80 ps
   * - frame-buffer lead, intended and achieved SS / FF
     - -60, -48.4 / -33.5 ps (estimates), hold into it 55.8 / 13.6 ps
     - intended at most 60, achieved within ±100 ps
   * - phase loop, tap update return
     - +39.7 and +39.4 ps setup at SS, +22.0 and +12.4 ps hold at FF
     - met
   * - ``clk_cfg`` to ``clk_core``
     - +175.0 ps setup at SS, hold +92.5 SS / +46.3 FF
     - at least 20 ps
   * - ``clk_core`` to ``clk_cfg``
     - +516.0 ps setup at SS, hold +78.5 SS / +38.6 FF
     - at least 20 ps
   * - clock gates' enables, ``make lp-gating-slack``
     - 27 gates, +213.5 ps setup at SS, +74.5 ps hold at FF, ``func`` and
       ``shift``
     - met at SS and FF in both modes
   * - hold buffers
     - 2.60% of cell area (3,648)
     - under 10%
   * - SLVT share
     - 8.8% (6,728 of 76,887 cells)
     - at most 28%
   * - spare cells
     - 810 of 76,887 cells (1.05%), farthest point 18.92 um from a cluster
     - within 20 um
   * - locked bench, ``make lp-bench``
     - 17 of 17 items, 12 of 12 runs, pass length 6,180 cycles
     - every item
   * - port-trace compare with release 1.1
     - 12 of 12 runs the same, about 12 s
     - every run
   * - four-state reset simulation
     - pass, 0 unknown output samples, 27 gates, 0 of 175 gate cycles
       not open
     - pass

The failing cases of the new checks failed as they must. The spare check
refused the layout with cluster ``c04_r05`` renamed, at 23.56 um, the
cross-clock report refused run c1's layout with its 15.7 ps of hold, the
trace compare refused ``res_valid`` one cycle late, and the workload run
stopped on the decoder's gate without ``pls_done``. Strict equivalence
accepts a netlist with the spares, since they reach no compare point.

What was not done
-----------------

Run l1's sign-off ended after 16 checks, and run l2 was not signed off, so
neither has a power, IR or rule-deck figure. The gate shares in the block
specification come from the RTL simulation of the workload, not from the
routed netlist. The spare flops are not on the scan chains, so test
cannot reach them, and the data input of each is tied, so no data path
into it is timed. The frame-buffer lead came out at 48.4 ps at SS, short
of the 60 ps intended, and within the ±100 ps limit. Every figure through
the SRAMs, and every SRAM power figure, rests on their typical-only
placeholder views and is an estimate.

The own checks of ``make lp-signoff RECORD=1`` on l3 passed but one: the
floorplan check of the routed layout (0 misses, 16 chains, every scan flop
on a chain) and its cut-chain case, the abstract compare (all 2,518 lines
outside the obstructions equal to release 1.1's) and its moved-pin case,
strict equivalence of the routed netlist (EQUIVALENT), the scan shift
simulation (16 chains, 12,176 flops, 1,116 shift cycles), the routed spare
check and the trace compare of all twelve runs (12 of 12 the same). The
one failure was the utilization case of ``make lp-metrics-bad``: the build
then reported its utilization without a target, as the 1.2 GHz grade does,
so the floorplan without its cells could not fail it. The revision now
holds release 1.1's 52% ± 1 (52.8% on l3), and the case fails as it must.
The gating slack and the three gate-rule cases joined the sign-off target
after that run and were run on l3 by hand with the same make targets.
