Integration notes
=================

``acq`` is a flat hard block for the demodulator's chip top. These notes
list what the top must provide and what it can rely on. Port behaviour,
registers and reset effects are specified in the interface document
(*Blusher-ACQ interface*), and the views that the top reads are described
in *Hand-off views*. The figures below come from the routed layout of
release 1.1, the ECO run e5 on release 1.0's routed database (RTL of
commit a3ba243 with ``eco/acq_eco.patch``), unless a row says otherwise.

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

.. list-table:: Clock latency from the pin, ``make eco-metrics`` on run e5
   :header-rows: 1

   * - clock
     - mean at SS (ps)
     - latest at SS (ps)
     - mean at FF (ps)
     - latest at FF (ps)
   * - ``clk_core``
     - 250.2
     - 264.2
     - 149.5
     - 160.2
   * - ``clk_cfg``
     - 236.9
     - 238.6
     - 137.7
     - 139.3
   * - ``clk_cap``
     - 139.5
     - 141.0
     - 86.4
     - 88.4

The figures are late arrivals with the 5% derate, and the means are taken
over the unscheduled sinks. The latest sink of each clock is a register at
both corners. The earliest ``clk_core`` sink is a symbol RAM's clock pin,
and that figure rests on the macro's typical-only view and is an
estimate.

The timing views carry the latency from the pin as the clock tree paths of
their clock pins. These leave out the input driver of ``func.sdc`` and the
5% late derate, which the clock report counts, so at an input slew of 20 ps
or less their latest figures for the rising edge read 10 to 35 ps lower at
SS.

``clk_cfg`` is timed as a synchronous copy of ``clk_core`` whose rising
edges coincide at the pins. Inside the block its tree is padded at the
clock tree stage until its mean arrival, on the placement estimate, is
within 10 ps of that of ``clk_core`` (13.3 ps apart at SS on the routed
run e5). Any offset between the two pins comes straight off the slack of
the paths between the two clocks. On the routed layout of run e5, with the
flow's extraction (``scripts/cross_clock.tcl``, in ``make eco-metrics``),
the tightest of these was hold at FF, with 23.6 ps from ``clk_core`` to
``clk_cfg`` and 24.0 ps the other way after the 8 ps of hold uncertainty.
Setup had 95.3 ps from ``clk_cfg`` to ``clk_core`` at SS, on the register
read of ``RESULT`` and ``STATUS`` that the ECO rebuilt (from the read
address to the read data register), and 553.4 ps or more the other way.
In release 1.0 (run r4) these figures were 22.1 ps and 24.9 ps of hold
and 234 ps or more of setup. All of these paths run between registers.
The top should therefore keep the two pins within about 20 ps of each
other at every corner.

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

.. list-table:: Chains of run e5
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
     - 840 to 842 each (842 on chains 12 and 14, which took the ECO's
       two new flops)
     - inverted on chains 3, 5, 7, 8, 10 and 15, true on the others

The scan flops have only an inverted output, so a chain of odd length
inverts and one of even length does not. The shift simulation
(``make scan-sim``) prints the polarity of each chain.

In shift the tester drives one 200 MHz clock into all three clock pins,
holds ``scan_mode`` and ``scan_en`` at 1 and every reset inactive. Every
other input has 2 ns of the 5 ns cycle at the top, and every output 2 ns,
counted from the mean arrival of the port's clock as in function.
``scan_en`` opens every clock gate. ``scan_mode`` must stay 1
throughout test and 0 in function, where it holds ``scan_out`` at 0.
Loading every chain takes 842 shift cycles, about 4.21 us. Capture cycles,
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

.. list-table:: Static IR drop, sign-off of run e5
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

The sign-off's power check runs the workload on the routed netlist at the
signed-off period, with extracted parasitics, at TT. Its total counts the
SRAM macros twice. The kit's placeholder SRAM views carry 1.345 pJ of
internal energy on each clock edge and 128.9 uW of leakage, and the
workload clocks every macro on every cycle. A frame-buffer macro therefore
draws 2.99 mW through its view (2 x 1.345 pJ at 1.0625 GHz, plus leakage).
The check then adds the specification's figure for each macro, 3 mW for a
frame-buffer macro and 1 mW for any other, to every instance. The views are
typical-only and not characterised, so both SRAM rows are estimates.

