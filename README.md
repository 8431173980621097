# Kisangani-DRU

DRU is the depth refinement and upsampling block of a multi-view display processor. It takes
64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the frame-buffer
fabric, splits each tile into 16 superpixels, fits a depth plane to each with an outlier refit,
and returns 16-bit depth at full resolution, blended across superpixel boundaries. It is one flat
ASAP7 block at 1,188 MHz with SRAM macros, memory BIST and scan, in two configurations of the
same RTL:

- `dru_4k120`, the 4K120 speed grade: 4 assignment lanes, 23 SRAM macros, 4K at 120 Hz.
  Release 1.1.
- `dru`: 3 lanes, 21 SRAM macros, 4K at 90 Hz. Release 1.0.

<img src="runs/dru_4k120_routed.png" alt="Routed layout of dru_4k120" width="300">

The picture shows the routed layout of the speed grade, turned so that the west edge, which faces
the fabric, is at the bottom. `make CONFIG=dru_4k120 picture` draws it from
`build/dru_4k120/route/dru_final.def`; `runs/dru_routed.png` is the 3-lane layout.

Both configurations are **signed off**, and `signoff/pending` is empty:

- `dru_4k120`, release 1.1: one `make CONFIG=dru_4k120 signoff RECORD=1` in a fresh clone of
  commit b0fdd38 with an empty `build/` ended with `SIGNOFF PASS dru_4k120: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record` (record *4K120 speed grade:
  release sign-off* in `runs/`).
- `dru`, release 1.0: one `make signoff` in a fresh clone of commit 9c6c75a ended with
  `SIGNOFF PASS dru: 28 passed; ...` (record *Release sign-off, rebuilt*). A repeat `make
  signoff` in a fresh clone of commit b0fdd38, which carries both configurations, ended with
  `SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`, the
  record check matching `runs/signoff.csv`, on a routed DEF byte for byte the
  release's.

## Targets and results

Each figure names its run. The runs are:

- **A**: release 1.0, one `make signoff RECORD=1` in a fresh clone of commit 9c6c75a with an
  empty `build/` (record *Release sign-off, rebuilt*, `runs/r09_release_signoff.rst`), and
  `make own-checks` in the same clone.
- **B**: release 1.1, one `make CONFIG=dru_4k120 signoff RECORD=1` in a fresh clone of commit
  b0fdd38 with an empty `build/` (record *4K120 speed grade: release sign-off*,
  `runs/r12_speed_grade_release_signoff.rst`), and `make CONFIG=dru_4k120 own-checks` in the same
  clone, on the same layout.
- **C**: one `make signoff` of `dru` in a second fresh clone of commit b0fdd38 (same record),
  whose record check matched all 18 recorded figures of run A.

