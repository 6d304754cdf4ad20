Integration notes
=================

``acq`` is a flat hard block for the demodulator's chip top. These notes
list what the top must provide and what it can rely on. Port behaviour,
registers and reset effects are specified in the interface document
(*Blusher-ACQ interface*), and the views that the top reads are described
in *Hand-off views*. The figures below come from the routed layout of
release 1.1, the ECO run e1 on release 1.0's routed database (RTL of
commit ffb726d with ``eco/acq_eco.patch``), unless a row says otherwise.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - shift
     - what the top provides
   * - ``clk_core``
     - 1.0625 GHz
     - 200 MHz
     - chip PLL, entering on M6 at the middle of the west edge
   * - ``clk_cfg``
     - 531.25 MHz
     - 200 MHz
     - ``clk_core`` divided by two, rising edges aligned with
       ``clk_core`` at the block's pins
   * - ``clk_cap``
     - 720 MHz
     - 200 MHz
     - channelizer PLL, asynchronous to the other two

Each clock enters at one pin and is buffered inside the block. The top
balances every demodulator tile to an insertion delay of 350 ps, and the
latest sink of each clock in the block, scheduled frame-buffer macros
included, arrives within that at SS. Every port budget counts from the mean
arrival of its clock at the block's registers, so the top should balance
to that mean, not to the latest sink.

.. list-table:: Clock latency from the pin, ``make eco-metrics`` on run e1
   :header-rows: 1

   * - clock
     - mean at SS (ps)
     - latest at SS (ps)
     - mean at FF (ps)
     - latest at FF (ps)
   * - ``clk_core``
     - 258.0
     - 274.3
     - 151.7
     - 162.5
   * - ``clk_cfg``
     - 248.2
     - 249.9
     - 145.2
     - 146.8
   * - ``clk_cap``
     - 155.0
     - 157.2
     - 100.3
     - 102.8

The figures are late arrivals with the 5% derate, and the means are taken
over the unscheduled sinks. The latest sink of each clock is a register.
The earliest ``clk_core`` sink is the capture FIFO's read clock, whose
figure rests on the macro's typical-only view and is an estimate.

The timing views carry the latency from the pin as the clock tree paths of
their clock pins. These leave out the input driver of ``func.sdc`` and the
5% late derate, which the clock report counts, so at an input slew of 20 ps
or less their latest figures read 13 to 35 ps lower at SS.

``clk_cfg`` is timed as a synchronous copy of ``clk_core`` whose rising
edges coincide at the pins. Inside the block its tree is padded until its
mean arrival is within 10 ps of that of ``clk_core``. Any offset between
the two pins comes straight off the slack of the paths between the two
clocks. On the routed layout of run e1, with the flow's extraction
(``scripts/cross_clock.tcl``, in ``make eco-metrics``), the tightest of
these was hold at FF, with 21.3 ps from ``clk_core`` to ``clk_cfg`` and
25.2 ps the other way after the 8 ps of hold uncertainty. Setup had
31.0 ps from ``clk_cfg`` to ``clk_core`` at SS, on the register read of
``RESULT`` and ``STATUS`` that the ECO rebuilt (from the read address to
the read data register), and 516.7 ps or more the other way. In release
1.0 (run r4) these figures were 22.1 ps and 24.9 ps of hold and 234 ps
or more of setup. All of these paths run between registers. The top
should therefore keep the two pins within about 20 ps of each other at
every corner.

Resets
------

The three resets are active low and asynchronous, one for each clock
domain. Each is synchronized inside the block and must last at least 8
cycles of its own clock, while that clock runs, because the assertion
reaches the registers through two flops of the domain and the clock gates
are forced open only on clock edges (DR-07).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - shortest assertion
     - what a reset of this domain alone does
   * - ``rst_core_n``
     - ``clk_core``
     - 8 cycles, 7.5 ns
     - clears the sequencer, datapath, result port, capture FIFO and the
       context valid bits. The configuration registers keep their values,
       and AXI accesses to ``START``, ``RESULT*``, ``CTX`` and ``SYM`` end
       with SLVERR.
   * - ``rst_cfg_n``
     - ``clk_cfg``
     - 8 cycles, 15.1 ns
     - returns the AXI port and every register to its reset value. A
       running acquisition finishes with the values it sampled at its
       start, and its record still leaves on the result port.
   * - ``rst_cap_n``
     - ``clk_cap``
     - 8 cycles, 11.1 ns
     - clears the ingress, the capture time base and the capture FIFO. A
       running capture ends with ``capture_reset``, and ``cap_valid`` is
       ignored.

The resets may be asserted and released in any order and alone. The
capture FIFO stays cleared while either of its two resets is asserted, and
the core ignores its status until both domains are out of reset (DR-04).
A domain stays in reset until the fourth rising edge of its clock after
its reset input rises, and its ports accept a transfer from the first
cycle after that. At power-up the top can assert all three together and
release them once every clock runs.