.. list-table:: Power on the workload at TT, sign-off of runs r11 and e5 (mW)
   :header-rows: 1

   * - class
     - release 1.0 (run r11)
     - release 1.1 (run e5)
   * - clock
     - 6.8
     - 6.8
   * - sequential
     - 17.3
     - 17.3
   * - combinational
     - 8.5
     - 8.5
   * - SRAM, placeholder views (estimate)
     - 49.8
     - 49.8
   * - SRAM, specification's figures
     - 40.0
     - 40.0
   * - total reported, and taken by the IR analysis
     - 122.4
     - 122.4
   * - logic with the specification's SRAM figures
     - 72.6
     - 72.6
   * - leakage, included above
     - 2.2
     - 2.2

Of the leakage, 2.1 mW is the SRAM views' own. A power budget at the top
should take the logic with one of the two SRAM rows, not both. With the
specification's figures that is the row above, and with the placeholder
views it is 82.4 mW for both releases.

The static IR drop above rests on the whole reported power. In the IR
analysis every macro draws its view's power plus the specification's
figure, as below, so the drop is conservative against either SRAM figure
alone. The worst point of both rails is at the capture FIFO's macro, whose
view has two clock pins (``rclk`` on ``clk_core`` and ``wclk`` on
``clk_cap``). The top should keep these currents for its grid until the
macros have characterised views.

.. list-table:: SRAM power each at TT, sign-off of run e5 (mW)
   :header-rows: 1

   * - macro
     - count
     - placeholder view (estimate)
     - specification
     - in the IR analysis
   * - ``fakeram_256x64`` (frame buffer)
     - 12
     - 2.99
     - 3.00
     - 5.99
   * - ``fakeregfile_64x64`` (capture FIFO)
     - 1
     - 4.94
     - 1.00
     - 5.94
   * - ``fakeram7_128x64`` (context RAM)
     - 1
     - 2.99
     - 1.00
     - 3.99
   * - ``fakeram7_256x32`` (symbol RAMs)
     - 2
     - 2.99
     - 1.00
     - 3.99

Run r11 gives the same SRAM figures to within 0.01 mW.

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
its routed run g7, with its sign-off for power and IR drop.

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

.. list-table:: Clock latency from the pin, ``make g1200-clock-report`` on run g7
   :header-rows: 1

   * - clock
     - mean at SS (ps)
     - latest at SS (ps)
     - mean at FF (ps)
     - latest at FF (ps)
   * - ``clk_core``
     - 247.0
     - 308.2
     - 144.8
     - 185.6
   * - ``clk_cfg``
     - 240.4
     - 241.5
     - 140.2
     - 141.2
   * - ``clk_cap``
     - 172.4
     - 175.3
     - 102.8
     - 104.4

The latest ``clk_core`` sink at both corners is in a late group, the
phase loop's error term for symbols at 45 degrees
(``u_carrier.u_phase_loop.e45_q``, 16 registers), scheduled 50 ps after
the mean (*Clocking*, 1.2 GHz grade). The group arrives 59.2 ps after the
mean at SS and 39.6 ps after it at FF. A top that balances to the mean, as
the port budgets ask, needs no change for it.

Between ``clk_cfg`` and ``clk_core`` the grade keeps 96.0 ps of setup
from ``clk_cfg`` to ``clk_core`` and 323.0 ps the other way at SS, and
22.6 ps and 20.7 ps of hold at FF (``make g1200-cross-clock``). The
tightest setup path is the read of ``RESULT`` and ``STATUS``, as in release
1.1, where it has 95.3 ps, but the grade maps it afresh for the faster
clock. The 20 ps allowance between the two clock pins therefore holds for
both grades, with about 0.7 ps to spare on hold at FF.

