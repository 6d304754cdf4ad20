# Blusher-ACQ

Blusher-ACQ is the blind APSK acquisition engine of a satellite set-top
demodulator. One engine serves the 16 demodulator channels in turn: it
captures the latest 12,288 samples of the selected channel into a frame
buffer, replays them in passes of one symbol per cycle to find the symbol
rate, frame start, carrier offset and phase, equalizer taps and MODCOD of a
DVB-S2 signal, and delivers a 128-bit result record. The block `acq` is
built flat in ASAP7 at 1.0625 GHz, with 16 SRAM macros and three clocks
(`clk_core`, `clk_cfg`, `clk_cap`), in two modes (`func`, `shift`).

![routed layout](runs/routed.png)

The table gives each target of the specification against what was
measured on the routed layout of run r8 (RTL of commit ffb726d, sign-off
at commit 7137544), where `make signoff` ended in `SIGNOFF PASS acq: 30
passed` in both modes at SS, TT and FF, and every own measurement was
within its target. Records of the runs are in `runs/`.

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941.176 ps), 5% OCV | setup +37.2 ps worst (func, SS) | r8 sign-off |
| hold | met at SS and FF | +7.6 ps worst (FF), removal +15.0 ps | r8 sign-off |
| shift mode | 200 MHz | setup +2,610 ps, hold +7.6 ps | r8 sign-off |
| pass length | at most 6,200 cycles | 6,180 cycles | bench `workload`, r8 sign-off |
| bench | every run passes | 12 of 12 runs, 17 of 17 items | r8 sign-off |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30, and 18 of 20 | r8 sign-off |
| coverage | 90% of lines and branches | 96.5% of lines, 96.5% of branches | r8 sign-off |
| equivalence | placed netlist equal to the RTL | EQUIVALENT, no RTL unknowns taken as any value | r8, `make equivalence` |
| carrier frequency | 90th percentile within 32 (2^-16 cycles a symbol) on the workload | 1 over 60 fresh draws (3 draws beyond 32) | `make model-fresh` at ffb726d |
| size | about 50,000 cells | 69,127 cells at `TAPS` = 3 | r8 sign-off |
| utilization | 52% +- 1 on the frozen outline | 52.3% routed | r8, `make metrics` |
| outline | die area at most 41,772 um2 | die 162.00 x 257.85 um (41,772 um2), core 159.84 x 255.69 um | r8 sign-off |
| insertion delay | at most 350 ps per clock | 274.3 ps (`clk_core`, SS) | r8, `make clock-report` |
| skew, unscheduled sinks | at most 80 ps per domain | 44.2 ps (`clk_core`, SS, estimate) | r8, `make clock-report` |
| scheduled offsets | within +-100 ps, none at port registers | frame buffer -67.4 ps at SS, -49.7 ps at FF (estimates), intended -60 | r8, `make clock-report` |
| hold buffers | under 10% of cell area | 1.89% (2,606 buffers) | r8, `make metrics` |
| SLVT share | at most 28% of cells | 8.6% | r8, `make metrics` |
| static IR drop | at most 3% per rail | 2.14% VDD, 1.91% VSS | r8 sign-off |
| routing layers | signals M1 to M7, M8 and M9 power | as set, 0 router and 0 deck DRC faults | r8 sign-off |

Figures through the SRAMs rest on their typical-only Liberty views and are
estimates. The block is about 38% larger than the planned 50,000 cells,
as the specification's section on size explains. The loops' slack and the
clock skew schedule are in `doc/clocking.rst`, the floorplan in
`doc/floorplan.rst`, what chip integration must provide in
`doc/integration.rst`, the hand-off views in `doc/handoff.rst`, and the
review findings with the run that covers each in `doc/design_review.rst`.

## Release 1.0

Release 1.0 is commit d9f70e3, which added this section. Chip
integration takes the block from it alone: the RTL, the constraints, the
flow that rebuilds the layout with `make signoff`, and the committed
abstract and timing views in `handoff/`. The RTL was frozen at commit c932179 and, after the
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
- A capture reset that enters less than about 8 core cycles before an `ok`
  record, or while the record waits for room, leaves that record's frame
  start in the old time base (DR-23, stated in the interface).
- Two mutants survive in control logic: the resampler's saturation at
  +2047, which 8-bit samples cannot reach (the largest interpolator output
  is 1,279), and the sequencer's load of the decoder's refined frequency,
  which reaches no port (DR-33).
- The frame-buffer lead came out at 67.4 ps at SS against the intended
  60 ps, within the +-100 ps limit (`runs/r5_macro_hangs.rst`).
- The rule deck runs on 89 of the die's 442 windows a run. The release
  layout passed three draws (the sign-off's and `--seed` 2 and 3), so it
  has been checked on at least 89 and at most 267 windows, as the command
  does not say which windows it drew. The SRAMs have no layout in the
  kit, so the deck and LVS take them by their LEF pins.

## Building

    make ci              # the test command: what CI runs
    make signoff         # every stage to GDS with the ECO stage, the hand-off views,
                         # the whole sign-off, the own measurements and checks
    make handoff         # the hand-off views for chip integration
    make handoff-views   # copy the abstract and timing views into handoff/
    make model-fresh     # the carrier's frequency error over 60 fresh model draws

`make ci` runs the sign-off command's lock, design, bench, mutant and coverage checks,
synthesis, the layout through global placement with scan stitching, the
early sign-off on the placed DEF, the equivalence check of the placed
netlist against the RTL, the floorplan check, the four-state reset
simulation and the scan shift simulation through all 16 chains, each with
its own failing case. `.ci/run` installs what it needs and calls it.
`make signoff` also runs the utilization, hold-buffer, SLVT, clock and
loop-slack reports (`make metrics`), the floorplan check, the four-state
reset simulation and the scan shift simulation of the routed netlist.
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
| `handoff/` | the block's abstract and timing views at SS, TT and FF, written by `make handoff` |
| `tests/faults/` | deliberate faults that the sign-off's faults check plants in the own checks |
