# DRU scan capture mode

# clocks
# The tester pulses clk and ring_clk from one 100 MHz source between shifts, so the two are timed together here as in shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# mode pins
# test_mode selects the raw resets and opens the clock gates for the whole test.
set_case_analysis 1 [get_ports test_mode]
# scan_en is low for the capture pulse, so every flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# BIST is off during scan test.
set_case_analysis 0 [get_ports bist_mode]

source constraints/common.sdc

# scan ports in capture
# scan_en is low, so the first flop of each chain never captures scan_in and its 4 ns shift budget does not apply.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The tester reads scan_out only while shifting, so its 4 ns budget does not apply to the capture pulse.
set_false_path -setup -to [get_ports {scan_out[*]}]