The clock-to-output of ``res_valid`` at 20 ps of clock slew and 10 fF is
351.5 ps at SS and 199.6 ps at FF (early rise), against 416.8 ps and
237.6 ps in release 1.1. The grade's timing views give every arc.

The workload draws 138.3 mW at the grade's periods in the sign-off's power
check of run g7 at TT, against 122.4 mW for release 1.1, and the total
again counts the SRAMs twice. The placeholder views' clock-pin power rises
with ``clk_core``, while the capture FIFO's write clock stays at 720 MHz.
For the grade the specification scales its per-macro figures to 3.4 mW for
each frame-buffer macro and 1.13 mW for each other macro. As in release
1.1, both SRAM rows are estimates, and a budget at the top should take the
logic with one of them. With the placeholder views that is 93.0 mW.

.. list-table:: Power on the workload at TT, sign-off of runs e5 and g7 (mW)
   :header-rows: 1

   * - class
     - release 1.1 (run e5)
     - 1.2 GHz grade (run g7)
   * - clock
     - 6.8
     - 7.6
   * - sequential
     - 17.3
     - 19.9
   * - combinational
     - 8.5
     - 9.7
   * - SRAM, placeholder views (estimate)
     - 49.8
     - 55.8
   * - SRAM, specification's figures
     - 40.0
     - 45.3
   * - total reported, and taken by the IR analysis
     - 122.4
     - 138.3
   * - logic with the specification's SRAM figures
     - 72.6
     - 82.5
   * - leakage, included above
     - 2.2
     - 2.3

.. list-table:: SRAM power each at TT, sign-off of run g7 (mW)
   :header-rows: 1

   * - macro
     - count
     - placeholder view (estimate)
     - specification
     - in the IR analysis
   * - ``fakeram_256x64`` (frame buffer)
     - 12
     - 3.36
     - 3.40
     - 6.76
   * - ``fakeregfile_64x64`` (capture FIFO)
     - 1
     - 5.31
     - 1.13
     - 6.44
   * - ``fakeram7_128x64`` (context RAM)
     - 1
     - 3.36
     - 1.13
     - 4.49
   * - ``fakeram7_256x32`` (symbol RAMs)
     - 2
     - 3.36
     - 1.13
     - 4.49

The IR analysis of run g7 again takes each macro's view power plus its
scaled figure, the whole 138.3 mW, so its drop is conservative against
either SRAM figure alone. The block's static drop rises with its current,
and the 3% limit covers block and top together, so a slot meant for either
grade must be sized for this one.

.. list-table:: Static IR drop, sign-off of run g7
   :header-rows: 1

   * - rail
     - limit
     - used by the block
     - left for the top
     - release 1.1's block
   * - VDD
     - 3%
     - 2.31% (16.2 mV)
     - 0.69%
     - 2.14%
   * - VSS
     - 3%
     - 2.07% (14.5 mV)
     - 0.93%
     - 1.91%

The top's own drop also scales with the block's current, so the top's grid
should be sized for the share above at the current of this grade, not of
the 1.0625 GHz grade.

Compact derivative
------------------

Release 1.3 is release 1.1 on a smaller outline, for a chip top with less
room. The die is 170.964 x 213.300 um (36,466.6 um2), 12.7% less than
release 1.1's 162.00 x 257.85 um, with the long edges still west and east.
Function, ports, clocks, resets, modes and port budgets are those of
release 1.1, and so are the edge of every pin and the order of the pins
along each edge, so the top's bus plan carries over. Only the places of
the pins and the supply straps move with the outline. The figures here
are from the derivative's routed run c5, with its sign-off for power and
IR drop, and its views are in ``handoff/release_1.3/``.

The pin placer picks the places within a region of each edge, and the
flow then deals release 1.1's pins out over them in release 1.1's order.
The regions follow release 1.1's rules on the new die, with the west
capture pins between 2 and 39 um, the result pins within 50 um of the
middle of the east edge and the south pins from 30 um to 36 um short of
the east end. The frame-buffer array reaches the north edge, so the north
pins start 5 um east of it, at 71 um, and end 20 um before the east edge.
The spans below run from the first pin's centre to the last one's,
measured from the south or west end of the edge, and the abstract gives
every place.

