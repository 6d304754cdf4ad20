Reference model
===============

The reference model in ``model/`` is a Python description of the engine,
written from the specification and the unit sections. It takes a case's
sample stream and register values and produces the result record that the
block should send. It also generates the DVB-S2 signals that the testbench
replays, so the test inputs and the expected results come from one place.
It needs only Python 3 and NumPy.

Running it
----------

Every command runs from the repository root.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``python3 -m model.gen_cases``
     - writes every case into ``tests/cases`` from fixed seeds, with its
       ``exact.hex``, in about 12 seconds
   * - ``python3 -m model.check``
     - checks the frame generator against an ideal receiver, then runs the
       model on every case and compares it with the case's ``expect.hex``,
       and every ``exact.hex`` with a fresh model run. It exits with 1 if
       an unlisted case differs and with 2 if it finds no cases.
   * - ``python3 -m model.check NAME ...``
     - the same for some cases
   * - ``python3 -m model.gen_cases --spread 20``
     - runs the model on 20 fresh draws of every case and prints the spread
       of its errors against the truth, from which the tolerances come
       (several minutes on 14 cores)
   * - ``python3 -m model.fresh_draws``
     - the frequency error over 60 fresh draws of the workload case (``make
       model-fresh``), with ``--ladder`` also over steps of Es/N0 (``make
       model-fresh-ladder``) and with ``--margins`` also the measuring
       pass's turn choices and range by family
   * - ``python3 -m model.timing_start``
     - the rate pass's start step and the header pass's settling by start
       phase, and the outcomes by start phase, symbol rate offset, input
       level, header position and for headers early in the window, over
       fresh draws (``--part`` runs one of ``start``, ``phases``,
       ``rate_offset``, ``level``, ``header_position`` and
       ``early_header``)

A case is run at capture offsets of 0, 32 and 64 transfers, and each
offset must give the expected outcome within the tolerances of
``expect.hex``. The testbench also starts most captures exactly at line 0,
by holding ``cap_valid`` low across START, and checks those acquisitions
bit for bit against ``exact.hex``, which holds the model's record, context
words and symbol store for a capture from line 0.

Files
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``dvbs2.py``
     - frames (SOF, signalling code, pi/2-BPSK header, QPSK to 32APSK
       payload, pilots, scrambling, normal and short frames) and the channel
   * - ``fixed.py``
     - saturation, wrapping, the magnitude estimate and the CORDIC
   * - ``search.py``
     - resampler, SOF correlator and signalling field decoder
   * - ``carrier.py``
     - scrambling sequence, frame positions, frequency estimate,
       equalizer, derotator and phase loop
   * - ``acq_model.py``
     - capture window, registers, context and the sequencer
   * - ``framing.py``
     - ideal-receiver check of the generator
   * - ``gen_cases.py``, ``check.py``
     - case generator and model check
   * - ``fresh_draws.py``
     - frequency error over fresh draws of the workload and other cases
   * - ``timing_start.py``
     - start step, start phase, rate offset, level, header position and
       early headers over fresh draws

What is exact
-------------

The search and carrier units follow the number formats of their sections
bit for bit. These are the Catmull-Rom interpolator, the timing loop with its
16-symbol correction delay, the rate metric, the differential SOF
correlation with its peak and threshold test, the coarse frequency, the
five-trial signalling decoder with the CORDIC and the Hadamard transform,
the scrambling registers, the lag-one frequency estimate, the equalizer with
its 12-symbol update delay, the derotator table, the slicer and phase
detector, the loop filter with its 10-symbol delay and the header phase.
These parts are only as right as our reading of the sections. The carrier
part was compared with the RTL's carrier group bit for bit in 12 unit runs
(workload, chan_b, no_pilots and fam_32apsk streams and five synthetic
windows). The whole model was compared with the whole design through the
testbench's exact checks. In 25 acquisitions of 13 cases, every record
field, context word and written symbol store word matched.

The rest is modelled by function, not by cycle.

* The capture window is the 6,144 transfers from a chosen stream line, with
  the stream advancing one line per transfer. The clock crossing, the FIFO
  and the moment of the first transfer are not modelled. The time-out is
  checked against the ``cap_valid`` pattern at 720 MHz against 1.0625 GHz,
  and a capture reset ends the acquisition when the caller asks for one.
