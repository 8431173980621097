# Kisangani-DRU

DRU is the depth refinement and upsampling block of a multi-view display processor. It takes
64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the frame-buffer
fabric, splits each tile into 16 superpixels, fits a depth plane to each with an outlier refit,
and returns 16-bit depth at full resolution, blended across superpixel boundaries. It is one flat
ASAP7 block at 1,188 MHz with SRAM macros, memory BIST and scan, in two configurations of the
same RTL:

- `dru_4k120`, the 4K120 speed grade: 4 assignment lanes, 23 SRAM macros, 4K at 120 Hz.
- `dru`: 3 lanes, 21 SRAM macros, 4K at 90 Hz.

Release 1.3 adds the read-only register `REVISION` at ring address 0x0A (lane count and metal
revision: 0x13 in `dru`, 0x14 in `dru_4k120`) as a metal-only ECO on both release 1.2 layouts, in
the configurations `dru_eco1` and `dru_4k120_eco1`. Every cell, the grid layers, the pins and the
clock trees stay as released. Release 1.2 carries both base configurations, with scan capture
timed and simulated in both, spare and decoupling cells in both layouts, and the hand-off views
committed under `views/`.

<img src="runs/dru_4k120_routed.png" alt="Routed layout of dru_4k120" width="300">

The picture shows the routed layout of the speed grade, turned so that the west edge, which faces
the fabric, is at the bottom. `make CONFIG=dru_4k120 picture` draws it from
`build/dru_4k120/route/dru_final.def`; `runs/dru_routed.png` is the 3-lane layout.

Both ECO configurations of release 1.3 were signed off from a clean ECO build folder, each on the
release 1.2 layout of its base, which make checks against the release record's hash (record
*Release 1.3: the REVISION register as a metal-only ECO*, `runs/r16_release_1_3_eco.rst`):

- `dru_eco1`: one `make CONFIG=dru_eco1 signoff RECORD=1` at commit 0bd4bfe ended with `SIGNOFF
  PASS dru_eco1: 30 passed; not applicable: antenna, levels, faults, record`, with `frozen` (10
  items, no change) and `rebuilt` (22 views) passing, and the ECO's goals met: no cell added,
  removed, resized or moved, and 26 nets rerouted against the goal of 26.
- `dru_4k120_eco1`: one `make CONFIG=dru_4k120_eco1 signoff RECORD=1` at commit 05ffa94 ended with `SIGNOFF
  PASS dru_4k120_eco1: 30 passed; not applicable: antenna, levels, faults, record`, with `frozen`
  (10 items, no change) and `rebuilt` (22 views) passing, and the ECO's goals met: no cell added,
  removed, resized or moved, and 25 nets rerouted against the goal of 25.

Both base configurations stay as released in 1.2: their routed DEFs and netlists are byte for
byte the release record's, in the build above and in a fresh clone.

Both configurations of release 1.2 were built from one fresh clone of commit 8050442 with an empty
`build/` (record *Release 1.2: sign-off with constraints a corner*,
`runs/r15_release_1_2_resignoff.rst`):

- `dru`: one `make signoff RECORD=1` ended with `SIGNOFF PASS dru: 29 passed; not applicable: frozen, antenna, levels, faults, record`, with `rebuilt` passing on the 22
  committed views.
- `dru_4k120`: one `make CONFIG=dru_4k120 signoff RECORD=1` ended with `SIGNOFF PASS dru_4k120: 29
  passed; not applicable: frozen, antenna, levels, faults, record`, with `rebuilt` passing on its 22
  committed views.

The layouts are those of the first release 1.2 sign-off, from commit f5d1f84 (record *Release 1.2:
sign-off of both configurations*, `runs/r14_release_1_2_signoff.rst`): the routed DEFs and netlists
are the same byte for byte. Commit 8050442 writes the hand-off constraints one file a mode and
corner, so that they read back within 1 ps of sign-off at the outputs too.

`signoff/pending` holds one row, the clip DRC of `dru_eco1` (see below). Releases 1.0 (commit
9c6c75a) and 1.1 (commit b0fdd38) stay reproducible from their commits, as the release notes say.

## Targets and results

Each figure names its run. The runs are:

