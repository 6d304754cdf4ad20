# Blusher-ACQ

Blusher-ACQ is the blind APSK acquisition engine of a satellite set-top
demodulator. One engine serves the 16 demodulator channels in turn. It
captures the latest 12,288 samples of the selected channel into a frame
buffer and replays them in passes of one symbol per cycle to find the
symbol rate, frame start, carrier offset and phase, equalizer taps and
MODCOD of a DVB-S2 signal, which leave in a 128-bit result record. The
block `acq` is built flat in ASAP7 with 16 SRAM macros (10 in release 1.5) and three clocks
(`clk_core`, `clk_cfg`, `clk_cap`), in two modes (`func` and `shift`).
Release 1.1 runs at 1.0625 GHz, release 1.2 is a 1.2 GHz grade on the same
outline and pins, release 1.3 is a compact derivative that builds
release 1.1's function at 1.0625 GHz on a 12.7% smaller outline
(170.964 x 213.300 um), and release 1.4 is a low-power revision of release
1.1 for the same slot, with clock gates on every macro and on the idle
datapath, and spare cells for metal-only changes. Release 1.5 is a
wide-word derivative of release 1.4 for the same slot, with the frame
buffer in six 256x128 SRAM banks in place of twelve 256x64.

![routed layout of the wide-word derivative](runs/wide_routed.png)

## Targets and results

Each build's column names its run and commits in the first row. Figures through the SRAMs rest on their
typical-only Liberty views and are estimates. Release 1.1's block is about
39% larger than the planned 50,000 cells, as the specification's section
on size explains.

