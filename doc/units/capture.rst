Capture units
^^^^^^^^^^^^^

``acq_capture`` takes the channelizer's samples on ``clk_cap``, carries them
through the two-clock FIFO and writes a window of 3,072 words into the frame
buffer on ``clk_core``. Between captures it replays that window to the
resampler as the word stream, as often as the passes need it. The group holds
``acq_cap_ingress`` on ``clk_cap``, ``acq_cap_fifo`` and ``acq_fb`` on
``clk_core``, the FIFO macro behind ``acq_ram_fifo`` and the twelve
frame-buffer banks behind ``acq_ram_fb``. The capture domain's
``acq_reset_sync`` is also inside the group, so ``rst_cap_n`` enters it as a
raw port.

Ports
"""""

Every strobe lasts one ``clk_core`` cycle.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_cap``, ``rst_cap_n``
     - in
     - 1
     -
     - capture clock and its raw reset
   * - ``cap_data``, ``cap_valid``
     - in
     - 32, 1
     - ``clk_cap``
     - the capture port of the block
   * - ``clk_core``, ``rst_n``
     - in
     - 1
     -
     - core clock and the core domain's synchronized reset
   * - ``scan_en``
     - in
     - 1
     -
     - not used up to release 1.3, which has no clock gates in the group;
       in release 1.4 the test enable of the frame-buffer and FIFO gates
   * - ``cap_arm``
     - in
     - 1
     - ``clk_core``
     - start a capture into word 0
   * - ``cap_stop``
     - in
     - 1
     - ``clk_core``
     - abandon the capture, with no ``cap_done``
   * - ``cap_done``
     - out
     - 1
     - ``clk_core``
     - the capture has ended
   * - ``cap_ok``
     - out
     - 1
     - ``clk_core``
     - with ``cap_done``: 1 for a full window, 0 for a capture ended by a
       capture-domain reset. Held until the next ``cap_done``.
   * - ``cap_window_start``
     - out
     - 32
     - ``clk_core``
     - sample time of sample 0 of word 0, valid from ``cap_done`` with
       ``cap_ok`` until the next ``cap_arm``
   * - ``cap_in_reset``
     - out
     - 1
     - ``clk_core``
     - the capture domain is in reset, seen through a synchronizer
   * - ``pass_start``
     - in
     - 1
     - ``clk_core``
     - stream words 0 to 3,071
   * - ``fb_valid``, ``fb_data``, ``fb_ready``, ``fb_last``
     - out, out, in, out
     - 1, 64, 1, 1
     - ``clk_core``
     - the word stream. ``fb_last`` marks word 3,071 and, like ``fb_data``,
       means nothing while ``fb_valid`` is low.

``cap_arm`` and ``pass_start`` are taken only while the group is idle, that
is after ``cap_done``, after ``cap_stop`` or after the word with ``fb_last``
has moved. At other times they are ignored. If both arrive in one idle
cycle, the capture starts and the pass is dropped.

Word format and time base
"""""""""""""""""""""""""

A transfer carries two complex samples ``{Q1, I1, Q0, I0}`` of 8-bit two's
complement, sample 0 the earlier. The ingress pairs two transfers into one
frame-buffer word, the earlier transfer in the low half, so a word reads
``{Q3, I3, Q2, I2, Q1, I1, Q0, I0}`` with sample 0 in bits 15:0. Sample
``n`` of the window (0 to 12,287) is therefore lane ``n mod 4`` of word
``floor(n / 4)``.

``ctime`` counts every transfer that the ingress takes from the port,
captured or not, from 0 after each capture-domain reset, and wraps at 2^32.
A transfer at ``ctime = t`` holds the samples at sample times ``2t`` and
``2t + 1``. The first transfer of a capture is the first one that meets the
synchronized enable in the ingress. Its ``ctime`` is latched, and
``cap_window_start`` reports ``2 * ctime`` of it modulo 2^32. For example,
if the first transfer of a capture is the 100th since the capture reset
(``ctime`` = 99), ``cap_window_start`` is 198 and word 5 holds the samples at
times 218 to 221.

The latched ``ctime`` crosses to ``clk_core`` as held data. A flag in the
ingress rises one ``clk_cap`` cycle after the latch and falls with the
enable, and the core copies the value in every cycle of the capture in which
it sees the synchronized flag high. A flag from the previous capture that is
seen late can therefore not leave a stale value behind, because the new flag
always comes before the first word.

Capture handshake
"""""""""""""""""

