Start offset: runs r10, e3, g6, c4, l5 and w3
=============================================

Cause
-----

The start step of commit ed83e7e opened the timing loop for the first 80
symbols of every pass and grew step 76 by half a symbol when the contrast
of the first 64 symbols was negative. That left two faults.

- Symbols 0 to 75 of a window half a symbol off were still interpolated
  on the transitions, so a header within them was missed. With the header
  20 to 65 symbols in at 25 to 27 dB, 107 of 400 model draws were ``ok``
  against 388 of the same draws on the symbol instants.
- The header pass's loop was closed for only 20 to 70 symbols before a
  header 100 to 150 symbols in. At 9 dB its coarse frequency error grew,
  and with every header at symbol 140 four of 3,558 draws lay beyond the
  seven decoder trials (0.0357 at most), where a wrong MODCOD is reported
  with ``ok``. Before the step none had, with 0.0246 at most.

Mend
----

Commit b35063e keeps the rate passes as they were, step included, and
adds a start offset to each of them: the on-time point of symbol 512,
carried back to symbol 0 at the candidate rate and taken modulo the rate
(search section, Start step and start offset). The sequencer keeps the
offset of the winning rate pass with its metric. The header pass and the
carrier passes start that far after sample 4, with the loop closed from
their second symbol. No pass is added, and the rate passes and their
metrics are unchanged bit for bit. The RTL, the search section and the
reference model change together, and every ``exact.hex`` was regenerated;
``stream.hex`` and ``expect.hex`` of the locked cases are unchanged.

Commit 1231ccf gates the offset register's wrap with ``running_q``. Before
it, release 1.4's gate rule saw the register load between passes with the
unit's clock shut, because its test compared values that no pass had set,
and all 12 runs of the sign-off bench stopped at 17 ns. The change is bit
for bit the same for the model.

Figures of the reference model
------------------------------

``python3 -m model.timing_start --part early_header`` at b35063e, and the
same part on the models of ed83e7e~1 (before the step) and ae3d41f (the
step in every pass and no offset), on the draws that the search section
describes:

.. list-table::
   :header-rows: 1

   * - draws
     - before the step
     - step in every pass
     - start offset
   * - start phase 0, header 20 to 65 symbols in, 400 draws at 25 to 27 dB
     - 386 ``ok``, 14 ``short_window``
     - 388 ``ok``, 12 ``short_window``
     - 388 ``ok``, 12 ``short_window``
   * - start phase 0.5, the same draws
     - 67 ``ok``, 28 ``short_window``, 305 ``bad_header`` or ``no_sof``
     - 107 ``ok``, 28 ``short_window``, 265 ``bad_header`` or ``no_sof``
     - 385 ``ok``, 15 ``short_window``
   * - 9 dB, header 100 to 150 symbols in, start phase within a quarter
       symbol, 3,200 draws
     - 2,922 ``ok``, 1 ``ok`` with a wrong MODCOD, 124 ``short_window``,
       153 ``bad_header`` or ``no_sof``
     - 2,856 ``ok``, 3 ``ok`` with a wrong MODCOD, 130 ``short_window``,
       211 ``bad_header`` or ``no_sof``
     - 2,948 ``ok``, none with a wrong MODCOD, 124 ``short_window``,
       128 ``bad_header`` or ``no_sof``

``python3 -m model.search --sweep 4000 --header 140``:

.. list-table::
   :header-rows: 1

   * - resampler
     - true headers
     - coarse error rms / max
     - beyond seven trials
   * - before the step (model of ed83e7e~1)
     - 3,711
     - 0.0061 / 0.0246
     - 0
   * - step in every pass (model of bb4e21b)
     - 3,558
     - 0.0068 / 0.0357
     - 4
   * - start offset (run at b35063e)
     - 3,719
     - 0.0052 / 0.0240
     - 0

With the header 100 to 140 symbols in at 27 dB, no draw of 80 chose the
wrong turn (12 of 80 with the step). The fresh workload draws at 14 dB
end with 3 of 60 wrong turns, one more than with the step (``make
model-fresh``).

Tests
-----