.. list-table:: Pin spans, run c5 and release 1.1
   :header-rows: 1

   * - edge
     - pins
     - layer
     - span on the new die (um)
     - span in release 1.1 (um)
   * - west
     - 35 (``cap_data``, ``cap_valid``, ``clk_cap``, ``rst_cap_n``)
     - M4
     - 9.42 to 38.99
     - 9.23 to 38.99
   * - west
     - 1 (``clk_core``)
     - M6
     - 106.64
     - 128.91
   * - north
     - 108 (AXI4-Lite, ``clk_cfg``, ``rst_cfg_n``)
     - M5
     - 71.05 to 150.92
     - 20.08 to 142.00
   * - east
     - 130 (``res_data``, ``res_valid``, ``res_ready``)
     - M4
     - 113.48 to 128.46
     - 145.36 to 162.64
   * - south
     - 35 (``rst_core_n``, scan)
     - M5
     - 30.06 to 134.99
     - 30.06 to 125.96

``clk_core`` stays at the middle of the west edge. The sign-off compares
the port list and the order along each edge with release 1.1's routed
layout, and the floorplan check compares edges and order with release
1.1's abstract.

.. list-table:: Clock latency from the pin, ``make compact-clock-report`` on run c5
   :header-rows: 1

   * - clock
     - mean at SS (ps)
     - latest at SS (ps)
     - mean at FF (ps)
     - latest at FF (ps)
   * - ``clk_core``
     - 244.7
     - 253.4
     - 144.3
     - 152.9
   * - ``clk_cfg``
     - 237.5
     - 239.9
     - 138.9
     - 140.3
   * - ``clk_cap``
     - 149.0
     - 151.0
     - 94.6
     - 96.2

The latest sink of each clock is a register at both corners. The top
should balance to the means, as for release 1.1.

The port budgets are unchanged (650 ps on the capture bus, 380 ps on the
result port and 900 ps on AXI4-Lite). The clock-to-output of ``res_valid``
at 20 ps of clock slew and 10 fF is 364.6 ps at SS and 206.5 ps at FF
(early rise), against 416.8 ps and 237.6 ps in release 1.1. The timing
views give every arc.

Between ``clk_cfg`` and ``clk_core`` run c5 keeps 178.9 ps of setup from
``clk_cfg`` to ``clk_core`` and 545.1 ps the other way at SS
(``make compact-cross-clock``). Hold at FF is 24.5 ps from ``clk_core`` to
``clk_cfg`` and 19.8 ps from ``clk_cfg`` to ``clk_core``, after the 8 ps of
hold uncertainty. For this build the top must keep the ``clk_cfg`` and
``clk_core`` pins within 15 ps of each other at every corner, not 20 ps.
The 15 ps keeps a margin of 4.8 ps on the tighter of the two holds. The
limit binds where ``clk_core`` arrives after ``clk_cfg``.

The scan chains are stitched anew. Chain 0 has 211 flops and chain 1 has
375 as before, chains 2, 5, 9 and 12 have 840 and the other ``clk_core``
chains 841, so loading takes 841 shift cycles. Chains 2, 5, 9 and 12 do
not invert and the others do, as the shift simulation of the routed
netlist prints in the sign-off of run c5.

The block's supply pins are again on M9 only, eight straps of each net,
1.6 um wide at a pitch of 21.6 um, running from 1.07 to 212.23 um up the
block. Their offsets are derived from the core size, so that the last
straps reach the east edge of the core, where the context RAM and a
symbol RAM stand. Release 1.1's offsets on this core would have left the
east 12.2 um without a VDD strap.

.. list-table:: Upper straps of run c5, die coordinates (um)
   :header-rows: 1

   * - layer
     - net
     - straps
     - first
     - last
     - extent
   * - M9
     - VSS
     - 8
     - x 6.98 to 8.58
     - x 158.18 to 159.78
     - y 1.07 to 212.23
   * - M9
     - VDD
     - 8
     - x 9.58 to 11.18
     - x 160.78 to 162.38
     - y 1.07 to 212.23
   * - M8
     - VSS
     - 10
     - y 6.55 to 8.15
     - y 200.95 to 202.55
     - x 6.98 to 159.78
   * - M8
     - VDD
     - 10
     - y 9.15 to 10.75
     - y 203.55 to 205.15
     - x 8.98 to 162.38

