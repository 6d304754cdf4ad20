Timing loop start: runs r9, e2, g5, c2, l4 and w2
=================================================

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
none of them fell out of use), release 1.2 as g5, 1.3 as c2, 1.4 as l4 and
1.5 as w2.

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

``make signoff`` was split into two chains run side by side at d37fb39,
and that did not fit in memory: the sign-offs of ``acq``, ``acq_eco`` and
``acq_1200`` were killed by the system. What ran to the end:

.. list-table::
   :header-rows: 1

   * - run
     - sign-off
     - result
   * - l4 (release 1.4)
     - ``make GRADE=lp signoff``
     - SIGNOFF PASS acq_lp, 31 passed
   * - w2 (release 1.5)
     - ``make GRADE=wide signoff``
     - SIGNOFF PASS acq_wide, 31 passed
   * - c2 (release 1.3)
     - ``make GRADE=compact signoff``
     - electrical failed, 11 of 13 items: slew at SS in both modes on 9
       of the ``scan_out_gate`` cells' ``B`` pins, worst 0.348 ns against
       0.32 ns. Their ``B`` is the ``scan_mode`` net, one input buffer
       driving the 16 gates beside the ``scan_out`` pins. The flow's own
       extraction saw no slew over the limit, so the ECO stage changed
       nothing.
   * - r9, e2, g5
     - killed by the system (memory)
     - not judged

The figures of the README's table are still those of runs r8, e1, g4, c1,
l3 and w1, which were made before the mend.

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
