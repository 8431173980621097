Release 1.3: the REVISION register as a metal-only ECO
======================================================

``ID`` reads 0x44 in both configurations, so nothing on the ring told a 3-lane part from a 4-lane
part. Release 1.3 adds ``REVISION`` at ring address 0x0A (0x13 in ``dru``, 0x14 in
``dru_4k120``) as a metal-only ECO on each release 1.2 layout, with the spare cells that release
1.2 placed. The change is ``eco/revision.patch`` (ring node, register tour of the bench, model),
and the ECO configurations are ``dru_eco1`` and ``dru_4k120_eco1``.

Plan
----

``scripts/eco_plan.py`` simulated both synthesized netlists, 256 random vectors a round in eight
rounds, half of them with the command register at 0x0A, and compared every register input, macro
input and output port by the names of the registers and ports that feed it. Only the expected
inputs changed:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Register inputs compared
     - Changed
     - Read select found in their cones
   * - ``dru``
     - 26,422
     - ``ring_out_data`` bits 0, 1 and 4
     - ``_034585_`` and ``port_net14158`` (``ring_in_valid`` after its port buffer)
   * - ``dru_4k120``
     - 28,769
     - ``ring_out_data`` bits 2 and 4
     - ``_098933_`` and ``port_net15036``

No single net of the cones gave the patched function ORed with the address decode, since the
synthesized read mux folds the enable and the synchronous reset into the data. The AND of two nets
of the cones does, and the plan takes the pair with no inversion and the fewest loads.

Synthesis of the patched copy also dropped two blender window registers (``u_blender.window[0]``
and ``[1]``) that the base netlist and the layout keep, and gave 348 more cells. The layout keeps
the base's registers, so the scan capture test and the capture equivalence take as their reference
the base netlist before scan with the same decode and OR terms (``build/<config>/eco/prescan.v``,
written by ``scripts/eco_netlist.py``), which ``make equivalence-prescan`` proves equal to the
patched RTL.

Edit and routing
----------------

``flow/metal_eco.tcl`` took each gate from the free spare of its kind nearest its inputs' drivers,
cleared dont_touch on the spare and its tie net (row 26 of *DRU design review*), and wired it by
connect and disconnect commands. No cell was added, removed, moved or resized: the script compares
every instance's master, place, orientation and status before and after.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Spares used (cluster, kind)
     - Nets touched
     - Wire, vias
   * - ``dru_eco1``
     - ``spare_ring_0`` nand2, nor2; ``spare_ring_1`` nand2, nor2, ao22; ``spare_ring_2`` nand2,
       ao22; ``spare_ring_3`` nand2, nor2, ao22
     - 26
     - 294 um on M2 to M6, 379 vias
   * - ``dru_4k120_eco1``
     - ``spare_ring_0`` nand2; ``spare_ring_1`` nor2; ``spare_ring_3`` nand2, nor2;
       ``spare_ring_4`` nand2, nor2, ao22; ``spare_ring_5`` nand2, ao22
     - 25
     - 308 um on M2 to M5, 400 vias

Spares left after the ECO, by region (of 36 and 54 in the ring region):

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``ring``
     - ``lane``
     - ``fit``
     - ``blend``
     - ``core``
   * - ``dru_eco1``
     - 26
     - 495
     - 207
     - 234
     - 135
   * - ``dru_4k120_eco1``
     - 45
     - 504
     - 261
     - 216
     - 27

The touched nets are the new nets (10 and 9), the seven address bits and the two read select nets
that gained a load, the old register inputs (3 and 2), and the tie nets that lost inputs (4 and
5)::

    dru_eco1:       _020687_ _020688_ _020689_ _020690_ _020691_ _020692_ _020693_ _034585_ _083894_
                    _083896_ _083922_ eco_revision_1 eco_revision_10 eco_revision_2 eco_revision_3 eco_revision_4 eco_revision_5 eco_revision_6
                    eco_revision_7 eco_revision_8 eco_revision_9 port_net14158 spare_ring_0_low spare_ring_1_low spare_ring_2_low spare_ring_3_low
    dru_4k120_eco1: _022671_ _022672_ _022673_ _022674_ _022675_ _022676_ _022677_ _098933_ _099390_
                    _112215_ eco_revision_1 eco_revision_2 eco_revision_3 eco_revision_4 eco_revision_5 eco_revision_6 eco_revision_7 eco_revision_8
                    eco_revision_9 port_net15036 spare_ring_0_low spare_ring_1_low spare_ring_3_low spare_ring_4_low spare_ring_5_low

