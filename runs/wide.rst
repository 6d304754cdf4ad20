Wide-word derivative: run w1
============================

The derivative takes release 1.4's RTL (release 1.1's with the 1.1 and 1.4
patches) with ``wide/acq_wide.patch`` on top, on release 1.1's outline and
pins with release 1.4's grid, small macros and spare-cell scheme
(``flow/grade_wide.tcl``). The frame buffer is six ``fakeram_256x128``
banks, two to a column in release 1.4's three columns. Synthesis gives
70,228 cells with buffers and ties aside (70,398 in all) and 12,587
registers, against 68,859 (69,173) cells and 12,214 registers for release
1.4, by the sign-off's size check. The 373 added registers are the pairing
register (64), the wider column write registers (3 x 64), the wider first
read register (64) and the sixth queue entry (65), less six chip enables
and six select bits. Run w1 used the flow files of commit a785ae0 and was
the only layout run.

Placement
---------

With ideal clocks the placed layout missed setup by 25.7 ps in the
resampler's Farrow filter (``s2_mu`` to ``s3_h``), and by 17.9 and 15.4 ps
in the equalizer and the derotator, where run l3 met every path at this
stage. None of these paths touches the frame buffer, and the banks had
602.7 ps of setup slack in and 473.0 ps out, so the lead stayed at the
largest of 60 ps. The repairs after the clock tree recovered the misses,
and on global routes the layout met setup by 24.5 ps at SS and hold by
8.0 ps at FF (run l3: 27.5 and 9.0 ps), so the run went on to detailed
routing.

Global routing ended with no overflow. The tightest spot lies at the
mouth of the channel between columns A and B, by bank 3's lower edge:

::

   [INFO GRT-9011] Tightest area (33.1, 127.7) (35.3, 130.0) um: 118% of what detailed routing can fill; 1.3% of the die is above 100%.

Run l3 read 114% and 0.6% there. The 128-bit write data of each column
now runs to two pins per bank row instead of one.

Routing and sign-off
--------------------

Run w1 routed with no router marker and no wiring fault. The flow's
extraction gave +28.1 ps of setup at SS, +6.7 ps of hold at FF and
+6.7 ps of shift hold. The schedule report of the clock tree stage:

::

   placed setup slack into the banks 602.7 ps, out of them 473.0 ps
   frame_buffer lead 60
   mean register arrival clk_core 237.3 ps, clk_cap 174.7 ps
   u_capture.u_fifo_ram.u_read_gate.u_cell/CLK target 237.3 achieved 256.9
   u_ctx_store.u_ram.u_gate.u_cell/CLK target 237.3 achieved 248.7
   frame_buffer target 187.3 achieved 183.9
   frame_buffer on global routes: offset -53.3 ps, group buffer BUFx8_ASAP7_75t_L, 0 trim buffers

The first sign-off of run w1 passed 30 checks and failed two. The frozen
table could not read its start, release 1.1's routed layout, because the
configuration named only the derivative's macros and the start holds
twelve 256x64 banks. The configuration now names that macro too. The
record check failed because ``runs/signoff.csv`` had no row for
``acq_wide`` yet.

::

   SIGNOFF FAIL acq_wide (not signed off): 30 passed; failed: frozen, record; not applicable: antenna, levels

The second sign-off (``make wide-signoff RECORD=1``) wrote the
derivative's first row of ``runs/signoff.csv`` and passed every check. It
gave 37.3 ps of setup at SS, 7.8 ps of hold at FF, 11.2 ps of removal and
2,602 ps of shift setup. The mutant runs caught 28 of 30 and 18 of 20. The
survivors 108 and 111 are release 1.1's, and 19 and 31 change only a gate's
enable (the FIFO's read gate held open, the carrier's step gate open
outside reset), as 19 and 32 of run l3, which the gate rules catch and the
mutant runs leave out. Coverage reached 96.5% of lines and 96.4% of
branches. The power check read 64.0 mW on the workload at TT, of which
21.7 mW is logic, and the IR drop 1.08% on VDD and 1.10% on VSS.

