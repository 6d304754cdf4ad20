Design review
=============

The findings of the first review came from working concrete cases through
the requirements and the plan before the design work, and the later
reviews read the design as it then stood. Each row gives the
failing case, its severity, the fix taken into the specification, and the
bench run or flow run that covers it. Bench runs are named by their
plusargs (``+test=NAME``). The last column says what that run has shown so
far, with the run and commit, and ``open`` means that it has not been run
yet. Run mut1 is the sign-off command's bench check, runs p3 and p4 are
placed layouts, and r4 and r8 are the routed layouts that signed off (see
the runs table).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-01
     - The signalling field was decoded with no carrier correction, so at
       a 20% offset (72 degrees a symbol) the Hadamard sum averages out
       and the MODCOD is wrong.
     - high
     - The 90 header symbols after each new correlation maximum are
       stored, then derotated by the coarse frequency and by the phase
       measured on the 26 SOF symbols before the transform.
     - ``families``
     - passed in run mut1 at 3994633
   * - DR-02
     - Registered ready inputs show a handshake a cycle late, so a record
       or response is sent twice or withdrawn early.
     - high
     - ``res_ready``, ``cfg_bready`` and ``cfg_rready`` enable their output
       stage directly.
     - ``backpressure``
     - passed in run mut1 at 3994633
   * - DR-03
     - A window without a whole header, a capture with no data and a start
       with no candidate rate had no outcome.
     - high
     - Thresholds on the correlation peak and the Hadamard maximum,
       recapture up to ``RETRIES``, and the statuses ``no_sof``,
       ``no_data`` and ``bad_config``.
     - ``frame_phase``, ``errors``
     - passed in run mut1 at 3994633
   * - DR-04
     - A reset of one side cleared one FIFO pointer only, so the FIFO
       showed 101 entries in 64, or a Gray pointer jumped several bits.
     - high
     - Both pointers, the pairing register and the enable synchronizer
       reset together while either reset is asserted, and the core
       ignores FIFO status until both sides are out of reset.
     - ``reset_cap``, ``reset_core``
     - passed in run mut1 at 3994633
   * - DR-05
     - The context RAM is not reset, so a first acquisition loaded unknown
       taps and a failed one saved diverged taps.
     - high
     - Sixteen context valid bits, cold start from a centre tap, and a
       save only after ``ok``.
     - ``warm_start``
     - passed in run mut1 at 3994633
   * - DR-06
     - Carrier passes started from the phase at the end of the previous
       pass, about 72 degrees off at a 20% offset, which false-locks a
       16APSK slicer.
     - medium
     - Each carrier pass starts at the frame start with its phase from the
       known symbols and carries only frequency and taps.
     - ``families``
     - passed in run mut1 at 3994633
   * - DR-07
     - A clock gate closed at the first reset edge leaves its registers
       unreset, and four-state simulation hides it.
     - medium
     - Every clock gate is forced open while its domain is in reset, and a
       reset lasts at least 8 cycles.
     - four-state reset simulation, ``reset_core``
     - passed in run mut1 at 3994633, and the four-state check at 6697d9b
   * - DR-08
     - A registered ``cfg_awready`` or ``res_valid`` stays 1 in the cycle
       in which its reset asserts.
     - medium
     - The ready and valid outputs are gated by the domain's synchronized
       reset after the port register.
     - assertions in every bench run
     - passed in run mut1 at 3994633
   * - DR-09
     - With ``clk_core`` entering south-centre, the early frame-buffer
       group sat 255 to 265 um from the root and pushed the late groups
       over 350 ps.
     - high
     - ``clk_core`` enters on M6 at the west edge beside the array, and the
       early offset comes from placed timing.
     - first clock tree run
     - met, clk_core insertion 270.7 ps at SS and frame-buffer group -58.4 ps (estimate) in run r4
   * - DR-10
     - The stage budget assumed 20 ps per NAND2 at SS, where 34 ps is
       right, so a cycle holds about 20 levels and not 35.
     - high
     - A budget of 20 NAND2 levels (16 XOR or full-adder levels) per
       stage, with the phase loop counted before its RTL.
     - placed timing at SS within 5% of the period
     - met, placed WNS 0.0 ps in run p4
   * - DR-11
     - A 10 um channel between frame-buffer columns gets no tap cells.
     - medium
     - A 15 um channel and an array about 65 um wide.
     - ``signoff run --early`` tap check, CI floorplan check
     - passed, early sign-off and floorplan check of run p3
   * - DR-12
     - A delay cell driving 16 flops gives 114 ps of clock slew against
       60 ps, and the kit bars the cells.
     - medium
     - Delay chains stand ahead of a BUFx4 or larger leaf buffer, and each
       frame-buffer clock pin is driven by a BUFx4 or larger.
     - clock slew in the timing check after the first tree
     - met, clock-pin slew within the limit in the clocks check of run r4
   * - DR-13
     - Macro area was taken from Liberty (9,520 um2) rather than the LEF
       outlines (9,724 um2).
     - low
     - The plan uses 9,724 um2.
     - utilization script at RTL freeze
     - met, utilization 51.7% with 9,724 um2 of macros in run r4

