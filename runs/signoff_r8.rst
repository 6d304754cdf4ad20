Sign-off of run r8
==================

Run r8 is the layout of the RTL of commit ffb726d, which fixes the third
review's faults (DR-20 to DR-24) and the carrier loop's slips (DR-25 to
DR-27, DR-32). ``make signoff RECORD=1`` at commit 7137544 found every
stage up to date from run r7 (the same RTL and flow), built the hand-off
views, ran the whole sign-off in both modes at SS, TT and FF in 21
minutes, and then the project's own measurements and checks. It renewed
``runs/signoff.csv``.

Verdict
-------

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  bench        17 of 17 items passed, 178 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  equiv        6 of 6 items passed, 213 s
   PASS  lvs          7 of 7 items passed, 515 s
   PASS  slack        45 of 45 items passed, 626 s
   PASS  gatesim      24 of 24 items passed, 884 s
   PASS  mutants      2 of 2 items passed, 934 s
           note: survivor 108 (control): rtl/acq_resamp.sv:274: the value after 'if (s5_rounded > 18'sd2047) begin' stuck at 0, in the logic of u_resamp.s6_value
           note: survivor 111 (control): rtl/acq_seq.sv:625: the case match for 'if (pls_done) begin' stuck at 0, in the logic of u_seq.freq_q
   PASS  drc          3 of 3 items passed, 1062 s
           note: the deck ran on 89 of the die's 442 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 1277 s
   PASS  faults       7 of 7 items passed, 61 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_pass_cycles=6180 synth_cells=69127 die_area_um2=41772 core_area_um2=40869 cell_area_um2=11490 wire_length_um=4.4026e+05 power_mw=122.17 period_ns=0.94118 setup_slack_ns=0.037202 hold_slack_ns=0.007568 timed_endpoints=51292 exceptions=13 excepted_endpoints=116 max_delays_ns=1.341
   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, record

The faults check planted the seven faults of ``signoff/acq.toml`` in the
project's own checks, and each was caught. The two surviving mutants are
listed in the README: the resampler's saturation cannot be reached from
8-bit samples, and the decoder's refined frequency, which survivor 111
drops, reaches no port by a reading of the RTL and the model (DR-33).

Timing
------

The worst path of each kind, from the sign-off's report:

::

   setup/func/SS      0.037202 ns, u_resamp.s6_value[3][0]$_DFFE_PP_/QN to u_resamp.s7_contrast[12]$_DFFE_PP_/D
   setup/func/FF      0.32692 ns, res_ready to u_result.out_data_q[68]$_DFFE_PP_/D
   hold/func/SS       0.026222 ns, u_carrier.block_re_q[3]$_DFFE_PP_/QN to u_carrier.block_re_q[2]$_DFFE_PP_/SI
   hold/func/FF       0.007568 ns, cfg_wdata[20] to u_cfg.w_data_q[20]$_DFFE_PP_/D
   removal/shift/FF   0.014965 ns, rst_cap_n to u_capture.u_cap_reset_sync.rsync_stage1_q$_DFF_PN0_/RESETN
   setup/shift/SS     2.6105 ns, res_ready to u_result.out_data_q[68]$_DFFE_PP_/D
   ir drop/VDD        2.1367 % (at most 3), 15 mV at u_capture.u_fifo_ram.u_macro (20.38, 15.024)
   ir drop/VSS        1.912 % (at most 3), 13.4 mV at u_capture.u_fifo_ram.u_macro (20.38, 15.024)

The flow's own extraction read setup at +27.4 ps and hold at +8.0 ps
before the ECO stage, which found nothing failing and changed nothing.

Violations by class
-------------------

No class failed at sign-off in runs r7 and r8. The one miss after the RTL
changes was an own measurement, the skew of ``clk_core`` (see
``r5_macro_hangs.rst``). Figures of r5 and r6 are from the flow's own
extraction, and those of r8 from the sign-off command.

.. list-table::
   :header-rows: 1

   * - class
     - r5
     - r6
     - r8
     - cause and fix
   * - setup, worst (ps)
     - +30.4
     - +25.4
     - +37.2
     - met throughout
   * - hold, worst (ps)
     - +8.1
     - +4.8
     - +7.6
     - met throughout
   * - slew and capacitance
     - 0
     - 0
     - 0
     - none
   * - router markers, deck markers judged
     - 0, not run
     - 0, not run
     - 0, 0
     - none
   * - crossings
     - not run
     - not run
     - 7 of 7
     - none
   * - ``clk_core`` skew at SS (ps)
     - 84.7
     - 30.7
     - 44.2
     - macro hangs with no tree net near enough, fixed by delay buffers
       and larger hang buffers

Project measurements
--------------------

::

   utilization 52.3% (cells 11648 um2, macros 9724 um2, core 40869 um2), target 52 +- 1
   hold buffers 2606, 220.1 um2 of 11648.1 um2 standard cells: 1.89%, under 10
   SLVT cells 6440 of 74958: 8.6%, at most 28
   clk_core insertion delay (ps)                274.3, at most 350             ok
   clk_core unscheduled skew (ps)               44.2 over 11618 sinks          ok
   clk_core frame_buffer offset (ps)            -67.4 for -60, spread 9.2      ok
   clk_cfg insertion delay (ps)                 249.8, at most 350             ok
   clk_cap insertion delay (ps)                 157.2, at most 350             ok
   phase loop setup (ps)                    36.9, 545 cells                              ok
   tap update return setup (ps)             39.1, 1303 cells                             ok
   floorplan check: 0 misses
   xcheck: unknown output samples 0, sequence misses 0
   scan-sim: simulation 1492 ms, exit 0

These lines are at SS. The figures at FF and the loop table are in
``doc/clocking.rst``. The scan shift simulation ran on the routed netlist.

Rule deck draws
---------------

The deck samples 89 of the die's 442 windows in a run. On the same GDS it
was run twice more, each draw in its own folder:

.. list-table::
   :header-rows: 1

   * - run
     - windows
     - verdict
     - markers in rules that stock blocks break too
   * - sign-off of r8 (default draw)
     - 89 of 442
     - pass, 0 violations
     - 42,653 in 15 rules
   * - ``--only drc --seed 2``
     - 89 of 442
     - pass, 0 violations
     - 41,234 in 15 rules
   * - ``--only drc --seed 3``
     - 89 of 442
     - pass, 0 violations
     - 43,476 in 16 rules

The command does not print which windows it drew, so the overlap of the
three draws is not known. The release layout has been checked on at least
89 and at most 267 of its 442 windows.

Release check
-------------

The release check of release 1.0 ran from a clean clone of commit d9f70e3
in its own folder, with an empty build folder and the lock copy beside
it. ``make signoff`` rebuilt every stage from synthesis to GDS. Its
``final.def`` had the same SHA-256 as that of run r8, the hand-off views
were byte for byte the committed ones, and it ended in 29 min 6 s:

::

   PASS  rebuilt      4 of 4 items passed
   PASS  faults       7 of 7 items passed, 39 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
   floorplan check: 0 misses
   loop slack: every group timed and met
   scan-sim: simulation 1371 ms, exit 0

The project's measurements gave the same figures as run r8.
``signoff run signoff/acq.toml --release`` on the same build then ran the
release bars in 22 min 41 s and ended in ``SIGNOFF PASS acq: 31 passed;
not applicable: frozen, antenna, levels``, with no pending item.
