Release 1.2: layouts with capture, spare cells and fewer hold buffers
=====================================================================

Both configurations were laid out again for release 1.2, with four changes to the flow: ``dru``
times the capture mode as its fourth mode, spare cells and decoupling cells join both layouts,
detailed placement repairs setup, and the clock tree stage no longer pads paths that the chain
order and the two clocks' insertion created. The runs below were made with ``make eco`` and
``make CONFIG=dru_4k120 eco`` at four threads a stage, from the synthesized netlists of the
releases, which did not change.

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

At four lanes the hold buffers of the clock tree stage fell from 8,127 to PENDING_4K. Scan chain
paths took 5,152 buffers with chains by x and 358 with chains by gate.

The remaining shares are the design's. The macros need about 50 ps of hold on every input, and
the functional ends are short paths between registers. By mode, every class but one is padded in
all four modes alike, because the same paths are timed with the same clock edges in each. Paths
into macro pins from the collar flops are timed in BIST alone (103 buffers in ``dru``), and the
paths between the clocks in shift and capture alone.

Spare and decoupling cells
--------------------------

PENDING_SPARES

Routed results
--------------

PENDING_ROUTED

What was not checked here
-------------------------

These layouts were judged by the flow's own timing on the routed and extracted layout. Sign-off
was run on them in the release runs recorded separately.
