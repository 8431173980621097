# DRU build

# Pick the configuration: dru (three lanes) or dru_4k120 (four lanes). Each has its own build folder.
CONFIG ?= dru
BUILD := build
include flow/settings.mk
ifneq ($(CONFIG),dru)
ifeq ($(wildcard flow/$(CONFIG).mk),)
$(error no settings for configuration $(CONFIG), expected flow/$(CONFIG).mk)
endif
include flow/$(CONFIG).mk
endif
include tools/tools.mk

# sources and defines of the configuration's design file
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
DEFINES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)")).get("defines") or []))')

SETTINGS_FILES := flow/settings.mk $(filter-out flow/dru.mk,flow/$(CONFIG).mk)
STAMPS := $(BUILD)/stamps
SYNTH := $(BUILD)/synth
FLOORPLAN := $(BUILD)/floorplan
PLACE := $(BUILD)/place
CTS := $(BUILD)/cts
ROUTE := $(BUILD)/route
GDS := $(BUILD)/gds
VIEWS := $(BUILD)/views
SDC_FILES := $(wildcard constraints/*.sdc)
LAYOUT_SCRIPTS := flow/load.tcl $(SDC_FILES)
LAYOUT_COMMON = $(LAYOUT_SDC) $(LAYOUT_DONT_USE) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_WIRE_LAYER)

comma := ,
empty :=
space := $(empty) $(empty)

export CONFIG LANES SETTINGS_FILES DEFINES TOP THREADS PLATFORM_DIR SLOW_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export SITE CORE_SITES CORE_ROWS CORE_MARGIN MACRO_HALO CHANNEL_WIDTH
export PORT_ZONE_WIDTH EAST_ZONE_WIDTH ACC_COLUMN ACC_LANE_WIDTH
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER TAP_CELL TAP_DISTANCE
export SCAN_ENABLE SYNC_FIRST_STAGE SCAN_CHAINS SCAN_BALANCE_PCT SCAN_RING_CHAIN LOCKUP_LATCH SCAN_OUT_BUFFER
export LAYOUT_DONT_USE PLACE_DENSITY PLACE_SEED FAST_LIBS CLOCK_WIRE_LAYER
export SPARE_KINDS SPARE_TIE SPARE_CLOCK SPARE_REGIONS SPARE_CORE_PITCH SPARE_CLEARANCE SPARE_PIN_FACE_DEPTH
export CTS_BUFFERS CTS_ROOT_BUFFER MACRO_CLOCK_BUFFER PORT_BUFFER HOLD_MARGIN ROUTED_SETUP_MARGIN ROUTED_HOLD_MARGIN MODE_PORTS SIGNAL_LAYERS FILL_CELLS DECAP_CELLS
export SDC_FILE := $(LAYOUT_SDC)

.DELETE_ON_ERROR:
.PHONY: ci all synth unit-area floorplan place cts route eco gds views signoff signoff-timing ci-flow checks check-floorplan test-floorplan-check equivalence equivalence-scan equivalence-spares picture pin-order tool-versions clean FORCE
.PHONY: own-checks scan-sim test-scan-sim scan-test test-scan-test ci-scan-test equivalence-capture xcheck test-xcheck assertions test-assertions test-label-rotation test-bist-return test-accumulator-writes test-apply-waiting test-apply-in-reset test-bist-coupling layout-figures test-layout-figures

all: place

# continuous integration: model, bench, coverage, mutants, flow through scan chains, early sign-off
ci:
	bash scripts/ci.sh

# Rewrite a stamp only when the hash of its inputs changes, so that each stage follows content and not dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Run one step with its output in a log, and show the log's end if it fails.
define logged
	@mkdir -p $(dir $(2))
	@echo "== $(1)"
	@($(3)) > $(2) 2>&1 || { tail -n 40 $(2); echo "$(1) failed, see $(2)"; exit 1; }
	@tail -n 3 $(2)
endef

# synthesis
synth: $(SYNTH)/$(TOP).v $(SYNTH)/vt_mix.txt

$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call stamp,$(SYNTH_SDC) $(SYNTH_EFFORT) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS)$(if $(DEFINES), $(DEFINES)))

# Synthesize a copy of the RTL, which the equivalence reference reads too, so that both see the same text.
SYNTH_RTL = $(addprefix $(SYNTH)/rtl/,$(notdir $(RTL_FILES)))

$(SYNTH)/$(TOP).v: $(STAMPS)/synth
	@rm -rf $(SYNTH)/stages $(SYNTH)/rtl
	@mkdir -p $(SYNTH)/rtl
	@cp $(RTL_FILES) $(SYNTH)/rtl/
	$(call logged,synthesis,$(SYNTH)/synth.log, \
	  SYNTH_DIR=$(SYNTH) SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(SYNTH_RTL)" SDC=$(SYNTH_SDC) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) DONT_USE="$(DONT_USE)" $(SYNTHESIZE))

# logic area of the synthesized netlist by unit, for the run records
unit-area: $(SYNTH)/unit_area.txt

$(SYNTH)/unit_area.txt: $(SYNTH)/$(TOP).v scripts/unit_area.py
	$(call logged,logic area by unit,$@.log,python3 scripts/unit_area.py --netlist $< --lefs $(CELL_LEFS) $(MACRO_LEFS) > $@.new)
	@mv $@.new $@

$(SYNTH)/vt_mix.txt: $(SYNTH)/$(TOP).v scripts/vt_mix.tcl
	$(call logged,threshold mix,$@.log,tclsh scripts/vt_mix.tcl $< $(SLVT_MAX_PCT))
	@cp $@.log $@

# From the clock tree on, every stage times each mode at the slow and the fast corner.
MODE_SDCS := $(foreach mode,$(MODES),constraints/$(mode).sdc)
TIMED = CORNERS="$(CORNERS)" MODE_SDCS="$(MODE_SDCS)" $(LAYOUT)

# floorplan, pins, taps, grid and scan flops
floorplan: $(FLOORPLAN)/5_scan_swap.odb

$(STAMPS)/floorplan: $(SYNTH)/$(TOP).v $(SYNTH)/vt_mix.txt flow/floorplan.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(LANES) $(CORE_SITES) $(CORE_ROWS) $(CORE_MARGIN) $(MACRO_HALO) $(CHANNEL_WIDTH) $(PORT_ZONE_WIDTH) $(EAST_ZONE_WIDTH) $(ACC_COLUMN) $(ACC_LANE_WIDTH))

$(FLOORPLAN)/1_floorplan.odb: $(STAMPS)/floorplan
	$(call logged,floorplan,$(FLOORPLAN)/1_floorplan.log, \
	  NETLIST=$(SYNTH)/$(TOP).v OUTPUT_DB=$@ OUTPUT_DEF=$(FLOORPLAN)/$(TOP)_floorplan.def \
	  REPORT_DIR=$(FLOORPLAN) $(LAYOUT) flow/floorplan.tcl)

$(STAMPS)/pins: $(FLOORPLAN)/1_floorplan.odb flow/pins.tcl constraints/pin_order.txt $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON))

$(FLOORPLAN)/2_pins.odb: $(STAMPS)/pins
	$(call logged,pins,$(FLOORPLAN)/2_pins.log, \
	  INPUT_DB=$(FLOORPLAN)/1_floorplan.odb OUTPUT_DB=$@ PIN_ORDER=constraints/pin_order.txt $(LAYOUT) flow/pins.tcl)

$(STAMPS)/taps: $(FLOORPLAN)/2_pins.odb flow/taps.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(TAP_CELL) $(TAP_DISTANCE))

$(FLOORPLAN)/3_taps.odb: $(STAMPS)/taps
	$(call logged,taps,$(FLOORPLAN)/3_taps.log,INPUT_DB=$(FLOORPLAN)/2_pins.odb OUTPUT_DB=$@ $(LAYOUT) flow/taps.tcl)

$(STAMPS)/grid: $(FLOORPLAN)/3_taps.odb flow/grid.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON))

$(FLOORPLAN)/4_grid.odb: $(STAMPS)/grid
	$(call logged,power grid,$(FLOORPLAN)/4_grid.log,INPUT_DB=$(FLOORPLAN)/3_taps.odb OUTPUT_DB=$@ $(LAYOUT) flow/grid.tcl)

$(STAMPS)/scan_swap: $(FLOORPLAN)/4_grid.odb flow/scan_swap.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(SCAN_ENABLE) $(SYNC_FIRST_STAGE))

$(FLOORPLAN)/5_scan_swap.odb: $(STAMPS)/scan_swap
	$(call logged,scan flops,$(FLOORPLAN)/5_scan_swap.log,INPUT_DB=$(FLOORPLAN)/4_grid.odb OUTPUT_DB=$@ $(LAYOUT) flow/scan_swap.tcl)

# global placement and scan chains
$(STAMPS)/global: $(FLOORPLAN)/5_scan_swap.odb flow/global_place.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(PLACE_DENSITY) $(PLACE_SEED))

$(PLACE)/6_global.odb: $(STAMPS)/global
	$(call logged,global placement,$(PLACE)/6_global.log,INPUT_DB=$(FLOORPLAN)/5_scan_swap.odb OUTPUT_DB=$@ $(LAYOUT) flow/global_place.tcl)

$(STAMPS)/scan: $(PLACE)/6_global.odb flow/scan_stitch.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(SCAN_CHAINS) $(SCAN_BALANCE_PCT) $(SCAN_RING_CHAIN) $(LOCKUP_LATCH) $(SCAN_OUT_BUFFER))

$(PLACE)/7_scan.odb: $(STAMPS)/scan
	$(call logged,scan chains,$(PLACE)/7_scan.log, \
	  INPUT_DB=$(PLACE)/6_global.odb OUTPUT_DB=$@ OUTPUT_DEF=$(PLACE)/$(TOP)_scan.def REPORT_DIR=$(PLACE) $(LAYOUT) flow/scan_stitch.tcl)

# spare cell clusters, placed before detailed placement legalizes them with the rest
SPARE_SETTINGS = $(SPARE_KINDS) $(SPARE_TIE) $(SPARE_CLOCK) $(SPARE_REGIONS) $(SPARE_CORE_PITCH) $(SPARE_CLEARANCE) $(SPARE_PIN_FACE_DEPTH)

$(STAMPS)/spares: $(PLACE)/7_scan.odb flow/spares.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(MACRO_HALO) $(SPARE_SETTINGS))

$(PLACE)/7_spares.odb: $(STAMPS)/spares
	$(call logged,spare cells,$(PLACE)/7_spares.log, \
	  INPUT_DB=$(PLACE)/7_scan.odb OUTPUT_DB=$@ OUTPUT_DEF=$(PLACE)/$(TOP)_spares.def REPORT_DIR=$(PLACE) $(LAYOUT) flow/spares.tcl)

$(PLACE)/$(TOP)_spares.def $(PLACE)/spares.txt: $(PLACE)/7_spares.odb ;

# detailed placement, with timing in every mode
place: $(PLACE)/8_placed.odb $(PLACE)/placed_check.txt $(foreach mode,$(MODES),$(PLACE)/timing_$(mode).txt)

$(FLOORPLAN)/floorplan.txt: $(FLOORPLAN)/1_floorplan.odb ;

$(PLACE)/timing_%.txt: $(PLACE)/8_placed.odb flow/timing.tcl $(LAYOUT_SCRIPTS)
	$(call logged,timing in $* mode,$@.log,INPUT_DB=$< SDC_FILE=constraints/$*.sdc OUTPUT_REPORT=$@ $(LAYOUT) flow/timing.tcl)

$(STAMPS)/detail: $(PLACE)/7_spares.odb $(FLOORPLAN)/floorplan.txt flow/detail_place.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON))

$(PLACE)/8_placed.odb: $(STAMPS)/detail
	$(call logged,detailed placement,$(PLACE)/8_placed.log, \
	  INPUT_DB=$(PLACE)/7_spares.odb OUTPUT_DB=$@ OUTPUT_DEF=$(PLACE)/$(TOP)_placed.def REPORT_DIR=$(PLACE) \
	  FLOORPLAN_REPORT=$(FLOORPLAN)/floorplan.txt $(LAYOUT) flow/detail_place.tcl)

# clock tree and timing repair, with a clock report
cts: $(CTS)/9_cts.odb $(CTS)/clock.txt

$(STAMPS)/cts: $(PLACE)/8_placed.odb flow/cts.tcl flow/hold_classes.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(CORNERS) $(MODES) $(FAST_LIBS) $(CTS_BUFFERS) $(CTS_ROOT_BUFFER) $(CTS_LIMITS) $(MACRO_CLOCK_BUFFER) $(PORT_BUFFER) $(HOLD_MARGIN))

$(CTS)/9_cts.odb: $(STAMPS)/cts
	$(call logged,clock tree,$(CTS)/9_cts.log,INPUT_DB=$(PLACE)/8_placed.odb OUTPUT_DB=$@ REPORT_DIR=$(CTS) $(TIMED) flow/cts.tcl)

$(CTS)/clock.txt: $(CTS)/9_cts.odb scripts/clock_report.tcl $(LAYOUT_SCRIPTS)
	$(call logged,clock report,$@.log,INPUT_DB=$< OUTPUT_REPORT=$@ $(TIMED) scripts/clock_report.tcl)

# global and detailed route, fill
route: $(ROUTE)/11_routed.odb

$(STAMPS)/global_route: $(CTS)/9_cts.odb flow/global_route.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(CORNERS) $(MODES) $(FAST_LIBS) $(SIGNAL_LAYERS))

$(ROUTE)/10_global.odb: $(STAMPS)/global_route
	$(call logged,global route,$(ROUTE)/10_global.log,INPUT_DB=$(CTS)/9_cts.odb OUTPUT_DB=$@ REPORT_DIR=$(ROUTE) $(TIMED) flow/global_route.tcl)

$(STAMPS)/detail_route: $(ROUTE)/10_global.odb flow/detail_route.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(LAYOUT_COMMON) $(CORNERS) $(MODES) $(FAST_LIBS) $(SIGNAL_LAYERS) $(DECAP_CELLS) $(FILL_CELLS))

$(ROUTE)/11_routed.odb: $(STAMPS)/detail_route
	$(call logged,detailed route,$(ROUTE)/11_routed.log, \
	  INPUT_DB=$(ROUTE)/10_global.odb OUTPUT_DB=$@ OUTPUT_DEF=$(ROUTE)/$(TOP)_routed.def \
	  REPORT_DIR=$(ROUTE) THREADS=$(ROUTE_THREADS) $(TIMED) flow/detail_route.tcl)

$(ROUTE)/$(TOP)_routed.def: $(ROUTE)/11_routed.odb ;

# Extract in OpenROAD, whose extraction takes the kit's via resistance, which the layout tool's leaves out.
EXTRACT = openroad -no_init -exit -threads $(THREADS)

$(ROUTE)/$(TOP)_%.spef: $(ROUTE)/$(TOP)_%.def flow/extract.tcl
	$(call logged,extraction of the $* layout,$(ROUTE)/$*_extraction.log,LAYOUT_DEF=$< OUTPUT_SPEF=$@ $(EXTRACT) flow/extract.tcl)

# Timing repair on the routed layout, in two rounds, which gives the final layout, its timing and its clock report.
# A round times its own new wires on estimates, which read hold up to 5 ps better than their extraction, so the second
# round repairs again on the extraction of the first round's layout.
eco: $(ROUTE)/$(TOP)_final.odb $(ROUTE)/final.txt $(ROUTE)/clock.txt

ECO_SETTINGS = $(LAYOUT_COMMON) $(CORNERS) $(MODES) $(FAST_LIBS) $(SIGNAL_LAYERS) $(DECAP_CELLS) $(FILL_CELLS) \
  $(ROUTED_SETUP_MARGIN) $(ROUTED_HOLD_MARGIN) $(MODE_PORTS) $(ECO_SETUP_OPTIONS) $(ECO_HOLD_OPTIONS)

$(STAMPS)/eco: $(ROUTE)/11_routed.odb $(ROUTE)/$(TOP)_routed.spef flow/eco.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ROUTE)/12_repaired.odb: $(STAMPS)/eco
	$(call logged,routed timing repair,$(ROUTE)/repair1/eco.log, \
	  INPUT_DB=$(ROUTE)/11_routed.odb INPUT_SPEF=$(ROUTE)/$(TOP)_routed.spef \
	  OUTPUT_DB=$@ OUTPUT_DEF=$(ROUTE)/$(TOP)_repaired.def \
	  REPORT_DIR=$(ROUTE)/repair1 THREADS=$(ROUTE_THREADS) $(TIMED) flow/eco.tcl)

$(ROUTE)/$(TOP)_repaired.def: $(ROUTE)/12_repaired.odb ;

$(STAMPS)/eco2: $(ROUTE)/12_repaired.odb $(ROUTE)/$(TOP)_repaired.spef flow/eco.tcl $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(ECO_SETTINGS))

$(ROUTE)/$(TOP)_final.odb: $(STAMPS)/eco2
	$(call logged,second routed timing repair,$(ROUTE)/repair2/eco.log, \
	  INPUT_DB=$(ROUTE)/12_repaired.odb INPUT_SPEF=$(ROUTE)/$(TOP)_repaired.spef \
	  OUTPUT_DB=$@ OUTPUT_DEF=$(ROUTE)/$(TOP)_final.def \
	  REPORT_DIR=$(ROUTE)/repair2 THREADS=$(ROUTE_THREADS) $(TIMED) flow/eco.tcl)

$(ROUTE)/$(TOP)_final.def: $(ROUTE)/$(TOP)_final.odb ;

$(ROUTE)/final.txt: $(ROUTE)/$(TOP)_final.odb $(ROUTE)/$(TOP)_final.spef flow/routed_timing.tcl $(LAYOUT_SCRIPTS)
	$(call logged,final timing,$@.log, \
	  INPUT_DB=$< INPUT_SPEF=$(ROUTE)/$(TOP)_final.spef OUTPUT_REPORT=$@ $(TIMED) flow/routed_timing.tcl)

$(ROUTE)/clock.txt: $(ROUTE)/$(TOP)_final.odb $(ROUTE)/$(TOP)_final.spef scripts/clock_report.tcl $(LAYOUT_SCRIPTS)
	$(call logged,routed clock report,$@.log, \
	  INPUT_DB=$< SPEF_FILE=$(ROUTE)/$(TOP)_final.spef OUTPUT_REPORT=$@ $(TIMED) scripts/clock_report.tcl)

# GDS of the final layout, with the kit's cells merged
gds: $(GDS)/$(TOP).gds

$(GDS)/$(TOP).gds: $(ROUTE)/$(TOP)_final.def flow/gds.py
	$(call logged,GDS merge,$@.log,DEF=$< GDS=$@ CELL_GDS="$(CELL_GDS)" MACROS="$(MACROS)" klayout -zz -r flow/gds.py)

# hand-off views: GDS, abstract, netlists, constraints, parasitics, and Liberty of each mode at each corner
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.lef .v _power.v)
VIEW_PARASITICS := $(CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEW_MODELS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).lib))
# constraints of each mode at each sign-off corner: slow is SS, typical TT and fast FF
VIEW_SDC_CORNERS := slow typical fast
VIEW_CONSTRAINTS := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_SDC_CORNERS),$(VIEWS)/$(TOP)_$(mode)_$(corner).sdc))
VIEW_PINS := $(VIEWS)/$(TOP)_pins.txt
views: $(GDS)/$(TOP).gds $(VIEW_FILES) $(VIEW_CONSTRAINTS) $(VIEW_PARASITICS) $(VIEW_MODELS) $(VIEW_PINS) $(VIEWS)/scan_chains.rst check-views
.PHONY: check-views test-view-checks scan-list

$(VIEW_FILES) &: $(ROUTE)/$(TOP)_final.odb flow/views.tcl flow/view_files.tcl flow/load.tcl
	$(call logged,abstract and netlists,$(VIEWS)/views.log, \
	  INPUT_DB=$< VIEW_DIR=$(VIEWS) $(LAYOUT) flow/views.tcl)

# The constraints of each mode at each corner are written by the rules after the read-back's libraries below.

# ASAP7 has one set of extraction rules, so each corner's parasitics are the final extraction.
$(VIEW_PARASITICS): $(ROUTE)/$(TOP)_final.spef
	@mkdir -p $(@D)
	cp $< $@

# A timing model would count the ports' driving cell into every arc, so the model's constraints leave it out.
$(VIEWS)/model/common.sdc: constraints/common.sdc
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d' $< > $@

$(VIEWS)/model/%.sdc: constraints/%.sdc $(VIEWS)/model/common.sdc
	@sed 's|constraints/common.sdc|$(@D)/common.sdc|' $< > $@

# Each mode and corner gets a session of its own. With two corners loaded the fast model takes the slow clock-to-output, and a second mode's constraints would add to the first's.
define timing_view
$(VIEWS)/$(TOP)_$(1)_$(2).lib: $(ROUTE)/$(TOP)_final.odb $(VIEWS)/model/$(1).sdc $(VIEWS)/$(TOP)_$(2).spef flow/timing_views.tcl \
  flow/view_files.tcl $(LAYOUT_SCRIPTS)
	$$(call logged,timing model of $(1) mode at the $(2) corner,$(VIEWS)/model/$(1)_$(2).log, \
	  INPUT_DB=$$< INPUT_SPEF=$(VIEWS)/$(TOP)_$(2).spef SDC_FILE=$(VIEWS)/model/$(1).sdc MODE=$(1) CORNERS=$(2) \
	  OUTPUT_LIB=$$@ OUTPUT_ARRIVAL=$(VIEWS)/model/$(1)_$(2).arrival $(LAYOUT) flow/timing_views.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# signal pins of the abstract, for the chip's floorplan
$(VIEW_PINS): $(VIEWS)/$(TOP).lef scripts/pin_list.py
	@python3 scripts/pin_list.py --lef $< --output $@

# checks of the abstract against the layout and the pin order, and of the models against the port budgets and flat timing
check-views: $(VIEWS)/checks/lef.txt $(VIEWS)/checks/liberty.txt $(VIEWS)/checks/model_timing.txt
test-view-checks: $(BUILD)/tests/lef_swapped_pins/result.txt $(BUILD)/tests/liberty_late_output/result.txt \
  $(BUILD)/tests/model_early_output/result.txt

SUPPLY_PIN_LAYERS := M8 M9
CHECK_LEF = python3 scripts/check_lef.py --pin-order constraints/pin_order.txt --pin-layers $(PIN_LAYERS) --supply-layers $(SUPPLY_PIN_LAYERS)
# The models are read at 20 ps transitions on clock and data, about what a BUFx2 gives into one port at SS.
PORT_SLEW := 20
CHECK_LIBERTY = python3 scripts/check_liberty.py --config $(SIGNOFF_CONFIG) --top $(TOP) --modes $(MODES) --corners $(CORNERS) --slew $(PORT_SLEW)

$(VIEWS)/checks/lef.txt: $(VIEWS)/$(TOP).lef $(ROUTE)/$(TOP)_final.def constraints/pin_order.txt flow/settings.mk scripts/check_lef.py
	@echo "== abstract against the layout and the pin order"
	@$(RUN_CHECK) pass $@.log "PASS: abstract" $(CHECK_LEF) --lef $< --def $(ROUTE)/$(TOP)_final.def
	@cp $@.log $@

$(VIEWS)/checks/liberty.txt: $(VIEW_MODELS) $(VIEW_CONSTRAINTS) $(SIGNOFF_CONFIG) $(SIGNOFF_LIMITS) scripts/check_liberty.py
	@echo "== timing models against the port budgets"
	@$(RUN_CHECK) pass $@.log "PASS: timing models" $(CHECK_LIBERTY) --views $(VIEWS)
	@cp $@.log $@

$(BUILD)/tests/lef_swapped_pins/result.txt: $(VIEWS)/$(TOP).lef $(ROUTE)/$(TOP)_final.def scripts/check_lef.py \
  tests/cases/lef_swapped_pins/swap_pins.py tests/cases/lef_swapped_pins/expect.txt
	@echo "== abstract check of an abstract with two pins swapped"
	@mkdir -p $(@D)
	@python3 tests/cases/lef_swapped_pins/swap_pins.py $< $(@D)/$(TOP).lef
	@$(RUN_CHECK) fail $@.log tests/cases/lef_swapped_pins/expect.txt $(CHECK_LEF) --lef $(@D)/$(TOP).lef --def $(ROUTE)/$(TOP)_final.def
	@cp $@.log $@

$(BUILD)/tests/liberty_late_output/result.txt: $(VIEW_MODELS) scripts/check_liberty.py \
  tests/cases/liberty_late_output/delay_output.py tests/cases/liberty_late_output/expect.txt
	@echo "== model check of a model with one late output"
	@rm -rf $(@D) && mkdir -p $(@D)/views/model
	@python3 tests/cases/liberty_late_output/delay_output.py $(VIEWS) $(@D)/views
	@$(RUN_CHECK) fail $@.log tests/cases/liberty_late_output/expect.txt $(CHECK_LIBERTY) --views $(@D)/views
	@cp $@.log $@

# Time the block in a parent that wires each port out under its own name, once with each model and
# once flat with the netlist and parasitics, in a session for each mode, corner and view.
PARENT := $(TOP)_parent
PARENT_INSTANCE := u_$(TOP)
MODEL_TIMING := $(VIEWS)/model_timing
MODEL_TIMING_RESULTS := $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(foreach view,model flat,$(MODEL_TIMING)/$(mode)_$(corner).$(view))))
PARENT_TIMING = PARENT=$(PARENT) INSTANCE=$(PARENT_INSTANCE) PARENT_NETLIST=$(MODEL_TIMING)/$(PARENT).v $(LAYOUT) scripts/model_timing.tcl

# The parent's clock and data are ideal, so the models' setup and hold tables are read at their first
# point and agree with flat to 0.1 ps. Outputs are read between load points, where linear lookup and
# the lumped port net left them up to 0.6 ps early on the release views, so a model may be 3 ps (five
# times that) more optimistic than flat before it fails.
MODEL_TOLERANCE := 3

# Asynchronous inputs are bounded by a maximum delay that ignores clock latency. A model can give
# them only a setup arc against its clock pin, less the block's insertion, so their setup is judged
# flat alone, and the integration notes give the bound to apply in the chip.
LATENCY_FREE_PORTS := $(shell sed -n 's/^set_max_delay .* -from \[get_ports \([A-Za-z_]*\)\] -ignore_clock_latency$$/\1/p' constraints/common.sdc)
COMPARE_MODEL_TIMING = python3 scripts/compare_model_timing.py --modes $(MODES) --corners $(CORNERS) --tolerance $(MODEL_TOLERANCE) \
  --latency-free-ports $(LATENCY_FREE_PORTS)

$(MODEL_TIMING)/$(PARENT).v: $(VIEWS)/$(TOP).v scripts/parent_netlist.py
	@mkdir -p $(@D)
	@python3 scripts/parent_netlist.py --netlist $< --top $(TOP) --parent $(PARENT) --instance $(PARENT_INSTANCE) --output $@

$(MODEL_TIMING)/$(PARENT)_%.spef: $(VIEWS)/$(TOP)_%.spef scripts/parent_spef.py
	@mkdir -p $(@D)
	@python3 scripts/parent_spef.py --spef $< --parent $(PARENT) --instance $(PARENT_INSTANCE) --output $@

define parent_timing
$(MODEL_TIMING)/$(1)_$(2).model: $(VIEWS)/$(TOP)_$(1)_$(2).lib $(MODEL_TIMING)/$(PARENT).v $(VIEWS)/model/$(1).sdc scripts/model_timing.tcl
	$$(call logged,parent timing of the $(1) model at the $(2) corner,$$@.log, \
	  VIEW=model MODE=$(1) CORNER=$(2) MODEL_LIB=$$< SDC_FILE=$(VIEWS)/model/$(1).sdc OUTPUT=$$@ $$(PARENT_TIMING))

$(MODEL_TIMING)/$(1)_$(2).flat: $(VIEWS)/$(TOP).v $(MODEL_TIMING)/$(PARENT).v $(MODEL_TIMING)/$(PARENT)_$(2).spef \
  $(VIEWS)/$(TOP)_$(2).spef $(VIEWS)/model/$(1).sdc scripts/model_timing.tcl
	$$(call logged,flat parent timing in $(1) mode at the $(2) corner,$$@.log, \
	  VIEW=flat MODE=$(1) CORNER=$(2) BLOCK_NETLIST=$$< PARENT_SPEF=$(MODEL_TIMING)/$(PARENT)_$(2).spef \
	  BLOCK_SPEF=$(VIEWS)/$(TOP)_$(2).spef SDC_FILE=$(VIEWS)/model/$(1).sdc OUTPUT=$$@ $$(PARENT_TIMING))
endef
$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(eval $(call parent_timing,$(mode),$(corner)))))

$(VIEWS)/checks/model_timing.txt: $(MODEL_TIMING_RESULTS) scripts/compare_model_timing.py
	@echo "== timing models against flat timing in a parent"
	@$(RUN_CHECK) pass $@.log "PASS: timing models within" $(COMPARE_MODEL_TIMING) --results $(MODEL_TIMING)
	@cp $@.log $@

# the same comparison with a func model at SS whose late clock-to-output of one port is 20 ps early
EARLY_OUTPUT := $(BUILD)/tests/model_early_output

$(EARLY_OUTPUT)/$(TOP)_func_slow.lib: $(VIEWS)/$(TOP)_func_slow.lib tests/cases/model_early_output/early_output.py
	@mkdir -p $(@D)
	@python3 tests/cases/model_early_output/early_output.py $< $@

$(EARLY_OUTPUT)/func_slow.model: $(EARLY_OUTPUT)/$(TOP)_func_slow.lib $(MODEL_TIMING)/$(PARENT).v $(VIEWS)/model/func.sdc scripts/model_timing.tcl
	$(call logged,parent timing of the func model with an early output,$@.log, \
	  VIEW=model MODE=func CORNER=slow MODEL_LIB=$< SDC_FILE=$(VIEWS)/model/func.sdc OUTPUT=$@ $(PARENT_TIMING))

$(EARLY_OUTPUT)/result.txt: $(EARLY_OUTPUT)/func_slow.model $(MODEL_TIMING)/func_slow.flat scripts/compare_model_timing.py \
  tests/cases/model_early_output/expect.txt
	@echo "== model timing check of a model with one early output"
	@cp $(MODEL_TIMING)/func_slow.flat $(@D)/
	@$(RUN_CHECK) fail $@.log tests/cases/model_early_output/expect.txt \
	  python3 scripts/compare_model_timing.py --modes func --corners slow --tolerance $(MODEL_TOLERANCE) \
	    --latency-free-ports $(LATENCY_FREE_PORTS) --results $(@D)
	@cp $@.log $@

# scan chains of the final layout, and the same list written into the integration notes
$(VIEWS)/scan_chains.rst: $(ROUTE)/$(TOP)_final.def scripts/scan_chains.tcl
	$(call logged,scan chain list,$@.log,LAYOUT_DEF=$< OUTPUT=$@ $(SCAN_LIST))

scan-list: $(ROUTE)/$(TOP)_final.def scripts/scan_chains.tcl
	$(call logged,scan chain list in the integration notes,$(VIEWS)/scan_list.log, \
	  LAYOUT_DEF=$< OUTPUT=$(VIEWS)/scan_chains.rst DOCUMENT=doc/integration.rst $(SCAN_LIST))

SCAN_LIST = openroad -no_init -exit -threads $(THREADS) scripts/scan_chains.tcl

# hand-off views committed under views/, the integration trial of the abstract and the read-back of the constraints
.PHONY: commit-views compare-views test-compare-views readback-lef test-readback-lef readback-sdc test-readback-sdc handoff-checks

COMMITTED_VIEWS := views/$(CONFIG)
HANDOFF_VIEWS := $(VIEWS)/$(TOP).lef $(VIEW_PINS) $(VIEW_CONSTRAINTS) $(VIEW_MODELS)

# Refresh the committed views from the built ones, once the view checks pass.
commit-views: $(HANDOFF_VIEWS) check-views
	@rm -rf $(COMMITTED_VIEWS)
	@mkdir -p $(COMMITTED_VIEWS)
	@cp $(HANDOFF_VIEWS) $(COMMITTED_VIEWS)/
	@echo "copied $(words $(HANDOFF_VIEWS)) views into $(COMMITTED_VIEWS)"

# Compare the committed views with the built ones. Liberty figures may differ by 1% or 0.5 ps, as in sign-off's rebuilt check.
COMPARE_VIEWS = python3 scripts/compare_views.py --built $(VIEWS) --names $(notdir $(HANDOFF_VIEWS))
compare-views: $(BUILD)/checks/views.txt
test-compare-views: $(BUILD)/tests/views_changed/result.txt

$(BUILD)/checks/views.txt: $(HANDOFF_VIEWS) $(wildcard $(COMMITTED_VIEWS)/*) scripts/compare_views.py FORCE
	@echo "== committed views against the built ones"
	@$(RUN_CHECK) pass $@.log "PASS: committed views" $(COMPARE_VIEWS) --committed $(COMMITTED_VIEWS)
	@cp $@.log $@

$(BUILD)/tests/views_changed/result.txt: $(HANDOFF_VIEWS) scripts/compare_views.py tests/cases/views_changed/change_budget.py \
  tests/cases/views_changed/expect.txt FORCE
	@echo "== view comparison with a committed func constraint changed"
	@rm -rf $(@D) && mkdir -p $(@D)/views
	@cp $(COMMITTED_VIEWS)/* $(@D)/views/
	@python3 tests/cases/views_changed/change_budget.py $(@D)/views/$(TOP)_func_slow.sdc
	@$(RUN_CHECK) fail $@.log tests/cases/views_changed/expect.txt $(COMPARE_VIEWS) --committed $(@D)/views
	@cp $@.log $@

# Route the committed abstract alone in a harness die, each signal pin wired to a harness pin on its edge.
READBACK := $(BUILD)/readback
READBACK_LEF = env TOP=$(TOP) HARNESS_MARGIN=$(HARNESS_MARGIN) THREADS=$(HARNESS_THREADS) $(LAYOUT) scripts/readback_lef.tcl
readback-lef: $(READBACK)/lef/figures.txt
test-readback-lef: $(BUILD)/tests/lef_pin_off_track/result.txt

$(READBACK)/lef/figures.txt: $(COMMITTED_VIEWS)/$(TOP).lef scripts/readback_lef.tcl
	@echo "== integration trial of the committed abstract"
	@mkdir -p $(@D)
	@BLOCK_LEF=$< REPORT_DIR=$(@D) OUTPUT=$@.new $(RUN_CHECK) pass $(@D)/trial.log "routed in the harness with no marker" $(READBACK_LEF)
	@mv $@.new $@

$(BUILD)/tests/lef_pin_off_track/result.txt: $(COMMITTED_VIEWS)/$(TOP).lef scripts/readback_lef.tcl \
  tests/cases/lef_pin_off_track/move_pin.py tests/cases/lef_pin_off_track/expect.txt
	@echo "== integration trial of an abstract with clk off its track"
	@rm -rf $(@D) && mkdir -p $(@D)
	@python3 tests/cases/lef_pin_off_track/move_pin.py $< $(@D)/$(TOP).lef
	@BLOCK_LEF=$(@D)/$(TOP).lef REPORT_DIR=$(@D)/trial OUTPUT=$(@D)/figures.txt $(RUN_CHECK) fail $@.log \
	  tests/cases/lef_pin_off_track/expect.txt $(READBACK_LEF)
	@cp $@.log $@

# Read each mode's written constraints in a fresh timing session at each sign-off corner, with the final netlist and
# parasitics, and compare its worst setup and hold, overall and at the outputs, with the sign-off run's.
# READBACK_SDC_DIR=$(VIEWS) reads the built constraints in place of the committed ones.
SIGNOFF_REPORT ?= build/signoff/$(CONFIG)/report.json
READBACK_SDC_DIR ?= $(COMMITTED_VIEWS)
READBACK_CORNERS := SS TT FF
READBACK_TOLERANCE := 1.0
# OpenSTA times the read-back, as it does sign-off. The layout tool's timer read the setup of the lockup latch
# scan_lockup_8 in shift 6.4 ps under sign-off's, and other setup and hold ends up to 1 ps apart.
READBACK_SESSION = sta -no_init -exit
READBACK_LIBS_SS := $(SLOW_LIBS)
READBACK_LIBS_TT := $(subst _SS_,_TT_,$(SLOW_LIBS))
READBACK_LIBS_FF := $(FAST_LIBS)

# ASAP7 has one set of extraction rules, so the typical corner reads the slow corner's parasitics, which are the same.
READBACK_SPEF_SS := $(VIEWS)/$(TOP)_slow.spef
READBACK_SPEF_TT := $(VIEWS)/$(TOP)_slow.spef
READBACK_SPEF_FF := $(VIEWS)/$(TOP)_fast.spef

# The sessions read copies of the flop libraries whose clock gates pass the clock unconditionally when open.
GATE_LIBS := $(READBACK)/liberty
gate_lib = $(if $(findstring _SEQ_,$(1)),$(GATE_LIBS)/$(notdir $(1)),$(1))
readback_libs = $(foreach lib,$(READBACK_LIBS_$(1)),$(call gate_lib,$(lib))) $(MACRO_LIBS)

define gate_copy
$(GATE_LIBS)/$(notdir $(1)): $(1) scripts/clock_gate_liberty.py
	@mkdir -p $$(@D)
	@python3 scripts/clock_gate_liberty.py --input $$< --output $$@
endef
GATE_SOURCES := $(sort $(foreach corner,$(READBACK_CORNERS),$(foreach lib,$(READBACK_LIBS_$(corner)),$(if $(findstring _SEQ_,$(lib)),$(lib)))))
$(foreach lib,$(GATE_SOURCES),$(eval $(call gate_copy,$(lib))))

# Constraints of each mode at each corner for the hand-off views, written in a fresh OpenROAD session of that corner
# alone, set up as sign-off sets up a corner: the corner's cell libraries (clock gates as for the read-back), the final
# DEF, the routed parasitics read before the constraints. The port budgets then count from the register nearest that
# corner's mean clock arrival on the routed wires, the one that sign-off picks. Written by the layout tool in one session
# for all corners, one register served every corner and the output checks read up to 1.8 ps off sign-off's at SS. The
# layout tool one corner a session, and OpenSTA alone, picked other registers than sign-off at some corners (output
# checks up to 1.1 ps off), since the first measures arrivals otherwise and the second counts the macros' clock pins.
VIEW_SDC_SS := slow
VIEW_SDC_TT := typical
VIEW_SDC_FF := fast
VIEW_SDC_SESSION := openroad -no_splash -no_init -threads 1 -exit
define view_constraints
$(VIEWS)/$(TOP)_$(1)_$(VIEW_SDC_$(2)).sdc: $(ROUTE)/$(TOP)_final.def $(READBACK_SPEF_$(2)) $(call readback_libs,$(2)) \
  flow/view_constraints.tcl flow/view_files.tcl $(SDC_FILES)
	$$(call logged,constraints of the $(1) mode at $(2),$(VIEWS)/constraints/$(1)_$(2).log, \
	  LIBS="$(call readback_libs,$(2))" INPUT_DEF=$$< SPEF_FILE=$(READBACK_SPEF_$(2)) \
	  SDC_FILE=constraints/$(1).sdc MODE=$(1) CORNER=$(2) OUTPUT_SDC=$$@ $(VIEW_SDC_SESSION) flow/view_constraints.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,$(READBACK_CORNERS),$(eval $(call view_constraints,$(mode),$(corner)))))

# One session for a mode, a corner, the constraints and the output folder.
define readback_session
$(4)/$(1)_$(2).txt: $(3) $(VIEWS)/$(TOP).v $(READBACK_SPEF_$(2)) $(call readback_libs,$(2)) scripts/readback_sdc.tcl
	$$(call logged,constraint read-back of the $(1) mode at $(2),$$@.log, \
	  LIBS="$(call readback_libs,$(2))" NETLIST=$(VIEWS)/$(TOP).v SDC_FILE=$(3) SPEF_FILE=$(READBACK_SPEF_$(2)) \
	  CORNER=$(2) OUTPUT=$$@ $(READBACK_SESSION) scripts/readback_sdc.tcl)
endef
$(foreach mode,$(MODES),$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_session,$(mode),$(corner),$(READBACK_SDC_DIR)/$(TOP)_$(mode)_$(VIEW_SDC_$(corner)).sdc,$(READBACK)/sdc))))

COMPARE_READBACK = python3 scripts/compare_readback.py --corners $(READBACK_CORNERS) --tolerance $(READBACK_TOLERANCE) --report $(SIGNOFF_REPORT)
readback-sdc: $(READBACK)/sdc/compare.txt
test-readback-sdc: $(BUILD)/tests/sdc_dropped_budget/result.txt

$(READBACK)/sdc/compare.txt: $(foreach mode,$(MODES),$(foreach corner,$(READBACK_CORNERS),$(READBACK)/sdc/$(mode)_$(corner).txt)) \
  $(wildcard $(SIGNOFF_REPORT)) scripts/compare_readback.py
	@echo "== read-back slack against sign-off's, $(SIGNOFF_REPORT)"
	@$(RUN_CHECK) pass $@.log "PASS: read-back" $(COMPARE_READBACK) --modes $(MODES) --results $(@D)
	@cp $@.log $@

# the same sessions of the func mode on constraints without the output budget of the port on sign-off's worst
# output setup path at FF
DROPPED_BUDGET := $(BUILD)/tests/sdc_dropped_budget

$(DROPPED_BUDGET)/$(TOP)_func_%.sdc: $(READBACK_SDC_DIR)/$(TOP)_func_%.sdc $(wildcard $(SIGNOFF_REPORT)) \
  tests/cases/sdc_dropped_budget/drop_budget.py
	@mkdir -p $(@D)
	@python3 tests/cases/sdc_dropped_budget/drop_budget.py $< $@ $(SIGNOFF_REPORT)

$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_session,func,$(corner),$(DROPPED_BUDGET)/$(TOP)_func_$(VIEW_SDC_$(corner)).sdc,$(DROPPED_BUDGET))))

$(DROPPED_BUDGET)/result.txt: $(foreach corner,$(READBACK_CORNERS),$(DROPPED_BUDGET)/func_$(corner).txt) \
  $(wildcard $(SIGNOFF_REPORT)) scripts/compare_readback.py tests/cases/sdc_dropped_budget/expect.txt
	@echo "== read-back of func constraints without the budget of the worst output"
	@$(RUN_CHECK) fail $@.log tests/cases/sdc_dropped_budget/expect.txt $(COMPARE_READBACK) --modes func --results $(@D)
	@cp $@.log $@

# hand-off checks, each with its bad input
handoff-checks: compare-views test-compare-views readback-lef test-readback-lef readback-sdc test-readback-sdc

# Sign off the whole block in one run, alone on the machine, since a run at four jobs takes about 36 GB, and then run
# the own checks on the same layout. The target fails when either fails, and runs the checks after a failed sign-off
# too, so that one run shows every miss. RECORD=1 writes the run's figures to runs/signoff.csv.
SIGNOFF_CHECKS := own-checks check-floorplan test-floorplan-check crossing-patterns test-crossing-patterns
signoff: $(SYNTH)/$(TOP).v $(GDS)/$(TOP).gds views
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(if $(RECORD),--record) || status=1; \
	echo "== own checks of $(CONFIG) on the same layout"; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS) || { echo "make signoff: an own check of $(CONFIG) failed"; status=1; }; \
	exit $$status

# Every instance pattern of the configuration's crossing entries must match a crossing that the
# whole sign-off run found in this configuration's netlist, so that no entry lists a register that
# the netlist lacks. It reads that run's crossings table, and fails if the run has not been made.
SIGNOFF_OUT := build/signoff/$(CONFIG)
CROSSING_PATTERNS = python3 scripts/crossing_patterns.py --crossings $(SIGNOFF_OUT)/crossings/crossings.tsv
crossing-patterns: $(BUILD)/checks/crossing_patterns.txt
test-crossing-patterns: $(BUILD)/tests/crossing_pattern_missing/result.txt
.PHONY: crossing-patterns test-crossing-patterns

$(BUILD)/checks/crossing_patterns.txt: $(SIGNOFF_CONFIG) scripts/crossing_patterns.py FORCE
	@echo "== crossing patterns of $(SIGNOFF_CONFIG) against the sign-off run's crossings"
	@$(RUN_CHECK) pass $@.log "PASS: all" $(CROSSING_PATTERNS) --config $(SIGNOFF_CONFIG)
	@cp $@.log $@

# The bad input names a fifth accumulator, which no netlist has, in place of the fourth.
$(BUILD)/tests/crossing_pattern_missing/result.txt: $(SIGNOFF_CONFIG) scripts/crossing_patterns.py \
  tests/cases/crossing_pattern_missing/expect.txt FORCE
	@echo "== crossing patterns of a configuration with an entry that names no register"
	@mkdir -p $(@D)
	@sed 's/"u_cluster\.u_acc\*\.u_a\*\.u_collar\.fail"/"u_cluster.g_lane4.u_acc4.u_a*.u_collar.fail"/' $(SIGNOFF_CONFIG) > $(@D)/config.toml
	@$(RUN_CHECK) fail $@.log tests/cases/crossing_pattern_missing/expect.txt $(CROSSING_PATTERNS) --config $(@D)/config.toml
	@cp $@.log $@

# timing, electrical and clock checks of the final layout, between layouts
signoff-timing: $(SYNTH)/$(TOP).v $(ROUTE)/$(TOP)_final.def
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(BUILD)/signoff/timing

# constraint, macro and supply checks after scan, once for each mode
checks: $(foreach mode,$(MODES),$(PLACE)/checks_$(mode).txt)

$(PLACE)/checks_%.txt: $(PLACE)/7_scan.odb flow/checks.tcl $(LAYOUT_SCRIPTS)
	@mkdir -p $(PLACE)/$*
	$(call logged,flow checks in $* mode,$@.log,INPUT_DB=$< SDC_FILE=constraints/$*.sdc REPORT_DIR=$(PLACE)/$* $(LAYOUT) flow/checks.tcl)
	@cp $@.log $@

# floorplan and scan targets, after scan stitching and after detailed placement
CHECK_FLOORPLAN = openroad -no_init -exit -threads $(THREADS) scripts/check_floorplan.tcl
check-floorplan: $(PLACE)/scan_check.txt $(PLACE)/placed_check.txt

$(PLACE)/scan_check.txt: $(PLACE)/7_scan.odb
$(PLACE)/placed_check.txt: $(PLACE)/8_placed.odb
$(PLACE)/%_check.txt: scripts/check_floorplan.tcl flow/settings.mk constraints/pin_order.txt scripts/pin_order.tcl
	$(call logged,floorplan check of the $* layout,$@.log, \
	  LAYOUT_DEF=$(PLACE)/$(TOP)_$*.def FLOORPLAN_DEF=$(FLOORPLAN)/$(TOP)_floorplan.def $(CHECK_FLOORPLAN))
	@cp $@.log $@

# The check must refuse a layout with one stream pin moved out of order, one with two macros stacked without a gap, and
# a floorplan whose netlist starts below the target utilization.
test-floorplan-check: $(BUILD)/tests/floorplan_moved_pin.txt $(BUILD)/tests/floorplan_stacked_macros.txt \
  $(BUILD)/tests/floorplan_thin_netlist.txt

$(BUILD)/tests/floorplan_moved_pin.txt: $(PLACE)/scan_check.txt tests/cases/floorplan_moved_pin/move_pin.tcl tests/cases/floorplan_moved_pin/expect.txt
	@mkdir -p $(@D)
	@echo "== floorplan check on a layout with a moved pin"
	@tclsh tests/cases/floorplan_moved_pin/move_pin.tcl $(PLACE)/$(TOP)_scan.def $(@D)/moved_pin.def
	@if LAYOUT_DEF=$(@D)/moved_pin.def FLOORPLAN_DEF=$(FLOORPLAN)/$(TOP)_floorplan.def $(CHECK_FLOORPLAN) > $@.log 2>&1; then \
	  echo "the floorplan check passed a layout with a moved pin"; exit 1; fi
	@grep -F -f tests/cases/floorplan_moved_pin/expect.txt $@.log || { echo "the floorplan check failed for another reason"; tail -n 20 $@.log; exit 1; }
	@cp $@.log $@

$(BUILD)/tests/floorplan_stacked_macros.txt: $(PLACE)/scan_check.txt tests/cases/floorplan_stacked_macros/stack_macros.tcl \
  tests/cases/floorplan_stacked_macros/expect.txt
	@mkdir -p $(@D)
	@echo "== floorplan check on a layout with L1 stacked on L0"
	@tclsh tests/cases/floorplan_stacked_macros/stack_macros.tcl $(PLACE)/$(TOP)_scan.def $(@D)/stacked_macros.def
	@if LAYOUT_DEF=$(@D)/stacked_macros.def FLOORPLAN_DEF=$(FLOORPLAN)/$(TOP)_floorplan.def $(CHECK_FLOORPLAN) > $@.log 2>&1; then \
	  echo "the floorplan check passed a layout with stacked macros"; exit 1; fi
	@grep -F -f tests/cases/floorplan_stacked_macros/expect.txt $@.log || { echo "the floorplan check failed for another reason"; tail -n 20 $@.log; exit 1; }
	@cp $@.log $@

$(BUILD)/tests/floorplan_thin_netlist.txt: $(PLACE)/scan_check.txt tests/cases/floorplan_thin_netlist/thin_cells.tcl \
  tests/cases/floorplan_thin_netlist/expect.txt
	@mkdir -p $(@D)
	@echo "== floorplan check on a floorplan with every twentieth cell left out"
	@tclsh tests/cases/floorplan_thin_netlist/thin_cells.tcl $(FLOORPLAN)/$(TOP)_floorplan.def $(@D)/thin_floorplan.def
	@if LAYOUT_DEF=$(PLACE)/$(TOP)_scan.def FLOORPLAN_DEF=$(@D)/thin_floorplan.def $(CHECK_FLOORPLAN) > $@.log 2>&1; then \
	  echo "the floorplan check passed a floorplan with every twentieth cell left out"; exit 1; fi
	@grep -F -f tests/cases/floorplan_thin_netlist/expect.txt $@.log || { echo "the floorplan check failed for another reason"; tail -n 20 $@.log; exit 1; }
	@cp $@.log $@

# The check must also refuse the stitched layout of the other configuration, whose lane count differs.
# Its expected failure names both macro counts.
OTHER_LANES := $(BUILD)/tests/floorplan_other_lanes.txt
OTHER_LANES_EXPECT := tests/cases/floorplan_other_lanes/$(CONFIG).txt
test-floorplan-check: $(OTHER_LANES)

$(OTHER_LANES): $(PLACE)/scan_check.txt $(OTHER_LANES_EXPECT) FORCE
	@mkdir -p $(@D)
	@echo "== floorplan check on the stitched layout of $(OTHER_CONFIG)"
	@$(MAKE) --no-print-directory CONFIG=$(OTHER_CONFIG) ci-place > $@.build.log 2>&1 || { tail -n 20 $@.build.log; exit 1; }
	@if LAYOUT_DEF=$(OTHER_BUILD)/place/$(TOP)_scan.def FLOORPLAN_DEF=$(FLOORPLAN)/$(TOP)_floorplan.def $(CHECK_FLOORPLAN) > $@.log 2>&1; then \
	  echo "the floorplan check passed the layout of $(OTHER_CONFIG)"; exit 1; fi
	@grep -F -f $(OTHER_LANES_EXPECT) $@.log || { echo "the floorplan check failed for another reason"; tail -n 20 $@.log; exit 1; }
	@cp $@.log $@

# CI: synthesis through global placement and scan, which the early sign-off run needs first
.PHONY: ci-place
ci-place: $(PLACE)/7_scan.odb

# CI: flow checks, floorplan checks and equivalence of the stitched layout and of the one with spares
ci-flow: $(BUILD)/tests/pin_order.txt $(SYNTH)/vt_mix.txt checks $(PLACE)/scan_check.txt \
  $(BUILD)/tests/floorplan_moved_pin.txt $(BUILD)/tests/floorplan_stacked_macros.txt \
  $(BUILD)/tests/floorplan_thin_netlist.txt $(OTHER_LANES) \
  $(BUILD)/equivalence/scan/report.json $(BUILD)/equivalence/spares/report.json

# netlists of the stitched layout
$(PLACE)/$(TOP)_scan.v: $(PLACE)/7_scan.odb flow/netlist.tcl
	$(call logged,scan netlist,$@.log, \
	  INPUT_DB=$< OUTPUT_NETLIST=$@ FUNCTIONAL_NETLIST=$(PLACE)/$(TOP)_functional.v $(LAYOUT) flow/netlist.tcl)

# netlists of the layout with its spare cells
$(PLACE)/$(TOP)_spares.v: $(PLACE)/7_spares.odb flow/netlist.tcl
	$(call logged,spares netlist,$@.log, \
	  INPUT_DB=$< OUTPUT_NETLIST=$@ FUNCTIONAL_NETLIST=$(PLACE)/$(TOP)_spares_functional.v $(LAYOUT) flow/netlist.tcl)

# equivalence with the RTL, of the synthesized netlist, and of the stitched one and the one with spares with scan held off
equivalence: $(BUILD)/equivalence/synth/report.json
equivalence-scan: $(BUILD)/equivalence/scan/report.json
equivalence-spares: $(BUILD)/equivalence/spares/report.json

$(BUILD)/equivalence/synth/job.yaml: $(SYNTH)/$(TOP).v tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call logged,equivalence reference,$(@D)/in/ref.log, \
	  $(SYNTH_REFERENCE) -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(SYNTH_RTL))
	@cp $(SYNTH)/$(TOP).v $(@D)/in/
	@cp -r $(SYNTH)/stages $(@D)/in/stages
	@$(call equivalence_job,,$(TOP).v)

$(BUILD)/equivalence/scan/job.yaml: $(PLACE)/$(TOP)_scan.v tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call logged,equivalence reference without scan outputs,$(@D)/in/ref.log, \
	  $(SYNTH_REFERENCE) --remove-port scan_out -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(SYNTH_RTL))
	@cp $(PLACE)/$(TOP)_functional.v $(@D)/in/
	@cp -r $(SYNTH)/stages $(@D)/in/stages
	@$(call equivalence_job,constants: {$(SCAN_ENABLE): 0},$(TOP)_functional.v)

$(BUILD)/equivalence/spares/job.yaml: $(PLACE)/$(TOP)_spares.v tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call logged,equivalence reference without scan outputs,$(@D)/in/ref.log, \
	  $(SYNTH_REFERENCE) --remove-port scan_out -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(SYNTH_RTL))
	@cp $(PLACE)/$(TOP)_spares_functional.v $(@D)/in/
	@cp -r $(SYNTH)/stages $(@D)/in/stages
	@$(call equivalence_job,constants: {$(SCAN_ENABLE): 0},$(TOP)_spares_functional.v)

# The final netlist against the synthesized one with test_mode high and scan_en low, which proves the capture logic.
equivalence-capture: $(BUILD)/equivalence/capture/report.json

$(BUILD)/equivalence/capture/job.yaml: $(SYNTH)/$(TOP).v $(ROUTE)/$(TOP)_final.odb flow/netlist.tcl tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call logged,equivalence reference of the synthesized netlist without scan outputs,$(@D)/in/ref.log, \
	  $(SYNTH_REFERENCE) --remove-port scan_out -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(SYNTH)/$(TOP).v)
	$(call logged,final netlist without scan outputs,$(@D)/in/netlist.log, \
	  INPUT_DB=$(ROUTE)/$(TOP)_final.odb OUTPUT_NETLIST=$(@D)/final.v FUNCTIONAL_NETLIST=$(@D)/in/$(TOP)_functional.v \
	  $(LAYOUT) flow/netlist.tcl)
	@rm -f $(@D)/final.v
	@cp -r $(SYNTH)/stages $(@D)/in/stages
	@$(call equivalence_job,constants: {test_mode: 1$(comma) $(SCAN_ENABLE): 0},$(TOP)_functional.v)

$(BUILD)/equivalence/%/report.json: $(BUILD)/equivalence/%/job.yaml
	$(call logged,equivalence of the $* netlist,$(@D)/run.log,cd $(realpath $(@D)) && $(EQUIVALENCE) job.yaml)

# the same proof on a final netlist whose drivers of out_data[0] and out_data[1] are swapped, which it must refuse,
# and on one whose port buffer of out_valid is an inverter, which it must refuse with a counterexample
CAPTURE_SWAPPED := $(BUILD)/equivalence/capture_swapped
CAPTURE_INVERTED := $(BUILD)/equivalence/capture_inverted
.PHONY: test-equivalence-capture
test-equivalence-capture: $(CAPTURE_SWAPPED)/result.txt $(CAPTURE_INVERTED)/result.txt

$(CAPTURE_INVERTED)/result.txt: $(BUILD)/equivalence/capture/job.yaml \
  tests/cases/equivalence_capture_inverted/invert_output.py tests/cases/equivalence_capture_inverted/expect.txt
	@echo "== capture equivalence of a final netlist with out_valid inverted"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(BUILD)/equivalence/capture/in $(BUILD)/equivalence/capture/job.yaml $(@D)/
	@python3 tests/cases/equivalence_capture_inverted/invert_output.py $(@D)/in/$(TOP)_functional.v
	@$(RUN_CHECK) fail $@.log tests/cases/equivalence_capture_inverted/expect.txt \
	  bash -c 'cd "$$(realpath $(@D))" && $(EQUIVALENCE) job.yaml'
	@cp $@.log $@

$(CAPTURE_SWAPPED)/result.txt: $(BUILD)/equivalence/capture/job.yaml tests/cases/equivalence_capture_swapped/swap_outputs.py \
  tests/cases/equivalence_capture_swapped/expect.txt
	@echo "== capture equivalence of a final netlist with two output drivers swapped"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(BUILD)/equivalence/capture/in $(BUILD)/equivalence/capture/job.yaml $(@D)/
	@python3 tests/cases/equivalence_capture_swapped/swap_outputs.py $(@D)/in/$(TOP)_functional.v
	@$(RUN_CHECK) fail $@.log tests/cases/equivalence_capture_swapped/expect.txt \
	  bash -c 'cd "$$(realpath $(@D))" && $(EQUIVALENCE) job.yaml || { status=$$?; echo "equivalence refused the netlist, status $$status"; exit $$status; }'
	@cp $@.log $@

# own checks after sign-off, each with the faulty input that it must refuse
own-checks: scan-sim test-scan-sim scan-test test-scan-test equivalence-capture test-equivalence-capture xcheck test-xcheck assertions test-assertions test-label-rotation test-bist-return test-accumulator-writes test-apply-waiting test-apply-in-reset test-bist-coupling layout-figures test-layout-figures check-views test-view-checks \
  decap-leakage test-decap-leakage handoff-checks

SIM := $(BUILD)/sim
RUN_CHECK = bash scripts/run_check.sh
PACKAGE := $(filter %_pkg.sv,$(RTL_FILES))

# The kit's cell models come in RVT only, and every threshold of a cell has the same function, so simulation copies of a netlist name the RVT cells.
define rvt_copy
	@mkdir -p $(@D)
	@sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/' $< > $@
endef

# Run a testbench on the cell and macro models and the given files, expecting a pass line or a list of failure messages.
define simulate
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(3) > $(@D)/files.f
	@$(RUN_CHECK) $(1) $@.log '$(2)' $(SIMULATE) -f $(@D)/files.f --top $(4)
	@cp $@.log $@
endef

# scan shift through every chain of the stitched netlist
scan-sim: $(SIM)/scan/result.txt
test-scan-sim: $(BUILD)/tests/scan_swapped/result.txt

$(PLACE)/scan_chains.txt: $(PLACE)/7_scan.odb ;

# Shift through the sign-off netlist once the layout is routed, and through the stitched one before.
SCAN_NETLIST = $(if $(wildcard $(ROUTE)/$(TOP)_final.def),$(VIEWS)/$(TOP).v,$(PLACE)/$(TOP)_scan.v)

$(SIM)/scan/$(TOP)_scan.v: $(SCAN_NETLIST)
	$(rvt_copy)

SCAN_SIM_TOP = dru_scan_tb +chains=$(PLACE)/scan_chains.txt

$(SIM)/scan/result.txt: $(SIM)/scan/$(TOP)_scan.v $(PLACE)/scan_chains.txt tb/dru_scan_tb.sv $(CELL_MODELS) $(MACRO_MODELS)
	@echo "== scan shift simulation"
	$(call simulate,pass,SCAN SHIFT PASS,$< tb/dru_scan_tb.sv,$(SCAN_SIM_TOP))

$(BUILD)/tests/scan_swapped/result.txt: $(SIM)/scan/$(TOP)_scan.v $(PLACE)/scan_chains.txt tb/dru_scan_tb.sv \
  tests/cases/scan_swapped/swap_scan.tcl tests/cases/scan_swapped/expect.txt $(CELL_MODELS) $(MACRO_MODELS)
	@echo "== scan shift simulation of a netlist with two scan inputs swapped"
	@mkdir -p $(@D)
	@tclsh tests/cases/scan_swapped/swap_scan.tcl $< $(@D)/$(TOP)_scan.v
	$(call simulate,fail,tests/cases/scan_swapped/expect.txt,$(@D)/$(TOP)_scan.v tb/dru_scan_tb.sv,$(SCAN_SIM_TOP))

# Scan capture test: entry from function mode with a tile in flight, patterns captured and judged against the
# synthesized netlist, then exit and one tile. A run of the final netlist records each pattern, and a run of
# the synthesized netlist twice loads the record, captures in both clock orders and judges the captured bits.
CAPTURE := $(SIM)/capture
CAPTURE_SHORT := $(SIM)/capture_stitched
CAPTURE_SWAPPED := $(BUILD)/tests/scan_capture_swapped
CAPTURE_GATE := $(BUILD)/tests/scan_capture_gate
scan-test: $(CAPTURE)/result.txt
test-scan-test: $(CAPTURE_SWAPPED)/result.txt $(CAPTURE_GATE)/result.txt
ci-scan-test: $(CAPTURE_SHORT)/result.txt

CAPTURE_BENCH = python3 scripts/scan_capture_bench.py --top $(TOP) --macros $(MACROS) --reference-top $(TOP)_reference
CAPTURE_INPUTS = tb/dru_capture_tb.sv tb/dru_capture_check_tb.sv tb/capture_flops.sv $(wildcard $(SCAN_TEST_CASE)/*.hex) \
  $(CELL_MODELS) $(MACRO_MODELS)

# chain elements in order, of the final layout and of the stitched one
$(CAPTURE)/scan_elements.txt: $(ROUTE)/$(TOP)_final.def scripts/scan_chains.tcl
	$(call logged,scan chain elements of the final layout,$@.log,LAYOUT_DEF=$< OUTPUT=$(@D)/scan_chains.rst ELEMENT_LIST=$@ $(SCAN_LIST))

$(CAPTURE_SHORT)/scan_elements.txt: $(PLACE)/7_scan.odb scripts/scan_chains.tcl
	$(call logged,scan chain elements of the stitched layout,$@.log, \
	  LAYOUT_DEF=$(PLACE)/$(TOP)_scan.def OUTPUT=$(@D)/scan_chains.rst ELEMENT_LIST=$@ $(SCAN_LIST))

$(CAPTURE)/$(TOP).v: $(VIEWS)/$(TOP).v
	$(rvt_copy)

$(CAPTURE_SHORT)/$(TOP).v: $(PLACE)/$(TOP)_scan.v
	$(rvt_copy)

# bench files of a folder that holds a netlist and its chain elements
%/capture_sizes.svh %/capture_record.svh %/capture_check.svh %/reference.v: %/scan_elements.txt %/$(TOP).v $(SYNTH)/$(TOP).v \
  scripts/scan_capture_bench.py
	@$(CAPTURE_BENCH) --elements $*/scan_elements.txt --netlist $*/$(TOP).v --reference $(SYNTH)/$(TOP).v \
	  --reference-output $*/reference.v --sizes-output $*/capture_sizes.svh --record-output $*/capture_record.svh \
	  --check-output $*/capture_check.svh > $*/bench.log || { cat $*/bench.log; exit 1; }
	@cat $*/bench.log

# Record the final netlist's run, then judge it in the references' run, which must pass or fail as given.
define scan_capture
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) $(PACKAGE) +incdir+$(@D) $(@D)/$(TOP).v tb/dru_capture_tb.sv > $(@D)/record.f
	@printf '%s\n' $(CELL_MODELS) $(MACRO_MODELS) +incdir+$(@D) $(@D)/reference.v tb/capture_flops.sv \
	  tb/dru_capture_check_tb.sv > $(@D)/check.f
	@$(RUN_CHECK) pass $(@D)/record.log "SCAN CAPTURE RECORDED" $(SIMULATE) -f $(@D)/record.f --top dru_capture_tb \
	  +elements=$(@D)/scan_elements.txt +patterns=$(1) +seed=$(SCAN_TEST_SEED) +case=$(SCAN_TEST_CASE) +record=$(@D)/record.txt
	@$(RUN_CHECK) $(2) $(@D)/check.log '$(3)' $(SIMULATE) -f $(@D)/check.f --top dru_capture_check_tb \
	  +record=$(@D)/record.txt +patterns=$(1) +mask_limit=$(SCAN_MASK_LIMIT_PCT)
	@cat $(@D)/record.log $(@D)/check.log > $@
