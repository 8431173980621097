DRU integration notes
=====================

DRU is delivered as a hard block with its own power grid up to M9, for one instance next to the
frame-buffer fabric. This page tells you what the block expects from the chip around it and what
you receive with it. The ports, register map and resets are described in *DRU interface*, and the
design in *DRU specification*.

Configurations
--------------

The block comes in two configurations of the same RTL, which differ in the number of assignment
lanes (``LANES``). The speed grade ``dru_4k120`` sets it to 4 with the define ``DRU_LANES=4``,
and the fourth lane adds an accumulator pair of two register-file macros.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``dru``
     - ``dru_4k120`` (4K120 speed grade)
   * - ``LANES``
     - 3
     - 4
   * - SRAM macros
     - 21
     - 23 (AC3 and AP3 added)
   * - Die
     - 186.786 x 369.090 um (68,941 um2)
     - 186.786 x 389.340 um (72,723 um2)
   * - Frame rate at 4K
     - 90 Hz
     - 120 Hz
   * - Release
     - 1.4
     - 1.4
   * - Timed modes
     - Function, BIST, scan shift, scan capture
     - Function, BIST, scan shift, scan capture
   * - Build folder
     - ``build/``
     - ``build/dru_4k120/``
   * - Hand-off views
     - ``views/dru/`` (committed), ``build/views/`` and ``build/gds/dru.gds``
     - ``views/dru_4k120/`` (committed), ``build/dru_4k120/views/`` and
       ``build/dru_4k120/gds/dru.gds``
   * - Built by
     - ``make views``
     - ``make CONFIG=dru_4k120 views``

The make variable ``CONFIG`` selects the configuration, and ``dru`` is the default. Each
configuration has its own design file (``design.json``, ``designs/dru_4k120.json``), settings
(``flow/settings.mk``, with ``flow/dru_4k120.mk`` on top for the speed grade) and sign-off
configuration (``signoff/dru.toml``, ``signoff/dru_4k120.toml``).

Both configurations have the top module and cell name ``dru``, the same ports and the same pin
order, so the file and cell names of their views are the same too. Only the folder tells them
apart. Take every view of an instance from the folder of the configuration that you place, and
never mix views of the two.

A figure on this page is of ``dru`` unless it is given for the speed grade. The layout figures,
views and sign-off results of both configurations are those of release 1.4. Each configuration
was built and signed off by one ``make signoff RECORD=1`` (``make CONFIG=dru_4k120 signoff
RECORD=1``) in the working tree, which ran the own checks on the same layout after the sign-off
command (record *Release 1.4: settings repairs and new layouts of both configurations*). A figure
that comes from another run names it.

Placement and pins
------------------

The outline is a rectangle about twice as tall as it is wide. Place it with its long west edge
facing the fabric. The west edge carries the three streams, ``clk`` and ``rst_n``. The east edge
carries the ring, scan and BIST pins. Signal pins are on M4 and M6. The abstract blocks every
metal layer over the whole outline, so no chip wire can cross the block.

The pins of each edge are spread evenly over the core's height, so their pitch follows the
outline. The speed grade is 20.25 um taller, and its pins stand farther apart in the same order
and on the same layers.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Die height
     - West pin pitch
     - East pin pitch
   * - ``dru``
     - 369.090 um
     - 1.382 um
     - 6.289 um
   * - ``dru_4k120``
     - 389.340 um
     - 1.458 um
     - 6.638 um

The stream pins follow the fabric's interleaved order, in groups of four (two color bits, one
depth bit, one output bit), with the valid and ready pins of each stream and ``clk`` and
``rst_n`` at the middle of the edge. The order is fixed in ``constraints/pin_order.txt``, which
``scripts/pin_order.tcl`` writes from the port list, and is explained in *DRU pin order*. That
file and that page are the contract with the fabric: a change to either is a change of the
fabric's pin order too.

Two checks hold the layout and the abstract to the contract, and each is shown failing on a kept
bad input.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - What it compares
     - Bad input that it must refuse
   * - Floorplan check, ``make check-floorplan``, in CI
     - Pins of the stitched and the placed layout against the pin-order file (edge, layer and
       order), the number of macros against the configuration's lanes, and the starting
       utilization of the floorplan against 53% within half a point
     - ``tests/cases/floorplan_moved_pin``, ``color_data[10]`` moved 20 um north, the stitched
       layout of the other configuration, refused for its macro count, and
       ``tests/cases/floorplan_thin_netlist``, the floorplan with every twentieth cell left out
       (``make test-floorplan-check``, in CI)
   * - Abstract check, ``scripts/check_lef.py``, in ``make views``
     - Pins of the abstract against the final layout (shape, layer, direction) and against the
       pin-order file (name, edge, layer, order), and the supply pins on M8 and M9
     - ``tests/cases/lef_swapped_pins``, ``color_data[0]`` and ``depth_data[0]`` swapped
       (``make test-view-checks``)

Every stream bit is registered next to its pin, so the fabric sees one flop of clock-to-output
on each output and one setup on each input. The budgets are 340 ps of the 841.7 ps period
outside the block for an input and 380 ps for an output, counted from the mean clock arrival at
the block's registers. The budgets are the same in both configurations, but the arrival is not,
so balance the fabric's clock to the arrival of the configuration that you place.

.. list-table::
   :header-rows: 1

   * - Clock
     - ``dru``, SS
     - ``dru``, FF
     - ``dru_4k120``, SS
     - ``dru_4k120``, FF
   * - ``clk``
     - 253.2 ps
     - 160.5 ps
     - 297.6 ps
     - 186.5 ps
   * - ``ring_clk``
     - 276.0 ps
     - 169.7 ps
     - 314.3 ps
     - 188.8 ps

The table gives the mean clock arrival at the registers on the release 1.4 layouts, as measured by
the timing model sessions of ``make views`` and ``make CONFIG=dru_4k120 views`` on those layouts.
The arrivals are the same in all four modes. Each session writes its own in
``model/MODE_CORNER.arrival`` under the configuration's views folder. The ``clk`` tree of the
speed grade is longer because its middle band is taller. The ``ring_clk`` tree is delayed at its
root to meet the ``clk`` registers at the slow corner on estimated wires, so that shift and
capture need no hold buffers between the two clocks. After routing its registers are clocked
22.7 ps (``dru``) and 16.7 ps (speed grade) after the ``clk`` registers at SS, on the mean.

Throughput
----------

In the release 1.4 sign-off of ``dru`` the bench run ``workload`` measured 5,608 ``clk`` cycles a
tile at ``LANES`` = 3, which gives ``tile_cycles * lanes`` = 5,608 x 3 = 16,824 against the limit
of 19,200. At 1,188 MHz the block therefore takes 211,840 tiles a second. A 4K frame holds 2,025
tiles, so the block carries 104.6 frames a second, which covers the 4K at 90 Hz that the 3-lane
build is made for with 16% to spare.

