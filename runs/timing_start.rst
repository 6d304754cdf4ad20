Timing loop start: runs r9, e2, g5, c2, c3, l4 and w2
=====================================================

Cause
-----

The resampler started every pass with the interpolator's time at
``4 * 2^16`` and the loop integrator cleared. Where the window's first
sample lay half a symbol from the symbol instants, the Gardner detector
started on its unstable zero, where its mean error is 0, and at high Es/N0
the loop stayed there for 1,100 to 2,500 symbols. Headers in that span
were sampled on the zero crossings. In the reference model at 27 dB (8PSK
2/3, header 300 to 1,500 symbols in, 40 draws) such windows gave 22
``ok``, 11 ``no_sof`` and 7 ``bad_header`` before the mend. No case in
``tests/cases`` started farther than a quarter symbol from the instants.

Mend
----

Commit ed83e7e opens the loop for the first 80 symbols of a pass and
takes a step of one and a half symbols at symbol 60 when the rate
metric's contrast over the first 64 symbols is negative (search section,
Start step). The RTL, the search section and the reference model change
together, bit for bit, and every case's ``exact.hex`` was regenerated;
``stream.hex`` and ``expect.hex`` are unchanged. The low-power patch was
rebased onto the new resampler without other change. With the start step
the model gives 40 ``ok`` of 40 at each of the start phases 0, 0.25, 0.5
and 0.75 (``python3 -m model.timing_start --part phases``).

Commit f64ed72 adds the cases ``tests/cases/half_symbol/two`` and
``four``, windows that start half a symbol from the instants at 2.0 and
4.0 samples a symbol, with headers early in the window among them. ``make
phase-cases`` runs them through the locked bench's workload test on the
RTL of releases 1.0, 1.1, 1.4 and 1.5, and ``make phase-cases-bad`` applies
the reverse of the mend, where ``two`` ends ``bad_header`` and ``four``
``no_sof``, so the test fails before the mend.

Layout
------

Every release was laid out again from synthesis with the flow files of
commit ad794eb: release 1.0 as run r9, release 1.1 as the functional
ECO e2 on r9's routed database (the same ECO scripts and patch as run e1;
none of them fell out of use), release 1.2 as g5, 1.3 as c2 and then c3
(below), 1.4 as l4 and 1.5 as w2.

Release 1.0's first layout took its pins from the pin placer, and every
later release took release 1.1's abstract as its pin source. A new run of
release 1.0 on the changed netlist moved those pins. The pins of release
1.1's abstract (run e1) are now kept in ``handoff/slot_pins.lef``, written
by ``scripts/lef_pins.py`` without the obstructions, and every build reads
its pins from there. The new abstracts' pins equal run e1's.

Release 1.1's frozen-exception table (``signoff/acq_eco_except.toml``)
names cells of release 1.0's routed layout, so it was regenerated from run
r9 (``make eco-except``); the ECO plan refuses a table that differs from
its own.

CI at ed83e7e failed in the wide-word build's spare check, which read the
layout of global placement: one movable cell overlapped the fixed spare
``spare_c06_r04_dff``. Global placement leaves cells off the site grid
until legalization, so the CI spare checks of releases 1.4 and 1.5 now read
detailed placement (commit 17365b8), where the layout is legal and the
check passes.

Results
-------

``make signoff`` was first split into two chains run side by side at
d37fb39, and that did not fit in memory: the sign-offs of ``acq``,
``acq_eco`` and ``acq_1200`` were killed by the system. Of the rest,
``acq_lp`` (l4) and ``acq_wide`` (w2) passed, and ``acq_compact`` (c2)
failed electrical: slew at SS in both modes on 9 of the ``scan_out_gate``
cells' ``B`` pins, worst 0.348 ns against 0.32 ns. Their ``B`` is the
``scan_mode`` net, which one input buffer drove to all 16 gates along the
core's edges. The flow's extraction read at most 0.146 ns on that net, so
the ECO stage changed nothing. The sign-off's electrical check alone on the
other runs read 0.274 ns worst (r9 and e2) and 0.232 ns (g5).

Commit 4cb90f0 lets a grade buffer ``scan_mode`` in groups of neighbouring
output gates (``scan_mode_groups`` in ``flow/scan_stitch.tcl``), and the
compact grade takes four groups, each behind a ``BUFx4``. Run c3 is the
compact derivative laid out again with it; its electrical check passed with
0.210 ns worst. The other grades set no groups, and their layouts rebuilt
to the same ``final.def`` as before.

