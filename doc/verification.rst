DRU verification
================

The block is checked against the reference model in ``model/``, which gives the arithmetic of
*DRU specification* bit for bit. The model has its own hand-worked checks
(``tests/test_model.py``) and writes the stimulus and expected output of six cases into
``tests/cases/`` (``tests/gen_cases.py``). The top-level testbench (``tb/dru_tb.sv``) drives the
block only through its ports and the register ring, and compares every output word with the
model's.

Bench runs
----------

The runs are listed in the configuration's design file, ``design.json`` for ``dru`` and
``designs/dru_4k120.json`` for the 4K120 speed grade. Sign-off allows twelve, so ``+test`` takes a
comma-separated list of tests that run in turn in one simulation, each from its own reset. You
can still run any test alone with ``+test=NAME``.

Both configurations run the same bench, which takes ``LANES`` from the define of the
design file and prints it (``FIGURE lanes 3`` or ``FIGURE lanes 4``). Their lists differ in one
run. The accumulator fault is planted in AP2 at 3 lanes and in AP3 at 4 lanes. Sign-off and CI
(``make ci``) run the bench of each configuration with its own list.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run (plusargs)
     - What it shows
   * - ``+test=workload``
     - Twelve tiles of natural content and two striped worst-case tiles with both inputs always
       valid and the output always ready. Prints ``lanes``, ``tile_cycles`` and
       ``center_update_cycles``, and fails if ``tile_cycles * lanes`` exceeds 19,200 or the
       center update exceeds 40 cycles or reads below 16
   * - ``+test=stalls,depth_lead,apply_waiting,apply_in_reset``
     - Random gaps on both inputs, random ``out_ready``, and stalls of 12,000, 2,000 and 3,000
       cycles, including around plane-set swaps. Then depth one tile ahead of color, and random
       interleaving of the two streams. Then an apply that completes while tile 2 waits at the
       color port after the port accepted its word 0, which must reach tile 3 and not tile 2 (case
       ``apply_waiting``), and applies whose ``CONTROL`` write completes 5 ns into a 60 ns ``rst_n``
       or 0.5 ns after ``rst_n`` rises at four ``clk`` phases, each followed by a tile that must
       carry the shadow values
   * - ``+test=cfgapply,edges,single,bist_return``
     - Settings applied between tiles while earlier tiles are in flight, a write while busy,
       read-back of every register, and a frame passing through with a hop count above 0. Then
       the directed tiles (slopes across left and top edges, objects across an edge, the window
       rule at pixel (0,0), zero confidence, threshold 0, collinear samples, a row-2 label in
       grid row 0, saturation, a frame one tile wide), and single-color tiles, including one
       where one label takes 4,081 pixels. Last, a clean BIST run and the return to traffic
       (see Return from BIST)
   * - ``+test=reset_clk +verilator+rand+reset+2 +verilator+seed+3``
     - From a random state, ``rst_n`` alone at the minimum length (40 ns) at random phases, handshake outputs low at every
       edge while it is low, defaults after it, and a word offered in the first cycle after it
   * - ``+test=reset_ring +verilator+rand+reset+2 +verilator+seed+4``
     - From a random state, ``ring_rst_n`` alone at the minimum length (40 ns), during traffic and
       during an apply. After each release a byte is offered at the first and second rising
       ``ring_clk`` edges, which the node must drop without passing it on, and a frame from the
       third edge must read ``ID``
   * - ``+test=reset_both +verilator+rand+reset+2 +verilator+seed+10``
     - From a random state, both resets at the minimum length (40 ns), once in each ``clk``
       cycle of a settings transfer, with the same two dropped bytes after each release and a
       frame from the third edge that must read ``REVISION``
   * - ``+test=bist +macro_activity``
     - Every status register after reset, a full BIST run (``bist_cycles``), two runs in a row,
       a restart, a held ``bist_start``, a run after an abandoned one, and a run after
       ``ring_rst_n``. Each macro prints the length of its BIST access burst
   * - ``+test=bist_fault +bist_stuck=u_depth.u_d1 +bist_stuck_bit=100 +bist_stuck_at=0
       +bist_coupling=u_fit.u_m +bist_coupling_bit=40 +bist_coupling_at=1``
     - North controller: read data bit 100 of D1 stuck at 0. Fitter controller: bit 41 of M reads
       1 while bit 40 holds 1, which only the checkerboard background finds
   * - ``+test=bist_fault +bist_stuck=u_labels.u_l1``
     - South controller: read data bit 5 of L1 stuck at 1. Traffic first, in which exactly the
       tiles that pass through L1 differ from the model
   * - ``+test=bist_fault +bist_stuck=u_cluster.u_acc2.u_ap +bist_stuck_raddr=4 +bist_stuck_at=1
       +bist_coupling=u_fit.u_m +bist_coupling_bit=171 +bist_coupling_at=0`` (``dru``)
     - Accumulator controller: bit 4 of the AP2 read address stuck at 1, so only reads through
       the second port of the register file go astray. Fitter controller: bit 172 of M reads 0
       while bit 171 holds 1, which only the solid background finds
   * - ``+test=bist_fault +bist_stuck=u_cluster.g_lane3.u_acc3.u_ap +bist_stuck_raddr=4
       +bist_stuck_at=1 +bist_coupling=u_fit.u_m +bist_coupling_bit=171 +bist_coupling_at=0``
       (``dru_4k120``)
     - Accumulator controller at 4 lanes: bit 4 of the AP3 read address stuck at 1. Fitter
       controller: the same fault in M as at 3 lanes
   * - ``+test=bist_fault +bist_stuck=u_fit.u_m +bist_stuck_bit=200 +bist_stuck_at=0``
     - Fitter controller: read data bit 200 of M stuck at 0
   * - ``+test=bist_fault +bist_stuck=u_macro +bist_stuck_bit=62``
     - Read data bit 62 stuck at 1 in every macro

Every ``bist_fault`` run makes two BIST runs and checks ``bist_done``, ``bist_fail`` and all
four status registers for their exact values. The 12 runs took 26.3 s of simulation together in
the release 1.4 sign-off of ``dru`` and 19.6 s in that of ``dru_4k120``, against the 40 s
that sign-off allows.