4K at 120 Hz needs 4,800 cycles a tile, which only the speed grade reaches. In the speed grade's
release 1.4 sign-off the same bench run measured 4,384 cycles a tile at ``LANES`` = 4, which
gives 4,384 x 4 = 17,536 against 19,200. At 1,188 MHz the speed grade
therefore takes 270,985 tiles a second, or 133.8 frames of 4K, which covers 4K at 120 Hz with
about 11% to spare.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Function mode
     - BIST mode
     - Scan shift
     - Scan capture
   * - ``clk``
     - 1,188 MHz
     - 1,188 MHz
     - 100 MHz
     - 100 MHz
   * - ``ring_clk``
     - 100 MHz, asynchronous
     - 100 MHz, asynchronous
     - 100 MHz, same source as ``clk``
     - 100 MHz, same source as ``clk``

Drive ``clk`` from the chip's pixel clock tree at the middle of the west edge. The block's own
tree starts at that pin. Drive ``ring_clk`` from the ring's clock. In scan shift and scan capture
the tester must drive both clock pins from one source, because chain 8 crosses from the ring
registers to the ``clk`` registers through a lockup latch. Both configurations also time capture
with the two clocks together.

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Reset
     - Shortest assertion
     - Synchronizer
     - Conditions
   * - ``rst_n``
     - 40 ns
     - Two flops on ``clk``, in ``u_rst_sync`` for the datapath and in ``u_port_rst_sync`` for
       the stream handshake outputs
     - Both clocks running. Asserted asynchronously at any time
   * - ``ring_rst_n``
     - 40 ns
     - Two flops on ``ring_clk``, in ``u_ring_rst_sync``
     - Both clocks running. Asserted asynchronously at any time

The shortest assertion is the one given in *DRU interface*, section Resets. The 40 ns are four
``ring_clk`` periods and about 47.5 ``clk`` periods. They cover the two ``ring_clk`` synchronizer
stages with margin, and are far longer than the three ``clk`` cycles that the clk side needs. The
two resets may be asserted in either order. In ``test_mode`` all three synchronizers are
bypassed, so the reset pins then reach the logic directly.

The bench holds every reset for exactly 40 ns. Its runs ``reset_clk``, ``reset_ring`` and
``reset_both`` assert ``rst_n``, ``ring_rst_n`` or both from a random start, during traffic and
during settings handshakes, and check the handshake outputs and registers after each. All three
passed in the release 1.4 sign-off of both configurations, on the RTL and on the synthesized and
final netlists. The own check ``xcheck`` releases both resets after 40 ns and finds no control
output unknown, on the RTL and on the synthesized netlist, in both configurations. No shorter
reset was simulated.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``bist_mode``
   * - Function
     - 0
     - 0
     - 0
   * - Memory BIST
     - 0
     - 0
     - 1
   * - Scan shift
     - 1
     - 1
     - 0
   * - Scan capture
     - 1
     - 0
     - 0

The constraints hold all three mode pins at a constant value by case analysis in each timed
mode, so no change of a mode pin is timed. Both configurations time four modes (function, BIST,
scan shift and scan capture). Release 1.0 of ``dru`` timed the first three only. Change a mode pin only in the order given below.

Each macro wrapper (``rtl/dru_ram_sp.sv``, ``rtl/dru_regfile_2p.sv``) has a multiplexer that
``bist_mode`` switches between the functional logic and the collar on the macro's address, data
and enable inputs. The collar (``rtl/dru_collar.sv``) drives its side from flops that register
the controller's broadcast, and compares the read data, which goes to the functional logic and to
the collar in every mode. Each constraint file holds the select static, with this written reason.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 20 36

   * - Mode
     - Constraints
     - ``bist_mode``
     - Macro inputs timed
     - Written reason
   * - Function
     - ``constraints/func.sdc``
     - 0
     - Functional
     - ``bist_mode`` is static while the datapath runs, so the collar select is held
   * - BIST
     - ``constraints/bist.sdc``
     - 1
     - From the collar flops
     - ``bist_mode`` is static for the whole BIST run, so the collar select is held
   * - Scan shift
     - ``constraints/shift.sdc``
     - 0
     - Functional, at 100 MHz
     - BIST is off while the chains shift
   * - Scan capture
     - ``constraints/capture.sdc``
     - 0
     - Functional, at 100 MHz
     - BIST is off during scan test

``test_mode`` and ``scan_en`` are held at 0 in function and BIST mode and at 1 in scan shift, and
in scan capture ``test_mode`` is held at 1 and ``scan_en`` at 0. This also fixes the reset bypass
of the synchronizers and the test enable of every clock gate, including the gates of the collar
comparators. Because no change of ``bist_mode`` is timed, you must change it only while ``rst_n``
is asserted. ``bist_mode`` holds ``color_ready`` and ``depth_ready`` low, but ``out_valid`` stays
low in BIST mode only because ``rst_n`` has emptied the datapath, and the bench enters BIST under
``rst_n`` for that reason.

In scan capture every flop takes its functional input on one pulse of the tester's clocks,
between two shifts. The tester pulses ``clk`` and ``ring_clk`` at 10 ns from the same source as in
shift, and the speed grade times the two clocks together, with a setup and a hold check on every
path between them. Because ``test_mode`` bypasses the reset synchronizers, the registers' resets
come straight from ``rst_n`` and ``ring_rst_n`` in capture. Hold both pins steady around each
capture pulse. The sign-off configurations list these two resets as a crossing of their own, in
the capture mode alone. ``scan_in`` is not captured and ``scan_out`` is not read
in capture, so the scan port budgets apply in shift alone.

To enter memory BIST:

1. Run ``clk`` at 1,188 MHz and ``ring_clk`` at 100 MHz, hold ``test_mode`` and ``scan_en`` low,
   and keep ``ring_rst_n`` released.
2. Assert ``rst_n``.
3. Raise ``bist_mode``. The bench raises it at the same time as it asserts ``rst_n``.
4. Release ``rst_n`` at least 40 ns after asserting it. The bench then waits 8 ``clk`` cycles
   before it raises ``bist_start``.

Then run BIST and read its result as described in Memory BIST.

To leave memory BIST:

1. Assert ``rst_n`` with both clocks running.
2. Lower ``bist_mode``.
3. Release ``rst_n`` at least 40 ns after asserting it.

The functional state is undefined after BIST, and ``rst_n`` has returned the pending settings to
their defaults. Apply the settings again and start with a first tile of a frame.

To enter scan:

1. Hold ``bist_mode`` low and ``rst_n`` and ``ring_rst_n`` high.
2. Switch both clock pins to the one 100 MHz test source.
3. Raise ``test_mode``.
4. Raise ``scan_en`` to shift and lower it to capture, with the clocks stopped or at least one
   10 ns period ahead of the next edge, because the change is not timed.

To leave scan:

1. Lower ``scan_en``, then ``test_mode``.
2. Restore the function clocks.
3. Assert ``rst_n`` and ``ring_rst_n`` for at least 40 ns with both clocks running, and apply the
   settings again.

The bench enters BIST in this order after functional traffic in run ``bist_fault`` with the L1
fault, and after an abandoned run in run ``bist``. That run lowers ``bist_mode`` in the middle of
a BIST run without a reset, against the order above, and judges only the run after it has entered
BIST again. The other BIST runs raise ``bist_mode`` at the start of the simulation and then reset
both domains. The scan shift simulation (``make scan-sim``) holds ``test_mode`` and ``scan_en``
high, ``bist_mode`` low and both resets released, with one 100 MHz clock on both clock pins.