| target | specification | release 1.1, 1.0625 GHz | release 1.2, 1.2 GHz grade | release 1.3, compact derivative | release 1.4, low-power revision | release 1.5, wide-word derivative | measured by |
|---|---|---|---|---|---|---|---|
| run and commits | | ECO run e5 on run r11's routed database (`runs/warm_turn.rst`): RTL of a3ba243 with `eco/acq_eco.patch`, flow files of ae3d41f with the ECO plan of f7f0a33, sign-off at a59b1a3, not signed off (equivalence undecided) | run g7 (`runs/warm_turn.rst`): RTL of a3ba243, flow files of ae3d41f, sign-off at 5cf55be | run c5 (`runs/warm_turn.rst`): RTL of a3ba243, flow files of ae3d41f, sign-off at 5cf55be | run l6 (`runs/warm_turn.rst`): RTL of a3ba243 with `lowpower/acq_lp.patch`, flow files of ae3d41f, sign-off at 5cf55be | run w4 (`runs/warm_turn.rst`): RTL of a3ba243 with `wide/acq_wide.patch`, flow files of ae3d41f, sign-off at 5cf55be | |
| setup, func, SS | 1.0625 GHz (941.176 ps) in 1.1, 1.3 and 1.4, 1.2 GHz (833.333 ps) in 1.2, 5% OCV, 30/8 ps uncertainty | +39.8 ps | +29.4 ps | +38.4 ps | +36.6 ps | +36.5 ps | sign-off |
| hold | met at SS and FF, both modes | +1.5 ps worst (shift, FF) | +7.5 ps worst (FF) | +8.8 ps worst (FF) | +7.9 ps worst (FF) | +8.0 ps worst (FF) | sign-off |
| removal | met at SS and FF | +13.7 ps worst | +14.6 ps worst | +18.5 ps worst | +14.7 ps worst | +17.6 ps worst | sign-off |
| shift mode | 200 MHz | setup +2,561 ps, hold +1.5 ps | setup +2,594 ps, hold +7.5 ps | setup +2,602 ps, hold +8.8 ps | setup +2,583 ps, hold +7.9 ps | setup +2,604 ps, hold +8.0 ps | sign-off |
| loops | met at SS and FF | phase loop +33.7 ps setup (SS) and +19.5 ps hold (FF), tap update return +46.1 ps setup (SS) and +13.8 ps hold (FF) | phase loop +36.8 ps setup (SS) and +19.0 ps hold (FF), tap update return +24.0 ps setup (SS) and +14.8 ps hold (FF) | phase loop +33.1 ps setup (SS) and +18.6 ps hold (FF), tap update return +33.6 ps setup (SS) and +12.2 ps hold (FF) | phase loop +46.3 ps setup (SS) and +18.0 ps hold (FF), tap update return +40.0 ps setup (SS) and +12.6 ps hold (FF) | phase loop +32.0 ps setup (SS) and +18.0 ps hold (FF), tap update return +35.4 ps setup (SS) and +11.7 ps hold (FF) | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| cross-clock | at least 20 ps of setup at SS between `clk_cfg` and `clk_core`; at least 20 ps of hold at SS and FF both ways too (1.4, 1.5) | 95.3 ps `clk_cfg` to `clk_core` (flow extraction), 553.4 ps back; hold 23.6 and 24.0 ps at FF | 96.0 ps `clk_cfg` to `clk_core`, 323.0 ps back; hold 20.7 and 22.6 ps at FF | 178.9 ps `clk_cfg` to `clk_core`, 545.1 ps back; hold 24.5 and 19.8 ps at FF | 201.9 ps `clk_cfg` to `clk_core`, 540.3 ps back; hold 92.5 and 101.0 ps at SS, 43.7 and 43.0 ps at FF | 192.8 ps `clk_cfg` to `clk_core`, 486.4 ps back; hold 94.1 and 79.3 ps at SS, 43.7 and 36.2 ps at FF | `make eco-metrics`, `make g1200-cross-clock`, `make compact-cross-clock`, `make lp-cross-clock`, `make wide-cross-clock` |
| pass length | at most 6,200 cycles | 6,180 cycles | 6,180 cycles, bench at 833.333 ps | 6,180 cycles | 6,180 cycles | 6,180 cycles | bench `workload`, sign-off |
| bench | every run passes | 12 of 12 runs, 17 of 17 items, with the release 1.1 cases in `reset_cap` | 12 of 12 runs, 17 of 17 items | release 1.1's bench, 12 of 12 runs, 17 of 17 items | release 1.1's bench unchanged, 12 of 12 runs, 17 of 17 items, with the gate rules in the RTL; port traces equal to release 1.1's on all 12 runs | release 1.1's bench unchanged, 12 of 12 runs, 17 of 17 items, with the gate rules; port traces equal to release 1.4's on all 12 runs and on both rate-edge runs (0x18000, 0x3FFFF) | sign-off, `make lp-trace-compare`, `make wide-trace-compare` |
| mutants | 26 of 30, and 14 of 20 in control | 29 of 30, and 18 of 20 | 29 of 30, and 18 of 20 | 29 of 30, and 18 of 20 | 27 of 30, and 18 of 20 | 27 of 30, and 18 of 20 | sign-off |
| coverage | 90% of lines and branches | 96.7% of lines, 96.5% of branches | 96.5% of lines, 96.3% of branches | 96.7% of lines, 96.5% of branches | 96.6% of lines and 96.3% of branches | 96.7% of lines and 96.3% of branches | sign-off |
| equivalence | layout netlist equal to the RTL | ECO netlist equivalent to the patched RTL, strict (`make eco-equivalence`, 1,512 s); the sign-off's own comparison with the patched RTL's synthesis left 39 of 12,394 register next states undecided (`u_carrier.u_eq.error_re_high_q` and `error_re_low_q`), open in `signoff/pending` | routed netlist equivalent to the RTL, strict; placed netlist in CI | routed netlist equivalent to the RTL, strict; placed netlist in CI | routed netlist equivalent to the RTL, strict; placed netlist in CI | routed netlist equivalent to the RTL, strict; placed netlist in CI | `make eco-equivalence`, `make g1200-final-equivalence`, `make compact-final-equivalence`, `make lp-final-equivalence`, `make wide-final-equivalence` |
| carrier frequency | 90th percentile within 32 (2^-16 cycles a symbol) on the workload | 1 over 60 fresh draws (3 draws beyond 32) | same RTL as release 1.1 | same RTL as release 1.1 | port traces equal to release 1.1's | port traces equal to release 1.4's | `make model-fresh` at b35063e, `make lp-trace-compare`, `make wide-trace-compare` |
| size | about 50,000 cells (1.1); about 72,000 expected, at most 150,000 (1.2); about 69,000 expected, at most 150,000 (1.3); about 70,000 expected, at most 150,000 (1.4, 1.5) | 70,973 synthesized cells of the patched RTL at `TAPS` = 3 | 69,843 synthesized cells | 70,973 synthesized cells | 70,955 synthesized cells | 72,287 synthesized cells | sign-off |
| ECO cells added | at most twice the plan's estimate of 554 | 619, all of the plan, none of the repair | no ECO | no ECO | no ECO | no ECO | sign-off (frozen) |
| ECO start cells moved | none | 0 moved, 346 removed and named, 0 resized | no ECO | no ECO | no ECO | no ECO | sign-off (frozen) |
| utilization | 52% ± 1 on the frozen outline (1.1); reported (1.2); 60% (1.3); 51% to 54% (1.4, 1.5) | 52.9% routed | 52.9% routed | 60.6% routed | 53.5% routed | 54.0% routed (53.98% in the sign-off) | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| die | at most 41,772 um2 (1.1); 41,771 to 41,772 um2 (1.2); 170.964 x 213.300 um, 36,466 to 36,467 um2 (1.3); 41,771 to 41,772 um2 (1.4, 1.5) | 162.00 x 257.85 um (41,772 um2), core 159.84 x 255.69 um, unchanged | 162.00 x 257.85 um (41,772 um2), outline unchanged from release 1.1 | 170.964 x 213.300 um (36,466.6 um2), core 168.804 x 211.140 um | 162.00 x 257.85 um (41,772 um2), outline unchanged from release 1.1 | 162.00 x 257.85 um (41,772 um2), outline unchanged from release 1.1 | sign-off (goals) |
| ports and pins | release 1.1's ports, pins and order (1.2); release 1.1's pin sides and order (1.3); release 1.1's ports, pins and order (1.4, 1.5) | ports, pins and pin order unchanged from release 1.0 | ports, pins and pin order unchanged from release 1.1; 309 of 309 pins equal to its abstract | ports and pin order unchanged from release 1.1; 36, 108, 130 and 35 pins west, north, east and south in its order | ports, pins and pin order unchanged from release 1.1; 309 of 309 pins equal to its abstract | ports, pins and pin order unchanged from release 1.1; 309 of 309 pins equal to its abstract | sign-off (frozen), `make g1200-check`, `make compact-check`, `make lp-check`, `make wide-check` |
| insertion delay | at most 350 ps per clock, scheduled sinks included | 264.2 ps (`clk_core`, SS) | 308.2 ps (`clk_core`, SS) | 253.4 ps (`clk_core`, SS) | 279.0 ps (`clk_core`, SS) | 276.7 ps (`clk_core`, SS) | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| skew, unscheduled sinks | at most 80 ps per domain | 46.5 ps (`clk_core`, SS, estimate) | 38.5 ps (`clk_core`, SS, estimate) | 40.8 ps (`clk_core`, SS, estimate) | 37.3 ps (`clk_core`, SS, estimate) | 32.0 ps (`clk_core`, SS, estimate) | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| frame-buffer lead, intended | within ±100 ps, none at port registers | -60 ps | -60 ps | -60 ps | -60 ps | -60 ps | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| frame-buffer lead, achieved | within ±100 ps | -58.0 ps at SS, -46.8 ps at FF (estimates) | -57.6 ps at SS, -36.9 ps at FF (estimates) | -70.7 ps at SS, -51.7 ps at FF (estimates) | -53.6 ps at SS, -36.3 ps at FF (estimates) | -58.9 ps at SS, -42.2 ps at FF (estimates) | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| late groups, intended and achieved | within ±100 ps, none at port registers | none built | 1 group of the phase loop (`u_phase_loop.e45_q`), intended 50 ps, achieved 59.2 ps at SS and 39.6 ps at FF | none needed at placement, none built | none needed at placement, none built | none needed at placement, none built | `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| hold into late groups | FF offset within the FF hold of the paths in, or those buffered | no late group | 36.5 ps of hold at FF into the group | no late group | no late group | no late group | `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| hold buffers | under 10% of cell area | 1.72% (2,482 buffers) | 1.71% (2,412 buffers) | 1.48% (2,160 buffers) | 2.57% (3,696 buffers) | 2.46% (3,608 buffers) | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| SLVT share | at most 28% of cells | 9.4% | 16.8% | 8.2% | 9.8% | 8.1% | `make eco-metrics`, `make g1200-metrics`, `make compact-metrics`, `make lp-metrics`, `make wide-metrics` |
| static IR drop, VDD | at most 3% per rail, with each build's SRAM power | 2.14% | 2.31% (estimate, SRAM power from the limits) | 2.51% (estimate, SRAM power from the views and the limits) | 1.47% (estimate, SRAM power from the views and the limits) | 1.09% (estimate, SRAM power from the views and the limits) | sign-off |
| static IR drop, VSS | at most 3% per rail, with each build's SRAM power | 1.91% | 2.07% (estimate, SRAM power from the limits) | 2.22% (estimate, SRAM power from the views and the limits) | 1.72% (estimate, SRAM power from the views and the limits) | 1.02% (estimate, SRAM power from the views and the limits) | sign-off |
| power | reported, on the workload at TT; holds the kit's placeholder SRAM views' own power (clock-pin energy, leakage) plus the specification's figure added to each macro instance (40 mW for the 16 macros, scaled with the clock in 1.2), split in `doc/integration.rst`; at most 80 mW, of which logic at most 25.9 mW (1.4, 1.5); 6 mW for each 256x128 bank (1.5) | 122.4 mW | 138.3 mW | 122.5 mW | 65.1 mW, of which logic 21.4 mW (clock, sequential and combinational) and SRAM views 3.7 mW (estimate) | 64.2 mW, of which logic 21.9 mW and SRAM views 2.3 mW (estimate) | sign-off |
| clock gating | gates follow each unit's own requests; every output port as release 1.1's in every cycle (1.4), as release 1.4's (1.5) | release 1.1's three gates | as release 1.1 | as release 1.1 | 27 gates, 24 of them new, their rules checked in every bench run; port traces equal to release 1.1's on 12 of 12 runs; enables met with 272.8 ps of setup at SS and 112.3 ps of hold at FF, both modes | 21 gates, six bank gates in place of twelve, their rules checked in every bench run; port traces equal to release 1.4's on 14 of 14 runs; enables met with 216.3 ps of setup at SS and 112.1 ps of hold at FF, both modes | sign-off bench, `make lp-trace-compare`, `make lp-gating-slack`, `make wide-trace-compare`, `make wide-gating-slack` |
| spare cells | about 1% of the cells, every point within 20 um of a cluster (1.4, 1.5) | none | none | none | 810 cells (1.03%) in 81 clusters, every point within 18.92 um | 780 cells (0.98%) in 78 clusters, every point within 18.92 um | `make lp-spares-routed`, `make wide-spares-routed` |
| routing layers | signals M1 to M7, M8 and M9 power | as set, 0 router and 0 deck DRC faults in the sign-off's draw | as set, 0 router and 0 deck DRC faults in the sign-off's draw | as set, 0 router and 0 deck DRC faults in the sign-off's draw | as set, 0 router and 0 deck DRC faults in the sign-off's draw | as set, 0 router and 0 deck DRC faults in the sign-off's draw | sign-off |
| scan and reset | every chain shifts, no unknown control output after reset | 16 chains, 12,356 flops shift; four-state reset simulation passes | 16 chains, 12,356 flops shift; four-state reset simulation passes | 16 chains, 12,356 flops shift; four-state reset simulation passes | 16 chains, 12,356 flops shift; four-state reset simulation passes | 16 chains, 12,729 flops shift; four-state reset simulation passes | `make eco-signoff`, `make g1200-signoff`, `make compact-signoff`, `make lp-signoff`, `make wide-signoff` |
| hand-off abstract | unchanged by the ECO (1.1); M1 to M7 and implants obstructed over the block, size, pins and order as release 1.1's (1.2); as 1.2's (1.4, 1.5) | equal outside the obstructions; 4,706 obstruction lines differ (miss, `signoff/pending`) | equal to release 1.1's outside the obstructions, M8 and M9 equal too | M1 to M7 and implants obstructed over the block, pins in release 1.1's sides and order | M1 to M7 and implants obstructed over the block, size, pins and order as release 1.1's | M1 to M7 and implants obstructed over the block, size, pins and order as release 1.1's | `make eco-handoff`, `make g1200-abstract-compare`, `make compact-handoff`, `make lp-abstract-compare`, `make wide-abstract-compare` |

