DRU interface
=============

The DRU block takes 64x64 tiles of 10-bit YCbCr color and the matching 32x32 coarse depth from the
frame-buffer fabric and returns 16-bit depth at full resolution, one tile at a time, in the order
the tiles arrived. This page gives everything that can be seen at the ports and on the register
ring, so that you can drive and check the block without reading its RTL.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 1,188 MHz (841.7 ps). The block is specified at this rate
   * - ``rst_n``
     - in
     - 1
     - async
     - Main reset, active low
   * - ``color_valid``, ``color_ready``, ``color_data``
     - in, out, in
     - 1, 1, 128
     - clk
     - Color stream
   * - ``depth_valid``, ``depth_ready``, ``depth_data``
     - in, out, in
     - 1, 1, 64
     - clk
     - Coarse depth stream
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 64
     - clk
     - Refined depth stream
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 100 MHz, asynchronous to ``clk``. The block is specified at this rate
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - ring_clk
     - Register ring input
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - ring_clk
     - Register ring output
   * - ``test_mode``
     - in
     - 1
     - static
     - Scan test mode
   * - ``scan_en``
     - in
     - 1
     - static in each mode
     - Scan shift enable. Every timing mode holds it constant, so its change between shift and
       capture is not timed.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - clk
     - Scan chain inputs and outputs
   * - ``bist_mode``
     - in
     - 1
     - static
     - Memory BIST mode
   * - ``bist_start``
     - in
     - 1
     - async
     - Starts a BIST run on its rising edge
   * - ``bist_done``, ``bist_fail``
     - out
     - 1, 1
     - ring_clk
     - BIST result

The three streams, ``clk`` and ``rst_n`` are on the west edge in the fabric's pin order (see the
pin-order file in ``constraints/``). The ring, scan and BIST pins are on the east edge.

Streams
-------

A word moves on a rising edge of ``clk`` at which both valid and ready are high. The block
registers every stream bit in a flop next to its pin, and ``color_ready``, ``depth_ready`` and
``out_valid`` each come from a flop. Each of these three is also gated by the internal reset,
which is asserted asynchronously, so it is low from the moment ``rst_n`` falls until the reset has
been released. The two readies are also low while ``bist_mode`` is high, and ``out_valid`` stays
low then only because BIST is entered with the block in reset. Valid must not depend on ready.

Color word
~~~~~~~~~~

A color tile is 1,024 words in raster order. Word ``w`` holds the four pixels at
``x = 4*(w mod 16) + p`` and ``y = w / 16`` for ``p`` = 0 to 3.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``30p+9 : 30p``
     - Y of pixel ``p``
   * - ``30p+19 : 30p+10``
     - Cb of pixel ``p``
   * - ``30p+29 : 30p+20``
     - Cr of pixel ``p``
   * - 120
     - First tile of a frame (word 0 of the tile only)
   * - 121
     - First tile of a row (word 0 of the tile only)
   * - 127 : 122
     - Reserved, write 0

The flags are read from word 0 of each tile and ignored in the other words. The tile position
follows from them alone: a first tile of a frame is row 0, column 0, a first tile of a row is
column 0 of the next row, and any other tile is the next column. A tile with both flags is the
first tile of a frame. A frame can be at most 64 tiles wide, and every row of a frame holds the
same number of tiles. A tile has a left neighbour when its column is above 0 and a top neighbour
when its row is above 0.

Depth word
~~~~~~~~~~

A depth tile is 512 words in raster order of the 32x32 coarse grid. Word ``w`` holds the samples
at ``sx = 2*(w mod 16) + s`` and ``sy = w / 16`` for ``s`` = 0 and 1. Bits ``24s+15 : 24s`` are the
depth and bits ``24s+23 : 24s+16`` the confidence of sample ``s``. Bits 63:48 are reserved and
ignored.

Output word
~~~~~~~~~~~

An output tile is 1,024 words in the same order as the color tile. Bits ``16p+15 : 16p`` hold the
refined depth of pixel ``p`` of the word.

Stream order
~~~~~~~~~~~~

The two input streams are independent. The block holds two color tiles and two depth tiles waiting
for processing. Each port can accept the first two words of the next tile before its buffer is free,
and the rest of that tile waits. You may send depth at most one tile ahead of color: beyond its
first two words, depth tile ``k+2`` is accepted only after the fitter has finished tile ``k``, which
needs color tile ``k``. Output tiles leave in input order, and back-pressure on ``out_ready`` stalls
the block without loss.

Register ring
-------------

The ring is a daisy chain of 8-bit nodes on ``ring_clk``. Every byte that arrives with
``ring_in_valid`` high leaves the node on ``ring_out_data`` one ``ring_clk`` cycle later, with
``ring_out_valid`` high.