The three reset runs start from a random state of every register, memory and uninitialized
bench variable. Without ``+verilator+rand+reset+2`` the simulator starts from zeros, which is
why no earlier run showed the assertions firing on a random state. Sign-off's gate-level runs add
their own start options after these plusargs, and the last one given counts. Each seed is one at
which the assertions fired before they waited for the reset (see below).

Macro models
~~~~~~~~~~~~

The models in ``sim/`` have the kit's pin names. Without the plusargs below they behave as plain
memories that clear at time 0, hold their output without an access, and return the old word on
a read of the word being written. The model of ``fakeram_256x64`` also records the writes into
the label buffers for the rotation check below, and the model of ``fakeregfile_64x64`` counts
the writes into the accumulators for the check after it. Neither record changes anything at the
pins.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Plusarg
     - Effect
   * - ``+bist_stuck=PATTERN``
     - Plants a fault in every macro whose instance path contains ``PATTERN``. A bare ``u_m``
       also matches every ``u_macro``, so give the parent (``u_fit.u_m``)
   * - ``+bist_stuck_bit=N``
     - The read data bit at fault (default 5)
   * - ``+bist_stuck_at=V``
     - The value that the bit is stuck at, 0 or 1 (default 1)
   * - ``+bist_stuck_raddr=N``
     - Register files only. Bit N of the read address is stuck at ``V`` instead, so writes land
       at the right word and only reads through the second port go astray
   * - ``+bist_coupling=PATTERN``
     - Plants a coupling fault in every macro whose instance path contains ``PATTERN``, beside
       any stuck fault. The bench adds the status bits of these macros to the expected values,
       and refuses the plusarg in a run with traffic
   * - ``+bist_coupling_bit=N``
     - The aggressor bit (default 5). While read data bit N holds 1, bit N+1 reads ``V``
   * - ``+bist_coupling_at=V``
     - The value that bit N+1 reads, 0 or 1 (default 1)
   * - ``+macro_activity``
     - Each macro prints its longest run of back-to-back accesses at the end

Label buffer rotation
~~~~~~~~~~~~~~~~~~~~~

The three label buffers are taken by the tiles in turn, so tile k after ``rst_n`` has its label
map in L(k mod 3), the order that the run with L1 at fault expects as well. Each instance of the
``fakeram_256x64`` model under ``u_labels`` records the buffer of every label map as its word 0
is written, and the number of words written into each buffer, in the package
``label_buffer_trace``. The bench clears the record when ``rst_n`` rises.

After the traffic of each test that streams tiles (every run except ``bist`` and the four
``bist_fault`` runs without L1 at fault), the bench checks that there is one map for each tile,
that the maps went into L0, L1, L2, L0 and so on, and that each buffer took 256 words for each of
its tiles. A break in the order fails the run with a message such as ``label buffers out of
rotation: tile 2 after rst_n went into L0, expected L2``. The bench raises its ``BENCH FAIL``
line as an error, so a failed run also ends with a non-zero status, which the own checks need.

A cluster whose ``LABEL_BUFFERS`` is 2 rotates over L0 and L1 alone and holds at most two tiles,
so every output word still matches the model. On the bench of commit cb5e8fb, which is the bench
of the first build of the release, it passed 11 of the 12 runs, ``workload`` and ``reset_both`` among them, with
no assertion firing. Only the run with L1 at fault failed (``output of single tile 3 differs
from the model``), because other tiles passed through L1 than the run expected. Its
``tile_cycles`` rose from 5,608 to 6,276, which is still within the bound (18,828 against
19,200). With the rotation check seven runs fail on it. Six of them fail with the message above,
and the run with L1 at fault fails with its mismatch first. The own check
``test-label-rotation`` keeps this cluster as a bad input (``tests/cases/label_rotation``). These
runs were the bench check of ``signoff run signoff/dru.toml`` on a copy of the RTL with that
patch.

Accumulator writes
~~~~~~~~~~~~~~~~~~

Each lane writes one sum into its AC and AP register files for every pixel it labels in
iterations 0, 1 and 2, and writes nothing in iteration 3, which only labels. Each instance of the
``fakeregfile_64x64`` model under ``u_cluster`` counts its writes by lane and sum in the package
``accumulator_trace``, and the bench clears the count when ``rst_n`` rises.

Wherever the bench checks the label buffer rotation, it also checks that each register file took
three writes for each pixel of its lane in every tile since ``rst_n``. Lane i labels the pixels
``LANES * k + i`` of a tile, so the counts a tile are these:

.. list-table::
   :header-rows: 1

   * - Configuration
     - AC0 and AP0
     - AC1 and AP1
     - AC2 and AP2
     - AC3 and AP3
   * - ``dru``
     - 4,098
     - 4,095
     - 4,095
     -
   * - ``dru_4k120``
     - 3,072
     - 3,072
     - 3,072
     - 3,072

A miss fails the run with a message such as ``accumulator AC1 took 21840 writes in 4 tiles,
expected 16380``. The extra sums of a lane that also accumulates in iteration 3 go to a bank whose
valid flags make it read as zero until it is written again, so no output word shows them. The own
check ``test-accumulator-writes`` keeps such a cluster as a bad input
(``tests/cases/accumulator_last_iteration``, lane 1 updating in every iteration), on which run
``single`` fails with the message above. The bench built on that copy with the options of
sign-off's bench check, and started from all ones as sign-off's mutant check starts it, failed
the seven runs that stream tiles at both 3 and 4 lanes and passed the five runs without traffic.

Memory BIST
-----------

Four controllers run March C- on their macros at once, with a solid and then a checkerboard
background. Each macro has a collar that compares every word read and holds a fail flag until
the next start. The flags cross to ``ring_clk`` behind the synchronized done and are read over
the ring.

