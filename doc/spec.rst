Blusher-ACQ specification
=========================

Blusher-ACQ is the blind APSK acquisition engine of a satellite set-top
demodulator. One engine serves the 16 demodulator channels in turn. For the
channel that software selects, it captures the latest 12,288 samples into a
frame buffer and replays the buffer in passes of one symbol per cycle. The
passes find the symbol rate, the frame start, the carrier offset and phase,
the equalizer taps and the MODCOD, and each acquisition ends in a 128-bit
result record on the east edge.

The block ``acq`` is built flat in ASAP7 at 1.0625 GHz, with about 50,000
cells and 16 SRAM macros. Ports, registers, the record and the reset rules
are given in the interface document (*Blusher-ACQ interface*). This document
gives the function, the internal structure that the RTL follows, and the
floorplan and clocking.

Acquisition
-----------

Software writes the configuration, selects a channel and writes ``START``.
The sequencer samples every register that the acquisition uses in that
cycle, so later writes affect only the next acquisition.

1. **Check.** A start with no candidate rate enabled, or with an enabled
   rate outside 1.5 to 4.0 samples per symbol, ends at once with
   ``bad_config``.
2. **Warm start.** If the channel's context valid bit is set, its taps are
   loaded from the context RAM and turned back by the angle of their centre
   tap. Otherwise the equalizer starts cold, from a single centre tap.
3. **Capture.** The capture enable is raised. When 3,072 words have been
   written since the enable, the enable falls and the FIFO is drained.
   Draining ends only when the ingress has acknowledged the disable, its
   last write pointer has crossed and the FIFO is empty. If the words do
   not arrive within ``CAP_TIMEOUT``, the acquisition ends with
   ``no_data``. A reset of the capture domain at any time from the capture
   to the end of the last pass ends the acquisition with
   ``capture_reset``, because it restarts the time base of the frame
   start (DR-23). From release 1.1 on, a later reset still turns the
   record, up to its handshake on the result port (step 10).
4. **Rate search.** One full-buffer pass for each enabled candidate rate,
   in index order, with the timing loop closed. The candidate with the
   largest rate metric wins, the lower index on a tie.
5. **Header pass.** A full-buffer pass at the winning rate. Each new maximum
   of the SOF correlation magnitude restarts the storing of the 90 header
   symbols (SOF and signalling field), from the first SOF symbol, into bank
   0 of the symbol store. At the end of the pass the peak is tested against
   ``SOF_THRESH`` times the mean correlation magnitude of the pass. A peak
   whose 90 header symbols are not all inside the window is a miss.
6. **Header decode.** The decoder reads the stored header back and decodes
   the signalling field at seven trial frequencies around the coarse one
   from the correlation peak. For each it measures the phase on the 26
   known SOF symbols, derotates, descrambles and folds the signalling
   field, and runs the 32-point Hadamard transform for both values of the
   seventh bit. The trial with the largest Hadamard magnitude gives the
   MODCOD, the frame type, a refined frequency and the phase. The maximum
   is tested against ``PLS_THRESH`` times the sum of the folded magnitudes.
7. **Window check.** If fewer than ``MIN_SYMBOLS`` symbols follow the
   header in the window, the capture is a miss with ``short_window``.
8. **Retry.** A miss in steps 5 to 7 recaptures, up to ``RETRIES`` times,
   and then ends with the status of the last miss.
9. **Carrier passes.** ``CARRIER_PASSES`` passes at the winning rate. Every
   pass replays the whole buffer with the same timing loop start, so the
   symbols and their indices repeat exactly, and the carrier units act only
   from the first SOF symbol on. Each pass starts its phase from the known
   SOF and signalling symbols and carries only the frequency and the taps
   from the previous pass. The first pass estimates the frequency from the
   pilot blocks, with the physical-layer scrambling removed, or from the 90
   known header symbols when no complete pilot block lies in the window or
   the frame has no pilots. The later passes run the equalizer and write
   the equalized header and pilot symbols into the symbol store,
   alternating banks. The second pass keeps the phase loop open and
   measures the frequency from the angle steps across the known header and
   on to the first complete pilot block. The passes after it close the
   loop and keep the measured frequency.
