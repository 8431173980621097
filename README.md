# Kisangani-DRU

DRU is the depth refinement and upsampling block of a multi-view display processor. It takes
64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the frame-buffer
fabric, splits each tile into 16 superpixels, fits a depth plane to each with an outlier refit,
and returns 16-bit depth at full resolution, blended across superpixel boundaries. It is one flat
ASAP7 block at 1,188 MHz with SRAM macros, memory BIST and scan, in two configurations of the
same RTL:

- `dru_4k120`, the 4K120 speed grade: 4 assignment lanes, 23 SRAM macros, 4K at 120 Hz.
- `dru`: 3 lanes, 21 SRAM macros, 4K at 90 Hz.

Release 1.4 lays both configurations out again from synthesis. Their RTL now builds the
read-only register `REVISION` at ring address 0x0A (lane count and layout revision 2: 0x23 in
`dru`, 0x24 in `dru_4k120`), which release 1.3 had added to the release 1.2 layouts by a
metal-only ECO, and it mends two faults of the settings path: a tile takes the settings that
were pending when the color port accepted its word 0, also while it waits at the port, and an
apply raised while `rst_n` is low is copied when the clk side leaves reset, before busy falls.
The bench has a test of each fault, which fails on the RTL before its repair. `make signoff` runs
the sign-off command and then the own checks on the same layout, and the floorplan check holds
the starting utilization to 53% again.

<img src="runs/dru_4k120_routed.png" alt="Routed layout of dru_4k120" width="300">

The picture shows the routed release 1.4 layout of the speed grade, turned so that the west
edge, which faces the fabric, is at the bottom. `make CONFIG=dru_4k120 picture` draws it from
`build/dru_4k120/route/dru_final.def`; `runs/dru_routed.png` is the 3-lane layout.

Both configurations were built from one empty `build/` and signed off by one `make signoff
RECORD=1` each, which ran the sign-off command and then the own checks on the same layout (record
*Release 1.4: settings repairs and new layouts of both configurations*,
`runs/r17_release_1_4.rst`):

- `dru`, at commit 8a1049c: `SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna,
  levels, faults, record`, with `rebuilt` passing on the 22 committed views, and every own check
  passing and every bad input failing as it must.
- `dru_4k120`, at commit dd535fa, which adds only documents, pictures and spare maps to 8a1049c:
  `SIGNOFF PASS dru_4k120: 29 passed; not applicable: frozen, antenna, levels, faults, record`,
  with `rebuilt` passing on its 22 committed views, and every own check passing and every bad
  input failing as it must. Its own checks had run once before its sign-off on the same build,
  and make ran again after it those whose inputs had changed, the constraint read-back among
  them.

`signoff/pending` is empty. Releases 1.0 to 1.3 stay reproducible from their commits, as the
release notes say. The make files of the release 1.3 metal-only ECO (`dru_eco1`,
`dru_4k120_eco1`) are kept in `eco/` and run at commit bad1c21; the build and CI of main no longer
run them.

## Targets and results

Each figure names its run. The runs are:

- **R**: release 1.4, the whole `make signoff RECORD=1` of each configuration above: the sign-off
  command, then the own checks, floorplan checks and crossing patterns on the same layout (record
  *Release 1.4: settings repairs and new layouts of both configurations*).
- **L**: the layout runs of release 1.4 in the same `build/` (same record, section Layouts).
- **A**: release 1.2, for comparison (`runs/r15_release_1_2_resignoff.rst`), whose layouts the
  release 1.3 ECO kept.

