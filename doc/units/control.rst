Control units
^^^^^^^^^^^^^

The control group runs one acquisition at a time. ``acq_cfg_axi`` holds the
AXI4-Lite slave and the register file on ``clk_cfg``. ``acq_seq`` is the
pass sequencer on ``clk_core``. It samples the configuration at start,
issues every pass, takes the units' results, saves the channel context and
builds the record. ``acq_result`` is the two-entry buffer in front of the
east port, ``acq_sym_store`` holds the two symbol banks and
``acq_ctx_store`` the context RAM with the 16 valid bits. Up to release
1.3 the group has no clock gates. Release 1.4 gates the sampled
configuration, the register file, the result's hold entry and each RAM
macro, as the block specification's section Clock gating lists.

Sequencer
"""""""""

A start is taken in a cycle in which the sequencer is idle, the core is out
of reset and the register file holds a START request with bit 0 set. In
that cycle every configuration register is copied into the sequencer and
the channel's context valid bit is sampled. The acquisition then runs on
the copies only, so later writes and a reset of ``clk_cfg`` do not touch
it. ``STATUS`` bit 0 (busy) is 1 from the cycle after the start until the
record is written.

Every pass starts with one ``pass_start`` strobe, which goes to
``acq_capture``, ``acq_resamp``, ``acq_sof_corr`` and ``acq_carrier`` at
once. The pass parameters (``rs_rate``, ``rs_warm``, ``rs_start``,
``sof_en``, the ``car_*`` inputs)
are set before the strobe and do not change until the pass
ends. A pass ends with its *done event*, the cycle in which the last of
``rs_done``, ``sof_done`` and ``car_done`` has arrived. All three units run
in every pass, and ``sof_en`` is 1 only in the header pass. Because the
carrier unit also runs in the rate and header passes, all its parameters
are set to known values at start (0, with ``car_first`` = 1).

.. list-table:: Sequencer states
   :header-rows: 1

   * - state
     - action
     - next
   * - ``IDLE``
     - answers START and store reads
     - ``CHECK`` on a start
   * - ``CHECK``
     - tests the sampled rates
     - ``RECORD_PREP`` with ``bad_config``, else ``WARM_READ`` if the
       channel's valid bit was set, else ``CAPTURE_WAIT`` with a ``cap_arm``
       strobe
   * - ``WARM_READ``, ``WARM_DRAIN``
     - reads context words ``8c + 1`` to ``8c + TAPS``, one a cycle, into
       the tap registers
     - ``CAPTURE_ARM``
   * - ``CAPTURE_ARM``
     - ``cap_arm`` strobe
     - ``CAPTURE_WAIT``
   * - ``CAPTURE_WAIT``
     - waits for ``cap_done``
     - ``RATE_NEXT`` on ``cap_done`` with ``cap_ok``, else ``RECORD_PREP``
       with ``capture_reset`` or ``no_data``
   * - ``RATE_NEXT``
     - skips disabled candidates, one a cycle, and sets ``rs_rate``
     - ``PASS_START`` for an enabled candidate, ``HEADER_SETUP`` after
       candidate 7
   * - ``HEADER_SETUP``, ``CARRIER_SETUP``
     - set the pass parameters
     - ``PASS_START``
   * - ``PASS_START``
     - ``pass_start`` strobe in the next cycle
     - ``PASS_WAIT``
   * - ``PASS_WAIT``
     - collects the done strobes
     - ``PASS_END`` at the done event
   * - ``PASS_END``
     - rate pass: keeps the best metric and its start offset. Carrier
       pass: takes
       ``car_freq_out``, ``car_phase_out`` and ``car_taps_out``
     - ``RECORD_PREP`` with ``capture_reset`` after a capture reset, else
       ``RATE_NEXT``, ``HEADER_SETUP``, ``HEADER_CHECK``,
       ``CARRIER_SETUP`` or ``SAVE``
   * - ``HEADER_CHECK``
     - tests ``sof_found`` and the header end
     - ``MISS`` with ``no_sof``, else ``DECODE_WAIT`` with a ``pls_start``
       strobe
   * - ``DECODE_WAIT``
     - waits for ``pls_done``
     - ``WINDOW_CHECK`` with ``pls_ok``, else ``MISS`` with ``bad_header``
   * - ``WINDOW_CHECK``
     - tests the symbols left after the header
     - ``RECORD_PREP`` with ``capture_reset`` after a capture reset, else
       ``MISS`` with ``short_window``, else ``CARRIER_SETUP``
   * - ``MISS``
     - counts a recapture if any is left
     - ``RECORD_PREP`` with ``capture_reset`` after a capture reset, else
       ``CAPTURE_ARM``, or ``RECORD_PREP`` with the miss's status
   * - ``SAVE``
     - writes context words ``8c`` to ``8c + TAPS``
     - ``RECORD_PREP`` with ``ok``
   * - ``RECORD_PREP``
     - adds the frame start
     - ``RECORD``
   * - ``RECORD``
     - writes the record when the result buffer has room, and for ``ok``
       sets the channel's valid bit
     - ``IDLE``

The configuration check fails when ``RATE_EN`` is 0 or when an enabled
``RATEn`` is below 0x18000. An 18-bit rate cannot exceed 0x3FFFF, so the
upper bound needs no test.

The capture time-out counts from the ``cap_arm`` strobe. When ``cap_done``
has not arrived within 16 times ``CAP_TIMEOUT`` cycles, the sequencer gives
a ``cap_stop`` strobe and ends with ``no_data``. A ``CAP_TIMEOUT`` of 0 ends
every capture at once. ``cap_done`` with ``cap_ok`` = 0 ends it with
``capture_reset``. The sequencer also ends it with ``capture_reset`` and a
``cap_stop`` strobe as soon as ``cap_in_reset`` is 1, even if the capture
group has not yet answered, so a capture that starts while ``rst_cap_n`` is
held low ends at once.

A capture reset after ``cap_done`` restarts ``ctime`` under the window, so
it must end the acquisition as well (DR-23). The passes and the decoder
have no stop input, so we cannot end it at once. Instead ``cap_reset_q``
is set by ``cap_in_reset`` in any cycle after the ``cap_arm`` strobe and
is cleared by the next strobe. ``PASS_END``, ``WINDOW_CHECK`` and ``MISS``
test it together with ``cap_in_reset`` ahead of their own choice, and go
to ``RECORD_PREP`` with ``capture_reset``. These are the states in which
no unit runs, and one of them follows every pass and every decode. A
``MISS`` that ends this way counts no recapture. The last test is made in
the ``PASS_END`` of the last carrier pass, so a reset seen during ``SAVE``
or later leaves the ``ok`` record.

The rate search runs one pass per enabled candidate in index order and
keeps the candidate with the largest ``rs_metric``, compared as an unsigned
number. A later candidate replaces the best one only with a strictly larger
metric, so the lower index wins a tie. With the metric it keeps that
pass's ``rs_offset``. The header pass runs at the winning rate with
``sof_en`` = 1, ``rs_warm`` = 1 and ``rs_start`` set to the kept offset,
and takes ``rs_loop_rate`` for the record; the carrier passes keep all
three (search units, Start step and start offset). The
sequencer also counts the symbols of the header pass, ``N`` =
``sym_index`` + 1 at ``sym_last``.

The header is a miss with ``no_sof`` when ``sof_found`` is 0 or when
``sof_index + 90 > N``. The correlator tests the second condition too, and
the sequencer repeats it so that it never decodes a partial header. After
a good decode the window check needs ``N - (sof_index + 90) >=
MIN_SYMBOLS``, else the capture is a miss with ``short_window``. For
example, with ``N`` = 6,144 and ``sof_index`` = 5,000, 1,054 symbols follow
the header, which passes the default ``MIN_SYMBOLS`` of 1,024.

A miss recaptures while fewer than ``RETRIES`` recaptures have been used.
A recapture repeats the whole sequence from ``cap_arm`` on, rate search
included, because the new window can hold another part of the signal. The
record's ``retries`` field and ``STATUS`` bits 6:4 give the recaptures
used.

The carrier passes run ``CARRIER_PASSES`` times, or once when it is 0.
Pass ``j`` (from 0) has ``car_first`` = 1 only for ``j`` = 0 and
``car_mode`` = 0 only for ``j`` = 0. ``car_freq_in`` is ``pls_freq`` for pass 0 and
the previous pass's ``car_freq_out`` after it. ``car_phase_in`` is
``pls_phase`` in every pass. ``car_warm`` is the sampled valid bit, and
``car_taps_in`` holds the loaded taps in the first pass and the previous
pass's ``car_taps_out`` after it. Pass ``j`` writes bank ``(j + 1) mod 2``
of the symbol store, so the first carrier pass uses bank 1 and the raw
header in bank 0 stays intact until the second one. The record's
``tap_set`` bit 0 is the bank of the last carrier pass, 1 for an odd
number of passes and 0 for an even one. Note that the frequency pass
writes no symbols, so with one carrier pass bank 1 holds nothing from this
acquisition.

After the last carrier pass the sequencer saves the context of channel
``c``: word ``8c`` holds the last ``car_freq_out`` in bits 15:0 and the last
``car_phase_out`` in bits 27:16, and word ``8c + 1 + k`` holds tap ``k`` in
bits 31:0. All other bits are 0. Only an acquisition that ends with ``ok``
reaches ``SAVE``, and its record sets the valid bit.

Record
""""""

The record is built from the sequencer's registers in ``RECORD``. It is
written into the result buffer at the ``clk_core`` edge that ends the first
``RECORD`` cycle in which the buffer has room. At that same edge busy
falls, ``STATUS`` bits 6:1 take the record's status and retries, and an
``ok`` record sets its channel's valid bit. The set thus waits with the
record when the buffer is full, and a ``CTX_CLEAR`` that comes while busy
cannot outlast it (DR-22). When
the output register was empty, ``res_valid`` is 1 from that edge on. A
``bad_config`` record is written at the third edge after the start.

.. list-table:: Record fields by status
   :header-rows: 1

   * - status
     - fields set
   * - ``ok``
     - all
   * - ``no_sof``, ``bad_header``
     - ``channel``, ``status``, ``retries``, ``sof_peak``
   * - ``no_data``, ``capture_reset``, ``bad_config``, ``short_window``
     - ``channel``, ``status``, ``retries``

Every field not listed is 0. ``frame_start`` is ``cap_window_start`` of the
last capture plus ``sof_pos`` of its header pass, modulo 2^32.
``rate_index`` is the winning candidate, ``loop_rate`` is ``rs_loop_rate``
of the header pass, ``freq`` and ``phase`` are the last carrier pass's
outputs, and ``modcod``, ``frame_type`` and ``pls_metric`` come from the
decoder. ``tap_set`` bit 1 is the sampled valid bit.

``PASS_CYCLES`` is written at the done event of every header pass. It is
the number of cycles from the cycle of the pass's first word transfer
(``fb_valid`` and ``fb_ready`` both 1) to the cycle of the done event,
saturated at 65,535.

Result buffer
"""""""""""""

The buffer has an output register, which drives ``res_data``, and a hold
register behind it. A record goes to the output register when that is empty
or leaves in the same cycle, else to the hold register. When the output
record leaves and a record is held, the held one moves up in the same cycle.
``res_ready`` acts directly on this move, so a record leaves exactly in the
cycle of its handshake and ``res_valid`` and ``res_data`` stay unchanged
until then. The buffer is full when both registers hold a record. The
sequencer tests the full flag from its register, so ``res_ready`` reaches
no further than the buffer. An acquisition that ends while the buffer is
full stays in ``RECORD``, busy, until a record leaves.

``RESULT0`` to ``RESULT3`` read the last record written, whether or not it
has left. They read 0 until the first record after a core reset.

Register file and crossing
""""""""""""""""""""""""""

Because ``clk_cfg`` is ``clk_core`` divided by two with rising edges
aligned, every path between the two domains is a synchronous path with one
``clk_core`` period, and no synchronizer is used between them. The core
reads the configuration registers directly when it starts.

Everything that the core holds is reached through two level requests from
the register file, each answered by an acknowledge from the core:

* ``START`` writes raise ``start_request`` with ``start_go`` (bit 0 with its
  byte strobe). The core acknowledges at the first ``clk_core`` edge that
  sees the request and refuses when it is in reset, or when ``start_go`` is 1 and it is busy.
* Reads of ``STATUS``, ``PASS_CYCLES``, ``RESULT0`` to ``RESULT3``, ``CTX``
  and ``SYM`` raise ``mem_request`` with the word address. Core registers
  are answered at the first edge that sees the request. RAM words are read
  only while idle and are answered at the fourth edge.

The register file drops the request when it sees the acknowledge, and the
core drops the acknowledge when the request falls. Because the core
decides against its own state in one cycle, busy and reset are exact for
every access, and the register file needs no view of the core reset. The
acknowledge registers keep working while the core is in reset, so a
request is always answered. A START that the core takes completes with
OKAY.

.. list-table:: Core-side answers
   :header-rows: 1

   * - access
     - idle
     - busy
     - core in reset
   * - START, bit 0 set
     - OKAY, starts
     - SLVERR
     - SLVERR
   * - START, bit 0 clear
     - OKAY, no effect
     - OKAY, no effect
     - SLVERR
   * - read ``STATUS``
     - OKAY
     - OKAY
     - OKAY, 0x80
   * - read ``PASS_CYCLES``
     - OKAY
     - OKAY
     - OKAY, 0
   * - read ``RESULTn``
     - OKAY
     - OKAY
     - SLVERR, 0
   * - read ``CTX``, ``SYM``
     - OKAY
     - SLVERR, 0
     - SLVERR, 0

``CTX_CLEAR`` drives its byte-masked bits for one ``clk_cfg`` cycle, which
spans two ``clk_core`` cycles. ``acq_ctx_store`` registers them and clears
only in the first of the two, because a save in the first cycle would
otherwise be cleared again in the second (DR-22). Two clears are at least
two ``clk_cfg`` cycles apart, since a write waits for the previous
response, so the edge detection never merges them. A save and a clear in
the same cycle leave the bit set.

AXI slave
"""""""""

