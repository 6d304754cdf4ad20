Blusher-ACQ interface
=====================

The block ``acq`` has three clock domains and one reset per domain. Every
output comes from a register. Every input goes to a register, except the
three ready inputs (``res_ready``, ``cfg_bready``, ``cfg_rready``), which
enable their output stage directly, so that a transfer is never repeated.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     - west, mid-height, M6
     - main clock, 1.0625 GHz
   * - ``clk_cfg``
     - in
     - 1
     -
     - north
     - ``clk_core`` divided by two at the chip top, rising edges aligned
   * - ``clk_cap``
     - in
     - 1
     -
     - west, southern third
     - channelizer clock, 720 MHz, asynchronous
   * - ``rst_core_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``rst_cfg_n``
     - in
     - 1
     - async
     - north
     - configuration reset, active low
   * - ``rst_cap_n``
     - in
     - 1
     - async
     - west
     - capture reset, active low
   * - ``cap_data``
     - in
     - 32
     - ``clk_cap``
     - west
     - two complex samples ``{Q1, I1, Q0, I0}``, 8-bit two's complement,
       sample 0 first
   * - ``cap_valid``
     - in
     - 1
     - ``clk_cap``
     - west
     - ``cap_data`` holds two samples in this cycle
   * - ``cfg_*``
     - 
     - 
     - ``clk_cfg``
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data (table below)
   * - ``res_data``
     - out
     - 128
     - ``clk_core``
     - east
     - result record
   * - ``res_valid``
     - out
     - 1
     - ``clk_core``
     - east
     - ``res_data`` holds a record
   * - ``res_ready``
     - in
     - 1
     - ``clk_core``
     - east
     - tracker takes the record in a cycle with ``res_valid`` high
   * - ``scan_en``
     - in
     - 1
     - shift clocks
     - south
     - 1 shifts the chains and opens every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 in test, enables ``scan_out``; 0 in function
   * - ``scan_in``
     - in
     - 16
     - shift clocks
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift clocks
     - south
     - chain outputs, 0 while ``scan_mode`` is 0

The AXI4-Lite ports are ``cfg_awaddr[11:0]``, ``cfg_awvalid``,
``cfg_awready``, ``cfg_wdata[31:0]``, ``cfg_wstrb[3:0]``, ``cfg_wvalid``,
``cfg_wready``, ``cfg_bresp[1:0]``, ``cfg_bvalid``, ``cfg_bready``,
``cfg_araddr[11:0]``, ``cfg_arvalid``, ``cfg_arready``, ``cfg_rdata[31:0]``,
``cfg_rresp[1:0]``, ``cfg_rvalid`` and ``cfg_rready``. Protection signals are
not present. Addresses are byte addresses, and bits 1 and 0 are ignored.

Timing budgets
~~~~~~~~~~~~~~

Port delays are given against the mean clock arrival at the registers.

============ ======== =============== ===============
ports        clock    input (ps)      output (ps)
============ ======== =============== ===============
``cap_*``    clk_cap  0 min, 650 max
``cfg_*``    clk_cfg  0 min, 900 max  0 min, 900 max
``res_*``    clk_core 0 min, 380 max  0 min, 380 max
all (shift)  5 ns     0 min, 2000 max 0 min, 2000 max
============ ======== =============== ===============

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output carries
10 fF.

Capture port
------------

The channelizer sends the selected channel's samples. A transfer is a cycle
of ``clk_cap`` with ``cap_valid`` high, and there is no back-pressure. Every
transfer, captured or not, advances the 32-bit capture time base ``ctime``
by one. ``ctime`` is 0 after ``rst_cap_n`` and wraps at 2^32. Sample 0 of the
transfer at ``ctime = t`` has sample time ``2t`` and sample 1 has ``2t + 1``
(modulo 2^32), and frame starts in the result record are given in this
sample time.

While a capture is armed, the ingress pairs transfers into 64-bit words
``{Q3, I3, Q2, I2, Q1, I1, Q0, I0}``, the earlier transfer in the low half.
The first transfer of a capture is the first one at whose ``clk_cap`` edge
the ingress sees the enable. When the enable falls, a half-filled pair is
dropped. Words that reach the core after the 3,072nd are read from the FIFO
and dropped, so the frame buffer holds exactly the 3,072 words that followed
the enable, with the oldest at word address 0.