| Target | Specification | `dru` (3 lanes) | `dru_4k120` (4 lanes) | Runs |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, every mode | no negative setup slack at 841.7 ps | +39.3 ps (release 1.2: +46.6) | +31.7 ps (release 1.2: +28.9) | R, A |
| Hold, every mode, SS, TT and FF | no negative slack | +8.2 ps (FF), +13.9 ps (TT), +18.4 ps (SS) | +7.2 ps (FF; 8.0 ps between registers), +12.6 ps (TT), +20.9 ps (SS) | R |
| Timed modes | function, BIST, scan | func, bist, shift, capture | func, bist, shift, capture | R |
| Tile rate, bench run `workload` | `tile_cycles * lanes` at most 19,200; at 4 lanes `tile_cycles` at most 4,800 | 5,608 x 3 = 16,824 | 4,384 x 4 = 17,536 | R |
| Frames of 4K a second at 1,188 MHz, 2,025 tiles a frame | 90 (`dru`), 120 (`dru_4k120`) | 104.6 | 133.8 | R |
| Center update | at most 40 cycles | 30 | 30 | R |
| Memory BIST, bench run `bist` | every macro within 12,000 cycles | 5,160 cycles, 21 macros | 5,160 cycles, 23 macros | R |
| Static IR drop | at most 3% per rail | VDD 1.34%, VSS 1.59% | VDD 1.91%, VSS 1.60% | R |
| Power, workload at 1,188 MHz, TT | reported | 173.4 mW (macros 137.3 mW) | 198.2 mW (macros 153.4 mW) | R |
| Decoupling cells' leakage, TT (not in the power above) | reported | 1.07 uW in 98,892 cells | 1.08 uW in 104,903 cells | own check `decap-leakage`, R |
| DRC, LVS, router rules | no marker | 0, clean, 0 | 0, clean, 0 | R |
| Die area | at most 69,000 um2 (`dru`), 74,000 um2 (`dru_4k120`) | 68,941 um2 (186.8 x 369.1 um) | 72,723 um2 (186.8 x 389.3 um) | R |
| Cells counted by sign-off (synthesized logic cells) | estimated at about 50,000 in the plan; at most 150,000 | 102,913 | 115,392 | R |
| Scan | 16 chains within 5% | 1,465 to 1,466 flops a chain | 1,593 to 1,594 flops a chain | own check `scan-sim`, R |
| Scan capture, 32 patterns on the final netlist | every captured bit as the netlist before scan; at most 0.5% masked | 750,272 bits, 0 wrong, 11 masked (0.0015%) | 815,840 bits, 0 wrong, 28 masked (0.0034%) | own check `scan-test`, R |
| Spare cells | about 1% of the logic cells | 963 in 107 clusters (0.94%) | 1,053 in 117 clusters (0.91%) | own check `layout-figures`, R |
| Committed views | equal to the views just built | 22 of 22 | 22 of 22 | sign-off `rebuilt`, R |
| Abstract in a routed harness | 0 DRC markers, 0 opens | 0, 0 | 0, 0 | own check `readback-lef`, R |
| Constraints read back, worst setup and hold of each mode and corner | within 1 ps of sign-off | 48 of 48 figures within 1 ps, at most 0.041 ps apart, the output ports included | 48 of 48 figures within 1 ps, at most 0.039 ps apart | own check `readback-sdc`, R |
| Timing models against flat timing | reported | within 0.7 ps (setup), 0.0 ps (hold) | within 0.6 ps (setup), 0.0 ps (hold) | own check `check-views`, R |
| Four-state reset | no unknown output after the shortest reset | pass, 14,301 samples | pass, 12,818 samples | own check `xcheck`, R |
| SLVT share | at most 25% of cells | 5.32% of 116,137 | 4.45% of 130,791 | own check `layout-figures`, R |
| Starting utilization | 53% | 52.94% | 53.22% | own check `check-floorplan`, R |
| Utilization after routing | reported | 57.20% | 57.96% | own check `layout-figures`, R |
| Hold buffers of the clock tree stage | reported | 2,223 (release 1.2: 1,594) | 3,286 (release 1.2: 2,371) | L, A |
| Placed setup, before the clock tree | within about 5% of the period | +22.5 ps (release 1.2: +37.4) | +17.6 ps (release 1.2: +20.0) | L, A |
| Mutants caught, all and control logic | at least 85% of 30 and 70% of 20 | 27 of 30, 20 of 20 | 27 of 30 (one more proved equivalent), 20 of 20 | R |

Synthesis reports one cell more for each macro than sign-off counts, since sign-off counts logic
cells alone: the 102,934 and 115,415 cells of synthesis are 102,913 and 115,392 logic cells
with 21 and 23 macros. The plan's first estimate was about 50,000 cells; the specification's
section Planned size gives the synthesized count by unit.

