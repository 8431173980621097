DRU specification
=================

The depth refinement and upsampling unit (DRU) of the multi-view display processor takes 64x64
tiles of 10-bit YCbCr color and the matching 32x32 coarse depth with 8-bit confidence, and
returns 16-bit depth at full resolution. Each tile is split into 16 superpixels by four
iterations of clustering on color and position. A plane is fitted to the coarse depth of each
superpixel, refitted without the samples that lie far from it, and evaluated at every pixel.
Near a superpixel boundary the neighbour's plane is blended in. The block is one flat level in
ASAP7 at 1,188 MHz with 21 SRAM macros at ``LANES`` = 3 (23 at 4 lanes), memory BIST and scan.

What is seen at the ports and on the register ring is in *DRU interface*. This page describes
how the block works and where its sizes come from. The reference model in ``model/`` is the
executable form of the arithmetic below.

Pipeline
--------

Three tiles are in flight. While tile ``k`` is clustered, the plane fitter works on tile ``k-1``
and the blender on tile ``k-2``, and the loaders fill the buffers that have been freed.

.. list-table::
   :header-rows: 1
   :widths: 18 58 24

   * - Unit
     - Work
     - Rate
   * - Port registers
     - One flop for every stream bit next to its pin, with a registered ready. The color port
       samples the pending settings beside each word that it accepts
     - one word a cycle
   * - Loader
     - Writes 1,024 color words and 512 depth words a tile, captures the 16 seed pixels and
       copies the settings sampled with word 0 into the tile's descriptor
     - one word a cycle on each stream
   * - Color read
     - Reads one 128-bit word a cycle from the tile being clustered and copies it to every lane.
       At ``LANES`` = 3 a gearbox reads three words every four cycles
     - 4 pixels a cycle
   * - Assignment lanes
     - Weighted distance to nine centers, smallest wins
     - one pixel a cycle each
   * - Accumulators
     - Read-modify-write of the winning label's sums, with a bypass
     - one update a cycle each
   * - Center update
     - After iterations 0 to 2, adds the lanes' sums and divides them into new centers
     - at most 40 cycles
   * - Label store
     - Packs 16 labels a word in the last iteration and captures the edge labels
     - one word per 4 cycles
   * - Plane fitter
     - Two passes over the 1,024 coarse samples, accumulating nine moments per label
     - one sample a cycle while the label repeats
   * - Plane solver
     - Solves each label's 3x3 normal equations with exact integers
     - one solve every 40 cycles
   * - Plane store
     - Two plane sets (one written by the solver, one read by the blender) and the line buffer
       of bottom-edge planes
     -
   * - Blender
     - Evaluates each pixel's plane and blends in a neighbour's near a boundary
     - 4 pixels a cycle
   * - Ring node
     - Ring protocol, shadow registers, configuration handshake, BIST status
     - ``ring_clk``
   * - BIST
     - Four March C- controllers and one collar per macro
     - ``clk``

Buffers are handed on by credits. The loader owns a color set and a depth buffer until clustering
and the fitter have finished with them. A label buffer is owned by clustering, the fitter and the
blender of one tile in turn, and a plane set by the fitter and then the blender of one tile.

Clustering
~~~~~~~~~~

The 16 centers hold color (Y, Cb, Cr) and position (x, y) in flops. Center ``i + 4j`` starts at
the seed pixel of grid cell ``(i, j)``, the pixel at ``x = 16i + 8``, ``y = 16j + 8``.

Each of the four iterations labels every pixel of the tile. A pixel in grid cell ``(cx, cy)``
compares the nine centers of the 3x3 block of cells whose origin is ``(cx - 1, cy - 1)`` clamped
to 0..1 in each axis, so every pixel sees exactly nine of the sixteen. The distance is

``d = wc * (|Y - Yc| + |Cb - Cbc| + |Cr - Crc|) + ws * (|x - xc| + |y - yc|)``

in exact unsigned integers, and the smallest distance wins, the lowest index on a tie.

