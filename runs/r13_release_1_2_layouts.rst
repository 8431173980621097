Release 1.2: layouts with capture, spare cells and fewer hold buffers
=====================================================================

Both configurations were laid out again for release 1.2, with four changes to the flow: ``dru``
times the capture mode as its fourth mode, spare cells and decoupling cells join both layouts,
detailed placement repairs setup, and the clock tree stage no longer pads paths that the chain
order and the two clocks' insertion created. The runs below were made with ``make eco`` and
``make CONFIG=dru_4k120 eco`` at four threads a stage, from the synthesized netlists of the
releases, which did not change. Their final routed DEFs are byte for byte those that the release
run rebuilt in a fresh clone of commit f5d1f84 (record *Release 1.2: sign-off of both
configurations*).

Placed timing
-------------

The speed grade's placed timing missed by 51.5 ps at release 1.1, on a lane's color distance
carry chain of nine RVT full adders (``pixel_copy[30]`` to ``color_sum[58]`` in lane 2, 826 ps of
cells and no long wire). The tree stage's setup repair closed it then by sizing and threshold
swaps, so the same repair now runs once more at detailed placement, after ``repair_design``,
and placed timing is judged after it.

.. list-table::
   :header-rows: 1

   * - Placed setup WNS, SS, ideal clocks
     - Release
     - Release 1.2
   * - ``dru``
     - +8.8 ps
     - +37.4 ps
   * - ``dru_4k120``
     - -51.5 ps (6.1% of the period)
     - +20.0 ps

Hold buffers at the clock tree
------------------------------

Release 1.1 added 8,127 hold buffers at the clock tree at four lanes and 5,733 at three lanes
(117 of them during the setup repair). The tree stage now records, just before its hold repair,
every end with less than 50 ps of hold slack, with its class and the modes in which it has that
little, and after the repair counts each hold buffer against the recorded ends in its fanout
(``build/cts/hold_classes.txt``, written by ``flow/hold_classes.tcl``). The classes are a scan
chain path into ``SI`` or the lockup latch, a path between ``clk`` and ``ring_clk``, a path into
a macro pin, and any other functional path.

Two shares were made by the flow rather than by the design.

* Paths between the two clocks. Shift and capture drive both clocks from one tester source, so
  every path between them is timed for hold there. The ring tree is three levels deep and reached
  its registers about 200 ps before the ``clk`` tree reached its own, so each of those paths took
  about eight buffers. The tree stage now delays ``ring_clk`` at its root, buffer by buffer, until
  the mean arrival of its registers meets that of the ``clk`` registers at the slow corner
  (8 buffers in ``dru``, 10 in ``dru_4k120``).
* Chain neighbours. The chains ran by x alone, so neighbours often sat behind different clock
  gates, whose branches the tree balances only coarsely. In ``dru``, 3,177 of the 3,294 hold
  buffers on chain paths served such pairs. The chains now keep the flops of one clock gate
  together, ordered by the gate's mean x within each half stripe.

.. list-table:: Hold buffers at the clock tree of ``dru`` by class
   :header-rows: 1

   * - Class
     - Chains by x, ``ring_clk`` balanced
     - Chains by gate, ``ring_clk`` as built
     - Chains by gate, ``ring_clk`` balanced
   * - Scan chain neighbours
     - 3,304
     - 297
     - 242
   * - Between ``clk`` and ``ring_clk`` (shift and capture)
     - 10
     - 105 (13 shared with functional ends)
     - 5
   * - Into macro pins
     - 1,773 (and 168 shared with functional ends)
     - 950 (and 61 shared)
     - 841 (and 60 shared)
   * - Other functional paths
     - 485
     - 702
     - 446
   * - All, with those of the setup repair
     - 5,752
     - 2,112
     - 1,594

Each column is one run of the tree stage from the same placement flow, with four modes and the
spare cells; the last is the layout of release 1.2. Release 1.0 had 5,733 hold buffers at this
stage with three modes. A run of the release 1.0 settings with a first version of the
classification, which recorded only ends under 5 ps and left 2,497 buffers unclassified, counted
377 buffers on paths between the two clocks, in shift alone.

At four lanes the hold buffers of the clock tree stage fell from 8,127 to 2,371. Scan chain
paths took 5,152 buffers with chains by x and 358 with chains by gate, and paths between the two
clocks 14 with the ring tree balanced.

The remaining shares are the design's. The macros need about 50 ps of hold on every input, and
the functional ends are short paths between registers. By mode, every class but one is padded in
all four modes alike, because the same paths are timed with the same clock edges in each. Paths
into macro pins from the collar flops are timed in BIST alone (103 buffers in ``dru``), and the
paths between the clocks in shift and capture alone.

Spare and decoupling cells
--------------------------

The spare cells go in after scan stitching, as clusters on grids over the cells of the ring node,
the fitter, the blender and the lanes, and on a coarser grid over the rest of the core
(``flow/spares.tcl``; the specification derives the count and the mix). The filler places the
kit's decoupling cells first and plain filler in the rest. Both configurations kept their outlines.

.. list-table::
   :header-rows: 1

   * - Figure (``make layout-figures``)
     - ``dru``
     - ``dru_4k120``
   * - Spare cells, clusters
     - 1,107 in 123 (1.06% of 104,216 synthesized cells)
     - 1,062 in 118 (0.93% of 113,854)
   * - Spare cells by region: lane, fit, blend, ring, core
     - 495, 207, 234, 36, 135
     - 504, 261, 216, 54, 27
   * - Decoupling cells, area, share of the core
     - 98,504, 20,674.0 um2, 31.06%
     - 106,735, 21,527.1 um2, 30.64%
   * - Logic cells, SLVT share
     - 116,871, 5.50%
     - 128,106, 4.45%
   * - Utilization after routing
     - 57.15% (release 57.53%)
     - 57.43% (release 58.03%)

The spare flops hang on ``clk``, so that a metal-only fix can use them without a new clock
buffer, and the tree builder gave them their own leaves (about 500 more clock buffers in ``dru``
in the first layout with spares).

Routed results
--------------

Global route ended with no overflow in either configuration (usage 15.9% and 16.8%), with setup
at +21.9 ps and +11.4 ps at SS and hold at -0.7 ps and -3.3 ps at FF before the routed repair.
Detailed routing left no router violation, and the routed repair touched the failing ends only.

.. list-table:: Final timing of the flow, routed and extracted (``build/route/final.txt``)
   :header-rows: 1

   * - Configuration
     - Setup WNS, SS, every mode
     - Hold WNS, FF, every mode
     - Hold WNS, SS
     - Router violations
   * - ``dru``
     - +46.6 ps (func and bist)
     - +8.1 ps
     - +20.9 ps
     - 0
   * - ``dru_4k120``
     - +27.3 ps (func and bist)
     - +6.1 ps
     - +22.2 ps
     - 0

The speed grade's routed repair padded 55 ends to 8.1 ps on the repair's own estimate, and the
extraction of the rerouted buffers read 6.1 ps. That is under the 8 ps that the timing budgets
keep for flat timing in the chip and above the 6 ps by which flat timing was seen to read worse,
so no second round was run. Sign-off's own extraction and timing of the same layout read +8.1 ps
at FF (record *Release 1.2: sign-off of both configurations*).

What was not checked here
-------------------------

These layouts were judged by the flow's own timing on the routed and extracted layout. Sign-off
was run on them in the release runs recorded separately.