10. **Result.** The record is written to the result buffer. Only ``ok``
    saves the taps, frequency and phase to the context RAM, and the
    channel's valid bit is set in the cycle in which the record is written
    (DR-22). From release 1.1 on, a record that has not left the result
    port when the core sees the capture domain in reset leaves, and reads,
    as ``capture_reset``, with its frame start 0; the interface
    specification gives the window under Resets (DR-23). Its context stays
    saved.

The frame start in the record is the capture sample time of the on-time
sample of the first SOF symbol: the window's first sample time plus the
sample position that the resampler reported for that symbol in the header
pass.

Throughput
~~~~~~~~~~

The frame buffer delivers one 64-bit word of four samples per cycle at
most, and the resampler emits one symbol per cycle at most. At 2.0 samples
per symbol a full-buffer pass covers 6,144 symbols, so a pass of one symbol
per cycle takes 6,144 cycles plus the pipeline latency. The specification's
goal is at most 6,200 cycles from the first frame-buffer read of a pass to
its done event. The sequencer counts these cycles for the header pass and
shows them in ``PASS_CYCLES``.

An acquisition with eight candidates and four carrier passes takes about
14 passes, or 87,000 cycles (82 us) after the capture. The capture itself
takes 6,144 transfers at 720 MHz when ``cap_valid`` is continuous (8.5 us).

Structure
---------

The symbol path is a straight pipeline from west to east. The frame buffer
feeds the resampler, and every unit after it takes one symbol per cycle
with no back-pressure.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``acq_capture``
     - cap, core
     - ingress, capture FIFO and frame buffer together
   * - ``acq_cap_ingress``
     - cap
     - input registers, capture time base, pairing, FIFO write side, Gray
       write pointer, enable synchronizer and acknowledgement
   * - ``acq_cap_fifo``
     - cap, core
     - two-clock FIFO around the 64x64 register file, pointer
       synchronizers, read side
   * - ``acq_fb``
     - core
     - frame buffer writes from the FIFO, word streaming for passes, 12:1
       bank select into the first read register
   * - ``acq_resamp``
     - core
     - two-lane cubic Farrow interpolator, rate NCO, zero-crossing timing
       error detector, timing loop filter, rate metric
   * - ``acq_sof_corr``
     - core
     - differential products, correlation with the SOF, peak search,
       coarse frequency, header store writes
   * - ``acq_pls_dec``
     - core
     - trial derotation, SOF phase, signalling field descrambling, folding,
       serial Hadamard transform
   * - ``acq_carrier``
     - core
     - the carrier units together
   * - ``acq_freq_est``
     - core
     - frequency estimate from pilot blocks or the header
   * - ``acq_pl_scrambler``
     - core
     - physical-layer scrambling sequence for pilots
   * - ``acq_eq``
     - core
     - radius-aware multimodulus equalizer, ``TAPS`` complex taps
   * - ``acq_derot``
     - core
     - phase to sine and cosine, complex derotation
   * - ``acq_phase_loop``
     - core
     - APSK slicer, phase detector, proportional-plus-integral filter,
       phase accumulator
   * - ``acq_seq``
     - core
     - pass sequencer, warm start and context save, pass cycle count
   * - ``acq_sym_store``
     - core
     - ping-pong header and pilot store
   * - ``acq_ctx_store``
     - core
     - per-channel context RAM and valid bits
   * - ``acq_cfg_axi``
     - cfg
     - AXI4-Lite slave, register file, bridge to the core
   * - ``acq_result``
     - core
     - two-entry record buffer on valid/ready
   * - wrappers
     -
     - ``acq_ram_fb``, ``acq_ram_fifo``, ``acq_ram_ctx``, ``acq_ram_sym``,
       ``acq_icg``, ``acq_sync``, ``acq_reset_sync``

Size and the equalizer length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan counted about 50,000 cells, and the equalizer's ``TAPS``
parameter (3 to 6) was left to be set after the first synthesis. That
synthesis gave 70,865 cells (12,132 registers, 19,733 um2) at ``TAPS`` = 4
and 67,806 cells (11,959 registers, 19,284 um2) at ``TAPS`` = 3, so
``TAPS`` is 3, the value nearest the plan. The block is still about 36%
above the planned count, mostly because the search units (about 30,000
cells against 17,000) and the equalizer (17,800 cells at four taps against
14,000) came out larger than their planning figures. No logic was added or
removed to move the count.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Every internal signal below is on ``clk_core`` and every strobe lasts one
cycle. ``rst_n`` is the core domain's reset, synchronous in assertion and
release.