At 4 lanes lane ``i`` takes pixel ``i`` of each color word. At 3 lanes the gearbox hands lane
``i`` the stream pixels ``3k + i``. Each lane has its own accumulators (AC for the three color
sums, AP for the two position sums and the count), addressed by iteration parity and label, so
the banks alternate by iteration. A valid flag per label and bank marks the labels touched in the
iteration, and an untouched label reads as zero, so no bank is ever cleared. A label that repeats
on consecutive cycles is forwarded from the update in flight instead of being read from the
regfile.

After iterations 0, 1 and 2 the center update reads the 16 labels of the finished bank from every
lane, adds the lanes, and divides each sum by the label's count in five pipelined dividers
(``floor``). A label with no pixels keeps its center. The labels of iteration 3 are the tile's
label map.

Plane fitting
~~~~~~~~~~~~~

Coarse sample ``(sx, sy)`` sits at ``u = sx - 16``, ``v = sy - 16`` from the tile center. It has
depth ``z``, confidence ``w`` and the label of pixel ``(2sx, 2sy)``. Each label collects

``S = sum w``, ``Su = sum wu``, ``Sv = sum wv``, ``Suu = sum wu^2``, ``Suv = sum wuv``,
``Svv = sum wv^2``, ``Z = sum wz``, ``Zu = sum wuz``, ``Zv = sum wvz``

and pass 1 also collects the tile totals ``ST`` and ``ZT``. The fitted plane is
``z = c0 + gx*u + gy*v``, stored as ``c0`` in 1/64 depth units (24 bits, signed) and ``gx`` and
``gy`` in 1/256 depth units per coarse sample (20 bits, signed).

With ``A = [[S, Su, Sv], [Su, Suu, Suv], [Sv, Suv, Svv]]`` and its adjugate ``C``, the solver
computes ``det = S*C00 + Su*C01 + Sv*C02`` and ``N = C * [Z, Zu, Zv]`` exactly. ``det`` is never
negative, because ``A`` is a weighted Gram matrix. The coefficients are

``c0 = q(N0, 6, 24)``, ``gx = q(N1, 8, 20)``, ``gy = q(N2, 8, 20)``, where
``q(N, F, W) = sign(N) * min(floor(|N| * 2^F / det), 2^(W-1) - 1)``.

Planes that the normal equations do not define are defined as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - After pass 1
     - After pass 2
   * - ``S = 0``
     - Flat plane at the tile mean, ``c0 = floor(64*ZT/ST)``, or 0 when ``ST = 0``
     - The pass-1 plane
   * - ``S > 0`` and ``det = 0``
     - Flat plane at the label's own mean, ``c0 = floor(64*Z/S)``
     - The pass-1 plane

The flat ``c0`` saturates at ``2^23 - 1``. In pass 2 a sample counts only if ``w > 0`` and
``|256*z - (4*c0 + gx*u + gy*v)| <= 256*T``, with the pass-1 plane of its label.

Edge planes
~~~~~~~~~~~

When a tile's final planes are solved, the plane store reads the four planes that the tile above
left in the line buffer P, then writes its own bottom-edge planes in their place, takes the four
right-edge planes of the tile to its left from the right-edge register, and loads that register
with its own. An edge plane is the plane of the label found at the middle of each 16-pixel
segment of the bottom row (pixel ``(16s + 8, 63)``) or of the right column (pixel
``(63, 16s + 8)``). P holds four planes for each of 64 tile columns.

Blending
~~~~~~~~

A pixel's own depth is its label's plane evaluated at ``u = (px - 32)/2``, ``v = (py - 32)/2``
and clamped to 0..65,535. In fixed point, with ``u2 = px - 32`` and ``v2 = py - 32``:

``eval = clamp((8*c0 + gx*u2 + gy*v2 + 256) >> 9, 0, 65535)``

With a boundary width ``W`` above 0 the blender looks, in this order, at the pixel ``W`` above,
``W`` to the left, ``W`` to the right and ``W`` below, and takes the first whose label differs from
the pixel's own. A position outside the tile always counts as a different label. Above the top row
it takes the tile above's edge plane of that column's segment, and left of the left column the left
tile's edge plane of that row's segment, if the tile has that neighbour, and otherwise it goes on to
the next direction. These planes belong to the neighbouring tile's coordinates, which are 32 coarse
samples away, so they are evaluated with ``v2 + 64`` or ``u2 + 64``. The neighbour's depth is its
plane through the same ``eval``, clamp included. Pixels beyond the right and bottom edges are not
looked at, because those tiles are not yet fitted. The output is