Second review
-------------

A second reading of the plan raised six more cases. Each is now part of the
specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-14
     - Pilots carry the physical-layer scrambling, so with a 5% offset the
       products of successive pilots carry random quarter turns and the
       pilot frequency estimate is noise.
     - high
     - A scrambling-sequence generator with its start state in
       ``SCRAMBLE_INIT``, restarted after the header, removes the
       sequence from the pilots. The stimulus scrambles every frame.
     - ``window`` (scrambled), every run with pilots
     - passed in run mut1 at 3994633
   * - DR-15
     - A header after symbol 4,578 has no whole pilot block behind it in
       the window, and a frame without pilots never has one.
     - high
     - Without a whole pilot block the frequency comes from the 90 known
       header symbols, and fewer than ``MIN_SYMBOLS`` symbols after the
       header is a miss with ``short_window``.
     - ``window`` (no_pilots, short_window)
     - passed in run mut1 at 3994633
   * - DR-16
     - A reset synchronizer output asserts asynchronously, so a sequencer
       in another domain can see it at an edge in some flops and not in
       others.
     - high
     - Two plain flops follow each reset synchronizer, and every
       cross-domain reset status passes through a two-flop synchronizer.
     - ``reset_cap``, ``reset_core``, crossings check
     - passed in run mut1 at 3994633; crossings check passed once by hand on run p3
   * - DR-17
     - The coarse frequency from the correlation peak has about 0.023 rad
       a symbol of error for 16APSK at Es/N0 9 dB, so the phase 45
       symbols later exceeds 90 degrees in about 12% of acquisitions.
     - medium
     - The decoder tries five frequencies around the coarse one and keeps
       the one with the largest Hadamard magnitude (seven since DR-21).
     - ``families``
     - passed in run mut1 at 3994633
   * - DR-18
     - The frame start had no time reference that the tracker could use,
       since retries, passes and back-pressure change the delay.
     - high
     - A 32-bit capture time base counts every transfer from
       ``rst_cap_n``, and the frame start is reported in its sample time.
     - every bench run that checks a record
     - passed in run mut1 at 3994633
   * - DR-19
     - The FIFO looked drained before the disable reached the write side,
       so one or two old words and a half pair led the next window.
     - medium
     - The ingress acknowledges the disable, draining waits for the
       acknowledgement, the final pointer and an empty FIFO, and the
       pairing register clears on disable.
     - ``fifo_tail``
     - passed in run mut1 at 3994633

Third review
------------