``flow/eco_route.tcl`` held the other 125,339 and 138,271 nets as special wiring and routed
the touched ones in 7 and 10 s with no router violation, and ``scripts/splice_def.py`` put their
wires into the patched DEF. The ECO DEF differs from the release DEF in the touched nets' entries
alone, so the router moved no other net, and the ``nets_rerouted`` goal is 26 and 25. The ECO
stage gave the same DEF byte for byte in two runs (SHA-256 ``e33cd289...`` for ``dru_eco1``).

Sign-off of ``dru_eco1``
------------------------

``make CONFIG=dru_eco1 signoff RECORD=1`` ran in ``/work/main`` at commit 0bd4bfe with a clean
``build/dru_eco1`` (the base layout in ``build/`` checked against the release record's hash), from
10:51 to 12:36 UTC at four jobs, beside the ECO builds of ``dru_4k120_eco1`` and the own checks.
It ended with::

    PASS  rebuilt      22 of 22 items passed, 4 s
    PASS  frozen       10 of 10 items passed, 632 s
    PASS  equiv        6 of 6 items passed, 1015 s
    PASS  rtl          6 of 6 items passed, 1724 s
    PASS  slack        84 of 84 items passed, 2934 s
    PASS  gatesim      24 of 24 items passed, 4680 s
    PASS  drc          3 of 3 items passed, 6152 s
            note: the deck ran on 141 of the die's 703 windows; --seed draws others
            note: 103994 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 6248 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS dru_eco1: 30 passed; not applicable: antenna, levels, faults, record

The frozen items and the ECO's goals:

.. list-table::
   :header-rows: 1

   * - Item
     - ``dru_eco1``
   * - ``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline``, ``clock_tree``
     - 0 changes each
   * - Layers V7, M8, V8, M9
     - 0 changes each
   * - ``cells_added``, ``cells_removed``, ``cells_resized``, ``cells_moved``
     - 0, 0, 0, 0 (goal 0)
   * - ``nets_rerouted``
     - 26 (goal 26: 26 touched, none moved by the router)

Mutants: 27 of 30 and 20 of 20, with the release's three survivors. The power is 173.06 mW, as
in release 1.2.

Timing against the base
-----------------------

``make CONFIG=dru_eco1 eco-timing`` compared the sign-off run above with a sign-off timing run on
the release layout (``signoff run signoff/dru.toml --only slack``), in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF: base
     - ECO
     - Hold SS, TT, FF: base
     - ECO
   * - func, bist
     - 46.6, 208.7, 272.3
     - 46.6, 209.8, 272.8
     - 20.9, 14.4, 8.1
     - 20.9, 14.4, 8.1
   * - shift, capture
     - 4587.4, 4733.7, 4814.3
     - 4587.3, 4733.7, 4814.3
     - 20.9, 14.4, 8.1
     - 20.9, 14.4, 8.1

No figure lost more than 0.1 ps, and hold at FF stays at 8.1 ps. The touched paths are in the
``ring_clk`` domain at 10 ns, far from the worst ones, so no short path needed a spare buffer.
The models of ``ring_in_valid`` change, since the read term hangs on its port buffer: at the
first table point of the func models its setup requirement rose from 292.3 to 347.1 ps at SS and
its hold requirement at FF from 81.6 to 89.6 ps. The integration notes give both configurations'
figures.

DRC of the touched windows
--------------------------

Sign-off's DRC samples 141 of 703 windows in ``dru`` (149 of 741 in ``dru_4k120``). ``make
clip-drc`` ran the kit's whole deck (258 rules, the unjudged ones included) on a clip of every
window that a touched net crosses in the ECO or the base layout, with a margin of 1.5 um, in the
base GDS and the ECO GDS. Markers by rule, summed over those windows:

.. list-table::
   :header-rows: 1

   * - Rule
     - ``dru``: base
     - ``dru_eco1``
     - new
     - ``dru_4k120``: base
     - ``dru_4k120_eco1``
     - new
   * - V7.M8.AUX.2
     - 3,605
     - 3,605
     - 0
     - 3,479
     - 3,479
     - 0
   * - V4.M5.AUX.2
     - 1,912
     - 1,912
     - 0
     - 2,072
     - 2,072
     - 0
   * - V6.M7.AUX.2
     - 1,295
     - 1,295
     - 0
     - 1,274
     - 1,274
     - 0
   * - M1.S.2
     - 1,201
     - 1,201
     - 0
     - 1,161
     - 1,161
     - 0
   * - LIG.S.4-5
     - 1,194
     - 1,194
     - 0
     - 1,167
     - 1,167
     - 0
   * - V5.M6.AUX.2
     - 1,025
     - 1,023
     - 2
     - 804
     - 802
     - 0
   * - V2.M3.AUX.2
     - 956
     - 956
     - 0
     - 1,036
     - 1,036
     - 0
   * - M4.S.5
     - 256
     - 258
     - 2
     - 194
     - 192
     - 0
   * - 8 other rules
     - 122
     - 122
     - 0
     - 91
     - 91
     - 0
   * - Windows
     - 14
     - 
     - 
     - 15
     - 
     - 

``dru_4k120_eco1`` passes: its ECO adds no marker of any rule in its 15 windows, and takes away
two of M4.S.5 and two of V5.M6.AUX.2. ``dru_eco1`` fails: its ECO adds two markers of M4.S.5 in
window 11,19 (at 112.597 um, 191.064 and 191.088 um), where the new M4 wire of ``_020689_``
(command bit 2 to ``spare_ring_3_nand2``) runs beside another net's wire on the adjacent track for
under the rule's 44 nm, and two markers of V5.M6.AUX.2 at new places in windows 12,15 and 15,15,
where two are gone. Both rules are among those that sign-off counts as broken by stock blocks and
does not judge (the base has 256 of M4.S.5 in the same windows), and the router does not know
them. The miss stands in ``signoff/pending``. No window holds a GATE.S.1 marker. The bad input,
an M4 wire of a touched net moved 12 nm towards a neighbour, failed with 12 new markers (M4.S.1,
M4.S.5, M4.W.5, M4.AUX.3) in ``dru_eco1`` and 16 in ``dru_4k120_eco1``.

Hashes of the build products
----------------------------

The GDS is now written without time stamps and the parasitics with a fixed date. A fresh clone
of commit 641341f (later commits change the base check's list of targets, the own checks and the
documents, not these products), with the two base build folders copied in, built both ECO layouts
again, their GDS, netlists and parasitics, and the base GDS. Since the copy's dates were out of order, make ran the
base stages of ``dru_4k120`` again there from its floorplan on, and they gave the release DEF. Every file below was
equal byte for byte in both builds:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - SHA-256
   * - ``build/dru_eco1/gds/dru.gds``
     - ``4637db7b0d505989ff3f8a94ac578d7e3ba7f13d541cd8583395e083f7590bb3``
   * - ``build/dru_eco1/views/dru.v``
     - ``4506409c7be5dd08c8e2f94ed4e8cd9265366e96645b7c687ba8b9f6eec6d4ed``
   * - ``build/dru_eco1/route/dru_final.spef``
     - ``c47498122d58742ea7bc1328ff491fcd4f45a3aa6d7efa6bf3d4e0a04900d216``
   * - ``build/dru_eco1/route/dru_final.def``
     - ``e33cd289b20480ed4a9ccc77e816dd1d3e26ac554f108f466699b006a3c07eec``
   * - ``build/dru_4k120_eco1/gds/dru.gds``
     - ``8d04c0a716df04639ca9c225125dd42e6346843c307f35d2cfc80258da47e8fa``
   * - ``build/dru_4k120_eco1/views/dru.v``
     - ``2fdec5576092382026c1932cf255c2a4dcf415c25254f8be0752cd6469476b07``
   * - ``build/dru_4k120_eco1/route/dru_final.spef``
     - ``e463ca9b25b421fe8d5d55f9aa3df4d0bea99f03719eccb5f6d7e0ce63644de8``
   * - ``build/dru_4k120_eco1/route/dru_final.def``
     - ``08abbb31a0e5dec6ecd2815f44fa89d87d3b2ebccbc317119217b6608655adb7``
   * - ``build/route/dru_final.def`` (base, as released)
     - ``399472486f68722f14e1606f2b8892a996267b76c77b3269386313482c73d33c``
   * - ``build/views/dru.v`` (base, as released)
     - ``0df1910e9b1c894b8d7b0ad6637a4546cab36fe7dc767ffb951cc2362b3db7eb``
   * - ``build/gds/dru.gds`` (base, no time stamps)
     - ``d05ed565fba207b71eedec3099447d139b8a7e3181c695ea7a5e6e30e28ee4ac``
   * - ``build/dru_4k120/route/dru_final.def`` (base, as released)
     - ``5f263092b78b38311d807c92083e74919e87a80649ed71c38505c339b8899075``
   * - ``build/dru_4k120/views/dru.v`` (base, as released)
     - ``b5b512302be94b5861c654f0f635b4e30e9c25ce94b52a1db87d139413165339``
   * - ``build/dru_4k120/gds/dru.gds`` (base, no time stamps)
     - ``223148a494aa5f9d1c48f57f9ef67dc49794a7ad4953f27b0738c29f90e881c6``

The base DEFs and netlists are the release 1.2 record's. The base GDS hashes are new, since the
GDS no longer carries a date.

Sign-off of ``dru_4k120_eco1``
------------------------------

The first run, started beside the sign-off of ``dru_eco1`` and the ECO builds, was stopped by
the kernel's out-of-memory killer after its ``grid`` check (the sign-off's own process, 11 GB).
It was run again alone but for the own checks: ``make CONFIG=dru_4k120_eco1 signoff RECORD=1`` at
commit 05ffa94, from 12:34 to 14:17 UTC at four jobs. It ended with::

    PASS  rebuilt      22 of 22 items passed
    PASS  frozen       10 of 10 items passed
    PASS  slack        84 of 84 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS dru_4k120_eco1: 30 passed; not applicable: antenna, levels, faults, record

