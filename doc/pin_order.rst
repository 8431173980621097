DRU pin order
=============

This is the pin order that DRU and the frame-buffer fabric agree on. The fabric's bus pins face
the block's west edge in the same order, so every stream bit crosses the boundary in a straight
line. The full list, one pin a line with its edge and layer, is the pin-order file in
``constraints/``, which ``scripts/pin_order.tcl`` writes and the floorplan reads. A change to
either the fabric's order or this one must change both. The floorplan check holds the placed
layout to this order, and the abstract check of ``make views`` holds the handed-over LEF to it.

West edge
---------

The west edge holds 264 pins, from south to north, on M4 and M6 alternately (M4 first).

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Position
     - Group
     - Pins
   * - 1 to 128
     - ``k`` = 0 to 31
     - ``color_data[2k]``, ``color_data[2k+1]``, ``depth_data[k]``, ``out_data[k]``
   * - 129 to 136
     - middle
     - ``color_valid``, ``color_ready``, ``depth_valid``, ``depth_ready``, ``clk``, ``rst_n``,
       ``out_valid``, ``out_ready``
   * - 137 to 264
     - ``k`` = 32 to 63
     - ``color_data[2k]``, ``color_data[2k+1]``, ``depth_data[k]``, ``out_data[k]``

The pins are spread evenly along the edge.

East edge
---------

The east edge holds the test and ring pins, from south to north: ``scan_in[i]`` and
``scan_out[i]`` for ``i`` = 0 to 7, then ``test_mode``, ``scan_en``, ``bist_mode``,
``bist_start``, ``bist_done``, ``bist_fail``, then the ring (``ring_clk``, ``ring_rst_n``,
``ring_in_valid``, ``ring_in_data[0]`` to ``[7]``, ``ring_out_valid``, ``ring_out_data[0]`` to
``[7]``), then ``scan_in[i]`` and ``scan_out[i]`` for ``i`` = 8 to 15. They alternate between M4
and M6 in the same way.