## Releases

- 1.0: commit d9f70e3, the 1.0625 GHz block (run r8). Signed off with
  SIGNOFF PASS for `acq` from a clean clone and with `--release`.
- 1.1: commit 252a9d3, a functional ECO on 1.0's database that closes the
  capture-reset window of DR-23 (run e1). Signed off with SIGNOFF PASS for
  `acq` and `acq_eco`, and for `acq_eco` with `--release`. The abstract's
  obstructions are a miss of the project's own in `signoff/pending`.
- 1.2: commit 8ffe25e, the 1.2 GHz grade (run g4). Signed off with SIGNOFF
  PASS for `acq`, `acq_eco` and `acq_1200`, and for `acq_1200` with
  `--release`.
- 1.3: commit 26015e7, the compact derivative (run c1). Signed off with
  SIGNOFF PASS for `acq`, `acq_eco`, `acq_1200` and `acq_compact` from a
  clean clone, and for `acq_compact` with `--release`.
- 1.4: commit aa6b615, the low-power revision (run l3). Signed off with
  SIGNOFF PASS for `acq`, `acq_eco`, `acq_1200`, `acq_compact` and `acq_lp`
  from a clean clone, and for `acq_lp` with `--release`.
- 1.5: commit e607dfd, the wide-word derivative (run w1). Signed off with
  SIGNOFF PASS for `acq`, `acq_eco`, `acq_1200`, `acq_compact`, `acq_lp`
  and `acq_wide` from a clean clone, and for `acq_wide` with `--release`.

