Floorplan
=========

The block is a 1.6:1 rectangle with its long edges west and east. The
frame-buffer array fills the west side, the symbol path runs from there to
the result port on the east edge, and the other four memories sit in the
corners next to the logic that uses them. Every macro is placed by
``flow/floorplan.tcl``, which finds the macros by their masters and reads a
bank's number from its instance name. The same script serves every outline.
It reads the core size, the array's arrangement and row, the start of the
north pin region and the source of the pins or their order from the
build's settings file (``flow/grade_1062.tcl`` for releases 1.0 and 1.1),
and ``flow/pdn.tcl`` takes the upper strap offsets from the same file.

Outline
-------

The core follows from the utilization target of 52% at RTL freeze, where
utilization counts standard cells with taps (no fill or decap) and the
macros by their LEF outlines (9,724 um2, which is more than the Liberty
areas). The plan's figure of about 7,000 um2 of cells gave a trial core of
142 x 227 um. The full netlist came out larger, and its first placement
holds 11,518 um2 of cells, scan flops, taps and buffers, so we sized the
core from that.

.. math::

   A_{core} = \frac{11\,518 + 9\,724}{0.52} = 40\,850~\mathrm{um^2}, \qquad
   w = \sqrt{A_{core} / 1.6} = 159.8~\mathrm{um}, \qquad h = 1.6\,w = 255.7~\mathrm{um}

Rounded to the ASAP7 site (0.054 um) and row (0.27 um), the core is 2,960
sites by 947 rows, 159.84 x 255.69 um (40,869 um2). The die adds a margin
of 1.08 um on each side for the pins, so it is 162.00 x 257.85 um. The
routed run r4 measures 51.7% (11,415 um2 of cells and taps), with the clock
trees and 2,209 hold buffers in and the cells resized by timing repair. It
lies within a point of 52%, so the outline stands. ``make utilization``
measures it on the routed layout.

Macros
------

.. list-table::
   :header-rows: 1

   * - macros
     - size (um)
     - place
     - orientation
   * - frame buffer, banks 0-3 (column A)
     - 16.72 x 42.0 each
     - flush with the west core edge
     - MY, pins east
   * - frame buffer, banks 4-7 (column B)
     - 16.72 x 42.0 each
     - 15 um east of column A
     - R0, pins west
   * - frame buffer, banks 8-11 (column C)
     - 16.72 x 42.0 each
     - back to back with column B
     - MY, pins east
   * - capture FIFO
     - 8.36 x 28.0
     - south edge, 15.12 um from the west edge
     - R0, pins west
   * - context RAM
     - 16.72 x 21.6
     - north-east corner
     - R0, pins west
   * - symbol RAMs
     - 8.36 x 42.0 each
     - south edge, east corner, 15 um apart
     - R0, pins west

Each column stacks four banks, south to north in bank order, 0.54 um (two
rows) apart. A bank's lowest pin lies 0.048 um above its edge, and the
first routed run (``runs/r1_first_route.rst``) showed that a wire to it
breaks M4 spacing to an abutting bank below. The tap halo of 0.54 um
removes the rows in each gap, so no cell is placed between two banks. The
array is 3 x 16.72 + 15 = 65.16 um wide and 4 x 42 + 3 x 0.54 = 169.62 um
tall. Its south edge is 148 rows (39.96 um) above the core edge, which
leaves room below it for the FIFO and the ingress registers, and 46.1 um
of rows above it.

A fakeram has all its signal pins on the west edge of its outline. Column A
is mirrored so that its pins face east, and column B faces west, so both
columns are served from the 15 um channel between them. That channel holds
the bank select and the write and address registers of columns A and B.
Column C faces east, into the resampler.

A row piece shorter than 14 um beside a macro can be left without tap
cells, so every row piece in the core must be at least 14 um long. The
tap placement cuts each row 0.432 um short of a macro's east and west
sides and then trims it to whole sites, so the rows in a gap are 0.9 to
1.0 um shorter than the gap itself. The 15 um channel and the 15 um gap
between the two symbol RAMs both keep rows of 14.09 um, and the rows west
of the FIFO are 14.69 um long. The symbol RAMs first stood 14.04 um apart,
which left rows of only 13.12 um (DR-24). They still got tap cells, but
the rule was not met. Every other macro side is flush with a core edge or
another macro, or has more than 60 um of rows beside it. Taps are placed
every 25 um, within the 30 um that sign-off allows.

