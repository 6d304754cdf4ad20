Design review
=============

Each finding below came from working concrete cases through the
requirements and the plan before the design work. Each row gives the
failing case, its severity, the fix taken into the specification, and the
bench run or flow run that covers it. Bench runs are named by their
plusargs (``+test=NAME``). The last column says what that run has shown so
far, with the run and commit, and ``open`` means that it has not been run
yet. Run mut1 is the sign-off command's bench check, and runs p3 and p4
are placed layouts and r4 the routed layout that signed off (see the
runs table).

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
       the one with the largest Hadamard magnitude.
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
the requirements, the plan and the specification as it now stands, with
cases worked on the model. Five faults were found. They are not fixed yet,
so each stands as an open item with the fix that the case suggests.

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
     - Require two consecutive held blocks that agree within 22 units
       before the first hand-on, or take the frequency from the angle step
       between held pilot blocks. Add that draw as a case.
     - model trace of workload draws 0 to 19
     - open
   * - DR-21
     - The five decoder trials reach +-0.0195 cycles a symbol. A coarse
       error of 0.0198 at 9 dB decodes MODCOD 19 as 17 in 32 of 200 noise
       draws, and the wrong codeword passes ``PLS_THRESH`` (ratio 0.96
       against 0.875), so a wrong MODCOD is reported with ``ok``.
     - medium
     - Seven trials, reaching about +-0.027, and a case with a coarse error
       of 0.0198.
     - model decoder sweep
     - open
   * - DR-22
     - ``CTX_CLEAR`` is held for two core cycles. A context save in the
       first of them is cleared again in the second, so an acquisition can
       end ``ok`` with its valid bit 0, against the interface rule.
     - low
     - Turn the clear into a one-cycle pulse in the core, and add a bench
       case in which a clear meets a save.
     - reading of ``acq_seq`` and ``acq_ctx_store``
     - open
   * - DR-23
     - A ``rst_cap_n`` pulse after the capture has ended (during the rate
       search) restarts the time base, yet the acquisition still ends
       ``ok`` with a frame start in the old time base.
     - medium
     - End the acquisition with ``capture_reset`` on any capture-domain
       reset between the capture's start and the record, and add a bench
       run with ``rst_cap_n`` during a pass.
     - reading of ``acq_seq``
     - open
   * - DR-24
     - The rows between the two symbol RAMs are 13.12 um long, against the
       14 um that the floorplan rule asks for, and the floorplan check
       measures the macro gap (14.04 um) rather than the rows. The rows got
       tap cells anyway, so the layout is sound, but the rule and its check
       do not match it.
     - low
     - Widen the gap to at least 14.87 um, or state the rule and its check
       by the tap placement itself.
     - run r4 layout
     - open
