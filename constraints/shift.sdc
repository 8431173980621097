# DRU scan shift mode

# clocks
# The tester drives clk and ring_clk from one 100 MHz source, so the two are timed together here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# mode pins
# test_mode selects the raw resets and opens the clock gates for the whole test.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high for the shift.
set_case_analysis 1 [get_ports scan_en]
# BIST is off while the chains shift.
set_case_analysis 0 [get_ports bist_mode]

source constraints/common.sdc