``make signoff RECORD=1`` at 4cb90f0 then ran the six sign-offs one after
another in 2 h 10 min and renewed ``runs/signoff.csv``:

::

   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF FAIL acq_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record
   SIGNOFF PASS acq_1200: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_compact: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_lp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_wide: 31 passed; not applicable: antenna, levels, record

Two own cases failed in that chain. The fault ``eco_exception_dropped``
patches ``signoff/acq_eco_except.toml``, which was regenerated from run r9,
and its patch no longer applied. Commit 8306077 renews it, and ``make
eco-signoff RECORD=1`` ran again (below). ``make lp-cross-clock-bad`` and
``make wide-cross-clock-bad`` timed the compact derivative's layout as
their failing input, because run c1 had 15.7 ps of hold from ``clk_cfg``
to ``clk_core``, under the 20 ps floor. Run c3 has 21.8 ps, so the case
passed. Commit d80d3d2 times the build's own layout with the ``clk_core``
pin 30 ps late instead, which the report refuses (16.2 ps on l4, 13.2 ps on
w2), and ``make lp-signoff`` and ``make wide-signoff`` ran again (below).
Every other own check and failing case in the chain passed.

The three targets ran again, one after another, and ended

::

   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_lp: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS acq_wide: 32 passed; not applicable: antenna, levels

with exit 0 each (``make eco-signoff RECORD=1`` at 8306077 in 19 min,
``make lp-signoff`` and ``make wide-signoff`` at d80d3d2 in 21 and 24 min,
their record checks matching the renewed ``runs/signoff.csv``).

``signoff run signoff/acq_eco.toml --release`` on run e2 then ended in 19
min with

::

   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels

No ``--release`` run was made for the other five builds, and no
clean-clone run of the whole ``make signoff``.

.. list-table:: Sign-off before and after the mend, worst slack (ps)
   :header-rows: 1

   * - release
     - run before
     - setup SS
     - hold FF
     - run after
     - setup SS
     - hold FF
   * - 1.0
     - r8
     - +37.2
     - +7.6
     - r9
     - +27.1
     - +5.1
   * - 1.1
     - e1
     - +37.2
     - +8.2
     - e2
     - +36.4
     - +7.7
   * - 1.2
     - g4
     - +33.9
     - +8.3
     - g5
     - +29.2
     - +4.1
   * - 1.3
     - c1
     - +34.4
     - +6.4
     - c3
     - +41.2
     - +7.5
   * - 1.4
     - l3
     - +39.1
     - +8.0
     - l4
     - +36.5
     - +6.3
   * - 1.5
     - w1
     - +37.3
     - +7.8
     - w2
     - +33.2
     - +6.5

Run r9's worst setup path runs inside the equalizer
(``u_carrier.u_eq.update_im_low_q`` to ``delta_im_q``), and g5's into the
decoder's ``best_freq_q``, which takes 27 late groups in g5 against 2 in g4.
The pass length stays at 6,180 cycles in every sign-off's bench
(``bench_pass_cycles``). The mend adds no pass, so an acquisition with eight
candidates and four carrier passes is still 14 passes, about 87,000 cycles
after the capture; that figure is the pass count times the pass length,
not a simulation of its own.

The ECO of release 1.1 on run r9 used the same scripts and patch as run e1,
and all of them are still used. It added 653 cells (585 of the plan, 68 of
the repair, against at most 1,108), removed 338 and resized 8, moved none
and rerouted 1,789 nets (sign-off, frozen). Its abstract differs from
release 1.0's in 4,334 obstruction lines and in nothing else (``make
eco-handoff``), the miss kept in ``signoff/pending``.

What is open
------------

- The decoder's coarse error for a header at symbol 140 grew: 4 of 3,558
  model draws at 9 dB lay beyond the seven trials' reach of 0.0273 (largest
  0.0357), where none did before the open start; the loop is closed for
  only 60 symbols before such a header (``python3 -m model.search --sweep
  4000 --header 140`` at bb4e21b).
- At 8 dB the start step takes the wrong side in 14 of 800 windows that
  start on the instants and 8 of 800 that start half a symbol off, and the
  loop then settles only after 930 to 2,590 symbols (search section, Start
  step).
