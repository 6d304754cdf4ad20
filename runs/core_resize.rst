Core sized from the full netlist
================================

The first synthesis of the complete RTL came out well above the planning
figure. It has 70,876 cells and 10,009 um2 of standard cells, against about
50,000 cells and 7,000 um2 in the plan. Placed in the trial core of
142.02 x 226.80 um (run p1), the design reached 66% utilization, and the placed
timing at SS missed by 30.6 ps.

::

   trial core, after detailed placement
   wns max -30.6
   tns max -331.7
   Design area 21242 um^2 66% utilization.
   u_carrier  -30.6  u_carrier.u_eq.delay_im_q[2][9]$_DFF_P_/QN -> u_carrier.u_eq.filter_re_high_q[2][21]$_DFF_P_/D

We sized the core again by the specification's rule, with the placed cell
area (11,518 um2, which already holds the scan flops, taps and the first
buffers) and the 9,724 um2 of macros at 52%. That gives 40,850 um2, or
159.84 x 255.69 um at 1.6:1 (2,960 sites by 947 rows). The macros keep their
places relative to the south-west corner, so the array, the channel and the
FIFO are unchanged, and the extra rows go above the array and to the east.

.. list-table::
   :header-rows: 1

   * - core (um)
     - utilization
     - WNS (ps)
     - TNS (ps)
     - placed area (um2)
   * - 142.02 x 226.80 (p1)
     - 66%
     - -30.6
     - -331.7
     - 21,242
   * - 159.84 x 255.69 (p2)
     - 52%
     - -4.5
     - -8.9
     - 21,261

The clock tree, hold buffers and timing repair will add area, so the first
routed run will set the final outline. Both runs used ideal clocks at SS
with 5% derates, 10% on the macros and 30 ps of setup uncertainty, and the
figures through the SRAMs are estimates, because the macros have only
typical views.
