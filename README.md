# Kisangani-DRU

DRU is the depth refinement and upsampling block of a multi-view display processor. It takes
64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the frame-buffer
fabric, splits each tile into 16 superpixels, fits a depth plane to each with an outlier refit,
and returns 16-bit depth at full resolution, blended across superpixel boundaries. It is one flat
ASAP7 block at 1,188 MHz with SRAM macros, memory BIST and scan.

![Placed layout](runs/dru_placed.png)

The design is **not signed off**. It has been placed but not yet routed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock, SS 0.63 V 100 C, 5% OCV | 841.7 ps, no negative slack | -130.7 ps WNS after detailed placement | `runs/r02_first_placement.rst` |
| Tile rate | `tile_cycles * lanes` at most 19,200 | 5,578 x 3 = 16,734 | bench `workload` |
| Center update | at most 40 cycles | 25 | bench `workload` |
| Memory BIST | all macros within 12,000 cycles | 5,153 cycles, 21 macros | bench `bist` |
| Scan | 16 chains within 5% | 16 chains, 1,080 to 1,081 flops, each shifted in simulation | `runs/r02_first_placement.rst`, `make scan-sim` |
| SLVT share | at most 25% of cells | 9.2% after synthesis, 12.7% after placement | `make layout-figures` |
| Start utilization | 53% | 52.99% | `runs/r02_first_placement.rst` |
| Cell count | about 50,000 (estimate) | 88,757 at `LANES` = 3 | `runs/r01_trial_synthesis.rst` |
| Hold at FF, IR drop, DRC, LVS | specification limits | not run | |

`LANES` is 3, the lane count whose trial synthesis came nearest the 50,000-cell estimate, so the
block carries 4K at 90 Hz. The 4-lane build passes the same bench.

## Using the repository

You need the installed synthesis, layout, simulation and equivalence tools, which are listed
with their versions and steps in `tools/README.rst`, the ASAP7 platform under `$FLOW_HOME`,
Verilator, Python 3 and the `signoff` command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make ci` | The test command: model checks, the bench, coverage and mutants through `signoff`, the flow through detailed placement with its checks and equivalence, and the early sign-off run |
| `make synth` | Synthesized netlist in `build/synth/` |
| `make place` | Floorplan, grid, scan and placement in `build/floorplan/` and `build/place/` |
| `make picture` | The layout picture |
| `signoff run signoff/dru.toml` | Sign-off |
| `make own-checks` | The checks that sign-off leaves to the project, each followed by a run on a faulty input from `tests/cases` that must fail: `make scan-sim`, `make xcheck` and `make layout-figures` |
| `make scan-sim` | Scan shift through all 16 chains of `build/place/dru_scan.v`, with each chain's length compared to the stitch report |
| `make xcheck` | Four-state run of the RTL and of `build/synth/dru.v` from an unknown start through the shortest resets and one tile of `tests/cases/single`, which fails on any unknown control output and on unknown data while its valid is high |
| `make layout-figures` | SLVT share and utilization of the routed layout, or of the placed one until routing exists, in `build/figures/layout.txt` |

`build/` is a plain folder or a link to a cache folder. Every result in it is rebuilt from the
committed files.

## Documents

- `doc/spec.rst`: the specification, with the pipeline, arithmetic, budgets, floorplan and BIST map
- `doc/interface.rst`: ports, word formats, the register ring and resets
- `doc/design_review.rst`: the review findings and the tests that cover them
- `runs/`: the run table and a record of each run that decided something

## Open items

Each miss stands in `signoff/pending` with its figure.