The slave registers every request input and has three holding flags, one
each for the write address, the write data and the read address. A
transfer on AW, W or AR sets its flag and stores the payload. The ready
outputs come from registers and follow these rules:

* ``cfg_arready`` is 1 when no read is held, no response is waiting and
  the write is not complete (address and data both held).
* ``cfg_awready`` and ``cfg_wready`` are 1 when their own flag is clear,
  no read is held and no response is waiting.

All three are 1 while idle, so a read and a write presented in one cycle
are both taken. A held read is always served before a held write. The read
of a register is answered in the cycle after it is taken, so it returns the
value from before a write taken with it. The write runs when both halves
are held, no read is held and the R channel is empty. A read can be taken
between a write's address and its data, and is then served first. Only
one response is outstanding at any time, so ``cfg_bvalid`` and
``cfg_rvalid`` are never 1 together.

Writes to registers apply the byte strobes, and bits beyond a register's
width are dropped. A write to ``ID``, ``STATUS``, ``PASS_CYCLES``,
``RESULTn``, ``CTX``, ``SYM`` or an unmapped address completes with SLVERR
and no effect. A read of an unmapped address completes with SLVERR and
reads 0. ``START`` and ``CTX_CLEAR`` read 0.

Stores
""""""

Each store registers its address, data and enables in front of the macro,
so read data comes two cycles after the request. A cycle with ``ce`` low
leaves the macro output undefined, so a reader takes the data in exactly
that cycle.

