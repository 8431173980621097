# DRU clock crossings between clk and ring_clk

# The ring clock is asynchronous to clk. Every crossing enters a two-flop synchronizer or is data held stable behind one, so each direction is bounded to one clk period.
set_max_delay [get_property [get_clocks clk] period] -from [get_clocks clk] -to [get_clocks ring_clk] -ignore_clock_latency
# Same bound from the ring to the datapath.
set_max_delay [get_property [get_clocks clk] period] -from [get_clocks ring_clk] -to [get_clocks clk] -ignore_clock_latency
# Asynchronous crossings have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