Symbols travel as the *symbol stream*, one symbol a cycle at most:

=============== ===== ===================================================
signal          width meaning
=============== ===== ===================================================
``sym_valid``   1     a symbol in this cycle
``sym_i``       12    in-phase, signed, 3 fractional bits of the samples'
                      scale, saturated
``sym_q``       12    quadrature, as ``sym_i``
``sym_index``   13    symbol number in the pass, from 0
``sym_pos``     14    sample index (0 to 12,287) of the on-time sample,
                      integer part
``sym_last``    1     the last symbol of the pass
=============== ===== ===================================================

Words from the frame buffer travel as the *word stream*: ``fb_valid``,
``fb_data[63:0]``, ``fb_ready`` and ``fb_last`` (word 3,071), starting at
word 0 on ``fb_start``. A word moves in a cycle with ``fb_valid`` and
``fb_ready`` high.

Symbol store words are ``{q[15:0], i[15:0]}``, sign-extended from the
symbols' 12 bits. Bank 0 addresses 0 to 89 hold the raw header after the
header pass. A carrier pass writes equalized and derotated header symbols
at 0 to 89 and pilot symbols from 90 on, in order of arrival, up to
address 255. Store reads have a latency of two cycles.

Context RAM word ``8c + w`` belongs to channel ``c``. Word 0 holds the
frequency in bits 15:0 and the phase in bits 27:16. Word ``1 + k`` holds
tap ``k``, real part in bits 15:0 and imaginary part in bits 31:16, for
``k`` below ``TAPS``.

Unit sections
~~~~~~~~~~~~~

The number formats and algorithms of each unit are given in the unit
sections that follow.

.. include:: units/capture.rst
.. include:: units/search.rst
.. include:: units/carrier.rst
.. include:: units/control.rst

Frames and signals
------------------

The engine expects DVB-S2 physical-layer frames, as described in the
DVB-S2 standard's section on physical-layer framing. A frame starts with
the 26-symbol SOF (0x18D2E82, pi/2-BPSK) and the 64-symbol signalling
field, which carries 7 bits (MODCOD in 5, frame type in 2) in a
(64, 7) code. Slots of 90 symbols follow, and with pilots a block of 36
pilot symbols follows every 16 slots. Every symbol after the header,
pilots included, is multiplied by the complex scrambling sequence, which
turns it by a multiple of 90 degrees. Pilot block ``k`` (from 1) therefore
starts ``90 + 1440k + 36(k - 1)`` symbols after the frame start.

A normal frame lasts 13,000 to 33,000 symbols, so a 6,144-symbol window
holds a whole header in only 18 to 45% of captures, and the retry count
covers the rest.

Clocking and reset
------------------

``clk_cfg`` is ``clk_core`` divided by two at the chip top, with rising
edges aligned, so every path between the two is timed as a synchronous
path. ``clk_cap`` is asynchronous to both, and only Gray-coded pointers,
two-flop synchronizers and held data qualified by a synchronized signal
cross it.

Each reset input enters an ``acq_reset_sync`` in its own domain. Its first
two flops assert asynchronously and release after two clock edges, and two
plain flops behind them make assertion synchronous too. Every other
register, handshake gate and crossing status uses that last output, so a
reset never reaches running logic in another domain at an arbitrary time.
The capture FIFO's pointers, the ingress pairing register and the enable
synchronizer form one group, held in reset while
either ``rst_cap_n`` or ``rst_core_n`` is asserted. Each reset reaches the
other domain through an ``acq_sync``, because a pointer that is reset on
one side alone breaks the Gray-code crossing.

Every clock gate is forced open while its domain is in reset, so gated
registers see the reset too. A reset lasts at least 8 cycles of its clock.

Clock gating
------------

The low-power revision (release 1.4) is release 1.1's RTL with clock gates
added. Its patch ``lowpower/acq_lp.patch`` goes on top of
``eco/acq_eco.patch``, and every output port keeps release 1.1's value in
every cycle. Release 1.1 has three gates, all in the carrier. The revision
adds 24 more: 17 on the clock pins of the 16 macros (the FIFO has one for
each side) and 7 on register groups of the datapath and control.

A gate follows the requests of the unit behind it. These are the unit's
advance, load, start, flush and done strobes, and for the correlator's
search datapath its search request ``sof_en``. No gate is opened by the
pass kind alone. The sequencer ends a pass only when the resampler, the
correlator and the carrier have all reported done, so their control,
counters and done logic stay clocked whenever a pass runs, and only
datapath registers that nothing reads in that cycle are shut (DR-45).

