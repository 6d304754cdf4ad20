Clocking
========

The block has three clock trees, one for each clock port. ``clk_core``
clocks the symbol path, the frame buffer and the other SRAMs, ``clk_cfg``
clocks the AXI4-Lite registers and is balanced to ``clk_core`` because the
two are edge-aligned at the chip top, and ``clk_cap`` clocks the capture
side of the two-clock FIFO. In scan shift the tester drives all three ports
from one 200 MHz clock. The trees are built by ``flow/cts.tcl`` after
detailed placement, and every figure below is from the routed run r8
(RTL of commit ffb726d) with extracted parasitics, unless it names
another run.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - entry
     - tree sinks
     - tree buffers
     - levels
   * - ``clk_core``
     - 941.176
     - west edge, mid-height, M6
     - 11,614
     - 656
     - 8
   * - ``clk_cfg``
     - 1882.353
     - north edge
     - 379
     - 24, and 5 root buffers
     - 3
   * - ``clk_cap``
     - 1388.889
     - west edge, southern third
     - 219
     - 20
     - 4

Tree structure
--------------

The trees are built from LVT buffers (``BUFx4`` to ``BUFx12f``, with a
``BUFx16f`` at each root), for a clock-pin slew of at most 60 ps at SS, so
that the 60 ps limit at TT holds with room. The builder may not skew
registers on purpose. Clock wires are estimated on M5 while the tree is
built, because the platform's default clock wire (51 ohm/um) is nearly
three times as resistive as M5 (19 ohm/um), and clock wires are routed
on M4 to M7, none of which comes near that figure.

``clk_core`` enters beside the frame-buffer array, which makes the array the
nearest group of sinks. The nets of its tree that drive only buffers form
the trunk, and the router keeps them on M6 and M7. The trunk has 59 nets in
run r8.

The SRAM clock pins are taken off the clock nets before the tree is built,
because the tree builder would put the macros on a tree of their own and
clock them far ahead of their registers. After the tree, each macro clock
pin gets its own ``BUFx8`` beside it, which meets the rule that each 25 fF
frame-buffer clock pin is driven by a ``BUFx4`` or larger. The capture
FIFO, the context RAM and the two symbol RAMs are unscheduled sinks. Each
hangs from the tree net whose arrival, plus its buffer, comes nearest the
mean register arrival of its clock. Where no net comes within 5 ps, an
early macro gets a ``BUFx4`` ahead of its buffer and a late one a larger
buffer, up to ``BUFx16f``, because the tree has only a few nets near the
macros. Without this the context RAM arrived 41 ps late and the first
symbol RAM 25 ps early in run r5, for 84.7 ps of skew at SS.

``clk_cfg`` has far fewer registers than ``clk_core``, so its own tree is
about 120 ps shorter. Five ``BUFx4`` at its root delay it until its mean
arrival is within 10 ps of that of ``clk_core``. That is judged on the
placement estimate at the clock tree stage. On the routed runs the means
differ by 1.3 ps (e2) to 16.5 ps (c3) at SS, and every path between the
two clocks is timed by the sign-off.

Skew schedule
-------------

The frame-buffer macros are the one scheduled group. An early clock at the
macros gives their read data more time and takes the macros' 50 ps input
hold off the hold buffers, but it comes off the address, data and enable
paths into the macros. The lead is therefore taken from the placed timing
of run r8, with ideal clocks at SS:

.. list-table::
   :header-rows: 1

   * - path
     - worst setup slack (ps)
   * - into the frame-buffer macros
     - 523.9
   * - out of the frame-buffer macros
     - 463.6

The lead is the slack into the banks, less 40 ps for the tree and the
wires, capped at the plan's 60 ps, so it is 60 ps. The twelve macro buffers
share a group buffer in the channel between columns A and B, which hangs
from the ``clk_core`` port beside the array through a chain of ``BUFx4``.
The clock tree stage adds chain buffers and sizes the group buffer until
the group's mean arrival, by the placement estimate, is within 5 ps of an
aim 10 ps inside the lead. The placement estimate reads the group's long
net faster than extraction does, so the group led by 62.4 ps and 64.1 ps
after routing in runs r2 and r3. Global routing therefore trims the group
again on its own estimates, which came within 2.5 ps of extraction in r3
and erred early, until it leads by 45 to 65 ps. Each size is tried once,
and where the sizes step over that window the group keeps the size that
misses it by less. In run r8 the clock tree stage left one chain buffer
and a ``BUFx8`` group buffer (a lead of 81.2 ps on global routes), the
trim read 72.3 ps with ``BUFx6f`` and 28.9 ps with ``BUFx4``, and kept
``BUFx6f``. Extraction put the lead at 67.4 ps at SS, 7.4 ps past the
intent and well within the limit.