Pins
----

The pins sit on the edge that faces their logic. West and east pins are
on M4 and north and south pins on M5, except ``clk_core``, which enters on
M6 at mid-height of the west edge, beside the frame-buffer array. The array
is the nearest group of clock sinks, so it can be clocked early without
pushing the far sinks past the insertion limit.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - stretch (um, die)
     - mean pitch (um)
   * - west
     - ``cap_*``, ``clk_cap``, ``rst_cap_n``
     - 35
     - y 2 to 39
     - 1.06
   * - west
     - ``clk_core``
     - 1
     - y 128.9, on M6
     -
   * - north
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - 108
     - x 20 to 142
     - 1.13
   * - east
     - ``res_*``
     - 130
     - y 79 to 179
     - 0.77
   * - south
     - ``rst_core_n``, ``scan_*``
     - 35
     - x 30 to 126
     - 2.7

The capture pins stay below the frame-buffer array, because column A is
flush with the west edge above y = 41. The densest edge, east, needs one
pin every 0.77 um, which is 16 M4 tracks.

Power grid
----------

The rails are on M1 and M2. Vertical M5 straps (0.12 um, 5.4 um pitch) and
horizontal M6 straps (0.288 um, 5.4 um pitch) cover the core, and the M5
straps also cross every macro, where they land on its M4 supply pins. The
block's mesh is on M8 (horizontal) and M9 (vertical), 1.6 um straps at a
21.6 um pitch, with the supply pins on M9. M6 and M8 both run east to
west, so M7 carries sparse vertical straps (0.544 um, under each M9 strap)
only to join them. Signal routing is on M2 to M7.

The kit's rule deck needs via arrays at a larger cut pitch than the grid
generator uses by default. The M6 to M7 vias use a cut pitch of 0.078 um
and the M8 to M9 vias 0.114 um.

Scan
----

Every functional flop becomes an SDFH scan flop after the floorplan, except
the stages of the synchronizers (``sync_stage*_q``) and reset synchronizers
(``rsync_stage*_q``). After the first global placement the flops are
stitched into 16 chains by location.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
   * - 0
     - ``clk_cap``
   * - 1
     - ``clk_cfg``
   * - 2 to 15
     - ``clk_core``

The flops of a domain are cut into vertical strips of equal count, one per
chain. Each chain runs north through the west half of its strip and back
south through the east half, so it starts and ends near the south edge,
where ``scan_in`` and ``scan_out`` are. The last flop of chain i drives
``scan_out[i]`` through an AND gate with ``scan_mode``, so ``scan_out`` is 0
in function. A chain never ends on a synchronizer stage, because those are
not scan flops.

Placement
---------

Global placement is driven by timing and routing, with a target density
of 0.62. The logic packs into the east part of the core, and the rows
north of the frame-buffer array (46.1 um deep) and south of it (40 um)
stay nearly empty. ``make check`` prints the cell density of four regions
that tile the core around the array, and on the placed layout of run r8
it gives the figures below. Density counts standard cells and taps over the core
that the macros leave free.

.. list-table::
   :header-rows: 1

   * - region
     - free core (um2)
     - cell density (%)
   * - north of the array, west of x = 66.2 um
     - 3,004
     - 1.0
   * - south of the array, west of x = 66.2 um
     - 2,370
     - 4.6
   * - within the array (the channel)
     - 2,626
     - 16.1
   * - east of the array
     - 23,146
     - 46.3

The placer spreads cells only until no bin is denser than the target. The
11,356 um2 of cells and taps need about 18,300 um2 at 62%, and the core
east of the array has 23,146 um2 free, so nothing forces cells west. Nor
do their nets pull them there. West of the array's east face the only
connections are the banks' pins, the FIFO and the capture pins. The
configuration registers feed the symbol path, so all 375 cells of the AXI
block are placed east of the array, and the pin placement leaves only 9 of
the 106 ``cfg_*`` pins west of x = 66 um. South of the array there are
only the ingress registers between the capture pins and the FIFO.

A trial of the flow through the ECO stage with a target density of 0.50,
on the RTL of run r5 and kept out of the runs table, spread cells into both
regions (27.2% north and 19.7% south of the array). The routed wires
grew by 11% (477,276 um against 430,667 um), and the worst setup slack at
SS fell from 30.4 ps to 22.7 ps. The outline is fixed by the utilization
target, so the empty rows hold no area that could be saved, and we keep
the target at 0.62.

