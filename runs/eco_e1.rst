ECO run e1: release 1.1
=======================

Run e1 is the functional ECO of release 1.1 on release 1.0's routed
database. Release 1.0's stages rebuilt the database of run r8 (the same
``final.def``, ``make release-identity``); the patch ``eco/acq_eco.patch``
went onto a copy of ``rtl/`` and ``tb/``, synthesis read that copy with the
release's script, and ``flow/eco_plan.py`` and ``flow/eco_function.tcl``
brought the changed cones into the database. The layout and the whole
sign-off are of commit 1175108; commit af427ee changed only the paths in
the stages' commands, and its rebuild gave the same ``final.def``.

Changed registers and their cones
---------------------------------

``flow/eco_plan.py`` compared the two synthesized netlists endpoint by
endpoint (register data pins, macro inputs, output ports) as functions of
the registers, ports and macros, with 4,096 random words through each
cone. Where the words agreed but the cones read other leaves, a proof of
the two cones (``cec`` of ABC) decided. 156 endpoints changed:

.. list-table::
   :header-rows: 1

   * - endpoints
     - why
     - cone gates of the new netlist
   * - ``res_data``, 121 of 128 bits (all but ``channel`` and ``retries``)
     - the output register's lost flag masks the record
     - 139 for the 128 bits
   * - ``u_seq.mem_data_q[31:0]``
     - ``RESULT0`` to ``RESULT3`` read the masked record and ``STATUS``
       the turned status; 31 bits by the random words, one by the proof
     - 387
   * - ``u_seq.cap_reset_q``
     - also clears at a start
     - 11
   * - ``u_result.out_lost_q``, ``u_result.hold_lost_q``
     - new flops
     - 27 and 22

Shared gates counted once, the cones hold 552 gates; with the two flops
the estimate is 554 cells, and the goal allows twice that, 1,108. Nine
more endpoints read other leaves with the same function, which the proofs
confirmed, so their cones stayed (``u_carrier.u_phase_loop.u_re[0]`` and
eight more, listed in ``build/eco/plan/plan.rpt``). The ECO netlist was
then proved equal to the patched RTL by the strict equivalence check, as
for release 1.0 (``make eco-equivalence``, EQUIVALENT in 38 s).

The new flops are ``SDFHx1`` flops on the ``clk_core`` leaf nets of their
chain neighbours. ``out_lost_q`` joined chain 15 before
``u_result.out_data_q[8]`` and ``hold_lost_q`` chain 13 before
``u_result.hold_data_q[106]``, so those chains have 829 flops; the scan
shift simulation passed through all 16 chains of the ECO netlist
(``make eco-scan-sim``).

Edits and layout
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - e1
     - from
   * - cells added
     - 596 (554 of the plan, 42 of the repair), goal at most 1,108
     - sign-off, frozen
   * - cells removed
     - 334, the gates of the old cones, each named under the frozen
       exceptions
     - sign-off, frozen
   * - cells resized
     - 25, by the repair
     - sign-off, frozen
   * - cells moved
     - 0, goal 0
     - sign-off, frozen
   * - nets rerouted
     - 1,734
     - sign-off, frozen
   * - router markers
     - 0 after detailed routing of the touched nets
     - ``eco_function.rpt``

Every start cell was locked while the new cells took free sites beside
their loads; the fillers in those sites gave way and were put back around
the new cells at the end. Ports, pins, pin order, outline, placement and
the clock tree are unchanged except for the listed removals and the two
added sinks (sign-off frozen check, 7 of 7 items).

Timing before and after
-----------------------

The flow's own extraction at each step (``eco_function.rpt``), worst slack
in ``func``:

.. list-table::
   :header-rows: 1

   * - step
     - setup at SS (ps)
     - hold at FF (ps)
   * - release 1.0's database
     - +27.4
     - +8.0
   * - after the edits, placed and routed
     - -18.4
     - +8.1
   * - after the repair
     - +27.4
     - +8.5

The sign-off command's figures:

.. list-table::
   :header-rows: 1

   * - kind
     - r8 (release 1.0)
     - e1 (release 1.1)
   * - setup, func, SS
     - +37.2 ps
     - +37.2 ps, the same resampler path
   * - setup, func, FF
     - +326.9 ps
     - +322.6 ps, ``res_ready`` to the output register
   * - hold, func, SS
     - +26.2 ps
     - +26.4 ps
   * - hold, func, FF
     - +7.6 ps
     - +8.2 ps
   * - removal, shift, FF
     - +15.0 ps
     - +15.0 ps

What failed on the way
----------------------

- The first placement and routing of the edits left -18.4 ps at SS on the
  new read cone of ``mem_data_q``, from ``u_cfg.mem_address_q`` through
  twelve gates sized for the synthesized netlist. The repair with a 2 ps
  margin closed it at +11.4 ps, which left only 11.4 ps between
  ``clk_cfg`` and ``clk_core`` for the pin offset that the integration
  notes allow. The repair now aims at 25 ps where the edit cost slack,
  which gave +31.0 ps on that path (``scripts/cross_clock.tcl``) and no
  other change above it.
