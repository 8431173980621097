DRU release notes
=================

Each release is one configuration of the block, named by the commit whose fresh clone, with an
empty ``build/``, reproduces it with the make command given. The repository carries no tags.

.. list-table::
   :header-rows: 1
   :widths: 9 17 12 30 32

   * - Release
     - Configuration
     - Commit
     - Command
     - Record in ``runs/``
   * - 1.4
     - ``dru``, 3 lanes, 21 macros, 4K at 90 Hz
     - 8a1049c
     - ``make signoff``
     - *Release 1.4: settings repairs and new layouts of both configurations*
   * - 1.4
     - ``dru_4k120``, 4 lanes, 23 macros, 4K at 120 Hz
     - 8a1049c
     - ``make CONFIG=dru_4k120 signoff``
     - *Release 1.4: settings repairs and new layouts of both configurations*
   * - 1.3
     - ``dru_eco1``, release 1.2 of ``dru`` with ``REVISION``, metal-only
     - 641341f
     - ``make CONFIG=dru_eco1 signoff``
     - *Release 1.3: the REVISION register as a metal-only ECO*
   * - 1.3
     - ``dru_4k120_eco1``, release 1.2 of ``dru_4k120`` with ``REVISION``, metal-only
     - 641341f
     - ``make CONFIG=dru_4k120_eco1 signoff``
     - *Release 1.3: the REVISION register as a metal-only ECO*
   * - 1.2
     - ``dru``, 3 lanes, 21 macros, 4K at 90 Hz
     - 8050442
     - ``make signoff``
     - *Release 1.2: sign-off with constraints a corner*
   * - 1.2
     - ``dru_4k120``, 4 lanes, 23 macros, 4K at 120 Hz
     - 8050442
     - ``make CONFIG=dru_4k120 signoff``
     - *Release 1.2: sign-off with constraints a corner*
   * - 1.1
     - ``dru_4k120``, 4 lanes, 23 macros, 4K at 120 Hz
     - b0fdd38
     - ``make CONFIG=dru_4k120 signoff``
     - *4K120 speed grade: release sign-off*
   * - 1.0
     - ``dru``, 3 lanes, 21 macros, 4K at 90 Hz
     - 9c6c75a
     - ``make signoff``
     - *Release sign-off, rebuilt*

Release 1.4 lays both configurations out again from synthesis, so commit 8a1049c builds none of
the earlier layouts. Both were signed off in one working tree from an empty ``build/``, ``dru`` at
commit 8a1049c and ``dru_4k120`` at commit dd535fa, which adds only documents, pictures and spare
maps to it. Later commits change only documents and records.

Release 1.3 is two metal-only ECOs of the release 1.2 layouts. Commit 641341f builds their
layouts, GDS, netlists and parasitics byte for byte in a fresh clone; their sign-off runs were made
at commits 0bd4bfe and 05ffa94, whose build inputs are the same. It builds the release 1.2 layouts
too, since the base configurations are unchanged.

Release 1.2 lays both configurations out again, so commit 8050442 builds neither release 1.0 nor
release 1.1. Release 1.2 was first signed off at commit f5d1f84 (*Release 1.2: sign-off of both
configurations*), whose views hold one SDC a mode. Commit 8050442 builds the same layouts byte for
byte and writes the constraints one file a mode and corner; it is the release 1.2 commit. Build those from their own commits. Commit b0fdd38 also builds release 1.0: its ``make signoff`` rebuilds the 3-lane layout byte for
byte and passes with the record check matching (*4K120 speed grade: release sign-off*, section
on the 3-lane repeat).

Release 1.4
-----------

Release 1.4 mends two faults of the settings path in both configurations and lays both out again
from synthesis, with ``REVISION`` built into the RTL. The function is otherwise that of release
1.3, and the outlines, pins and pin order are unchanged. The cells, wires, clock trees and scan
chains are new, so take every view of an instance from ``views/dru/`` or ``views/dru_4k120/`` of
this release and time the chip again.

Changes from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

- A tile takes the settings that were pending when the color port accepted its word 0, also
  while it then waits at the port for a free color set. Release 1.3 took them when the loader
  took word 0 from the port's stage, up to about 4,600 cycles later at full rate, so an apply
  made in between reached the waiting tile. The port accepts words at the same edges as before.