``(own * (256 - B) + neighbour * B + 128) >> 8``

or the own depth when no neighbour applies.

Throughput budget
-----------------

The requirement is ``LANES/4`` pixels a cycle, so at 4 lanes a tile must take at most 4,800
cycles, and ``tile_cycles * lanes`` may not exceed 19,200 at either lane count.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Unit
     - Cycles a tile (4 lanes)
     - Derivation
   * - Loader
     - 1,024
     - one color word a cycle
   * - Clustering
     - about 4,300
     - 4 x 1,024 + 3 center updates of at most 40 + lane refills
   * - Plane fitter, worst case
     - about 4,550
     - two passes of 2,048 when the label changes at every sample (the single-port moment
       memory then needs a read and a write a sample), plus the 12 pass-1 solves of 36 cycles
       that pass 2 waits for
   * - Blender
     - 1,024
     - four pixels a cycle, leaving 3,700 cycles for back-pressure

Pass 2 follows pass 1 at once, and each sample waits until the pass-1 plane of its own label is
solved. A sample of grid row 0 can carry a label from grid row 2, so the first samples of pass 2
wait for up to twelve planes (labels 0 to 11), about 470 cycles. The pass-2 solves of a tile overlap the first pass of the next tile, and
the moment memory is double-buffered by tile for this. A solver read of the moment memory takes
the port for one cycle and stalls the fitter for that cycle.

The time from a tile's clustering to its fitted planes depends on its label map, by up to
2,000 cycles between a smooth tile and a striped one. So that this does not reach the output
stream, the fitter hands a tile to the plane store no earlier than 5,200 cycles after its fit
started, which is longer than the slowest fit. Output tiles then leave at the rate at which
tiles enter the fitter, whatever their label maps.

At 3 lanes clustering takes about 5,600 cycles and the part ships as 4K at 90 Hz. ``LANES`` is 3
in this build (see the run table for the trial synthesis that chose it).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 8 20 54

   * - Name
     - Count
     - Kit macro
     - Contents and word map
   * - C0 to C7
     - 8
     - fakeram_256x128
     - Two color tiles, C0 to C3 and C4 to C7, a macro per 16 rows, four pixels a word as they
       arrive
   * - L0 to L2
     - 3
     - fakeram_256x64
     - One label map each. Address ``y*4 + x/16``, label of pixel ``x`` in bits
       ``4*(x mod 16) + 3 : 4*(x mod 16)``
   * - D0, D1
     - 2
     - fakeram_256x128
     - One coarse depth tile each. Address ``sy*8 + sx/4``, sample ``sx mod 4`` in bits
       ``24*(sx mod 4) + 23 : 24*(sx mod 4)``
   * - AC0 to AC3, AP0 to AP3
     - 8 (6 at 3 lanes)
     - fakeregfile_64x64
     - AC holds the three color sums, AP the two position sums and the count, written together.
       Address ``{iteration parity, label}``, so half of each is unused
   * - M
     - 1
     - fakeram7_64x256
     - Moments, address ``{tile parity, pass, label}``, 255 bits a word
   * - P
     - 1
     - fakeram_256x64
     - Bottom-edge planes, address ``{tile column, segment}``

The moment word holds ``S`` (18 bits), ``Su`` and ``Sv`` (23 bits, signed), ``Suu`` (26), ``Suv``
(27, signed), ``Svv`` (26), ``Z`` (34), ``Zu`` and ``Zv`` (39, signed) from bit 0 up. Each width
comes from 1,024 samples of confidence 255, ``|u|, |v| <= 16`` and depth below 65,536, so no sum
can overflow. At 4 lanes a lane sees 1,024 pixels a tile, so 20-bit color sums and 16-bit
position sums suffice. At 3 lanes a lane can see 1,366, and the sums widen to 21 and 17 bits.