Checks
------

``make check`` reads the placed layout and holds it to this floorplan. It
prints each figure and fails on a miss. The rules are the following.

- The core has the sites and rows of the build's settings within 0.5 nm
  (2,960 by 947 here), and the macros add up to 9,724 um2.
- The core's height over width is within 0.02 of the grade's target ratio,
  which the Makefile sets in ``CORE_RATIO`` (1.6 here, against the core's
  1.5997), so the long edges are west and east.
- Utilization after placement is at most 62%, a ceiling for routing. The
  52% that sizes the outline is measured on the routed database.
- Every macro is R0 or MY, lies inside the core and overlaps no other
  macro. On its east and west sides it is either flush with a core edge or
  another macro, or the row pieces beside it are at least 14 um long.
- No row piece in the core is shorter than 14 um. Both rules measure the
  rows as the tap placement cut them, not the gaps between macro outlines.
- Every pin is on its edge as in the table above, with ``cap_*`` in the
  southern third, ``res_*`` in the middle half and ``clk_core`` on M6 in
  the middle third.
- Signal pins and the flow's routing layers stay on M1 to M7, and the
  supply pins are on M9.
- Each of the 16 chains runs from ``scan_in[i]`` to ``scan_out[i]`` through
  flops of one clock domain. Every scan flop is on a chain, no synchronizer
  stage is scanned, and the chains of a domain differ in length by at most
  one flop.

The check also prints the cell density of the four regions above, which
it reports without judging. ``make check-bad`` turns one frame-buffer macro
to R90 and expects the check to fail. ``make check-ratio-bad`` stretches the
die and rows of the DEF of global placement north and south by 1.4 (2.24:1
for this core) and expects the check to fail on the core's ratio.

1.2 GHz grade
-------------

The grade must fit the slot of release 1.1, so it keeps the die
(162.00 x 257.85 um), the core, every macro's place and orientation, the
power grid, the taps and the scan chain plan. No path or congestion figure
gave a reason to move anything. The placed run g1 missed by 13.7 ps in the
resampler and the frequency estimator, which sit east of the array like
everything else, and global routing ended with no overflow.

The pins are not placed again. Placed afresh for the grade's netlist, 268
of the 309 signal pins came out on other tracks in a first try, because
the pin placer follows the netlist. ``flow/floorplan.tcl`` therefore reads
release 1.1's committed abstract (``handoff/acq.lef``) and writes each
signal pin's layer and shape into the database as it stands there. The
single-pin command was not used for this, since it snaps a pin to a track
of its own choosing (it moved ``clk_core`` by 0.02 um).

The grade's netlist comes out 1.2% smaller than release 1.1's (68,409
synthesized cells against 69,029), so utilization barely moves. It is
52.4% on the routed run g4, which ``make g1200-utilization`` reports
without holding it to 52%.

``make g1200-check`` runs the floorplan check of this document on the
grade, and in addition compares the die and every signal pin's layer and
shape with release 1.1's abstract. It fails on any pin that differs or is
missing on either side. CI runs it after global placement, and also on a
copy with one pin moved by 1 um (``make g1200-check-pin-bad``), which it
must refuse. The sign-off configuration of the grade also compares ports,
pins, pin order and outline with release 1.1's routed layout (its
``[frozen]`` table).

Compact derivative
------------------

Release 1.3 is release 1.1's function, SRAMs and clocks on a smaller
outline, for a chip with less room (the architecture document, section
Compact derivative). The macros' orientations, the channel, the taps, the
scan chains, the target density and the floorplan check's rules are
release 1.1's. The outline, the array's row, the pin places and the upper
strap offsets differ, as below. Its settings are in
``flow/grade_compact.tcl``, and ``make compact-eco`` builds its layout in
``build/compact/flow``. Its first routed run, c1, used the flow files of
commit 49188c0.

Outline
~~~~~~~

The derivative is sized for 60% utilization at release 1.1's routed cell
and macro area (21,374 um2 in run e1), as a 1.25:1 rectangle with its long
edges west and east.