Every release was laid out again on the RTL of commit a3ba243, whose
equalizer turns the loaded taps back by the angle of the centre tap after
a warm start, as runs r11, e5, g7, c5, l6 and w4, the runs in the table.
`make signoff RECORD=1` at 5cf55be gave SIGNOFF PASS for `acq`,
`acq_1200`, `acq_compact`, `acq_lp` and `acq_wide`, whose own checks
passed too, and SIGNOFF FAIL for `acq_eco` on run e4, the first ECO on
r11, where a new flop took a gated clock leaf. Run e5 is the ECO with the
mended plan. Its `make eco-signoff RECORD=1` at a59b1a3 passed every check
but equivalence, which left 39 register next states of the equalizer
undecided. That item is open in `signoff/pending`, and the project's
strict equivalence check of the ECO netlist against the patched RTL
(`make eco-equivalence`) stands in for it and passes, so release 1.1 is
not signed off on run e5 (`runs/warm_turn.rst`, `doc/releases.rst`). Release 1.1's ECO scripts
and patch still build release 1.1, now on run r11.

What each release changed, and its release check, are in
`doc/releases.rst`.

## Known limits

- About 5% of frames at 14 dB end 43.6 units (2^-16 cycles a symbol) off
  in frequency, against a tolerance of 32, when the half-header step picks
  the wrong whole turn (DR-28). That is 3 of 60 fresh workload draws, 1 of
  60 for 8PSK and 3 to 6 of about 54 for QPSK at 8 to 9 dB (`python3 -m
  model.fresh_draws --margins` at b35063e). The 90th percentile meets the
  tolerance.
