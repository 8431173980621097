# Kisangani-DRU

DRU is the depth refinement and upsampling block of a multi-view display processor. It takes
64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the frame-buffer
fabric, splits each tile into 16 superpixels, fits a depth plane to each with an outlier refit,
and returns 16-bit depth at full resolution, blended across superpixel boundaries. It is one flat
ASAP7 block at 1,188 MHz with 21 SRAM macros, memory BIST and scan.

![Routed layout](runs/dru_routed.png)

The picture shows the routed layout of the first sign-off, turned so that the west edge, which faces
the fabric, is at the bottom. `make picture` draws it from `build/route/dru_final.def`.

The design is **not signed off**. The first sign-off of the routed layout passes every check
but routing (2 spacing markers) and IR drop (VDD 3.19% against 3%). These stand in
`signoff/pending` with their figures, and the records are in `runs/`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV, every mode | no negative setup slack at 841.7 ps | +9.9 ps | *First sign-off of the routed layout* |
| Hold, every mode, SS, TT and FF | no negative slack | +5.1 ps | *First sign-off of the routed layout* |
| Placed timing at SS | within about 5% of the period | +4.0 ps WNS, 0 TNS | run table, commit 82a7c3b |
| Tile rate | `tile_cycles * lanes` at most 19,200 | 5,608 x 3 = 16,824 | bench run `workload` |
| Center update | at most 40 cycles | 30 | bench run `workload` |
| Memory BIST | every macro within 12,000 cycles | 5,160 cycles, 21 macros | bench run `bist` |
| Static IR drop | at most 3% per rail | VDD 3.19% (missed), VSS 2.52% | *First sign-off of the routed layout* |
| Scan | 16 chains within 5% | 16 chains of 1,457 to 1,458 flops, each shifted end to end | own check `scan-sim`, routed layout |
| SLVT share | at most 25% of cells | 7.51% of 118,681 cells, utilization 57.39% | own check `layout-figures`, routed layout |
| DRC, LVS | no marker | 0 violations, clean | *First sign-off of the routed layout* |
| Router rules | no marker | 2 M4 spacing markers (missed) | *First sign-off of the routed layout* |
| Start utilization | 53% | 53.01% | *First clock tree, routing and routed repair* |
| Cell count | about 50,000 (estimate) | 104,237 at `LANES` = 3 | *Re-pipelining for the placed clock* |

`LANES` is 3, the lane count whose trial synthesis came nearest the 50,000-cell estimate, so the
block carries 4K at 90 Hz. The 4-lane build passes the same bench. Power and IR drop rest on the
specification's macro powers, and every figure that rests on the SRAM macros is an estimate,
because the macros have only a typical timing view.

## RTL freeze

The RTL is frozen at commit 82a7c3b. A later change to `rtl/` needs a reason from a report, a
review finding or a failing test, named in its commit. The frozen RTL gives this outline
(first clock tree and routing run):

| Figure | Value |
|---|---|
| Die | 186.8 x 369.1 um, 68,940 um2 |
| Core | 182.5 x 364.8 um, 66,560 um2 |
| Utilization, cells and macros over the core | 53.0% at the start, 56.3% after placement |

## Using the repository

You need the installed synthesis, layout, simulation and equivalence tools (their versions and
the step that each runs are in `tools/README.rst`), the ASAP7 platform under `$FLOW_HOME`,
Verilator, KLayout, Python 3 and the `signoff` command, which is the project's sign-off.

The test command is `make ci`. It regenerates the test cases and runs the model checks, the
bench with coverage and mutants through `signoff`, the flow through scan stitching with its
checks and equivalence, and the early sign-off run on the stitched layout. Independent steps run
side by side within 14 threads (`CI_CORES`), and each step writes its log to `build/ci/`. The run
ends with every step's result and time and a count of passed and failed steps, and it exits
non-zero if any step failed.

| Command | Result |
|---|---|
| `make ci` | The test command |
| `make place` | Synthesis, floorplan, grid, scan and placement |
| `make eco gds views` | Clock tree, routing, the routed repair round, GDS and hand-off views (LEF, Liberty, netlists, SPEF, SDC) |
| `make own-checks` | Scan shift simulation, four-state reset check and layout figures |
| `make signoff` | Everything to GDS, then `signoff run signoff/dru.toml` |

`build/` is a plain folder or a link to a cache folder. Every result in it is rebuilt from the
committed files.

## Documents

The documents in `doc/` are *DRU specification* (pipeline, arithmetic, budgets, floorplan, BIST
map), *DRU interface* (ports, word formats, register ring, resets), *DRU integration notes* and
*DRU design review*. The fabric's pin order is the pin-order file in `constraints/`.

## Open items

Each miss stands in `signoff/pending` with its figure.