- An apply whose request is high when the clk side leaves reset (written while ``rst_n`` is low,
  or arriving inside the clk side's reset synchronizer) is copied into the pending set before
  busy falls. Release 1.3 acknowledged it without a copy, so busy fell with the defaults in force.
- ``REVISION`` reads 0x23 in ``dru`` and 0x24 in ``dru_4k120`` (layout revision 2), built into
  the RTL, bench and model. The metal-only ECO configurations of release 1.3 are no longer built
  on main; their make files are in ``eco/`` and run at commit bad1c21.
- The bench tests ``apply_waiting`` and ``apply_in_reset`` run in sign-off's bench and gate-level
  checks, and each fails on a copy of the RTL with its fault (``make test-apply-waiting``,
  ``make test-apply-in-reset``). The ring reset tests drive ring bytes from the first
  ``ring_clk`` edge after each release and read a register in a frame from the third edge.
- The floorplan check fails a starting utilization outside 53% within half a point.
- ``make signoff`` runs the sign-off command and then the own checks, floorplan checks and
  crossing patterns on the same layout, and fails when any of them fails.
- The routed repair runs twice, the second time on the extraction of the first's layout.

Sign-off
~~~~~~~~

Both configurations were built from an empty ``build/`` and signed off by ``make signoff
RECORD=1`` and ``make CONFIG=dru_4k120 signoff RECORD=1``, each of which ran the own checks on the
same layout after the sign-off command. The record is *Release 1.4: settings repairs and new
layouts of both configurations*.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dru``
     - ``dru_4k120``
   * - Verdict
     - ``SIGNOFF PASS``, 29 passed, ``rebuilt`` passing; every own check passed
     - ``SIGNOFF PASS``, 29 passed, ``rebuilt`` passing; every own check passed
   * - Worst setup slack, SS
     - +39.3 ps
     - +31.7 ps
   * - Worst hold slack, FF, TT and SS, every mode
     - +8.2, +13.9, +18.4 ps
     - +7.2 (8.0 between registers), +12.6, +20.9 ps
   * - Tile cycles, frames of 4K a second
     - 5,608 at 3 lanes, 104.6
     - 4,384 at 4 lanes, 133.8
   * - Static IR drop, VDD and VSS
     - 1.34% and 1.59%
     - 1.91% and 1.60%
   * - Power, workload at 1,188 MHz, TT
     - 173.4 mW (macros 137.3 mW)
     - 198.2 mW (macros 153.4 mW)
   * - Synthesized logic cells
     - 102,913
     - 115,392
   * - Mutants, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Views
~~~~~

The committed views in ``views/dru/`` and ``views/dru_4k120/`` are those of the release 1.4
layouts, with the same 22 files in each as in release 1.2. The pin lists are unchanged; the
abstracts, timing models and constraints are new.

Known limits
~~~~~~~~~~~~

- The speed grade's hold at FF is 7.2 ps on the input ``scan_in[13]`` and 7.5 ps on
  ``color_data[77]``, under the 8 ps that the routed repair aims at, while its paths between
  registers keep 8.0 ps. The flow read both port paths at 8.1 ps or more. Their budgets count from
  a register near the mean clock arrival, which the flow picks with both corners loaded and
  sign-off at each corner alone; that was not checked path by path.
- The SRAM macros have only a typical timing view, so their timing, power and IR figures are
  estimates.
- Three mutants survive in each configuration, for the reasons given in *DRU verification*.
- The capture equivalence run refuses its first bad input only by ending without an answer after
  its 600 s. Its second, ``out_valid`` inverted, is refused with a counterexample.
- The power figure leaves out the decoupling cells, which have no Liberty view. Their leakage,
  measured apart, is about 1.1 uW at TT in each configuration.
- The DRC deck found 11 markers of ``GATE.S.1`` at one place in the sampled windows of ``dru``, a
  rule that sign-off does not judge because stock blocks break it too. ``make drc-probe`` was not
  run on the release 1.4 layouts.
- The clock tree stage's hold repair took about 40% more buffers than in release 1.2 (2,223 and
  3,286), most of them into macro pins; the cause was not traced.

Release 1.3
-----------