A capture runs as follows.

1. ``cap_arm`` moves the group into a wait. It stays there until the
   ingress's acknowledgement is low, the FIFO is empty and both domains are
   out of reset. Words that still arrive meanwhile are read and dropped.
2. The core raises the capture enable. It reaches ``clk_cap`` through an
   ``acq_sync``, and the ingress returns it through another one as the
   acknowledgement.
3. The ingress pairs transfers from the first one at which it sees the
   enable, and writes each word into the FIFO.
4. The core reads every word as soon as its pointer has crossed and writes
   it into the frame buffer, from word address 0 up. A word takes two cycles
   from the FIFO read to the bank write.
5. With the write of word 3,071 the core drops the enable. It keeps reading
   and dropping words until the acknowledgement has fallen and the FIFO is
   empty, and then strobes ``cap_done`` with ``cap_ok`` = 1.

The ingress holds its acknowledgement high for one more ``clk_cap`` cycle
whenever a word is being written as the enable falls. The last write pointer
therefore changes at least one ``clk_cap`` edge before the acknowledgement
falls, and because that edge is longer than a ``clk_core`` cycle, the core
never sees the acknowledgement low before the final pointer. When the enable
falls, a half-filled pair in the ingress is dropped, so the next window
starts on a fresh pair.

``cap_stop`` returns the group to idle at once, and no ``cap_done`` follows. A
``cap_stop`` in the cycle of ``cap_done`` has no effect, because the group
is then already idle.
The enable stays high after a stop until the acknowledgement has been seen
high, and only then falls. A shorter pulse might never be seen by the
ingress, or be seen late, and its acknowledgement could then pass for the
one of the next capture. A ``cap_arm`` right after a stop therefore waits
for the whole handshake to finish.

The FIFO has no full flag. The ingress writes at most one word every two
``clk_cap`` cycles (360 million words a second), and the read side takes one
word in every ``clk_core`` cycle (1,062 million a second) in every state, so
the FIFO holds only the few words of the pointer crossing. Note that the
frame buffer never stalls a capture, because passes and captures never
overlap.

The figures below were measured in the unit testbench with ``cap_valid``
high in every cycle, over twelve phases of ``clk_cap`` against ``clk_core``
and with synchronizers that resolve a changing bit one edge late at random.

.. list-table::
   :header-rows: 1

   * - interval
     - ``clk_core`` cycles
   * - edge taking ``cap_arm`` to the edge that loads the first bank write
       (group idle and empty)
     - 10 to 14
   * - enable fall to ``cap_done``
     - 8 to 12
   * - ``cap_arm`` to ``cap_done``
     - 9,083 to 9,089
   * - transfers between the one at ``cap_arm`` and the first of the window
     - 2 to 4

Resets
""""""

The FIFO pointers, the pairing register, the first-transfer flag and the
acknowledgement form one reset group. On the ``clk_cap`` side the group is
held in reset while the capture domain's reset is asserted or the core's
``rst_n``, seen through an ``acq_sync``, is low. On the ``clk_core`` side
the read pointer, the crossed write pointer and the crossed flags are held
in reset while ``rst_n`` is low or the ``clk_cap`` side of the group, seen
through an ``acq_sync``, is in reset. The core thus ignores FIFO status
until both sides are out of reset. ``ctime`` belongs to the capture domain
alone and is cleared only by ``rst_cap_n``.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``rst_cap_n`` during a capture
     - ``cap_done`` with ``cap_ok`` = 0, 4 to 5 ``clk_core`` cycles after
       the capture domain enters reset. Transfers are not counted or
       captured while the domain is in reset, and ``ctime`` restarts at 0.
   * - ``rst_cap_n`` before or during the wait after ``cap_arm``
     - ``cap_done`` with ``cap_ok`` = 0
   * - ``rst_n`` during a capture
     - the capture is abandoned with no ``cap_done``. The ingress drops
       its pair and clears its pointer when it sees the reset.
   * - ``rst_n`` during a pass
     - the stream stops, and ``fb_valid`` falls at the first edge of the
       reset
   * - ``cap_arm`` in the first cycle after either reset
     - accepted. The capture waits until both sides of the group are out
       of reset.