- **R**: release 1.2, the two whole sign-off runs above in one fresh clone of commit 8050442 and
  the hand-off checks in the same clone (record *Release 1.2: sign-off with constraints a corner*),
  and `make own-checks` and `make CONFIG=dru_4k120 own-checks` on the same layouts, whose routed
  DEFs are byte for byte those of both release clones (record *Release 1.2: sign-off of both
  configurations*, clone of commit f5d1f84).
- **L**: the layout runs of release 1.2 (record *Release 1.2: layouts with capture, spare cells and
  fewer hold buffers*, `runs/r13_release_1_2_layouts.rst`).
- **A** and **B**: releases 1.0 and 1.1, for comparison (`runs/r09_release_signoff.rst`,
  `runs/r12_speed_grade_release_signoff.rst`).

| Target | Specification | `dru` (3 lanes) | `dru_4k120` (4 lanes) | Runs |
|---|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, every mode | no negative setup slack at 841.7 ps | +46.6 ps (release 1.0: +8.3) | +28.9 ps (release 1.1: +23.5) | R |
| Hold, every mode, SS, TT and FF | no negative slack | +8.1 ps (FF), +14.4 ps (TT), +20.9 ps (SS) | +8.1 ps (FF), +14.3 ps (TT), +22.1 ps (SS) | R |
| Timed modes | function, BIST, scan | func, bist, shift, capture | func, bist, shift, capture | R |
| Tile rate, bench run `workload` | `tile_cycles * lanes` at most 19,200; at 4 lanes `tile_cycles` at most 4,800 | 5,608 x 3 = 16,824 | 4,384 x 4 = 17,536 | R |
| Frames of 4K a second at 1,188 MHz, 2,025 tiles a frame | 90 (`dru`), 120 (`dru_4k120`) | 104.6 | 133.8 | R |
| Center update | at most 40 cycles | 30 | 30 | R |
| Memory BIST, bench run `bist` | every macro within 12,000 cycles | 5,160 cycles, 21 macros | 5,160 cycles, 23 macros | R |
| Static IR drop | at most 3% per rail | VDD 1.19%, VSS 1.06% | VDD 1.22%, VSS 1.04% | R |
| Power, workload at 1,188 MHz, TT | reported | 173.1 mW (macros 137.4 mW) | 196.5 mW (macros 153.5 mW) | R |
| Decoupling cells' leakage, TT (not in the power above) | reported | 1.06 uW in 98,504 cells | 1.10 uW in 106,735 cells | own check `decap-leakage`, R |
| DRC, LVS, router rules | no marker | 0, clean, 0 | 0, clean, 0 | R |
| Die area | at most 69,000 um2 (`dru`), 74,000 um2 (`dru_4k120`) | 68,941 um2 (186.8 x 369.1 um) | 72,723 um2 (186.8 x 389.3 um) | R |
| Cells counted by sign-off (synthesized logic cells) | estimated at about 50,000 in the plan; at most 150,000 | 104,216 | 113,854 | R |
| Scan | 16 chains within 5% | 1,457 to 1,458 flops a chain | 1,585 to 1,586 flops a chain | own check `scan-sim`, R |
| Scan capture, 32 patterns on the final netlist | every captured bit as the netlist before scan; at most 0.5% masked | 746,112 bits, 0 wrong, 439 masked (0.06%) | 811,808 bits, 0 wrong, 152 masked (0.02%) | own check `scan-test`, R |
| Spare cells | about 1% of the logic cells | 1,107 in 123 clusters (1.06%) | 1,062 in 118 clusters (0.93%) | own check `layout-figures`, R |
| Committed views | equal to the views just built | 22 of 22 | 22 of 22 | sign-off `rebuilt`, R |
| Abstract in a routed harness | 0 DRC markers, 0 opens | 0, 0 | 0, 0 | own check `readback-lef`, R |
| Constraints read back, worst setup and hold of each mode and corner | within 1 ps of sign-off | within 0.041 ps, port checks included (one SDC a mode: 1.82 ps off at the ports) | within 0.043 ps, port checks included | own check `readback-sdc`, R |
| Timing models against flat timing | reported | within 0.5 ps (setup), 0.0 ps (hold) | within 0.7 ps (setup), 0.0 ps (hold) | own check `check-views`, R |
| Four-state reset | no unknown output after the shortest reset | pass, 14,301 samples | pass, 12,818 samples | own check `xcheck`, R |
| SLVT share | at most 25% of cells | 5.50% of 116,871 | 4.45% of 128,106 | own check `layout-figures`, R |
| Utilization | reported | 53.0% at the start, 57.15% routed | 53.0% at the start, 57.43% routed | own check `layout-figures`, R |
| Hold buffers of the clock tree stage | reported | 1,594 (release 1.0: 5,733) | 2,371 (release 1.1: 8,127) | L |
| Placed setup, before the clock tree | within about 5% of the period | +37.4 ps | +20.0 ps (release 1.1: -51.5) | L |
| Mutants caught, all and control logic | at least 85% of 30 and 70% of 20 | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | R |