- Measured the same way, 16APSK 2/3 acquires down to 13 dB and 32APSK 3/4
  down to 12 dB (`make model-fresh-ladder`). The fresh draws cover capture
  start 0 and the workload's channel only.
- The closed-loop passes still slip now and then at 14 dB, so the symbol
  store can hold turned symbols. The record's frequency is the measured one
  and does not depend on them.
- The seven decoder trials reach ±0.0273 cycles a symbol. Beyond that a
  header decodes a wrong MODCOD with `ok` (DR-21): at a set coarse error of
  0.0273, 11 of 742 decodes of MODCOD 19 did. In the model's 9 dB sweeps
  the coarse error stayed within 0.0196 with the header anywhere and within
  0.0240 with every header at symbol 140, none beyond seven trials
  (`python3 -m model.search --sweep 2000` and `--sweep 4000 --header 140`
  at b35063e); nothing bounds it in principle.
- In release 1.0 only, a capture reset less than about 8 core cycles before
  an `ok` record, or while the record waits for room or in the buffer,
  leaves its frame start in the old time base (DR-23). From release 1.1 on
  the record leaves as `capture_reset`, and a waiting record may change in
  place while `res_valid` is high, as the interface states.
- Release 1.1's bench meets the capture-reset rule at seven of the nine
  cycles from 5 before to 3 after the record write in which the core can
  first see the reset. The other two (a handshake in that very cycle, and the
  synchronizer's third-edge path) are worked only in the model's check,
  because the simulator always takes the second edge. Case b turns one `ok`
  and two `bad_config` records, and does not read `STATUS` while the third
  waits.
- Release 1.1's abstract (run e5) differs from release 1.0's in 4,706
  obstruction lines on M3 to M7 and the threshold implants, drawn from the
  routed metal that the ECO changed, and in nothing else. The top crosses the
  block only on M8 and M9, which are unchanged (miss in `signoff/pending`,
  `doc/handoff.rst`).
- In run e5 the ECO's read cone of `RESULT` and `STATUS` is no longer the
  tightest path between the two clocks. The least setup from `clk_cfg` to
  `clk_core` is 95.3 ps at SS (flow extraction), from
  `u_cfg.mem_address_q` to `u_seq.mem_data_q`, and the least hold is
  23.6 ps at FF, from `u_seq.mem_data_q` to `u_cfg.rdata_q`. The top's
  20 ps allowance between the two clock pins has about 3.6 ps to spare
  there.
- Release 1.1's sign-off of run e5 leaves 39 register next states of the
  equalizer's error products undecided, because the ECO keeps release
  1.0's multiplier cones and the patched RTL's synthesis builds them from
  other cells. The strict equivalence check of the ECO netlist against the
  patched RTL (`make eco-equivalence`) proves them and stands in, and the
  item is open in `signoff/pending`, so release 1.1 is not signed off on
  run e5.
- The warm turn adds 64 registers and about 1,500 cells to every build.
  Release 1.4's routed utilization is 53.5% (run l6), past release 1.1's
  52% ± 1, and its check now holds 51% to 54% as the wide-word
  derivative's (DR-51). Run w4 measures 53.98%, at the top of that window.
- The worst hold of runs r11 and e5 is in the shift mode at FF, from
  `scan_in[12]` into the first flop of its chain: 0.8 ps on r11 and 1.5 ps
  on e5, met but with little to spare. In the functional mode it is
  7.5 ps or more.
- The ECO's plan finds changed registers by 4,096 random words per cone,
  and by proofs where the cones read other leaves. A change that the words
  miss and that keeps the leaves would be caught only by the strict
  equivalence check of the ECO netlist, which passed.
- Two mutants survive in control logic (DR-33): the resampler's saturation
  at +2047, which 8-bit samples cannot reach (the interpolator gives at
  most 1,279), and the sequencer's load of the decoder's refined frequency,
  which reaches no port.
  In release 1.4 two more survive (19 and 32), which change only a gate's
  enable. The gate rules in the RTL catch both, but the mutant runs leave
  the rules out. Mutant 2 of every build's draw, bit 8 of the carrier
  unit's first header half's imaginary sum held at 0, survives the locked
  cases; the own case `half_symbol/early` catches it on its exact
  frequency (`make phase-cases-mutant-bad`, in CI).
- The rule deck checks 89 of the die's 442 windows a run (80 of 396 in the
  compact derivative) and does not say which. The runs in the table
  (r11, e5, g7, c5, l6 and w4) passed the sign-off's one draw each, so only
  a fifth of each die is known to be clean. The earlier runs of the same
  floorplans passed three to ten draws (`runs/eco_e1.rst`,
  `runs/compact.rst`, `runs/wide.rst`).