A core reset reaches the ``clk_cap`` side and returns in at most 9
``clk_core`` cycles (three ``clk_cap`` edges through the synchronizer, one
for the group register and three ``clk_core`` edges back). ``rst_n`` stays
low for at least 10 cycles when ``rst_core_n`` lasts the required 8, so the
core never leaves reset while the ``clk_cap`` side still shows its old
pointer. A capture-domain reset reaches the core as ``cap_in_reset`` one
``clk_cap`` cycle before the group state does, so the capture is ended
before the pointers are cleared.

Frame buffer
""""""""""""

Word address ``w`` (0 to 3,071) selects bank ``w[11:8]`` and row ``w[7:0]``.
The banks are instances ``gen_bank[0].u_ram`` to ``gen_bank[11].u_ram`` of
``acq_ram_fb``, each one ``fakeram_256x64``. They stand in three columns of
four, and each column has its own registers, which drive the macro pins
with no logic between.

.. list-table::
   :header-rows: 1

   * - column
     - banks
     - registers
   * - A
     - 0 to 3
     - ``col_a_ce_q[3:0]``, ``col_a_we_q``, ``col_a_addr_q[7:0]``,
       ``col_a_wdata_q[63:0]``
   * - B
     - 4 to 7
     - ``col_b_ce_q[3:0]``, ``col_b_we_q``, ``col_b_addr_q[7:0]``,
       ``col_b_wdata_q[63:0]``
   * - C
     - 8 to 11
     - ``col_c_ce_q[3:0]``, ``col_c_we_q``, ``col_c_addr_q[7:0]``,
       ``col_c_wdata_q[63:0]``

Bit ``k`` of a column's ``ce`` register enables bank ``4c + k`` of column
``c``. The three address, write-enable and write-data registers of a column
are equal by construction, so synthesis must keep them apart. Capture writes
and pass reads share these registers. They never meet, because a pass runs
only while no capture is open.

A read takes three edges. The first loads the column registers, the second
clocks the macro, and on the third the macro's ``rd_out`` passes through the
12:1 bank select into ``rdata_q``. The select is a one-hot AND-OR decoded
from ``read_select_q``, which holds the read's bank in the macro cycle, so
nothing but the select stands between the macros and ``rdata_q``.

Word stream
"""""""""""

``pass_start`` issues the read of word 0 in its own cycle, and the group
then issues one read per cycle up to word 3,071. Each word passes
``rdata_q`` into a queue of five entries, whose head drives ``fb_data``. A
word moves in a cycle with ``fb_valid`` and ``fb_ready`` high, and the
group returns to idle as the word with ``fb_last`` moves.

A read is issued only when a queue entry is reserved for it, so back-pressure
never loses a word. A reservation lasts from the issue to the word's
departure, which is at least four cycles, and the issue logic sees a
departure one cycle late, because it uses only registered counts. Five
entries therefore sustain one word per cycle while ``fb_ready`` stays high,
and fewer would not.

.. list-table::
   :header-rows: 1

   * - interval
     - ``clk_core`` cycles
   * - ``pass_start`` to ``fb_valid`` high
     - 4
   * - 3,072 words with ``fb_ready`` always high
     - 3,072

``fb_valid`` and ``fb_data`` hold while ``fb_ready`` is low.