.. list-table:: Macros, collars and status bits
   :header-rows: 1

   * - Controller
     - Macro
     - Kit macro
     - Collar
     - Status bit
   * - north
     - C0, C1, C2, C3
     - ``fakeram_256x128``
     - ``u_color.u_c0.u_collar`` to ``u_color.u_c3.u_collar``
     - ``BIST_STATUS0`` (0x10) bits 0 to 3
   * - north
     - D0, D1
     - ``fakeram_256x128``
     - ``u_depth.u_d0.u_collar``, ``u_depth.u_d1.u_collar``
     - ``BIST_STATUS0`` bits 4, 5
   * - fitter
     - M
     - ``fakeram7_64x256``
     - ``u_fit.u_m.u_collar``
     - ``BIST_STATUS0`` bit 6
   * - south
     - C4, C5, C6, C7
     - ``fakeram_256x128``
     - ``u_color.u_c4.u_collar`` to ``u_color.u_c7.u_collar``
     - ``BIST_STATUS1`` (0x11) bits 0 to 3
   * - south
     - L0, L1, L2
     - ``fakeram_256x64``
     - ``u_labels.u_l0.u_collar`` to ``u_labels.u_l2.u_collar``
     - ``BIST_STATUS1`` bits 4 to 6
   * - south
     - P
     - ``fakeram_256x64``
     - ``u_planes.u_p.u_collar``
     - ``BIST_STATUS1`` bit 7
   * - accumulators
     - AC0, AC1, AC2
     - ``fakeregfile_64x64``
     - ``u_cluster.u_acc0.u_ac.u_collar`` to ``u_cluster.u_acc2.u_ac.u_collar``
     - ``BIST_STATUS2`` (0x12) bits 0 to 2
   * - accumulators
     - AC3 (4 lanes only)
     - ``fakeregfile_64x64``
     - ``u_cluster.g_lane3.u_acc3.u_ac.u_collar``
     - ``BIST_STATUS2`` bit 3
   * - accumulators
     - AP0, AP1, AP2
     - ``fakeregfile_64x64``
     - ``u_cluster.u_acc0.u_ap.u_collar`` to ``u_cluster.u_acc2.u_ap.u_collar``
     - ``BIST_STATUS2`` bits 4 to 6
   * - accumulators
     - AP3 (4 lanes only)
     - ``fakeregfile_64x64``
     - ``u_cluster.g_lane3.u_acc3.u_ap.u_collar``
     - ``BIST_STATUS2`` bit 7

``BIST_STATUS0`` bit 7 always reads 0, and so do ``BIST_STATUS2`` bits 3 and 7 at 3 lanes. A
status bit is 1 when its macro failed. ``BIST_RESULT`` (0x13) holds ``bist_done`` in bit 0 and
``bist_fail`` in bit 1. The collar of a macro is the ``u_collar`` beside the kit macro
(``g_macro.u_macro`` in a single-port wrapper, ``u_macro`` in a register file wrapper).

Each controller issues 10 operations a word for each background, one operation a cycle without
gaps, and raises its done four cycles after it issues its last operation. The run ends with the last
controller, so the north and south controllers set its length. The March lengths below were
counted at every macro's pins in run ``test=bist,macro_activity``. In the release 1.4 sign-off of
``dru`` a whole run took 5,154 to 5,161 ``clk`` cycles from ``bist_start`` to ``bist_done`` in
the six runs of that run (``bist_cycles`` 5,160 for the first), and 5,160 to 5,164 in the fault
runs, within the 12,000 allowed. The spread comes from the start synchronizer and the ``ring_clk`` crossing of done.

.. list-table:: BIST cycles and status registers after a run
   :header-rows: 1

   * - Controller
     - Words
     - March cycles
     - Run
     - Fault
     - 0x10
     - 0x11
     - 0x12
     - 0x13
     - ``bist_fail``
   * - every
     -
     -
     - ``test=bist,macro_activity``, after reset
     - none
     - 0x00
     - 0x00
     - 0x00
     - 0x00
     - 0
   * - every
     -
     -
     - ``test=bist,macro_activity``, after each of six runs
     - none
     - 0x00
     - 0x00
     - 0x00
     - 0x01
     - 0
   * - north, fitter
     - 256
     - 5,120
     - ``test=bist_fault,bist_stuck=u_depth.u_d1,bist_stuck_bit=100,bist_stuck_at=0,``
       ``bist_coupling=u_fit.u_m,bist_coupling_bit=40,bist_coupling_at=1``
     - D1 read data bit 100 at 0, M bit 41 reads 1 while bit 40 holds 1
     - 0x60
     - 0x00
     - 0x00
     - 0x03
     - 1
   * - south
     - 256
     - 5,120
     - ``test=bist_fault,bist_stuck=u_labels.u_l1``
     - L1 read data bit 5 at 1
     - 0x00
     - 0x20
     - 0x00
     - 0x03
     - 1
   * - accumulators, fitter (``dru``)
     - 64
     - 1,280
     - ``test=bist_fault,bist_stuck=u_cluster.u_acc2.u_ap,bist_stuck_raddr=4,bist_stuck_at=1,``
       ``bist_coupling=u_fit.u_m,bist_coupling_bit=171,bist_coupling_at=0``
     - AP2 read address bit 4 at 1, M bit 172 reads 0 while bit 171 holds 1
     - 0x40
     - 0x00
     - 0x40
     - 0x03
     - 1
   * - accumulators, fitter (``dru_4k120``)
     - 64
     - 1,280
     - ``test=bist_fault,bist_stuck=u_cluster.g_lane3.u_acc3.u_ap,bist_stuck_raddr=4,bist_stuck_at=1,``
       ``bist_coupling=u_fit.u_m,bist_coupling_bit=171,bist_coupling_at=0``
     - AP3 read address bit 4 at 1, M bit 172 reads 0 while bit 171 holds 1
     - 0x40
     - 0x00
     - 0x80
     - 0x03
     - 1
   * - fitter
     - 64
     - 1,280
     - ``test=bist_fault,bist_stuck=u_fit.u_m,bist_stuck_bit=200,bist_stuck_at=0``
     - M read data bit 200 at 0
     - 0x40
     - 0x00
     - 0x00
     - 0x03
     - 1
   * - every (``dru``)
     -
     -
     - ``test=bist_fault,bist_stuck=u_macro,bist_stuck_bit=62``
     - read data bit 62 at 1 in all 21 macros
     - 0x7F
     - 0xFF
     - 0x77
     - 0x03
     - 1
   * - every (``dru_4k120``)
     -
     -
     - ``test=bist_fault,bist_stuck=u_macro,bist_stuck_bit=62``
     - read data bit 62 at 1 in all 23 macros
     - 0x7F
     - 0xFF
     - 0xFF
     - 0x03
     - 1

A row that names no configuration holds for both. Every value of ``dru`` in this table was read
over the ring in the bench check of its release 1.4 sign-off (the logs print each read), and each
fault run read the same values after both of its BIST runs. The exact check
of a single-macro run also sees a swapped status bit, which the run with every macro at fault
cannot. This was tried once by hand on a copy of the RTL with the D0 and D1 fail flags swapped,
where the D1 run failed with ``BIST_STATUS0`` reading 0x10 against 0x20.