Clock trees of the release 1.4 layouts, as sign-off's `clocks` and `slack` checks give them in
run R: the mean arrival of each clock at its registers in function mode at each corner, and the
figures `clock_skew_ns`, `port_skew_ns` (the spread about the mean of the registers on port
paths) and `clock_slew_ps` (at most 60 ps at TT). `ring_clk` is delayed at its
root to the `clk` tree's arrival, so that shift and capture need no hold buffers between the two
clocks.

| Figure | `dru` | `dru_4k120` |
|---|---|---|
| `clk` mean arrival, SS, TT, FF | 267.6, 202.9, 167.2 ps | 313.5, 236.7, 193.6 ps |
| `ring_clk` mean arrival, SS, TT, FF | 281.8, 213.0, 172.3 ps | 320.3, 239.3, 191.5 ps |
| `clock_skew_ns`, `port_skew_ns`, `clock_slew_ps` | 45.6 ps, 18.3 ps, 41.9 ps | 43.6 ps, 19.9 ps, 41.9 ps |

The power figure comes from Liberty views, and the kit's decoupling cells have none, so their
leakage is measured apart from the kit's transistor netlists (`make decap-leakage`). The SRAM
macros have only a typical timing view, so every timing, power and IR figure that rests on them
is an estimate.

## What is closed and what is open

Closed in release 1.4: the two settings faults are mended in both configurations, and the bench
tests `apply_waiting` and `apply_in_reset` run in sign-off's bench and gate-level checks, each
failing on a copy of the RTL with its fault (`make test-apply-waiting`, `make
test-apply-in-reset`). The ring reset tests drive ring bytes from the first `ring_clk` edge after
each release, check that the node drops the bytes of the two edges that its synchronizer holds,
and read a register in a frame from the third. The floorplan check fails a starting utilization
outside 53% within half a point, and `make signoff` fails when any own check fails on the signed
off layout. `REVISION` is in the RTL, so the layouts need no ECO.

The layouts keep the die, the pins and the pin order of release 1.2, and every figure of the
table above meets its target in both configurations. The setup slack is 7.3 ps lower in `dru`
than in release 1.2 and the hold buffers of the tree stage are more; the record gives the layout
figures stage by stage.

These remain open, and the release notes list them:

- The speed grade's hold at FF is 7.2 ps on the input `scan_in[13]` and 7.5 ps on
  `color_data[77]`, under the 8 ps that the routed repair aims at and that the specification
  keeps for flat timing in the chip; its paths between registers keep 8.0 ps. The flow read both
  port paths at 8.1 ps or more, and the difference from sign-off was not traced path by path
  (record, section Sign-off of `dru_4k120`).
- The SRAM macros have only a typical timing view, so their timing, power and IR figures are
  estimates, in both configurations.
- Three mutants survive in each configuration, which nothing at the ports or in the macro models
  can show (*DRU verification*, section Coverage and mutants).
- The capture equivalence run refuses its first bad input (two output drivers swapped) only by
  ending without an answer after its 600 s, not with a counterexample. A second bad input, the
  port buffer of `out_valid` made an inverter, is refused with a counterexample in about two
  minutes (*DRU verification*, section Scan capture test).
- The timing models give the three asynchronous inputs (`rst_n`, `ring_rst_n`, `bist_start`) a
  setup arc that a latency-free bound cannot express. The integration notes give the bound that
  the chip must apply instead.
- Sign-off's DRC finds 11 markers of one rule (`GATE.S.1`) at one place (x 140.0 um, y 92.3 to
  92.6 um) in the sampled windows of `dru`, a rule that it counts among those that stock blocks
  break and does not judge. The sampled windows of `dru_4k120` hold none. `make drc-probe` was not run on the release 1.4 layouts;
  on the release 1.2 layout it showed that such markers stay with the decoupling cells swapped
  for filler and go when an LVT cell or its RVT neighbour (a tap cell, a half-site filler) is
  taken out. Their cause in the cells' poly was not traced.
- The clock tree stage's hold repair took about 40% more buffers than in release 1.2, most of
  them into macro pins; the cause was not traced.

## Using the repository

You need the installed synthesis, layout, simulation and equivalence tools (their versions and
the step that each runs are in `tools/README.rst`), the ASAP7 platform under `$FLOW_HOME`,
OpenROAD, Verilator, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off.

The make variable `CONFIG` selects the configuration: `dru` (the default) or `dru_4k120`. Each
builds in its own folder, `build/` and `build/dru_4k120/`.