Frames
~~~~~~

A frame is three bytes, which may be separated by idle cycles. The node takes no byte before the
third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. Earlier bytes are dropped and not
passed on, and the first valid byte from that edge on is the first byte of a frame.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
     - Leaves the node as
   * - 0
     - Hop count
     - Hop count minus 1 (modulo 256)
   * - 1
     - Bit 7 set for a write, clear for a read; bits 6:0 the register address
     - Unchanged
   * - 2
     - Write data, or any value for a read
     - For a read with hop count 0, the register's value; otherwise unchanged

A frame whose hop count is 0 on arrival is for this node. A write takes effect when its third
byte arrives. A frame with any other hop count passes through with only the hop count changed.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x00
     - ``ID``
     - R
     - 0x44
     - Block identifier
   * - 0x01
     - ``CONTROL``
     - R/W
     - 0x00
     - Write bit 0 to apply the shadow settings, bit 1 to take a status snapshot. A write with bits
       1:0 both 0 does nothing. Bit 0 reads as busy, and bits 7:1 read 0
   * - 0x02
     - ``COLOR_WEIGHT``
     - R/W
     - 4
     - Color weight ``wc`` of the clustering distance
   * - 0x03
     - ``SPACE_WEIGHT``
     - R/W
     - 16
     - Position weight ``ws`` of the clustering distance
   * - 0x04
     - ``THRESHOLD_LO``
     - R/W
     - 0x00
     - Residual threshold ``T`` bits 7:0, in depth units
   * - 0x05
     - ``THRESHOLD_HI``
     - R/W
     - 0x04
     - Residual threshold ``T`` bits 15:8
   * - 0x06
     - ``WIDTH``
     - R/W
     - 2
     - Boundary width ``W`` in bits 2:0, in pixels. 0 turns blending off. Bits 7:3 read 0
   * - 0x07
     - ``BLEND``
     - R/W
     - 64
     - Neighbour weight ``B`` of the blend, out of 256
   * - 0x08
     - ``CU_MAX``
     - R
     - 0
     - Largest center-update latency in ``clk`` cycles since ``rst_n``, as of the last snapshot
   * - 0x09
     - ``TILES_OUT``
     - R
     - 0
     - Output tiles completed since ``rst_n``, modulo 256, as of the last snapshot. A tile counts
       once its last word has entered the output port stage, up to two words before ``out_ready``
       takes it
   * - 0x0A
     - ``REVISION``
     - R
     - 0x23 or 0x24
     - Bits 2:0 the lane count (3 or 4), bits 6:4 the layout revision (2). Bits 3 and 7 read 0
   * - 0x10
     - ``BIST_STATUS0``
     - R
     - 0
     - Fail flags: bits 5:0 C0, C1, C2, C3, D0, D1 and bit 6 M
   * - 0x11
     - ``BIST_STATUS1``
     - R
     - 0
     - Fail flags: bits 7:0 C4, C5, C6, C7, L0, L1, L2, P
   * - 0x12
     - ``BIST_STATUS2``
     - R
     - 0
     - Fail flags: bits 3:0 AC0 to AC3, bits 7:4 AP0 to AP3
   * - 0x13
     - ``BIST_RESULT``
     - R
     - 0
     - Bit 0 done, bit 1 fail (any fail flag set)

Other addresses read 0 and ignore writes. ``CU_MAX`` saturates at 255. At ``LANES`` = 3 there
are no AC3 and AP3, and bits 3 and 7 of ``BIST_STATUS2`` read 0.

``REVISION`` reads 0x23 in ``dru`` (three lanes) and 0x24 in ``dru_4k120`` (four lanes), and
writes to it are ignored. Layout revision 1 (0x13 and 0x14) is release 1.3, and release 1.2 and
earlier read 0 at 0x0A, as at every other unused address. The release notes give what differs
between them. With a 0 there software must know the lane count from the chip's own
configuration. Read ``REVISION`` before you set the frame rate: three lanes carry 4K90 and four
carry 4K120.

Applying settings
~~~~~~~~~~~~~~~~~

Registers 0x02 to 0x07 are shadow registers. Their values reach the datapath only through an
apply. Write ``CONTROL`` with bit 0 set, then read ``CONTROL`` until busy is 0. The clk side has
then copied all six shadow registers at once into its pending set. A write with only bit 1 set
runs the same handshake without touching the pending set, and serves to refresh ``CU_MAX`` and
``TILES_OUT``. Every handshake, apply or snapshot, refreshes them. At the rated clocks busy reads
0 from the sixth ``ring_clk`` cycle after the third byte of the ``CONTROL`` write, while ``rst_n``
is released.

