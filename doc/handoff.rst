Hand-off views
==============

``make handoff`` writes the views of the routed block that the chip top
needs: release 1.0's into ``build/handoff/`` and release 1.1's, from the
ECO's database, into ``build/eco/handoff/``. The 1.2 GHz grade's come from
``make g1200-handoff`` (Release 1.2, below), the compact derivative's
from ``make compact-handoff`` (Release 1.3) and the low-power revision's
from ``make lp-handoff`` (Release 1.4). It first brings the layouts
up to date as ``make gds`` and ``make eco-gds`` do, so a clean checkout
builds everything from the committed files. The target is not part of CI,
which stops at global placement.

The abstract and the three timing views of release 1.1 are committed in
``handoff/`` (``acq.lef``, ``acq_SS.lib``, ``acq_TT.lib``,
``acq_FF.lib``), so the top can take them from the release commit alone.
``make eco-handoff-views`` copies them there from ``build/eco/handoff/``.
They were written from the routed database of the ECO run e5. Release
1.0's views, written from run r11 (RTL of commit a3ba243), stay in
``handoff/release_1.0/``, and ``make handoff-views`` copies them there. The
sign-off command's rebuilt check of each release's configuration compares
its committed views with the ones just built, the abstract byte for byte
and the timing views within 1% or 0.5 ps, so a layout that moves them
fails sign-off until they are copied again. Each file begins with a
comment naming the script that wrote it, and none holds a date, a path or
a tool version. The GDS, the netlist and the SPEF are not committed,
because they are large and rebuild from the committed files.

Release 1.1
-----------

The ECO keeps the block's ports, pins, pin order and outline, which the
ECO's sign-off checks against release 1.0's routed database. Its abstract
equals release 1.0's in every line outside the obstructions: size, pins,
pin shapes and their order, and the M1, M2, M8 and M9 obstructions.
``make eco-handoff`` checks this with ``scripts/lef_compare.py``, which
refuses an abstract with one pin shape moved (``make eco-handoff-bad``).

The obstructions on M3 to M7 and on the threshold implants are drawn from
the routed metal and the placed cells, which the ECO changes, so 4,706 of
their lines differ in run e5. The specification of the ECO asked for an
unchanged abstract, and this is a miss, listed in ``signoff/pending``. The
top is asked to cross the block only on M8 and M9 (*Integration notes*,
Power), where nothing changed, so no route of the top that keeps to that
rule meets a changed obstruction. A top that used release 1.0's abstract
should take release 1.1's before its next routing run.

The timing views of release 1.1 differ from release 1.0's where the new
cones reach a port (``res_data``) or change a path inside the block, and
they were renewed.

Release 1.2
-----------

The 1.2 GHz grade has views of its own, written by ``make g1200-handoff``
from its routed database into ``build/g1200/handoff/``. Its abstract and
its timing views at SS, TT and FF are committed in ``handoff/release_1.2/``
(``make g1200-handoff-views``), under the grade's own rebuilt check. The
views of releases 1.0 and 1.1 stay as they were handed over, and the miss
of release 1.1's abstract stays listed.

The grade's abstract obstructs M1 to M7 and the four threshold implant
layers (``LVTN``, ``LVTP``, ``SLVTN``, ``SLVTP``) over the whole block but
the pins, each pin with a 0.05 um clearance, so a later edit inside the
block leaves the abstract unchanged. The writer draws the obstructions from
the routed metal and the cells, and ``flow/abstract_whole.py`` then
replaces those of the named layers. M8 and M9 keep the obstructions that
the supply straps draw, which equal release 1.1's line for line, since the
top may cross the block there. Size, pins, pin shapes and pin order equal
release 1.1's, which ``make g1200-abstract-compare`` checks with
``scripts/lef_compare.py`` and which the check refuses with one pin shape
moved (``make g1200-abstract-compare-bad``).