The bench leaves BIST in the order above in test ``bist_return``, after one clean BIST run. It
holds ``rst_n`` low for 40 ns, lowers ``bist_mode`` 10 ns into that reset and keeps
``ring_rst_n`` released throughout, so the ring and the macros keep what BIST left. It then
applies the first tile's setting of case ``stress`` and streams three tiles from the first tile of
that frame, one through each label buffer. Every output word matched the model, ``out_valid``
stayed low until the first tile was offered, and ``CU_MAX`` and ``TILES_OUT`` read 0. This passed
in the bench run ``+test=cfgapply,edges,single,bist_return`` of the release 1.4 sign-off of both
configurations.

The own check ``scan-test`` enters scan from function mode with a tile in flight, captures 32
patterns and leaves scan in the orders given above, on the final netlist of each configuration,
and then passes one tile that matches the model. It holds both resets low together for 40 ns to
leave scan. The ring node's settings request is cleared by ``ring_rst_n`` alone, so after
``rst_n`` alone the node keeps whatever request the last shift left in it. *DRU verification*,
section Scan capture test, gives its results on the release 1.4 layouts.

Power
-----

The block's supply pins are its M8 and M9 straps (``VDD`` and ``VSS``). Connect the chip grid to
them over the whole block. The static IR drop inside the block is held to the specification's
3% per rail with 3 mW for each 256x128 and 64x256 macro and 1.5 mW for each smaller one added to
their Liberty power. In the release 1.4 sign-off of ``dru`` it was 1.34% on VDD and 1.59% on VSS,
the worst VSS drop lying at a macro clock buffer (``clock_macro_buffer_8``). The drop in the chip
grid above M9 comes on top of it.

The release 1.4 sign-off puts the power of ``dru`` at 173.4 mW at the typical corner, with the
activity of the bench's ``workload`` run on the final netlist at 1,188 MHz (100% of 488,840 pins
annotated). The macros take 137.3 mW of it, leakage 2.8 mW and the clock network 8.6 mW. The
macros' share rests on their typical Liberty power and the specification's macro powers, so it is
an estimate.

In the speed grade's release 1.4 sign-off the static drop was 1.91% on VDD and 1.60% on VSS, both worst at a leaf buffer of the ``clk`` tree
(``clkbuf_leaf_20_clk``), and the power 198.2 mW at the
typical corner with the same activity (100% of 544,413 pins annotated). The macros take
153.4 mW of it, leakage 3.1 mW and the clock network 12.2 mW, and the macros' share is an
estimate in the same way.

The decoupling cells in the rows (``DECAPx1`` to ``DECAPx10`` in the L, R and SL flavours) have no
Liberty view, so none of these power figures counts their leakage. ``make decap-leakage`` measures
it. It takes each cell's transistor netlist from the kit, ties it between VDD and VSS, runs an
operating point with the kit's BSIM-CMG models at the typical corner (TT, 0.7 V, 25 C) and at the
specification's slow corner (SS, 0.63 V, 100 C), and multiplies by the count of each cell in the
routed DEF. Before the cells, it runs ``INVx1_ASAP7_75t_R`` in both input states and stops unless
each state is within a factor of 3 of the kit's Liberty leakage. At TT the deck gave 38.8 pW with
the input high and 35.4 pW with it low, against 49.0 pW and 53.3 pW in the Liberty. At SS it gave
806.7 pW and 268.3 pW against 961.1 pW and 453.2 pW.

The table gives the figures of ``make decap-leakage`` and ``make CONFIG=dru_4k120
decap-leakage`` on the release 1.4 layouts, in the own checks of the release runs. The shares are
of the block power that the check takes as its reference, 173.8 mW and 196.9 mW with 2.8 mW and
3.1 mW of leakage. These are the powers of releases 1.0 and 1.1. Release 1.4 reads 173.4 mW and
198.2 mW with the same leakage, which leaves the shares as given.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dru``
     - ``dru_4k120``
   * - Decoupling cells in the layout
     - 98,892
     - 104,903
   * - Leakage of one ``DECAPx10``, TT (L, R, SL)
     - 22.4 pW, 16.4 pW, 30.1 pW
     - 22.4 pW, 16.4 pW, 30.1 pW
   * - Leakage of all decoupling cells, TT
     - 1.07 uW
     - 1.08 uW
   * - Leakage of all decoupling cells, SS
     - 1.27 uW
     - 1.29 uW
   * - Share of the power at TT
     - 0.0006% of 173.8 mW
     - 0.0006% of 196.9 mW
   * - Share of the leakage at TT
     - 0.04% of 2.8 mW
     - 0.04% of 3.1 mW

The leakage is this small because a decoupling cell in its working state holds every transistor on
with no voltage from drain to source. Only the gate tunnelling current flows, which is why one
``DECAPx1`` leaks about a twentieth of an ``INVx1``. The figures leave out the gate-to-body current,
which the kit's model cards turn off, and four card parameters that the simulator does not read
(``version``, ``coremod``, ``capmod`` and ``nseg``). They take one temperature at each corner and
no fast corner. The deck shorts the extracted resistors, whose drops at these currents are far below
a microvolt, and drops the extracted capacitors, which carry no current in a DC solve.

Spare cells
-----------

The block carries clusters of spare cells for a fix in the metal layers, and decoupling cells in
the gaps of its rows. *DRU specification*, section Spare cells, derives their number and kinds.
Each cluster holds one ``NAND2x1``, ``NOR2x1``, ``INVx1``, ``BUFx2``, ``AOI21x1``, ``OAI21x1``,
``AO22x1``, ``XOR2x1`` and ``DFFHQNx1``, all RVT, and a ``TIELOx1`` whose net
``spare_REGION_N_low`` holds every input low. The outputs are open. The spare flop is clocked
from the ``clk`` tree. A spare is named ``spare_REGION_N_KIND``, such as ``spare_lane_12_xor2``.
To use one, take its inputs off the tie net and connect its pins in metal.

