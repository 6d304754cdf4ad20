# Blusher-ACQ

Blusher-ACQ is the blind APSK acquisition engine of a satellite set-top
demodulator. One engine serves the 16 demodulator channels in turn: it
captures the latest 12,288 samples of the selected channel into a frame
buffer, replays them in passes of one symbol per cycle to find the symbol
rate, frame start, carrier offset and phase, equalizer taps and MODCOD of a
DVB-S2 signal, and delivers a 128-bit result record. The block `acq` is
built flat in ASAP7 at 1.0625 GHz, with 16 SRAM macros and three clocks
(`clk_core`, `clk_cfg`, `clk_cap`), in two modes (`func`, `shift`), and
release 1.2 adds a 1.2 GHz grade of the same block on the same outline and
pins (below).

![routed layout of release 1.1](runs/eco_routed.png)

The table gives each target of the specification against what was
measured on the routed layout of release 1.1: the ECO run e1, a functional
ECO on release 1.0's routed database (RTL of commit ffb726d with
`eco/acq_eco.patch`, flow and sign-off at commit 1175108). Its whole
sign-off passed every check but the faults check, whose clean run failed
on absolute paths in the ECO's stage commands; after that fix the faults
check passed on its own (`runs/eco_e1.rst`), and the release check repeats
the whole sign-off from a clean clone. Records of the runs are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941.176 ps), 5% OCV | setup +37.2 ps worst (func, SS) | e1 sign-off, 1175108 |
| hold | met at SS and FF | +8.2 ps worst (FF), removal +15.0 ps | e1 sign-off, 1175108 |
| shift mode | 200 MHz | setup +2,603 ps, hold +8.2 ps | e1 sign-off, 1175108 |
| pass length | at most 6,200 cycles | 6,180 cycles | bench `workload`, e1 sign-off, 1175108 |
| bench | every run passes | 12 of 12 runs, 17 of 17 items, with the release 1.1 cases in `reset_cap` | e1 sign-off, 1175108 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30, and 18 of 20 | e1 sign-off, 1175108 |
| coverage | 90% of lines and branches | 96.6% of lines, 96.5% of branches | e1 sign-off, 1175108 |
| equivalence | layout netlist equal to the RTL | ECO netlist EQUIVALENT to the patched RTL, strict | e1, `make eco-equivalence`, 1175108 |
| carrier frequency | 90th percentile within 32 (2^-16 cycles a symbol) on the workload | 1 over 60 fresh draws (3 draws beyond 32) | `make model-fresh` at ffb726d |
| size | about 50,000 cells | 69,029 synthesized cells of the patched RTL at `TAPS` = 3 | e1 sign-off, 1175108 |
| ECO cells added | at most twice the plan's estimate of 554 | 596 | e1 sign-off (frozen), 1175108 |
| ECO start cells moved | none | 0 moved, 334 removed and named, 25 resized | e1 sign-off (frozen), 1175108 |
| utilization | 52% +- 1 on the frozen outline | 52.3% routed | e1, `make eco-metrics`, 1175108 |
| outline | die area at most 41,772 um2 | die 162.00 x 257.85 um (41,772 um2), core 159.84 x 255.69 um, unchanged | e1 sign-off, 1175108 |
| insertion delay | at most 350 ps per clock | 274.3 ps (`clk_core`, SS) | e1, `make eco-metrics`, 1175108 |
| skew, unscheduled sinks | at most 80 ps per domain | 44.2 ps (`clk_core`, SS, estimate) | e1, `make eco-metrics`, 1175108 |
| scheduled offsets | within +-100 ps, none at port registers | frame buffer -67.6 ps at SS, -49.8 ps at FF (estimates), intended -60 | e1, `make eco-metrics`, 1175108 |
| hold buffers | under 10% of cell area | 1.92% (2,648 buffers) | e1, `make eco-metrics`, 1175108 |
| SLVT share | at most 28% of cells | 8.8% | e1, `make eco-metrics`, 1175108 |
| static IR drop | at most 3% per rail | 2.14% VDD, 1.91% VSS | e1 sign-off, 1175108 |
| routing layers | signals M1 to M7, M8 and M9 power | as set, 0 router and 0 deck DRC faults in ten draws | e1 sign-off and `--only drc --seed`, 1175108 |
| hand-off abstract | unchanged by the ECO | equal outside the obstructions; 4,563 obstruction lines differ (miss, `signoff/pending`) | e1, `make eco-handoff`, 397f6c4 |