.. math::

   A_{core} = \frac{21\,374}{0.60} = 35\,623~\mathrm{um^2}, \qquad
   w = \sqrt{A_{core} / 1.25} = 168.8~\mathrm{um}, \qquad h = 1.25\,w = 211.0~\mathrm{um}

Rounded to sites and rows, the core is 3,126 sites by 782 rows, 168.804 x
211.140 um (35,641 um2, 1.2508:1). With the same margin of 1.08 um the die
is 170.964 x 213.300 um (36,466.6 um2), 12.7% less than release 1.1's
41,772 um2. The routed run c1 measures 59.7% (11,569 um2 of cells and
taps), and ``make compact-utilization`` holds it to 60% within a point.

The frame-buffer array sets the least height of the core. Its 12 banks in
three columns of four stand 169.62 um tall, and no shorter core holds them
in that arrangement. A 1.6:1 outline of the same area, about 149 x 239 um,
would leave the datapath a strip of about 84 um east of the 65.16 um array,
with long wires running north and south from the bank select to the east
port. At 1.25:1 the core is 41.5 um taller than the array, and the logic
east of the array gets 103.6 um of width.

Arrangement
~~~~~~~~~~~

The array keeps release 1.1's three columns of four (A, channel, B and C),
but it stands against the north edge of the core. The settings give its
row as ``top``, and the script places it as high as whole rows allow,
int((211.14 - 169.62) / 0.27) = 153 rows above the core's south edge. In
run c1 its south edge is at y = 42.43 um and its top at 212.02 um, 0.2 um
under the core's top edge (die coordinates). All the spare height then lies
below the array, which leaves 41 um of rows there for the capture FIFO, the
ingress registers and the capture pins, and no strip of rows north of it.
Because the array reaches the north edge, the AXI pins start east of it.

The other macros keep their corners, placed from the core corners as in
release 1.1. The FIFO is in the south-west corner, 15.12 um from the west
core edge, the context RAM in the north-east corner, and the symbol RAMs on
the south edge in the east corner, 15 um apart. The data flow is release
1.1's. The capture pins on the west feed the ingress and the FIFO, the
frame buffer runs along the west side, the bank select and the resampler
sit east of it, and the SOF correlator, the carrier loop and equalizer,
the header decoder and the result follow toward the east port, with the
AXI registers under the north edge.

.. list-table::
   :header-rows: 1

   * - macros
     - place, lower left corner (um, die, run c1)
     - orientation
   * - frame buffer, banks 0-3 (column A)
     - x 1.08, y 42.43, 84.96, 127.49 and 170.02
     - MY
   * - frame buffer, banks 4-7 (column B)
     - x 32.80, the same rows
     - R0
   * - frame buffer, banks 8-11 (column C)
     - x 49.52, the same rows
     - MY
   * - capture FIFO
     - 16.20, 1.10
     - R0
   * - context RAM
     - 153.16, 190.66
     - R0
   * - symbol RAMs
     - 138.16, 1.10 and 161.52, 1.10
     - R0

Every macro side is flush with a core edge or another macro or has rows of
at least 14 um beside it, and the shortest row piece is 14.09 um, as in
release 1.1.

We tried this one arrangement only. Run c1 placed it at -1.3 ps of setup,
worst in ``u_carrier.u_eq``, where release 1.0's placement had -16.1 ps in
``u_carrier.u_derot``, and at 58.9% utilization. The first global routes
overflowed by 35,761 tracks on 3,138 gcell edges (release 1.0: 36,619 on
2,993), and global routing ended with no overflow. The tightest area,
(29.6, 130.0) to (31.9, 132.2) um, lies in the frame-buffer channel at 113%
of what detailed routing can fill, and 0.8% of the die is above 100%.
Detailed routing left no DRC markers. Neither timing nor congestion gave a
reason to build a second arrangement.

The cell density that ``make compact-check`` reports on run c1's placed
layout is given below. With 41 um of rows under the array, the region south
of it holds more logic than in run r8 (20.9% against 4.6%).

.. list-table::
   :header-rows: 1

   * - region
     - free core (um2)
     - cell density (%)
   * - north of the array, west of x = 66.2 um
     - 13
     - 0.4
   * - south of the array, west of x = 66.2 um
     - 2,460
     - 20.9
   * - within the array (the channel)
     - 2,623
     - 18.6
   * - east of the array
     - 20,821
     - 49.3

Pins
~~~~