The table gives the lower-left corners of the clusters in each region. The spare maps
``doc/spare_map/dru.txt`` and ``doc/spare_map/dru_4k120.txt`` give every cluster with its region
and corner, and ``make spare-map`` writes them again from the layout figures. ``make layout-figures`` lists the corner of every cluster in ``build/figures/layout.txt``
(written by ``scripts/layout_figures.tcl``), and fails if a cluster has lost a cell or if a cell
has changed its size or threshold.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Region
     - Clusters
     - Corners, x (um)
     - Corners, y (um)
   * - ``dru``
     - ``lane``
     - 44, ``spare_lane_0`` to ``spare_lane_43``
     - 18.3 to 89.3
     - 118.3 to 258.4
   * - ``dru``
     - ``fit``
     - 27, ``spare_fit_0`` to ``spare_fit_26``
     - 125.0 to 170.2
     - 162.0 to 315.6
   * - ``dru``
     - ``blend``
     - 20, ``spare_blend_0`` to ``spare_blend_19``
     - 91.7 to 161.8
     - 76.7 to 133.1
   * - ``dru``
     - ``ring``
     - 6, ``spare_ring_0`` to ``spare_ring_5``
     - 110.0 to 110.3
     - 179.6 to 209.2
   * - ``dru``
     - ``core``
     - 10, ``spare_core_0`` to ``spare_core_9``
     - 21.2 to 162.2
     - 16.2 to 352.4
   * - ``dru_4k120``
     - ``lane``
     - 56, ``spare_lane_0`` to ``spare_lane_55``
     - 19.2 to 103.6
     - 121.0 to 275.1
   * - ``dru_4k120``
     - ``fit``
     - 30, ``spare_fit_0`` to ``spare_fit_29``
     - 129.8 to 172.2
     - 162.5 to 316.2
   * - ``dru_4k120``
     - ``blend``
     - 23, ``spare_blend_0`` to ``spare_blend_22``
     - 85.5 to 169.4
     - 40.2 to 124.7
   * - ``dru_4k120``
     - ``ring``
     - 3, ``spare_ring_0`` to ``spare_ring_2``
     - 109.4 to 109.5
     - 167.9 to 179.8
   * - ``dru_4k120``
     - ``core``
     - 5, ``spare_core_0`` to ``spare_core_4``
     - 134.1 to 162.2
     - 26.2 to 362.1

The corners are those of the routed release 1.4 layouts, as ``make layout-figures`` listed them
in the own checks of the release runs. ``dru`` has 107 clusters (963 spare cells) and
``dru_4k120`` 117 (1,053 spare cells), and no spare is used in either.

The spare flops are clocked from the ``clk`` tree, mostly from leaves that also clock other
registers. ``make spare-clock-cost`` writes their clock power at the typical corner in func mode
to ``build/figures/spare_clock_cost.txt``, with every net of the tree toggling twice in each
841.7 ps period, and counts the leaf buffers that clock spare flops alone. It was not run on the
release 1.4 layouts, so their clock cost is not given here.

The filler puts the kit's decoupling cells (``DECAPx1`` to ``DECAPx10``) into every gap of four
sites or more, with the threshold of the cells beside them, and plain fill into the rest. They have
no Liberty view and no Verilog model, so ``dru.v`` leaves them out like the fill and the taps, and
only ``dru_power.v`` lists them.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Decoupling cells
     - Area
     - Share of the core
   * - ``dru``
     - 98,892
     - 20,648.5 um2
     - 31.02%
   * - ``dru_4k120``
     - 104,903
     - 21,177.0 um2
     - 30.14%

Scan
----

Scan has 16 chains from ``scan_in[i]`` to ``scan_out[i]`` in both configurations. Hold
``test_mode`` high in every scan mode, and ``scan_en`` high while shifting. ``test_mode`` bypasses
the reset synchronizers and enables every clock gate. Every scan flop passes its inverted output
on, so a chain with an odd number of inversions returns the pattern inverted. The ring registers
head chain 8 on ``ring_clk``, and a lockup latch hands that chain on to the ``clk`` registers.
The asynchronous reset flops of the reset synchronizers have no scan twin and are not on any
chain.

The own check ``scan-test`` compares every captured bit with the synthesized netlist and masks a
bit whose expected value is unknown. At most 0.5% of the captured bits may be masked, and a larger
share fails the check. The masked bits come from macro read registers that hold unknown bits at a
capture edge. The simulation starts every register unknown, and the datapath registers without a
reset still hold unknown values in function mode, so the first load of the chains leaves a few
unknown words in some color, depth, label and fitter macros. On the release 1.4 layouts 32
patterns masked 11 of the 750,272 bits of ``dru`` (0.0015%) and 28 of the 815,840 bits of
``dru_4k120`` (0.0034%). The first two captures hold all of them, so a run of 4 patterns, as in
the short form in CI, masks a larger share: 0.012% and 0.027% in the 4-pattern runs of ``make
test-scan-test`` on the final netlists.

Chains of dru
~~~~~~~~~~~~~

.. begin scan chains of dru