The changes made after the second review were read the same way, against
the requirements, the plan and the specification as it then stood, with
cases worked on the model. Five faults were found, and each was fixed
after the RTL freeze with its row as the reason.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-20
     - The pilot check guards a hand-on of the loop frequency only after an
       earlier pass has handed one on. In workload draw 6 at capture start
       0, passes 1 and 2 fail the first pilot block and pass 3 holds only
       block 1, at 119 units from the pass-0 estimate, so the record ends
       159 off (tolerance 32). Of 27 draws in 60 that miss, 17 end on a
       handed-on frequency.
     - medium
     - The first loop pass keeps the loop open and measures the frequency
       from the angle steps across the header and on to the first pilot
       block (DR-25), so no hand-on rests on the loop holding. The pilot
       check is gone. Workload draw 6 is the case ``workload_d6``.
     - ``workload``, ``make model-fresh``
     - fixed: ``workload_d6`` ends 0 off at every capture start; passed in
       run r8 at 7137544
   * - DR-21
     - The five decoder trials reach +-0.0195 cycles a symbol. A coarse
       error of 0.0198 at 9 dB decodes MODCOD 19 as 17 in 32 of 200 noise
       draws, and the wrong codeword passes ``PLS_THRESH`` (ratio 0.96
       against 0.875), so a wrong MODCOD is reported with ``ok``.
     - medium
     - Seven trials, reaching +-0.0273. The coarse error at 9 dB reaches
       0.0201 over 1,886 model draws. Case ``coarse_edge`` (MODCOD 19 at
       9 dB, coarse error 0.0211 to 0.0215) decoded 17 with ``ok`` before
       the fix.
     - ``families``
     - fixed; passed in run r8 at 7137544. With every header at symbol
       140 the coarse error reached 0.0240, none beyond seven trials
       (``python3 -m model.search --sweep 4000 --header 140`` at b35063e)
   * - DR-22
     - ``CTX_CLEAR`` is held for two core cycles. A context save in the
       first of them is cleared again in the second, so an acquisition can
       end ``ok`` with its valid bit 0, against the interface rule.
     - low
     - The clear acts at one core edge, and the valid bit is set with the
       record, so a clear while busy never removes an ``ok``
       acquisition's bit. The interface states the order.
     - ``warm_start``
     - fixed; passed in run r8 at 7137544
   * - DR-23
     - A ``rst_cap_n`` pulse after the capture has ended (during the rate
       search) restarts the time base, yet the acquisition still ends
       ``ok`` with a frame start in the old time base.
     - medium
     - The sequencer ends with ``capture_reset`` on a capture reset from
       the arm to the end of the last pass. In release 1.0 a reset less
       than about 8 core cycles before an ``ok`` record still left it, as
       the interface states. Release 1.1 closes that window by the
       functional ECO of ``eco/acq_eco.patch`` on release 1.0's routed
       database: a record that has not left when the core sees the reset
       leaves, and reads, as ``capture_reset``.
     - ``reset_cap``; in release 1.1 also its cases of ``rst_cap_n`` in
       each of the last 9 cycles before the write, with the buffer full,
       in the output register, and after a handshake
     - fixed for the passes in run r8 at 7137544; the residue fixed by
       the ECO run e1 (release 1.1), where the first three of the new
       cases fail on release 1.0 and all pass on the ECO netlist
   * - DR-24
     - The rows between the two symbol RAMs are 13.12 um long, against the
       14 um that the floorplan rule asks for, and the floorplan check
       measures the macro gap (14.04 um) rather than the rows. The rows got
       tap cells anyway, so the layout is sound, but the rule and its check
       do not match it.
     - low
     - The symbol RAMs stand 15 um apart, which leaves rows of 14.09 um.
       The floorplan check measures row pieces as the tap placement cut
       them, and it failed on the old layout with three misses.
     - ``make check``
     - fixed; rows of 14.09 um in run r8

Fourth review
-------------