Each macro's gate is opened by that macro's registered request, one cycle
ahead of the edge that uses it. Any access opens it, whatever its source,
so the AXI bridge's reads of the context and symbol RAMs are clocked in the
same way as the sequencer's accesses (DR-47).

In ``clk_cap`` only the write side of the FIFO is gated. The ingress keeps
its handshake (``ack_q``), its half and started flags and its reset group
(the write pointers, their Gray copy and the acknowledge) on the ungated
clock, because they must see the edges after the capture enable falls and
the edges of a reset in either domain (DR-46). The ingress data registers
could be gated as well, but this revision leaves them on the ungated clock.

The capture input register, the result output register that drives
``res_data`` and all synchronizer and reset-synchronizer stages stay on
ungated clocks. Every gate is an ``acq_icg``, the kit's integrated clock
gate, with its test enable on ``scan_en`` so that it is open in shift, and
its enable is forced high while its domain is in reset. Each gate takes the
ungated clock of its domain, so no gate stands above another. The three
gates of release 1.1 (the carrier's step and loop gates and the
equalizer's tap gate) are kept as they were.

The gates are listed below. Instances are given from ``acq``. The
wide-word derivative keeps every gate but the frame buffer's, where six
bank gates stand in place of twelve (section Frame buffer of the wide-word
derivative). The last
column is the share of cycles in which the gate is open in the RTL
simulation of the workload run, counted by a probe bound into each gate.
The run takes 145,879 ``clk_core`` cycles, and the FIFO write gate is
counted over its 98,854 ``clk_cap`` cycles and the register-file gate over
its 72,940 ``clk_cfg`` cycles.

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - behind the gate
     - enable, from
     - open
     - shut
     - open share
   * - ``u_capture.gen_bank[0..11].u_ram.u_gate``
     - ``clk_core``
     - one frame-buffer macro (256x64)
     - the bank's registered chip enable (``col_a_ce_q``, ``col_b_ce_q``,
       ``col_c_ce_q`` in ``acq_fb``)
     - capture writes and pass reads that address the bank
     - idle, between passes and while other banks are addressed
     - 0.0352 each
   * - ``u_capture.u_fifo_ram.u_write_gate``
     - ``clk_cap``
     - write side of the FIFO macro (64x64 register file)
     - ``fifo_wen_q`` in ``acq_cap_ingress``
     - each FIFO write of a capture
     - outside captures and between writes
     - 0.0623
   * - ``u_capture.u_fifo_ram.u_read_gate``
     - ``clk_core``
     - read side of the FIFO macro
     - the FIFO read, high while ``wptr_q`` and ``rptr_q`` in
       ``acq_cap_fifo`` differ
     - while words wait in the FIFO
     - FIFO empty
     - 0.0422
   * - ``u_ctx_store.u_ram.u_gate``
     - ``clk_core``
     - context RAM macro (128x64)
     - ``ram_enable_q`` in ``acq_ctx_store``, from the sequencer while busy
       and from the bridge while idle
     - warm-start reads, the context save and AXI reads of ``CTX``
     - all other cycles
     - 0.0003
   * - ``u_sym_store.g_bank[0..1].u_ram.u_gate``
     - ``clk_core``
     - one symbol-store macro (256x32)
     - ``ram_enable_q`` of the bank in ``acq_sym_store``
     - header writes, decoder reads, carrier-pass writes and AXI reads of
       ``SYM`` that address the bank
     - all other cycles
     - bank 0 0.0335, bank 1 0.0055
   * - ``u_resamp.u_unit_gate``
     - ``clk_core``
     - all registers of ``acq_resamp``
     - ``pass_start`` from the sequencer, ``running_q``, ``reading_q``,
       ``sym_valid`` and ``rs_done`` of the resampler
     - from ``pass_start`` until ``rs_done`` has cleared, in every pass
     - idle, capture wait, header decode and between passes
     - 0.7511
   * - ``u_sof_corr.u_unit_gate``
     - ``clk_core``
     - pass control, counters, valid bits, sums, header write control, the
       end-of-pass division and threshold and the results of
       ``acq_sof_corr``, but not the arctangent or ``sof_freq``
     - ``pass_start`` from the sequencer, ``advance`` (a symbol from the
       resampler or a flush cycle), ``dividing_q``, ``sof_done`` and
       ``hdr_we``
     - at ``pass_start``, on each symbol and flush cycle and through the
       division until ``sof_done`` has cleared, in every pass
     - idle, capture wait, header decode, between passes and in pass
       cycles without a symbol
     - 0.7528
   * - ``u_sof_corr.u_search_gate``
     - ``clk_core``
     - delay line, differential products, correlator taps, correlation
       magnitude, peak registers, header address and data
     - ``advance`` with ``sof_en`` from the sequencer
     - symbol and flush cycles of the header pass
     - rate and carrier passes and outside passes
     - 0.0847
   * - ``u_pls_dec.u_unit_gate``
     - ``clk_core``
     - all registers of ``acq_pls_dec``, its CORDIC included
     - ``pls_start`` from the sequencer, ``state_q`` not idle and
       ``pls_done`` of the decoder
     - from ``pls_start`` until ``pls_done`` has cleared
     - idle, capture wait and all passes
     - 0.0415
   * - ``u_seq.u_config_gate``
     - ``clk_core``
     - the configuration copies taken at start
     - sequencer idle (``state_q``)
     - while the sequencer is idle, the only state in which a start is
       taken
     - from the start to the end of an acquisition
     - 0.0730
   * - ``u_cfg.u_file_gate``
     - ``clk_cfg``
     - the register file (``CHANNEL`` to ``GAINS``, ``RATE0`` to
       ``RATE7``)
     - ``register_write`` from the transaction registers of
       ``acq_cfg_axi``
     - in the cycle of an AXI register write
     - all other cycles
     - 0.0007
   * - ``u_result.u_hold_gate``
     - ``clk_core``
     - the record register of the hold entry (``hold_data_q``)
     - ``record_write`` from the sequencer
     - in the cycle in which a record is written
     - all other cycles
     - 0.0001
   * - ``u_carrier.u_step_gate`` (release 1.1)
     - ``clk_core``
     - symbol tags and the frequency estimator's pipeline
     - ``advance`` of the carrier or ``pass_start``
     - carrier symbol and flush cycles, in every pass
     - idle, capture wait, header decode and between passes
     - 0.7502
   * - ``u_carrier.u_loop_gate`` (release 1.1)
     - ``clk_core``
     - equalizer pipeline, derotator and phase loop pipeline
     - ``advance`` of the carrier with ``mode_q`` (a carrier pass) or
       ``booting_q`` (the flush after reset)
     - symbol and flush cycles of carrier passes
     - rate and header passes and outside passes
     - 0.2534
   * - ``u_carrier.u_eq.u_tap_gate`` (release 1.1)
     - ``clk_core``
     - equalizer tap accumulators
     - warm load at the first carrier pass, the warm turn's tap writes,
       ``cold_load_q`` and tap updates (``step`` with ``update``)
     - tap loads and updates
     - all other cycles
     - 0.2220