The table is written by ``scripts/scan_chains.tcl`` from ``dru_final.def`` (``make scan-list``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Clocks
     - Lockup latch
     - Output
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1466
     - clk
     - none
     - as shifted in
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1466
     - clk
     - none
     - as shifted in
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1466
     - clk
     - none
     - as shifted in
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1466
     - clk
     - none
     - as shifted in
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1466
     - clk
     - none
     - as shifted in
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1466
     - clk
     - none
     - as shifted in
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1465
     - clk
     - none
     - inverted
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1465
     - clk
     - none
     - inverted
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1465
     - ring_clk then clk
     - after flop 108 (``scan_lockup_8``)
     - inverted
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1465
     - clk
     - none
     - inverted
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1465
     - clk
     - none
     - inverted
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1465
     - clk
     - none
     - inverted
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1465
     - clk
     - none
     - inverted
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1465
     - clk
     - none
     - inverted
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1465
     - clk
     - none
     - inverted
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1465
     - clk
     - none
     - inverted

.. end scan chains of dru

The table above was copied from ``build/views/scan_chains.rst``, which ``make views`` traced
from the routed DEF of the release 1.4 layout. ``make scan-list`` writes it into this page.
Run it again after any change of the layout.

Chains of dru_4k120
~~~~~~~~~~~~~~~~~~~

At 4 lanes the 16 chains hold 1,593 and 1,594 flops (0.06% apart).

.. begin scan chains of dru_4k120

The table is written by ``scripts/scan_chains.tcl`` from ``dru_final.def`` (``make scan-list``).

.. list-table::
   :header-rows: 1

   * - Chain
     - Scan in
     - Scan out
     - Flops
     - Clocks
     - Lockup latch
     - Output
   * - 0
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1594
     - clk
     - none
     - as shifted in
   * - 1
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1594
     - clk
     - none
     - as shifted in
   * - 2
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1594
     - clk
     - none
     - as shifted in
   * - 3
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1594
     - clk
     - none
     - as shifted in
   * - 4
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1594
     - clk
     - none
     - as shifted in
   * - 5
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1594
     - clk
     - none
     - as shifted in
   * - 6
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1594
     - clk
     - none
     - as shifted in
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 1593
     - clk
     - none
     - inverted
   * - 8
     - ``scan_in[8]``
     - ``scan_out[8]``
     - 1593
     - ring_clk then clk
     - after flop 108 (``scan_lockup_8``)
     - inverted
   * - 9
     - ``scan_in[9]``
     - ``scan_out[9]``
     - 1593
     - clk
     - none
     - inverted
   * - 10
     - ``scan_in[10]``
     - ``scan_out[10]``
     - 1593
     - clk
     - none
     - inverted
   * - 11
     - ``scan_in[11]``
     - ``scan_out[11]``
     - 1593
     - clk
     - none
     - inverted
   * - 12
     - ``scan_in[12]``
     - ``scan_out[12]``
     - 1593
     - clk
     - none
     - inverted
   * - 13
     - ``scan_in[13]``
     - ``scan_out[13]``
     - 1593
     - clk
     - none
     - inverted
   * - 14
     - ``scan_in[14]``
     - ``scan_out[14]``
     - 1593
     - clk
     - none
     - inverted
   * - 15
     - ``scan_in[15]``
     - ``scan_out[15]``
     - 1593
     - clk
     - none
     - inverted

.. end scan chains of dru_4k120

The table above was copied from ``build/dru_4k120/views/scan_chains.rst``, which ``make
CONFIG=dru_4k120 views`` traced from the routed DEF of the speed grade's release 1.4 layout.
``make CONFIG=dru_4k120 scan-list`` writes it into this page. Run it again after any change of
that layout.

Memory BIST
-----------

Four March C- controllers in ``u_bist`` run at once on ``clk``, first with a solid and then with a
checkerboard background. Each controller broadcasts its operations to the collars of its macros,
and each collar compares every word read and keeps one fail flag until the next start. When the
last controller has finished, the ring node copies the flags into the three status registers on
``ring_clk``. The map below is read from ``rtl/dru_bist.sv``, the buffer modules and
``rtl/dru_ring_node.sv``, and equals the one in *DRU verification*, section Memory BIST.

.. list-table::
   :header-rows: 1
   :widths: 14 8 9 12 33 24

   * - Controller
     - Words
     - March cycles
     - Macros
     - Collars
     - Register (address), bits
   * - ``u_bist.u_north``
     - 256
     - 5,120
     - C0, C1, C2, C3
     - ``u_color.u_c0.u_collar`` to ``u_color.u_c3.u_collar``
     - ``BIST_STATUS0`` (0x10), bits 0 to 3
   * - ``u_bist.u_north``
     - 256
     - 5,120
     - D0, D1
     - ``u_depth.u_d0.u_collar``, ``u_depth.u_d1.u_collar``
     - ``BIST_STATUS0`` (0x10), bits 4 and 5
   * - ``u_bist.u_fit``
     - 64
     - 1,280
     - M
     - ``u_fit.u_m.u_collar``
     - ``BIST_STATUS0`` (0x10), bit 6
   * - ``u_bist.u_south``
     - 256
     - 5,120
     - C4, C5, C6, C7
     - ``u_color.u_c4.u_collar`` to ``u_color.u_c7.u_collar``
     - ``BIST_STATUS1`` (0x11), bits 0 to 3
   * - ``u_bist.u_south``
     - 256
     - 5,120
     - L0, L1, L2
     - ``u_labels.u_l0.u_collar`` to ``u_labels.u_l2.u_collar``
     - ``BIST_STATUS1`` (0x11), bits 4 to 6
   * - ``u_bist.u_south``
     - 256
     - 5,120
     - P
     - ``u_planes.u_p.u_collar``
     - ``BIST_STATUS1`` (0x11), bit 7
   * - ``u_bist.u_acc``
     - 64
     - 1,280
     - AC0, AC1, AC2
     - ``u_cluster.u_acc0.u_ac.u_collar`` to ``u_cluster.u_acc2.u_ac.u_collar``
     - ``BIST_STATUS2`` (0x12), bits 0 to 2
   * - ``u_bist.u_acc``
     - 64
     - 1,280
     - AC3 (speed grade)
     - ``u_cluster.g_lane3.u_acc3.u_ac.u_collar``
     - ``BIST_STATUS2`` (0x12), bit 3
   * - ``u_bist.u_acc``
     - 64
     - 1,280
     - AP0, AP1, AP2
     - ``u_cluster.u_acc0.u_ap.u_collar`` to ``u_cluster.u_acc2.u_ap.u_collar``
     - ``BIST_STATUS2`` (0x12), bits 4 to 6
   * - ``u_bist.u_acc``
     - 64
     - 1,280
     - AP3 (speed grade)
     - ``u_cluster.g_lane3.u_acc3.u_ap.u_collar``
     - ``BIST_STATUS2`` (0x12), bit 7

A status bit reads 1 when its macro failed. ``BIST_STATUS0`` bit 7 always reads 0. In ``dru``
``BIST_STATUS2`` bits 3 and 7 read 0 as well, and in the speed grade they hold the fail flags of
AC3 and AP3. ``BIST_RESULT`` (0x13) holds ``bist_done`` in bit 0 and ``bist_fail``, the OR of all
fail flags, in bit 1, and its other bits read 0. Each collar stands
beside its kit macro, which is ``g_macro.u_macro`` in a single-port wrapper and ``u_macro`` in a
register-file wrapper (``u_labels.u_l1.g_macro.u_macro``, for example). A register-file collar writes through the write port and
reads through the read port, so both ports are tested.

A controller issues one operation a cycle without gaps, 10 a word for each background, so its
March cycles are 20 times its words, and the north and south controllers set the length of a
run. The March cycles were counted as the longest access burst at the pins of each macro in run
``test=bist,macro_activity`` of the release 1.4 sign-off of each configuration.

Running BIST and reading the result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Enter BIST mode first, as described in Modes, and keep ``ring_rst_n`` released so that the ring
can answer. Then follow these steps.

1. Raise ``bist_start``. It passes a two-flop synchronizer on ``clk``, and a run starts on its
   rising edge while ``bist_mode`` is high. Hold it high for at least 30 ns, as the bench does.
   The synchronizer alone needs a little more than one ``clk`` period. A start that stays high
   does not restart the run, so the next run needs a new rise after ``bist_start`` has been low
   for more than one ``clk`` period. A rise while ``bist_mode`` is low is ignored, and a rise
   during a run restarts all four controllers.
2. Wait for ``bist_done`` to rise. A new start first clears ``bist_done`` and ``bist_fail``.
   Both are outputs of ``ring_clk`` flops, so sample them on ``ring_clk``, or poll
   ``BIST_RESULT`` bit 0 over the ring instead. The specification allows 12,000 ``clk`` cycles
   (10.1 us) from the rise of ``bist_start``, so treat a run that has not ended by then as
   failed.
3. Read registers 0x10 to 0x13 with one read frame each. Byte 0 is the hop count that reaches 0
   as the frame arrives at the DRU node, byte 1 is the address with bit 7 clear, and byte 2 is
   any value. The node replaces byte 2 with the register's value and sends the frame on one
   ``ring_clk`` cycle after byte 2 arrived. The bits are those of the map above.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Byte 1 of the read
     - Register
     - Value
   * - 0x10
     - ``BIST_STATUS0``
     - Fail flags of C0 to C3, D0, D1 and M
   * - 0x11
     - ``BIST_STATUS1``
     - Fail flags of C4 to C7, L0 to L2 and P
   * - 0x12
     - ``BIST_STATUS2``
     - Fail flags of AC0 to AC2 (bits 0 to 2) and AP0 to AP2 (bits 4 to 6). In the speed grade,
       of AC0 to AC3 (bits 0 to 3) and AP0 to AP3 (bits 4 to 7)
   * - 0x13
     - ``BIST_RESULT``
     - ``bist_done`` and ``bist_fail``

The status registers are loaded only when ``bist_done`` rises. A new start clears ``bist_done``,
``bist_fail`` and ``BIST_RESULT`` but not ``BIST_STATUS0`` to ``BIST_STATUS2``, which show the
previous run's flags until the new run ends. Read them only while ``bist_done`` is high.
``ring_rst_n`` clears them. If the clk side still holds a finished run, they show it again three
``ring_clk`` cycles after the release.

What ``rst_n`` does to the held result is not specified. When the bench leaves BIST after a clean
run (test ``bist_return``), ``BIST_RESULT`` reads 0x00 and ``bist_done`` is low about 150 ``clk``
cycles after the release of ``rst_n``, and neither changes during the functional traffic that
follows. ``BIST_STATUS0`` to ``BIST_STATUS2`` read 0x00 then, which a clean run gives whether
``rst_n`` clears them or not. Read the result before you leave BIST.

Results of the bench
~~~~~~~~~~~~~~~~~~~~

The bench reads all four registers over the ring after every run and requires exactly these
values. The runs are those of *DRU verification*, section Memory BIST. A row that names no
configuration holds for both.

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 7 7 7 7 8

   * - Controller at fault
     - Run
     - Fault
     - 0x10
     - 0x11
     - 0x12
     - 0x13
     - ``bist_fail``
   * - none
     - ``test=bist,macro_activity``, after reset
     - none
     - 0x00
     - 0x00
     - 0x00
     - 0x00
     - 0
   * - none
     - ``test=bist,macro_activity``, after each of six runs
     - none
     - 0x00
     - 0x00
     - 0x00
     - 0x01
     - 0
   * - north, fitter
     - ``test=bist_fault,bist_stuck=u_depth.u_d1,bist_stuck_bit=100,bist_stuck_at=0,``
       ``bist_coupling=u_fit.u_m,bist_coupling_bit=40,bist_coupling_at=1``
     - D1 read data bit 100 at 0, M bit 41 reads 1 while bit 40 holds 1
     - 0x60
     - 0x00
     - 0x00
     - 0x03
     - 1
   * - south
     - ``test=bist_fault,bist_stuck=u_labels.u_l1``
     - L1 read data bit 5 at 1
     - 0x00
     - 0x20
     - 0x00
     - 0x03
     - 1
   * - accumulators, fitter (``dru``)
     - ``test=bist_fault,bist_stuck=u_cluster.u_acc2.u_ap,bist_stuck_raddr=4,bist_stuck_at=1,``
       ``bist_coupling=u_fit.u_m,bist_coupling_bit=171,bist_coupling_at=0``
     - AP2 read address bit 4 at 1, M bit 172 reads 0 while bit 171 holds 1
     - 0x40
     - 0x00
     - 0x40
     - 0x03
     - 1
   * - accumulators, fitter (``dru_4k120``)
     - ``test=bist_fault,bist_stuck=u_cluster.g_lane3.u_acc3.u_ap,bist_stuck_raddr=4,bist_stuck_at=1,``
       ``bist_coupling=u_fit.u_m,bist_coupling_bit=171,bist_coupling_at=0``
     - AP3 read address bit 4 at 1, M bit 172 reads 0 while bit 171 holds 1
     - 0x40
     - 0x00
     - 0x80
     - 0x03
     - 1
   * - fitter
     - ``test=bist_fault,bist_stuck=u_fit.u_m,bist_stuck_bit=200,bist_stuck_at=0``
     - M read data bit 200 at 0
     - 0x40
     - 0x00
     - 0x00
     - 0x03
     - 1
   * - all four (``dru``)
     - ``test=bist_fault,bist_stuck=u_macro,bist_stuck_bit=62``
     - read data bit 62 at 1 in all 21 macros
     - 0x7F
     - 0xFF
     - 0x77
     - 0x03
     - 1
   * - all four (``dru_4k120``)
     - ``test=bist_fault,bist_stuck=u_macro,bist_stuck_bit=62``
     - read data bit 62 at 1 in all 23 macros
     - 0x7F
     - 0xFF
     - 0xFF
     - 0x03
     - 1

Every value of ``dru`` was read in the bench check of its release 1.4 sign-off, and each fault
run read the same values after both of its BIST runs. In that run a whole BIST run took 5,154 to
5,161 ``clk`` cycles from the rise of ``bist_start`` to ``bist_done`` in the six runs of
``test=bist,macro_activity`` (5,160 for the first, which is the ``bist_cycles`` figure), and 5,160
to 5,164 in the fault runs. The spread comes from the start synchronizer and the ``ring_clk``
crossing of done.

Every value of the speed grade was read at 4 lanes in the bench check of its release 1.4
sign-off, in which every run passed, so each read gave the value in the table. A BIST run of all 23
macros took 5,160 cycles for the first run (``bist_cycles``), as at 3 lanes, 5,154 to 5,161 in the
six runs of ``test=bist,macro_activity`` and 5,160 to 5,164 in the fault runs.

Hand-off views
--------------

``make views`` builds every view from the final routed database (``build/route/dru_final.odb``
and its DEF) and nothing else, then checks them. ``make CONFIG=dru_4k120 views`` does the same for
the speed grade from ``build/dru_4k120/route/dru_final.odb``. ``make test-view-checks`` runs each
view check on its kept bad input, which it must refuse. The results below are those of the
release 1.4 layout of ``dru`` in its release run. Those of the speed grade follow the table.

.. list-table::
   :header-rows: 1
   :widths: 17 23 16 44

   * - View
     - Files
     - Corner and mode
     - Check and result
   * - GDS
     - ``build/gds/dru.gds``
     - all
     - Sign-off DRC and LVS in the release 1.4 run: 0 violations in the judged rules and clean
   * - Abstract
     - ``dru.lef``
     - all
     - ``scripts/check_lef.py``: 324 pins equal the layout's, 264 west and 58 east pins in the
       listed order on M4 and M6, ``VDD`` and ``VSS`` on M8 and M9. Routed alone in a harness die
       by ``make readback-lef``, as described in Integration trial of the abstract
   * - Pin list
     - ``dru_pins.txt``
     - all
     - Written by ``scripts/pin_list.py`` from the abstract: the 322 signal pins with direction,
       edge, layer and center
   * - Timing models
     - ``dru_MODE_CORNER.lib``
     - ``slow`` (SS, 0.63 V, 100 C) and ``fast`` (FF, 0.77 V, 0 C), each of ``func``, ``bist``,
       ``shift`` and ``capture``, each in a session of its own
     - ``scripts/check_liberty.py``: 564 port checks in ``func``, ``bist`` and ``capture`` and
       596 in ``shift`` at each corner, least margin 40.6 ps at SS (hold of ``depth_data[35]``)
       and 20.8 ps at FF (hold of ``scan_in[3]``), and every late clock-to-output lower at FF than
       at SS. Compared with flat timing of the block in a parent, as described below
   * - Mean clock arrival
     - ``model/MODE_CORNER.arrival``
     - each model's
     - Read by the model check
   * - Netlist
     - ``dru.v`` (no taps or fill), ``dru_power.v`` (every cell, with supplies)
     - all
     - Written from the database that sign-off judged (equivalence, RTL match and gate-level
       bench on its DEF in the release 1.4 run: pass), with the 16 chains and the lockup latch. The
       own check ``scan-sim`` shifts a pattern through all 16 chains of this netlist, and the flat
       timing check times it in a parent
   * - Parasitics
     - ``dru_slow.spef``, ``dru_fast.spef``
     - ``slow`` and ``fast``
     - One extraction by OpenROAD with the platform's via resistances, since ASAP7 has one set of
       extraction rules. Sign-off's own extraction of the same layout gives the same parasitics.
       Read by the model sessions and by the flat timing check
   * - Constraints
     - ``dru_MODE_slow.sdc``, ``dru_MODE_typical.sdc`` and ``dru_MODE_fast.sdc`` for the modes
       ``func``, ``bist``, ``shift`` and ``capture``
     - SS, TT and FF, one file a mode and corner
     - Written from ``constraints/MODE.sdc`` by ``flow/view_constraints.tcl``, one session a mode
       and corner, set up as sign-off sets up a corner: that corner's cell libraries, the final
       DEF, and the routed parasitics read before the constraints. Each port delay therefore
       counts from the register nearest that corner's mean clock arrival on the routed wires, the
       register that sign-off picks at the same corner. Read the file of the corner that you time.
       Sign-off reads the constraints in ``constraints/``. ``make readback-sdc`` reads these files
       back, as described in Constraint read-back
   * - Scan chain list
     - ``scan_chains.rst``, and the tables in Scan
     - scan shift
     - Traced from ``scan_in`` to ``scan_out`` on the final DEF: 16 chains

The files are under the configuration's views folder (``build/views/`` or
``build/dru_4k120/views/``) except the GDS. The timing models leave out the driving cell of each
port, which would otherwise count into every arc, and carry the 5% derate and the 10% derate of
the SRAM macros from the constraints. The SRAM macros have only a typical timing view, so every
figure that rests on them is an estimate.

