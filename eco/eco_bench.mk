# Patched bench on the ECO netlists

.PHONY: eco-bench test-eco-bench

# The third run of the design file is the only one that holds the register tour.
ECO_BENCH_RUN := +test=cfgapply,edges,single,bist_return
ECO_BENCH := $(BUILD)/sim/eco_bench
ECO_BENCH_BASE := $(BUILD)/tests/eco_bench_base_netlist
ECO_BENCH_EXPECT := tests/cases/eco_bench_base_netlist/expect_$(LANES)_lanes.txt

eco-bench: $(ECO_BENCH)/result.txt
test-eco-bench: $(ECO_BENCH_BASE)/result.txt

# RVT copies of the final netlists
$(ECO_BENCH)/$(TOP).v: $(VIEWS)/$(TOP).v
	$(rvt_copy)

$(ECO_BENCH_BASE)/$(TOP).v: $(BASE_BUILD)/views/$(TOP).v
	$(rvt_copy)

# Take the package, the bench and the cases from the patched copy, so that the bench reads what the patch gives it.
ECO_BENCH_INPUTS = $(ECO_SOURCE)/patch.log $(CELL_MODELS) $(MACRO_MODELS)
ECO_BENCH_FILES = $(ECO_SOURCE)/rtl/$(notdir $(PACKAGE)) $(@D)/$(TOP).v $(ECO_SOURCE)/tb/dru_tb.sv
ECO_BENCH_TOP = dru_tb $(ECO_BENCH_RUN) +cases=$(ECO_SOURCE)/tests/cases

$(ECO_BENCH)/result.txt: $(ECO_BENCH)/$(TOP).v $(ECO_BENCH_INPUTS)
	@echo "== patched bench run $(ECO_BENCH_RUN) on the final netlist"
	$(call simulate,pass,BENCH PASS,$(ECO_BENCH_FILES),$(ECO_BENCH_TOP))

# The base netlist reads 0 at REVISION, and must fail on those two reads alone.
$(ECO_BENCH_BASE)/result.txt: $(ECO_BENCH_BASE)/$(TOP).v $(ECO_BENCH_INPUTS) $(ECO_BENCH_EXPECT)
	@echo "== patched bench run $(ECO_BENCH_RUN) on the final netlist of the base configuration"
	$(call simulate,fail,$(ECO_BENCH_EXPECT),$(ECO_BENCH_FILES),$(ECO_BENCH_TOP))