The gate rules are assertions in the revision's RTL, beside each gate, and
are left out of synthesis. Out of reset and shift, they check in each cycle
that the gate is open whenever one of the strobes that load the registers
or the macro behind it is high, and shut in the cycles that the table gives
as shut. A rule whose terms are still unknown, before the first reset of a
four-state simulation, is not judged. Every simulation of the RTL runs
them, each run of the locked testbench included. The testbench cannot look
inside the block, so the ports are compared with release 1.1 instead.
``scripts/trace_compare.py`` runs release 1.1's RTL and the revision's on
the same locked runs and compares every output port of ``acq`` in every
``clk_core`` cycle. ``make lp-trace-compare`` compares all twelve runs and
``make lp-trace-compare-ci`` six of them in CI. The locked testbench, with
the assertions, and the trace compare were seen to pass on the revision
(see the run record).

Each check has a failing case. ``make lp-gate-check-bad`` drops
``pls_done`` from the decoder's gate enable in a copy of the RTL, and the
workload run fails with ``gate check: acq_tb.dut.u_pls_dec shut while the
decoder runs``. It also holds the FIFO's read gate open and opens the
carrier's step gate outside reset, and the rules stop the run on each. ``make lp-trace-compare-bad`` shows ``res_valid`` one cycle
late in the revision's trace, and the compare fails and names ``res_valid``
at the first difference.

Frame buffer of the wide-word derivative
----------------------------------------

