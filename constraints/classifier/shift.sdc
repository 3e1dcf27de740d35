# clocks
# The tester drives both clock ports at the shift rate; only the chains, each in one domain, carry data.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the rule memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]

# mode
# Nothing is held by case analysis. scan_en is timed as an input, like every other port, at the scan flops' enable
# pins and at the clock gates' test enables, where its arrival and hold decide the change between shift and capture.
# With scan_en free the clock gates pass the clock in timing, so the functional paths are timed at the shift period too.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port against both clocks
# A scan port belongs to a chain of either domain, so each port is timed against both clocks.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set inputs {}
foreach port [all_inputs] {
  if {[get_name $port] ni {clk ring_clk}} { lappend inputs $port }
}
set_input_delay {*}$core -max 3000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_input_delay {*}$ring -max 3000 $inputs -add_delay
set_input_delay {*}$ring -min 0 $inputs -add_delay
set_output_delay {*}$core -max 3000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
set_output_delay {*}$ring -max 3000 [all_outputs] -add_delay
set_output_delay {*}$ring -min 0 [all_outputs] -add_delay

# ring and core crossings
# Each chain stays in its own domain, and in shift every flop takes its scan input, so the functional paths
# between the domains carry nothing here and get no hold check. Their setup check at the shift period stays,
# and so do both checks of every port, which is timed against each clock.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
