First routed run
================

Run r1 took the netlist of commit e25e465 (RTL with no local changes)
through the new clock tree, global routing, detailed routing and the GDS.
It decided two things: the frame-buffer banks may not abut, and the flow
has to time the shift mode itself.

Abutting banks
--------------

The first detailed route of the placed design left nine markers, all of
them M4 metal spacing at the joint between two stacked frame-buffer banks.
The first lay between the wire of net ``_013044_``, which reaches
``rd_out[0]`` of bank 1, and bank 0 below it, in the box (17.776, 83.040)
to (17.800, 83.088) um. A bank's lowest pin, ``rd_out[0]``, lies 0.048 um above its lower edge, so
the wire that reaches it comes within the spacing rule of the obstruction
of the bank below. Only the banks with a bank below them were hit (three
per column). The floorplan now stands the banks of a column 0.54 um (two
rows) apart. The tap halo of 0.54 um removes the rows in that gap, so no
cell lands between two banks. The router then left no marker.

Shift mode
----------

The flow repaired hold in ``func`` only, with ``scan_en`` freed for the
chains. ``signoff run --only slack,electrical`` on r1 then failed in
``shift`` and on the ports:

::

   fail removal/shift/SS: -0.073161 ns (at least 0), rst_core_n to u_core_reset_sync.rsync_stage1_q$_DFF_PN0_/RESETN; 6 of 6 endpoints miss
   fail hold/shift/FF: -0.039318 ns (at least 0), u_capture.u_ingress.first_flag_q$_SDFF_PP0_/QN to u_capture.u_fifo.u_status_sync.sync_stage1_q[0]$_DFF_P_/D; 56 of 24964 endpoints miss
   fail port_buffers: 84 ports meet logic with no buffer or pad between: cap_valid, cfg_araddr[10], cfg_araddr[11], cfg_araddr[2], cfg_araddr[3] and 79 more
   figures: period_ns=0.94118 setup_slack_ns=0.040708 hold_slack_ns=-0.073161

In ``shift`` the three clocks come from one tester clock and have no
exceptions between them, so the crossings into and out of ``clk_cap``
and the reset inputs have hold and removal checks that ``func`` does not
have. ``clk_cap`` arrives about 65 ps before ``clk_core``, which the
synchronizers' first stages see as hold misses. The fix was to give the
stages from the clock tree on both modes at both corners (``func`` and
``shift``, SS and FF, four scenes), so that every repair sees the shift
paths. The ports got a buffer each (``buffer_ports``) ahead of the tree.

Figures
-------

Timing from the flow is on its own extraction. Sign-off figures are from
``--only slack,electrical``, every mode and corner.

.. list-table::
   :header-rows: 1

   * - figure
     - r1
   * - router markers
     - 9 with abutting banks, 0 with the gap
   * - global route overflow
     - 0
   * - setup WNS, func, SS (flow)
     - +31.7 ps
   * - hold WNS, func, FF (flow)
     - +2.2 ps
   * - setup, sign-off
     - +40.7 ps
   * - hold, sign-off
     - -73.2 ps (removal, shift, SS), 56 hold misses in shift at FF
   * - area, cells and macros
     - 21,077 um2
   * - utilization
     - 51.6%

Nothing beyond slack and electrical was run on r1.