| Command | Result |
|---|---|
| `make ci` | The test command, for both configurations |
| `make place`, `make CONFIG=dru_4k120 place` | Synthesis, floorplan, grid, scan, spare cells and placement |
| `make eco`, `make CONFIG=dru_4k120 eco` | Clock tree, routing and the two routed repair rounds |
| `make views`, `make CONFIG=dru_4k120 views` | GDS and the hand-off views (LEF, Liberty of each mode at SS and FF, netlists, SPEF, SDC of each mode at SS, TT and FF), with their checks; `-j 4` runs the twelve constraint sessions side by side |
| `make signoff`, `make CONFIG=dru_4k120 signoff` | Everything to the views, the whole sign-off in one run (`RECORD=1` writes the configuration's rows of `runs/signoff.csv`), and then on the same layout `own-checks`, `check-floorplan`, `test-floorplan-check`, `crossing-patterns` and `test-crossing-patterns`; fails if the sign-off or any of them fails |
| `make own-checks`, `make CONFIG=dru_4k120 own-checks` | Scan shift, scan capture from function mode and back, four-state reset, assertions from a random start, the bad inputs of the label rotation, BIST return, accumulator write, settings and BIST coupling tests, layout figures, the leakage of the decoupling cells, view checks (abstract, port budgets, flat timing) and the read-back of the hand-off views, each with its bad input |
| `make commit-views`, `make CONFIG=dru_4k120 commit-views` | The views, their checks, and a copy of the hand-off views into `views/dru/` or `views/dru_4k120/` |
| `make equivalence-capture`, `make CONFIG=dru_4k120 equivalence-capture` | The final netlist against the synthesized one in the scan capture mode |
| `make test-apply-waiting`, `make test-apply-in-reset` | The bench's settings tests on a copy of the RTL with each fault restored, which must fail |
| `make decap-leakage`, `make CONFIG=dru_4k120 decap-leakage` | Leakage of the decoupling cells in the routed layout, from the kit's transistor netlists at TT and SS (`DECAP_DEF=FILE` reads another layout, `test-decap-leakage` gives it bad inputs) |
| `make drc-probe` | Reruns one rule of the kit's DRC deck on a clip around each listed marker (`PROBE_RULE`, `PROBE_SITES`), with the decoupling cells swapped for filler and without each touching cell in turn (`test-drc-probe` gives it a site without a marker) |
| `make spare-map`, `make spare-clock-cost` | The spare map of the configuration from its layout figures, and the clock buffers and clock power of the spare flops |
| `make crossing-patterns`, `make CONFIG=dru_4k120 crossing-patterns` | After a whole sign-off run: every instance pattern of the configuration's crossing entries against the crossings that the run found (`test-crossing-patterns` gives it a bad input) |

`make ci` regenerates the test cases and runs the model checks and the bad inputs of the decoupling
cell leakage check, and for both configurations the bench through `signoff` (at `FIGURE lanes 3`
and `FIGURE lanes 4`), the flow through scan stitching and the spare cells with its floorplan
checks and equivalence, a short scan capture test on the stitched netlist, and the early sign-off
run on the stitched layout. Coverage and mutants run on `dru` alone. Steps take their cores from a
shared pool of 14 (`CI_CORES`) and start as soon as their cores are free. Each step writes its log
to `build/ci/`. At commit d2b3289, whose CI inputs are those of the release commit, it passed its 13 steps in
1,059 s at 14 cores on an otherwise idle machine, and at commit 8a1049c in 2,005 s at 6 cores
beside the layout runs. It ends with every step's result and time and a count of passed and failed
steps, and it exits non-zero if any step failed.

Run one whole sign-off at a time, since it takes most of the machine's memory at four jobs.
`build/` is a plain folder or a link to a cache folder. Every result in it is rebuilt from the
committed files.

## Documents

The documents in `doc/` are *DRU specification* (pipeline, arithmetic, budgets, planned size,
the 4K120 speed grade, floorplan, power grid, BIST map), *DRU interface* (ports, word formats,
register ring, resets), *DRU integration notes* (configurations, views, pin order, modes, BIST
read-out, scan chains), *DRU pin order*, *DRU verification*, *DRU design review* and *DRU
release notes*, which give the table of releases. Run records are in `runs/`, with the run
table.