Figures through the SRAMs rest on their typical-only Liberty views and are
estimates. The block is about 38% larger than the planned 50,000 cells,
as the specification's section on size explains. The loops' slack and the
clock skew schedule are in `doc/clocking.rst`, the floorplan in
`doc/floorplan.rst`, what chip integration must provide in
`doc/integration.rst`, the hand-off views in `doc/handoff.rst`, and the
review findings with the run that covers each in `doc/design_review.rst`.

## Release 1.2: the 1.2 GHz grade

![routed layout of the 1.2 GHz grade](runs/g1200_routed.png)

Release 1.2 is a faster grade of release 1.1: the same function (the RTL
with `eco/acq_eco.patch`), SRAMs, ports, die and pins, with `clk_core` at
1.2 GHz (833.333 ps), `clk_cfg` at 600 MHz and `clk_cap` at 720 MHz. No
RTL or test changed. Timing is closed by synthesis at the new clock,
placement, a clock schedule derived from the placed slack, sizing and Vt.
The grade has its own design file (`g1200/design.json`), constraints
(`constraints/func_1200.sdc`, with the shift constraints shared), layout
settings (`flow/grade_1200.tcl`), make rules (`g1200/grade.mk`, targets
`make g1200-NAME`), build folder (`build/g1200`) and sign-off configuration
(`signoff/acq_1200.toml`), which includes the specification's limits of
the grade. The 1.0625 GHz releases build as before, and `make signoff`
checks that they still come out as runs r8 and e1.