endef

$(CAPTURE)/result.txt: $(CAPTURE)/capture_sizes.svh $(CAPTURE_INPUTS)
	@echo "== scan capture test of the final netlist, $(SCAN_TEST_PATTERNS) patterns"
	$(call scan_capture,$(SCAN_TEST_PATTERNS),pass,SCAN CAPTURE PASS)

$(CAPTURE_SHORT)/result.txt: $(CAPTURE_SHORT)/capture_sizes.svh $(CAPTURE_INPUTS)
	@echo "== scan capture test of the stitched netlist, $(SCAN_TEST_SHORT_PATTERNS) patterns"
	$(call scan_capture,$(SCAN_TEST_SHORT_PATTERNS),pass,SCAN CAPTURE PASS)

# the same test with two neighbouring flops of chain 0 swapped in the chain list
$(CAPTURE_SWAPPED)/scan_elements.txt: $(CAPTURE)/scan_elements.txt tests/cases/scan_capture_swapped/swap_flops.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_capture_swapped/swap_flops.py $< $@

$(CAPTURE_SWAPPED)/$(TOP).v: $(CAPTURE)/$(TOP).v
	@mkdir -p $(@D)
	@cp $< $@

$(CAPTURE_SWAPPED)/result.txt: $(CAPTURE_SWAPPED)/capture_sizes.svh $(CAPTURE_INPUTS) tests/cases/scan_capture_swapped/expect.txt
	@echo "== scan capture test with two neighbouring flops swapped in the chain list"
	$(call scan_capture,$(SCAN_TEST_SHORT_PATTERNS),fail,tests/cases/scan_capture_swapped/expect.txt)