The pins keep release 1.1's sides and, along each edge, its order, so the
chip top's bus plan carries over. That order is release 1.1's pin placer's
own (on the east edge ``res_data`` runs 68, 66, 67, 69, 70, 54, 111 and so
on), and the pin placer would not repeat it on another outline. Copying
each pin from the abstract, as the 1.2 GHz grade does, needs the same die.
So ``flow/floorplan.tcl`` lets the pin placer choose the places in each
edge's region, and then deals the pins out onto those places in release
1.1's order. It reads the order from release 1.1's abstract
(``handoff/acq.lef``, the settings' ``pin_order``), sorting each edge's
pins along the edge. It stops if a pin was placed on another edge than in
the abstract, or if a pin would take a place on another layer.
``clk_core`` still enters on M6 at mid-height of the west edge
(y = 106.64 um), and it is the northernmost west pin on both dies.

The regions follow release 1.1's rules on the new die. The capture pins
stay in y 2 to 39 um, below the array. The north region starts 5 um east
of the array, because the array reaches the north edge, and ends 20 um
before the east edge. The result pins are held to 50 um either side of the
east edge's middle, and the south pins run from 30 um to 36 um short of the
die's width. The pin placer fills only part of some regions, so the table
gives the measured spread of pin centres next to each region.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - region (um, die)
     - pin centres, run c1 (um)
     - pin centres, release 1.1 (um)
   * - west
     - ``cap_*``, ``clk_cap``, ``rst_cap_n``
     - 35
     - y 2 to 39
     - y 9.32 to 38.99
     - y 9.23 to 38.99
   * - west
     - ``clk_core``
     - 1
     - mid-height, on M6
     - y 106.64
     - y 128.91
   * - north
     - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - 108
     - x 71 to 151
     - x 71.05 to 150.92
     - x 20.08 to 142.00
   * - east
     - ``res_*``
     - 130
     - y 57 to 157
     - y 118.38 to 132.88
     - y 145.36 to 162.64
   * - south
     - ``rst_core_n``, ``scan_*``
     - 35
     - x 30 to 135
     - x 30.06 to 134.99
     - x 30.06 to 125.96

The release 1.1 figures are measured on its abstract (die 162.00 x
257.85 um). The layers are release 1.1's, M4 on the west and east edges and
M5 on the north and south edges. The sign-off's ``[frozen]`` table keeps
the ports and the pin order against release 1.1's routed layout, and it
passed on run c1. The floorplan check compares the sides and the order
along each edge with release 1.1's abstract (*Checks beyond sign-off*,
Compact derivative).

Power grid
~~~~~~~~~~

The grid keeps release 1.1's layers, widths and pitches, and only the
offsets of the M7, M8 and M9 straps change. Release 1.1's offsets (2.0 um
from the core's south-west corner) on the narrower core would end the last
VDD strap 12.2 um from the east core edge and the last VSS strap 14.8 um
from it, against 3.2 um in release 1.1 (design review, DR-41). The context
RAM and a symbol RAM stand in that band and would be fed sideways through
M6 only. An outline of its own therefore derives its upper strap offsets
from the core's size (``strap_offsets`` set to ``derived``), splitting
what the pairs leave of the core between the two sides. A VDD and VSS pair is
4.2 um wide (1.6, 1.0 and 1.6 um), and along a core edge of length L
``flow/pdn.tcl`` fits n pairs at the 21.6 um pitch.

.. math::

   n = \left\lfloor \frac{L - 4.2}{21.6} \right\rfloor + 1, \qquad
   \mathrm{offset} = \frac{L - 21.6\,(n - 1) - 4.2}{2}

.. list-table::
   :header-rows: 1

   * - straps
     - core edge L (um)
     - pairs
     - offset (um)
     - outer strap edges from the core edges, run c1 (um)
   * - M9 with M7 beneath, vertical
     - 168.804
     - 8
     - 6.70
     - west 5.90, east 7.50
   * - M8, horizontal
     - 211.140
     - 10
     - 6.27
     - south 5.47, north 7.07