* The sequencer follows the control section's data flow. The first
  carrier pass estimates the frequency, every later pass starts from the
  decoder's phase and the previous pass's frequency and taps, and
  ``tap_set`` bit 0 is the number of carrier passes modulo 2. A recapture
  starts at a stream offset that the caller gives, because its timing
  depends on the cycle counts of the passes.
* The context RAM keeps the frequency, phase and taps of a channel, and
  gives the words ``8c`` to ``8c + 3`` that the save writes.
* The symbol store is modelled by the words that an acquisition writes.
  The header pass writes the raw header of its peak into bank 0, and
  carrier pass ``j`` from 1 on writes its header and pilots into bank
  ``(j + 1) mod 2``. Words that the acquisition leaves alone are not
  modelled.
* AXI, the result buffer, resets and every cycle count are outside the
  model, with one exception: the record rule of release 1.1 at the result
  port. ``turned`` gives the ``capture_reset`` form of a record,
  ``record_turned`` and ``leaves_as`` decide from the cycle in which the
  core sees a capture reset, the arm and the handshake whether a record
  leaves turned, and ``seen_cycles`` gives the cycles in which the core
  can see a reset that enters at a given time. ``python3 -m model.check``
  works cases through them and checks that the interface's two statements
  of the window agree.

Signals
-------

A case is a run of back-to-back frames of one MODCOD, with random payload
symbols of unit mean energy. Symbol ``k`` is placed at sample time
``start + k T``, and every sample is computed directly from the
root-raised-cosine pulse (12 symbols each side), so a symbol-rate error
needs no resampling filter. The channel then applies its taps, one sample
apart with the main tap first, turns the signal by the carrier, adds
Gaussian noise, scales the total to 40 units rms and rounds to 8 bits.

Es/N0 follows the DVB-S2 standard's definition, with the noise spread over
the whole sampled band. Because the engine has no matched filter, the
signal-to-noise ratio of its symbols is about 3 dB below Es/N0 at two
samples per symbol. The Es/N0 figures of the unit sections' prototypes were
measured on symbols and are 3 dB more favourable than ours for the same
figure.

The truth of a case is the on-time instant of the first SOF symbol and the
carrier phase at that instant, which includes the phase of the channel
response at the on-time sample.

Known limits
------------

The phase in the record is the phase behind the equalizer, and the
equalizer's error ignores the phase. Over the passes of one acquisition its
taps can turn the signal by 10 to 30 degrees on a noisy channel, and the
reported phase turns with them. A warm start turns the loaded taps back to
a real centre tap, so the turn does not build up over a channel's
acquisitions. Over the 60 workload draws of ``tests/cases/warm_chain``,
acquired in turn on one channel, the phase error was at most 124 in 2^-12
turns (10.9 degrees), as with every draw started cold. Over 8 chains of 60
new workload signals, with the header 300 to 4,000 symbols into the window,
any frame type and an offset within 0.20 cycles per symbol, it was at most
183 (16.1 degrees), against 184 with a cold start before every
acquisition, leaving out the 4 records with a wrong turn choice of the
measuring pass. Both figures are from ``python3 -m model.warm_chain`` at
a3ba243.

Each carrier pass measures the header phase as the mean residual of the
derotated header symbols, starting from the decoder's phase. In the
measuring pass the loop is open, and the phase is taken back by the
measured frequency change over the 44.5 symbols to the header's centre.
In the later passes the loop starts from the measured frequency, so a
wrong turn choice in the measuring pass also moves their phase.

The decision-directed phase loop holds 16APSK only from about 18 dB and
32APSK from about 21 dB in our streams. Below that it slips, so the
frequency comes from the measuring pass, with the loop open, and every
later pass hands it on unchanged. In the workload case (16APSK at 14 dB)
60 fresh draws gave a 90th percentile of 1 against the tolerance of 32
(``make model-fresh``). The turn choice of that measurement fails in a
few draws of every family, and the carrier section lists those rates
under the limits of the measurement.