# the same test on a netlist whose first clock gate has its test enable tied low
$(CAPTURE_GATE)/scan_elements.txt: $(CAPTURE)/scan_elements.txt
	@mkdir -p $(@D)
	@cp $< $@

$(CAPTURE_GATE)/$(TOP).v: $(CAPTURE)/$(TOP).v tests/cases/scan_capture_gate/tie_gate.py
	@mkdir -p $(@D)
	python3 tests/cases/scan_capture_gate/tie_gate.py $< $@

$(CAPTURE_GATE)/result.txt: $(CAPTURE_GATE)/capture_sizes.svh $(CAPTURE_INPUTS) tests/cases/scan_capture_gate/expect.txt
	@echo "== scan capture test of a netlist with one clock gate's test enable tied low"
	$(call scan_capture,$(SCAN_TEST_SHORT_PATTERNS),fail,tests/cases/scan_capture_gate/expect.txt)

# outputs after the shortest reset from an unknown start, on the RTL and the synthesized netlist
xcheck: $(SIM)/xcheck_rtl/result.txt $(SIM)/xcheck_netlist/result.txt
test-xcheck: $(BUILD)/tests/xcheck_no_reset/rtl/result.txt $(BUILD)/tests/xcheck_no_reset/netlist/result.txt

XCHECK_TOP = dru_xcheck_tb +case=$(XCHECK_CASE) +reset_ns=$(RESET_NS)
XCHECK_INPUTS = tb/dru_xcheck_tb.sv $(wildcard $(XCHECK_CASE)/*.hex) $(CELL_MODELS) $(MACRO_MODELS)

$(SIM)/xcheck_rtl/result.txt: $(RTL_FILES) $(XCHECK_INPUTS)
	@echo "== reset X check of the RTL"
	$(call simulate,pass,X CHECK PASS,$(RTL_FILES) tb/dru_xcheck_tb.sv,$(XCHECK_TOP))

$(SIM)/xcheck_netlist/$(TOP).v: $(SYNTH)/$(TOP).v
	$(rvt_copy)

$(SIM)/xcheck_netlist/result.txt: $(SIM)/xcheck_netlist/$(TOP).v $(XCHECK_INPUTS)
	@echo "== reset X check of the synthesized netlist"
	$(call simulate,pass,X CHECK PASS,$(PACKAGE) $< tb/dru_xcheck_tb.sv,$(XCHECK_TOP))

# the same checks on a copy of the RTL whose stream port skid count has no reset, and on its netlist
NO_RESET := $(BUILD)/tests/xcheck_no_reset
NO_RESET_RTL = $(addprefix $(NO_RESET)/rtl/,$(notdir $(RTL_FILES)))
NO_RESET_EXPECT := tests/cases/xcheck_no_reset/expect.txt

$(NO_RESET)/patch.log: $(RTL_FILES) tests/cases/xcheck_no_reset/no_reset.patch
	@rm -rf $(NO_RESET)/rtl
	@mkdir -p $(NO_RESET)/rtl
	@cp $(RTL_FILES) $(NO_RESET)/rtl/
	patch -p1 -d $(NO_RESET) < tests/cases/xcheck_no_reset/no_reset.patch > $@

$(NO_RESET)/rtl/result.txt: $(NO_RESET)/patch.log $(XCHECK_INPUTS) $(NO_RESET_EXPECT)
	@echo "== reset X check of the RTL without the skid count reset"
	$(call simulate,fail,$(NO_RESET_EXPECT),$(NO_RESET_RTL) tb/dru_xcheck_tb.sv,$(XCHECK_TOP))

$(NO_RESET)/synth/$(TOP).v: $(NO_RESET)/patch.log tools/synth.tcl $(SYNTH_SDC)
	$(call logged,synthesis without the skid count reset,$(NO_RESET)/synth/synth.log, \
	  SYNTH_DIR=$(NO_RESET)/synth SYNTH_LIBS="$(SLOW_LIBS)" RTL_FILES="$(NO_RESET_RTL)" SDC=$(SYNTH_SDC) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) DONT_USE="$(DONT_USE)" $(SYNTHESIZE))

$(NO_RESET)/netlist/$(TOP).v: $(NO_RESET)/synth/$(TOP).v
	$(rvt_copy)

$(NO_RESET)/netlist/result.txt: $(NO_RESET)/netlist/$(TOP).v $(XCHECK_INPUTS) $(NO_RESET_EXPECT)
	@echo "== reset X check of the netlist without the skid count reset"
	$(call simulate,fail,$(NO_RESET_EXPECT),$(PACKAGE) $< tb/dru_xcheck_tb.sv,$(XCHECK_TOP))

# the bench's reset runs from an unknown start, with every RTL assertion live
ASSERTION_RUNS := reset_clk reset_ring reset_both

assertions: $(foreach run,$(ASSERTION_RUNS),$(SIM)/assertions/$(run)/result.txt)
test-assertions: $(BUILD)/tests/assert_label_buffer/result.txt

BENCH_INPUTS = tb/dru_tb.sv $(wildcard tests/cases/cfgapply/*.hex) $(CELL_MODELS) $(MACRO_MODELS)

$(SIM)/assertions/%/result.txt: $(RTL_FILES) $(BENCH_INPUTS)
	@echo "== bench run $* from an unknown start with the assertions live"
	$(call simulate,pass,BENCH PASS,$(RTL_FILES) tb/dru_tb.sv,dru_tb +test=$*)

# the same run on a copy of the RTL that writes every tile into one label buffer, which the
# label buffer check must catch
LABEL_BUFFER := $(BUILD)/tests/assert_label_buffer
LABEL_BUFFER_RTL = $(addprefix $(LABEL_BUFFER)/rtl/,$(notdir $(RTL_FILES)))
LABEL_BUFFER_EXPECT := tests/cases/assert_label_buffer/expect.txt

$(LABEL_BUFFER)/patch.log: $(RTL_FILES) tests/cases/assert_label_buffer/label_buffer.patch
	@rm -rf $(LABEL_BUFFER)/rtl
	@mkdir -p $(LABEL_BUFFER)/rtl
	@cp $(RTL_FILES) $(LABEL_BUFFER)/rtl/
	patch -p1 -d $(LABEL_BUFFER) < tests/cases/assert_label_buffer/label_buffer.patch > $@

$(LABEL_BUFFER)/result.txt: $(LABEL_BUFFER)/patch.log $(BENCH_INPUTS) $(LABEL_BUFFER_EXPECT)
	@echo "== bench run reset_both on the RTL that writes every tile into label buffer L0"
	$(call simulate,fail,$(LABEL_BUFFER_EXPECT),$(LABEL_BUFFER_RTL) tb/dru_tb.sv,dru_tb +test=reset_both)

# the same run on a copy of the RTL whose cluster rotates over L0 and L1 alone, which the bench's
# label rotation check must catch
LABEL_ROTATION := $(BUILD)/tests/label_rotation
test-label-rotation: $(LABEL_ROTATION)/result.txt

$(LABEL_ROTATION)/patch.log: $(RTL_FILES) tests/cases/label_rotation/two_buffers.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -d $(@D) < tests/cases/label_rotation/two_buffers.patch > $@

$(LABEL_ROTATION)/result.txt: $(LABEL_ROTATION)/patch.log $(BENCH_INPUTS) tests/cases/label_rotation/expect.txt
	@echo "== bench run reset_both on the RTL whose cluster uses only label buffers L0 and L1"
	$(call simulate,fail,tests/cases/label_rotation/expect.txt,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/dru_tb.sv,dru_tb +test=reset_both)

# the return from BIST on a copy of the RTL whose color macros stay on their collars until
# ring_rst_n, which the bench's bist_return test must catch
BIST_RETURN := $(BUILD)/tests/bist_sticky_select
test-bist-return: $(BIST_RETURN)/result.txt

$(BIST_RETURN)/patch.log: $(RTL_FILES) tests/cases/bist_sticky_select/sticky_select.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -d $(@D) < tests/cases/bist_sticky_select/sticky_select.patch > $@

$(BIST_RETURN)/result.txt: $(BIST_RETURN)/patch.log $(BENCH_INPUTS) $(wildcard tests/cases/stress/*.hex) \
  tests/cases/bist_sticky_select/expect.txt
	@echo "== bench run bist_return on the RTL whose color macros stay on their collars after BIST"
	$(call simulate,fail,tests/cases/bist_sticky_select/expect.txt,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/dru_tb.sv,dru_tb +test=bist_return)

# a copy of the RTL whose lane 1 updates its accumulators in the last iteration, which the bench's
# count of accumulator writes must catch
ACCUMULATOR_WRITES := $(BUILD)/tests/accumulator_last_iteration
test-accumulator-writes: $(ACCUMULATOR_WRITES)/result.txt

$(ACCUMULATOR_WRITES)/patch.log: $(RTL_FILES) tests/cases/accumulator_last_iteration/last_iteration.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -d $(@D) < tests/cases/accumulator_last_iteration/last_iteration.patch > $@

$(ACCUMULATOR_WRITES)/result.txt: $(ACCUMULATOR_WRITES)/patch.log $(BENCH_INPUTS) $(wildcard tests/cases/single/*.hex) \
  tests/cases/accumulator_last_iteration/expect.txt
	@echo "== bench run single on the RTL whose lane 1 accumulates in the last iteration"
	$(call simulate,fail,tests/cases/accumulator_last_iteration/expect.txt,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/dru_tb.sv,dru_tb +test=single)

# a copy of the RTL whose loader takes the pending set when word 0 leaves the color port's stage,
# not the set that the port sampled when it accepted the word, which the bench's apply_waiting test must catch
SETTINGS_AT_LOADER := $(BUILD)/tests/settings_at_loader
test-apply-waiting: $(SETTINGS_AT_LOADER)/result.txt

$(SETTINGS_AT_LOADER)/patch.log: $(RTL_FILES) tests/cases/settings_at_loader/settings_at_loader.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -d $(@D) < tests/cases/settings_at_loader/settings_at_loader.patch > $@

$(SETTINGS_AT_LOADER)/result.txt: $(SETTINGS_AT_LOADER)/patch.log $(BENCH_INPUTS) $(wildcard tests/cases/apply_waiting/*.hex) \
  tests/cases/settings_at_loader/expect.txt
	@echo "== bench run apply_waiting on the RTL whose loader takes the pending set when word 0 leaves the color port"
	$(call simulate,fail,tests/cases/settings_at_loader/expect.txt,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/dru_tb.sv,dru_tb +test=apply_waiting)

# a copy of the RTL whose clk side acknowledges a request already high when it leaves reset without
# copying the shadow set, which the bench's apply_in_reset test must catch
APPLY_WITHOUT_COPY := $(BUILD)/tests/apply_without_copy
test-apply-in-reset: $(APPLY_WITHOUT_COPY)/result.txt

$(APPLY_WITHOUT_COPY)/patch.log: $(RTL_FILES) tests/cases/apply_without_copy/apply_without_copy.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -d $(@D) < tests/cases/apply_without_copy/apply_without_copy.patch > $@

$(APPLY_WITHOUT_COPY)/result.txt: $(APPLY_WITHOUT_COPY)/patch.log $(BENCH_INPUTS) $(wildcard tests/cases/apply_waiting/*.hex) \
  tests/cases/apply_without_copy/expect.txt
	@echo "== bench run apply_in_reset on the RTL whose clk side drops a request raised before it left reset"
	$(call simulate,fail,tests/cases/apply_without_copy/expect.txt,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/dru_tb.sv,dru_tb +test=apply_in_reset)

# Two copies of the RTL whose fit controller runs one background twice, which the coupling faults
# in M of the two 3-lane runs that carry them must catch. The controller that keeps its
# checkerboard flag through a run is caught by the fault that only the solid background finds, and
# the one that never raises it by the fault that only the checkerboard finds.
BIST_IDLE := $(BUILD)/tests/bist_checkerboard_idle
BIST_SOLID := $(BUILD)/tests/bist_solid_only
BIST_IDLE_RUN := +test=bist_fault +bist_stuck=u_cluster.u_acc2.u_ap +bist_stuck_raddr=4 +bist_stuck_at=1 \
  +bist_coupling=u_fit.u_m +bist_coupling_bit=171 +bist_coupling_at=0
BIST_SOLID_RUN := +test=bist_fault +bist_stuck=u_depth.u_d1 +bist_stuck_bit=100 +bist_stuck_at=0 \
  +bist_coupling=u_fit.u_m +bist_coupling_bit=40 +bist_coupling_at=1
test-bist-coupling: $(BIST_IDLE)/result.txt $(BIST_SOLID)/result.txt

$(BIST_IDLE)/patch.log: $(RTL_FILES) tests/cases/bist_checkerboard_idle/checkerboard_idle.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -d $(@D) < tests/cases/bist_checkerboard_idle/checkerboard_idle.patch > $@

$(BIST_IDLE)/result.txt: $(BIST_IDLE)/patch.log $(BENCH_INPUTS) tests/cases/bist_checkerboard_idle/expect.txt
	@echo "== bench run with a solid-background coupling fault in M on the RTL whose fit controller keeps its checkerboard flag through a run"
	$(call simulate,fail,tests/cases/bist_checkerboard_idle/expect.txt,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/dru_tb.sv,dru_tb $(BIST_IDLE_RUN))

$(BIST_SOLID)/patch.log: $(RTL_FILES) tests/cases/bist_solid_only/solid_only.patch
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl
	@cp $(RTL_FILES) $(@D)/rtl/
	patch -p1 -d $(@D) < tests/cases/bist_solid_only/solid_only.patch > $@

$(BIST_SOLID)/result.txt: $(BIST_SOLID)/patch.log $(BENCH_INPUTS) tests/cases/bist_solid_only/expect.txt
	@echo "== bench run with a checkerboard coupling fault in M on the RTL whose fit controller never raises its checkerboard flag"
	$(call simulate,fail,tests/cases/bist_solid_only/expect.txt,$(addprefix $(@D)/rtl/,$(notdir $(RTL_FILES))) tb/dru_tb.sv,dru_tb $(BIST_SOLID_RUN))

# threshold mix, utilization, spare and decoupling cells of the last layout, routed if it exists
layout-figures: $(BUILD)/figures/layout.txt
test-layout-figures: $(BUILD)/tests/slvt_heavy/result.txt $(BUILD)/tests/no_spares/result.txt

ROUTED_DEF := $(BUILD)/route/$(TOP)_final.def
FINAL_DEF = $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(PLACE)/$(TOP)_placed.def)
LAYOUT_FIGURES = SLVT_MAX_PCT=$(SLVT_MAX_PCT) $(RUN_CHECK)

$(PLACE)/$(TOP)_placed.def: $(PLACE)/8_placed.odb ;

$(BUILD)/figures/layout.txt: $(FINAL_DEF) scripts/layout_figures.tcl
	@echo "== layout figures of $<"
	@mkdir -p $(@D)
	@LAYOUT_DEF=$< REPORT=$@.new $(LAYOUT_FIGURES) pass $@.log "PASS: SLVT" $(LAYOUT) scripts/layout_figures.tcl
	@mv $@.new $@

$(BUILD)/tests/slvt_heavy/result.txt: $(FINAL_DEF) scripts/layout_figures.tcl tests/cases/slvt_heavy/to_slvt.tcl \
  tests/cases/slvt_heavy/expect.txt
	@echo "== layout figures of a layout with half of its RVT cells made SLVT"
	@mkdir -p $(@D)
	@tclsh tests/cases/slvt_heavy/to_slvt.tcl $< $(@D)/heavy.def
	@LAYOUT_DEF=$(@D)/heavy.def REPORT=$(@D)/figures.txt $(LAYOUT_FIGURES) fail $@.log \
	  tests/cases/slvt_heavy/expect.txt $(LAYOUT) scripts/layout_figures.tcl
	@cp $@.log $@

$(BUILD)/tests/no_spares/result.txt: $(FINAL_DEF) scripts/layout_figures.tcl tests/cases/no_spares/strip.tcl \
  tests/cases/no_spares/expect.txt
	@echo "== layout figures of a layout without its spare and decoupling cells"
	@mkdir -p $(@D)
	@tclsh tests/cases/no_spares/strip.tcl $< $(@D)/stripped.def
	@LAYOUT_DEF=$(@D)/stripped.def REPORT=$(@D)/figures.txt $(LAYOUT_FIGURES) fail $@.log \
	  tests/cases/no_spares/expect.txt $(LAYOUT) scripts/layout_figures.tcl
	@cp $@.log $@

# Leakage of the decoupling cells, which neither the layout tool's power report nor sign-off counts,
# from the kit's transistor netlists. DECAP_DEF=FILE reads another layout in place.
.PHONY: decap-leakage test-decap-leakage
decap-leakage: $(BUILD)/figures/decap_leakage.txt
DECAP_CASES := no_decaps decap_unmeasured
test-decap-leakage: $(DECAP_CASES:%=$(BUILD)/tests/%/result.txt) $(BUILD)/tests/decap_no_current/result.txt

DECAP_DEF := $(ROUTED_DEF)
SPICE := ngspice
DECAP_LEAKAGE = python3 scripts/decap_leakage.py --simulator $(SPICE) --netlists $(DECAP_NETLISTS) \
  --models $(KIT_DIR)/models/ngspice --osdi $(KIT_DIR)/models/osdi/bsimcmg.osdi \
  $(foreach corner,$(DECAP_CORNERS),--corner $(subst $(comma),$(space),$(corner))) \
  --cells $(DECAP_CELLS) --reference $(LEAKAGE_REFERENCE) \
  $(foreach lib,$(LEAKAGE_REFERENCE_LIBS),--reference-liberty $(subst $(comma),$(space),$(lib))) \
  --reference-factor $(LEAKAGE_REFERENCE_FACTOR) --balance $(LEAKAGE_BALANCE_PCT) \
  --block-power $(RELEASE_POWER_MW) --block-leakage $(RELEASE_LEAKAGE_MW)

# Run on every call, since DECAP_DEF may name a layout outside the build folder.
$(BUILD)/figures/decap_leakage.txt: $(DECAP_DEF) scripts/decap_leakage.py $(SETTINGS_FILES) FORCE
	@echo "== leakage of the decoupling cells in $<"
	@mkdir -p $(@D)
	@$(RUN_CHECK) pass $@.log "PASS: decoupling cell leakage" $(DECAP_LEAKAGE) --def $< \
	  --work $(BUILD)/decap_leakage --report $@.new
	@mv $@.new $@

$(DECAP_CASES:%=$(BUILD)/tests/%/result.txt): $(BUILD)/tests/%/result.txt: tests/cases/%/layout.def tests/cases/%/expect.txt scripts/decap_leakage.py $(SETTINGS_FILES)
	@echo "== leakage of the decoupling cells in the bad layout $<"
	@mkdir -p $(@D)
	@$(RUN_CHECK) fail $@.log tests/cases/$*/expect.txt $(DECAP_LEAKAGE) --def $< --work $(@D)/work --report $(@D)/report.txt
	@cp $@.log $@

# a simulator that prints nothing, in place of the real one
$(BUILD)/tests/decap_no_current/result.txt: tests/cases/decap_no_current/expect.txt tests/cases/no_decaps/layout.def \
  scripts/decap_leakage.py $(SETTINGS_FILES)
	@echo "== leakage of the decoupling cells with a simulator that gives no current"
	@mkdir -p $(@D)
	@$(RUN_CHECK) fail $@.log $< $(DECAP_LEAKAGE) --simulator true --def tests/cases/no_decaps/layout.def \
	  --work $(@D)/work --report $(@D)/report.txt
	@cp $@.log $@

# spare cell map of the last layout, committed beside the integration notes
SPARE_MAP := doc/spare_map/$(CONFIG).txt
.PHONY: spare-map
spare-map: $(BUILD)/figures/layout.txt scripts/spare_map.py
	@mkdir -p $(dir $(SPARE_MAP))
	@python3 scripts/spare_map.py --figures $< --kinds "$(SPARE_KINDS)" --tie $(SPARE_TIE) --output $(SPARE_MAP)

# picture of the routed layout, full size in build and a small copy in runs for the README
picture: runs/$(CONFIG)_routed.png

runs/$(CONFIG)_routed.png: $(ROUTE)/$(TOP)_final.def flow/picture.py
	$(call logged,picture of the routed layout,$(ROUTE)/$(TOP)_final.png.log, \
	  DEF=$< IMAGE=$(ROUTE)/$(TOP)_final.png SMALL_IMAGE=$@ klayout -zz -r flow/picture.py)

# pin order written down for the fabric, and a check that the committed file is the script's
pin-order:
	tclsh scripts/pin_order.tcl constraints/pin_order.txt

$(BUILD)/tests/pin_order.txt: scripts/pin_order.tcl constraints/pin_order.txt
	@mkdir -p $(@D)
	@echo "== pin order"
	@tclsh scripts/pin_order.tcl $@.new
	@cmp $@.new constraints/pin_order.txt || { echo "constraints/pin_order.txt differs from scripts/pin_order.tcl, run make pin-order"; exit 1; }
	@mv $@.new $@

tool-versions:
	@$(TOOL_VERSIONS); openroad -version

clean:
	rm -rf $(STAMPS) $(SYNTH) $(FLOORPLAN) $(PLACE) $(CTS) $(ROUTE) $(GDS) $(VIEWS) $(BUILD)/equivalence $(BUILD)/tests $(SIM) $(BUILD)/figures

FORCE:

# Which neighbouring cells a DRC marker of one rule needs: the GDS clipped around each site, the rule alone run on the
# clip as laid out, with the decoupling cells replaced by plain filler, and without each touching cell in turn.
# PROBE_SITES lists x0,y0,x1,y1 in um; the default sites are the GATE.S.1 markers of the release 1.2 layout of dru.
.PHONY: drc-probe test-drc-probe
PROBE_RULE ?= GATE.S.1
PROBE_SITES ?= 139.735,92.32,139.823,92.64 60.517,264.58,60.605,264.87
PROBE_GDS ?= $(GDS)/$(TOP).gds
KIT_DRC_DECK := $(PLATFORM_DIR)/drc/asap7.lydrc
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
DRC_PROBE = $(KLAYOUT_PYTHON) scripts/drc_probe.py --gds $(PROBE_GDS) --deck $(KIT_DRC_DECK) --rule $(PROBE_RULE)
drc-probe: $(PROBE_GDS) scripts/drc_probe.py
	@mkdir -p $(BUILD)/checks
	@$(RUN_CHECK) pass $(BUILD)/checks/drc_probe.txt "PASS: every site" $(DRC_PROBE) $(foreach site,$(PROBE_SITES),--site $(site))

# bad input: a site with no marker, which the probe must refuse
test-drc-probe: $(PROBE_GDS) scripts/drc_probe.py tests/cases/drc_probe_no_marker/expect.txt
	@mkdir -p $(BUILD)/tests/drc_probe_no_marker
	@$(RUN_CHECK) fail $(BUILD)/tests/drc_probe_no_marker/result.txt tests/cases/drc_probe_no_marker/expect.txt \
	  $(DRC_PROBE) --site 20,20,20.05,20.05

# clock buffers and clock power that the spare flops cost, and what hanging them on shared leaves would change
include flow/spare_clock.mk