### Release 1.3, the metal-only ECO

Run **E** is the sign-off of each ECO configuration and its own checks on the same layout (record
*Release 1.3: the REVISION register as a metal-only ECO*). Every other target of the table above
keeps its release 1.2 figure in the ECO layouts, which the ECO sign-off runs measured again.

| Target | Goal | `dru_eco1` | `dru_4k120_eco1` | Runs |
|---|---|---|---|---|
| `REVISION` at 0x0A | lane count and metal revision 1 | 0x13 | 0x14 | own checks `eco-bench`, `test-eco-bench`, E |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen` and `goals`, E |
| Nets rerouted | the touched nets plus those the router moved | 26 of 26 | 25 of 25 | sign-off `goals`, E |
| Base layers, placement, pins, pin order, outline, clock tree, V7 to M9 | unchanged | 0 changes | 0 changes | sign-off `frozen`, E |
| Spares used, left in the ring region | about ten gates | 10, 26 of 36 left | 9, 45 of 54 left | own check `layout-figures`, E |
| Setup and hold of every mode at SS, TT and FF | within 0.5 ps of the base; hold at FF at least 8 ps | worst change -0.1 ps; hold at FF 8.1 ps | worst change -0.2 ps; hold at FF 8.1 ps | own check `eco-timing`, E |
| Equivalence with the base, `REVISION` read held off | equivalent | equivalent | equivalent | own check `equivalence-held`, E |
| DRC of every window that a touched net crosses, all rules | no marker added | 2 added (M4.S.5, a stock rule), 2 moved (V5.M6.AUX.2); miss | none added, 15 windows | own check `clip-drc`, E |
| Sign-off | `SIGNOFF PASS` | 30 passed | 30 passed | E |

Synthesis reports one cell more for each macro than sign-off counts, since sign-off counts logic
cells alone: the 104,237 and 113,877 cells of synthesis are 104,216 and 113,854 logic cells with
21 and 23 macros. The plan's first estimate was about 50,000 cells; the specification's section
Planned size gives the synthesized count by unit.

Clock trees of the release 1.2 layouts, from `scripts/clock_report.tcl` with the routed
parasitics (`make build/route/clock.txt`). Each mode gives the same tree, so one row stands for
every mode at its corner. The `clk` registers include the 123 and 118 spare flops. `ring_clk` is
delayed at its root to the `clk` tree's arrival, so that shift and capture need no hold buffers
between the two clocks:

| Clock | Corner | `dru`: insertion, mean (range) | `dru` skew | `dru_4k120`: insertion, mean (range) | `dru_4k120` skew |
|---|---|---|---|---|---|
| `clk` | SS | 271.9 ps (250.8 to 288.2) | 37.4 ps | 288.3 ps (276.4 to 316.7) | 40.3 ps |
| `clk` | FF | 169.7 ps (155.9 to 180.1) | 24.2 ps | 178.5 ps (168.3 to 193.4) | 25.1 ps |
| `ring_clk` | SS | 299.4 ps (299.0 to 300.0) | 1.0 ps | 302.3 ps (301.5 to 302.8) | 1.3 ps |
| `ring_clk` | FF | 180.6 ps (180.1 to 181.4) | 1.2 ps | 183.6 ps (182.6 to 184.2) | 1.6 ps |

The `clk` trees hold 23,337 and 25,385 registers, and the `ring_clk` trees 112 each.

The power figure comes from Liberty views, and the kit's decoupling cells have none, so their
leakage is measured apart from the kit's transistor netlists (`make decap-leakage`). The SRAM
macros have only a typical timing view, so every timing, power and IR figure that rests on them
is an estimate.

## What is closed and what is open

Closed in release 1.2: `dru` times scan capture, and hold is met at SS, TT and FF in all four modes
of both configurations. The entry into scan from function mode with a tile in flight, 32 captures
and the exit from scan are simulated on the final netlists, every captured bit against the
netlist before scan, and an equivalence run proves the capture logic. Both layouts carry spare
cells and decoupling cells. The speed grade's placed timing is within the plan's 5%. The hold
buffers of the tree stage fell by about 70%, because the chains keep the flops of one clock gate
together and `ring_clk` is delayed to the `clk` tree's arrival. The hand-off views are committed
under `views/` and proved equal to the built ones by sign-off, the abstracts route clean in a
harness, the constraints of each mode and corner read back within 1 ps of sign-off in every figure,
and two more mutants are caught. The records are `r13_release_1_2_layouts.rst`,
`r14_release_1_2_signoff.rst` and `r15_release_1_2_resignoff.rst` in `runs/`.

Closed in release 1.3: the block reports its lane count and metal revision in `REVISION`, as a
metal-only ECO of each release 1.2 layout with frozen base layers, signed off in both ECO
configurations. The ECO's nets were routed with every other net held, so the router moved none.
The GDS and the parasitics are written without dates, so two builds of a layout are equal byte for
byte and the release record's hashes can be reproduced. CI, with the patched benches of both ECOs
added, passed its 15 steps in 920 s at its 14 cores on an otherwise idle machine (commit d646f88),
within its 20 minutes. The four-lane early run after its placement sets the time (65 s and 853 s).

These remain open, and the release notes list them:

- The clip DRC of `dru_eco1` finds 2 markers of `M4.S.5` that the ECO adds in one window, where a
  new M4 wire runs beside a neighbour's on the adjacent track for under 44 nm, and 2 markers of
  `V5.M6.AUX.2` whose boxes it changes. Sign-off counts both rules among those that stock blocks
  break and does not judge them, so its `drc` passes. The router does not know the rule. It stands
  in `signoff/pending`. The ECO of `dru_4k120_eco1` adds no marker.
- The prescan equivalence of an ECO refuses its bad input (address 0x09 decoded) only by ending
  without an answer after its 600 s.
- The base configurations' whole sign-off was not run again in release 1.3; their layouts are
  byte for byte those of release 1.2.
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
- Sign-off's DRC finds 22 markers of one rule (`GATE.S.1`) at two places in the sampled windows of
  `dru`, a rule that it counts among those that stock blocks break and does not judge. `make
  drc-probe` reruns the kit's rule around each place: the markers stay with every decoupling cell
  there swapped for plain filler, and go when the LVT cell at the place (`ICGx8DC`, `OA332x1`) or
  its RVT neighbour (a tap cell, a half-site filler) is taken out. They were first put down to the
  decoupling cells; the probe shows otherwise. Their cause in the cells' poly was not traced
  further.

## Using the repository

You need the installed synthesis, layout, simulation and equivalence tools (their versions and
the step that each runs are in `tools/README.rst`), the ASAP7 platform under `$FLOW_HOME`,
OpenROAD, Verilator, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off.

The make variable `CONFIG` selects the configuration: `dru` (the default), `dru_4k120`, or the
ECO configurations `dru_eco1` and `dru_4k120_eco1`. Each builds in its own folder, `build/`,
`build/dru_4k120/`, `build/dru_eco1/` and `build/dru_4k120_eco1/`. An ECO configuration takes its
base layout from the base's folder, and makes it there if it is missing.

| Command | Result |
|---|---|
| `make ci` | The test command, for both configurations |
| `make place`, `make CONFIG=dru_4k120 place` | Synthesis, floorplan, grid, scan, spare cells and placement |
| `make eco`, `make CONFIG=dru_4k120 eco` | Clock tree, routing and the routed repair round |
| `make views`, `make CONFIG=dru_4k120 views` | GDS and the hand-off views (LEF, Liberty of each mode at SS and FF, netlists, SPEF, SDC of each mode at SS, TT and FF), with their checks; `-j 4` runs the twelve constraint sessions side by side |
| `make own-checks`, `make CONFIG=dru_4k120 own-checks` | Scan shift, scan capture from function mode and back, four-state reset, assertions from a random start, the bad inputs of the label rotation, BIST return, accumulator write and BIST coupling tests, layout figures, the leakage of the decoupling cells, view checks (abstract, port budgets, flat timing) and the read-back of the hand-off views, each with its bad input |
| `make commit-views`, `make CONFIG=dru_4k120 commit-views` | The views, their checks, and a copy of the hand-off views into `views/dru/` or `views/dru_4k120/` |
| `make signoff`, `make CONFIG=dru_4k120 signoff` | Everything to the views, then the whole sign-off in one run (`RECORD=1` writes the configuration's rows of `runs/signoff.csv`) |
| `make equivalence-capture`, `make CONFIG=dru_4k120 equivalence-capture` | The final netlist against the synthesized one in the scan capture mode |
| `make decap-leakage`, `make CONFIG=dru_4k120 decap-leakage` | Leakage of the decoupling cells in the routed layout, from the kit's transistor netlists at TT and SS (`DECAP_DEF=FILE` reads another layout, `test-decap-leakage` gives it bad inputs) |
| `make drc-probe` | Reruns one rule of the kit's DRC deck on a clip around each listed marker (`PROBE_RULE`, `PROBE_SITES`), with the decoupling cells swapped for filler and without each touching cell in turn (`test-drc-probe` gives it a site without a marker) |
| `make CONFIG=dru_eco1 eco`, `make CONFIG=dru_4k120_eco1 eco` | The patched copy (`eco/revision.patch`), its synthesis, the ECO plan, the edit of the base layout with spare cells and the route of the touched nets |
| `make CONFIG=dru_eco1 signoff`, `make CONFIG=dru_4k120_eco1 signoff` | The ECO, its views and its whole sign-off; `make signoff` and `make CONFIG=dru_4k120 signoff` run their ECO's after their own |
| `make CONFIG=dru_eco1 eco-checks`, `make CONFIG=dru_4k120_eco1 eco-checks` | After the ECO's sign-off: `own-checks` on the ECO layout, the patched bench on the ECO and base netlists, equivalence with the base with `REVISION` held off, the clip DRC and the timing against the base, each with its bad input |
| `make spare-clock-cost`, `make CONFIG=dru_4k120 spare-clock-cost` | Clock buffers and clock power of the spare flops |
| `make crossing-patterns`, `make CONFIG=dru_4k120 crossing-patterns` | After a whole sign-off run: every instance pattern of the configuration's crossing entries against the crossings that the run found (`test-crossing-patterns` gives it a bad input) |

`make ci` regenerates the test cases and runs the model checks and the bad inputs of the decoupling
cell leakage check, and for both configurations the bench through `signoff` (at `FIGURE lanes 3`
and `FIGURE lanes 4`), the flow through scan stitching and the spare cells with its floorplan
checks and equivalence, a short scan capture test on the stitched netlist, and the early sign-off
run on the stitched layout. Coverage and mutants run on `dru` alone, and the patched benches of
`dru_eco1` and `dru_4k120_eco1` run through `signoff` too. Steps take their cores from a shared
pool of 14 (`CI_CORES`) and start as soon as their cores are free. Each step writes its log to
`build/ci/`. At commit d646f88 it passed in 920 s at 14 cores on an otherwise idle machine, and
in 2,131 s at 7 cores beside layout runs. It ends with
every step's result and time and a count of passed and failed steps, and it exits non-zero if any
step failed.

Run one whole sign-off at a time, since it takes most of the machine's memory at four jobs.
`build/` is a plain folder or a link to a cache folder. Every result in it is rebuilt from the committed files.

## Documents

The documents in `doc/` are *DRU specification* (pipeline, arithmetic, budgets, planned size,
the 4K120 speed grade, floorplan, power grid, BIST map), *DRU interface* (ports, word formats,
register ring, resets), *DRU integration notes* (configurations, views, pin order, modes, BIST
read-out, scan chains), *DRU pin order*, *DRU verification*, *DRU design review* and *DRU
release notes*, which give the table of releases. Run records are in `runs/`, with the run
table.