- The SRAMs have no layout in the kit, so the rule deck and LVS take them
  by their LEF pins.
- In the grade (run g7) the one late group, on the phase loop, lands
  9.2 ps after its intended offset of 50 ps at SS, within the ±100 ps
  limit (`make g1200-metrics`).
- The grade's four-state reset simulation runs the testbench's 1.0625 GHz
  clock periods, which an RTL simulation without delays does not depend on.
- The compact derivative's top must keep the two clock pins within 15 ps,
  not the 20 ps of releases 1.1 and 1.2 (`doc/integration.rst`). Run c5
  has 24.5 ps of hold from `clk_core` to `clk_cfg` and 19.8 ps back at FF,
  so the 15 ps keeps a margin.
- Release 1.1's ECO put one more flop on chains 12 and 14, so its routed
  floorplan check allows chain lengths 2 apart, where the other builds
  allow 1.
- The compact derivative's upper straps are offset from the first strap's
  centre, so its mesh sits 0.8 um west and south of the core's middle
  (5.90 um from the west core edge, 7.50 um from the east).
- The low-power revision's SRAM saving rests on the kit's placeholder
  views, which charge energy on every clock edge. A compiled SRAM gates
  itself on its enable, so that part of the saving is an estimate.
- The port-trace comparison sees only what the twelve locked runs drive,
  with `scan_en` low. Inside the block the revision's state differs from
  release 1.1's where a gate holds a register that release 1.1 loaded
  with a value nothing reads, such as the correlator's datapath outside
  the header pass.
- Most gate rules restate their gate's enable, so they catch a changed
  enable, and only a few test a load condition of their own.