``tests/cases/half_symbol/early`` holds two headers 50 and 40 symbols into
a window half a symbol off, and ``nine`` two 9 dB draws with the header
146 and 124 symbols in. ``make phase-cases`` runs the four folders on
releases 1.0, 1.1, 1.4 and 1.5 (16 of 16 ``BENCH PASS``). ``make
phase-cases-bad`` takes release 1.0 back to the resampler before the step
and must fail ``two``, ``four`` and ``early``; ``make
phase-cases-step-bad`` takes it back to the step and must fail ``early``
(``status 2, expected 0``) and ``nine`` (``modcod 17, expected 19``).
Both are in CI.

Layouts
-------

Every release was laid out again with the flow files of ae3d41f. Release
1.1's ECO runs on r10 with the same scripts and patch, and its frozen
exception list was written again from r10 (``make eco-except``). The
routed figures of the flow's own extraction, before its ECO stage, which
found nothing to repair in any of them:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at FF (ps)
     - design area (um2)
   * - r10
     - +27.2
     - +6.5
     - 21,453 (52%)
   * - e3
     - +27.2
     - +9.0
     - ECO on r10
   * - g6
     - +21.8
     - +8.1
     - 21,575 (53%)
   * - c4
     - +28.1
     - +8.8
     - 21,520 (60%)
   * - l5
     - +34.4
     - +8.1
     - 21,658 (53%)
   * - w3
     - +22.9
     - +7.8
     - 21,879 (54%)

Release 1.1's abstract differs from release 1.0's in 3,944 obstruction
lines (4,334 for e2 against r9), and every line outside the obstructions
is equal (``signoff/pending``).

Sign-off
--------

``make signoff RECORD=1`` at 221af19 ran from the working tree, serially,
from 02:56 to 05:21 on 2026-12-23, with every stage up to date from the
builds above. Each release rebuilt to its committed hash
(``runs/release_1.N.sha256``), and the chain ended with ``rc=0``, so the
project's own checks and their failing cases passed in every build too:

::

   SIGNOFF PASS acq: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS acq_eco: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_1200: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_compact: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_lp: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS acq_wide: 31 passed; not applicable: antenna, levels, record

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold, worst (ps)
     - power (mW)
     - IR drop (%)
   * - r10
     - +35.3
     - +7.3
     - 122.4
     - 2.14
   * - e3
     - +35.3
     - +8.3
     - 122.4
     - 2.14
   * - g6
     - +28.8
     - +8.2
     - 138.2
     - 2.32
   * - c4
     - +32.2
     - +6.4
     - 122.7
     - 2.48
   * - l5
     - +40.6
     - +8.0
     - 64.8
     - 1.56
   * - w3
     - +34.1
     - +5.5
     - 64.1
     - 1.23

Power and IR drop rest on the SRAMs' typical-only views and are
estimates. The pass length is 6,180 cycles in every bench. The runs
written to ``runs/signoff.csv`` are these.

The mutant draws changed with the RTL. Mutant 2 of every build's draw,
bit 8 of the carrier unit's first header half's imaginary sum held at 0,
survives the locked cases (29 of 30 caught in acq, acq_eco, acq_1200 and
acq_compact, 27 of 30 in acq_lp and acq_wide, whose other two survivors,
19 and 32 in acq_lp and 19 and 31 in acq_wide, change only a gate enable
as before). The case ``half_symbol/early`` catches it on
its exact frequency (``make phase-cases-mutant-bad``, in CI). Survivors
108 and 111 of the control draw are as before.

The cross-clock failing cases still fail on the new layouts: with
``clk_core`` 30 ps late the hold from ``clk_cfg`` to ``clk_core`` is
15.8 ps on l5 and 9.8 ps on w3, under the 20 ps floor. On e3 the setup
from ``clk_cfg`` to ``clk_core`` is 27.8 ps at SS (flow extraction), the
least of the cross-clock figures, against 20 ps.

Not done: no ``--seed`` draws of the rule deck and no ``--release`` run on
the new layouts, and no run of the whole ``make signoff`` from a clean
clone; each run passed the sign-off's one draw of the deck.