The wide-word derivative (release 1.5) keeps the 12,288 samples of the
frame buffer in six ``fakeram_256x128`` banks instead of twelve 256x64
banks. A bank word holds eight samples, so 6 x 256 words x 8 samples give
the same window as before. The change is the patch ``wide/acq_wide.patch``
on top of the release 1.1 and 1.4 patches, applied to a copy as the others. It touches ``acq_fb``,
``acq_ram_fb`` and ``acq_capture`` and leaves every other module as in
release 1.4. The resampler still gets release 1.4's word stream, and every
output port of ``acq`` must keep release 1.4's value in every ``clk_core``
cycle. This holds for the locked runs and for passes at the lowest and
highest accepted rates (``RATE`` 0x18000 and 0x3FFFF).

Bank words
~~~~~~~~~~

Bank word address ``a`` (0 to 1,535) selects bank ``a / 256`` and row
``a % 256``. A bank word is two stream words, the earlier in bits 63:0, so
the samples in a macro are in stream order. Sample ``n`` of the window is
lane ``n mod 8`` of bank word ``floor(n / 8)``. For example, stream word
1,000 and sample 4,003 are both in bank word 500, which is row 244 of
bank 1.

The banks are ``gen_bank[0].u_ram`` to ``gen_bank[5].u_ram``. They stand in
release 1.4's three columns, now two banks each, and each column keeps its
own pin registers with no logic between them and the macros.

.. list-table::
   :header-rows: 1

   * - column
     - banks
     - registers
   * - A
     - 0 and 1
     - ``col_a_ce_q[1:0]``, ``col_a_we_q``, ``col_a_addr_q[7:0]``,
       ``col_a_wdata_q[127:0]``
   * - B
     - 2 and 3
     - ``col_b_ce_q[1:0]``, ``col_b_we_q``, ``col_b_addr_q[7:0]``,
       ``col_b_wdata_q[127:0]``
   * - C
     - 4 and 5
     - ``col_c_ce_q[1:0]``, ``col_c_we_q``, ``col_c_addr_q[7:0]``,
       ``col_c_wdata_q[127:0]``

Bit ``k`` of a column's ``ce`` register enables bank ``2c + k`` of column
``c``. As in release 1.4, the copies of the address, write-enable and
write-data registers are equal by construction and synthesis must keep
them apart.

The registers that change from release 1.4 are listed below, all in
``acq_fb``.

.. list-table::
   :header-rows: 1

   * - register
     - bits
     - function
   * - ``pair_low_q``
     - 64
     - the even FIFO word of a pair, waiting for the odd one
   * - ``col_a_wdata_q``, ``col_b_wdata_q``, ``col_c_wdata_q``
     - 128 each
     - write data of a bank word (64 each in release 1.4)
   * - ``col_a_ce_q``, ``col_b_ce_q``, ``col_c_ce_q``
     - 2 each
     - chip enables of the column's banks (4 each in release 1.4)
   * - ``read_select_q``
     - 6
     - bank of the read in the macro cycle (12 in release 1.4)
   * - ``rdata_q``
     - 128
     - first read register (64 in release 1.4)
   * - ``queue_data_q``, ``queue_last_q``
     - 6 x 64, 6 x 1
     - output queue in stream words (five entries in release 1.4)

The queue counters keep their widths. ``addr_q`` still counts stream words,
and its bit 0 tells which half of a bank word is next.

Capture writes
~~~~~~~~~~~~~~

The FIFO still delivers 64-bit words of four samples. We pair them in the
core. An even word waits in ``pair_low_q``, and the odd word is written
with it as one bank word, the odd word in bits 127:64. The odd word takes
the same two cycles from the FIFO read to the bank write as every word in
release 1.4, and a cycle that only holds an even word enables no bank. The
3,072 words of a window make 1,536 bank writes, and the capture enable
falls with the write of word 3,071 as before.

Every way back to idle (``cap_stop``, the sequencer's time-out and a reset
of either domain) clears ``addr_q``. A pending even word is then never
written, the pairing register counts as empty, and the next capture starts
at bank word 0. The buffer holds the window only up to the last complete
pair in that case.

Pass reads
~~~~~~~~~~