Release 1.3 adds the read-only register ``REVISION`` at ring address 0x0A, which gives the lane
count and the metal revision (*DRU interface*, section Registers), as a metal-only ECO on each
release 1.2 layout. Every cell, the grid layers M8 and M9 with their vias, and the pins stay as
released, so the release 1.2 masks below the metals stay valid. At release 1.3 the RTL and scripts
of release 1.2 were unchanged, and make built the base layouts of ``dru`` and ``dru_4k120`` byte for
byte as released before it applied the ECO (commit 641341f).

Changes from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

- ``REVISION`` reads 0x13 in ``dru_eco1`` and 0x14 in ``dru_4k120_eco1``. Writes to it are
  ignored. Release 1.2 reads 0 there.
- The change is ``eco/revision.patch`` to the ring node, the bench's register tour and the model.
  ``make CONFIG=dru_eco1 eco`` plans it from the base and patched synthesized netlists, builds it
  from 10 ring spares (9 in ``dru_4k120_eco1``) by connect and disconnect commands, and routes
  only the 26 (25) touched nets on M2 to M7, with every other net held.
- The ECO configurations have their own sign-off configurations, with ``[frozen]`` keeping the
  base layers, placement, pins, pin order, outline and clock tree and freezing M8, M9 and their
  vias, and goals of no cell added, removed, resized or moved.
- The GDS is written without time stamps and the parasitics with a fixed date, so that two builds
  of a layout are equal byte for byte.
- Own checks of the ECO: the patched bench on the ECO and base netlists, an equivalence run of the
  ECO netlist against the base's with the new read held off, the clip DRC of the touched windows,
  and the ECO's timing against the base's, each with its bad input.
- The layout figures count the spares used and left, and the spare maps give the kinds used in
  each cluster. ``make spare-clock-cost`` gives the clock cost of the spare flops.
- CI shares its cores as tokens, runs the two early runs side by side, and runs the patched
  benches of both ECOs. It passed in 920 s at its 14 cores on an otherwise idle machine.

Sign-off
~~~~~~~~

Each ECO configuration was signed off by one whole ``make CONFIG=... signoff RECORD=1`` with a
clean ECO build folder, on its base's release 1.2 layout, which make checked against the release
record's hash. The record is *Release 1.3: the REVISION register as a metal-only ECO*, which also
gives the SHA-256 of GDS, netlist and parasitics from two builds that were equal byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dru_eco1``
     - ``dru_4k120_eco1``
   * - Verdict
     - ``SIGNOFF PASS``, 30 passed, at commit 0bd4bfe
     - ``SIGNOFF PASS``, 30 passed, at commit 05ffa94
   * - ``frozen``
     - 10 of 10 items, no change
     - 10 of 10 items, no change
   * - Cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 26 (goal 26)
     - 0, 0, 0, 0; 25 (goal 25)
   * - Worst setup at SS, hold at FF, TT and SS
     - +46.6 ps; +8.1, +14.4, +20.9 ps
     - +28.9 ps; +8.1, +14.3, +22.1 ps
   * - Largest change of any mode and corner against the base
     - -0.1 ps
     - -0.2 ps
   * - Clip DRC of the touched windows
     - 2 markers of ``M4.S.5`` and 2 of ``V5.M6.AUX.2`` added (stock rules), a listed miss
     - no marker added

Views
~~~~~

The views of the ECO layouts are committed in ``views/dru_eco1/`` and ``views/dru_4k120_eco1/``
and listed under ``[[rebuilt]]``. Against release 1.2's, the pin lists are equal, the abstracts
hold the same pins and obstructions in another order (the ECO layout is read from DEF), the timing
models differ beyond sign-off's tolerance only at the ring ports, and the constraints count the
port budgets from other reference registers with the same budgets. The integration notes give the
figures.

Known limits
~~~~~~~~~~~~

- The ECO of ``dru_eco1`` adds two markers of ``M4.S.5`` and moves two of ``V5.M6.AUX.2`` in
  the windows that it touches. Sign-off counts both rules among those that stock blocks break
  and does not judge them, and its DRC passes, but the project's clip DRC fails on them, so the
  item stood in ``signoff/pending`` until release 1.4 took the ECO out of the build.
- The prescan equivalence refuses its bad input only by ending without an answer after its 600 s.
- The limits of release 1.2 stand.

Release 1.2
-----------

