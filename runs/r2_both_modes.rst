Both modes in the flow
======================

Run r2 took the same netlist as r1 (commit e25e465, RTL with no local
changes) with two changes to the flow. The stages from the clock tree on
now time four scenes, ``func`` and ``shift`` at SS and at FF, and every
repair works on all of them. The clock tree stage first puts a buffer on
every port that switches.

The shift scenes gave the hold repair the crossings between the three
tester-driven clocks and the reset inputs, which ``func`` leaves out by its
exceptions. The repair added 2,294 hold buffers in all, against 1,880 in
r1, and they are 1.7% of the standard-cell area. The router again left no
marker.

Sign-off
--------

The whole ``make signoff`` ran on r2 in 29 minutes. Its verdict was:

::

   FAIL  structure    5 of 6 items passed, 78 s
           fail unread_input: 13 unread inputs not listed under [[allow]] what = "unread_input": cfg_araddr[0], cfg_araddr[1], cfg_awaddr[0], cfg_awaddr[1], cfg_wdata[24] and 8 more
   PASS  slack        45 of 45 items passed, 839 s
   PASS  drc          3 of 3 items passed, 1472 s
   PASS  lvs          7 of 7 items passed, 758 s
   PASS  ir           2 of 2 items passed, 1634 s
   PASS  routing      6 of 6 items passed, 1712 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for acq: run once with --record, and commit it
   figures: ... setup_slack_ns=0.037441 hold_slack_ns=0.00793 ...
   SIGNOFF FAIL acq (not signed off): 27 passed; failed: structure, record; not applicable: frozen, antenna, rebuilt, levels, faults

The 13 unread inputs are the address bits 1 and 0 of both AXI address
ports, which the interface ignores, and the top byte of ``cfg_wdata`` with
its strobe, which only reserved bits would take. They are now listed under
``[[allow]]`` with those reasons. The record check wants a first row in
``runs/signoff.csv``, which ``make signoff RECORD=1`` writes.

The worst paths at sign-off, from ``timing/MODE/CORNER``:

::

   setup/func/SS     0.037441 ns, u_resamp.s7_mid_i[1]$_DFFE_PP_/QN to u_resamp.s8_error[14]$_DFFE_PP_/D
   hold/func/FF      0.00793 ns, u_resamp.g_farrow[2].s5_h[10]$_DFFE_PP_/QN to u_resamp.g_farrow[0].s5_h[15]$_DFFE_PP_/SI
   removal/shift/SS  0.031247 ns, rst_cfg_n to u_cfg_reset_sync.rsync_stage1_q$_DFF_PN0_/RESETN
   removal/shift/FF  0.011982 ns, rst_cfg_n to u_cfg_reset_sync.rsync_stage1_q$_DFF_PN0_/RESETN
   ir drop/VDD       2.1353 % (at most 3), 14.9 mV at u_capture.u_fifo_ram.u_macro (20.38, 15.024)

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r1
     - r2
   * - setup, sign-off (ps)
     - +40.7
     - +37.4
   * - hold, sign-off (ps)
     - -73.2 (removal in shift)
     - +7.9
   * - hold misses in shift at FF
     - 56
     - 0
   * - ports without a buffer
     - 84
     - 0
   * - hold buffers, share of cell area
     - 1,880, 1.4%
     - 2,294, 1.7%
   * - utilization
     - 51.6%
     - 51.7%

The frame-buffer group led by 62.4 ps at SS in r2, 2.4 ps more than the
60 ps that the clock tree stage intended, because the stage aims with the
placement estimate. Run r3 aims 10 ps inside the lead instead of 5.