A ``rst_cap_n`` pulse during the passes of an acquisition restarts the
capture time base, so the acquisition ends with ``capture_reset`` rather
than with a frame start counted in the old one (DR-23). From release 1.1
on, a record that has not left the result port when the core sees the
capture domain in reset also leaves, and reads, as ``capture_reset``, with
its frame start 0, even while it waits with ``res_valid`` high; the
interface document gives the window. A tracker should therefore take a
record's fields in the cycle of its handshake. In release 1.0 a pulse that
entered less than about 8 core cycles before an ``ok`` record was written,
or while the record waited for room or in the buffer, left that record's
frame start in the old time base.

In shift the tester holds all three resets inactive.

Ports
-----

The pins are placed by the flow in a region of each edge, and the exact
places are in the abstract. The region is measured along the edge from its
south or west end.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - region (um)
     - ports
     - pins
   * - west
     - M4
     - 2 to 39
     - ``cap_data[31:0]``, ``cap_valid``, ``clk_cap``, ``rst_cap_n``
     - 35
   * - west
     - M6
     - 128.9
     - ``clk_core``
     - 1
   * - north
     - M5
     - 20 to 142
     - every ``cfg_`` port of the AXI4-Lite slave, ``clk_cfg``,
       ``rst_cfg_n``
     - 108
   * - east
     - M4
     - 79 to 179
     - ``res_data[127:0]``, ``res_valid``, ``res_ready``
     - 130
   * - south
     - M5
     - 30 to 126
     - ``rst_core_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
     - 35

Each budget below is the part of the cycle that the top takes, counted from
the mean arrival of the port's clock at the block's registers. The minimum
delay of every port is 0, so an input must not change before that mean
arrival, and no output changes before it either.

.. list-table:: Functional port budgets
   :header-rows: 1

   * - ports
     - clock
     - input delay (ps)
     - output delay (ps)
   * - ``cap_data``, ``cap_valid``
     - ``clk_cap``
     - 650
     -
   * - ``res_data``, ``res_valid``
     - ``clk_core``
     -
     - 380
   * - ``res_ready``
     - ``clk_core``
     - 380
     -
   * - ``cfg_`` inputs
     - ``clk_cfg``
     - 900
     -
   * - ``cfg_`` outputs
     - ``clk_cfg``
     -
     - 900

Every input was timed as driven by a ``BUFx4_ASAP7_75t_L`` and every
output with a 10 fF load, as the specification's limits ask. The timing
views take the top's own drivers and loads in their place. ``res_ready``,
``cfg_bready`` and ``cfg_rready`` enable their output stage directly, so
their budget ends at that stage's registers. The reset inputs have no budget at the top. Inside the block
each reaches its synchronizer within 400 ps of its pin. ``scan_en`` and
``scan_mode`` must be 0 in function, where they are timed as constants.

Scan
----

In test the block has 16 scan chains, each inside one clock domain, from
``scan_in[i]`` to ``scan_out[i]``. The chains are stitched by location
after the first global placement, so their lengths and their order change
with each layout. The stitch report (``scan_chains.txt`` of the flow's
reports) lists them.

.. list-table:: Chains of run e1
   :header-rows: 1

   * - chain
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
   * - 0
     - ``clk_cap``
     - 211
     - inverted
   * - 1
     - ``clk_cfg``
     - 375
     - inverted
   * - 2 to 15
     - ``clk_core``
     - 827 to 829 each (829 on chains 13 and 15, which took the ECO's
       two new flops)
     - inverted on chains 2, 5, 9, 12, 13 and 15, true on the others

The scan flops have only an inverted output, so a chain of odd length
inverts and one of even length does not. The shift simulation
(``make scan-sim``) prints the polarity of each chain.

In shift the tester drives one 200 MHz clock into all three clock pins,
holds ``scan_mode`` and ``scan_en`` at 1 and every reset inactive. Every
other input has 2 ns of the 5 ns cycle at the top, and every output 2 ns,
counted from the mean arrival of the port's clock as in function.
``scan_en`` opens every clock gate. ``scan_mode`` must stay 1
throughout test and 0 in function, where it holds ``scan_out`` at 0.
Loading every chain takes 829 shift cycles, about 4.1 us. Capture cycles,
with ``scan_en`` at 0 and ``scan_mode`` at 1, are not timed as a mode of
their own.

Power
-----

The block's supply pins are on M9 only, eight straps of each net, 1.6 um
wide at a pitch of 21.6 um, running from 1.07 to 256.78 um up the block.
The VDD straps begin at x = 4.88 um and the VSS straps at x = 2.28 um. The
top's M9 straps over the block should lie on them. Signals use M1 to M7
and M8 and M9 carry power only. The block was timed with nothing above
it, so the top should cross it only on M8 and M9, between the straps.

The IR drop limit of 3% per rail covers the block and the top together,
because their drops add. The block's own drop, from the sign-off's static
analysis at the workload's power, leaves the rest to the top's grid down to
the block's M9 pins.