Release 1.2 closes the test and hand-off side of both configurations, ``dru`` and ``dru_4k120``,
from one main. The function and the RTL are those of releases 1.0 and 1.1, and the outlines are
unchanged. Both layouts were built again, so each configuration has a whole sign-off run of its
own.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- ``dru`` times scan capture as its fourth mode, with the speed grade's constraints, clock entries
  and reset-bypass crossing. Hold is met at SS, TT and FF in all four modes of both
  configurations.
- The own check ``scan-test`` simulates the entry into scan from function mode with a tile in
  flight, 32 captures compared bit by bit with the synthesized netlist, and the exit from scan
  followed by a tile checked against the model, on the final netlist of each configuration. A
  short form runs in CI, and ``make equivalence-capture`` proves the capture logic.
- Both layouts carry spare cells (1,107 in 123 clusters in ``dru``, 1,062 in 118 in
  ``dru_4k120``), and the filler places decoupling cells first. The integration notes give the
  spare map.
- Detailed placement repairs setup, so the speed grade's placed timing is +20.0 ps instead of
  -51.5 ps. The chains keep the flops of one clock gate together and ``ring_clk`` is delayed at
  its root to the ``clk`` tree's arrival, which took the hold buffers of the tree stage from
  5,733 to 1,594 (``dru``) and from 8,127 to 2,371 (``dru_4k120``).
- The LEF, the Liberty of each mode at SS and FF, the SDC of each mode at SS, TT and FF and the
  pin list of each configuration are committed under ``views/dru/`` and ``views/dru_4k120/``, written with no
  date, path or tool name, and sign-off's ``rebuilt`` check proves them equal to the views just
  built.
- The abstracts are routed in a harness die, and the written constraints are read back in a fresh
  timing session against sign-off's slacks. Each corner's constraints are written in a session of
  that corner alone set up as sign-off's, so their port budgets count from the register that
  sign-off picks there, and every figure reads back within 1 ps.
- The bench counts the register-file writes of each lane, and the macro models plant coupling
  faults in two BIST runs, which catch two more mutants.

Sign-off
~~~~~~~~

Both configurations of release 1.2 were built in one fresh clone of commit 8050442 with an empty
``build/``, by ``make signoff RECORD=1`` and ``make CONFIG=dru_4k120 signoff RECORD=1``. The
record is *Release 1.2: sign-off with constraints a corner*. The same layouts were signed off
before from a fresh clone of commit f5d1f84 with the same figures, except that ``rebuilt`` then
compared 14 views (*Release 1.2: sign-off of both configurations*).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dru``
     - ``dru_4k120``
   * - Verdict
     - ``SIGNOFF PASS``, ``rebuilt`` passing, nothing pending
     - ``SIGNOFF PASS``, ``rebuilt`` passing, nothing pending
   * - Worst setup slack, SS
     - +46.6 ps
     - +28.9 ps
   * - Worst hold slack, FF, TT and SS, every mode
     - +8.1, +14.4, +20.9 ps
     - +8.1, +14.3, +22.1 ps
   * - Static IR drop, VDD and VSS
     - 1.19% and 1.06%
     - 1.22% and 1.04%
   * - Power, workload at 1,188 MHz, TT
     - 173.1 mW (macros 137.4 mW)
     - 196.5 mW (macros 153.5 mW)
   * - Mutants, all and control logic
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20

Views
~~~~~

The committed views are in ``views/dru/`` and ``views/dru_4k120/``: the abstract ``dru.lef``,
``dru_pins.txt``, the constraints ``dru_MODE_slow.sdc``, ``dru_MODE_typical.sdc`` and
``dru_MODE_fast.sdc`` of the modes ``func``, ``bist``, ``shift`` and ``capture`` (SS, TT and FF),
and the timing models ``dru_MODE_slow.lib`` and ``dru_MODE_fast.lib``. ``make
commit-views`` writes them from the final database. The GDS, the scan-inserted netlist and the
parasitics stay build products in ``build/`` (or ``build/dru_4k120/``), under ``gds/`` and
``views/``, and the release record gives their SHA-256.

Known limits
~~~~~~~~~~~~

- The SRAM macros have only a typical timing view, so their timing, power and IR figures are
  estimates.
- Three mutants survive in each configuration (the solver multiplier's ``busy``, ``held[0]`` in
  the plane store and the test enable of the slot 0 clock gate), for the reasons given in *DRU
  verification*.
