Runs
====

Each row is a layout run of the full RTL. Timing is setup and hold at SS
with ideal clocks, 5% derates (10% on the macros) and 30/8 ps of
uncertainty, in ``func``. Figures through the SRAMs rest on their
typical-only views and are estimates. Overflow is from global routing of
the placed design, and no run has been routed in detail yet, so there is
no DRC count. The commit is the one checked out when the run was made. The
runs p1, p2 and p4 took parts of the RTL from the working tree before they
were committed (p4 a newer ``acq_carrier.sv``), and all of them used the
flow files of the working tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - placed area (um2)
     - commit
     - date
   * - p1, trial core 142 x 227 um
     - detailed placement
     - -30.6
     - -331.7
     - -7.7
     - not run
     - not run
     - 21,242 (66%)
     - fd023a7
     - 2026-12-20
   * - p2, core 159.8 x 255.7 um
     - detailed placement
     - -4.5
     - -8.9
     - -7.9
     - not run
     - not run
     - 21,261 (52%)
     - 34c9c10
     - 2026-12-20
   * - p3, core 159.8 x 255.7 um
     - detailed placement
     - -5.7
     - -15.2
     - -7.7
     - 8 tracks on M6
     - not run
     - 21,250 (52%)
     - d3d70af
     - 2026-12-20
   * - p4, core 159.8 x 255.7 um
     - detailed placement
     - 0.0
     - 0.0
     - -7.7
     - not run
     - not run
     - 21,396 (52%)
     - d3d70af
     - 2026-12-20

Records
-------

- ``grid_m7.rst``: M7 straps join the M6 straps to the M8 mesh.
- ``early_constraints.rst``: derates, exception reasons and ``scan_in``
  delays for the early sign-off checks.
- ``core_resize.rst``: the core sized from the full netlist.
- ``channel_congestion.rst``: no blockage at the frame-buffer channel.
- ``placed_timing.rst``: worst setup path of each unit after placement.

``placed.png`` shows the placed layout of run p4, with the supply straps
hidden.
