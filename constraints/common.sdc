# DRU constraints shared by all modes

# clock margins
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry twice the cell derate.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# port electrical environment
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# fabric streams on clk
set clk_outside [at_mean_arrival clk]
set stream_inputs [get_ports {color_valid color_data[*] depth_valid depth_data[*] out_ready}]
set stream_outputs [get_ports {color_ready depth_ready out_valid out_data[*]}]
set_input_delay {*}$clk_outside -max 340 $stream_inputs
set_input_delay {*}$clk_outside -min 0 $stream_inputs
set_output_delay {*}$clk_outside -max 380 $stream_outputs
set_output_delay {*}$clk_outside -min 0 $stream_outputs

# register ring and BIST result on ring_clk
set ring_outside [at_mean_arrival ring_clk]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] bist_done bist_fail}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
# The ring registers head chain 8, so scan_in[8] is timed on ring_clk and every other scan port on clk.
set scan_inputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain != 8} {
    lappend scan_inputs "scan_in\[$chain\]"
  }
}
set scan_inputs [get_ports $scan_inputs]
set ring_scan_input [get_ports {scan_in[8]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$clk_outside -max 4000 $scan_inputs
set_input_delay {*}$clk_outside -min 0 $scan_inputs
set_input_delay {*}$ring_outside -max 4000 $ring_scan_input
set_input_delay {*}$ring_outside -min 0 $ring_scan_input
set_output_delay {*}$clk_outside -max 4000 $scan_outputs
set_output_delay {*}$clk_outside -min 0 $scan_outputs

# asynchronous inputs
set_input_delay 0 -clock clk [get_ports {rst_n bist_start}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n asserts every clk register through the synchronizer's clear, and its release is timed from the second stage, so the assertion is only bounded to one clk period.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports rst_n] -ignore_clock_latency
# A reset assertion has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n asserts the ring registers in the same way, bounded to one ring_clk period.
set_max_delay [get_property [get_clocks ring_clk] period] -from [get_ports ring_rst_n] -ignore_clock_latency
# The ring reset assertion has no hold requirement either.
set_false_path -hold -from [get_ports ring_rst_n]
# bist_start enters a two-flop synchronizer, so it is bounded to one clk period to leave the first stage its full settling cycle.
set_max_delay [get_property [get_clocks clk] period] -from [get_ports bist_start] -ignore_clock_latency
# The synchronizer takes bist_start at any time, so it has no hold requirement.
set_false_path -hold -from [get_ports bist_start]