- The capture equivalence run refuses its first bad input (two output drivers swapped) only by
  ending without an answer after its 600 s, not with a counterexample. Its second, ``out_valid``
  inverted, is refused with a counterexample.
- The power figure leaves out the decoupling cells, which have no Liberty view. Their leakage,
  measured apart, is about 1.1 uW at TT in each configuration.
- The DRC deck found 22 markers of ``GATE.S.1`` in the sampled windows of ``dru``, a rule that
  sign-off does not judge because stock blocks break it too. Release 1.0 had none in its sampled
  windows. ``make drc-probe`` shows that they stay with the decoupling cells swapped for filler,
  and that each needs an LVT cell beside an RVT tap cell or half-site filler.

Release 1.1
-----------

Release 1.1 is the 4K120 speed grade of DRU, ``dru_4k120``: the same RTL as release 1.0 built
with four assignment lanes (``DRU_LANES=4``), so that the block carries 4K at 120 Hz. The fourth
lane adds the accumulator pair AC3 and AP3, two 64x64 register files. The block is laid out in an
outline of its own, 20.25 um taller than release 1.0, with the same pins in the same order.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Assignment lanes (``LANES``)
     - 4
   * - SRAM macros
     - 23: those of release 1.0 and AC3, AP3 (64x64 regfiles)
   * - Main clock ``clk``
     - 1,188 MHz (841.7 ps) at SS, 0.63 V, 100 C
   * - Ring clock ``ring_clk``
     - 100 MHz, asynchronous
   * - Timed modes
     - ``func``, ``bist``, ``shift``, and ``capture`` (``test_mode`` 1, ``scan_en`` 0, both
       clocks at 10 ns from the tester)
   * - Throughput
     - 4,384 cycles a tile (bench run ``workload``), 4,384 x 4 = 17,536 against 19,200, or 133.8
       frames a second of 4K at 2,025 tiles a frame, for 4K at 120 Hz
   * - Die
     - 186.786 x 389.340 um (72,723 um2), against at most 74,000 um2; 53.02% at the start
   * - Scan
     - 16 chains of 1,585 and 1,586 flops, one lockup latch on chain 8
   * - Memory BIST
     - Four March C- controllers, 5,160 ``clk`` cycles for 23 macros (bench run ``bist``), both
       ports of the eight regfiles
   * - Build
     - ``make CONFIG=dru_4k120``; every result in ``build/dru_4k120/``

Sign-off
~~~~~~~~

Release 1.1 is signed off. One ``make CONFIG=dru_4k120 signoff RECORD=1`` in a fresh clone of
commit b0fdd38 built the block from its RTL and ended with ``SIGNOFF PASS dru_4k120: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record``. The own checks passed on the
same layout. The record is *4K120 speed grade: release sign-off*.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Verdict
     - ``SIGNOFF PASS``, nothing pending
   * - Worst setup slack, SS
     - +23.5 ps (``func`` and ``bist``)
   * - Worst hold slack, SS, TT and FF, every mode
     - +8.1 ps (FF, every mode, ``capture`` included)
   * - Static IR drop, VDD and VSS
     - 1.22% and 1.04%, against 3%
   * - Power, workload at 1,188 MHz, TT
     - 196.9 mW (macros 153.4 mW), 100% of pins annotated
   * - DRC, LVS and router markers
     - 0 violations, LVS clean, 0 markers
   * - Cells counted by sign-off
     - 113,854 synthesized logic cells, 133,248 placed
   * - Coverage and mutants at 4 lanes
     - lines 99.89%, branches 99.26%; 27 of 30 mutants and 19 of 20 in control logic caught
   * - Own checks
     - scan shift through all 16 chains, the four-state reset (12,818 samples), SLVT 4.34%,
       utilization 58.03% routed, and the view checks (models within 0.5 ps of flat timing)

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- The configuration is one make variable, ``CONFIG``, which selects the design file, the
  settings, the sign-off configuration and the build folder. The 3-lane synthesized netlist and
  routed layout are byte for byte those of release 1.0.
- The speed grade times scan capture as a fourth mode, with hold met at every corner, and its
  reset bypass is a crossing entry of its own.
- The crossing entry of the collar fail flags covers the fourth accumulator under ``g_lane3``.
- The power grid was derived again for the taller band (VDD 1.22% at 196.9 mW).
- The layout pictures draw the supply straps as thin lines, so the macros and their names read.
- CI runs both configurations.

