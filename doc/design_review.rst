DRU design review
=================

The plan was reviewed before design work against the requirements alone, by working concrete
cases through it and recomputing its budgets. Each finding below was shown with a failing case,
the plan was fixed, and the test or run in the last column covers the fix. Bench runs are named
by their ``+test=`` plusarg. Assertions are concurrent assertions in the RTL and fail every run
that breaks them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - With one plane set, the pass-1 solves of tile k-1 overwrote planes that the blender was still
       using for tile k-2, so about 2,400 pixels took the wrong tile's planes, more under a long
       ``out_ready`` stall.
     - high
     - Two plane sets, written by the solver and read by the blender, swapped at the blender's tile
       boundary, each with its tile's edge planes.
     - ``stalls`` (random stalls and one of 2,000 cycles, busy tile then smooth tile, bit-exact);
       assertion in the plane store that a plane write never targets the blender's set.
   * - 2
     - One copy of the settings served three tiles in flight, so a tile could be blended with half
       old and half new settings. Resetting an apply toggle made an apply that nobody asked for, and
       shadow bytes could change while ``clk`` sampled them.
     - high
     - Four-phase handshake into a pending set with a busy bit that freezes the shadow registers.
       The color port samples the pending set with word 0, the loader puts that copy into the
       tile's descriptor, and the settings travel with the tile. A request still raised when the
       clk side leaves reset is copied then, before busy falls, and a ring reset ends the
       handshake on the ring side without a copy.
     - ``cfgapply`` (applies between tiles with tiles in flight, a write while busy);
       ``apply_waiting`` (an apply while a tile waits at the port after its word 0);
       ``apply_in_reset`` (applies written during and just after ``rst_n``);
       ``reset_clk``, ``reset_ring`` and ``reset_both`` (resets during and after applies).
   * - 3
     - A superpixel with zero total weight divided 0 by 0, and the all-ones quotient reached every
       pixel of the label. A two-column depth step gave a slope that wrapped 16 bits eight samples
       away.
     - high
     - Defined planes for zero weight, saturated coefficients, and every evaluation and blend
       clamped to 0..65,535.
     - ``edges`` (zero-confidence tile, threshold 0, saturating step) against the model; assertion
       in the solver that a divider never starts with a zero divisor.
   * - 4
     - Labels that change at every coarse sample make each fitter pass 2,048 cycles, and with
       50 to 150 cycles a solve the tile took 4,930 to 6,500 cycles against 4,800.
     - high
     - A solve can start every 40 cycles, pass-1 planes are solved in grid-row order, pass 2 starts
       when grid rows 0 to 2 are solved, and the pass-2 solves overlap the next tile's first pass.
     - ``workload`` contains two striped tiles, and ``tile_cycles`` is the largest period over all
       its tiles.
   * - 5
     - At 3 lanes the rule "lane i takes pixel 4k+i" left a quarter of the pixels unlabelled, one
       label could overflow 20-bit sums, and the 4,800-cycle goal failed the accepted 3-lane build.
     - high
     - A 4-to-3 gearbox, 21-bit color and 17-bit position sums at 3 lanes, and a goal on
       ``tile_cycles * lanes`` of at most 19,200.
     - The bench at the build's ``LANES`` = 3 (``single`` holds a tile where one label takes
       4,081 pixels, and ``workload`` measures ``tile_cycles``), the same bench built with
       ``DRU_LANES=4``, and trial synthesis at both lane counts (run table).
   * - 6
     - The ready and valid port flops reset synchronously, so with ``rst_n`` falling just before an
       edge, ``color_ready`` stayed high through that edge and the fabric completed a transfer into
       logic in reset.
     - high
     - ``color_ready``, ``depth_ready`` and ``out_valid`` are gated after their flops by the
       asynchronously asserted reset.
     - Bench monitor at every ``clk`` edge that no handshake output is high while ``rst_n`` is low,
       with resets at random phases in ``reset_clk`` and ``reset_both``.
   * - 7
     - "The 3x3 cells around it" gave pixel (0,0) only four candidates, and 12 of the 16 cells fewer
       than nine, against the nine nearest of 16.
     - high
     - The window's origin is the pixel's cell minus one, clamped to 0..1 in each axis.
     - ``edges`` (a tile where only seed (2,2) matches pixel (0,0)); assertion in each lane on its
       candidate set.
   * - 8
     - The line buffer kept the plane of the grid-position superpixel of each bottom segment, but
       superpixels drift across grid lines, so an object's plane was replaced by the background's.
     - high
     - The label at the middle of each 16-pixel segment of the bottom row and right column is read
       from the final label map, and that label's plane is stored.
     - ``edges`` (two objects across a tile edge); assertion in the label store that each captured
       edge label is the label written for that pixel.
   * - 9
     - Macros in columns left the logic island about 56 um wide at 65 to 75% density, and M's pins
       faced the blocked back of two color macros.
     - high
     - Two tiers of facing macro pairs along the north and south edges with 12 um buffer-only
       channels, and all logic in a middle band of about 170 um.
     - The floorplan check in CI after global placement (density, channels, pin faces), the
       global-route congestion map, and the early sign-off run on the placed layout.
   * - 10
     - The throughput goals read only the workload run, so a worst-case tile elsewhere was never
       judged.
     - medium
     - The workload run holds the fitter's worst-case tiles and reports the largest period.
     - ``signoff run --only design,bench`` with the ``workload`` figures.
   * - 11
     - A fabric that sent three depth tiles before color tile 0 deadlocked, because depth tile 2
       waits for a buffer that only the fitter of tile 0 frees.
     - medium
     - The interface says the streams are independent and depth may lead color by at most one tile.
     - ``depth_lead`` (depth one tile ahead, and random interleaving).