The carrier loop's slips on the workload and the changes that fixed the
third review's faults were read once more. The measuring pass had a review
of its own that started from the specification and the change alone, with
cases and fresh draws worked on the model. Rows DR-25 to DR-27 and DR-32 gave the reasons for
RTL changes after the freeze. Rows DR-28 to DR-30 are limits of the
measurement that stay, with their figures, and DR-33 is a finding of the
mutants check that stays open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-25
     - The decision-directed loop holds 16APSK only from about 18 dB. Over
       60 fresh draws of the workload case (16APSK, 14 dB) the frequency
       error was 35/88/249 (median, 90th percentile, largest) against a
       tolerance of 32, with 30 draws beyond it. Each loop pass started
       from the lag-one estimate (73 rms off), the 90 known header symbols
       pulled the loop past the true frequency, and it slipped before the
       first pilot block. A slipped pass handed on what it was given, so
       later passes slipped the same way.
     - high
     - The first loop pass keeps the loop open. The angle step between the
       header halves (range +-728) picks the whole turns of the step from
       the header to the first complete pilot block, which gives the
       frequency to about one unit. Later passes close the loop for the
       phase and the symbol store.
     - ``make model-fresh``, ``workload``
     - fixed: 0/1/43, 3 of 60 beyond 32 (DR-28), ``make model-fresh``
       at b35063e
   * - DR-26
     - After the measuring pass, a window without a complete pilot block
       handed on the closed loop's own frequency. The workload without
       pilots went from 6/18/27 after the measuring pass to 41/121/181 (32
       of 60 beyond) after four passes.
     - high
     - Every closed-loop pass hands on the frequency it was given: 7/18/27
       with no draw beyond. 8PSK without pilots at 16 dB gets a slightly
       worse phase (90th percentile 64 against 47).
     - case ``no_block``, ``window``
     - fixed; passed in run r8 at 7137544
   * - DR-27
     - The new 24 x 14 multiply-add of the measurement was the carrier's
       tightest path at placement (29.3 ps, against 79.4 ps before).
     - medium
     - The multiply-add is split over two register stages, and the doc
       gives the depth of each solve stage.
     - sign-off timing, ``make loop-slack``
     - fixed; phase loop +36.9 ps, tap update return +39.1 ps at SS in
       run r8
   * - DR-28
     - The turn choice fails when the half-header step is off by more than
       21.8 units, and the result is then about 43.6 off. Fresh draws:
       workload 3 of 60, 8PSK 1 of 60, QPSK at 10 dB 3 of 60, at 9 dB 3 of
       54 and at 8 dB 6 of 53 (at b35063e). Part of the half-header error
       is a fixed bias of up to about 4.5 units without noise, whose cause
       is not proven.
     - medium
     - None yet. A second pilot block cannot settle the choice, because the
       candidates differ by only 0.98 of a turn over 1,476 symbols.
     - ``python3 -m model.fresh_draws --margins``
     - open, in the README's known limits
   * - DR-29
     - With ``CARRIER_PASSES`` at 1 there is no measuring pass (workload
       48/100/152, 39 beyond, at b35063e). At 2 there is no closed-loop pass, so the
       last symbol-store bank holds symbols turned back at the rough
       frequency.
     - low
     - The interface and the carrier section state both, and recommend at
       least 3 passes. The reset value is 4.
     - ``python3 -m model.fresh_draws --margins``
     - documented
   * - DR-30
     - The half-header step covers +-728 units, ten times the lag-one
       error on the workload but only about four times it for QPSK at 8 to
       10 dB (124 to 180 rms). At a forced offset of +800 every draw
       fails, about 1,456 off.
     - low
     - The carrier section states the margin per family and the outcome
       beyond it.
     - ``python3 -m model.fresh_draws --margins``
     - documented
   * - DR-31
     - A mutant of the half-header sum (bit 8 of its imaginary part stuck
       at 0) survived the bench, because that sum only chooses the turn
       count when a pilot block exists.
     - low
     - Case ``no_block``, a pilot frame whose window holds no complete
       block, is compared word for word. The mutant changes 58 of its
       words.
     - ``window``, mutants check
     - fixed: ``window`` fails on a copy with the mutant made by hand, and
       the draw of run r8 left no survivor in the carrier
   * - DR-32
     - Three RTL reads could index past their arrays in synthesis's view
       (the frame-buffer queue, the SOF bits in ``acq_pls_dec`` and the
       header bits in ``acq_pl_header``), so the equivalence check needed
       unknowns taken as any value. Without that it ended undecided after
       57 minutes.
     - medium
     - Each read goes through an array that spans its index range, with no
       change of behaviour.
     - ``make equivalence``
     - fixed: EQUIVALENT in 30 s on the placed netlist of run r8
   * - DR-33
     - Mutant 111 (the ``pls_done`` load of the sequencer's ``freq_q``
       stuck at 0) survives. By a reading of the RTL and the model, the
       decoder's refined frequency is loaded there, but the first carrier
       pass estimates the frequency afresh without reading it, so the load
       reaches no port.
     - low
     - None in this release. Either the first carrier pass starts from the
       refined frequency, or the load goes. The design is not changed to
       remove a mutant.
     - mutants check
     - open, in the README's known limits

Review of the 1.2 GHz grade
---------------------------