``pass_start`` issues the read of bank word 0 in its own cycle, as in
release 1.4. A read still takes three edges. The first loads the column
registers, the second clocks the macro, and on the third ``rd_out`` passes
the 6:1 bank select into ``rdata_q``. The select is a one-hot AND-OR over
128 bits, decoded from ``read_select_q``, and no other logic stands between
the macros and ``rdata_q``. In the next cycle both halves of ``rdata_q``
enter the queue together, the low half first, and one read thus serves two
stream words.

The queue counts in stream words. A read reserves two entries from its
issue until its words leave, and it is issued only while at most four are
reserved. The issue logic sees a departure one cycle late, as before.

We need six entries to keep up with a resampler that takes a word in every
cycle, which it does at 4.0 samples per symbol. With ``fb_ready`` high, the
first word is valid 4 cycles after ``pass_start`` and word ``k`` leaves in
cycle ``4 + k``. Reads go out in cycles 0, 1 and 2, which fills all six
reservations. From then on two words leave every two cycles, so a read goes
out in every even cycle from cycle 6, and the read of words ``2j`` and
``2j + 1`` is issued in cycle ``2j``. Its low half is valid in cycle
``2j + 4``, exactly when the resampler takes it. With five entries each
read would wait one cycle more for its second free entry, the stream would
get four words in five cycles, and the 3,072 words of a pass would take
about 3,840 cycles.

.. list-table::
   :header-rows: 1

   * - interval
     - ``clk_core`` cycles
   * - ``pass_start`` to ``fb_valid`` high
     - 4
   * - 3,072 words with ``fb_ready`` always high
     - 3,072

Back-pressure can only leave the queue fuller, so ``fb_valid`` stays high
from its first cycle to the last word of a pass, whatever the pattern of
``fb_ready``, and ``fb_valid`` and ``fb_data`` hold while ``fb_ready`` is
low.

Clock gates of the banks
~~~~~~~~~~~~~~~~~~~~~~~~

Each bank keeps its own registered chip enable and its own gate, so the
derivative has six bank gates where release 1.4 has twelve. Their rules
are release 1.4's, and all of release 1.4's other gates are unchanged. A
bank still sees 256 accesses per capture and 256 per pass, so its open
share in the workload run is the same as in release 1.4.

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - behind the gate
     - enable, from
     - open
     - shut
     - open share
   * - ``u_capture.gen_bank[0..5].u_ram.u_gate``
     - ``clk_core``
     - one frame-buffer macro (256x128)
     - the bank's registered chip enable (``col_a_ce_q``, ``col_b_ce_q``,
       ``col_c_ce_q`` in ``acq_fb``)
     - capture writes of a word pair and pass reads that address the bank
     - idle, between passes, while other banks are addressed and in capture
       cycles that only hold an even word
     - 0.0352 each

The open share is counted as for release 1.4, by a probe bound into each
gate in the RTL simulation of the workload run, over its 145,879
``clk_core`` cycles.

Power of the banks
~~~~~~~~~~~~~~~~~~

The specification gives 3 mW for each 256x64 frame-buffer macro. We take
6 mW for each 256x128 macro, because an access moves twice the bits, so
the frame buffer still draws 36 mW and the memories 40 mW in all. The
placeholder views give their own figures, which the sign-off's power
report shows beside these, and both are estimates.

The simulation model of ``fakeram_256x128`` is the project's own and lives
in ``wide/`` beside the patch. Like the models of the locked testbench, it
defines ``rd_out`` only after a read edge and makes it unknown after any
other edge.

RTL freeze
----------

The RTL was first frozen at commit c932179, for the sign-off of run r4.
After it, the rows DR-20 to DR-27 and DR-32 of the design review gave the
reasons for RTL changes, each named in its commit, and the RTL is frozen
again at commit e107f19, the last commit that changed ``rtl/``. The
sign-off of run r8 uses that RTL, and across the twelve bench runs it
reaches 96.5% of its lines and 96.5% of its branches. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test,
named in its commit.

``rtl/`` stays as released in release 1.0. Release 1.1 changes the RTL by
a functional ECO: the patch ``eco/acq_eco.patch`` (the DR-23 residue)
goes onto a copy of ``rtl/`` and ``tb/``, and the ECO stage brings the
changed cones into release 1.0's routed database.

The outline is sized from the frozen design. The die is 162.00 x 257.85 um
(41,772 um2) and the core 159.84 x 255.69 um, a 1.6:1 rectangle with its
long edges west and east. The routed utilization was 51.7% in run r4 and
is 52.3% in run r8 on the same outline.