``frozen``: 0 changes in each of its ten items. Goals: ``cells_added``, ``cells_removed``,
``cells_resized`` and ``cells_moved`` 0, ``nets_rerouted`` 25 (goal 25: 25 touched, none moved by
the router). Mutants 27 of 30 (one other proved equivalent) and 20 of 20. Power 196.5 mW.

``make CONFIG=dru_4k120_eco1 eco-timing``, against a sign-off timing run on the release layout,
in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS, TT, FF: base
     - ECO
     - Hold SS, TT, FF: base
     - ECO
   * - func, bist
     - 28.9, 195.8, 259.7
     - 28.9, 195.8, 259.5
     - 22.1, 14.3, 8.1
     - 22.1, 14.3, 8.1
   * - shift, capture
     - 4648.1, 4775.5, 4843.0
     - 4648.0, 4775.5, 4843.0
     - 22.1, 14.3, 8.1
     - 22.1, 14.3, 8.1

The worst change is -0.2 ps (func and bist setup at FF), and hold at FF stays at 8.1 ps.

Own checks on the same layouts
------------------------------

``make CONFIG=<eco> eco-checks`` ran in parts beside the sign-off runs, on the layouts signed
off, in both ECO configurations. All passed, and each bad input failed as it must, except the
clip DRC of ``dru_eco1`` (above):