The grade's plan, its limits, the repository at release 1.1 and the
grade's measured starting point were read against the requirements,
hunting failures at limits, mode changes and budgets. Each row was worked
through and the plan changed as stated. No requirement was eased. The
grade's runs are g1 to g4 (``runs/g1200.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-34
     - The integration notes gave the block 2.14% of the 3% IR limit and
       the top 0.86%. At 1.2 GHz the block draws at least 13% more
       current, so its drop is about 2.42%, and the top's grid, unchanged,
       about 0.97%, 3.39% in all.
     - high
     - The limit stays the specification's 3% per rail. The integration
       notes give the grade's drop and power, and the share left to the top
       at the grade's current, so that a slot meant for either grade is
       sized for the faster one.
     - the grade's IR check, *Integration notes* (1.2 GHz grade)
     - measured on run g4: the block drops 2.32% on VDD and 2.07% on
       VSS at 138.1 mW, leaving 0.68% and 0.93% to the top at the
       grade's current
   * - DR-35
     - Obstructing whole metal layers would not make the abstracts equal,
       because the abstract also carries the threshold implant obstructions
       of the placed cells (552 such lines changed from 1.0 to 1.1), and
       rewriting the committed 1.0 and 1.1 abstracts breaks their rebuilt
       checks and what was handed over.
     - medium
     - Released views stay as handed over and the 1.1 miss stays listed.
       The grade's abstract obstructs M1 to M7 and the four implant layers
       over the whole block but the pins, and its size, pins, pin shapes and
       order equal release 1.1's.
     - ``make g1200-abstract-compare`` and its bad case
     - met in run g4: every line outside the obstructions equal to release
       1.1's, M8 and M9 obstructions equal too; the compare refuses one
       moved pin shape
   * - DR-36
     - A group clocked late by d gains setup on the paths into it, loses
       setup on the paths out of it and loses d of hold on the paths into
       it. The tap update return has 14.6 ps of hold at FF, and a 75 ps SS
       offset is 45 to 55 ps at FF, so paths into such a group would miss
       hold by 30 to 40 ps.
     - medium
     - Each group's FF offset is held to the FF hold slack of the paths into
       it, or those paths are buffered, and hold buffers are counted after
       each change.
     - ``make g1200-clock-report`` (offset and hold into each group at SS
       and FF), ``make g1200-hold-share``
     - met in run g4: two late groups (16.1 and 1.3 ps at FF, 34.0 and
       44.3 ps of hold into them), the tap update return not scheduled
       (14.6 ps of hold at FF), hold buffers 1.61% of cell area
   * - DR-37
     - The draft limits did not pin the outline. A die of 150 x 278.4 um
       (41,760 um2, 1.86:1) passed a maximum alone, and nothing checked the
       pins.
     - medium
     - The die-area goal has a minimum too (41,771 to 41,772 um2), and the
       grade's outline and pins are compared with release 1.1's by script
       in CI and at sign-off.
     - ``make g1200-check`` and ``make g1200-check-pin-bad`` in CI, the
       sign-off's ``[frozen]`` table and goals
     - met in run g4: die 162.00 x 257.85 um, all 309 signal pins equal to
       release 1.1's; the check refuses a pin moved by 1 um
   * - DR-38
     - The starting point missed the register read of ``RESULT0`` to
       ``RESULT3`` and ``STATUS`` from ``clk_cfg`` into ``clk_core``, which
       the 1.1 ECO rebuilt. It has 31.0 ps of setup at 941 ps, so about
       -77 ps at 833 ps, and a later capture clock would eat its 25.2 ps of
       hold at FF, of which the top's pin allowance already takes 20 ps.
     - medium
     - The starting point is release 1.1's layout retimed, the paths
       between ``clk_cfg`` and ``clk_core`` are listed apart, and they close
       by logic with at least 20 ps of setup at SS.
     - ``make g1200-cross-clock``, which fails under 20 ps of setup
     - met in run g4: 124.5 ps of setup from ``clk_cfg`` to ``clk_core``
       at SS after synthesis at 833 ps, hold 23.4 ps and 23.1 ps at FF

Review of the compact derivative
--------------------------------