The speed grade's views were built by ``make CONFIG=dru_4k120 views`` on its release 1.4 layout.
The abstract check and the port budget checks passed, with a least margin of 28.0 ps at SS (hold
of ``depth_data[32]``) and 3.7 ps at FF (hold of ``depth_data[33]``), and the timing models
agreed with flat timing as given below.

Timing models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing check (``scripts/compare_model_timing.py``, in ``make check-views``) times the
block in a parent, ``dru_parent``, that holds one instance ``u_dru`` with every port wired to a
parent port of the same name. For each mode at each corner, one session reads the model
``dru_MODE_CORNER.lib`` and another reads ``dru.v`` with the corner's parasitics renamed into the
parent. Both read the corner's cell views and apply ``model/MODE.sdc`` at the parent with
propagated clocks. For every port the check takes the worst setup and hold slack of the paths from
an input or to an output, in both sessions, and fails where the model is more than 3 ps more
optimistic than flat or where a port is timed in one session alone. The port delays count from
the clock edge at the parent's port in both sessions, because the model has no clock tree for the
constraints to measure. The slacks are therefore not the sign-off figures, and only their
difference is judged.

You can run the check alone with ``make build/views/checks/model_timing.txt``. It writes a table
for each mode and corner, with buses at their worst bit, and the results of the 12 sessions go to
``build/views/model_timing/``. Its bad input, ``tests/cases/model_early_output``, moves the late
clock-to-output of ``out_data[5]`` in the ``func`` model at SS 20 ps earlier, and the check
reports that port, and only that port, as 21.2 ps optimistic (21.3 ps in the speed grade). The speed grade's check
(``make CONFIG=dru_4k120 build/dru_4k120/views/checks/model_timing.txt``) has 16 sessions, two
for each of its four modes at each corner, and writes them to
``build/dru_4k120/views/model_timing/``.

