# clocks
# a speed grade sets its own core period before this file
if {![info exists ::core_period]} {
  set ::core_period 943
}
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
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
# The flow leaves scan_en and the BIST selects free (flow.sdc), so that it buffers and repairs the shift and
# BIST paths at the core period as well.
if {![info exists ::sdc_flow]} {
  # scan shift is off in functional use
  set_case_analysis 0 [get_ports scan_en]
  # The rule memories' BIST muxes are timed on the functional side here and on the BIST side in the bist mode.
  # The select registers drive QN, so 1 holds the select at 0.
  set bist_select [get_pins -of_objects [get_cells u_rule.bist_select*] -filter "direction == output"]
  set_case_analysis 1 $bist_select
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# key in
set key_in [get_ports {key_in_valid key_in_data[*]}]
set_input_delay {*}$core -max 380 $key_in
set_input_delay {*}$core -min 0 $key_in

# action out
set act_out [get_ports act_out_*]
set_output_delay {*}$core -max 425 $act_out
set_output_delay {*}$core -min 0 $act_out

# payload bus
set_input_delay {*}$core -max 470 [get_ports pay_in_data[*]]
set_input_delay {*}$core -min 0 [get_ports pay_in_data[*]]
set_output_delay {*}$core -max 470 [get_ports pay_out_data[*]]
set_output_delay {*}$core -min 0 [get_ports pay_out_data[*]]

# register ring
set ring_in [get_ports {ring_in_valid ring_in_data[*]}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# scan ports
# The chains stand still outside shift, so the scan ports get a bound of one core period here and no hold check.
# The shift mode holds them to their budget.
set_max_delay $::core_period -from [get_ports scan_in[*]]
set_max_delay $::core_period -to [get_ports scan_out[*]]
set_false_path -hold -to [get_ports scan_out[*]]
# the flow repairs hold from the scan inputs and the resets as shift mode times it (flow.sdc)
if {![info exists ::sdc_flow]} {
  set_false_path -hold -from [get_ports scan_in[*]]
}

# asynchronous resets
# Each reset enters its own two-flop synchronizer, so it needs no hold check; the bound of one core period
# keeps its arrival at the synchronizer short.
set_max_delay $::core_period -from [get_ports {rst_n ring_rst_n}]
if {![info exists ::sdc_flow]} {
  set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
}

# ring and core crossings
# The command, its staging data and the snapshot cross by a four-phase request and acknowledge, held stable
# for at least two cycles of the receiving clock, so only a bound of one core period applies and no hold check.
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay $::core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
