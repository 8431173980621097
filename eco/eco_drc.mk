# DRC of the ECO's wiring on clips

# Sign-off runs the kit's DRC deck on a sample of the die's 10 um windows only, which may miss the few wires of an ECO.
# clip-drc runs the whole deck, the rules that sign-off leaves unjudged included, on every window that a touched net
# crosses, once in the base layout and once in the ECO layout, and fails on any marker that the base does not have.
.PHONY: clip-drc test-clip-drc

CLIP_DRC_NETS ?= $(ROUTE)/eco_nets.txt
CLIP_DRC_BASE_GDS := $(if $(BASE_BUILD),$(BASE_BUILD)/gds/$(TOP).gds)
CLIP_DRC_JOBS ?= 4
CLIP_DRC = $(KLAYOUT_PYTHON) scripts/clip_drc.py --deck $(KIT_DRC_DECK) --def $(ROUTE)/$(TOP)_final.def \
  $(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),--lef $(lef)) --jobs $(CLIP_DRC_JOBS)

clip-drc: $(GDS)/$(TOP).gds $(ROUTE)/$(TOP)_final.def $(CLIP_DRC_NETS) $(CLIP_DRC_BASE_GDS) scripts/clip_drc.py
	@echo "== clip DRC of the ECO's touched nets against the base layout $(CLIP_DRC_BASE_GDS)"
	@test -n "$(BASE_BUILD)" || { echo "FAIL: BASE_BUILD is not set, so there is no base layout to compare with"; exit 1; }
	@mkdir -p $(BUILD)/checks
	@$(RUN_CHECK) pass $(BUILD)/checks/clip_drc.log "PASS: clip DRC" $(CLIP_DRC) --nets $(CLIP_DRC_NETS) --base-def $(BASE_DEF) \
	  --base-gds $(CLIP_DRC_BASE_GDS) --eco-gds $(GDS)/$(TOP).gds --work $(BUILD)/checks/clip_drc_work \
	  --report $(BUILD)/checks/clip_drc.txt

# Bad input: the ECO layout with one M4 wire of a touched net moved 12 nm towards another net's wire. It is checked
# against the ECO layout itself, so that nothing but the moved wire can give a new marker, and on the windows of the
# moved wire's net alone, to keep the test short.
CLIP_DRC_MOVED := $(BUILD)/tests/clip_drc_moved_wire
test-clip-drc: $(GDS)/$(TOP).gds $(ROUTE)/$(TOP)_final.def $(CLIP_DRC_NETS) scripts/clip_drc.py \
  tests/cases/clip_drc_moved_wire/move_wire.py tests/cases/clip_drc_moved_wire/expect.txt
	@echo "== clip DRC of an ECO layout with one wire moved"
	@rm -rf $(CLIP_DRC_MOVED) && mkdir -p $(CLIP_DRC_MOVED)
	@$(KLAYOUT_PYTHON) tests/cases/clip_drc_moved_wire/move_wire.py --gds $(GDS)/$(TOP).gds --nets $(CLIP_DRC_NETS) \
	  --output $(CLIP_DRC_MOVED)/$(TOP).gds --moved-net $(CLIP_DRC_MOVED)/nets.txt
	@$(RUN_CHECK) fail $(CLIP_DRC_MOVED)/result.txt tests/cases/clip_drc_moved_wire/expect.txt $(CLIP_DRC) \
	  --nets $(CLIP_DRC_MOVED)/nets.txt --base-gds $(GDS)/$(TOP).gds --eco-gds $(CLIP_DRC_MOVED)/$(TOP).gds \
	  --work $(CLIP_DRC_MOVED)/work --report $(CLIP_DRC_MOVED)/report.txt
	@rm $(CLIP_DRC_MOVED)/$(TOP).gds