| Target | Specification | `dru` (3 lanes) | `dru_4k120` (4 lanes) | Runs |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, every mode | no negative setup slack at 841.7 ps | +8.3 ps | +23.5 ps | A, B |
| Hold, every mode, SS, TT and FF | no negative slack | +8.1 ps (FF), +14.7 ps (TT), +23.1 ps (SS) | +8.1 ps (FF), +12.4 ps (TT), +20.5 ps (SS) | A, B |
| Timed modes | function, BIST, scan | func, bist, shift | func, bist, shift, capture | A, B |
| Tile rate, bench run `workload` | `tile_cycles * lanes` at most 19,200; at 4 lanes `tile_cycles` at most 4,800 | 5,608 x 3 = 16,824 | 4,384 x 4 = 17,536 | A, B |
| Frames of 4K a second at 1,188 MHz, 2,025 tiles a frame | 90 (`dru`), 120 (`dru_4k120`) | 104.6 | 133.8 | A, B |
| Center update | at most 40 cycles | 30 | 30 | A, B |
| Memory BIST, bench run `bist` | every macro within 12,000 cycles | 5,160 cycles, 21 macros | 5,160 cycles, 23 macros | A, B |
| Static IR drop | at most 3% per rail | VDD 1.39%, VSS 1.30% | VDD 1.22%, VSS 1.04% | A, B |
| Power, workload at 1,188 MHz, TT | reported | 173.8 mW (macros 137.4 mW) | 196.9 mW (macros 153.4 mW) | A, B |
| DRC, LVS, router rules | no marker | 0, clean, 0 | 0, clean, 0 | A, B |
| Die area | at most 69,000 um2 (`dru`), 74,000 um2 (`dru_4k120`) | 68,941 um2 (186.8 x 369.1 um) | 72,723 um2 (186.8 x 389.3 um) | A, B |
| Cells counted by sign-off (synthesized logic cells) | estimated at about 50,000 in the plan; at most 150,000 | 104,216 | 113,854 | A, B |
| Scan | 16 chains within 5% | 1,457 to 1,458 flops a chain | 1,585 to 1,586 flops a chain | own check `scan-sim`, A, B |
| Timing models against flat timing | reported | within 0.8 ps (setup), 0.0 ps (hold) | within 0.5 ps (setup), 0.0 ps (hold) | own check `check-views`, A, B |
| Four-state reset | no unknown output after the shortest reset | pass, 14,301 samples | pass, 12,818 samples | own check `xcheck`, A, B |
| SLVT share | at most 25% of cells | 3.91% of 119,238 | 4.34% of 133,248 | own check `layout-figures`, A, B |
| Utilization | reported | 53.01% at the start, 57.53% routed | 53.02% at the start, 58.03% routed | own check `layout-figures`, A, B |

Synthesis reports one cell more for each macro than sign-off counts, since sign-off counts logic
cells alone: the 104,237 and 113,877 cells of synthesis are 104,216 and 113,854 logic cells with
21 and 23 macros. The plan's first estimate was about 50,000 cells; the specification's section
Planned size gives the synthesized count by unit.

Clock trees of the two layouts, from `scripts/clock_report.tcl` with the routed parasitics. Each
mode gives the same tree, so one row stands for every mode at its corner:

| Clock | Corner | `dru`: insertion, mean (range) | `dru` skew | `dru_4k120`: insertion, mean (range) | `dru_4k120` skew |
|---|---|---|---|---|---|
| `clk` | SS | 271.7 ps (254.7 to 293.0) | 38.3 ps | 311.4 ps (297.9 to 328.9) | 31.1 ps |
| `clk` | FF | 169.1 ps (161.1 to 182.8) | 21.8 ps | 192.7 ps (182.0 to 207.6) | 25.6 ps |
| `ring_clk` | SS | 109.7 ps (109.1 to 110.3) | 1.2 ps | 111.7 ps (110.9 to 112.3) | 1.3 ps |
| `ring_clk` | FF | 69.3 ps (68.6 to 70.1) | 1.5 ps | 71.3 ps (70.2 to 71.9) | 1.7 ps |

The `dru` figures are of the layout of run A (its DEF is byte for byte that of
`r08_via_resistance_and_margins.rst`, whose layout run made the report), with 23,214 `clk` and 112
`ring_clk` registers. The `dru_4k120` figures were made in the clone of run B on its layout, with
25,267 and 112 registers, in each of the four modes.

## What is closed and what is open

Closed in release 1.1: the 4-lane configuration is built from the same main by one make variable
(`CONFIG=dru_4k120`), laid out in its own outline at 53.02% starting utilization, and signed off
in four modes, the scan capture mode among them, with hold met at every corner in each. BIST runs
on all 23 macros, and its fault run in AP3 reads `BIST_STATUS2` as 0x80 and sets `bist_fail`. CI runs both
configurations. The layout pictures draw the supply straps as thin lines, so the macros and
their names read. The records are `r10_speed_grade_synthesis.rst` to
`r12_speed_grade_release_signoff.rst` in `runs/`.

Nothing stands in `signoff/pending`. These remain open outside the sign-off, and the release notes
list them with the surviving mutants:

- The SRAM macros have only a typical timing view, so their timing, power and IR figures are
  estimates, in both configurations.