The core spans x 1.08 to 169.88 um and y 1.08 to 212.22 um. The first M9
strap begins 5.90 um inside its west edge and the last ends 7.50 um inside
its east edge, and the M8 straps lie 5.47 um inside the south edge and
7.07 um inside the north edge. The top's M9 straps over the block should
lie on the block's, and the top should cross the block only on M8 and M9,
between the straps, as for release 1.1.

The IR drop and power figures below are from the sign-off of run c5. The
workload draws 122.5 mW in its power check at TT, against 122.4 mW for
release 1.1, and the total again counts the SRAMs twice. Both SRAM rows
are estimates. A budget at the top should take the logic with one of
them, which gives 72.7 mW with the specification's figures and 82.5 mW
with the placeholder views. Each row is rounded on its own, so a sum can
differ by 0.1 mW.

.. list-table:: Power on the workload at TT, sign-off of runs e5 and c5 (mW)
   :header-rows: 1

   * - class
     - release 1.1 (run e5)
     - compact derivative (run c5)
   * - clock
     - 6.8
     - 6.8
   * - sequential
     - 17.3
     - 17.4
   * - combinational
     - 8.5
     - 8.4
   * - SRAM, placeholder views (estimate)
     - 49.8
     - 49.8
   * - SRAM, specification's figures
     - 40.0
     - 40.0
   * - total reported, and taken by the IR analysis
     - 122.4
     - 122.5
   * - logic with the specification's SRAM figures
     - 72.6
     - 72.7
   * - leakage, included above
     - 2.2
     - 2.2

Each macro draws the same as in run e5, to 0.01 mW, in its placeholder
view, by the specification and in the IR analysis (the table of run e5
under Power). The IR analysis again takes the whole reported power, so
its drop is conservative against either SRAM figure alone, but it rests
on the placeholder views too and is an estimate. The block draws release
1.1's current in a smaller area, and its drop is larger. The worst point
of both rails is again at the capture FIFO's macro.

.. list-table:: Static IR drop, sign-off of run c5
   :header-rows: 1

   * - rail
     - limit
     - used by the block (estimate)
     - left for the top
     - release 1.1's block
   * - VDD
     - 3%
     - 2.51% (17.6 mV)
     - 0.49%
     - 2.14%
   * - VSS
     - 3%
     - 2.22% (15.6 mV)
     - 0.78%
     - 1.91%

The share left to the top is smaller than for release 1.1 or the 1.2 GHz
grade, and the top's grid down to the block's M9 pins must be sized for it
at this build's current.

Low-power revision
------------------

Release 1.4 is release 1.1 with clock gating and spare cells, for a chip
top that wants a low-power part in the same slot. Function, ports, clocks,
resets, modes and port budgets are release 1.1's, and so are the outline
(162.00 x 257.85 um), every pin with its layer, shape and place, and the
supply straps, so the block drops into release 1.1's slot unchanged. Its
views are in ``handoff/release_1.4/``. The figures here are from its
routed run l6, with its sign-off for power and IR drop
(``runs/lowpower.rst``).

The RTL adds 24 clock gates to the three of release 1.1, one on the
clock of each macro (two on the capture FIFO, one for each side) and
seven on register groups of the datapath and control. Every gate follows
the requests of the logic behind it, so no record, field or cycle at a
port changes. The gates and their rules are described in the block
specification (*Blusher-ACQ specification*, Clock gating).

.. list-table:: Clock latency from the pin, ``make lp-metrics`` on run l6
   :header-rows: 1

   * - clock
     - mean at SS (ps)
     - latest at SS (ps)
     - mean at FF (ps)
     - latest at FF (ps)
   * - ``clk_core``
     - 257.4
     - 279.0
     - 153.4
     - 161.6
   * - ``clk_cfg``
     - 268.6
     - 270.6
     - 157.7
     - 159.5
   * - ``clk_cap``
     - 162.1
     - 164.8
     - 96.1
     - 98.4