The symbol store has four requesters, which never overlap in time, so the
sequencer's state selects the owner instead of an arbiter. While idle the
register bridge reads either bank. While busy, ``hdr_we`` writes bank 0
only during the header pass, ``eqs_we`` writes the sequencer's bank only
during a carrier pass, and ``pls_rd_en`` reads bank 0. A write from a unit
outside its pass is dropped. Should two requests meet, the carrier write
goes first, then the header write, then the decoder read.

The context store belongs to the sequencer while busy (warm-start reads
and the save) and to the register bridge while idle. Its 16 valid bits are
flops. ``rst_core_n`` clears them, ``CTX_CLEAR`` clears them and an ``ok``
record sets them.

Resets
""""""

``acq_reset_sync`` gives each of the core and configuration domains its
reset, and every register that needs one resets synchronously. The record
and payload registers have no reset.

.. list-table:: Control group in reset
   :header-rows: 1

   * - reset
     - effect on the control group
   * - ``rst_core_n``
     - The sequencer returns to ``IDLE`` and drops any acquisition with
       no record. The result buffer empties and ``res_valid``, gated by
       the synchronized reset after its register, is 0 from the first
       reset cycle. ``STATUS``, ``PASS_CYCLES``, the last record and the
       valid bits clear. The register file keeps its values and the
       core-side answers follow the table above.
   * - ``rst_cfg_n``
     - The registers return to their reset values and any waiting request
       is dropped. ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,
       ``cfg_bvalid`` and ``cfg_rvalid`` are gated by the synchronized
       reset after their registers, so no transfer completes in a reset
       cycle. The running acquisition finishes on its sampled values and
       its record leaves on the result port. The ready outputs are 1 in
       the first cycle after the reset.
   * - ``rst_cap_n``
     - The acquisition ends with ``capture_reset``, at once while it
       waits for the capture and at the next ``PASS_END``,
       ``WINDOW_CHECK`` or ``MISS`` after it, up to its last carrier pass.

A core reset while a START request is waiting returns SLVERR, and a START
that reaches the core in its first cycle out of reset is taken. Note that
both domains' resets must last at least 8 cycles of their own clock. A
shorter ``rst_cfg_n`` could raise a new request while the core still
answers the one that the reset dropped.
