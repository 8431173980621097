# DRU flow settings

# design, with three lanes
TOP := dru
THREADS := 4
DESIGN_FILE := design.json
LANES := 3
MODES := func bist shift capture
SIGNOFF_CONFIG := signoff/dru.toml
SIGNOFF_LIMITS := signoff/dru.limits.toml
OTHER_CONFIG := dru_4k120
OTHER_BUILD := build/dru_4k120

# kit, slow corner
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVORS := LVT RVT SLVT
SLOW_LIBS := $(strip $(foreach vt,$(VT_FLAVORS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
MACROS := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach flavor,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef)
MACRO_LEFS := $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)

# kit, fast corner, timed with the slow one from the clock tree on
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))
CORNERS := slow fast

# synthesis
SYNTH_SDC := constraints/func.sdc
SYNTH_EFFORT := medium
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
SLVT_MAX_PCT := 25

# floorplan
SITE := asap7sc7p5t
CORE_SITES := 3379
CORE_ROWS := 1351
DIE_AREA_MAX := 69000
# The outline is derived at 53% starting utilization of the synthesized cells and macros. A netlist that starts more
# than half a point away no longer fits the derivation.
START_UTILIZATION := 53
START_UTILIZATION_TOLERANCE := 0.5
CORE_MARGIN := 2.16
MACRO_HALO := 2.0
CHANNEL_WIDTH := 12.0
PORT_ZONE_WIDTH := 12.0
EAST_ZONE_WIDTH := 6.0
ACC_COLUMN := 0.33
ACC_LANE_WIDTH := 16.0

# pins and routing layers
PIN_LAYERS := M4 M6
MIN_ROUTING_LAYER := M1
MAX_ROUTING_LAYER := M7

# taps
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25

# scan
SCAN_ENABLE := scan_en
SYNC_FIRST_STAGE := meta
SCAN_CHAINS := 16
SCAN_BALANCE_PCT := 5
SCAN_RING_CHAIN := 8
LOCKUP_LATCH := DLLx1_ASAP7_75t_R
SCAN_OUT_BUFFER := BUFx2_ASAP7_75t_R

# Spare cells: clusters of one cell of each kind with a tie cell of their own, on a grid over the cells of each
# unit that an ECO is most likely to touch, and on a coarser grid over the rest of the core.
SPARE_KINDS := nand2 NAND2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R inv INVx1_ASAP7_75t_R buf BUFx2_ASAP7_75t_R \
  aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R xor2 XOR2x1_ASAP7_75t_R dff DFFHQNx1_ASAP7_75t_R
SPARE_TIE := TIELOx1_ASAP7_75t_R
SPARE_CLOCK := clk
SPARE_REGIONS := ring u_ring.* 6 fit u_fit.* 14 blend u_blend* 14 lane u_cluster.* 14
SPARE_CORE_PITCH := 28
SPARE_CLEARANCE := 1.0
SPARE_PIN_FACE_DEPTH := 5.0

# placement
LAYOUT_SDC := constraints/func.sdc
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFLQN* DHL*
PLACE_DENSITY := 0.60
PLACE_SEED := 1

# simulation with the kit's RVT cell models, in place
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODEL_GROUPS := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020
CELL_MODELS := $(foreach group,$(CELL_MODEL_GROUPS),$(CELL_MODEL_DIR)/asap7sc7p5t_$(group).v)
MACRO_MODELS := $(foreach macro,$(MACROS),sim/$(macro).sv)
XCHECK_CASE := tests/cases/single
RESET_NS := 40

# scan capture test, 32 patterns on the final netlist and a short form on the stitched one
SCAN_TEST_PATTERNS := 32
SCAN_TEST_SHORT_PATTERNS := 4
SCAN_TEST_SEED := 1
SCAN_TEST_CASE := tests/cases/single

# The integration notes, section Scan, allow this share of the captured bits to be masked as unknown.
SCAN_MASK_LIMIT_PCT := 0.5

# sign-off jobs that fit the machine's 48 GB
SIGNOFF_JOBS := 4

# equivalence
EQUIVALENCE_WALL := 600

# clock tree, sized for the ASAP7 clock slew limit of 60 ps at the slow corner
CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFER := BUFx24_ASAP7_75t_L
CTS_MAX_SLEW := 60
CTS_MAX_SKEW := 30
CLOCK_WIRE_LAYER := M5
MACRO_CLOCK_BUFFER := BUFx12f_ASAP7_75t_L
PORT_BUFFER := BUFx2_ASAP7_75t_R
HOLD_MARGIN := 5

# pins that each mode holds by case analysis
MODE_PORTS := test_mode $(SCAN_ENABLE) bist_mode

# routing, with M1 left to the cell pins
SIGNAL_LAYERS := M2-M7
ROUTE_THREADS := 6
FILL_CELLS := $(foreach flavor,L R SL,FILLER_ASAP7_75t_$(flavor) FILLERxp5_ASAP7_75t_$(flavor))

# Decoupling cells go into the gaps before the fill. They have no Liberty view and no Verilog model, so the netlists leave them out like the fill.
DECAP_CELLS := $(foreach flavor,L R SL,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavor)))

# Repair routed setup to 8 ps, about 1% of the period, so that the hold buffers placed after it and later ECOs leave the last paths above zero.
ROUTED_SETUP_MARGIN := 8

# Repair routed hold to 8 ps. Timed flat inside a chip, hold within a block reads up to 6 ps worse than the block alone, so the block keeps that much at sign-off.
ROUTED_HOLD_MARGIN := 8

# Give the integration trial 20.16 um around the block, a whole number of every layer's track pitch, so that the
# block's pins stay on the harness tracks.
HARNESS_MARGIN := 20.16
HARNESS_THREADS := 3

# GDS of the kit's cells
CELL_GDS := $(foreach flavor,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# leakage of the decoupling cells from the kit's transistor netlists
KIT_DIR := $(PDK_ROOT)/asap7
DECAP_NETLISTS := $(foreach flavor,L R SL,$(KIT_DIR)/netlist/asap7sc7p5t_28_$(flavor).sp)

# Each corner is a model name, volts and degrees, and the name picks the kit's model file 7nm_NAME.pm.
DECAP_CORNERS := TT,0.7,25 SS,0.63,100

# The deck must give the reference cell its Liberty leakage within a factor of 3 in each state, and each cell
# the same current into VDD as out of VSS within 1%.
LEAKAGE_REFERENCE := INVx1_ASAP7_75t_R
LEAKAGE_REFERENCE_LIBS := TT,$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz SS,$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
LEAKAGE_REFERENCE_FACTOR := 3
LEAKAGE_BALANCE_PCT := 1

# power of the release run at the typical corner, and its leakage
RELEASE_POWER_MW := 173.8
RELEASE_LEAKAGE_MW := 2.8