The table gives each target against the routed run g4 (`runs/g1200.rst`),
whose flow files are those of commit 1e7d846.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.2 GHz (833.333 ps), 5% OCV, 30/8 ps uncertainty | setup +33.9 ps worst (func, SS) | g4 sign-off, 1e7d846 |
| hold | met at SS and FF, both modes | +8.3 ps worst (FF), removal +12.7 ps | g4 sign-off, 1e7d846 |
| shift mode | 200 MHz | setup +2,673 ps, hold +8.3 ps | g4 sign-off, 1e7d846 |
| pass length | at most 6,200 cycles | 6,180 cycles, bench at 833.333 ps | bench `workload`, g4 sign-off, 1e7d846 |
| bench | every run passes | 12 of 12 runs, 17 of 17 items | g4 sign-off, 1e7d846 |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30, and 18 of 20 | g4 sign-off, 1e7d846 |
| coverage | 90% of lines and branches | 96.4% of lines, 96.4% of branches | g4 sign-off, 1e7d846 |
| equivalence | layout netlist equal to the RTL | routed netlist EQUIVALENT to the RTL, strict; placed netlist in CI | g4, `make g1200-final-equivalence`, 1e7d846 |
| size | about 72,000 cells expected, at most 150,000 | 68,393 synthesized cells | g4 sign-off, 1e7d846 |
| outline and pins | die 41,771 to 41,772 um2, release 1.1's outline and pins | die 162.00 x 257.85 um (41,772 um2), ports, pins, pin order and outline unchanged from release 1.1; 309 of 309 pins equal to its abstract | g4 sign-off, 1e7d846 (frozen, goals), `make g1200-check` |
| utilization | reported | 52.4% routed | g4, `make g1200-metrics`, 1e7d846 |
| insertion delay | at most 350 ps per clock, scheduled sinks included | 264.3 ps (`clk_core`, SS) | g4, `make g1200-metrics`, 1e7d846 |
| skew, unscheduled sinks | at most 80 ps per domain | 42.6 ps (`clk_core`, SS, estimate) | g4, `make g1200-metrics`, 1e7d846 |
| scheduled offsets | within +-100 ps, none at port registers | frame buffer -62.3 ps SS, -45.2 ps FF (estimates, intended -60); Farrow stage 30.0 / 16.1 ps (intended 30); frequency estimator input 0.5 / 1.3 ps (intended 5) | g4, `make g1200-metrics`, 1e7d846 |
| hold into late groups | FF offset within the FF hold of the paths in, or those buffered | 34.0 and 44.3 ps of hold into the two late groups at FF | g4, `make g1200-metrics`, 1e7d846 |
| hold buffers | under 10% of cell area | 1.61% (2,230 buffers) | g4, `make g1200-metrics`, 1e7d846 |
| SLVT share | at most 28% of cells | 15.1% | g4, `make g1200-metrics`, 1e7d846 |
| loops | met at SS and FF | phase loop +30.0 ps setup (SS), tap update return +14.6 ps hold (FF) | g4, `make g1200-metrics`, 1e7d846 |
| cross-clock | at least 20 ps of setup at SS between `clk_cfg` and `clk_core` | 124.5 ps `clk_cfg` to `clk_core`, 424.4 ps back; hold 23.4 and 23.1 ps at FF | g4, `make g1200-cross-clock`, 1e7d846 |
| static IR drop | at most 3% per rail, with the grade's SRAM power | 2.32% VDD, 2.07% VSS (estimates: SRAM power from the limits) | g4 sign-off, 1e7d846 |
| power | reported | 138.1 mW on the workload at TT | g4 sign-off, 1e7d846 |
| routing layers | signals M1 to M7, M8 and M9 power | as set, 0 router and 0 deck DRC faults in three draws | g4 sign-off and `--only drc --seed`, 1e7d846 |
| scan and reset | every chain shifts, no unknown output after reset | 16 chains, 12,176 flops shift; four-state reset simulation passes | g4, `make g1200-signoff`, 1e7d846 |
| hand-off abstract | M1 to M7 and implants obstructed over the block; size, pins and order as release 1.1's | equal to release 1.1's outside the obstructions, M8 and M9 equal too | g4, `make g1200-abstract-compare`, 1e7d846 |

Figures through the SRAMs rest on their typical-only Liberty views and are
estimates. The grade's schedule is in `doc/clocking.rst`, its floorplan in
`doc/floorplan.rst`, what the top must know in `doc/integration.rst`, its
views in `doc/handoff.rst`, and the findings of its review (DR-34 to
DR-38) in `doc/design_review.rst`.

The sign-off of run g4 passed every check but its faults check, whose
clean runs of two make targets failed on a rule that only the release's
grade had. After that fix the faults check passed on its own
(`runs/g1200_g4.rst`).

Release 1.2 is commit 8ffe25e. The release check ran from a clean clone
of it with an empty build folder. `make signoff` rebuilt release 1.0 and
found its `final.def` equal to run r8's, ran release 1.1's ECO and found
its `final.def` equal to run e1's, built the grade from synthesis to GDS
with a `final.def` equal to run g4's, and ended in 74 min 7 s with

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels
    SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels

each record check matching `runs/signoff.csv` (16 of 16 figures), and
every own measurement and check of the three within target, the grade's
strict equivalence of the routed netlist (EQUIVALENT in 23 s) and its
failing cases included. `signoff run signoff/acq_1200.toml --release` on
the same build then ended in 18 min 8 s with

    SIGNOFF PASS acq_1200: 32 passed; not applicable: antenna, levels

with no item of the command's own pending. Two more draws of the rule deck on run g4's GDS (`--seed 2`
and `--seed 3`) passed with no judged violation (44,474 and 44,167
stock-rule markers), so the grade's layout has been checked on at least
89 and at most 267 of the die's 442 windows (`runs/g1200_release.rst`).

## Release 1.1