The latest ``clk_core`` sink at SS is the capture FIFO's read clock pin
(``rclk``), so that figure rests on the macro's typical-only view and is
an estimate. The latest ``clk_core`` sink at FF and the latest sinks of
``clk_cfg`` and ``clk_cap`` are registers. The top should balance to the
means, as for release 1.1. The port budgets are unchanged (650 ps on the
capture bus, 380 ps on the result port and 900 ps on AXI4-Lite).

The revision keeps release 1.1's allowance of 20 ps between the
``clk_cfg`` and ``clk_core`` pins, in both directions (design review,
DR-44 and DR-48). Its repairs time the paths between the two clocks with
50 ps of setup and 28 ps of hold uncertainty, the constraints' 30 and
8 ps plus the 20 ps of the top, while the sign-off constraints stay as
they are. ``make lp-cross-clock`` measures these paths on the routed
layout with the constraints' uncertainty and fails under 20 ps of setup or
hold at either corner.

.. list-table:: Paths between ``clk_cfg`` and ``clk_core``, run l6
   :header-rows: 1

   * - direction
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``clk_cfg`` to ``clk_core``
     - 201.9
     - 101.0
     - 43.0
   * - ``clk_core`` to ``clk_cfg``
     - 540.3
     - 92.5
     - 43.7

Release 1.1 kept 23.6 and 24.0 ps of hold at FF and 95.3 ps of setup from
``clk_cfg`` to ``clk_core``. A top built for release 1.1 or 1.4 can
therefore keep the two clock pins within 20 ps of each other at every
corner. The 15 ps of the compact derivative hold for that build only.

The sign-off's power check runs the workload at TT, as for release 1.1,
and its total again counts the SRAMs twice. The gates remove most of the
clock edges at the macros, and the placeholder views charge 1.345 pJ for
each edge, so their row falls. The specification's figures are a fixed
3 mW or 1 mW for each macro, whatever its activity, so that row stays at
40.0 mW. A compiled SRAM gates its own clock on its enable, and would not
have drawn the power that the views charge for its idle cycles. The SRAM
saving below is therefore an estimate, and the logic saving is the one
that holds whatever the SRAM model. The revision's goals are at most
80 mW in all and at most 25.9 mW of logic (clock, sequential and
combinational), 21% below release 1.1's 32.6 mW.