.. list-table:: Static IR drop, sign-off of run e1
   :header-rows: 1

   * - rail
     - limit
     - used by the block
     - left for the top
   * - VDD
     - 3%
     - 2.14% (15.0 mV)
     - 0.86%
   * - VSS
     - 3%
     - 1.91% (13.4 mV)
     - 1.09%

The workload drew 122.2 mW at the signed-off period in the sign-off's
power check of run e1, as in run r8. The SRAM macros have no power model, so the IR
analysis took the figures below, 40 mW for the 16 macros. The top should
use the same figures, or better ones once the macros have real views.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each (mW)
   * - ``fakeram_256x64`` (frame buffer)
     - 12
     - 3
   * - ``fakeregfile_64x64`` (capture FIFO)
     - 1
     - 1
   * - ``fakeram7_128x64`` (context RAM)
     - 1
     - 1
   * - ``fakeram7_256x32`` (symbol RAMs)
     - 2
     - 1

SRAM timing
-----------

Every SRAM macro has only a typical Liberty view, which serves both SS and
FF. Timing through the macros carries a 10% derate in place of 5%, and
every figure through them is an estimate until characterised views exist.
This covers the arcs of the timing views wherever their paths pass a
macro, the frame-buffer clock lead, the latest ``clk_core`` arrival and its
skew, and the slack of every path into or out of a macro.

1.2 GHz grade
-------------

Release 1.2 is the same block at a faster clock. It has release 1.1's
function, ports, SRAMs, die and pins, so it drops into the same slot, and
its own views are in ``handoff/release_1.2/``. The figures here are from
its routed run g4, with its sign-off for power and IR drop.

.. list-table::
   :header-rows: 1

   * - clock
     - 1.0625 GHz grade
     - 1.2 GHz grade
   * - ``clk_core``
     - 1.0625 GHz (941.176 ps)
     - 1.2 GHz (833.333 ps)
   * - ``clk_cfg``
     - 531.25 MHz
     - 600 MHz, still ``clk_core`` divided by two with rising edges aligned
   * - ``clk_cap``
     - 720 MHz
     - 720 MHz
   * - scan shift
     - 200 MHz
     - 200 MHz

The port budgets stay the same in picoseconds (650 ps on the capture bus,
380 ps on the result port and 900 ps on AXI4-Lite), because the top's share
of those paths does not get faster. The pins, the supply straps and the
rule that the top crosses the block only on M8 and M9 are as above.

.. list-table:: Clock latency from the pin, ``make g1200-clock-report`` on run g4
   :header-rows: 1

   * - clock
     - mean at SS (ps)
     - latest at SS (ps)
     - mean at FF (ps)
     - latest at FF (ps)
   * - ``clk_core``
     - 232.7
     - 264.3
     - 137.4
     - 154.5
   * - ``clk_cfg``
     - 228.0
     - 229.9
     - 133.6
     - 135.3
   * - ``clk_cap``
     - 172.6
     - 174.9
     - 104.4
     - 106.2

The latest ``clk_core`` sink at SS is now a late group, the third Farrow
stage of branch 3 of the resampler, scheduled 30 ps after the mean
(*Clocking*, 1.2 GHz grade). A top that balances to the mean, as the port
budgets ask, needs no change for it.

Between ``clk_cfg`` and ``clk_core`` the grade keeps 124.5 ps of setup
from ``clk_cfg`` to ``clk_core`` and 424.4 ps the other way at SS, and
23.4 ps and 23.1 ps of hold at FF (``make g1200-cross-clock``). The read of
``RESULT`` and ``STATUS``, which had 31.0 ps of setup in release 1.1, was
mapped afresh for the faster clock and is no longer the tightest path.
The 20 ps allowance between the two clock pins therefore holds for both
grades, with about 3 ps to spare on hold at FF.

The clock-to-output of ``res_valid`` at 20 ps of clock slew and 10 fF is
389.6 ps at SS and 194.5 ps at FF (early rise), against 457.1 ps and
211.8 ps in release 1.1. The grade's timing views give every arc.

The workload draws 138.1 mW at the grade's periods, in the sign-off's
power check of run g4 at TT, against 122.2 mW for release 1.1. The SRAM
power of the IR analysis scales with the clock, to 3.4 mW for each
frame-buffer macro and 1.13 mW for each other macro. The block's static
drop rises with its current, and the 3% limit covers block and top
together, so a slot meant for either grade must be sized for this one.

.. list-table:: Static IR drop, sign-off of run g4
   :header-rows: 1

   * - rail
     - limit
     - used by the block
     - left for the top
     - release 1.1's block
   * - VDD
     - 3%
     - 2.32% (16.2 mV)
     - 0.68%
     - 2.14%
   * - VSS
     - 3%
     - 2.07% (14.5 mV)
     - 0.93%
     - 1.91%

The top's own drop also scales with the block's current, so the top's grid
should be sized for the share above at the current of this grade, not of
the 1.0625 GHz grade.