Release 1.1 is the commit named in its release check below. It closes the
rest of DR-23: in release 1.0 a capture reset that entered less than
about 8 core cycles before an `ok` record was written, or while the
record waited for room or sat in the result buffer, let that record leave
with a frame start in the old time base, which a tracker cannot tell from
a good one. In release 1.1 every record that has not completed its
handshake when the core sees the capture domain in reset leaves, and reads
in `RESULT0` to `RESULT3` and `STATUS`, as `capture_reset` with its frame
start 0 (the interface specification, Resets).

The change is a functional ECO, as after hand-off. `rtl/` and `tb/` stay
as released, and `make signoff` still rebuilds release 1.0's routed
database, whose `final.def` it checks against run r8's SHA-256. The patch
`eco/acq_eco.patch` gives each result-buffer entry a lost flag (two new
flops), has the sequencer mark a record written after the reset, and adds
the bench's cases to `reset_cap`; three of the four case groups fail on
release 1.0 and all pass on the ECO netlist in the sign-off's gate
simulation. The ECO stage (`flow/eco_plan.py`, `flow/eco_function.tcl`)
synthesizes the patched copy with the release's script, brings the cones
of the 156 changed endpoints into the routed database, removes the 334
gates that died, places the new cells in free sites with every start cell
locked, routes the touched nets, repairs where timing failed, fills and
writes the views. The ECO has its own sign-off configuration
(`signoff/acq_eco.toml`) with the frozen table against release 1.0's
database (`runs/eco_e1.rst`).

One requirement of the ECO is missed: its abstract was to stay unchanged,
and it differs from release 1.0's in the obstructions on M3 to M7 and the
implants, while size, pins and their order are equal. The miss stands in
`signoff/pending` and under Known limits.

Release 1.1 is commit 252a9d3. The release check ran from a clean clone
of it with an empty build folder. `make signoff` rebuilt release 1.0 from
synthesis to GDS, found its `final.def` equal to run r8's, ran the ECO's
stages and both sign-offs with the own measurements and checks, and ended
in 47 min 45 s with

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels
    SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels

each record check matching `runs/signoff.csv` (16 of 16 figures), the
ECO's `final.def` equal to that of run e1, and every own measurement and
check within target. `make eco-equivalence` on the same build gave
EQUIVALENT in 37 s. `signoff run signoff/acq_eco.toml --release` on the
same build then ended in 21 min 30 s with

    SIGNOFF PASS acq_eco: 32 passed; not applicable: antenna, levels

with no item of the command's own pending. The one miss of the ECO, the
abstract's obstructions, is a row of the project's own in
`signoff/pending`, which the command does not judge.

An earlier release check, of commit 54e21ee, failed the release
configuration's faults check: `make handoff` now builds release 1.1's views
too, and the fault's copy lacked the ECO's files. Commit 5844cf7 gave the
fault those files (`runs/eco_e1.rst`).

## Release 1.0

Release 1.0 is commit d9f70e3, which added this section. Chip
integration takes the block from it alone: the RTL, the constraints, the
flow that rebuilds the layout with `make signoff`, and the committed
abstract and timing views in `handoff/` (since release 1.1 in
`handoff/release_1.0/`). The RTL was frozen at commit c932179 and, after the
third and fourth reviews, is frozen again at commit e107f19 (the RTL of
runs r7 and r8), with each change named by its review row.

Closed since the first sign-off (run r4): the five faults of the third
review (DR-20 to DR-24), the carrier loop's slips on the workload (DR-25
to DR-27, with the measuring pass), strict equivalence (DR-32), an ECO
stage on the routed database, the hand-off views under the sign-off's
rebuilt check, and the project's own checks planted as faults.

The release check ran from a clean clone of d9f70e3 with an empty build
folder. `make signoff` rebuilt every stage from synthesis to GDS, gave a
`final.def` identical to that of run r8 and hand-off views equal to the
committed ones, and ended in 29 min 6 s with

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels

its record check matching `runs/signoff.csv` on all 16 figures and every
own measurement and check within target. `signoff run signoff/acq.toml
--release` on the same build then ended in 22 min 41 s with

    SIGNOFF PASS acq: 31 passed; not applicable: frozen, antenna, levels

with nothing pending (`runs/signoff_r8.rst`). Nothing differed from what
this README states.

## Known limits

- About 5% of frames at 14 dB end 43.6 units off in frequency (2^-16
  cycles a symbol), against a tolerance of 32, when the half-header step
  picks the wrong whole turn: 3 of 60 fresh workload draws, 2 of 60 for
  8PSK, and 4 to 6 of about 54 for QPSK at 8 to 9 dB (DR-28, `python3 -m
  model.fresh_draws --margins`). The 90th percentile still meets the
  tolerance. Measured the same way, 16APSK 2/3 acquires down to 13 dB and
  32APSK 3/4 down to 12 dB (`make model-fresh-ladder`). The fresh-draw
  check covers capture start 0 and the workload's channel only.
- The closed-loop passes still slip now and then at 14 dB, so the symbol
  store can hold symbols turned by a slip. The record's frequency is the
  measured one and does not depend on them.
- The seven decoder trials reach +-0.0273 cycles a symbol. With a header
  in the first 150 symbols of the window the coarse error can reach
  0.0326, and three such model draws of MODCOD 19 at 9 dB still decode a
  wrong MODCOD with `ok` (DR-21).
- Release 1.0 only: a capture reset that enters less than about 8 core
  cycles before an `ok` record, or while the record waits for room or in
  the buffer, leaves that record's frame start in the old time base
  (DR-23). Release 1.1 turns such a record into `capture_reset`, and a
  waiting record may then change in place while `res_valid` is high, as
  the interface states.
- Release 1.1's bench meets the rule of the capture reset at seven of the
  nine cycles from 5 before to 3 after the record write in which the core
  can first see the reset; the other two, the handshake in that very
  cycle and the synchronizer's third-edge path, are worked only in the
  model's check, since the simulator always takes the second edge. Case b
  turns one `ok` and two `bad_config` records, and does not read `STATUS`
  while the third waits.
- Release 1.1's abstract differs from release 1.0's in 4,563 obstruction
  lines on M3 to M7 and the threshold implants, which are drawn from the
  routed metal that the ECO changed; every other line is equal. The top
  crosses the block only on M8 and M9, where nothing changed (miss, in
  `signoff/pending`; `doc/handoff.rst`).
- The ECO's read cone of `RESULT` and `STATUS` leaves 31.0 ps of setup
  from `clk_cfg` to `clk_core` at SS (flow extraction, run e1), against
  234 ps or more in release 1.0, so the top's 20 ps allowance between the
  two clock pins now has about 11 ps to spare on that path.
- The ECO's plan finds the changed registers by 4,096 random words per
  cone and by proofs where the cones read other leaves. A change that the
  words miss and that keeps the same leaves would be found only by the
  strict equivalence check of the ECO netlist, which passed.
- Two mutants survive in control logic: the resampler's saturation at
  +2047, which 8-bit samples cannot reach (the largest interpolator output
  is 1,279), and the sequencer's load of the decoder's refined frequency,
  which reaches no port (DR-33).
- The frame-buffer lead came out at 67.4 ps at SS against the intended
  60 ps, within the +-100 ps limit (`runs/r5_macro_hangs.rst`).