.. list-table::
   :header-rows: 1

   * - view
     - files
     - how it is made
   * - layout
     - ``acq.gds``
     - a copy of ``final.gds``, the routed DEF with the cell layouts
       merged by KLayout
   * - abstract
     - ``acq.lef``
     - ``write_abstract_lef`` from ``final.odb`` in ``flow/handoff.tcl``
   * - netlist
     - ``acq.v``
     - ``write_verilog`` from ``final.odb`` in the same session, without
       fill and tap cells
   * - timing
     - ``acq_SS.lib``, ``acq_TT.lib``, ``acq_FF.lib``
     - ``write_timing_model`` in ``flow/handoff_view.tcl``, one session
       of the layout tool for each corner with only that corner's
       libraries loaded
   * - parasitics
     - ``acq_SS.spef``, ``acq_TT.spef``, ``acq_FF.spef``
     - copies of ``final.spef``, the flow's own extraction with the kit's
       ``rcx_patterns.rules``
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - copies of the files in ``constraints/``

The abstract carries VDD and VSS as the eight M9 straps of each net, which
span the height of the core at a 21.6 um pitch. The signal pins stay
where the floorplan placed them, on M4 at the west and east edges, on M5
at the north and south edges, and ``clk_core`` on M6 at the west edge.

Each timing view reads the routed database, the flow's SPEF and
``func_view.sdc``, which is ``func.sdc`` without its ``set_driving_cell``
line, so that no arc counts a driver that the top does not have. Each
corner has a session of its own, so that no view takes another corner's
figures. In a trial with SS and FF loaded together, the FF view kept its
own arcs but took the SS minimum period of each clock and the libraries'
typical operating conditions (``runs/handoff.rst``). ASAP7 has one set of
extraction rules, so the three SPEF files are the same extraction.

``flow/handoff_check.py`` then reads the three views and writes
``check.rpt``. It gives the clock-to-output of ``res_valid`` and the
minimum period of each clock at each corner, and fails the target unless
every delay arc and minimum period of the FF view is below that of the SS
view.

Release 1.3
-----------

The compact derivative has views of its own, which ``make compact-handoff``
writes from its routed database into ``build/compact/handoff/``, each as in
the table above. Its abstract and its timing views at SS, TT and FF are
committed in ``handoff/release_1.3/`` (``make compact-handoff-views``),
under the derivative's own rebuilt check, which passed 4 of 4 in the
sign-off of run c5. The GDS, the netlist, the SPEF and both SDC files stay
in ``build/compact/handoff/`` and are not committed. The views of releases
1.0, 1.1 and 1.2 (``handoff/release_1.0/``, ``handoff/`` and
``handoff/release_1.2/``) stay as they were handed over, and the miss of
release 1.1's abstract stays listed.

The abstract is of release 1.2's kind. M1 to M7 and the four threshold
implant layers are obstructed over the whole block but the pins, and M8
and M9 keep the obstructions of the supply straps. The block is 170.964 x
213.300 um. The signal pins keep release 1.1's layers, and its sides and
order along each edge, but not its places, so the abstract is not compared
with release 1.1's by ``scripts/lef_compare.py``. The floorplan check and
the sign-off's ``[frozen]`` table hold the order instead (*Floorplan*,
Compact derivative). VDD and VSS are the eight M9 straps of each net, as
in the other releases, but at offsets derived for the smaller core. The
westernmost (VSS) covers x 6.98 to 8.58 um and the easternmost (VDD)
x 160.78 to 162.38 um in block coordinates, so a top that lines up its own
M9 straps over the block must take them from this abstract.

The clock-to-output of ``res_valid`` in the views from run c5 is given
below, at 20 ps of clock slew and 10 fF, with release 1.1's early rise as
the integration notes quote it (1.2 GHz grade).

.. list-table::
   :header-rows: 1

   * - corner
     - early rise (ps)
     - late rise (ps)
     - release 1.1, early rise (ps)
   * - SS
     - 364.6
     - 455.3
     - 416.8
   * - TT
     - 264.1
     - 329.6
     -
   * - FF
     - 206.5
     - 256.6
     - 237.6

The minimum periods of the views at SS are 910.1 ps for ``clk_core``,
791.6 ps for ``clk_cfg`` and 749.7 ps for ``clk_cap``. ``check.rpt`` finds
all 683 arcs and periods faster at FF than at SS.

Release 1.4
-----------