Known limits
~~~~~~~~~~~~

Those of release 1.0 hold, except that capture is now timed in the speed grade. In addition:

- The placed timing of the speed grade missed by 51.5 ps (6.1% of the period) before routing,
  against about 5% that the plan asks. The path is a lane's own carry chain, which the fourth
  lane does not create; the repair after the clock tree closed it.
- The mutant survivors at 4 lanes are the solver multiplier's ``busy``, ``held[0]`` in the plane
  store, the test enable of the shared clock gate, and the fit controller's checkerboard register
  (the ``running`` condition), for the reasons given under release 1.0. The bench is the
  released one, so a better test for them would be a bench change.
- The entry into scan from function mode, scan capture and the exit from scan are not simulated.
- The abstract was not read by a top-level router, and the written constraints were not read
  back.

Views
~~~~~

``make CONFIG=dru_4k120 views`` builds the hand-off views from the final routed database of the
speed grade and checks them. Its views carry the cell name ``dru``, like those of release 1.0, so
take every view of an instance from one folder.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``build/dru_4k120/gds/dru.gds``
   * - Abstract
     - ``build/dru_4k120/views/dru.lef``
   * - Timing models, SS and FF, each of ``func``, ``bist``, ``shift`` and ``capture``
     - ``build/dru_4k120/views/dru_MODE_slow.lib``, ``build/dru_4k120/views/dru_MODE_fast.lib``
   * - Scan-inserted netlist
     - ``build/dru_4k120/views/dru.v``, and ``dru_power.v`` with supplies
   * - Parasitics, SS and FF
     - ``build/dru_4k120/views/dru_slow.spef``, ``dru_fast.spef``
   * - Constraints of each mode
     - ``build/dru_4k120/views/dru_func.sdc``, ``dru_bist.sdc``, ``dru_shift.sdc``,
       ``dru_capture.sdc``
   * - Pin order
     - ``constraints/pin_order.txt``, the same as release 1.0
   * - Scan chain list
     - ``build/dru_4k120/views/scan_chains.rst``, and the speed grade's table of the integration
       notes

Release 1.0
-----------

DRU is the depth refinement and upsampling block of the multi-view display processor. It takes
64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the frame-buffer
fabric, splits each tile into 16 superpixels, fits a depth plane to each with an outlier refit,
and returns 16-bit depth at full resolution, blended across superpixel boundaries. It is one flat
ASAP7 block with memory BIST and scan, delivered as a hard block for one instance next to the
fabric.

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Assignment lanes (``LANES``)
     - 3
   * - SRAM macros
     - 21: C0 to C7 and D0, D1 (256x128), L0 to L2 and P (256x64), M (64x256), AC0 to AC2 and
       AP0 to AP2 (64x64 regfiles)
   * - Main clock ``clk``
     - 1,188 MHz (841.7 ps) at SS, 0.63 V, 100 C
   * - Ring clock ``ring_clk``
     - 100 MHz, asynchronous
   * - Throughput
     - 5,608 cycles a tile (bench run ``workload``), 104.6 frames a second of 4K, for 4K at 90 Hz
   * - Scan
     - 16 chains of 1,457 and 1,458 flops, one lockup latch on chain 8
   * - Memory BIST
     - Four March C- controllers, 5,160 ``clk`` cycles (bench run ``bist``)
   * - RTL
     - Logic frozen at commit 82a7c3b; the assertions were qualified with their resets at
       commit aa54c11, which leaves the synthesized netlist byte-identical

4K at 120 Hz and the configuration with 23 macros belong to the 4-lane build. That build passes
the same bench, but it is not laid out or signed off in this release.

Sign-off
~~~~~~~~

Release 1.0 is signed off. One ``make signoff`` in a fresh clone of commit 9c6c75a built the
block from its RTL and ended with ``SIGNOFF PASS dru: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``. The record of that run is *Release sign-off, rebuilt* in
``runs/``.