Every macro sits behind a wrapper that adds a multiplexer, selected by ``bist_mode``, to its
address, data and enable inputs, so that the collar drives the macro in BIST. The read data goes straight to the functional logic. The
macros have only a typical timing view, so they get a 10% derate at sign-off, and every figure
that rests on them is an estimate.

Clocks, resets and modes
------------------------

``clk`` runs the whole datapath, every macro and the BIST. ``ring_clk`` runs the ring node, the
shadow registers and the BIST status registers, and is asynchronous to ``clk``. The settings
cross to ``clk`` by a four-phase request and acknowledge in which the ring holds the shadow
registers stable while busy, and the status crosses back with the acknowledge. The BIST result
crosses to ``ring_clk`` behind a synchronized done, with the data held.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. In ``test_mode`` the synchronizer is bypassed so that scan controls the reset. Every
other flop has a synchronous reset or none, because the ASAP7 scan flop has no reset pin. The
minimum reset length of 40 ns covers two ``ring_clk`` synchronizer stages plus margin, and is far
longer than the three ``clk`` cycles that the clk side needs.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
     - ``clk``
     - ``ring_clk``
   * - func
     - 0
     - 0
     - 0
     - 841.7 ps
     - 10 ns
   * - bist
     - 0
     - 0
     - 1
     - 841.7 ps
     - 10 ns
   * - shift
     - 1
     - 1
     - 0
     - 10 ns
     - 10 ns
   * - capture
     - 1
     - 0
     - 0
     - 10 ns
     - 10 ns

In shift the tester drives both clocks from one 100 MHz source, so the two clocks are timed
together there. Uncertainty is 25 ps for setup and 10 ps for hold on every clock, with 5% OCV.

Both configurations also sign off scan capture, the cycle between two shifts in which every flop
takes its functional input. The tester pulses both clocks from the same 100 MHz source as in
shift, so the two clocks are timed together and each path between them has a setup and a hold
check. Because ``test_mode`` bypasses the reset synchronizers, the tester drives every
register's reset from ``rst_n`` and ``ring_rst_n``, and holds them steady around each pulse.
``scan_in`` is not captured and ``scan_out`` is not read in this mode, so their 4 ns budgets
apply only in shift. Release 1.0 of ``dru`` timed no capture mode, and release 1.2 adds it with
the speed grade's constraints, clock entries and reset crossing.

Timing budgets
~~~~~~~~~~~~~~

At the slow corner (SS, 0.63 V, 100 C) a register-to-register stage has 841.7 ps less 25 ps of
uncertainty, about 40 ps of clock-to-output and setup, and 5% derate, which leaves about 650 ps
of logic. A macro output arrives about 240 ps into the cycle (218 ps plus the 10% derate).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Path
     - Budget
   * - Accumulator read, bypass, add, collar, write
     - 240 ps regfile output, then about 350 ps for the bypass select, the 20-bit add and the
       collar multiplexer, within one cycle
   * - Color read to the lanes
     - Macro output into a read register in the channel, then up to about 150 um of wire and
       the set select in the next cycle
   * - Stream ports
     - 841.7 - 340 - 25 leaves about 475 ps for an input, and 841.7 - 380 - 25 about 435 ps for
       an output, with the port flop next to the pin
   * - BIST broadcast
     - One register stage at each collar, a registered compare of each 16-bit group in the read cycle, and the sticky flag a cycle later