- `dru` times no capture mode, as released: its constraints and sign-off configuration are those
  of release 1.0. The entry into scan from function mode, capture and the exit from scan are
  simulated at zero delay by the own check `scan-test` in both configurations (see *DRU
  verification*, section Scan capture test), and sign-off does not run that check.
- The speed grade's placed timing missed by 51.5 ps, 6.1% of the period, before routing, against
  about 5% that the plan asks; the path is a lane's own carry chain, which met at 3 lanes and
  closes after the clock tree's repair (`r11_speed_grade_first_layout.rst`).
- The timing models give the three asynchronous inputs (`rst_n`, `ring_rst_n`, `bist_start`) a
  setup arc that a latency-free bound cannot express. The integration notes give the bound that
  the chip must apply instead.
- The committed abstracts route clean in a harness die, and the written constraints of
  `dru_4k120` read back within 1 ps of its sign-off in every mode and corner. Those of `dru` read
  its output checks at TT and FF 1.2 to 1.5 ps over sign-off's, because one SDC names one
  reference register for the three corners where sign-off picks one at each, and its `capture`
  mode has no sign-off figures to compare with (integration notes, section Hand-off views).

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
| `make eco`, `make CONFIG=dru_4k120 eco` | Clock tree, routing and the routed repair round |
| `make views`, `make CONFIG=dru_4k120 views` | GDS and the hand-off views (LEF, Liberty of each mode at SS and FF, netlists, SPEF, SDC), with their checks |
| `make own-checks`, `make CONFIG=dru_4k120 own-checks` | Scan shift, scan capture from function mode and back, four-state reset, assertions from a random start, the bad inputs of the label rotation, BIST return, accumulator write and BIST coupling tests, layout figures, the leakage of the decoupling cells, view checks (abstract, port budgets, flat timing) and the read-back of the hand-off views, each with its bad input |
| `make commit-views`, `make CONFIG=dru_4k120 commit-views` | The views, their checks, and a copy of the hand-off views into `views/dru/` or `views/dru_4k120/` |
| `make signoff`, `make CONFIG=dru_4k120 signoff` | Everything to the views, then the whole sign-off in one run (`RECORD=1` writes the configuration's rows of `runs/signoff.csv`) |
| `make equivalence-capture`, `make CONFIG=dru_4k120 equivalence-capture` | The final netlist against the synthesized one in the scan capture mode |
| `make decap-leakage`, `make CONFIG=dru_4k120 decap-leakage` | Leakage of the decoupling cells in the routed layout, from the kit's transistor netlists at TT and SS (`DECAP_DEF=FILE` reads another layout, `test-decap-leakage` gives it bad inputs) |
| `make crossing-patterns`, `make CONFIG=dru_4k120 crossing-patterns` | After a whole sign-off run: every instance pattern of the configuration's crossing entries against the crossings that the run found (`test-crossing-patterns` gives it a bad input) |

`make ci` regenerates the test cases and runs the model checks and the bad inputs of the decoupling cell leakage check, and for both configurations the
bench through `signoff` (at `FIGURE lanes 3` and `FIGURE lanes 4`), the flow through scan
stitching and the spare cells with its floorplan checks and equivalence, a short scan capture
test on the stitched netlist beside the bench, and the early sign-off run on the stitched layout.
Coverage and mutants run on `dru` alone. Independent steps run side by side within 14 threads
(`CI_CORES`), and each step writes its log to `build/ci/`. The run takes about 15 minutes. It ends
with every step's result and time and a count of passed and failed steps, and it
exits non-zero if any step failed.

Run one whole sign-off at a time, since it takes most of the machine's memory at four jobs.
`build/` is a plain folder or a link to a cache folder. Every result in it is rebuilt from the committed files.

## Documents

The documents in `doc/` are *DRU specification* (pipeline, arithmetic, budgets, planned size,
the 4K120 speed grade, floorplan, power grid, BIST map), *DRU interface* (ports, word formats,
register ring, resets), *DRU integration notes* (configurations, views, pin order, modes, BIST
read-out, scan chains), *DRU pin order*, *DRU verification*, *DRU design review* and *DRU
release notes*, which give the table of releases. Run records are in `runs/`, with the run
table.