.. list-table::
   :header-rows: 1

   * - Check
     - ``dru_eco1``
     - ``dru_4k120_eco1``
   * - ``eco-bench`` on the ECO netlist, and on the base netlist
     - pass; base fails on the two ``REVISION`` reads only
     - pass; base fails on the two ``REVISION`` reads only
   * - ``equivalence-held``, and with the read left on
     - equivalent; not equivalent at ``ring_out_data``
     - equivalent; not equivalent at ``ring_out_data``
   * - ``equivalence-prescan``, and with address 0x09
     - equivalent; no answer after 600 s (refused)
     - equivalent; not run
   * - ``scan-sim``, ``scan-test`` (32 patterns)
     - pass; 746,112 bits judged, 439 masked, 0 wrong
     - pass; 811,808 bits judged, 152 masked, 0 wrong
   * - ``equivalence-capture`` and its two bad inputs
     - equivalent; swapped outputs without an answer, ``out_valid`` inverted not equivalent
     - equivalent; as for ``dru_eco1``
   * - ``xcheck``, ``assertions`` and the RTL bad inputs
     - pass
     - pass
   * - ``layout-figures``, ``decap-leakage``
     - pass; 10 spares used; 1.061 uW
     - pass; 9 spares used; 1.098 uW
   * - ``check-views``, ``compare-views``, ``readback-lef``, ``readback-sdc``
     - pass; read-back within 0.046 ps
     - pass; read-back within 0.049 ps
   * - ``clip-drc``
     - fails: 2 M4.S.5 and 2 V5.M6.AUX.2 markers added
     - pass, 15 windows
   * - ``eco-timing``
     - pass, worst change -0.1 ps
     - pass, worst change -0.2 ps

Not run in this session: the whole sign-off of the base configurations (``make signoff`` now runs
the ECO's after the base's); their layouts are unchanged, shown by the hashes above. The prescan
equivalence's bad input was run in ``dru_eco1`` only.

CI
--

``env HOME=$(mktemp -d) bash .ci/run`` in a fresh clone of commit d646f88, at its pinned 14
cores, once the sign-off runs had ended and nothing else ran: 15 passed, 0 failed, 920 s in all.
Step times in s: cases 6, model 6, decap-leakage 6, place 60, place-4k120 65, scan-test 74,
scan-test-4k120 74, function (``dru`` bench, coverage and mutants at ``-j 5``) 424,
function-4k120 80, function-eco1 61, function-4k120-eco1 66, flow 198, flow-4k120 160, early 758,
early-4k120 853. The longest chain is place-4k120 and then early-4k120 (918 s). Before this
release the dru function step at one job set the time (1,847 s of 2,863 s beside a sign-off).
