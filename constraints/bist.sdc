# DRU memory BIST mode

# clocks
create_clock -name clk -period 841.7 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# mode pins
# Scan is off in this mode and test_mode is static, so both hold their inactive value.
set_case_analysis 0 [get_ports test_mode]
# scan_en stays low outside scan shift.
set_case_analysis 0 [get_ports scan_en]
# bist_mode is static for the whole BIST run, so the collar select is held and only the BIST inputs of each macro are timed.
set_case_analysis 1 [get_ports bist_mode]

source constraints/common.sdc
source constraints/crossings.sdc

# scan ports outside shift
# scan_en is low in this mode, so the first flop of each chain never captures scan_in and its 4 ns shift budget does not apply.
set_false_path -setup -from [get_ports {scan_in[*]}]
# The tester reads scan_out only in shift, so its 4 ns budget does not apply at the functional clock.
set_false_path -setup -to [get_ports {scan_out[*]}]