On the release 1.4 layout of ``dru`` every data port of every mode agreed with flat timing within
0.7 ps in setup (``out_data[3]`` at SS, the model being the more optimistic) and 0.0 ps in hold.
On the speed grade's the models agreed within 0.6 ps in setup (``out_data[34]`` at SS) and 0.0 ps
in hold in every mode. Each model session took under 1 s and each flat session 7 to 9 s at 4
threads.

Three asynchronous inputs, ``rst_n``, ``ring_rst_n`` and ``bist_start``, are bounded for setup
only by ``set_max_delay`` of one period with ``-ignore_clock_latency``. A model can give such an
input only a setup arc against its clock pin, with the block's clock insertion taken off, so the
models read up to 306.4 ps more setup slack on them than flat timing in ``dru`` (``ring_rst_n``
in ``func`` at SS) and up to 342.5 ps in the speed grade (the same input). The check lists their figures and judges
their setup flat alone. In the chip, apply the same bound to each of them from its driver to the
block's pin, less the wire and logic delay inside the block that flat timing reports (about 49 ps
for ``bist_start`` at SS in ``dru``, 58 ps in the speed grade), rather than timing them against
the model's arc.

The flat sessions also give the hold slack between the block's registers, which is the same in
the parent as in the block alone. On the release 1.4 layout of ``dru`` it is 18.4 ps at SS in
every mode and 8.2 ps at FF in function and BIST mode. In shift and capture at FF the parent
reads 6.3 ps, against 8.2 ps in sign-off. In the speed grade it is 20.8 ps at SS, 8.1 ps at FF in
function and BIST mode and 7.0 ps at FF in shift and capture. The difference from sign-off was
not traced. With the model constraints, which leave out the ports' driving cell, the least hold of
the block alone, which includes the port paths, is 7.7 ps at FF in ``dru`` (6.3 ps in shift and
capture), and -9.7 ps at FF and 4.3 ps at SS in the speed grade. The delay of the chip's driver
adds to it, and sign-off, which drives each input from a ``BUFx2``, finds no negative hold slack
in either configuration: the least is 8.2 ps at FF in ``dru`` and 7.2 ps at FF in the speed grade,
on the input ``scan_in[13]``.

Committed views
~~~~~~~~~~~~~~~

The views that you take into the chip are committed under ``views/dru/`` and
``views/dru_4k120/``, one folder for each configuration. Each holds the abstract ``dru.lef``, the
pin list ``dru_pins.txt``, the constraints ``dru_MODE_CORNER.sdc`` of the four modes at the slow,
typical and fast corners and the timing models ``dru_MODE_slow.lib`` and ``dru_MODE_fast.lib``, 22
files in all. ``make commit-views``
(``make CONFIG=dru_4k120 commit-views`` for the speed grade) builds the views of the current
layout, runs the view checks and copies the files into the folder, so a new layout is handed off
with that one command.

Each file begins with a comment that names the script that wrote it, and no file holds a date, a
path, a user name or a tool's name. A rebuild of the same layout therefore gives the same bytes.
``make compare-views`` compares the committed files with the built ones, the Liberty figures within
1% or 0.5 ps and every other line exactly, and sign-off's ``rebuilt`` check does the same from the
``[[rebuilt]]`` entries of ``signoff/dru.toml`` and ``signoff/dru_4k120.toml``. The pin list gives
each signal pin with its direction, edge, layer and center in um from the lower left corner of the
outline, sorted by edge and then along it.