The values of the speed grade were read at 4 lanes in the bench check of its release 1.4 sign-off,
where every run passed, and the gate-level check passed the same runs on the synthesized and the
final netlist (24 of 24 items). The run with AP3 at fault and the coupling fault in M read
``BIST_STATUS0`` 0x40, ``BIST_STATUS1`` 0x00, ``BIST_STATUS2`` 0x80 and ``BIST_RESULT`` 0x03 after
both of its BIST runs, so the fail flag of AP3 reaches bit 7 of ``BIST_STATUS2`` and
``bist_fail``.

Coupling faults
~~~~~~~~~~~~~~~

A stuck read bit shows under either background, because March C- reads every bit as 0 and as 1
under each. The models therefore also plant a coupling fault between two neighbouring bits, which
shows under one background only. The collar writes the even bits with the background value and
the odd bits with its complement when the checkerboard flag is set, so neighbours hold the same
value under the solid background and opposite values under the checkerboard.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Fault in M
     - Run
     - Found by
   * - Bit 41 reads 1 while bit 40 holds 1
     - North controller's run with D1 at fault
     - Checkerboard background only, where bit 41 should read 0 whenever bit 40 holds 1
   * - Bit 172 reads 0 while bit 171 holds 1
     - Accumulator controller's run with AP2 (AP3 at 4 lanes) at fault
     - Solid background only, where bit 172 should read 1 whenever bit 171 holds 1

A fit controller that runs one background twice thus leaves M clean in one of the two runs, and
``BIST_STATUS0`` then reads without bit 6. The own check ``test-bist-coupling`` keeps two such
controllers as bad inputs. ``tests/cases/bist_checkerboard_idle`` loads the checkerboard flag only
while the controller drains after a run, so that every run after the first repeats the
checkerboard background. It fails the accumulator run with ``BIST_STATUS0 reads 0x00 after the run
1, expected 0x40``. ``tests/cases/bist_solid_only`` never raises the flag, and fails the north run
with ``BIST_STATUS0 reads 0x20 after the run 0, expected 0x60``.

The first of them is the survivor that the mutant check drew in the fit controller. Its flag has
no reset and is set after every run, so every run after the first uses the checkerboard background
twice, and the first uses the start value of the flag twice. The accumulator run therefore fails
on it from any start, in its second BIST run. The north run fails on it only from a start with the
flag at 0, and passes from all ones, the start of sign-off's mutant check. This was seen with the
bench built on that copy, from starts of zeros, all ones and random values.

Return from BIST
~~~~~~~~~~~~~~~~

Test ``bist_return`` enters BIST under both resets, makes one BIST run and requires the clean
result of every other BIST run. It then leaves BIST in the order of *DRU integration notes*,
section Modes: ``rst_n`` low for the minimum 40 ns, ``bist_mode`` lowered 10 ns into it, and
``ring_rst_n`` released throughout. Neither domain is reset again, so the ring keeps its state and
every macro still holds the last March C- background when traffic starts. The test then checks:

- ``out_valid`` stays low from the release of ``rst_n`` until the first tile is offered
- ``BIST_STATUS0`` to ``BIST_STATUS2`` read 0x00, ``BIST_RESULT`` bits 7:1 read 0, its bit 0
  equals ``bist_done`` and ``bist_fail`` is low
- a snapshot reads ``CU_MAX`` and ``TILES_OUT`` as 0
- the first tile's setting of case ``stress`` (``wc`` 0, ``ws`` 0, ``T`` 65,535, ``W`` 6, ``B``
  255) is applied over the ring and read back from the shadow registers
- the first color word is taken within 2,000 cycles
- three tiles of ``stress`` from the first tile of its frame match the model bit for bit, and
  their label maps go into L0, L1 and L2 in turn
- after the traffic the four BIST registers read as they did before it, and ``bist_done`` and
  ``bist_fail`` are unchanged

The interface guide does not say what ``rst_n`` does to the held BIST result, so the test
compares it only with the pins and with itself after the traffic. In the bench check of the
release 1.4 sign-off of ``dru`` ``BIST_RESULT`` read 0x01 before the return and 0x00 after it,
with ``bist_done`` low, and all three tiles matched. The speed grade's sign-off read the same. The test also passed in the simulator from an unknown
four-state start (``make build/sim/assertions/bist_return/result.txt``).

The kept bad input ``tests/cases/bist_sticky_select`` holds the color macros on their collars
from BIST mode until ``ring_rst_n``. On that copy the test fails with ``output of stress tile 1
differs from the model`` (1,024 and 1,015 words of tiles 1 and 2 differ), while the runs
``cfgapply,edges,single``, ``stalls,depth_lead``, ``bist`` and ``bist_fault`` with L1 at fault
pass, because they reset both domains before their traffic. The bench binary of the sign-off
check, built on that copy, fails the run ``cfgapply,edges,single,bist_return`` with the same
message and passes ``cfgapply,edges,single``. Tile 0 matches there, because its color weight is 0. A copy whose stream readies stay low until ``ring_rst_n`` was tried once by
hand and failed with ``no color word taken within 2000 cycles after BIST was left``.

Assertions
----------

The RTL carries these concurrent assertions. All of them are in the ``clk`` domain; the
``ring_clk`` domain has none.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Check
   * - ``dru`` (``g_label_check``)
     - Each label buffer has at most one user (cluster write, fitter read, blender read) in a
       cycle
   * - ``dru_label_store``
     - Each captured bottom and right edge label equals the label written for its pixel
   * - ``dru_lane``
     - Each of the nine candidates lies in the window of the rule, and the nine differ
   * - ``dru_plane_store``
     - The solver never writes a plane set that the blender holds
   * - ``dru_solver``
     - The spacing of solves (``numerator0_ready`` never together with ``context_valid``), and
       the width of the determinant
   * - ``dru_solver_div``
     - A divider never starts with a zero divisor or while busy

Each assertion is disabled while the synchronized ``clk`` reset is low and until that reset
has been low for three consecutive ``clk`` edges at least once. A flag under ``ifndef
SYNTHESIS`` records this in each module, so the synthesized netlist is unchanged (it compared
equal with ``cmp`` to the one of commit cf7b736). Three edges is the reset that the clk side
needs. A random start can leave the synchronizer output low for two edges without any reset at
the pin, and that does not count. The label buffer check stands in the top level because the
label buffers have no reset of their own.

