ECO stage on a routed database
==============================

The flow gained an ECO stage between detailed routing and fill
(``flow/eco.tcl``, ``make eco``). It extracts the routed database, lists
the worst setup and hold slack of each scene and the slew, capacitance and
fanout violations, and repairs on extracted parasitics only when one of
them fails, routing the touched nets again. Fill, the antenna check, the
final views and the routed timing reports follow it.

The stage was tried on the routed database of the RTL of commit c2c8149,
its fillers taken out, with the hold uncertainty raised from 8 ps to 20 ps
in a copy of the script so that hold fails. That copy is not committed. The
repair took 1 min 40 s on four threads:

.. list-table::
   :header-rows: 1

   * - scene, side
     - before (ps)
     - after (ps)
   * - func at SS, setup
     - 27.0
     - 27.0
   * - func at FF, setup
     - 326.6
     - 316.1
   * - func at SS, hold
     - 6.5
     - 25.2
   * - func at FF, hold
     - -5.0
     - 3.0
   * - shift at FF, hold
     - -5.0
     - 3.0

It added 2,685 cells and left no router markers and no slew, capacitance
or fanout violation. With the real 8 ps the same database has nothing
failing (setup +27.0 ps at SS, hold +7.0 ps at FF), so the stage leaves it
as it is.