The low-power revision has views of its own, the same set as releases 1.2
and 1.3 in the table above. ``make lp-handoff`` writes them from its
routed database into ``build/lowpower/handoff/``: the GDS, the abstract,
the netlist, the timing views at SS, TT and FF, each from a session of its
own, the SPEF and both SDC files. The abstract and the three timing views
are committed in ``handoff/release_1.4/`` (``make lp-handoff-views``),
under the revision's own rebuilt check. The other views stay in the build
folder and are not committed. The views of releases 1.0 to 1.3 stay as
they were handed over.

The abstract is of release 1.2's kind, with M1 to M7 and the four
threshold implant layers obstructed over the whole block but the pins. The
revision keeps release 1.1's die and pins, so ``make lp-abstract-compare``
compares its abstract with release 1.1's by ``scripts/lef_compare.py``,
size, pins, pin shapes and their order. ``make lp-abstract-compare-bad``
moves one pin shape in a copy, which the compare must refuse. Both run in
``make lp-signoff``. A metal-only change on the spare cells stays under the
M1 to M7 obstruction and leaves the abstract as it is.

``handoff/release_1.4/`` also holds ``spares.csv``, the list of the spare
clusters. After two comment lines it has one line for each cluster with
its name, the lower-left and upper-right corners in um (die coordinates)
and its masters from west to east. ``make lp-spares-routed`` writes it
from the routed layout while it checks the spares, and
``make lp-handoff-views`` copies it with the other views. It is not among
the files of the rebuilt check. The cells of a cluster and the layers that
a metal-only change may use are given in the integration notes
(Low-power revision).

Release 1.5
-----------

The wide-word derivative has the same set of views as release 1.4.
``make wide-handoff`` writes them from its routed database into
``build/wide/handoff/``, and the abstract, the three timing views and the
spare list are committed in ``handoff/release_1.5/`` (``make
wide-handoff-views``), under the derivative's own rebuilt check. The timing
views are written one corner to a session, from the functional SDC
without ``set_driving_cell``, as for every release. The abstract is of
release 1.2's kind. ``make wide-abstract-compare`` compares it with
release 1.1's for size, pins, pin shapes and their order, and ``make
wide-abstract-compare-bad`` must refuse a copy with one pin shape moved.
Both run in ``make wide-signoff``.

Reading the views at the top
----------------------------

The top places and routes the block as the macro of ``acq.lef`` and merges
``acq.gds`` when it streams out. Its supply grid lands on the block's M9
straps, so its own M9 straps over the block should line up with them. The
block was timed with no wires above it, so the top should route across it
only on M8 and M9, between the block's straps.

Each view belongs in the scene of its own corner, next to the top's
libraries of that corner. Every arc has a late and an early table group,
and the early one carries an ``sdf_cond``. OpenSTA takes the late group for
setup and the early one for hold, as a test with a one-instance top in
``sta`` showed. The clock ports carry the block's insertion delay as clock
tree paths, against which the top balances its tiles (see the
integration notes). For paths that the views leave out, the top can time
flat with ``acq.v``, each corner's SPEF read with ``-path`` on the block's
instance, and the block's two SDC files.

Caveats
-------

- Figures through the SRAMs rest on their typical-only views and are
  estimates. Every view carries the same typical SRAM figures, whatever its
  corner, with the 10% derate of ``func.sdc``.
- The views are of the functional mode. The scan ports and the AXI inputs
  that the register file does not read have no arcs. Shift timing at the
  top needs flat timing with ``shift.sdc``.
- The timing views leave out exceptions with ``-through`` or ``-to``, so
  they may be too tight. In ``func.sdc`` these are the bounds on the
  crossings between ``clk_cap`` and ``clk_core``. They bound paths
  between registers inside the block, so we expect no arc at the pins to
  change, but no flat timing run has compared the two.
- The timing views hold no power figures. The power that the block's IR
  analysis assumed is in the integration notes.
- The fakerams have no layout in the kit, so their cells in ``acq.gds`` are
  empty. The block's sign-off took them as their LEF pins.
- The flow's extraction read setup at SS 7.0 ps worse than sign-off's in
  run r11 (+32.7 ps in the flow's ``final_summary.rpt`` against +39.7 ps,
  ``runs/warm_turn.rst``), and 7.3 ps worse in run c5 (+31.1 ps against
  +38.4 ps), so the late arcs of the views may be a little slow.