.. list-table:: Assertion failures before the first reset
   :header-rows: 1

   * - Start
     - Commit cf7b736
     - With the reset qualification
   * - Random two-state start, seeds 1 to 10 and all ones, each of ``reset_clk``,
       ``reset_ring`` and ``reset_both`` (by hand)
     - Fired at seeds 3, 4, 6, 10 and all ones, in ``dru_solver_div``, ``dru_plane_store``
       and ``dru_solver``
     - None fired
   * - Unknown four-state start, own check ``assertions``
     - 3,968 failures in each of the three runs, from every assertion but the label buffer
       check and the lane's check that the candidates differ
     - None fired

Own checks
----------

``make own-checks`` runs the checks that sign-off does not make. Each one is run on a kept bad
input as well, and must fail there. ``make signoff`` runs them on the same layout after the
sign-off command, together with the floorplan checks and the crossing patterns and their bad
inputs, and fails when the sign-off or any of them fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Content
     - Bad input
   * - ``scan-sim``
     - Shifts a pattern through all 16 chains of the sign-off netlist of the routed layout (the
       stitched netlist before routing) and measures each length
     - Two scan connections swapped
   * - ``scan-test``
     - Enters scan from function mode with a tile in flight, captures 32 patterns in all 16 chains
       of the final netlist, judges every captured bit against the synthesized netlist, leaves
       scan and passes one tile (see Scan capture test)
     - ``tests/cases/scan_capture_swapped``, two neighbouring flops of chain 0 swapped in the
       chain list, and ``tests/cases/scan_capture_gate``, the first clock gate of the netlist with
       its test enable tied low (``make test-scan-test``)
   * - ``xcheck``
     - Four-state run from an unknown start: no control output unknown after 40 ns of reset,
       on the RTL and on the synthesized netlist
     - A stream port flop without its reset
   * - ``assertions``
     - The bench's ``reset_clk``, ``reset_ring`` and ``reset_both`` from an unknown four-state
       start, with every assertion live. A failed assertion fails the check
     - A cluster that writes every tile into label buffer L0, which must fail with
       ``label buffer 0 has more than one user``
   * - ``test-label-rotation``
     - The bench's label buffer rotation check, which sign-off runs in every bench run with
       traffic, here in run ``reset_both`` from an unknown four-state start
     - ``tests/cases/label_rotation``, a cluster with ``LABEL_BUFFERS`` set to 2, which must fail
       with ``label buffers out of rotation: tile 2 after rst_n went into L0, expected L2``
   * - ``test-bist-return``
     - The bench's ``bist_return`` test, which sign-off runs in the bench run with ``cfgapply``,
       here alone from an unknown four-state start
     - ``tests/cases/bist_sticky_select``, color macros that stay on their collars after BIST
       until ``ring_rst_n``, which must fail with ``output of stress tile 1 differs from the
       model``
   * - ``test-accumulator-writes``
     - The bench's count of accumulator writes, which sign-off runs wherever it checks the label
       buffer rotation, here in run ``single`` from an unknown four-state start
     - ``tests/cases/accumulator_last_iteration``, a cluster whose lane 1 also accumulates in the
       last iteration, which must fail with ``accumulator AC1 took`` and ``accumulator AP1 took``
       more writes than expected
   * - ``test-bist-coupling``
     - The coupling faults in M of the two runs that carry them, each from an unknown four-state
       start
     - ``tests/cases/bist_checkerboard_idle``, a fit controller that loads its checkerboard flag
       only after a run, which must fail with ``BIST_STATUS0 reads 0x00 after the run 1, expected
       0x40``, and ``tests/cases/bist_solid_only``, one that never raises it, which must fail with
       ``BIST_STATUS0 reads 0x20 after the run 0, expected 0x60``
   * - ``test-apply-waiting``
     - The bench's ``apply_waiting`` test, which sign-off runs in the bench run with ``stalls``
     - ``tests/cases/settings_at_loader``, a loader that takes the pending set when word 0 leaves
       the color port's stage, which must fail with ``output of apply_waiting tile 2 differs from
       the model``
   * - ``test-apply-in-reset``
     - The bench's ``apply_in_reset`` test, which sign-off runs in the bench run with ``stalls``
     - ``tests/cases/apply_without_copy``, a clk side that acknowledges a request raised before it
       left reset without copying the shadow set, which must fail after the apply written during
       ``rst_n`` and after one whose third byte arrives 0.5 ns after ``rst_n`` rises
   * - ``layout-figures``
     - SLVT share of the cells (at most 25%) and utilization of the final layout, and its spare
       cells by region and kind and its decoupling cells. It fails if the layout has no spare
       or no decoupling cell, or if a spare cluster lacks a kind or holds another cell
     - A layout with every other RVT cell made SLVT. Every fourth cell was enough on the first
       layout (SLVT 7.51%), but on the release layout (SLVT 3.91%) it gave 24.62%, inside the
       limit, so the bad input was made stronger. And ``tests/cases/no_spares``, the final layout
       with its spare and decoupling cells taken out, which must fail with ``no spare cells`` and
       ``no decoupling cells``
   * - ``check-views``
     - The abstract against the final layout and the pin order, and the timing models against
       the sign-off port budgets
     - ``tests/cases/lef_swapped_pins`` and ``tests/cases/liberty_late_output``

Checks of the metal-only ECO
----------------------------

The ECO configurations of release 1.3, ``dru_eco1`` and ``dru_4k120_eco1``, took a patched copy of
the RTL and the bench (``eco/revision.patch``) and had checks of their own: the patched bench on
the ECO and the base netlists, an equivalence proof of the ECO netlist against the base's with the
new read held off, a DRC of the touched windows and the ECO's timing against the base's. Release
1.4 builds ``REVISION`` into the RTL, so the bench of main reads it in every configuration, and
the ECO configurations and their checks run only at commit bad1c21. Their make files are kept in
``eco/``, and stood in ``flow/`` at that commit. Their results are in *DRU release notes*, section Release 1.3.

Scan capture test
-----------------