- Equivalence of the release's synthesized netlist with the patched RTL,
  tried as a way to list the changed registers, had no answer after 13
  minutes and was stopped. The endpoints come from the random words and
  the cone proofs instead, and the strict check of the ECO netlist is the
  proof that none was missed.
- A first structural comparison of the two synthesized netlists found
  10,479 of 13,607 endpoints changed, because synthesis builds unchanged
  logic differently around the change (swapped pins of symmetric gates).
  The plan therefore compares functions.
- With 256 random words, 15 of the 32 bits of ``mem_data_q`` looked
  unchanged, because the read condition is rare. With 4,096 words 31 bits
  differ and the proof finds the last one.
- The chain tracer of the plan first stopped at the first inverter pair
  that the router's repair had put into a chain; it follows inverters now.
- The faults check of the ECO configuration first failed its clean run:
  the stamps hash the command, whose absolute paths differed in the
  check's copy, so the copy reran the layout without the release's
  database. The ECO's commands use relative paths now, and a rerun gave the
  same ``final.def``.
- The first release check, from a clean clone of commit 54e21ee, failed
  the release configuration's faults check: ``make handoff`` now builds
  release 1.1's views first, and the copy in which the fault
  ``fast_view_from_slow_corner`` ran lacked the ECO's GDS, SPEF and views.
  Commit 5844cf7 lists them among the fault's needs, and the fault passed
  (faults 7 of 7) before the release check was repeated.
- Nine rule-deck draws started side by side ran the machine out of
  memory, and two of them were killed. The draws then ran three at a time.
- The abstract changed in its obstructions (``doc/handoff.rst``); that
  miss stands in ``signoff/pending``.

Rule deck draws
---------------

Release 1.0's GDS was drawn three times. On the ECO's GDS the drc check
ran ten times: once in the whole sign-off and nine times alone with
``--seed`` 2 to 10, each with its own ``--out``. Every draw ran the deck
on 89 of the die's 442 windows and passed with no violation. The stock
markers lie in rules that stock blocks break too, which the command does
not judge.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - verdict
     - stock markers
   * - the whole sign-off (default draw)
     - 89 of 442
     - pass, 0 violations
     - 42,701 in 15 rules
   * - ``--only drc --seed 2``
     - 89 of 442
     - pass, 0 violations
     - 41,138 in 15 rules
   * - ``--only drc --seed 3``
     - 89 of 442
     - pass, 0 violations
     - 43,172 in 16 rules
   * - ``--only drc --seed 4``
     - 89 of 442
     - pass, 0 violations
     - 42,522 in 15 rules
   * - ``--only drc --seed 5``
     - 89 of 442
     - pass, 0 violations
     - 43,119 in 16 rules
   * - ``--only drc --seed 6``
     - 89 of 442
     - pass, 0 violations
     - 44,344 in 15 rules
   * - ``--only drc --seed 7``
     - 89 of 442
     - pass, 0 violations
     - 42,097 in 14 rules
   * - ``--only drc --seed 8``
     - 89 of 442
     - pass, 0 violations
     - 42,243 in 16 rules
   * - ``--only drc --seed 9``
     - 89 of 442
     - pass, 0 violations
     - 43,238 in 15 rules
   * - ``--only drc --seed 10``
     - 89 of 442
     - pass, 0 violations
     - 40,350 in 16 rules

The command does not say which windows it drew, so the number of the
ECO layout's distinct windows that the deck has seen lies between 89 and
442 and is not known.

Sign-off
--------

The whole sign-off of the ECO configuration (``signoff run
signoff/acq_eco.toml --record``, 22 min 18 s) passed 30 checks, the
frozen and goals checks among them, with the bench, gate simulation, mutants and coverage on the patched RTL
and bench. Two mutants survive in control logic, the same two as in run
r8. The lines that did not pass:

::

   N/A   antenna      the kit has no antenna rules
   N/A   levels       no macro is a hardened block with a gds and no netlist
   ERROR faults       2 of 3 items passed, 3 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL acq_eco (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The faults check's clean run had rerun the ECO's layout in its copy (see
above). After the fix, ``signoff run signoff/acq_eco.toml --only faults``
gave ``PASS faults 3 of 3 items passed``: a chain cut in the ECO netlist,
a moved pin in the ECO's abstract and a removed gate missing from the
frozen exceptions were each caught by the project's own check.

Release check
-------------

The release check of release 1.1 ran from a clean clone of commit 252a9d3
with an empty build folder. ``make signoff`` rebuilt release 1.0 (its
``final.def`` matched run r8's SHA-256), ran the ECO's stages (its
``final.def`` equal to that of this run), both sign-offs and the own
measurements and checks on both layouts, and ended with exit 0 in
47 min 45 s:

::

   SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels

``make eco-equivalence`` on that build gave EQUIVALENT in 37 s, and
``signoff run signoff/acq_eco.toml --release`` ended in 21 min 30 s with

::

   SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