Integration trial of the abstract
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make readback-lef`` places the block as a hard macro in a harness die that is 20.16 um larger on
every side, a whole number of every layer's track pitch. The harness reads the technology LEF and
the committed ``dru.lef`` and nothing else. Each of the 322 signal pins is wired to a harness pin on
the same edge, layer and track, and the layout tool's global and detailed router route the nets on
M2 to M7. The trial fails when a pin of the abstract lies on no track of its layer, and on any
marker of the router or of a fresh rule check, any open and any net without wire. Its bad input,
``tests/cases/lef_pin_off_track``, moves ``clk`` up by half an M4 pitch (``make
test-readback-lef``). The trial names the pin, and the detailed router stops because it finds no
way into it.

Constraint read-back
~~~~~~~~~~~~~~~~~~~~

``make readback-sdc`` reads the committed SDC of each mode and corner in a fresh OpenSTA session
at that sign-off corner (``dru_MODE_slow.sdc`` at SS, ``_typical`` at TT, ``_fast`` at FF), with the final netlist ``dru.v`` and the routed parasitics (the
typical corner reads the slow corner's, since ASAP7 has one set of extraction rules). Each session
sets up the corner as sign-off does. It reads only that corner's cell libraries, with the clock
gates' enabled arcs made unconditional, and the macros' typical views. It times on-chip variation
with recovery, removal and clock gating checks. The 5% derates and the 10% derate of the SRAM
macros come from the SDC itself. The check compares four figures of each session with those of
the sign-off run's ``report.json`` (``SIGNOFF_REPORT``, by default
``build/signoff/CONFIG/report.json``): the worst setup and hold, and the worst setup and hold at the
output ports. It fails when a figure lies more than 1 ps from sign-off's, or when either side has
no figure. ``READBACK_SDC_DIR=build/views`` reads the built constraints instead.

The bad input of ``make test-readback-sdc`` drops both output delays of the port on sign-off's
worst output setup path in ``func`` at FF, ``out_data[62]`` in both releases, from the ``func``
constraints of every corner. The read-back then reports the next output as the worst and fails.

``make handoff-checks`` runs the view comparison, the integration trial, the read-back and their
bad inputs, and ``make own-checks`` includes it.

The REVISION register
---------------------

The read-only register ``REVISION`` at ring address 0x0A (*DRU interface*, section Registers) is
built into the RTL of both release 1.4 layouts, at layout revision 2. It reads 0x23 in ``dru`` and
0x24 in ``dru_4k120``, so software can tell these layouts from those of release 1.3.

Release 1.3 added the register as a metal-only ECO on each release 1.2 layout, in the
configurations ``dru_eco1`` and ``dru_4k120_eco1``. Release 1.4 supersedes both. The ECO
configurations are no longer built on main. Their make files are kept in ``eco/`` beside the
patch and run at commit bad1c21, where they stood in ``flow/``, and their committed views stay in ``views/dru_eco1/`` and
``views/dru_4k120_eco1/`` as those of release 1.3. *DRU release notes*, section Release 1.3,
gives their figures.

The release 1.4 layouts keep the die and the pin list of releases 1.2 and 1.3, but their cells,
wires, clock trees and scan chains are new. Take every view of an instance from ``views/dru/`` or
``views/dru_4k120/``, and time the chip again with them.

Results on the release 1.4 layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The views of release 1.4 were written by ``make commit-views`` from the layouts that the release
runs rebuilt byte for byte, and each configuration's hand-off checks ran in the own checks of its
release run (record *Release 1.4: settings repairs and new layouts of both configurations*).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Result
     - ``dru``
     - ``dru_4k120``
   * - Sign-off ``rebuilt`` in the release run
     - 22 of 22 pass
     - 22 of 22 pass
   * - Committed views against a build of the same layout (``make compare-views``)
     - 22 files equal
     - 22 files equal
   * - Harness die
     - 227.106 x 409.410 um
     - 227.106 x 429.660 um
   * - Markers, opens, nets without wire
     - 0, 0 and 0
     - 0, 0 and 0
   * - Read-back, worst setup and hold and worst setup and hold at the outputs, 4 modes at SS, TT
       and FF
     - 48 of 48 within 1 ps, at most 0.041 ps apart
     - 48 of 48 within 1 ps, at most 0.039 ps apart
   * - Bad inputs
     - Each fails as expected
     - Each fails as expected

``make readback-sdc`` passes in both configurations with the constraints of each corner. The
remaining differences at the outputs, a few hundredths of a picosecond, were not traced.

Results on the layouts of releases 1.0 and 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the results of these targets on the routed layouts of the two earlier releases
(commit b0fdd38), read back against their release sign-off runs, when the targets were written.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Result
     - ``dru``
     - ``dru_4k120``
   * - Views built twice from the layout
     - 14 of 14 files equal byte for byte
     - 14 of 14 files equal to the first build's
   * - Sign-off ``rebuilt``
     - 14 of 14 pass. A pin moved in the committed abstract and one Liberty value raised by 5%
       fail it
     - 14 of 14 pass
   * - Harness die
     - 227.106 x 409.410 um
     - 227.106 x 429.660 um
   * - Global and detailed route of the 322 nets
     - 0.4 s at 3 threads
     - 0.4 s at 3 threads
   * - Markers, opens, nets without wire
     - 0, 0 and 0
     - 0, 0 and 0
   * - Read-back, worst setup and hold
     - 16 of 18 equal to 0.001 ps. In ``func`` and ``bist`` at FF the setup reads 1.264 ps over
       sign-off's, on the output ``out_data[62]``
     - 24 of 24 equal to 0.001 ps
   * - Read-back at the outputs
     - 8 of 18 within 1 ps. The other 10 read 1.227 to 1.458 ps over sign-off's, at TT and FF
     - 24 of 24 within 1 ps, at most 0.938 ps apart (output setup in ``shift`` at FF)
   * - Read-back of ``capture``
     - Not compared, since the sign-off run of release 1.0 has no ``capture`` mode
     - Included above
   * - Bad inputs
     - Each fails as expected
     - Each fails as expected, the dropped budget by 3.9 ps at FF

Sign-off times each corner in a session of its own, and at each corner its port delays count from
the register nearest that corner's mean clock arrival. The SDC of one mode, as written up to
commit f5d1f84, named one register for all corners, the one nearest the mean at both SS and FF. On the ``dru`` layout that register lies
within 0.1 ps of sign-off's mean at every corner. Its early and late arrivals spread less about
that mean than those of the registers that sign-off picks, so the output checks at TT and FF read
1.2 to 1.5 ps more slack on the layout of release 1.0, and up to 1.8 ps less on that of release
1.2, and ``make readback-sdc`` failed for ``dru`` on those figures. The views now hold one SDC for
each mode and corner, each written in a session of that corner alone as described in Hand-off
views, which removes the cause. Written by the layout tool, even one corner a session, or by
OpenSTA without the layout, the registers still differed from sign-off's at some corners, and the
output checks read up to 1.13 ps off (*Tools of the DRU flow*, section Views and read-back). Before
the
parasitics were read ahead of the constraints, the register was chosen on unloaded wires, and the
output setup in ``func`` at FF read 4.7 ps off. The internal paths read back exactly in both
configurations.