The own check ``scan-test`` drives the final netlist (``dru.v`` of the configuration's views) at
zero delay through the order of *DRU integration notes*, section Modes. It resets both domains,
applies the default settings over the ring, and sends half of the color words and all depth words
of the first tile of case ``single``. With that tile in flight it stops the function clocks,
switches both clock pins to one 10 ns tester source, and raises ``test_mode`` and then ``scan_en``
with the clocks stopped.

Each of 32 patterns shifts into all 16 chains over the longest chain while the capture of the
pattern before it shifts out. The first pattern loads every chain flop with 0, the second with 1,
and the others at random from a fixed seed. The bench then lowers ``scan_en`` with the clocks
stopped, sets the data inputs (all 0, all 1 or random), and gives one pulse on both clock pins,
as the capture mode in ``constraints/capture.sdc`` defines it. To leave scan it lowers ``scan_en``
and then ``test_mode``, restores the function clocks, holds ``rst_n`` and ``ring_rst_n`` low
together for 40 ns, applies the settings again, and sends the whole first tile. Every one of its
1,024 output words must match the model bit for bit, and an unknown bit counts as a mismatch.

The expectation comes from the synthesized netlist (``build/synth/dru.v``), the netlist that
sign-off proves equal to the final one in function mode. The check runs in two simulations.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Simulation
     - What it does
   * - Record (``tb/dru_capture_tb.sv``)
     - Runs the final netlist. Before each capture edge it records the state loaded into the
       chain flops, the state of the flops outside the chains (the first stages of the
       synchronizers and the reset synchronizer flops), the data inputs, and each macro's array
       and read register. It maps every bit shifted out to its flop through the chain list and
       records the captured state
   * - Judge (``tb/dru_capture_check_tb.sv``)
     - Loads two copies of the synthesized netlist with the recorded state, gives each one
       capture edge, and compares every captured bit with them

The chain list is the element list that ``scripts/scan_chains.tcl`` traces from the layout's DEF,
in chain order with the inverters on the way into each flop, so the mapping follows the inverted
outputs of the scan flops and the buffers and inverters that repair added. Chain 8 starts with
the ``ring_clk`` flops, and its lockup latch is open while the one tester clock is low, so it adds
no bit. The collars select on ``bist_mode`` alone, so the macros read and write on every shift
clock, which is why their arrays and read registers are copied at each capture edge. The copies
of the synthesized netlist use the bench flop models of ``tb/capture_flops.sv``, with the
function of the kit's flops, so that the bench can load them. Loading flops in the same
simulation as the shift made the shift about 50 times slower, which is why the check runs twice.
``scripts/scan_capture_bench.py`` pairs the flops and macros of both netlists by name and writes
the bench files. It stops if a chain flop, a flop of the synthesized netlist or a macro has no
twin in the other netlist. Flops of the final netlist that the synthesized one lacks, such as
spare flops, are counted and left alone.

An expected bit that is unknown is masked, and the judge counts the masked bits by register and
names each macro whose read register held unknown bits at a capture edge. A masked share above
the limit in *DRU integration notes*, section Scan (0.5%), fails the check. The masked bits come
from the four-state start, because the datapath registers without a reset are unknown in function
mode and reach a few macro arrays during the first load.

The registers that cross between ``ring_clk`` and ``clk`` depend on the order of events at zero
delay. One copy of the synthesized netlist therefore takes the capture edge of ``clk`` 1 ns before
that of ``ring_clk``, and the other the reverse. Where both copies agree, the captured bit must
equal them. Where they differ, the bit passes if it equals either, and the judge counts it under
its register as captured as timed (each flop taking the other domain's value from before the
edge) or in the other order. A bit that equals neither fails.

``make test-scan-test`` runs 4 patterns on each bad input, and both must fail with ``SCAN CAPTURE
FAIL`` and a captured bit that differs. With the two flops swapped in the chain list, the record
passes and the judge finds the two flops wrong in the random patterns (4 bits in each
configuration). With the test enable of ``u_bist.u_acc.u_gate.u_icg`` tied low, the gated flops
shift only while the gate's own enable is high, and 9,490 bits (``dru``) and 13,234 bits
(``dru_4k120``) differ.

On the release 1.4 layouts the check gave these figures, in the own checks of the release runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``dru``
     - ``dru_4k120``
   * - Chain flops, flops outside the chains, macros
     - 23,446, 10, 21
     - 25,495, 10, 23
   * - Flops of the final netlist outside the reference (spare flops)
     - 107
     - 117
   * - Bits judged in 32 patterns
     - 750,272
     - 815,840
   * - Bits that differ
     - 0
     - 0
   * - Masked bits
     - 11 (0.0015%), in ``u_color.g_read[0].data``, ``u_color.g_read[6].data`` and the D0
       collar, from the read registers of C0, C6 and D0 in the first two captures
     - 28 (0.0034%), in the D0, M and L0 collars, from the read registers of D0, M and L0 at the
       first capture
   * - Crossing bits, all captured as timed
     - 91, in ``u_ring.u_bist_status.status``, ``u_ring.u_node.cu_max`` and
       ``u_ring.u_node.tiles_out``
     - 128, in the same three registers
   * - Tile after scan
     - 1,024 words match
     - 1,024 words match

The release runs did not time the record and the judge. CI runs a short form, ``make
ci-scan-test``, with 4 patterns (all 0, all 1 and two random ones) on the stitched netlist of each
configuration (``build/place/dru_scan.v``) and the element list of the stitched DEF, beside the
bench. In the CI run of commit 8a1049c it passed in 64 s for ``dru`` and 69 s for ``dru_4k120``,
netlist and element list included, at one thread each beside the other steps.

Capture equivalence
~~~~~~~~~~~~~~~~~~~

``make equivalence-capture`` proves the final netlist equal to the synthesized one with
``test_mode`` held at 1 and ``scan_en`` at 0, the capture mode, with the scan outputs taken off
both sides. The final netlist is written again from the routed database without scan outputs,
taps and fill (``flow/netlist.tcl``). Both release 1.4 layouts proved equal at 4 threads, in the
own checks of the release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dru``
     - ``dru_4k120``
   * - Result
     - Equal
     - Equal
   * - Compare points
     - 50,103
     - 54,498
   * - Macro pins compared
     - 2,819
     - 3,107
   * - Registers and clock gates, synthesized and final
     - 23,550 and 23,658
     - 25,602 and 25,720
   * - Time of the proof at 4 threads, peak memory
     - 146 s, 2.7 GB
     - 161 s, 2.7 GB

The final netlist holds 108 registers more than the synthesized one in ``dru`` and 118 in the
speed grade: the lockup latch and the spare flops, which no port rests on. The same job on the
``dru`` netlist with the test enable of ``u_bist.u_acc.u_gate.u_icg`` tied low, run once by hand
on an earlier layout, did not pass but ended without an answer when its 600 s were spent.

The kept bad input, ``make test-equivalence-capture``, swaps the drivers of ``out_data[0]`` and
``out_data[1]`` in the final netlist. The proof does not pass on it, but it ends without an
answer when its 600 s are spent (after 573 s in ``dru`` and 589 s in the speed grade), with the
output ports among the compare points that it left undecided (97,124 and 105,634), rather than with a
counterexample. It is therefore seen to refuse a faulty netlist, but not to
prove it faulty. Both swapped bits are registered outputs that reset to the same value, so they
differ only some cycles after reset, and the search for a relation between the registers ends
before it finds that trace.

The same target now runs a second bad input, ``tests/cases/equivalence_capture_inverted``, which
makes the port buffer of ``out_valid`` an inverter, so that the port differs from the first cycle
after reset. On the release 1.4 layouts the proof ended with ``Verdict: NOT-EQUIVALENT (exit 1)``
and ``Found difference for PO: out_valid``, and named the inverter as the cell that mends the
difference, in 127 s and 2.5 GB for ``dru`` and 141 s and 2.8 GB for the speed grade. The check
requires both lines.

Coverage and mutants
--------------------

Coverage and mutants are run on ``dru`` alone in CI and in the sign-off of ``dru``. The whole
sign-off of the speed grade runs them at 4 lanes as well.

The figures below are those of the release 1.4 sign-off of each configuration. The mutant check
draws its mutants from the RTL, so a change of the RTL can draw others.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dru``
     - ``dru_4k120``
   * - RTL lines
     - 99.89% (1,747 of 1,749)
     - 99.89% (1,745 of 1,747)
   * - Branches
     - 99.41% (675 of 679)
     - 99.26% (674 of 679)
   * - Mutants caught of 30
     - 27
     - 27, and one more proved equivalent
   * - Mutants caught of 20 in control logic
     - 20
     - 20
   * - Simulation time of the 12 bench runs
     - 14.5 s
     - 19.6 s

The simulation times were measured on a machine shared with other jobs, so they move with its
load, against the 40 s that sign-off allows. The other figures of the bench were ``tile_cycles``
5,608 at 3 lanes and 4,384 at 4 lanes, center update 30 cycles and ``bist_cycles`` 5,160.

Two of the checks of the bench catch mutants that change no output word. The mutant check of
``dru`` drew one of each kind and named the first run that failed on it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Test that catches it
   * - Accumulator update of lane 1 enabled in the last iteration
     - The count of accumulator writes (see Accumulator writes), in every run that streams tiles.
       In the release 1.4 sign-off of ``dru`` the first run to fail on it was ``reset_clk``
   * - Fit controller's checkerboard flag inverted in its running condition
     - The coupling fault in M that only the solid background finds (see Coupling faults), in the
       accumulator controller's run, where ``BIST_STATUS0`` must read 0x40. In the release 1.4
       sign-offs that run was the first to fail on it in both configurations

Three mutants survive in each configuration, the same three. Nothing that the ports or the macro models show can tell
them from the RTL, for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why nothing the bench sees shows it
   * - Solver multiplier ``busy`` stuck at 1
     - ``busy`` feeds only the enable of the solver's clock gate, so the solver's clock never
       stops. The clock stops only after the last plane of a job is written, and by then every
       solver register holds the value that it loads next. The multiplier's pipeline and the
       registers that follow it have drained, and every other register loads under an enable or
       a reset that is off. A clock that runs on therefore changes only power
   * - ``held[0]`` inverted in ``held[!head]`` (plane store)
     - It changes the head only when both plane sets are empty, ``head`` is 1 and a tile arrives
       for set 0. Tiles take the sets in turn from ``rst_n`` and ``head`` flips on each blender
       finish, so a tile that arrives while both sets are empty always has the set of ``head``
   * - Test enable inverted on the clock gate of plane-store slot 0
     - In function mode the slot then loads the fitter's output registers in every cycle. These
       change only when the fitter releases the next tile, which cannot happen while a tile waits
       in the slot to be taken by the blender. The cluster starts the next tile only when the
       fitter takes the waiting one, so the next release comes at least one clustering (about
       4,300 cycles at 4 lanes) and one fit (at least about 2,400) after the waiting tile's fit
       started. The waiting tile reaches the slot 5,200 cycles after that start, and the blender
       takes it within about 15 cycles once the other set is free. While the other set is held,
       the next tile cannot start its fit at all. In every run of the bench that streams tiles,
       no release came while a tile waited in a slot, and the smallest gap from the blender
       taking a tile to the next release was 2,549 cycles at 3 lanes and 1,221 at 4 lanes

What was run
------------

For release 1.4 each configuration was built from an empty ``build/`` and signed off by one
``make signoff RECORD=1`` (``make CONFIG=dru_4k120 signoff RECORD=1``), which ran the own checks,
the floorplan checks and the crossing patterns on the same layout after the sign-off command
(record *Release 1.4: settings repairs and new layouts of both configurations*). In the sign-off
of ``dru`` the bench passed 16 of 16 items, the gate-level runs 24 of 24, coverage reached 99.89%
of lines and 99.41% of branches, and the mutant check caught 27 of 30 and 20 of 20. In that of ``dru_4k120`` the bench passed 16 of 16, the gate-level runs 24 of 24,
coverage reached 99.89% of lines and 99.26% of branches, and the mutant check caught 27 of 30
(one more proved equivalent) and 20 of 20.
Every own check passed on its layout and every bad input failed as it must, the new tests'
included: ``make test-apply-waiting`` failed with ``output of apply_waiting tile 2 differs from the model`` and ``make test-apply-in-reset``
with ``output of apply_waiting tile 0 after an apply written during rst_n differs from the
model``, in both configurations. The scan capture test judged 750,272 bits of ``dru`` with 11 masked and 815,840
bits of ``dru_4k120`` with 28 masked, with no bit wrong, and the tile after scan matched the model
in both.

For the count of accumulator writes and the coupling faults in M, these were run on the tree of
commit 0761d48. ``signoff run signoff/dru.toml --only
design,bench,coverage,mutants -j 3`` and the same run of ``signoff/dru_4k120.toml`` passed every
check, with the figures under Coverage and mutants. Their bench checks passed 16 of 16 items each
and read the BIST values of Memory BIST. ``make test-accumulator-writes test-bist-coupling`` passed
at both lane counts, each bad input failing with its message. At 3 lanes ``make assertions
test-assertions test-label-rotation test-bist-return`` passed as well, with the reset runs and
``bist_return`` passing from an unknown start and each older bad input failing as before. The runs
``single`` and both runs with a coupling fault also passed on the synthesized netlist of the
release in the simulator, from an unknown four-state start, with the same BIST values and write
counts as on the RTL. Each of the bench's new checks of its plusargs (a coupling pattern that names
no macro, a bit without a neighbour, a value other than 0 or 1, and a coupling fault in the run
with traffic) was given its bad plusarg once by hand and failed the run. ``signoff run
signoff/dru.toml --only gatesim -j 3`` on the release layout passed 24 of 24 items. Every run
passed on the synthesized and the final netlist from three random starts and from all ones, the two
runs with a coupling fault read the values of the RTL, and every run that streams tiles met its
count of accumulator writes. The same check of ``signoff/dru_4k120.toml`` on the layout of release
1.1 passed 24 of 24 items as well. After the last edits, ``signoff run signoff/dru.toml --only
bench -j 3`` and the same run of ``signoff/dru_4k120.toml`` passed 16 of 16 items each, with 18.7 s
and 12.9 s of simulation for the twelve runs.

