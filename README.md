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

The block **signs off**: the whole run of the sign-off command on routed
run r4 (RTL commit c932179, layout built at e25e465) ended in `SIGNOFF PASS
acq: 28 passed`, in both modes at SS, TT and FF, and the project's own
measurements are within their targets. `make signoff` from a clean clone of
commit 821f6a0 rebuilt the same layout and ended in `SIGNOFF PASS acq: 29
passed`, its record matching run r4's. The RTL is frozen at commit
c932179. The table gives each target of the specification against what
was measured, with the run behind each figure (records in `runs/`).

| target | specification | measured | run |
|---|---|---|---|
| clock | 1.0625 GHz (941.176 ps), 5% OCV | setup +38.8 ps worst (func, SS) | r4 sign-off |
| hold | met at SS and FF | +7.6 ps worst (FF), removal +12.4 ps | r4 sign-off |
| shift mode | 200 MHz | setup +2,620 ps, hold +7.6 ps | r4 sign-off |
| pass length | at most 6,200 cycles | 6,180 cycles | bench `workload`, r4 sign-off |
| bench | every run passes | 12 of 12 runs, 17 of 17 items | r4 sign-off |
| mutants | 26 of 30, and 14 of 20 in control | 30 of 30, and 19 of 20 | r4 sign-off |
| coverage | 90% of lines and branches | 96.3% of lines, 96.2% of branches | r4 sign-off |
| size | about 50,000 cells | 67,790 cells at `TAPS` = 3 | r4 sign-off |
| utilization | 52% at RTL freeze | 51.7% routed | r4 |
| outline | 1.6:1, long edges west and east | die 162.00 x 257.85 um (41,772 um2), core 159.84 x 255.69 um | r4 |
| insertion delay | at most 350 ps per clock | 270.7 ps (`clk_core`, SS) | r4, `make clock-report` |
| skew, unscheduled sinks | at most 80 ps per domain | 57.8 ps (`clk_core`, SS, estimate) | r4, `make clock-report` |
| scheduled offsets | within +-100 ps, none at port registers | frame buffer -58.4 ps at SS, -46.3 ps at FF (estimates), intended -60 | r4, `make clock-report` |
| hold buffers | under 10% of cell area | 1.63% (2,209 buffers) | r4, `make metrics` |
| SLVT share | at most 28% of cells | 10.0% | r4, `make metrics` |
| static IR drop | at most 3% per rail | 2.14% VDD, 1.91% VSS | r4 sign-off |
| routing layers | signals M1 to M7, M8 and M9 power | as set, 0 router and 0 deck DRC faults | r4 sign-off |

Figures through the SRAMs rest on their typical-only Liberty views and are
estimates. The block is about 36% larger than the planned 50,000 cells,
as the specification's section on size explains. The clock skew schedule
is in `doc/clocking.rst`, the floorplan in `doc/floorplan.rst`, and the
review findings with the run that covers each in `doc/design_review.rst`.

## Known limits

- The phase loop slips on 16APSK at 14 dB. The pilot check keeps the
  frequency of the last pilot block at which the loop held, so the
  committed workload case passes, but over 60 fresh draws of that case the
  model's frequency error has a 90th percentile of 76 against a tolerance
  of 32 (2^-16 cycles per symbol). Frames without pilots get no such check.
- The equivalence check runs with unknowns in the RTL taken as any value,
  because three RTL reads can index past their arrays in synthesis's view
  (`acq_fb`, `acq_pls_dec`, `acq_pl_header`). Those indices never leave
  their ranges in operation, which the bench's exact comparisons support
  but no proof covers.
- A review of the changes made after the second review found five open
  faults (DR-20 to DR-24 in `doc/design_review.rst`): the pilot check's
  first hand-on is unguarded, the decoder's trials stop at +-0.0195 cycles
  a symbol, `CTX_CLEAR` can undo a save, a capture reset after the capture
  leaves the frame start in the old time base, and the rows between the
  symbol RAMs are shorter than the floorplan rule states.
- The one surviving mutant is the resampler's saturation at +2047, which
  8-bit samples cannot reach (the largest interpolator output is 1,279).
- The rule deck ran on 89 of the die's 442 windows, as the sign-off command
  does for a die of this size, and the SRAMs have no layout in the kit, so
  the deck and LVS take them by their LEF pins.

## Building

    make ci         # the test command: what CI runs
    make signoff    # every stage to GDS, the whole sign-off and the own measurements
    make handoff    # the hand-off views for chip integration

`make ci` runs the sign-off command's lock, design, bench, mutant and coverage checks,
synthesis, the layout through global placement with scan stitching, the
early sign-off on the placed DEF, the equivalence check of the placed
netlist against the RTL, the floorplan check, the four-state reset
simulation and the scan shift simulation through all 16 chains, each with
its own failing case. `.ci/run` installs what it needs and calls it.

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
| `runs/` | the table of runs, run records and the layout picture |