The grid generator puts the offset at the centre of the first strap, which
is VSS, not at its edge. The mesh therefore lies half a strap (0.8 um)
west and south of the core's centre. On the east edge the last VDD strap
now ends 7.50 um from the core edge and the last VSS strap 10.10 um, where
release 1.1's offsets would have left 12.2 and 14.8 um. M7 keeps its place
under each M9 strap, 0.528 um east of the M9 offset. Releases 1.0 to 1.2
keep their offsets of 2.0 um, so they rebuild unchanged. After the set-up
commit, ``make eco-layout`` and ``make g1200-eco`` reproduced the SHA-256
of the final.def of runs r8, e1 and g4. The derivative's IR drop is given
in the integration notes.

Low-power revision
------------------

Release 1.4 takes release 1.1's slot, so it keeps release 1.1's floorplan
whole: the die and core, every macro's place and orientation, the channel,
the taps, the power grid with its strap offsets and the scan chain plan.
The pins are copied from release 1.1's abstract, as for the 1.2 GHz grade.
Its settings are in ``flow/grade_lp.tcl``, with a target density of 0.62
for global placement. Synthesis gives 68,859 cells against 69,045 for
release 1.1, and the routed run l3 measured 52.8% (cells 11,837 um2,
macros 9,724 um2, core 40,869 um2) against 52.3%. The equalizer's warm
turn added 64 registers and about 1,500 cells to every build, and run l6
measures 53.5% (cells 12,150 um2) against 52.9% for release 1.1 (run e5).
``make lp-metrics`` holds it between 51% and 54%, as the wide-word
derivative (DR-51).

The one addition is the spare cells (*Integration notes*, Low-power
revision). ``flow/spares.tcl`` places them after scan insertion and before
global placement, so that placement works around them. Every point of the
standard-cell area must have a cluster within 20 um. A square grid of
pitch p leaves no point farther than p divided by the square root of 2
from its nearest grid point, so a pitch of 24 um leaves 17.0 um, and the
remaining 3 um is room for clusters moved off the macros.

.. math::

   \mathrm{columns} = \lceil 159.84 / 24 \rceil = 7, \qquad
   \mathrm{rows} = \lceil 255.69 / 24 \rceil = 11

The 77 grid points are spread evenly about the middle of the core. Each
cluster takes 3.4 um of one row, at the free place nearest its grid point,
so a point on a macro or its halo of taps moves to the rows beside it. The
frame buffer is the exception. No cluster fits in the narrow gaps between
its banks, and points there can lie more than 20 um from every moved
cluster. The stage therefore samples the core outside the macros every
micron and gives the farthest point a cluster of its own, at the nearest
free place, until every sample lies within 19 um. In run l3 this added
four clusters beside gaps between the banks, 81 in all. The farthest
point from a cluster is then 18.92 um, at (49.6, 168.6) um in a bank gap,
by the spare check of the routed layout (*Checks beyond sign-off*,
Low-power revision).

Wide-word derivative
--------------------

Release 1.5 takes release 1.1's slot as release 1.4 does, with the same
die and core, pins, taps, power grid, small macros and scan plan
(``flow/grade_wide.tcl``). Only the frame-buffer array changes. Each
column now holds two 84 um ``fakeram_256x128`` banks, south to north in
bank order with the 0.54 um gap, from release 1.4's south edge at row 148
(41.04 um). Column A stands flush with the west core edge with its pins
east, column B 15 um east of it with its pins west, and column C back to
back with B with its pins east, as before. The array is 168.54 um tall
where release 1.4's is 169.62 um, so the rows north of it are unchanged.

.. list-table:: Frame-buffer banks, run w1 (lower-left corner, um)
   :header-rows: 1

   * - column
     - banks
     - orientation
     - x
     - y
   * - A
     - 0, 1
     - MY
     - 1.08
     - 41.04, 125.62
   * - B
     - 2, 3
     - R0
     - 32.80
     - 41.04, 125.62
   * - C
     - 4, 5
     - MY
     - 49.52
     - 41.04, 125.62

Each bank's clock gate is hung beside its bank, as in release 1.4. Only
one gap between banks is left in each column, so the spare-cell stage
needs one extra cluster where release 1.4 needs four: 78 clusters, 780
cells. The farthest point from a cluster is 18.92 um, at (49.6, 125.6) um
in a bank gap.

The added registers raised the routed utilization of run w1 to 53.4% (cells
12,092 um2, macros 9,724 um2, core 40,869 um2), against 52.8% for release
1.4. The derivative's utilization check holds it between 51% and 54%
(design review, DR-51). With the warm turn, run w4 measures 53.98% (cells
12,335 um2), just inside that window.