The color port samples the pending set with every word that it accepts, and a tile takes as its
own settings the set sampled with its word 0. Those settings stay with the tile through
clustering, fitting and blending. So an apply whose busy bit has returned to 0 before word 0 of
color tile ``k`` is accepted applies to tile ``k`` and every later tile, and never to a tile whose
word 0 was already accepted, also while that tile waits in the port for a free color buffer.
Tiles in flight keep their own settings.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Write to 0x02 to 0x07 while busy
     - Ignored. The register keeps its value, so the settings being transferred never change
   * - Write to ``CONTROL`` while busy
     - Ignored. No second handshake is queued
   * - Read of a register in the cycle that a write to it completes
     - Reads are answered when the third byte arrives, and a write completes on its own third byte,
       so a frame sees the result of every frame that arrived before it
   * - Apply while tiles are in flight
     - Only tiles whose word 0 is accepted after busy clears use the new settings
   * - The same label on consecutive pixels or cycles
     - Accumulated every cycle without a stall, with the same sums as one at a time
   * - BIST against functional access
     - ``bist_mode`` is static. While it is high the collars own every macro, the stream ports do
       not accept or send, and functional state is undefined afterwards. Reset with ``rst_n``
       before functional use

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own
domain. You must hold ``rst_n`` and ``ring_rst_n`` low for at least 40 ns (four ``ring_clk``
cycles and about 47.5 ``clk`` cycles) with both clocks running. That clears the synchronizers of both
domains that a reset touches.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The stream readies and ``out_valid`` go low at once. Tiles in flight are dropped, and the
       fabric must restart the frame with a first tile of a frame. The pending set returns to its
       defaults (``wc`` 4, ``ws`` 16, ``T`` 1,024, ``W`` 2, ``B`` 64), and ``CU_MAX`` and
       ``TILES_OUT`` clear. Both registers show the last snapshot until the next handshake. The
       shadow registers keep their values, so you must apply again before the frame restarts if you
       want other settings. The ring keeps running.
   * - ``ring_rst_n`` alone
     - The shadow registers, ``CU_MAX``, ``TILES_OUT`` and the BIST status registers return to their
       reset values and busy clears. The node takes no byte before the third rising edge of
       ``ring_clk`` after ``ring_rst_n`` rises. Earlier bytes are dropped and not passed on, and the
       first valid byte from that edge on is the first byte of a frame. The pending set and every
       tile's settings keep their values, and the streams keep running. The clk side still holds the
       result of the last BIST run, so three ``ring_clk`` cycles after the release ``bist_done``,
       ``bist_fail`` and the BIST status registers show that result again.
   * - Both
     - Everything above.

While ``rst_n`` is low the clk side neither copies nor acknowledges. A request that is raised when
the clk side leaves reset, whether ``CONTROL`` was written before the reset or during it, is
copied then, and busy falls only after that copy. A copy made before the reset is lost with the
rest of the pending set, so apply again after ``rst_n`` and read busy until 0. ``ring_rst_n`` in
the middle of a handshake ends it on the ring side at once and clears busy. The clk side keeps a
copy that it made before, and makes none because of the ring reset.

Memory BIST
-----------

Hold ``bist_mode`` high for the whole run and raise ``bist_start``, which is synchronized to
``clk``. Four controllers then run March C- on all macros at once, first with a solid data
background and then with a checkerboard, and the run ends with ``bist_done`` high. ``bist_fail``
is high if any macro failed, and the three status registers tell which. Both outputs come from
``ring_clk`` flops, so you read them as you read the ring. The run takes about 5,200 ``clk``
cycles, within the specification's 12,000. A new rising edge of ``bist_start`` clears
``bist_done``, ``bist_fail`` and ``BIST_RESULT`` and runs again. The group registers (0x10 to
0x12) keep the previous run's flags until the new run is done, so read them only while
``bist_done`` is high.

The map from each controller to its macros and ring bits is in *DRU specification*, section
BIST map.

Scan
----

In scan shift (``test_mode`` and ``scan_en`` high, both clocks at 100 MHz from one source) 16
chains of nearly equal length run from ``scan_in[i]`` to ``scan_out[i]``. Every scan flop passes
its inverted output on, so a chain of odd length returns the inverted pattern. Outside test mode
``scan_out[i]`` shows the last flop of its chain and carries no meaning. ``test_mode`` also
bypasses the reset synchronizers and enables every clock gate. The chains are stitched by
location after placement. The scan-inserted netlist is part of the hand-off, with its chain
order.