Hold is repaired twice. The clock tree stage pads paths to 5 ps on estimated wires, and the
routed repair pads every path under 8 ps at the fast corner on extracted wires. When the block is
timed flat inside the chip, hold within it can read up to 6 ps worse than the block alone (the
chip's clock tree and its reconvergence credit differ), so the block keeps about 8 ps at
sign-off. The routed repair also aims setup at 8 ps, about 1% of the period, so that the hold
buffers placed after it and any later ECO leave the last paths above zero.

The worst hold path of every mode can end at a scan input (``SI``), also in the function and
capture modes, which hold ``scan_en`` low. The kit's scan flop gives ``SI`` one setup and one hold
check without a condition, beside the checks that are conditioned on ``SE``, and case analysis
cannot switch off a check that has no condition. The path is the same wire from the neighbour's
``QN`` with the same clock edges in every mode, and shift must meet its hold anyway, so timing it
in the other modes adds no buffer. It is therefore left timed, and no exception is written for it.

Planned size
------------

The plan's first estimate was about 50,000 cells. The RTL of release 1.4 synthesizes to 102,934
cells at ``LANES`` = 3, 102,913 of them logic, with 23,456 registers and 34,828.7 um2 of cell and
macro area at the slow corner (record *Release 1.4: settings repairs and new layouts of both
configurations*). The trial synthesis record breaks the count down
by unit as follows, and the re-pipelining added about 6,000 registers and their logic across
the lanes, the fitter and the blender.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells (trial synthesis)
   * - Each of the three lanes, with its nine weighted distances
     - about 11,000
   * - Plane fitter and exact-integer solver
     - about 24,000
   * - Plane store and blender
     - about 18,000
   * - Loader, buffers, collars, BIST, ring and ports
     - the rest, about 16,000

Neither build is padded or cut to meet the estimate.

The 4K120 speed grade
~~~~~~~~~~~~~~~~~~~~~

The speed grade is the same block at ``LANES`` = 4, the configuration ``dru_4k120``. Its RTL
differs only by the define ``DRU_LANES=4``. In release 1.4 it synthesizes to 115,415 cells
(115,392 of them logic), with 25,505 registers and 36,973.0 um2 of cell and macro area at the
slow corner. By the cells' LEF areas (``make unit-area``) the logic takes 17,109.7 um2 against
15,424.0 um2 at 3 lanes, as the table gives by unit. The fourth lane and its accumulator logic
take 1,621.6 um2, more than the plan's 1,400 um2, and the 3-lane gearbox goes, so the logic grows
by 1,685.7 um2 in all. The 3-lane synthesized netlist is unchanged by the configuration.

.. list-table::
   :header-rows: 1

   * - Unit
     - Logic area at 3 lanes, release 1.4 (um2)
     - Logic area at 4 lanes, release 1.4 (um2)
   * - Plane fitter and solver
     - 3,392.0
     - 3,387.5
   * - Blender
     - 2,306.7
     - 2,320.3
   * - Cluster control, color read, center update, label store
     - 1,694.7
     - 1,674.3
   * - Lanes, each
     - 1,415.8 to 1,444.6
     - 1,433.1 to 1,465.4
   * - Accumulator logic, each pair
     - 195.1 to 195.7
     - 188.5 to 190.9
   * - Plane store
     - 1,040.7
     - 1,052.7
   * - Loader, buffers, ports, ring, BIST and the rest
     - 2,127.2
     - 2,142.7

At 4 lanes the workload run measures 4,384 cycles a tile, so ``tile_cycles * lanes`` is 17,536
against 19,200, and at 1,188 MHz a 4K frame of 2,025 tiles takes 7.47 ms, 133.8 frames a second
against 4K at 120 Hz.

Floorplan
---------

The outline is fixed at 186.786 x 369.090 um (68,941 um2), a core of 3,379 sites by 1,351 rows
(182.466 x 364.770 um) inside a 2.16 um margin. It was derived once from the frozen RTL's
synthesized netlist, whose 15,468 um2 of cells and 19,814 um2 of macros fill 53% of that core,
at an aspect ratio of 2:1 with the long west edge toward the fabric. The outline does not
follow later netlists, so a netlist change cannot move it, and the die must stay within
69,000 um2. The 21 macros of the 3-lane build are eight 256x128 for color and two more for
depth at 1,404 um2 each, four 256x64 at 702, six regfiles at 234 and M at 1,556. The 4-lane
build adds two regfiles.

The speed grade's outline is derived the same way from its own synthesized netlist. Its
37,250.0 um2 of cells and macros at 53% need a core of 70,283 um2, or 1,426.6 rows at the
release's width. The outline is fixed at 3,379 sites by 1,426 rows (182.466 x 385.020 um), so
the die is 186.786 x 389.340 um (72,723 um2), within the speed grade's ceiling of 74,000 um2,
and the start is 53.02%. The tiers are as at 3 lanes, so the middle band is 20.25 um taller
(94.3 to 299.2 um) and holds the fourth accumulator pair.

The 84 um tall macros form a tier along the north edge (C0 to C3, D0, D1) and one along the
south edge (C4 to C7, then the label and plane column), as pairs whose pin faces look at each
other across a channel of about 12 um that opens into the middle band. A channel holds the
pair's collars, read registers and hold buffers, and is a buffer-only partial blockage so that
the placer cannot fill it with other logic. Every macro keeps its pins on a vertical edge (R0
or MY), because they are on M4. Each macro has a 2 um keep-out on every side, and no two macros
stand closer than two keep-outs, so that no pin face is hemmed in by a neighbour.

The four 42 um tall macros form the last pair of the south tier, at its east end. The label
buffers feed the lanes in the middle band and the fitter beside M to the north-east, and P feeds
the blender, which sits in the band just above the pair. So L0 is stacked under L1 in the west
column, and L2 under P in the east column, with P on top, nearest the blender. Each stacked
macro starts on the first row above the keep-outs of the one below it, so the column is 88.2 um
tall and the middle band starts 4.2 um higher than above a single 84 um macro.

The middle band holds all logic, with the regfiles and M placed among the units that use them,
so that the accumulator loop and the center update stay local. The accumulator pairs stand in
one column, at a third of the core width, one pair per lane spaced evenly over the band's height,
with each lane's logic between its pair's pin faces. The placer puts the center update among
them. The regfiles and M start on a row boundary, so that no cell row ends under a macro edge.

The 262 stream pins alternate along the west edge in groups of four (two color bits, one depth
bit, one output bit) in the fabric's order, with the valid and ready pins of each stream and
``clk`` and ``rst_n`` at the middle. They are on M4 and M6 alternately. Ring, scan and BIST pins
are on the east edge. Each edge's pins are spread evenly over the core's height, so the pitch
follows the outline: 1.382 um on the west edge and 6.289 um on the east edge at 3 lanes, and
1.458 and 6.638 um at 4 lanes. Signals route on M1 to M7. M8 and M9 carry the chip's grid.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails under the cell rows, M5 and M6 straps at a 5.4 um pitch, M7 straps
at 10.8 um, and M8 and M9 straps at 10.8 um that carry the block's supply pins. The sign-off
feeds each rail over its M9 pins, and the static drop must stay within 3% (21 mV) of 0.7 V on
each rail, at the power of the workload run.

The macros draw most of the current. In the workload power of the first routed layout, each
regfile took 8.0 mW (its Liberty power at the workload's activity plus the 1.5 mW that the
limits add), each 256x128 6.3 mW, each 256x64 4.8 mW and M 6.4 mW. The middle band draws about
69 mW, or 99 mA, of which the six regfiles take 48 mW and the cells 15 mW. So a regfile, at
11.5 mA into an 8.4 x 28 um footprint, is the densest load on the grid.

The sheet resistances of the sign-off extraction give these strap resistances.

.. list-table::
   :header-rows: 1

   * - Layer
     - Strap width (um)
     - Resistance (ohm/um)
     - Pitch of each rail (um)
     - Via to the layer above (ohm a cut)
   * - M4 (macro supply pins)
     - 0.096
     - 5.07
     - 1.536 in a regfile
     - 11.8
   * - M5
     - 0.12
     - 3.86
     - 5.4, and 1.08 over each regfile
     - 11.8
   * - M6
     - 0.288
     - 1.32
     - 5.4
     - 8.2
   * - M7
     - 0.544
     - 0.74
     - 10.8
     - 8.2
   * - M8 and M9
     - 1.6
     - 0.25
     - 10.8
     - 6.3

With the first grid, one M5 strap of each rail crossed a regfile (5.4 um pitch over an 8.4 um
macro), so all 11.5 mA entered through the 18 vias of that strap and ran along its 0.12 um
width to five M6 crossings. The M6 straps then met a single M7 strap, which ran on for up to
10.8 um to the nearest M8 strap at a 21.6 um pitch, and the M8 strap for up to 10.8 um more to
an M9 pin. Each leg took 4 to 6 mV, and the regfile's pins read 22.3 mV (3.19%).

The drop is shared out as follows, so that the sum stays near 2% with a third of the limit
left as margin.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Allowed drop (mV)
     - What sets it
   * - M4 pins, M4 to M5 and M5 to M6 vias at a regfile
     - 3
     - eight M5 straps of each rail at 1.08 um over each regfile, 18 vias each
   * - M5 and M6 straps
     - 3
     - 5.4 um pitch, at most 2.7 um of M5 to an M6 strap
   * - M7 straps
     - 4
     - 10.8 um pitch, at most 5.4 um of M7 to an M8 strap
   * - M8 straps to the M9 pins
     - 4
     - 10.8 um pitch on both layers, which halves both legs

The denser M5 lies only over the regfiles, where the signal layers below M5 are blocked anyway,
and M8 and M9 carry no signals. So the change takes no signal tracks outside the regfiles'
footprints. A denser M7 (5.4 um) would take 10% more of the top signal layer for 0.2% less
drop, so M7 keeps its pitch.

The speed grade keeps these rules. Its band is 20 um taller and holds eight regfiles, and the
workload power of its first layout (sign-off power check, 197 mW in all at TT) puts 110 mW, or
158 mA, in the band: 64 mW in the eight regfiles, 40 mW in the cells and 6.4 mW in M. The band's
current grows by about half over the 3-lane figure above, but it enters through more of the same
straps, because the M8 and M9 straps and their pins run over the whole height. The densest load
is still one regfile at 8.0 mW (11.4 mA) in its own footprint, under its own eight M5 straps of
each rail, so each leg of the budget above carries the same current as at 3 lanes. The sign-off
analysis of that layout reads 1.22% on VDD, against 1.39% at 3 lanes. The taller grid has more
M9 pins for the same loads, but what lowers the figure was not analysed.

Clock tree
~~~~~~~~~~

The ``clk`` tree starts at the middle of the west edge. The macros' clock pins hang on the
register tree, so that they are not clocked ahead of the flops that feed them. Clock gates
(ASAP7 ICG, test enable from ``test_mode`` or ``scan_en``) sit on the lanes, the fitter, the
solver, the blender, the BIST controllers and the collar comparators.

The ``ring_clk`` tree is only three levels deep, so it would reach its registers about 200 ps
before the ``clk`` tree reaches its own. In shift and capture both clocks come from one tester
source, and that lead would cost hold buffers on every path between the two clocks. The tree
stage therefore delays ``ring_clk`` at its root, one buffer at a time, until the mean arrival of
its registers meets that of the ``clk`` registers at the slow corner on estimated wires (8
buffers in ``dru`` and 10 in ``dru_4k120``). In function and BIST mode the two clocks stay
asynchronous, so the delay changes no timed path there.

Scan
~~~~

Scan has 16 chains of lengths within 5% of each other, stitched by location after a first global
placement. A chain changes clock at most once, through a lockup latch, and never ends on the
first stage of a synchronizer. Each chain takes a stripe of the core, runs west along its lower
half and back east along its upper half, and keeps the flops of one clock gate together, ordered
by the gate's mean x. Neighbours behind different gates sit on branches that the tree balances
only coarsely, and with chains ordered by x alone such pairs took most of the hold buffers of
the tree stage.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a late fix can be made in the metal layers alone. They
stand in clusters of nine cells, one of each kind below, with a ``TIELOx1`` tie cell of the
cluster's own that holds every input low. Their outputs are left open. All are RVT cells that the
layout's dont-use list allows, which bars the ``xp`` sizes. The kit has no two-input multiplexer,
so ``AO22x1`` stands in for one.

The spare flop's clock pin is on ``clk``, so that the flop hangs on the clock tree from the start.
A metal-only fix can connect its data pins, but it cannot add a clock buffer. The data input is
tied low and the output is open, so the flop starts and ends no timed path.

The kinds are the families that a fix most often needs, and the synthesized netlists
(``build/synth/cells.txt``) use all of them. Flops and inverters are each about a fifth of the
cells.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Synthesized cells of the family, ``dru``
     - Synthesized cells of the family, ``dru_4k120``
   * - ``dff``
     - ``DFFHQNx1``
     - 23,450
     - 25,499
   * - ``inv``
     - ``INVx1``
     - 21,379
     - 24,047
   * - ``nand2``
     - ``NAND2x1``
     - 3,085
     - 3,464
   * - ``nor2``
     - ``NOR2x1``
     - 2,140
     - 2,544
   * - ``xor2``
     - ``XOR2x1``
     - 2,422 (XOR2 and XNOR2)
     - 3,145
   * - ``aoi21``
     - ``AOI21x1``
     - 688
     - 826
   * - ``oai21``
     - ``OAI21x1``
     - 774
     - 924
   * - ``ao22``
     - ``AO22x1``
     - 225
     - 315
   * - ``buf``
     - ``BUFx2``
     - 186
     - 180

The spares come to about 1% of the synthesized logic cells. That is 1,029 of the 102,913 cells of
``dru``, or 114 clusters of nine, and 1,154 of the 115,392 cells of ``dru_4k120``, or 128
clusters. The clusters stand on square grids, which are denser over the lanes and beside the
fitter, the blender and the ring node, where a fix is most likely. Both configurations take the
pitches in ``flow/settings.mk``, which give the following clusters in the release 1.4 layouts, so
the spares come to 0.94% of the synthesized cells of ``dru`` and 0.91% of those of ``dru_4k120``.
The clusters follow the first global placement, so another netlist gives other counts.

.. list-table::
   :header-rows: 1

   * - Region
     - Follows the cells of
     - Grid pitch
     - Clusters, ``dru``
     - Clusters, ``dru_4k120``
     - Cells per cluster
     - Kinds
   * - ``ring``
     - ``u_ring.*``
     - 6 um
     - 6
     - 3
     - 9 and a tie
     - all nine
   * - ``fit``
     - ``u_fit.*``
     - 14 um
     - 27
     - 30
     - 9 and a tie
     - all nine
   * - ``blend``
     - ``u_blend*``
     - 14 um
     - 20
     - 23
     - 9 and a tie
     - all nine
   * - ``lane``
     - ``u_cluster.*``
     - 14 um
     - 44
     - 56
     - 9 and a tie
     - all nine
   * - ``core``
     - the rest of the core
     - 28 um
     - 10
     - 5
     - 9 and a tie
     - all nine
   * - All
     -
     -
     - 107 (963 cells, 0.94%)
     - 117 (1,053 cells, 0.91%)
     -
     -

Each unit's grid spans the middle 90% of that unit's cells, in x and in y, after the first global
placement. A point belongs to the first region in the table whose grid holds it, and the core's
grid takes the points outside all of them. A cluster is left out where it would come within 1 um
of a macro's keep-out or of a channel, or within 5 um of the pin face of a macro, so that the
wires into the macros keep their room. Detailed placement then legalizes the clusters with the
other cells.

The tie cells, the spare gates and the tie nets are marked dont_touch, so that no repair removes,
resizes or buffers them. The spare flops are not marked, because the clock tree builder must be
free to drive them. No path passes through a spare, so the timing repairs leave the flops alone.

BIST map
--------

Four controllers run March C- (``up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; any r0``)
in parallel, once with a solid background and once with a checkerboard. March C- takes 10
operations a word, so a 256-word macro takes 2,560 cycles a background and the run takes about
5,200 cycles, within the 12,000 allowed.

.. list-table::
   :header-rows: 1

   * - Controller
     - Macros
     - Ring status bits
   * - north
     - C0, C1, C2, C3, D0, D1
     - ``BIST_STATUS0`` bits 5:0
   * - south
     - C4, C5, C6, C7, L0, L1, L2, P
     - ``BIST_STATUS1`` bits 7:0
   * - accumulators
     - AC0 to AC3, AP0 to AP3 (write port and read port); AC3 and AP3 exist only at 4 lanes
     - ``BIST_STATUS2`` bits 7:0
   * - fitter
     - M
     - ``BIST_STATUS0`` bit 6