- The ingress's data registers are not gated. The FIFO's write gate opens
  in a reset of the capture domain, not in a core reset, which its macro
  does not need.
- A spare flop's tied D has no timed path, since the kit's tie cells have
  no timing arc. Its clock pin is a sink of `clk_core`'s tree.
- In the wide-word derivative a capture that ends early drops the pending
  even word, so the last pair of such a window holds release 1.4's older
  data in the bank. The sequencer runs no pass after such a capture, and no
  port shows it. Its port traces equal release 1.4's on the twelve locked
  runs and on two runs of its own at the lowest and highest accepted rates,
  only the one at 0x18000 with the stream held back.
- Mutants 19 and 31 of the derivative's sign-off change only a gate's
  enable, as 19 and 32 of release 1.4's, and only the gate rules catch
  them.

## Building

    make ci                   # the test command, what CI runs
    make signoff              # every release to GDS, its views, sign-off and own checks
    make NAME-signoff         # one build alone, NAME being eco, g1200, compact, lp or wide
    make handoff-views        # copy release 1.0's views into handoff/release_1.0/
    make NAME-handoff-views   # copy a build's views into handoff/ or handoff/release_1.x/
    make wide-trace-compare   # port traces of release 1.4's RTL and the derivative's
    make model-fresh          # the carrier's frequency error over 60 fresh model draws
    make model-warm           # the model's phase over chains of warm starts

`make ci` runs, for every build, the sign-off command's lock, design and
bench checks (with mutants and coverage for release 1.0), synthesis, the
layout through global placement, the early sign-off, the equivalence check
of the placed netlist and the project's own checks with their failing
cases. It also runs the warm-chain cases on releases 1.0, 1.1, 1.4 and
1.5, and on release 1.0 without the warm turn, where they must fail
(`make warm-chain`, `make warm-chain-bad`). `.ci/run` installs what CI
needs and runs the five builds side by side. `make signoff` rebuilds every
release to GDS from a clean checkout, checks each routed layout against
its committed SHA-256, and runs each build's sign-off and own checks. What
each build's targets run is listed in `doc/checks.rst` (What make runs).

`make model-fresh` and `make model-warm` take a few minutes each and run
outside CI. `make model-fresh` failed on the carrier loop before the
measuring pass (90th percentile 88 against 32).

Needed tools: the sign-off command `signoff`, OpenROAD, Verilator, KLayout,
the ASAP7 kit with OpenROAD-flow-scripts' platform files, Python 3 with
NumPy, pngquant for the pictures, and the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, which also says which tool runs each step.

## Contents

| folder | what it holds |
|---|---|
| `rtl/`, `tb/` | the RTL, one module per file, and the self-checking testbench with the SRAM simulation models |
| `model/` | the reference model and the DVB-S2 stimulus generator |
| `tests/` | stimulus and expected results in `cases/` (`python3 -m model.gen_cases`, `python3 -m model.gen_rate_cases` for `cases/rate_edges/` and `python3 -m model.gen_chain_cases` for `cases/warm_chain/`), the faults that the sign-off plants in the own checks in `faults/` |
| `constraints/`, `flow/` | SDC for `func` and `shift`, and the layout stages in OpenROAD Tcl |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks and small tools of the flow |
| `signoff/` | the sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, clocking and loop slack, floorplan, integration notes, hand-off views, design review, releases |
| `runs/` | the table of runs, run records and layout pictures |
| `handoff/` | release 1.1's abstract and timing views at SS, TT and FF (`make handoff`), release 1.0's in `release_1.0/`, the grade's in `release_1.2/`, the compact derivative's in `release_1.3/`, the low-power revision's with its spare list in `release_1.4/`, the wide-word derivative's with its spare list in `release_1.5/` |
| `eco/`, `g1200/`, `compact/`, `lowpower/`, `wide/` | the design files and make rules of release 1.1's ECO (with its patch of the RTL and bench), the 1.2 GHz grade, the compact derivative, the low-power revision (with its patch of the RTL) and the wide-word derivative (with its patch of the RTL and its 256x128 macro model) |

In `doc/`, `clocking.rst` holds the clock skew schedule and the loops'
slack, `floorplan.rst` the floorplan, `integration.rst` what chip
integration must provide, `handoff.rst` the hand-off views,
`design_review.rst` the review findings with the run that covers each, and
`releases.rst` what each release changed and its release check.
