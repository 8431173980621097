DRU integration notes
=====================

DRU is delivered as a hard block with its own power grid up to M9, for one instance next to the
frame-buffer fabric. This page tells you what the block expects from the chip around it. The
ports, register map and resets are described in *DRU interface*, and the design in *DRU
specification*.

Placement and pins
------------------

The outline is a rectangle about twice as tall as it is wide. Place it with its long west edge
facing the fabric. The west edge carries the three streams, ``clk`` and ``rst_n``. The east edge
carries the ring, scan and BIST pins. Signal pins are on M4 and M6.

The stream pins follow the fabric's interleaved order, in groups of four (two color bits, one
depth bit, one output bit), with the valid and ready pins of each stream and ``clk`` and
``rst_n`` at the middle of the edge. The order is fixed in ``constraints/pin_order.txt``, which
``scripts/pin_order.tcl`` writes from the port list. That file is the contract with the fabric:
a change to it is a change of the fabric's pin order too.

Every stream bit is registered next to its pin, so the fabric sees one flop of clock-to-output
on each output and one setup on each input. The budgets are 340 ps of the 841.7 ps period
outside the block for an input and 380 ps for an output, counted from the mean clock arrival at
the block's registers.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - BIST mode
     - Scan shift
   * - ``clk``
     - 1,188 MHz
     - 1,188 MHz
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous
     - 100 MHz, asynchronous
     - 100 MHz, same source as ``clk``

Drive ``clk`` from the chip's pixel clock tree at the middle of the west edge. The block's own
tree starts at that pin. Drive ``ring_clk`` from the ring's clock. In scan shift the tester must
drive both clock pins from one source, because the chains cross between the two domains through
a lockup latch.

Both resets may be asserted at any time, asynchronously, and must be held low for at least 40 ns
with both clocks running. The block synchronizes the release of each reset itself.

Power
-----

The block's supply pins are its M8 and M9 straps (``VDD`` and ``VSS``). Connect the chip grid to
them over the whole block. The static IR drop inside the block is held to the specification's
3% per rail with 3 mW for each 256x128 and 64x256 macro and 1.5 mW for each smaller one. The
drop in the chip grid above M9 comes on top of it.

Test
----

Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]``. Hold ``test_mode`` high in every scan
mode, and ``scan_en`` high while shifting. ``test_mode`` bypasses the reset synchronizers and
enables every clock gate. The chain order is in the scan-inserted netlist that is handed over.

Memory BIST runs with ``bist_mode`` held high. The map from each controller to its macros and to
the ring's status bits is in *DRU specification*, section BIST map.

Hand-off views
--------------

``make views`` writes the hand-off views under ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The merged layout, cells and macros as instances
   * - LEF
     - The abstract, with pins and obstructions on M1 to M7 and the supply straps
   * - Liberty
     - One timing model for each corner (SS, TT, FF)
   * - Netlist
     - The scan-inserted netlist, with and without supply pins
   * - SPEF
     - Parasitics of the routed block for each corner
   * - SDC
     - The constraints of the three modes

The SRAM macros have only a typical timing view, so every figure that rests on them is an
estimate, with the 10% derate that sign-off applies.