::

   SIGNOFF PASS acq_wide: 31 passed; not applicable: antenna, levels, record

The worst paths of the slack check:

::

   setup/func/SS 0.037262 ns, u_carrier.u_eq.delay_im_q[11][3]$_DFF_P_/QN to u_carrier.u_eq.update_re_low_q[2][23]$_DFF_P_/D
   hold/func/FF 0.007843 ns, u_carrier.tag_header_q[4]$_DFF_P_/QN to u_sof_corr.mean_sym_q[7]$_DFFE_PP_/SI
   removal/shift/FF 0.011156 ns, rst_cfg_n to u_cfg_reset_sync.rsync_stage1_q$_DFF_PN0_/RESETN
   setup/shift/SS 2.6021 ns, res_ready to u_result.out_data_q[96]$_DFFE_PP_/D

Every own check of the target passed: the port-trace compare (14 of 14
runs the same), the queue, gate-rule and gate-share cases, the reset
check (21 gates, 0 of 133 gate cycles shut), the scan shift of 16 chains
and 12,549 flops, strict equivalence of the routed netlist, the floorplan
check on the placed and routed layouts, the abstract compare (309 of 309
pins equal to release 1.1's), the routed spare check, the cross-clock
report with its 20 ps floor and the gating slack, each with its failing
case.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - release 1.4 (run l3)
     - run w1
   * - synthesized cells, buffers and ties aside
     - 68,859
     - 70,228
   * - setup at SS, placed, ideal clocks (ps)
     - 0.0
     - -25.7
   * - setup at SS and hold at FF, global routes (ps)
     - +27.5, +9.0
     - +24.5, +8.0
   * - setup at SS and hold at FF, sign-off (ps)
     - +39.1, +8.0
     - +37.3, +7.8
   * - utilization, routed
     - 52.8%
     - 53.4%
   * - ``clk_core`` insertion at SS (ps)
     - 284.9
     - 260.6
   * - ``clk_core`` skew at SS (ps)
     - 53.7
     - 19.4
   * - frame-buffer lead at SS and FF, for -60 (ps)
     - -48.4, -33.5
     - -49.9, -38.9
   * - least hold between ``clk_cfg`` and ``clk_core`` at FF (ps)
     - 38.6
     - 40.7
   * - hold buffers
     - 2.60% (3,648)
     - 2.51% (3,505)
   * - SLVT share
     - 8.8%
     - 8.6%
   * - power at TT (mW)
     - 64.6, of which logic 20.9
     - 64.0, of which logic 21.7
   * - static IR drop, VDD and VSS
     - 1.51%, 1.51%
     - 1.08%, 1.10%
   * - spare cells
     - 810 in 81 clusters, farthest 18.92 um
     - 780 in 78 clusters, farthest 18.92 um

The clock figures rest on the SRAMs' typical-only views and are
estimates. ``clk_core``'s skew fell because the FIFO's read clock and the
context RAM came within 20 and 12 ps of their aim (40 and 43 ps late in
run l3), and the FIFO's read clock was run l3's latest sink.

Where release 1.4's hold buffers went
-------------------------------------

Release 1.4 (run l3) has 3,648 hold buffers, 2.60% of its cell area,
where release 1.1 (run e1) has 2,648 (1.92%). ``make hold-cause`` at FF
(``scripts/hold_cause.tcl``) times each chain of hold buffers through its
first buffer and counts the buffers by the registers at its ends. The
chains counted here are those with a path in ``func``, 2,518, 3,522 and
3,408 buffers in runs e1, l3 and w1.

.. list-table:: Hold buffers by the pin they protect, at FF
   :header-rows: 1

   * - endpoint
     - e1
     - l3
     - w1
   * - scan input of the next flop on a chain (``SI``)
     - 1,238
     - 1,632
     - 1,632
   * - macro input
     - 592
     - 1,004
     - 621
   * - register data input (``D``)
     - 688
     - 886
     - 1,155

.. list-table:: Hold buffers by capture unit, the largest changes from e1 to l3
   :header-rows: 1

   * - capture unit
     - e1
     - l3
     - w1
   * - ``u_seq``
     - 327
     - 662
     - 783
   * - context RAM and its store (``fakeram7_128x64``, ``u_ctx_store``)
     - 163
     - 456
     - 272
   * - frame-buffer macros
     - 21
     - 111
     - 54
   * - symbol RAMs and their store
     - 183
     - 273
     - 321
   * - ``u_sof_corr``
     - 208
     - 299
     - 596
   * - ``u_resamp``
     - 129
     - 186
     - 128
   * - ``u_cfg``
     - 48
     - 103
     - 130
   * - capture FIFO macro
     - 270
     - 317
     - 172
   * - ``u_carrier.u_eq``
     - 289
     - 183
     - 141

The thousand added buffers of run l3 have three causes.

- About 410 went to macro inputs. Release 1.4 moved each macro's clock
  behind its own gate, hung beside the macro, and in run l3 the context
  RAM's gate came 40 ps later than aimed (``target 238.3 achieved 278.3``
  in its schedule report). The context RAM's inputs then saw their clock
  14.1 ps after the registers that drive them, on average over its hold
  chains, and took 346 buffers against 131 in run e1, where its clock came
  9.6 ps early. The FIFO's read side, 43 ps late, and the frame-buffer and
  symbol RAMs account for the rest.