The channelizer must hold the channel's level between 24 and 127 LSB rms
for a valid acquisition, counting I and Q together. In the reference model
at 30 dB Es/N0, 40 draws at each level over the four families were all
``ok`` in that range with the frequency within 1 of the truth (2^-16
cycles a symbol), although 35% of the samples reach full scale at 127 LSB
(``python3 -m model.timing_start --part level``, run at b35063e). From 6
to 12 LSB, 1 to 5 of the 40 records ended about 44 off in frequency, and at
4 LSB 17 reported a wrong MODCOD as ``ok``. The search unit's default gains are set for about
40 LSB, and the gain of its timing detector falls with the square of the
level.

Result port
-----------

A record is transferred in each ``clk_core`` cycle with ``res_valid`` and
``res_ready`` both high. ``res_valid`` and ``res_data`` stay unchanged until
that cycle, with one exception from release 1.1 on: a waiting record that
the core finds to be older than a capture reset turns into a
``capture_reset`` record in place (see Resets). The output buffer holds two
records. An acquisition that ends
while both are full waits, busy, until one leaves, so no record is lost or
reordered.

.. list-table:: Result record
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 31:0
     - ``frame_start``
     - sample time (``2 * ctime``) of the on-time sample of the first SOF
       symbol
   * - 34:32
     - ``rate_index``
     - winning candidate rate
   * - 52:35
     - ``loop_rate``
     - samples per symbol from the timing loop at the end of the header
       pass, unsigned, 16 fractional bits
   * - 68:53
     - ``freq``
     - carrier offset in cycles per symbol, signed, 16 fractional bits
   * - 80:69
     - ``phase``
     - carrier phase at the first SOF symbol, in turns, 12 fractional bits
   * - 85:81
     - ``modcod``
     - from the signalling field
   * - 87:86
     - ``frame_type``
     - bit 1 short frame, bit 0 pilots present
   * - 89:88
     - ``tap_set``
     - bit 0 symbol store bank holding the final equalized symbols, bit 1
       the equalizer started from saved taps
   * - 93:90
     - ``channel``
     - channel of the acquisition
   * - 96:94
     - ``status``
     - table below
   * - 99:97
     - ``retries``
     - recaptures used
   * - 115:100
     - ``sof_peak``
     - correlation peak magnitude, saturated
   * - 127:116
     - ``pls_metric``
     - largest Hadamard magnitude, saturated

When the status is not ``ok``, every field holds 0 except ``status``,
``channel``, ``retries`` and, for ``no_sof`` and ``bad_header``,
``sof_peak``.

.. list-table:: Status codes
   :header-rows: 1

   * - code
     - name
     - meaning
   * - 0
     - ``ok``
     - frame found and decoded, context saved
   * - 1
     - ``no_data``
     - 3,072 words did not arrive within ``CAP_TIMEOUT``
   * - 2
     - ``no_sof``
     - no correlation peak passed ``SOF_THRESH`` in the last capture
   * - 3
     - ``capture_reset``
     - the capture domain was in reset after the capture was armed and
       before the last carrier pass ended, or, from release 1.1, before
       the record left (see Resets)
   * - 4
     - ``bad_config``
     - no candidate rate enabled, or a rate outside 1.5 to 4.0
   * - 5
     - ``bad_header``
     - the Hadamard maximum did not pass ``PLS_THRESH`` in the last capture
   * - 6
     - ``short_window``
     - fewer than ``MIN_SYMBOLS`` symbols follow the header in the last
       capture

Registers
---------