The derivative's plan, its draft limits and the repository at release 1.2
were read against the requirements, hunting failures at limits, budgets
and the boundaries between parts. Each row was worked through and the plan
changed as stated. No requirement was eased. The derivative's run is c1
(``runs/compact.rst``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-39
     - The limits did not fix the outline's shape. Within the die-area goal
       of 36,466 to 36,467 um2 a 1.63:1 die of 150.066 x 243.000 um passed,
       and so did the right die on its side. The floorplan check held every
       core to 1.6:1 within 0.02, and the derivative's core is 1.2508:1.
     - medium
     - The goals also lock die width (170.963 to 170.965 um) and height
       (213.299 to 213.301 um). The floorplan check takes each build's core
       size and ratio from its settings.
     - ``make compact-check-global`` in CI, the sign-off's goals
     - met in run c1: core 168.804 x 211.140 um (3,126 sites by 782 rows,
       1.2508:1) as its settings, die 170.964 x 213.300 um; releases 1.0
       to 1.2 still checked at 1.6:1
   * - DR-40
     - Release 1.1's pin order would have been neither placed nor checked.
       The abstract-copy path stops on another die, the pin placer orders
       pins by the new placement, and no check compared order across
       outlines, so two swapped result bits would pass.
     - medium
     - The floorplan script reads each edge's order from release 1.1's
       abstract and deals those pins in order onto the places the pin
       placer picks in that edge's region. The sign-off's frozen table
       keeps ports and pin order against release 1.1's routed layout, and
       the floorplan check compares sides and order with its abstract.
     - ``make compact-check-global`` and ``make compact-check-order-bad``
       in CI, the sign-off's ``[frozen]`` table
     - met in run c1: 36, 108, 130 and 35 pins on the west, north, east
       and south edges in release 1.1's order; the check refuses
       ``res_data[68]`` and ``res_data[66]`` swapped; frozen ports and pin
       order unchanged
   * - DR-41
     - With release 1.1's M7 to M9 offsets the last VDD strap on the
       168.8 um core ends 12.2 um from the east core edge (VSS 14.8 um),
       where the context RAM and a symbol RAM stand.
     - low
     - An outline of its own derives its upper strap offsets from the
       core's size, splitting what the strap pairs leave between the two
       sides. The releases keep theirs, so that they rebuild unchanged.
     - the derivative's IR check, *Integration notes* (Compact derivative)
     - met in run c1: the M9 and M7 straps reach 5.90 um from the west
       and 7.50 um from the east core edge, M8 5.47 um from the south and
       7.07 um from the north; IR drop 2.48% on VDD and 2.20% on VSS
   * - DR-42
     - "Lead at most 60 ps" cannot hold for the achieved lead. Release
       1.1's intended 60 ps came out at 67.6 ps at SS, the 1.2 GHz grade's
       at 62.3 ps.
     - low
     - 60 ps caps the intended lead. The achieved lead is held to the
       ±100 ps offset limit, and the clock report gives both.
     - ``make compact-clock-report`` at SS and FF
     - met in run c1: intended -60 ps, achieved -66.8 ps at SS and
       -51.0 ps at FF (estimates through the SRAMs' typical views)

Finding from the sign-off figures of release 1.2
------------------------------------------------

The sign-off's power figures of releases 1.0 to 1.2 were read against the
integration notes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-43
     - The block's power was quoted with the SRAMs counted twice, and the
       integration notes said that the SRAMs have no power model. Run r8
       reports 122.2 mW at TT, of which 89.8 mW is the SRAM macros. The
       kit's placeholder views carry 1.345 pJ on each clock edge of
       ``fakeram_256x64`` and 128.9 uW of leakage a macro, 49.8 mW for
       the 16 macros, and the power check adds the specification's
       per-macro figures (40 mW) on top. The logic draws 32.3 mW. A top
       that budgets 122.2 mW books about 50 mW that no SRAM model
       supports.
     - medium
     - The integration notes of every build give the sign-off's power by
       class, the SRAM share split into the placeholder views' own power
       and the specification's figures, and the current of the static IR
       drop, which takes both and is therefore conservative. The README's
       power row names what it contains.
     - the power and IR checks of each build's sign-off, *Integration
       notes* (Power, 1.2 GHz grade)
     - documented from runs r8, e1 and g4: SRAM views 49.8, 49.8 and
       55.8 mW, the specification's figures 40.0, 40.0 and 45.3 mW, each
       macro's IR current the sum of both; the compact derivative's run
       c1 in its own integration notes

Finding from the sign-off figures of release 1.3
------------------------------------------------

The cross-clock figures of run c1 were compared with the allowance that
the integration notes give the chip top between the two clock pins.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-44
     - Run c1 keeps 15.7 ps of hold at FF from ``clk_cfg`` to
       ``clk_core`` after the 8 ps of uncertainty
       (``u_cfg.ctx_clear_q`` to ``u_ctx_store.valid_clear_q``), where
       releases 1.1 and 1.2 keep 21.3 to 25.2 ps, so the derivative's
       integration notes narrow the top's allowance between the two clock
       pins from 20 ps to 15 ps. Hold repair met only the constraints'
       8 ps, which know nothing of that allowance, so a new base for the
       same top could narrow it again.
     - medium
     - A new base repairs every path between ``clk_cfg`` and ``clk_core``
       with 20 ps more uncertainty than the constraints give, 50 ps for
       setup and 28 ps for hold, in the repairs alone. The sign-off
       constraints stay as they are, and the compact derivative keeps its
       documented 15 ps until its next revision.
     - ``make lp-cross-clock`` at SS and FF, with a hold floor of 20 ps
     - met in run l3: 46.3 ps of hold at FF from ``clk_cfg`` to
       ``clk_core`` and 38.6 ps the other way

Review of the low-power revision
--------------------------------

These findings concern the low-power revision's plan, its draft limits and
the repository at release 1.3, including the RTL of the sequencer, frame
buffer, capture, symbol store and result. Each fix was taken into the
plan, and no requirement was eased. The revision's runs are l1 to l3
(``runs/lowpower.rst``). ``make lp-bench`` is the sign-off command's
bench check on the revision's RTL, and ``make lp-trace-compare`` the
port-trace compare with release 1.1 (*Checks beyond sign-off*, Low-power
revision).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-45
     - Gating units by pass kind stops every acquisition. The sequencer
       ends a pass only when the resampler, the SOF correlator and the
       carrier have reported done. The correlator makes ``sof_done`` from
       its own flush counter and the carrier's done waits on the frequency
       estimator, in rate and header passes too. With those units shut
       outside their own passes, the first rate-search pass never ends and
       no record comes, and an equalizer shut in the first carrier pass
       misses its tap load.
     - high
     - Each gate follows the advance, load, start, flush and done strobes
       of its own unit. Control, counters and done logic stay clocked
       whenever a pass runs, and only datapath registers that nothing reads
       in that cycle are shut.
     - ``workload`` and ``families``, the gate assertions in the RTL
     - passed in ``make lp-bench``: 17 of 17 items, 12 of 12 runs, with
       the assertions in every run
   * - DR-46
     - A ``clk_cap`` gate opened by the synchronized capture enable
       withholds the edge after the enable falls (after word 3,071), at
       which ``ack_q`` should fall and the half, started and first flags
       clear. ``ack_q`` stays 1, the frame buffer never leaves its drain
       state and the workload ends as ``no_data`` at the capture time-out.
       A stuck half flag shifts the next capture's pairing by one
       transfer, and a core reset alone must still clock the reset
       group's pointers.
     - high
     - In ``clk_cap`` only the FIFO's write side is gated. The handshake,
       the flags and the reset group stay on the ungated clock, and every
       gate is forced open while its domain is in reset.
     - ``workload``, ``reset_cap`` and ``reset_core``,
       ``make lp-trace-compare``
     - passed in ``make lp-bench`` (17 of 17 items), and all twelve runs
       with release 1.1's port trace in ``make lp-trace-compare``
   * - DR-47
     - Macro gates opened by a list of uses shut the context and symbol
       RAMs during AXI reads. The workload run reads every context word
       and the symbol store over AXI while the engine is idle, through the
       bridge into the store's RAM enable. A gate open only at warm starts
       and saves gives the macro no edge, and the read returns stale data.
     - medium
     - Each macro's gate is opened by that macro's own registered request
       (``ram_enable_q``, the column chip enables, the FIFO's write and
       read), so every access opens it, whatever its source.
     - the ``CTX`` and ``SYM`` reads of ``workload``
     - passed in ``make lp-bench`` (17 of 17 items), and ``workload`` with
       release 1.1's port trace in ``make lp-trace-compare``
   * - DR-48
     - The cross-clock guard covered hold at FF only. An offset of 20 ps
       between the two clock pins takes 20 ps of setup in one direction
       and 20 ps of hold in the other, and a base that is synthesized and
       placed anew can move the tightest hold, as run c1 moved it from
       25.2 to 15.7 ps.
     - medium
     - Every path between ``clk_cfg`` and ``clk_core``, in both
       directions, keeps at least 20 ps of setup at SS and 20 ps of hold
       at SS and FF after the uncertainty. The cross-clock report takes a
       hold floor, which the revision sets to 20 ps, and fails below it.
     - ``make lp-cross-clock`` at SS and FF, which
       ``make lp-cross-clock-bad`` shows failing on run c1's layout, and
       ``make lp-gating-slack`` for the gates' enables
     - met in run l3: setup 175.0 ps from ``clk_cfg`` to ``clk_core`` and
       516.0 ps the other way at SS, hold 92.5 and 78.5 ps at SS and 46.3
       and 38.6 ps at FF; the enables of all 27 gates +213.5 ps setup at
       SS and +74.5 ps hold at FF in both modes
   * - DR-49
     - Nothing could check the plan's two verification claims. A bench may
       not look inside the block, so it cannot see a gate's enable, and
       the locked bench holds record timing only to a budget, so nothing
       compared port cycles with release 1.1.
     - medium
     - The gate rules are assertions in the revision's RTL, which every
       run of the locked bench executes. ``scripts/trace_compare.py`` runs
       release 1.1's and the revision's RTL on the same runs and compares
       every output port in every cycle.
     - ``make lp-trace-compare``, ``make lp-trace-compare-bad`` and
       ``make lp-gate-check-bad``
     - passed: 12 of 12 runs the same in about 12 s; the compare fails on
       ``res_valid`` one cycle late, and the assertions on three changed
       enables (the decoder's gate without ``pls_done``, the FIFO's read
       gate held open, the step gate open outside reset)

Findings on the wide-word derivative's plan
-------------------------------------------

These findings concern the plan of the wide-word derivative (release 1.5),
its draft limits and the repository at release 1.4, including the frame
buffer's RTL. Each fix was taken into the plan, and no requirement was
eased. The derivative's runs are recorded in ``runs/wide.rst``.
``make wide-trace-compare`` is the port-trace compare of release 1.4's RTL
with the derivative's (*Checks beyond sign-off*, Wide-word derivative).

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 14 10

   * - ID
     - failing case
     - severity
     - fix
     - covered by
     - state
   * - DR-50
     - A five-entry read queue counted in stream words slows passes above
       3.2 samples per symbol. At 4.0 samples per symbol (``RATE``
       0x3FFFF, which the interface accepts) the resampler takes a word
       in every cycle. With 128-bit reads that each wait for two free
       entries, five entries give four words in five cycles, so a pass
       takes about 767 cycles more and the record comes later. The
       locked runs enable 1.9 to 2.25 samples per symbol only, so they
       would not show it.
     - medium
     - Six stream-word entries, a read issued when two are free. The
       port-trace compare also runs cases of the derivative's own at
       0x18000 and 0x3FFFF, the first with the stream held back by the
       resampler.
     - ``make wide-trace-compare`` and ``make wide-queue-bad``
     - passed: 14 of 14 runs the same as release 1.4 (the twelve locked
       runs, ``rate_low`` with the stream held back in 51,110 cycles and
       ``rate_high`` with none); a copy with five entries differs at
       0x3FFFF, its header pass 3,875 cycles against 3,108
   * - DR-51
     - The added registers push utilization past release 1.4's 52% ± 1.
       Run l3 holds 11,837 um2 of cells and 9,724 um2 of macros on the
       40,869 um2 core (52.76%). The pairing register, the wider read and
       write registers and the sixth queue entry add about 110 um2 net,
       which reaches 53.03% before any tree or hold buffer.
     - low
     - The derivative's utilization check holds it between 51% and 54%
       on release 1.1's outline, so the floorplan without cells still
       fails.
     - ``make wide-utilization`` and ``make wide-metrics-bad``
     - met in run w1: 53.4% routed (cells 12,092 um2); the floorplan
       without cells reads 49.1% and fails

The plan also takes 6 mW for each 256x128 frame-buffer macro as the
project's reading of the specification's 3 mW for each 256x64 one, since
an access moves twice the bits. The integration notes say so.