- About 390 went to scan inputs. The chains are stitched by location, so
  a chain now runs from flops behind one gate to flops behind another or
  behind none, and the shift path from one flop's output to the next
  flop's scan input, the shortest path there is, crosses the skew between
  two branches of the tree.
- About 200 went to data inputs, most of them from ``clk_cfg`` to
  ``clk_core``. Release 1.4's repairs time these paths with 28 ps of hold
  uncertainty (the constraints' 8 ps plus the top's 20 ps, DR-44), and
  the sampled configuration copies in ``u_seq`` carry most of them.
  Chains that a path from ``clk_cfg`` to ``clk_core`` passes rose from
  264 to 429 buffers, and those of the other direction from 9 to 70.

Run w1 keeps the scan and cross-clock parts, and its sequencer and
correlator take more (from ``clk_cfg`` to ``clk_core`` 669 buffers), but
its macro clocks came within 20 ps of their aim, and its macro inputs took
621 buffers, about release 1.1's count.

Rule deck
---------

The rule deck checks 89 of the die's 442 windows a run. Each draw below
ran the deck alone (``signoff run ... --only drc --seed N`` with its own
``--out``) on the GDS of the routed layout, and none found a judged
violation. Markers in rules that stock blocks break too are not judged.

.. list-table::
   :header-rows: 1

   * - layout
     - draw
     - judged violations
     - stock markers, not judged
   * - w1
     - the sign-off's
     - 0
     - 45,383 in 15 rules
   * - w1
     - ``--seed 2``
     - 0
     - 43,777 in 16 rules
   * - w1
     - ``--seed 3``
     - 0
     - 44,816 in 15 rules
   * - l3 (release 1.4)
     - ``--seed 2``
     - 0
     - 42,197 in 17 rules
   * - l3 (release 1.4)
     - ``--seed 3``
     - 0
     - 44,685 in 16 rules

The draws do not say which windows they took, so three draws check 89 to
267 of the 442 windows of each layout. Release 1.4 now has three draws
too, the sign-off's of run l3 and these two.

What was not done
-----------------

- Only one layout run was made. It met every target, so no second
  arrangement or setting was tried.
- The hold-buffer attribution counts a chain under its worst path after
  repair, or under a path between the two clocks where one passes the
  chain. It does not replay the repair, so a chain that served two paths
  of different kinds is counted once.
- The gate-share figures come from the RTL simulation of the workload
  run, and the power figures from the sign-off's activity of the same
  run. Both rest on the SRAMs' placeholder views for the macro share and
  are estimates.