Second review
-------------

A second reading of the plan found five more cases. Each held for the plan as written.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 12
     - Pass 2 started when grid rows 0 and 1 were solved, but a pixel of grid row 0 compares centers
       of grid rows 0 to 2, so a sample there with a row-2 label was judged against a stale plane.
     - high
     - Pass 2 starts when labels 0 to 11 are solved, and a sample whose label is not solved yet
       waits.
     - ``edges`` (a row-2 label inside grid row 0) against the model.
   * - 13
     - A thin superpixel with collinear samples, or one sample, has a singular system with weight
       above zero, and a saturating reciprocal gave depth 0.
     - high
     - With ``det`` = 0 the pass-1 plane is flat at the label's own weighted mean, and pass 2 keeps
       the pass-1 plane.
     - ``edges`` (a collinear superpixel) against the model.
   * - 14
     - Edge planes are stored in their own tile's coordinates and were evaluated in this tile's,
       leaving a seam on a continuous slope.
     - high
     - The blender evaluates left-tile planes at ``u2 + 64`` and top-tile planes at ``v2 + 64``
       (32 coarse samples), with the stored coefficients unchanged.
     - ``edges`` (a sloped surface across left and top edges) against the model.
   * - 15
     - "Each unit copies the pending set" let a tile be clustered with one setting and fitted with
       another.
     - high
     - Only the tile's descriptor takes the settings, those that the color port sampled with word
       0, and the copy travels with the tile.
     - ``cfgapply``, ``apply_waiting``.
   * - 16
     - The settings after ``rst_n`` alone were undefined while the ring still showed the programmed
       values.
     - medium
     - ``rst_n`` returns the pending set to its defaults, and software must apply again.
     - ``reset_clk`` (non-default settings applied, ``rst_n`` alone, frame checked at defaults,
       then re-applied).

Speed grade
-----------