.. list-table:: Power on the workload at TT, sign-off of runs e5 and l6 (mW)
   :header-rows: 1

   * - class
     - release 1.1 (run e5)
     - low-power revision (run l6)
   * - clock
     - 6.8
     - 4.2
   * - sequential
     - 17.3
     - 10.1
   * - combinational
     - 8.5
     - 7.1
   * - logic, the three rows above
     - 32.6
     - 21.4
   * - SRAM, placeholder views (estimate)
     - 49.8
     - 3.7
   * - SRAM, specification's figures
     - 40.0
     - 40.0
   * - SRAM, both rows (the sign-off's macro class)
     - 89.8
     - 43.7
   * - total reported, and taken by the IR analysis
     - 122.4
     - 65.1

A budget at the top should again take the logic with one of the two SRAM
rows, not both.

The share of cycles in which each gate is open on the workload, counted in
the RTL simulation of that run, is given in the block specification's
table of gates. For the macros it is small. A frame-buffer bank is clocked
in 0.0352 of the ``clk_core`` cycles, the FIFO's write side in 0.0623 of
the ``clk_cap`` cycles and its read side in 0.0422 of the ``clk_core``
cycles, the context RAM in 0.0003 and the two symbol RAMs in 0.0335 and
0.0055.

The IR analysis takes the whole reported power, each macro drawing its
view's power and its specification figure, so its drop is conservative
against either SRAM figure alone. It rests on the placeholder views and is
an estimate.

.. list-table:: Static IR drop, sign-off of run l6
   :header-rows: 1

   * - rail
     - limit
     - used by the block (estimate)
     - left for the top
   * - VDD
     - 3%
     - 1.47%
     - 1.53%
   * - VSS
     - 3%
     - 1.72%
     - 1.28%

Release 1.1's drop is given under Power above.

The block has 16 scan chains, as release 1.1, each inside one clock
domain and stitched anew by location, so the stitch report of the run
gives their lengths and polarity. The gates add no register (12,394 in
synthesis, as in release 1.1), and their test enable on ``scan_en`` opens
every gate in shift. The spare flops are not scan flops and are on no
chain.

The block carries spare cells for later metal-only changes, 810 cells in
81 clusters, 1.03% of the 78,937 standard cells of run l6 (taps, fill and
decap not counted). Each cluster stands in one row, 3.4 um long, and
holds one cell of each master below, all of the L flavour. The clusters
stand on a grid of 7 columns by 11 rows at a pitch of 24 um, centred on
the core, with four more beside the gaps between frame-buffer banks. In
run l6 no point of the standard-cell area is more than 18.92 um from a
cluster, against a limit of 20 um. ``handoff/release_1.4/spares.csv``
lists every cluster with its lower-left and upper-right corners in die
coordinates (um) and its cells from west to east.

.. list-table:: Cells of a spare cluster, west to east
   :header-rows: 1

   * - role
     - master
     - inputs
   * - ``inv``
     - ``INVx1_ASAP7_75t_L``
     - tied low
   * - ``buf``
     - ``BUFx2_ASAP7_75t_L``
     - tied low
   * - ``nand2``
     - ``NAND2xp5_ASAP7_75t_L``
     - tied low
   * - ``nor2``
     - ``NOR2xp33_ASAP7_75t_L``
     - tied high
   * - ``tiehi``
     - ``TIEHIx1_ASAP7_75t_L``
     - none, drives the cluster's high inputs
   * - ``tielo``
     - ``TIELOx1_ASAP7_75t_L``
     - none, drives the cluster's low inputs
   * - ``aoi22``
     - ``AOI22xp5_ASAP7_75t_L``
     - tied low
   * - ``oai22``
     - ``OAI22xp5_ASAP7_75t_L``
     - tied low
   * - ``xor2``
     - ``XOR2xp5_ASAP7_75t_L``
     - tied low
   * - ``dff``
     - ``DFFHQNx1_ASAP7_75t_L``
     - D tied low, clock on ``clk_core``'s tree

A spare is named ``spare_cCC_rRR_ROLE`` by its grid column and row, or
``spare_eNN_ROLE`` in an extra cluster. The NOR2 inputs are tied high and
all others low, which turns every gate's off network into a series stack
and leaks least. Outputs are open, every cell is fixed, and the gates,
ties and tie nets are marked don't-touch. The flop's clock pin is a sink
of ``clk_core``'s tree and timed on its clock side. Its D input comes
from a tie cell, which has no timing arc, so no data path into the flop is
timed until a change connects it.

A metal-only change may use M1 to M7 for its signals. M8 and M9 carry the
supply straps and must not change. The five masters of the xp sizes are on
the flow's don't-use list for repair, so repair never adds them and an ECO
must name them itself. The abstract obstructs M1 to M7 over the whole
block, so such a change leaves it as handed over.

Wide-word derivative
--------------------

Release 1.5 is release 1.4 with the frame buffer in six ``fakeram_256x128``
banks in place of twelve ``fakeram_256x64``. Function, ports, clocks,
resets, modes, port budgets, clock gates and spare cells are release
1.4's, and so are the outline (162.00 x 257.85 um), every pin with its
layer, shape and place, and the supply straps, so the block drops into
release 1.1's slot unchanged. The block has 10 macros. Its views are in
``handoff/release_1.5/``. The figures here are from its routed run w4,
with its sign-off for power and IR drop (``runs/wide.rst``).

.. list-table:: Clock latency from the pin, ``make wide-metrics`` on run w4
   :header-rows: 1

   * - clock
     - mean at SS (ps)
     - latest at SS (ps)
     - mean at FF (ps)
     - latest at FF (ps)
   * - ``clk_core``
     - 259.2
     - 276.7
     - 150.5
     - 158.3
   * - ``clk_cfg``
     - 247.1
     - 249.2
     - 144.8
     - 146.4
   * - ``clk_cap``
     - 153.6
     - 155.5
     - 97.9
     - 99.1

The top should balance to the means, as for release 1.1. The frame-buffer
banks are clocked 58.9 ps before the mean at SS and 42.2 ps at FF, by
the schedule's lead of 60 ps. That figure rests on the macros'
typical-only views and is an estimate.

The derivative keeps release 1.1's allowance of 20 ps between the
``clk_cfg`` and ``clk_core`` pins in both directions, as release 1.4 does
(design review, DR-44 and DR-48). ``make wide-cross-clock`` measures the
paths with the constraints' uncertainty and fails under 20 ps of setup or
hold at either corner.

.. list-table:: Paths between ``clk_cfg`` and ``clk_core``, run w4
   :header-rows: 1

   * - direction
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - ``clk_cfg`` to ``clk_core``
     - 192.8
     - 79.3
     - 36.2
   * - ``clk_core`` to ``clk_cfg``
     - 486.4
     - 94.1
     - 43.7

The specification gives 3 mW for each 256x64 frame-buffer macro. The
derivative takes 6 mW for each 256x128 macro, because an access moves
twice the bits, so the six banks draw the same 36 mW and the 10 macros
the same 40 mW as the 16 of release 1.4 (block specification, Frame
buffer of the wide-word derivative). That reading is the project's own.
The sign-off's power check runs the workload at TT as before, and its
macro class again holds the placeholder views' own power with the
specification's figures on top.

.. list-table:: Power on the workload at TT, sign-off of runs l6 and w4 (mW)
   :header-rows: 1

   * - class
     - release 1.4 (run l6)
     - wide-word derivative (run w4)
   * - clock
     - 4.2
     - 4.4
   * - sequential
     - 10.1
     - 10.5
   * - combinational
     - 7.1
     - 7.0
   * - logic, the three rows above
     - 21.4
     - 21.9
   * - SRAM, placeholder views (estimate)
     - 3.7
     - 2.3
   * - SRAM, specification's figures
     - 40.0
     - 40.0
   * - SRAM, both rows (the sign-off's macro class)
     - 43.7
     - 42.3
   * - total reported, and taken by the IR analysis
     - 65.1
     - 64.2

A budget at the top should again take the logic with one of the two SRAM
rows, not both.

Each of the six bank gates is open in 0.0352 of the ``clk_core`` cycles of
the workload run, as each of release 1.4's twelve, because a bank of twice
the words sees half as many accesses per word. Every other gate is open
in the same share as in release 1.4, except the first symbol RAM's, which
is open in 0.0337 of the cycles against the 0.0335 given for release 1.4
(``make wide-gate-share``, block specification, Clock gating).

.. list-table:: Static IR drop, sign-off of run w4
   :header-rows: 1

   * - rail
     - limit
     - used by the block (estimate)
     - left for the top
   * - VDD
     - 3%
     - 1.09%
     - 1.91%
   * - VSS
     - 3%
     - 1.02%
     - 1.98%

The test enable and the gates' behaviour in shift are release 1.4's. The
wider banks add registers, so the 16 chains hold 12,729 scan flops: chain
0 has 211 and chain 1 has 375 as before, and the ``clk_core`` chains 867
or 868 each, so loading takes 868 shift cycles (run w4's stitch report).
The spare cells are release 1.4's masters in the same
clusters of one row each: 780 cells in 78 clusters, 0.98% of the 79,996
standard cells of run w4, on the same grid of 7 columns by 11 rows at
24 um and one more beside a gap between frame-buffer banks, where release
1.4 needs four. No point of the standard-cell area is more than 18.92 um
from a cluster. ``handoff/release_1.5/spares.csv`` lists them as release
1.4's list does, and a metal-only change follows the rules given there.