Registers are 32 bits wide. Reserved bits read 0 and ignore writes.
``cfg_wstrb`` selects the bytes written. A write to a read-only or
unmapped address, or a read of an unmapped address, completes with SLVERR
(``cfg_bresp`` or ``cfg_rresp`` = 2) and no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x41435131
     - block identity
   * - 0x004
     - ``START``
     - WO
     - 
     - bit 0: 1 starts an acquisition of channel ``CHANNEL``. Reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - bit 0 busy, bits 3:1 status of the last record (from release 1.1,
       ``capture_reset`` once a capture reset has turned it), bits 6:4
       retries used, bit 7 the core is in reset, bits 31:16 per-channel
       context valid
   * - 0x00C
     - ``CHANNEL``
     - RW
     - 0
     - bits 3:0 channel for the next start
   * - 0x010
     - ``RATE_EN``
     - RW
     - 0x01
     - bits 7:0 enable of candidate rates 0 to 7
   * - 0x014
     - ``CAP_TIMEOUT``
     - RW
     - 0x40000
     - bits 23:0 capture time-out in units of 16 ``clk_core`` cycles
   * - 0x018
     - ``SOF_THRESH``
     - RW
     - 0x38
     - bits 7:0 peak against mean correlation magnitude, 4 fractional bits
   * - 0x01C
     - ``PLS_THRESH``
     - RW
     - 0xE0
     - bits 7:0 Hadamard maximum against the sum of folded magnitudes, 8
       fractional bits
   * - 0x020
     - ``RETRIES``
     - RW
     - 3
     - bits 2:0 recaptures allowed after a miss
   * - 0x024
     - ``CARRIER_PASSES``
     - RW
     - 4
     - bits 2:0 carrier and equalizer passes, 1 to 7 (0 counts as 1). With
       1 the frequency is only the lag-one estimate, and with 2 the last
       symbol store bank is written with the loop open. At least 3 are
       recommended. The reset value acquires the workload case within its
       frequency tolerance.
   * - 0x028
     - ``SCRAMBLE_INIT``
     - RW
     - 0x00001
     - bits 17:0 start state of the x register of the physical-layer
       scrambling sequence (0x00001 is code 0)
   * - 0x02C
     - ``MIN_SYMBOLS``
     - RW
     - 0x400
     - bits 12:0 symbols that must follow the header in the window
   * - 0x030
     - ``GAINS``
     - RW
     - 0x0006_5742
     - bits 3:0 timing loop proportional shift, 7:4 timing loop integral
       shift, 11:8 phase loop proportional shift, 15:12 phase loop
       integral shift, 19:16 equalizer step shift
   * - 0x034
     - ``CTX_CLEAR``
     - WO
     - 
     - bits 15:0: a 1 clears that channel's context valid bit
   * - 0x038
     - ``PASS_CYCLES``
     - RO
     - 0
     - bits 15:0 cycles of the last header pass, from its first frame
       buffer read to its done event
   * - 0x040 + 4n
     - ``RATE0`` .. ``RATE7``
     - RW
     - 0x20000
     - bits 17:0 samples per symbol of candidate n, 16 fractional bits.
       The signal's true rate must lie within 250 ppm of an enabled
       candidate for a valid acquisition (reference model at 27 dB
       Es/N0, ``python3 -m model.timing_start --part rate_offset``). A
       signal farther from every enabled candidate is outside the input
       range.
   * - 0x060 + 4n
     - ``RESULT0`` .. ``RESULT3``
     - RO
     - 0
     - the last record, bits 32n+31 to 32n, as it leaves or would leave
       on the result port (from release 1.1, after a capture reset that
       turned it into ``capture_reset``)
   * - 0x400 .. 0x7FC
     - ``CTX``
     - RO
     - 
     - context RAM, 64-bit word a at 0x400 + 8a (low half) and 0x404 + 8a
   * - 0x800 .. 0xFFC
     - ``SYM``
     - RO
     - 
     - symbol store, bank b word a at 0x800 + 0x400b + 4a

Ordering and conflicts
~~~~~~~~~~~~~~~~~~~~~~