The section of the specification on the 4K120 speed grade was reviewed in the same way, against
the requirements and the release 1.0 records, before its layout. The outline arithmetic held
(core about 70,100 um2, die about 72,600 um2 at the release's width). Each finding changed the
plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 17
     - ``DRU_LANES=4`` set only in the speed grade's design file never reached synthesis, which
       read the package without the define and built 3 lanes. The floorplan check took 3 or 4
       accumulator pairs, so a 21-macro layout passed it, and sign-off would then fail
       equivalence and the gate-level runs against a 4-lane RTL. CI built only the 3-lane
       configuration.
     - high
     - The configuration is one make variable, ``CONFIG``. It selects the design file, whose
       defines reach synthesis, the equivalence reference and every simulation, the differing
       settings, the sign-off configuration and a build folder of its own. The floorplan stage
       and its check hold the macro count to the configuration's lanes.
     - The 4-lane floorplan reports 23 macros and 4 accumulator pairs. ``make CONFIG=dru_4k120
       ci-flow`` shows the floorplan check failing on the 3-lane stitched layout, and the
       3-lane one on the 4-lane layout. CI runs the bench at ``FIGURE lanes 3`` and ``FIGURE
       lanes 4`` and both configurations through scan stitching.
   * - 18
     - The crossing entry for the collar fail flags matched ``u_cluster.u_acc*``, but the fourth
       accumulator lies under the generate scope ``g_lane3``, so its two fail flags would cross
       into the ring domain unlisted. At 3 lanes they are tied off, so the release never
       exercised the entry.
     - medium
     - ``signoff/dru_4k120.toml`` adds ``u_cluster.g_lane3.u_acc3.u_a*.u_collar.fail``, and every
       instance pattern of that configuration is checked against the 4-lane netlist.
     - The crossings check of ``dru_4k120`` lists both ``g_lane3`` fail flags as qualified, with
       no unlisted crossing, and ``make CONFIG=dru_4k120 crossing-patterns`` finds every
       pattern of the configuration's crossing entries among the crossings of its sign-off run.
   * - 19
     - The plan kept the 3-lane RTL byte-identical but said nothing of the flow. A 4-lane
       floorplan, grid or outline change in a shared script would lay the 3-lane release out
       again, with margins of 8.3 ps setup and 8.1 ps hold, so its record would no longer hold.
     - medium
     - Every layout choice of the speed grade is a setting of its configuration. A shared change
       that moves the 3-lane layout is followed by a whole 3-lane sign-off with a new record.
     - After the speed grade's last flow change, the 3-lane flow is rebuilt and its routed DEF
       compared with the release record's hash.
   * - 20
     - The release gate for the speed grade named the sign-off run alone, so SLVT share, scan
       chain balance and shift, the four-state reset and the view checks would never be measured
       on the 4-lane layout.
     - medium
     - The gate is the whole sign-off run plus the project's own checks on the same layout.
     - ``make CONFIG=dru_4k120 own-checks`` on the 4-lane routed layout, with its figures in the
       README.
   * - 21
     - A die ceiling of 73,500 um2 left 476 um2 for the fourth lane's logic above the estimate,
       taken from a trial synthesis before the re-pipelining. A larger lane could not meet both
       the 53% start and the ceiling.
     - medium
     - The ceiling is 74,000 um2, and the 4-lane netlist is synthesized and its tile period
       measured before any layout. The outline comes from 53%, not from the ceiling.
     - The 4-lane synthesis record: 16,967.5 um2 of logic, 53.02% start, a die of 72,723 um2,
       and 4,384 cycles a tile.

Release 1.2
-----------

The plan for release 1.2 (scan test, spare and decoupling cells, committed views and read-back in
both configurations) was reviewed in the same way, against the requirements and the release 1.1
records. The outlines stay fixed with 59 and 1,277 um2 under their ceilings, about 1% of spare
cells adds 0.1% to 0.3% of utilization, and the static drop and SLVT share barely move. Each
finding changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - The collars select on ``bist_mode`` alone, so during shift every macro reads, and writes
       wherever the half-shifted state sets its write enable, with addresses from the shifting
       flops. The capture pulse then loads the channel read registers from the read made at the
       last shift clock. An expectation loaded with the register state and with the macro arrays
       taken once at scan entry has those read registers (about 2,200 bits at 3 lanes, 2,304 at 4)
       unknown or stale, and the arrays wrong from the second pattern on, so either every macro
       read path is masked or a correct netlist fails.
     - high
     - For each pattern, each macro's array and read register are copied from the simulation of
       the final netlist at the capture edge into the expectation, and the masked bits are
       reported by register and macro.
     - The scan test simulation of each configuration (``make scan-test``), with its masked-bit
       report, and its two bad inputs failing it (``make test-scan-test``).
   * - 23
     - The views were written with the constraint writer's date stamp, so every clean build
       would differ from a committed copy in its header line. ``rebuilt`` allows a tolerance only
       for Liberty figures, so it would fail on every run. The abstract and model headers carried
       library paths too.
     - high
     - Every view is written with no date, path, user or tool name in it, and two builds are
       compared byte for byte before the views are committed.
     - Two builds of the views compared byte for byte, and ``rebuilt`` passing in the whole
       sign-off run of each configuration.
   * - 24
     - The ``nets_rerouted`` goal of the metal-only ECO was set to the touched nets, but the
       detailed router on a routed block moves the wires of neighbouring nets, and can stop on an
       untouched pin, after which that net is rerouted too. The count then exceeds the goal. A
       moved clock trunk is not seen by ``clock_tree``, and the plan asked only for non-negative
       hold, while the block keeps 8 ps at FF for flat timing in the chip.
     - high
     - Only the touched nets are routed, in a session where every other net is held as special
       wiring, and their wires are put into the patched layout. A net that the router still moves
       is named in the ECO record and counted in the goal. Each mode and corner keeps its slack
       within 0.5 ps of the base, and hold at FF at least 8 ps.
     - The ECO record's list of rerouted nets against the goal, ``frozen`` and ``goals`` in the
       whole sign-off run of each ECO configuration, and ``make eco-timing`` (with its bad input,
       ``make test-eco-timing``) on that run's figures.
   * - 25
     - Sign-off's DRC runs on a seeded sample of 10 um windows (141 of 703 in ``dru``, 149 of 741
       in ``dru_4k120``). The ECO's wires lie in a few windows near the ring clusters, which the
       sample can miss, so a spacing error on a new connection could pass.
     - medium
     - An own check runs the kit's whole deck on clips of every window that a touched net
       crosses, in the base GDS and the ECO GDS, and fails on any marker that the ECO adds there,
       the rules that sign-off leaves unjudged included.
     - ``make clip-drc`` in each ECO configuration, and its bad input, an ECO GDS with one new
       wire moved to break spacing (``make test-clip-drc``).
   * - 26
     - The spare flow marks every spare cell and its tie net dont_touch, so the ECO's first
       disconnect or connect would stop with an error.
     - medium
     - The ECO script clears dont_touch on each spare that it uses and on the tie net that it
       takes pins from, and the integration notes say so.
     - The ECO stage's log (``build/<config>/eco/edit.log``), and the ``frozen`` figures of the
       whole sign-off run.

Lesser points taken into the plan:

* The exit from scan resets both domains in the order of the integration notes, because after
  ``rst_n`` alone the ring node keeps a scanned request that the ``clk`` side takes as an apply.
* Sign-off's ``equiv`` holds ``test_mode`` at 0, so a separate equivalence run at ``test_mode`` 1
  and ``scan_en`` 0 proves the capture logic, and the registers that cross between ``ring_clk`` and
  ``clk`` are judged apart at zero delay.
* The kit has no two-input multiplexer, so the spare clusters use AO22.
* The decoupling cells have no Liberty view and no model of their own, so they leave the written
  netlists like the filler.
* Mutants are drawn without assertions and the bench sees only the ports, so a survivor is caught
  at the ports or through the project's own macro models.
* The short scan test in CI runs beside the bench steps, not after the flow steps.
