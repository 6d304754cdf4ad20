Sign-off of run r4
==================

``make signoff RECORD=1`` rebuilt nothing (every stage was up to date from
run r4, commit e25e465 with no local RTL changes), ran the whole sign-off
in both modes at SS, TT and FF in 31 minutes, and then the project's own
measurements. It wrote the first rows of ``runs/signoff.csv``.

Verdict
-------

::

   PASS  structure    7 of 7 items passed, 113 s
           note: unread inputs that are listed: 13
   PASS  bench        17 of 17 items passed, 239 s
   PASS  equiv        6 of 6 items passed, 415 s
   PASS  lvs          7 of 7 items passed, 893 s
   PASS  electrical   13 of 13 items passed, 1029 s
   PASS  slack        45 of 45 items passed, 1039 s
           note: paths that touch fakeram7_128x64, fakeram7_256x32, fakeram_256x64 and 1 more are estimates: the timing views are typical only
   PASS  gatesim      24 of 24 items passed, 1317 s
   PASS  power        5 of 5 items passed, 1396 s
   PASS  drc          3 of 3 items passed, 1714 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_128x64, fakeram7_256x32, fakeram_256x64, fakeregfile_64x64
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1816 s
   PASS  clocks       22 of 22 items passed, 1823 s
   PASS  routing      6 of 6 items passed, 1881 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=6180 synth_cells=67790 die_area_um2=41772 core_area_um2=40869 cell_area_um2=11257 wire_length_um=4.3221e+05 power_mw=121.84 period_ns=0.94118 setup_slack_ns=0.038829 hold_slack_ns=0.007559 timed_endpoints=50280 exceptions=13 excepted_endpoints=116 max_delays_ns=1.341
   SIGNOFF PASS acq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that writes the record. The
next ``make signoff`` compares with it, once the file is committed. The
rule deck ran on a fifth of the die's windows, as it does for a die of this
size, and the fakerams have no layout in the kit, so the deck and LVS take
them as their LEF pins.

Timing
------

The worst path of each kind, from the sign-off's ``timing/MODE/CORNER``:

::

   setup/func/SS      0.038829 ns, u_resamp.g_farrow[0].s4_mu[3]$_DFFE_PP_/QN to u_resamp.g_farrow[0].s5_h[13]$_DFFE_PP_/D
   setup/func/FF      0.33306 ns, res_ready to u_result.out_data_q[14]$_DFFE_PP_/D
   hold/func/SS       0.021719 ns, u_carrier.u_eq.delay_im_q[0][1]$_SDFF_PP0_/QN to u_sof_corr.delay_pos[12][6]$_DFFE_PP_/SI
   hold/func/FF       0.007559 ns, u_pls_dec.hadamard_q[17][5]$_DFFE_PP_/QN to u_pls_dec.hadamard_q[5][5]$_DFFE_PP_/SI
   removal/shift/FF   0.012443 ns, rst_cfg_n to u_cfg_reset_sync.rsync_stage2_q$_DFF_PN0_/RESETN
   hold/shift/SS      0.01667 ns, scan_in[15] to u_sym_store.ram_write_data_q[1][25]$_DFF_P_/SI
   port_skew/func/SS/clk_core 0.007078 ns (at most 0.047059), u_result.out_data_q[38]$_DFFE_PP_/CLK at 0.2419, mean 0.2348
   ir drop/VDD        2.1354 % (at most 3), 14.9 mV at u_capture.u_fifo_ram.u_macro (20.38, 15.024)

Setup at SS has 38.8 ps to spare, against 27.0 ps in the flow's own
extraction, so the flow reads setup about 12 ps pessimistic. Hold has
7.6 ps at FF, where the flow read 7.0 ps. The worst hold paths run along
the scan chains into SI pins, which the flow's shift scenes repaired with a
margin of 8 ps.

Project measurements
--------------------

::

   utilization 51.7% (cells 11415 um2, macros 9724 um2, core 40869 um2), target 52 +- 1
   hold buffers 2209, 185.7 um2 of 11414.8 um2 standard cells: 1.63%, under 10
   SLVT cells 7321 of 73293: 10.0%, at most 28
   clk_core insertion delay (ps)                270.7, at most 350             ok
   clk_core unscheduled skew (ps)               57.8 over 11365 sinks          ok
   clk_core frame_buffer offset (ps)            -58.4 for -60, spread 9.9      ok
   clk_cfg insertion delay (ps)                 243.2, at most 350             ok
   clk_cap insertion delay (ps)                 189.5, at most 350             ok

These lines are at SS. The figures at FF are in ``doc/clocking.rst``.

After this run the layout tool's own commands and options moved behind
the hooks in ``tools/layout_hooks.tcl``. The flow rebuilt from synthesis
gave a ``final.def`` identical to that of r4 (the same SHA-256), so this
sign-off stands for the files as they are.

Nothing failed. Not checked here: the scan shift and four-state reset
simulations, which run in CI, and the hand-off views (LEF, Liberty), which
``make handoff`` writes after this run (see ``handoff.rst``).
