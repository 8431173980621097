# Kisangani-DRU

DRU is the depth refinement and upsampling block of a multi-view display processor. It takes
64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the frame-buffer
fabric, splits each tile into 16 superpixels, fits a depth plane to each with an outlier refit,
and returns 16-bit depth at full resolution, blended across superpixel boundaries. It is one flat
ASAP7 block at 1,188 MHz with 21 SRAM macros, memory BIST and scan. This is release 1.0.

![Routed layout](runs/dru_routed.png)

The picture shows the routed layout of release 1.0, turned so that the west edge, which faces the
fabric, is at the bottom. `make picture` draws it from `build/route/dru_final.def`.

The block is **signed off**: the release run ends with `SIGNOFF PASS dru: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, and `signoff/pending` is empty.
The commits after the release run change only documents and records. A second `make signoff`
in a fresh clone of the tag `v1.0` (commit 3f24026) passed too, with the record check matching
`runs/signoff.csv`.

## Targets and results

The figures come from the release run, one `make signoff` from a fresh clone of commit
9c6c75a with an empty `build/` (*Release sign-off, rebuilt*, in `runs/`), unless the last column
names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, every mode | no negative setup slack at 841.7 ps | +8.3 ps (func, into M's write data), +8.5 ps (bist) | release run |
| Hold, every mode, SS, TT and FF | no negative slack | +8.1 ps (FF, every mode), +14.7 ps (TT), +23.1 ps (SS) | release run |
| Tile rate | `tile_cycles * lanes` at most 19,200 | 5,608 x 3 = 16,824 | bench run `workload` |
| Center update | at most 40 cycles | 30 | bench run `workload` |
| Memory BIST | every macro within 12,000 cycles | 5,160 cycles, 21 macros | bench run `bist` |
| Static IR drop | at most 3% per rail | VDD 1.39%, VSS 1.30% | release run |
| Power, workload at 1,188 MHz | reported | 173.8 mW at TT (macros 137.4 mW), 100% of 493,495 pins annotated | release run |
| DRC, LVS | no marker | 0 violations, LVS clean | release run |
| Router rules | no marker | 0 markers | release run |
| Die area | at most 69,000 um2 | 68,941 um2 (186.8 x 369.1 um) | release run |
| Scan | 16 chains within 5% | 16 chains of 1,457 to 1,458 flops, each shifted end to end through the sign-off netlist | own check `scan-sim` |
| Timing models against flat timing | reported | every data port within 0.8 ps in setup and 0.0 ps in hold, in every mode at SS and FF | own check `check-views` |
| Four-state reset | no unknown output after the shortest reset | pass on the RTL and the netlist (14,301 samples) | own check `xcheck` |
| SLVT share | at most 25% of cells | 3.91% of 119,238 logic cells | own check `layout-figures` |
| Utilization | reported | 53.01% at the start, 57.53% routed | own check `layout-figures` |
| Cell count | 104,237 planned at `LANES` = 3 | 104,237 | synthesis |

The own checks ran in the clone of the release run, on its layout. Clock tree of that layout,
from `scripts/clock_report.tcl` with the routed parasitics (the layout run of the same DEF):

| Clock | Corner | Registers | Insertion delay, mean (range) | Skew |
|---|---|---|---|---|
| `clk` | SS | 23,214 | 271.7 ps (254.7 to 293.0) | 38.3 ps |
| `clk` | FF | 23,214 | 169.1 ps (161.1 to 182.8) | 21.8 ps |
| `ring_clk` | SS | 112 | 109.7 ps (109.1 to 110.3) | 1.2 ps |
| `ring_clk` | FF | 112 | 69.3 ps (68.6 to 70.1) | 1.5 ps |

The three modes (func, bist and shift) share one tree, so each mode gives the same figures.
`LANES` is 3, so the block carries 4K at 90 Hz (104.6 frames a second at 2,025 tiles a frame).
4K at 120 Hz and the configuration with 23 macros are the 4-lane build's, which passes the bench
but is not laid out or signed off in this release. The SRAM macros have only a typical timing
view, so every timing, power and IR figure that rests on them is an estimate.

## What is closed and what is open

Closed in this release: the two router spacing markers at the label column (the stacked macros
now stand two keep-outs apart), the static drop (a derived grid with M5 straps over each regfile
and M8 and M9 at 10.8 um took VDD from 3.19% to 1.39%), and the run record (`runs/signoff.csv`).
The outline is fixed at 186.8 x 369.1 um. The flow's extraction now gives vias their resistance,
as sign-off's does, and the routed repair keeps 8 ps of setup and hold, where the first build of
the release kept +1.4 ps of hold at FF and handed over parasitics without via resistance. The
timing models are checked against flat timing of the netlist, and the bench now leaves BIST for
functional traffic as the integration notes order it. The records are
`r06_label_column_and_grid.rst` to `r09_release_signoff.rst` in `runs/`.

Nothing stands in `signoff/pending`. These remain open outside the sign-off, and the release notes
list them with the surviving mutants:

- The SRAM macros have only a typical timing view, so their timing, power and IR figures are
  estimates.
- Scan capture is not timed, since every timing mode holds `scan_en` constant. The entry into scan
  from function mode, scan capture and the exit from scan are not simulated.
- The timing models give the three asynchronous inputs (`rst_n`, `ring_rst_n`, `bist_start`) a
  setup arc that a latency-free bound cannot express. The integration notes give the bound that
  the chip must apply instead.
- The abstract was not read by a top-level router, and the written constraints were not read
  back.

The logic of the RTL is frozen at commit 82a7c3b. The assertions were later qualified with their
resets (commit aa54c11), which leaves the synthesized netlist byte-identical.

## Using the repository

You need the installed synthesis, layout, simulation and equivalence tools (their versions and
the step that each runs are in `tools/README.rst`), the ASAP7 platform under `$FLOW_HOME`,
OpenROAD, Verilator, KLayout, Python 3 and the `signoff` command, which is the project's
sign-off.

The test command is `make ci`. It regenerates the test cases and runs the model checks, and for
both configurations (dru, and dru_4k120 with `CONFIG=dru_4k120`) the bench through `signoff`, the
flow through scan stitching with its checks and equivalence, and the early sign-off run on the
stitched layout. Coverage and mutants run on dru alone. Independent steps run side by side within
14 threads (`CI_CORES`), and each step writes its log to `build/ci/`. The run takes about 15
minutes. It ends with every step's result and time and a count of passed and failed steps, and it
exits non-zero if any step failed.

| Command | Result |
|---|---|
| `make ci` | The test command |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make eco` | Clock tree, routing and the routed repair round |
| `make views` | GDS and the hand-off views (LEF, Liberty of each mode at SS and FF, netlists, SPEF, SDC), with their checks |
| `make own-checks` | Scan shift, four-state reset, assertions from a random start, the bad inputs of the label rotation and BIST return tests, layout figures and view checks (abstract, port budgets, flat timing), each with its bad input |
| `make signoff` | Everything to the views, then the whole sign-off in one run (`RECORD=1` writes `runs/signoff.csv`) |

`build/` is a plain folder or a link to a cache folder. Every result in it is rebuilt from the
committed files.

## Documents

The documents in `doc/` are *DRU specification* (pipeline, arithmetic, budgets, planned size,
floorplan, power grid, BIST map), *DRU interface* (ports, word formats, register ring, resets),
*DRU integration notes* (views, pin order, modes, BIST read-out, scan chains), *DRU pin order*,
*DRU verification*, *DRU design review* and *DRU release notes*. Run records are in `runs/`,
with the run table.