For commit fa7be82 these were run: ``signoff run signoff/dru.toml --only
design,bench,coverage,mutants -j 4`` (every check passed), ``make assertions test-assertions
xcheck test-xcheck``, ``make synth`` with ``cmp`` against the netlist of commit cf7b736
(identical), and the model and cases steps of ``make ci``. The release sign-off then ran every
check on this bench, gate-level simulation included, and passed.

For the label buffer rotation check (commit 66b88b0) these were run: ``signoff run
signoff/dru.toml --only design,bench,coverage,mutants -j 4``, in which every check passed with
the same figures as before (``tile_cycles`` 5,608, center update 30 cycles, ``bist_cycles``
5,160, 99.89% of lines, 99.41% of branches, 26 of 30 mutants and 19 of 20 in control logic, with
the same five survivors), ``make test-label-rotation assertions test-assertions``, the RTL half
of ``xcheck``, and the two runs on the copy with two label buffers described above. Then ``signoff run
signoff/dru.toml --only gatesim,bench -j 2`` on the release layout passed (24 of 24 gate-level
items and 16 of 16 bench items), so the check also holds on the routed netlist. The rest of
sign-off was not rerun for this change, which touches only the bench and a macro model.

For the return from BIST (commit af62d9d) these were run: ``signoff run signoff/dru.toml --only
bench -j 4``, which passed 16 of 16 items with the same figures as before (``tile_cycles`` 5,608,
center update 30 cycles, ``bist_cycles`` 5,160), and ``make build/sim/assertions/bist_return/result.txt
test-bist-return``. The twelve runs took 12.0 s of simulation together against the 40 s allowed.
``bist_return`` adds 31,223 ``clk`` cycles to its run (247,937 in all) and took 0.4 to 0.6 s alone
on a loaded machine. Coverage, mutants and gate-level simulation were not rerun for this change
alone. The rebuilt release sign-off (commit 9c6c75a) then ran every check on this bench and
passed, with coverage and mutants unchanged (99.89% of lines, 99.41% of branches, 26 of 30 and
19 of 20 mutants) and ``bist_return`` passing in all eight of its gate-level runs.