No late group is built. At sign-off of run r8 the worst setup path meets at
SS with 37.2 ps to spare, and the loops in the table under Loop slack below
have 36.9 ps or more. No port register is scheduled, and the clock report
checks that no scheduled sink is joined to a port by a timed path.

The offsets are the mean late arrival at a group's clock pins less the
mean late arrival at the unscheduled sinks of its clock. They rest on
the macros' clock pin load from their typical-only Liberty views, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - intended (ps)
     - achieved at SS (ps)
     - achieved at FF (ps)
     - spread in group, SS (ps)
   * - frame buffer
     - 12 ``fakeram_256x64`` clock pins
     - -60
     - -67.4 (estimate)
     - -49.7 (estimate)
     - 9.2

The figures are from ``make clock-report`` on run r8. The lead is smaller
at FF, where the whole tree is faster (a mean arrival of 151.7 ps, against
257.9 ps at SS).

Insertion delay and skew
------------------------

Insertion delay is the latest late arrival at any sink of a clock,
scheduled sinks included, with 5% derates. Skew is taken among the
unscheduled sinks of each clock, which are the registers and the
unscheduled macros.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - insertion at FF (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``clk_core``
     - 274.3
     - 162.5
     - 44.2
     - 26.3
   * - ``clk_cfg``
     - 249.8
     - 146.7
     - 5.6
     - 4.5
   * - ``clk_cap``
     - 157.2
     - 102.7
     - 4.0
     - 3.8

The limits are 350 ps of insertion delay and 80 ps of skew, and the
figures are from run r8. The earliest unscheduled ``clk_core`` sink is the
capture FIFO's read clock (230.1 ps at SS), so that figure rests on the
macro's typical-only view and is an estimate. The latest is a register of
the frame-buffer read queue (274.3 ps), against a mean of 257.9 ps.

``make clock-report`` measures these figures on the routed layout at each
corner and fails on a miss.

Loop slack
----------

The one-cycle accumulators and the 12-cycle loops cannot take another
register stage without changing the loop, so we watch their margins apart
from the block's worst path. ``make loop-slack`` reads the routed layout
with its extracted parasitics at SS and at FF, in the functional mode, and
prints the worst setup and hold slack of each group below with the path
that sets it. The groups are found by the registers' RTL names and the
SRAMs by their instance names. A path ends only at a data pin, because a
scan input would report the hold check to the chain neighbour, which the
shift mode times.

.. list-table::
   :header-rows: 1

   * - group
     - paths
   * - phase accumulator
     - ``phase`` and ``freq`` of ``acq_phase_loop`` to themselves, one cycle
   * - phase loop
     - among the derotator's registers and the slicer, detector and loop
       filter stages of ``acq_phase_loop``, back to ``phase`` and ``freq``
   * - tap accumulators
     - ``acc_re_q`` and ``acc_im_q`` of ``acq_eq`` to themselves, one cycle
   * - tap update return
     - among the filter, error, update and tap registers of ``acq_eq``,
       and from its output into the derotator's first stage
   * - frame buffer
     - into and out of the 12 ``fakeram_256x64`` banks
   * - capture FIFO
     - into and out of the ``fakeregfile_64x64``, both clocks
   * - context RAM
     - into and out of the ``fakeram7_128x64``
   * - symbol RAMs
     - into and out of the two ``fakeram7_256x32``

On the routed layout of run r8 (RTL of commit ffb726d), the worst slack of
each group was as follows. Every group meets with room, the phase loop and
the tap update return being the tightest at SS, so no late sink group was
built.

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - phase accumulator
     - 126.2
     - 67.3
     - 489.9
     - 29.1
   * - phase loop
     - 36.9
     - 49.4
     - 424.1
     - 18.6
   * - tap accumulators
     - 98.3
     - 77.5
     - 454.7
     - 33.9
   * - tap update return
     - 39.1
     - 42.8
     - 418.7
     - 14.6
   * - into the frame buffer (estimate)
     - 397.0
     - 63.4
     - 604.7
     - 16.7
   * - out of the frame buffer (estimate)
     - 504.8
     - 131.4
     - 576.6
     - 146.5
   * - into the capture FIFO (estimate)
     - 489.4
     - 80.1
     - 661.8
     - 16.9
   * - out of the capture FIFO (estimate)
     - 616.7
     - 144.2
     - 627.1
     - 164.6
   * - into the context RAM (estimate)
     - 630.5
     - 75.1
     - 742.5
     - 13.5
   * - out of the context RAM (estimate)
     - 432.2
     - 185.1
     - 527.0
     - 188.4
   * - into the symbol RAMs (estimate)
     - 614.2
     - 68.7
     - 731.7
     - 12.4
   * - out of the symbol RAMs (estimate)
     - 149.4
     - 209.2
     - 368.6
     - 202.7

The report fails when a register pattern or SRAM matches nothing, when a
group has no timed setup or hold path, when a slack is negative, and when
a driver with loads has no parasitics, which catches a SPEF of another
layout. ``make loop-slack-bad`` runs it on a copy with the phase registers
renamed and on the placement without parasitics, and expects both to fail.
The SRAM figures rest on the macros' typical-only views, so they are
estimates.

1.2 GHz grade
-------------

The grade (release 1.2) runs ``clk_core`` at 833.333 ps and ``clk_cfg`` at
1666.667 ps, still edge-aligned, and ``clk_cap`` at 1388.889 ps. The trees
are built as for the 1.0625 GHz grade, with the same buffers, the same
clock pin slew aim and the same macro hangs, and ``clk_cfg`` is again
delayed at its root until it arrives within 10 ps of ``clk_core``. The
figures in this section are from the routed run g4 with extracted
parasitics (``runs/g1200.rst``).

Run g7, the grade laid out on the RTL with the warm turn
(``runs/warm_turn.rst``), took one late group,
``u_carrier.u_phase_loop.e45_q``, with 50 ps intended. Its offset came out
59.2 ps at SS and 39.6 ps at FF, and the ``clk_core`` insertion delay is
308.2 ps at SS (``make g1200-metrics``).

Our schedule is derived from the placed timing at SS with ideal clocks.
The frame-buffer lead follows the same rule as before. The placed slack
into the banks is 494.2 ps and out of them 348.5 ps, so the lead is again
capped at 60 ps. A larger lead would lengthen the tree and buy read time
that the paths out of the banks do not need.

A late group is a register (all bits of one RTL register) clocked after
the mean, so that a stage that misses can borrow from the stage after it.
The clock tree stage looks at the registers of the phase loop, the
equalizer, the resampler, the SOF correlator, the header decoder and the
frequency estimator whose placed setup slack in is below zero. A register
whose worst path in starts at itself, such as the phase accumulator and
the tap accumulators, gains nothing from skew and is left out, and so is
any register with a timed path to or from a port. The others get half the
difference between the slack out and the slack in, in 5 ps steps and at
most 50 ps, which keeps ``clk_core`` below the 350 ps insertion limit.
The offsets are then tried on the placed timing as pin latencies, and a
group whose paths out would fall below zero is cut back. On the built tree
each group's clock pins get ``BUFx4`` delay buffers, leaf net by leaf net,
while they arrive more than 8 ps early.

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - placed slack in / out (ps)
     - intended offset (ps)
     - reason
   * - frame buffer
     - 12 ``fakeram_256x64`` clock pins
     - 494.2 / 348.5
     - -60
     - read time and the macros' input hold, as at 1.0625 GHz
   * - ``u_resamp.g_farrow[3].s3_h``
     - 18
     - -13.7 / 53.3
     - 30
     - the third Farrow stage of branch 3 misses and the fourth has room
   * - ``u_carrier.u_freq_est.current_re_q``
     - 13
     - -1.1 / 13.1
     - 5
     - the frequency estimator's input stage misses by a little

One stage that misses at placement, ``u_resamp.metric_q`` (-3.5 ps in,
-1.7 ps out), has no room after it and is closed by repair. The stages that
the plan names as candidates but meet at placement get no group. A trial
that also scheduled every register under 25 ps of placed slack formed 38
groups, and setup after the tree fell from +18.3 ps to +8.2 ps, because
hold repair put buffers on the fast paths into the late groups
(``runs/g1200.rst``, run g2). The tap update return, with 14.6 ps of hold
at FF, is such a case.

A late group gives setup to the paths into it and takes hold from them,
so the clock report gives the hold slack into each group at FF beside its
offset. Every group keeps at least 26 ps of hold at FF after hold repair,
which buffers the paths that need it. Hold buffers make up 1.61% of the
standard-cell area (2,230 cells) after routing, against 1.92% in release
1.1.

.. list-table::
   :header-rows: 1

   * - group
     - intended (ps)
     - achieved at SS (ps)
     - achieved at FF (ps)
     - hold slack into it at FF (ps)
   * - frame buffer
     - -60
     - -62.3 (estimate)
     - -45.2 (estimate)
     - 26.7 (estimate)
   * - ``u_resamp.g_farrow[3].s3_h``
     - 30
     - 30.0
     - 16.1
     - 34.0
   * - ``u_carrier.u_freq_est.current_re_q``
     - 5
     - 0.5
     - 1.3
     - 44.3

The second group comes out at 0.5 ps, because one ``BUFx4`` would have
overshot its 5 ps by about 20 ps and the stage stops short of that. Its
paths in meet at sign-off all the same. No port register is scheduled.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - insertion at FF (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``clk_core``
     - 264.3
     - 154.5
     - 42.6
     - 24.2
   * - ``clk_cfg``
     - 229.9
     - 135.3
     - 5.2
     - 3.2
   * - ``clk_cap``
     - 174.9
     - 106.2
     - 7.3
     - 6.9

Insertion includes the late groups, and skew is taken among the
unscheduled sinks. The mean unscheduled arrival of ``clk_core`` is
232.7 ps at SS and 137.4 ps at FF, and that of ``clk_cfg`` 228.0 ps and
133.6 ps.

The loops keep their margin at the new period. At SS the phase loop has
30.0 ps, the tap update return 30.4 ps, the phase accumulator 50.3 ps and
the tap accumulators 45.0 ps of setup, and at FF the least hold among them
is the tap update return's 14.6 ps. ``make g1200-metrics`` gives these
figures and fails on a miss.

Compact derivative
------------------

The compact derivative (release 1.3) is release 1.1 on a smaller outline,
so it keeps the clocks and periods of the 1.0625 GHz grade and builds its
trees by the same rules, with the same buffers, clock pin slew aim, macro
hangs and frame-buffer group. ``clk_core`` still enters on M6 at the
middle of the west edge, now at 106.64 um, beside column A of the
frame-buffer array, which stands against the north edge of the core. The
figures in this section are from the routed run c1 with extracted
parasitics. Those of the clock tree stage are placement estimates from its
schedule report (``schedule_intent.rpt`` in the flow's reports).

The schedule is derived from the placed timing at SS with ideal clocks, as
before. The placed slack into the banks is 597.0 ps and out of them
451.6 ps, so the lead is again capped at 60 ps. The cap applies to the
intended lead only (DR-42). The tree cannot place the group's arrival to
the picosecond, so the lead achieved after routing is held to the ±100 ps
offset limit instead, and the clock report gives both figures.

No late group is built. Like release 1.1, the derivative names no register
as a candidate, and its placed timing did not call for one. The worst path
at placement missed by 1.3 ps, in the equalizer (``u_carrier.u_eq``), and
the sign-off of run c1 finds 34.4 ps of setup at SS.

The clock tree stage aims each single macro at the mean register arrival
of its clock, 218.4 ps for ``clk_core`` and 185.1 ps for ``clk_cap`` by the
placement estimate, and the frame-buffer group 10 ps inside the lead.

.. list-table:: Macro clock aims at the clock tree stage, run c1 (placement estimate)
   :header-rows: 1

   * - sink
     - clock
     - aim (ps)
     - reached (ps)
     - hang
   * - frame buffer, mean of the 12 clock pins
     - ``clk_core``
     - 168.4
     - 173.2
     - ``BUFx8`` group buffer, no chain buffer
   * - capture FIFO read clock (``rclk``)
     - ``clk_core``
     - 218.4
     - 213.6
     - ``BUFx12f``
   * - capture FIFO write clock (``wclk``)
     - ``clk_cap``
     - 185.1
     - 176.8
     - ``BUFx8``
   * - context RAM
     - ``clk_core``
     - 218.4
     - 254.7
     - ``BUFx16f``
   * - symbol RAM 0
     - ``clk_core``
     - 218.4
     - 221.9
     - ``BUFx4`` and ``BUFx8``
   * - symbol RAM 1
     - ``clk_core``
     - 218.4
     - 222.8
     - ``BUFx4`` and ``BUFx8``

Two hangs stay outside their 5 ps. The capture FIFO's write clock is
8.3 ps early, which is short of the 10 ps at which a ``BUFx4`` is added.
The context RAM stands in the north-east corner, where no tree net arrives
early enough, and is 36.3 ps late even with the largest hang buffer. Both
are within the skew limit after routing, as the tables below show.

On global routes the group led by 68.9 ps with its ``BUFx8``, just outside
the 45 to 65 ps window, and the trim stepped it down to a ``BUFx6f``, which
read 63.3 ps. Extraction puts the lead at 66.8 ps at SS and 51.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - intended (ps)
     - achieved at SS (ps)
     - achieved at FF (ps)
     - spread in group, SS (ps)
   * - frame buffer
     - 12 ``fakeram_256x64`` clock pins
     - -60
     - -66.8 (estimate)
     - -51.0 (estimate)
     - 8.8

The figures are from ``make compact-clock-report`` on run c1. The spread
at FF is 9.1 ps. No port register is scheduled.

.. list-table:: Insertion delay and skew, run c1
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - insertion at FF (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``clk_core``
     - 250.6
     - 151.9 (estimate)
     - 43.0 (estimate)
     - 26.5 (estimate)
   * - ``clk_cfg``
     - 227.6
     - 138.1
     - 7.2
     - 4.6
   * - ``clk_cap``
     - 178.4
     - 109.4
     - 7.6
     - 5.4

The earliest unscheduled ``clk_core`` sink is again the capture FIFO's read
clock, at 207.6 ps at SS and 125.4 ps at FF, and the latest at FF is the
context RAM's clock pin, so these figures rest on the macros' typical-only
views and are estimates. The latest at SS is a register of the SOF
correlator (``u_sof_corr.mean_corr_q``). The mean unscheduled arrival of
``clk_core`` is 240.4 ps at SS and 143.2 ps at FF, that of ``clk_cfg``
225.2 ps and 136.0 ps, and that of ``clk_cap`` 175.6 ps and 108.1 ps.

Three ``BUFx4`` at the root of ``clk_cfg``, against five in run r8, bring
its mean arrival to 223.5 ps at the clock tree stage, 5.1 ps after that of
``clk_core`` by the placement estimate. By the means above, which the
clock report takes after routing with the input driver and the late
derate, ``clk_cfg`` arrives 15.2 ps ahead of ``clk_core`` at SS and 7.2 ps
ahead at FF, against 9.8 ps and 6.5 ps in run e1. The tightest path
between the two clocks runs from ``u_cfg.ctx_clear_q`` to
``u_ctx_store.valid_clear_q`` and keeps 15.7 ps of hold at FF, against
25.2 ps in that direction in run e1, so the chip top has less room
to misalign the two clock pins than for release 1.1
(*Integration notes*, Compact derivative).

Every loop meets on the new outline. ``make compact-loop-slack`` gives
these figures on run c1.

.. list-table:: Loop slack, run c1
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at SS (ps)
     - setup at FF (ps)
     - hold at FF (ps)
   * - phase accumulator
     - 109.4
     - 66.5
     - 472.6
     - 28.7
   * - phase loop
     - 37.2
     - 47.1
     - 422.7
     - 19.5
   * - tap accumulators
     - 89.0
     - 78.5
     - 472.0
     - 34.5
   * - tap update return
     - 29.1
     - 38.3
     - 425.3
     - 14.1
   * - into the frame buffer (estimate)
     - 494.4
     - 67.9
     - 616.6
     - 27.7
   * - out of the symbol RAMs (estimate)
     - 98.4
     - 187.6
     - 356.1
     - 190.4

The tap update return is the tightest loop at SS, with 10 ps less than in
run r8. Every other SRAM group has more than 360 ps of setup at SS and
14 ps of hold at FF (estimates).

Low-power revision
------------------

The low-power revision (release 1.4) keeps release 1.1's clocks, periods,
buffers, clock pin slew aim and frame-buffer group, and adds 24 clock
gates to the three of release 1.1 (*Blusher-ACQ specification*, Clock
gating). The figures in this section are from the routed run l3 with
extracted parasitics, and those of the clock tree stage are placement
estimates from its schedule report.

The gates on units and register banks are sinks of the tree builder. It
builds a subtree behind each of them and balances the tree through the
gates, so the registers behind a gate arrive with the ungated ones. The
mean arrivals at SS below show that every group lands within 6 ps of the
ungated registers.

.. list-table:: Mean arrival at SS behind each gate of ``clk_core``, run l3
   :header-rows: 1

   * - sinks
     - mean arrival (ps)
   * - ungated (2,964 sinks)
     - 244.0
   * - carrier step gate
     - 240.8
   * - carrier loop gate
     - 244.8
   * - equalizer tap gate
     - 239.9
   * - header decoder
     - 243.4
   * - resampler
     - 245.5
   * - result hold entry
     - 244.7
   * - sequencer configuration copies
     - 244.0
   * - SOF correlator unit
     - 238.9
   * - SOF correlator search
     - 244.1
   * - macro clock pins
     - 189.9 to 284.9

A macro behind its own gate is hung by that gate. Before the tree is built,
each macro gate (an ``ICGx1`` in the RTL) is resized to
``ICGx4_ASAP7_75t_L``, because it drives the macro's 25 fF clock pin, and
moved 2 um west of that pin. Its clock pin is taken off the clock net with
the other macro pins and hung after the tree. A single macro's gate is
itself the hang, with no buffer ahead of it, and it may move only to a
tree net within 60 um and never onto the net of the ``clk_core`` port.
The twelve frame-buffer gates hang directly on the frame-buffer group
buffer, which hangs from the port through a chain as in release 1.1.

Run l2 shows why. It still put a ``BUFx8`` ahead of each macro gate, and
the hang buffers of the two symbol-RAM gates and a macro delay buffer were
moved onto the port's own net. That net then ran 240 um to the south-east
corner and carried 46.6 fF with a slew of 159 ps, which made every sink of
``clk_core`` about 60 ps late, while the macros had been balanced to the
placement estimate. Skew reached 116.1 ps at SS against the limit of 80 ps
(``runs/lowpower.rst``).

The frame-buffer lead is kept at the macros' clock pins, as in release 1.1,
with the intended lead capped at 60 ps. Each bank's gate stands ahead of
its pin, so the gate's own clock pin sees an earlier edge still, and the
bank's enable is timed against that earlier edge.

.. list-table:: Macro clock aims at the clock tree stage, run l3 (placement estimate)
   :header-rows: 1

   * - sink
     - clock
     - aim (ps)
     - reached (ps)
   * - frame buffer, mean of the 12 clock pins
     - ``clk_core``
     - 188.3
     - 196.8
   * - capture FIFO write gate
     - ``clk_cap``
     - 154.1
     - 186.7
   * - capture FIFO read gate
     - ``clk_core``
     - 238.3
     - 280.9
   * - context RAM gate
     - ``clk_core``
     - 238.3
     - 278.3
   * - symbol RAM 0 gate
     - ``clk_core``
     - 238.3
     - 248.7
   * - symbol RAM 1 gate
     - ``clk_core``
     - 238.3
     - 250.1

With near nets only and no buffer to size, the FIFO's two sides and the
context RAM stay 30 to 45 ps late by the placement estimate. After routing
the latest ``clk_core`` sink is the FIFO's read clock, and skew stays
within the limit, as the table below shows. On global routes the
frame-buffer group led by 53.9 ps.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - intended (ps)
     - achieved at SS (ps)
     - achieved at FF (ps)
     - hold slack into it, SS / FF (ps)
   * - frame buffer
     - 12 ``fakeram_256x64`` clock pins
     - -60
     - -48.4 (estimate)
     - -33.5 (estimate)
     - 55.8 / 13.6

No late group is built, and no port register is scheduled.

.. list-table:: Insertion delay and skew, run l3
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - insertion at FF (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``clk_core``
     - 284.9 (estimate)
     - 165.8 (estimate)
     - 53.7 (estimate)
     - 31.4 (estimate)
   * - ``clk_cfg``
     - 255.1
     - 151.2
     - 7.0
     - 10.2
   * - ``clk_cap``
     - 146.9
     - 91.5
     - 7.3
     - 9.2

The ``clk_core`` figures end at the FIFO's read clock and rest on the
macro's typical-only view. Insertion grew from 274.3 ps in release 1.1 by
10.6 ps, and skew from 44.2 ps by 9.5 ps. The mean unscheduled arrival is
244.0 ps at SS and 143.5 ps at FF for ``clk_core`` and 252.9 ps and
147.7 ps for ``clk_cfg``, which therefore arrives 8.9 ps after
``clk_core`` at SS.

The repairs keep 20 ps for the chip top on every path between ``clk_cfg``
and ``clk_core`` (design review, DR-44). ``flow/setup.tcl`` gives these
paths 50 ps of setup and 28 ps of hold uncertainty, the constraints' 30 and
8 ps plus the top's 20 ps, whenever the build's settings name
``cross_uncertainty``, and only the revision and the wide-word derivative
do. The sign-off
constraints are unchanged, and the cross-clock report of run l3 finds at
least 38.6 ps of hold at FF (*Integration notes*, Low-power revision).
Hold buffers take 2.60% of the cell area (3,648), against 1.92% (2,648) in
release 1.1.

The loops keep their margin. The phase loop has 39.7 ps of setup at SS and
22.0 ps of hold at FF, and the tap update return 39.4 ps and 12.4 ps.

Wide-word derivative
--------------------

The wide-word derivative (release 1.5) keeps release 1.4's clocks, gates,
tree settings and schedule. The frame-buffer group is now six
``fakeram_256x128`` clock pins, each behind its bank's gate, which hangs
directly on the group buffer. The intended lead is derived again from the
placed setup slack into the banks, 602.7 ps in run w1, less 40 ps and
capped at 60 ps, so it is 60 ps as before. The slack out of the banks was
473.0 ps.

.. list-table:: Macro clock aims at the clock tree stage, run w1 (placement estimate)
   :header-rows: 1

   * - sink
     - clock
     - aim (ps)
     - reached (ps)
   * - frame buffer, mean of the 6 clock pins
     - ``clk_core``
     - 187.3
     - 183.9
   * - capture FIFO write gate
     - ``clk_cap``
     - 174.7
     - 178.1
   * - capture FIFO read gate
     - ``clk_core``
     - 237.3
     - 256.9
   * - context RAM gate
     - ``clk_core``
     - 237.3
     - 248.7
   * - symbol RAM 0 gate
     - ``clk_core``
     - 237.3
     - 248.5
   * - symbol RAM 1 gate
     - ``clk_core``
     - 237.3
     - 261.0

On global routes the frame-buffer group led by 53.3 ps.

.. list-table::
   :header-rows: 1

   * - group
     - sinks
     - intended (ps)
     - achieved at SS (ps)
     - achieved at FF (ps)
     - hold slack into it, SS / FF (ps)
   * - frame buffer
     - 6 ``fakeram_256x128`` clock pins
     - -60
     - -49.9 (estimate)
     - -38.9 (estimate)
     - 51.6 / 13.3

No late group is built, and no port register is scheduled.

.. list-table:: Insertion delay and skew, run w1
   :header-rows: 1

   * - clock
     - insertion at SS (ps)
     - insertion at FF (ps)
     - skew at SS (ps)
     - skew at FF (ps)
   * - ``clk_core``
     - 260.6
     - 157.4
     - 19.4
     - 20.8
   * - ``clk_cfg``
     - 242.8
     - 144.1
     - 9.9
     - 9.2
   * - ``clk_cap``
     - 166.4
     - 100.9
     - 6.4
     - 5.3

The FIFO's read clock and the context RAM came nearer their aims than in
run l3, and the latest ``clk_core`` sink at SS is now a register of the
header decoder, so insertion fell by 24.3 ps and skew by 34.3 ps. Hold
buffers take 2.51% of the cell area (3,505). Where release 1.4's and the
derivative's hold buffers went is traced in ``runs/wide.rst``.

The loops keep their margin. The phase loop has 39.9 ps of setup at SS and
16.1 ps of hold at FF, and the tap update return 44.7 ps and 11.0 ps.
