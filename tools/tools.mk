# Tool commands of the DRU flow

# macros of the configuration's design file, as the synthesis reference and the simulator take them
DEFINE_FLAGS = $(foreach define,$(DEFINES),-D $(define))

# synthesis, with the gate-level stages kept for equivalence
SYNTHESIZE = gatesyn tools/synth.tcl
SYNTH_REFERENCE = gatesyn ref --top $(TOP) $(DEFINE_FLAGS) $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib))

# layout, one stage script a run
LAYOUT = laypnr -exit

# equivalence against the RTL, run inside the real folder with its inputs one level down
EQUIVALENCE = eqcheck --config

# Write the equivalence job. Registers are free from a common reset, and with both clocks listed, glitches and crossings stay with the crossing checks.
define equivalence_job
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/$(2)', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)')))]" \
	  "mode: replace" \
	  "reset: {rst_n: 0, ring_rst_n: 0}" \
	  "reset_cycles: 4" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk', 'ring_clk']" \
	  "control_rule: off" \
	  "$(1)" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: $(EQUIVALENCE_WALL)" \
	  "threads: $(THREADS)" \
	  "report_json: report.json" \
	  "log_file: log.txt" > $@
endef

# simulation in four states from an unknown start, with the cells' timing paths and checks off
SIMULATE = poppy sim --threads $(THREADS) -timescale 1ns/1ps -nospecify $(DEFINE_FLAGS)

# tool versions for the run records
TOOL_VERSIONS = { gatesyn --version | head -n 1; laypnr -version | head -n 1; eqcheck --version; poppy --version; }

# The limits of the clock tree, which the layout tool takes as options of its tree builder
CTS_LIMITS = -max_slew $(CTS_MAX_SLEW) -max_skew $(CTS_MAX_SKEW)

# Routed repair takes only the failing ends, a few cells at a time. By default it also pads every end near the hold margin, which took 2,238 buffers on the first routed layout against 11.
ECO_SETUP_OPTIONS := -few_cells
ECO_HOLD_OPTIONS := -hold_missed_only

export CTS_LIMITS ECO_SETUP_OPTIONS ECO_HOLD_OPTIONS