For the 4K120 speed grade these were run at 4 lanes. ``signoff run signoff/dru_4k120.toml --only
lock,design,bench`` at commit a1f888e passed every item (3 of 3 lock, 14 of 14 design and 16 of 16
bench items), with ``tile_cycles`` 4,384, center update 30 cycles and ``bist_cycles`` 5,160. Its
record is *4K120 speed grade: synthesis and workload at four lanes*. On the routed layout of the
record *4K120 speed grade: first layout* (commit f22d654), every check of
``make CONFIG=dru_4k120 own-checks`` passed, and each bad input failed as expected. The release
run of the speed grade (commit b0fdd38, record *4K120 speed grade: release sign-off*) rebuilt
that layout byte for byte, ran the whole sign-off on it, gate-level simulation, coverage and
mutants included, and ended with ``SIGNOFF PASS``, and ``make CONFIG=dru_4k120 own-checks`` in
its clone gave the same results as below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Own check at 4 lanes
     - Result
   * - ``scan-sim``
     - A pattern shifted through all 16 chains
   * - ``xcheck``
     - No output unknown after the reset, on the RTL and on the synthesized netlist (12,818
       samples)
   * - ``assertions``
     - ``reset_clk``, ``reset_ring`` and ``reset_both`` passed with every assertion live
   * - ``layout-figures``
     - SLVT 4.34% of 133,248 logic cells, utilization 58.03% after routing
   * - ``check-views``
     - Passed

Coverage, mutants and the gate-level simulation of sign-off ran at 4 lanes in the release run
only; their figures are under Coverage and mutants and in its record.

Known weaknesses
----------------

The macro models plant a stuck read data bit, a stuck register-file read address bit and a
coupling fault between two neighbouring read data bits. Each acts on the word read, so a fault
that a write of one cell leaves in another, and faults on a write port, are not modelled.

The bench plants its coupling faults in M alone. The checkerboard flags of the north, south and
accumulator controllers are therefore checked only through stuck faults, which both backgrounds
find, and a fault like the drawn survivor of the fit controller in one of them would pass the
bench.

The count of accumulator writes checks how many sums each register file takes, not their
addresses. A sum written to the wrong bank or label shows only where it changes an output word.

At 4 lanes the bench runs in the speed grade's sign-off and in CI, so the collars of AC3 and AP3
are checked there (see Memory BIST). The AP2 run is not in the speed grade's list, and at 4
lanes AP2 is tested for a fault only by the run with every macro at fault, which sets a read data
bit rather than the read address.

Three survivors of each draw change nothing that the ports or the macro models show (see Coverage
and mutants), so no test of the bench can catch them, and they stay listed misses of both
configurations.
