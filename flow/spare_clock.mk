# Clock cost of the spare flops

.PHONY: spare-clock-cost test-spare-clock-cost

SPARE_CLOCK_COST := $(BUILD)/figures/spare_clock_cost.txt
SPARE_CLOCK_DB ?= $(ROUTE)/$(TOP)_final.odb
SPARE_CLOCK_SPEF ?= $(ROUTE)/$(TOP)_final.spef

# Power is read at the typical corner in func mode, as the block's power figures are, and slew at the slow corner,
# where the tree's limit applies. The typical libraries are read first, so that pin loads are the typical ones.
# A spare flop moved onto a shared leaf is priced with the mean wire of M2 and M3.
SPARE_CLOCK_SETUP = CORNERS="typical slow" MODE_SDCS=constraints/func.sdc TYPICAL_LIBS="$(subst _SS_,_TT_,$(SLOW_LIBS))" \
  CLOCK_SLEW_LIMIT=$(CTS_MAX_SLEW) ESTIMATE_LAYERS="M2 M3"

# The layout is read as it stands and is no prerequisite, so that a changed flow script never has make rebuild it first.
spare-clock-cost: scripts/spare_clock_cost.tcl $(LAYOUT_SCRIPTS)
	@echo "== clock cost of the spare flops in $(SPARE_CLOCK_DB)"
	@mkdir -p $(dir $(SPARE_CLOCK_COST))
	@INPUT_DB=$(SPARE_CLOCK_DB) SPEF_FILE=$(SPARE_CLOCK_SPEF) OUTPUT_REPORT=$(SPARE_CLOCK_COST).new $(SPARE_CLOCK_SETUP) \
	  $(RUN_CHECK) pass $(SPARE_CLOCK_COST).log "PASS: spare clock cost" $(LAYOUT) scripts/spare_clock_cost.tcl
	@mv $(SPARE_CLOCK_COST).new $(SPARE_CLOCK_COST)

# bad input: parasitics without the tree builder's nets, whose wire the estimate would take as none
UNEXTRACTED := $(BUILD)/tests/spare_clock_unextracted
test-spare-clock-cost: scripts/spare_clock_cost.tcl tests/cases/spare_clock_unextracted/strip_clock_nets.py \
  tests/cases/spare_clock_unextracted/expect.txt
	@echo "== clock cost of the spare flops with the clock tree's nets left out of the parasitics"
	@mkdir -p $(UNEXTRACTED)
	@python3 tests/cases/spare_clock_unextracted/strip_clock_nets.py $(SPARE_CLOCK_SPEF) $(UNEXTRACTED)/stripped.spef clknet_
	@INPUT_DB=$(SPARE_CLOCK_DB) SPEF_FILE=$(UNEXTRACTED)/stripped.spef OUTPUT_REPORT=$(UNEXTRACTED)/report.txt $(SPARE_CLOCK_SETUP) \
	  $(RUN_CHECK) fail $(UNEXTRACTED)/result.txt tests/cases/spare_clock_unextracted/expect.txt \
	  $(LAYOUT) scripts/spare_clock_cost.tcl
	@rm -f $(UNEXTRACTED)/stripped.spef