The slave serves one transaction at a time. The write address and data
may arrive in either order, and a write is accepted when both are present.
When a read and a write are both presented in one cycle, the read is served
first, so a read of the written address returns the value from before the
write. ``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` are 1 only while
no response is outstanding, so a second request waits until ``cfg_bready``
or ``cfg_rready`` has taken the previous response.

A ``START`` while busy completes with SLVERR and has no effect. A write
of ``START`` with bit 0 clear completes with OKAY and has no effect, except
during a core reset, when it gets SLVERR. ``PASS_CYCLES`` reads 0 during a
core reset. A ``START``
with no candidate rate enabled, or an enabled rate outside 0x18000 to
0x3FFFF, is accepted and ends at once with ``bad_config``. Registers may be
written while busy. The acquisition runs with the values it sampled in the
cycle of its start.

Reads of ``CTX`` and ``SYM`` while busy, or while the core is in reset,
complete with SLVERR and read 0, because the passes own both memories.
Writes to them always complete with SLVERR.

A ``CTX_CLEAR`` acts at exactly one ``clk_core`` edge, the first after the
``clk_cfg`` edge at which its ``cfg_bvalid`` rises, so a ``STATUS`` read
issued after the response shows the bits cleared. An acquisition that ends
with ``ok`` sets its channel's valid bit at the edge at which its record is
written and busy falls. When the clear and the set fall on the same edge,
the set wins, and otherwise the later of the two decides. A clear while
busy thus never removes the bit of an acquisition that ends with ``ok``.
A clear whose ``cfg_bvalid`` rises at or after the edge at which busy falls
removes it. Because the slave serves one write at a time, a ``START``
written after a ``CTX_CLEAR`` of its channel always starts cold.

Resets
------

Each reset is asserted asynchronously at its synchronizer and released
after two edges of its own clock. Two further plain flops make assertion
synchronous as well, and every register, handshake gate and crossing status
in the domain uses that output. A domain is *in reset* from the second of
its clock's rising edges after its reset input falls until the fourth
rising edge after it rises again. No handshake completes on a port while
its domain is in reset. A reset must last at least 8 cycles of its clock.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_cap_n``
     - Ingress, capture time base and capture FIFO clear. The core ignores
       FIFO status until both domains are out of reset, and a running
       acquisition ends with ``capture_reset`` as described below.
       ``cap_valid`` is ignored.
   * - ``rst_core_n``
     - Sequencer, datapath, result port and capture FIFO clear.
       ``res_valid`` is 0. AXI accesses to ``START``, ``RESULT*``, ``CTX``
       and ``SYM`` complete with SLVERR and no effect, ``STATUS`` reads
       with bit 7 set and all other bits 0, and the other registers keep
       their values. Context valid bits clear.
   * - ``rst_cfg_n``
     - The AXI port and all registers return to their reset values.
       ``cfg_awready``, ``cfg_wready``, ``cfg_arready``, ``cfg_bvalid`` and
       ``cfg_rvalid`` are 0. A running acquisition finishes with the values
       it sampled at its start, and its record still leaves on the result
       port.

A capture reset restarts ``ctime``, so a window taken before it has no
frame start in the new time base. The acquisition therefore ends with
``capture_reset`` when the capture domain is in reset at any time from the
arm of its capture (each recapture is armed anew) to the end of its last
carrier pass. During the capture it ends at once. Later it ends when the
running pass or header decode finishes, and no context is saved. The
record's ``retries`` field gives the recaptures used before the reset.

The core sees the capture domain's reset 2 or 3 ``clk_core`` edges after
the domain enters reset; the synchronizer decides which, and only when the
domain enters reset close to a ``clk_core`` edge. The domain enters reset
at the second ``clk_cap`` rising edge after ``rst_cap_n`` falls. The
sequencer stops looking at the end of the last carrier pass, 6 ``clk_core``
cycles before an ``ok`` record is written when the result buffer has room.

Release 1.1 closes the rest of that window at the result port. A record,
``ok`` or not, that has not completed its handshake when the core sees the
capture domain in reset leaves with status ``capture_reset``:

- Seen means that the core's synchronized copy of the capture domain's
  reset is high in a ``clk_core`` cycle S. The record is turned if S lies
  after the arm of its last capture (for ``bad_config``, after its start)
  and before the cycle of its handshake. A record whose handshake takes
  place in cycle S leaves unchanged, and so does every record that left
  before.
- Measured against the ``clk_core`` edge that completes the handshake, a
  capture domain that enters reset more than 4 ``clk_core`` cycles before
  that edge gives ``capture_reset``, and one that enters reset less than 3
  cycles before it leaves the record unchanged. Between the two the
  synchronizer decides.
- This holds wherever the record is: written in or after cycle S, waiting
  in the sequencer for room in the buffer, in the second buffer entry or in
  the output register with ``res_ready`` low. Every record in the buffer at
  S is turned, so a burst of waiting records all leave as
  ``capture_reset``.
- A turned record reads like any other ``capture_reset`` record:
  ``channel`` and ``retries`` keep their values, ``status`` is 3 and every
  other field is 0. In particular its frame start reads 0, never a value
  in the old time base. ``res_data`` changes to that form in the cycle
  after S while ``res_valid`` stays high.
- ``RESULT0`` to ``RESULT3`` read the last record in the form in which it
  leaves, and the status field of ``STATUS`` reads ``capture_reset`` once
  the last record is turned. The retries field is unchanged.
- A reset seen before the end of the last carrier pass ends the
  acquisition without a save, as before. A reset seen later changes only
  the record: the acquisition's context, written in the cycles before the
  record, stays saved and its valid bit is set, since the taps, frequency
  and phase do not depend on the capture time base.

Release 1.0 (the RTL frozen for run r8) did otherwise: a capture domain
that entered reset less than about 8 ``clk_core`` cycles before an ``ok``
record was written, or while the record waited for room or sat in the
buffer, left that record ``ok`` with a frame start in the old time base.
The STATUS and RESULT registers showed the same ``ok`` record.