- The rule deck runs on 89 of the die's 442 windows a run. Release 1.0's
  layout passed three draws (the sign-off's and `--seed` 2 and 3), so it
  has been checked on at least 89 and at most 267 windows, as the command
  does not say which windows it drew. Release 1.1's layout passed ten
  draws (the sign-off's and `--seed` 2 to 10, `runs/eco_e1.rst`), so it
  has been checked on at least 89 windows and on at most all 442. The SRAMs have no layout in the
  kit, so the deck and LVS take them by their LEF pins.

- The 1.2 GHz grade's rule deck ran three draws of 89 of the die's 442
  windows (the sign-off's and `--seed` 2 and 3). Its Farrow late group lands on its 30 ps
  at SS, but the frequency estimator's input group, intended at 5 ps,
  came out at 0.5 ps, because one delay buffer would overshoot it by about
  20 ps; its paths meet at sign-off without it. The grade's four-state
  reset simulation runs the testbench's 1.0625 GHz clock periods, which an
  RTL simulation without delays does not depend on.

## Building

    make ci              # the test command: what CI runs
    make signoff         # every stage to GDS with the ECO stage, the hand-off views,
                         # the whole sign-off, the own measurements and checks
    make handoff         # the hand-off views of both releases
    make handoff-views   # copy release 1.0's views into handoff/release_1.0/
    make eco-handoff-views  # copy release 1.1's views into handoff/
    make eco-signoff     # the ECO's stages, its sign-off and own checks alone
    make g1200-signoff   # the 1.2 GHz grade's stages, views, sign-off and own checks alone
    make g1200-handoff-views  # copy the grade's views into handoff/release_1.2/
    make model-fresh     # the carrier's frequency error over 60 fresh model draws

`make ci` runs the sign-off command's lock, design, bench, mutant and coverage checks,
synthesis, the layout through global placement with scan stitching, the
early sign-off on the placed DEF, the equivalence check of the placed
netlist against the RTL, the floorplan check, the four-state reset
simulation and the scan shift simulation through all 16 chains, each with
its own failing case. `.ci/run` installs what it needs and calls it.
`make ci` also runs the lock, design and bench checks of the ECO's
configuration, on the patched bench (`make eco-bench`).
`make signoff` also runs the utilization, hold-buffer, SLVT, clock and
loop-slack reports (`make metrics`), the floorplan check, the four-state
reset simulation and the scan shift simulation of the routed netlist.
Then it checks that release 1.0's `final.def` is run r8's
(`make release-identity`) and runs the ECO: the patched copy in
`build/eco/tree`, its synthesis, the plan, the ECO stage, GDS, the strict
equivalence check, the hand-off views, the ECO's sign-off
(`signoff/acq_eco.toml`) and the same own measurements and checks on the
ECO layout, with the cross-clock slack (`eco/eco.mk`).
Last, `make signoff` builds and signs off the 1.2 GHz grade
(`make g1200-signoff`): its stages from synthesis to GDS, its views, its
sign-off (`signoff/acq_1200.toml`) and the same own measurements and
checks, with the cross-clock slack, the strict equivalence of the routed
netlist and the comparison of its abstract with release 1.1's. `make ci`
runs the grade's lock, design and bench checks, its layout through global
placement, the early sign-off, the equivalence check of the placed netlist
and the floorplan check with release 1.1's pins and its failing cases
(`make g1200-ci`).
`make model-fresh` takes a few minutes and runs outside CI; it failed on
the carrier loop before the measuring pass (90th percentile 88 against 32).

Needed tools: the sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst` (which says
which tool runs each step), OpenROAD, Verilator, KLayout, the ASAP7 kit
with OpenROAD-flow-scripts' platform files, and Python 3 with NumPy.

## Contents

| folder | what it holds |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM simulation models |
| `model/` | the reference model and the DVB-S2 stimulus generator |
| `tests/cases/` | stimulus and expected results, generated by `python3 -m model.gen_cases` |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | layout stages in OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small tools of the flow |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `runs/` | the table of runs, run records and the layout pictures |
| `handoff/` | release 1.1's abstract and timing views at SS, TT and FF, written by `make handoff`; release 1.0's in `handoff/release_1.0/`, the 1.2 GHz grade's in `handoff/release_1.2/` |
| `g1200/` | the 1.2 GHz grade's design file and make rules |
| `eco/` | release 1.1's patch of the RTL and bench, its design file and its make rules |
| `tests/faults/` | deliberate faults that the sign-off's faults check plants in the own checks |