It replaces the first build of the release (commit 86bc045, record *Release sign-off*). That build
also passed, but the flow's extraction gave vias no resistance. Its flow read hold 3.8 ps better
than sign-off, so it kept only +1.4 ps at FF, and its hand-off parasitics left the vias out. The
rebuilt release extracts with the platform's via resistances and repairs the routed layout to
8 ps of setup and hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release run
   * - Verdict
     - ``SIGNOFF PASS``, nothing pending
   * - Worst setup slack, SS, every mode
     - +8.3 ps (func)
   * - Worst hold slack, SS, TT and FF, every mode
     - +8.1 ps (FF)
   * - Static IR drop, VDD and VSS
     - 1.39% and 1.30%, against 3%
   * - Power, workload at 1,188 MHz, TT
     - 173.8 mW, 100% of pins annotated
   * - DRC, LVS and router markers
     - 0 violations, LVS clean, 0 markers
   * - Die area
     - 68,941 um2 (186.8 x 369.1 um), against at most 69,000
   * - Layout commit
     - 9c6c75a

Known limits
~~~~~~~~~~~~

The SRAM macros have only a typical timing view. Sign-off times them with a 10% derate at every
corner, and every timing, power and IR-drop figure that rests on them is an estimate.

The mutant check caught 26 of 30 drawn mutants and 19 of 20 in control logic. No port-level test
can see the five survivors:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port-level test sees it
   * - Solver multiplier ``busy`` stuck at 1
     - It feeds only the solver's clock-gate enable, so a clock that never stops costs only power
   * - ``held[0]`` inverted in the plane store
     - When both plane sets are empty the next tile's set always equals ``head``
   * - Test enable inverted on one plane-store clock gate
     - The gated registers reload values that cannot change while their tile waits
   * - Accumulator update enabled in the last iteration
     - The extra sums go to a bank that reads as zero until it is written again
   * - Checkerboard register of the fit controller loaded only when idle
     - The macro models plant stuck-at faults, which both backgrounds find

The macro models plant stuck-at-1 and stuck-at-0 bits and a read-address fault on the second
port of a regfile, so faults that only a checkerboard background finds (bridging between
neighbouring bits) are not modelled. A cluster mutant that uses only two of the three label
buffers passed the ``reset_both`` and ``workload`` runs of the first bench, and of the twelve runs
only the one with L1 at fault caught it, through an output mismatch. The bench's check of the
label buffer rotation now catches it in every run that streams tiles. The RTL's assertions are held until their domain's reset has
lasted three cycles, and the three reset runs start from a random state with every assertion live.

The power and IR figures use the workload run's activity on the final netlist, with the macros'
typical Liberty power at that activity plus the specification's macro powers (3 mW for each
256x128 and 64x256 macro, 1.5 mW for each smaller one). Scan capture is not timed,
because every timing mode holds ``scan_en`` constant.

The timing models agree with flat timing of the netlist in a parent within 0.8 ps for every data
port. They give the three asynchronous inputs (``rst_n``, ``ring_rst_n`` and ``bist_start``) a
setup arc against the clock pin, less the block's insertion, which their latency-free bound in the
constraints does not have, so the chip must apply that bound itself, as the integration notes
describe. The bench now leaves BIST in the order that the integration notes give and then streams
a frame (test ``bist_return``).

These were not checked:

- scan capture, the entry into scan from function mode and the exit from scan,
- a read of the abstract by a top-level router, and a read-back of the written constraints.

Nothing stands in ``signoff/pending``. Before this release the list held two M4 spacing markers
at the label column, a VDD drop of 3.19% against 3%, and the missing run record. The new
label-and-plane column, the derived power grid and the release run closed all three.

Views
~~~~~

``make views`` builds the hand-off views from the final routed database and checks them. The
integration notes list each view with its corner, mode and check.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - GDS
     - ``build/gds/dru.gds``
   * - Abstract
     - ``build/views/dru.lef``
   * - Timing models, SS and FF, each of ``func``, ``bist`` and ``shift``
     - ``build/views/dru_MODE_slow.lib``, ``build/views/dru_MODE_fast.lib``
   * - Scan-inserted netlist
     - ``build/views/dru.v``, and ``build/views/dru_power.v`` with supplies
   * - Parasitics, SS and FF, with the platform's via resistances
     - ``build/views/dru_slow.spef``, ``build/views/dru_fast.spef``
   * - Constraints of each mode
     - ``build/views/dru_func.sdc``, ``dru_bist.sdc``, ``dru_shift.sdc``
   * - Pin order
     - ``constraints/pin_order.txt``
   * - Scan chain list
     - ``build/views/scan_chains.rst``, and the table of the integration notes
