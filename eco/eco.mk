# Metal-only ECO on a released layout: the patched copy, the edit of the base database and its routing

ECO_DESIGN_FILE := $(ECO_SOURCE)/design.json

.PHONY: eco-source base-database

eco-source: $(ECO_SOURCE)/patch.log $(ECO_DESIGN_FILE)

$(ECO_SOURCE)/patch.log: $(ECO_COPIED) $(ECO_PATCH) $(wildcard tests/cases/*/*)
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp --parents $(ECO_COPIED) $(ECO_SOURCE)/
	@cp -r --parents tests/cases $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) < $(ECO_PATCH) > $@

$(RTL_FILES) $(addprefix $(ECO_SOURCE)/,$(wildcard tb/*.sv)): $(ECO_SOURCE)/patch.log ;

# the design file of the patched copy, for sign-off
$(ECO_DESIGN_FILE): $(DESIGN_FILE) $(ECO_SOURCE)/patch.log scripts/eco_design.py
	python3 scripts/eco_design.py --design $(DESIGN_FILE) --source $(ECO_SOURCE) --output $@

# The base layout is made in the base configuration's own build folder, never here, and must be the released one.
# Only the files that the ECO reads are asked for, so the base's reports (its clock report takes 15 GB) are not made.
BASE_DATABASE := $(BUILD)/eco/base.txt
BASE_DEF := $(BASE_BUILD)/route/$(TOP)_final.def
BASE_ODB := $(BASE_BUILD)/route/$(TOP)_final.odb
BASE_SYNTH := $(BASE_BUILD)/synth/$(TOP).v
BASE_NETLIST := $(BASE_BUILD)/views/$(TOP).v
base-database: $(BASE_DATABASE)

$(BASE_DATABASE): FORCE
	@mkdir -p $(@D)
	@echo "== base layout of $(BASE_CONFIG) in $(BASE_BUILD)"
	@$(MAKE) --no-print-directory CONFIG=$(BASE_CONFIG) $(BASE_ODB) $(BASE_DEF) $(BASE_SYNTH) $(BASE_NETLIST) \
	  $(BASE_BUILD)/place/scan_chains.txt > $(@D)/base.log 2>&1 || { tail -n 30 $(@D)/base.log; exit 1; }
	@echo "$(BASE_DEF_SHA256)  $(BASE_DEF)" > $@.check
	@sha256sum -c $@.check || { echo "the base layout $(BASE_DEF) is not the one of the release record"; exit 1; }
	@if cmp -s $@.check $@; then rm $@.check; else mv $@.check $@; fi

$(BASE_DEF) $(BASE_ODB) $(BASE_SYNTH) $(BASE_NETLIST): $(BASE_DATABASE) ;

# Plan the change from the base and patched synthesized netlists, edit the base database with spare cells, route
# the touched nets around the fixed wiring, and put their wires into the patched layout.
ECO := $(BUILD)/eco
ECO_SETTINGS = $(ECO_ADDRESS) $(ECO_ADDRESS_FLOP) $(ECO_ADDRESS_BITS) $(ECO_SPARE_PREFIX) $(ECO_NET_PREFIX) $(SIGNAL_LAYERS)
ECO_PLAN = python3 scripts/eco_plan.py --liberty $(SLOW_LIBS) $(MACRO_LIBS) --address-flop '$(ECO_ADDRESS_FLOP)' \
  --address-inverted --address-bits $(ECO_ADDRESS_BITS) --address $(ECO_ADDRESS)
export ECO_SPARE_PREFIX ECO_NET_PREFIX

$(STAMPS)/metal_eco: $(BASE_DATABASE) $(BASE_SYNTH) $(BASE_NETLIST) $(SYNTH)/$(TOP).v scripts/eco_plan.py scripts/netlist_logic.py \
  flow/metal_eco.tcl flow/eco_route.tcl flow/eco_final.tcl scripts/splice_def.py $(LAYOUT_SCRIPTS) FORCE
	$(call stamp,$(ECO_SETTINGS) $(LAYOUT_COMMON))

$(ECO)/plan.txt: $(STAMPS)/metal_eco
	$(call logged,ECO plan from the synthesized netlists,$(ECO)/plan.log, \
	  $(ECO_PLAN) --base-synth $(BASE_SYNTH) --patched-synth $(SYNTH)/$(TOP).v --base-final $(BASE_NETLIST) --output $@)

$(ECO)/patched.def $(ECO)/nets.txt $(ECO)/spares.txt &: $(ECO)/plan.txt
	$(call logged,ECO edit of the base layout with spare cells,$(ECO)/edit.log, \
	  INPUT_DB=$(BASE_ODB) ECO_PLAN=$< ECO_NETS=$(ECO)/nets.txt ECO_SPARES=$(ECO)/spares.txt \
	  OUTPUT_DEF=$(ECO)/patched.def $(LAYOUT) flow/metal_eco.tcl)

$(ECO)/routed.def: $(ECO)/patched.def $(ECO)/nets.txt
	$(call logged,ECO route of the touched nets,$(ECO)/route.log, \
	  INPUT_DEF=$(ECO)/patched.def ECO_NETS=$(ECO)/nets.txt REPORT_DIR=$(ECO) OUTPUT_DEF=$(ECO)/scratch.def \
	  THREADS=$(ROUTE_THREADS) $(LAYOUT) flow/eco_route.tcl)
	$(call logged,ECO wires into the patched layout,$(ECO)/splice.log, \
	  python3 scripts/splice_def.py --patched $(ECO)/patched.def --routed $(ECO)/scratch.def --nets $(ECO)/nets.txt --output $@)

$(ROUTE)/$(TOP)_final.odb $(ROUTE)/$(TOP)_final.def &: $(ECO)/routed.def $(ECO)/spares.txt
	@mkdir -p $(ROUTE)
	$(call logged,ECO layout,$(ECO)/final.log, \
	  INPUT_DEF=$< ECO_SPARES=$(ECO)/spares.txt OUTPUT_DB=$(ROUTE)/$(TOP)_final.odb OUTPUT_DEF=$(ROUTE)/$(TOP)_final.def \
	  $(LAYOUT) flow/eco_final.tcl)

eco: $(ROUTE)/$(TOP)_final.odb $(ROUTE)/final.txt $(ROUTE)/clock.txt

# The scan chains are the base layout's, since no flop is added or rechained.
$(PLACE)/scan_chains.txt: $(BASE_DATABASE)
	@mkdir -p $(@D)
	cp $(BASE_BUILD)/place/scan_chains.txt $@
signoff: $(ECO_DESIGN_FILE)

# The ECO's final netlist against the base's, with the REVISION read held off (the read term's input of each OR
# gate tied low), which shows that nothing else changed; and the same without holding it off, which must fail.
HELD := $(BUILD)/equivalence/held
HELD_BAD := $(BUILD)/equivalence/held_not_tied
.PHONY: equivalence-held test-equivalence-held
equivalence-held: $(HELD)/report.json
test-equivalence-held: $(HELD_BAD)/result.txt

$(HELD)/job.yaml: $(BASE_ODB) $(ROUTE)/$(TOP)_final.odb $(ECO)/spares.txt flow/netlist.tcl scripts/hold_eco_term.py tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call logged,base netlist without scan outputs,$(@D)/base_netlist.log, \
	  INPUT_DB=$(BASE_ODB) OUTPUT_NETLIST=$(@D)/base.v FUNCTIONAL_NETLIST=$(@D)/base_functional.v $(LAYOUT) flow/netlist.tcl)
	$(call logged,equivalence reference of the base netlist,$(@D)/in/ref.log, \
	  $(SYNTH_REFERENCE) --remove-port scan_out -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(@D)/base_functional.v)
	$(call logged,ECO netlist without scan outputs,$(@D)/eco_netlist.log, \
	  INPUT_DB=$(ROUTE)/$(TOP)_final.odb OUTPUT_NETLIST=$(@D)/eco.v FUNCTIONAL_NETLIST=$(@D)/eco_functional.v $(LAYOUT) flow/netlist.tcl)
	@python3 scripts/hold_eco_term.py --netlist $(@D)/eco_functional.v --spares $(ECO)/spares.txt --output $(@D)/in/$(TOP)_functional.v
	@rm -f $(@D)/base.v $(@D)/eco.v
	@cp -r $(BASE_BUILD)/synth/stages $(@D)/in/stages
	@$(call equivalence_job,constants: {$(SCAN_ENABLE): 0},$(TOP)_functional.v)

$(HELD_BAD)/result.txt: $(HELD)/job.yaml tests/cases/equivalence_held_not_tied/expect.txt
	@echo "== equivalence of the ECO netlist against the base's with the REVISION read left on"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(HELD)/in $(HELD)/job.yaml $(@D)/
	@cp $(HELD)/eco_functional.v $(@D)/in/$(TOP)_functional.v
	@$(RUN_CHECK) fail $@.log tests/cases/equivalence_held_not_tied/expect.txt \
	  bash -c 'cd "$$(realpath $(@D))" && $(EQUIVALENCE) job.yaml'
	@cp $@.log $@

# Timing of every mode and corner against the base layout's, from a sign-off timing run on the base layout and the
# ECO's whole sign-off run: no side may lose more than half a picosecond, and hold at FF keeps the 8 ps that the
# block leaves for flat timing in the chip.
BASE_SLACK := $(ECO)/base_slack
ECO_SIGNOFF_REPORT := build/signoff/$(CONFIG)/report.json
ECO_TIMING = python3 scripts/eco_timing.py --modes $(MODES) --corners SS TT FF --tolerance 0.5 --hold-floor 8 --fast-corner FF
.PHONY: eco-timing test-eco-timing
eco-timing: $(BUILD)/checks/eco_timing.txt
test-eco-timing: $(BUILD)/tests/eco_timing_hold_loss/result.txt

$(BASE_SLACK)/report.json: $(BASE_DATABASE)
	@echo "== sign-off timing of the base layout"
	signoff run $(BASE_SIGNOFF_CONFIG) --only slack -j 2 --out $(BASE_SLACK) > $(ECO)/base_slack.log 2>&1 || { tail -n 20 $(ECO)/base_slack.log; exit 1; }

$(BUILD)/checks/eco_timing.txt: $(BASE_SLACK)/report.json $(ECO_SIGNOFF_REPORT) scripts/eco_timing.py FORCE
	@echo "== ECO timing against the base layout's"
	@$(RUN_CHECK) pass $@.log "PASS: ECO timing" $(ECO_TIMING) --base $(BASE_SLACK)/report.json --eco $(ECO_SIGNOFF_REPORT)
	@cp $@.log $@

# bad input: the ECO report with the hold of one mode at FF 1 ps under the base's
$(BUILD)/tests/eco_timing_hold_loss/result.txt: $(BASE_SLACK)/report.json $(ECO_SIGNOFF_REPORT) scripts/eco_timing.py \
  tests/cases/eco_timing_hold_loss/lose_hold.py tests/cases/eco_timing_hold_loss/expect.txt FORCE
	@echo "== ECO timing check of a report whose func hold at FF is 1 ps under the base's"
	@mkdir -p $(@D)
	@python3 tests/cases/eco_timing_hold_loss/lose_hold.py $(BASE_SLACK)/report.json $(ECO_SIGNOFF_REPORT) $(@D)/report.json
	@$(RUN_CHECK) fail $@.log tests/cases/eco_timing_hold_loss/expect.txt $(ECO_TIMING) --base $(BASE_SLACK)/report.json --eco $(@D)/report.json
	@cp $@.log $@

# The base layout's GDS, which the clip DRC compares with, is made in the base's build folder too.
BASE_GDS := $(BASE_BUILD)/gds/$(TOP).gds
CLIP_DRC_NETS := $(ECO)/nets.txt

$(BASE_GDS): $(BASE_DATABASE)
	@echo "== GDS of the base layout in $(BASE_BUILD)"
	@$(MAKE) --no-print-directory CONFIG=$(BASE_CONFIG) gds > $(ECO)/base_gds.log 2>&1 || { tail -n 20 $(ECO)/base_gds.log; exit 1; }

# The base's netlist before scan with the ECO's decode and OR terms, which the scan capture test and the capture
# equivalence take as their reference, and its proof against the patched RTL.
$(ECO)/prescan_plan.txt: $(STAMPS)/metal_eco
	$(call logged,ECO plan on the base netlist before scan,$(ECO)/prescan_plan.log, \
	  $(ECO_PLAN) --base-synth $(BASE_SYNTH) --patched-synth $(SYNTH)/$(TOP).v --base-final $(BASE_SYNTH) --output $@)

$(ECO)/prescan.v: $(ECO)/prescan_plan.txt $(BASE_SYNTH) scripts/eco_netlist.py
	$(call logged,ECO change of the base netlist before scan,$(ECO)/prescan.log, \
	  python3 scripts/eco_netlist.py --netlist $(BASE_SYNTH) --plan $< --prefix $(ECO_NET_PREFIX) --output $@)

.PHONY: equivalence-prescan
equivalence-prescan: $(BUILD)/equivalence/prescan/report.json

$(BUILD)/equivalence/prescan/job.yaml: $(ECO)/prescan.v $(SYNTH)/$(TOP).v tools/tools.mk
	@rm -rf $(@D) && mkdir -p $(@D)/in
	$(call logged,equivalence reference of the patched RTL,$(@D)/in/ref.log, \
	  $(SYNTH_REFERENCE) -o $(@D)/in/ref.v --findings $(@D)/in/findings.txt $(SYNTH_RTL))
	@cp $(ECO)/prescan.v $(@D)/in/$(TOP).v
	@cp -r $(CAPTURE_STAGES) $(@D)/in/stages
	@$(call equivalence_job,,$(TOP).v)

# bad input: the netlist before scan with the decode of address 0x09 in place of 0x0A, which the proof must refuse.
# It ended without an answer after its wall budget, not with a counterexample, so a refusal of any kind is taken.
PRESCAN_BAD := $(BUILD)/equivalence/prescan_wrong_address
.PHONY: test-equivalence-prescan
test-equivalence-prescan: $(PRESCAN_BAD)/result.txt

$(PRESCAN_BAD)/result.txt: $(BUILD)/equivalence/prescan/job.yaml $(ECO)/prescan_plan.txt scripts/eco_netlist.py \
  tests/cases/equivalence_prescan_wrong_address/expect.txt
	@echo "== equivalence of a netlist before scan that decodes address 0x09"
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp -r $(BUILD)/equivalence/prescan/in $(BUILD)/equivalence/prescan/job.yaml $(@D)/
	@sed 's/^address 0x0a /address 0x09 /' $(ECO)/prescan_plan.txt > $(@D)/plan.txt
	@python3 scripts/eco_netlist.py --netlist $(BASE_SYNTH) --plan $(@D)/plan.txt --prefix $(ECO_NET_PREFIX) \
	  --output $(@D)/in/$(TOP).v > $(@D)/netlist.log
	@$(RUN_CHECK) fail $@.log tests/cases/equivalence_prescan_wrong_address/expect.txt \
	  bash -c 'cd "$$(realpath $(@D))" && $(EQUIVALENCE) job.yaml || { status=$$?; echo "equivalence refused the netlist, status $$status"; exit $$status; }'
	@cp $@.log $@
