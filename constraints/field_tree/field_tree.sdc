# units: ps and fF
# sdc_mode is func, shift or bist at sign-off; the flow leaves it unset, so scan_en and the bist select stay free
# and the flow closes both the capture and the shift paths at the core period
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

# core clock
# a speed grade sets its own core period before this file
if {![info exists ::core_period]} {
  set ::core_period 943
}
if {$::sdc_mode eq "shift"} {
  set period 10000
} else {
  set period $::core_period
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the fakeram views exist at the typical corner only, so they carry twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test modes
# bist_active selects the BIST engines' ports at every macro; the case value goes on the register's output pin,
# inverted where the flop drives its complement (QN)
set bist_select_register [get_cells bist_active*]
if {[llength $bist_select_register] != 1} {
  error "bist_active: [llength $bist_select_register] registers match"
}
set bist_select_pin [get_pins -of_objects $bist_select_register -filter "direction == output"]
set bist_select_inverted [string match *QN [get_name $bist_select_pin]]
switch $::sdc_mode {
  func {
    # functional capture: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # functional capture: memory BIST idle
    set_case_analysis [expr {$bist_select_inverted ? 1 : 0}] $bist_select_pin
  }
  shift {
    # scan shift: nothing held, so scan_en is timed as an input at the scan flops' enable pins and at the clock
    # gates' test enables, where its arrival and hold decide the change between shift and capture
  }
  bist {
    # at-speed memory BIST: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # at-speed memory BIST: the engines drive the macros
    set_case_analysis [expr {$bist_select_inverted ? 0 : 1}] $bist_select_pin
  }
}

# port drivers and loads
# the timing views leave the driver out, because the top times its own cells into the partition's pins and a
# driver here would be counted into every arc of the model
if {![info exists ::sdc_port_drivers] || $::sdc_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# port budgets
# every port is registered inside and the top keeps 60% of the period on its side of each port:
# 0.6 x 943 = 565.8 ps at speed (499.8 ps at the speed grade's 833 ps) and 0.6 x 10000 = 6000 ps in shift, counted
# from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set top_share [expr {0.6 * $period}]
set_input_delay {*}$outside -max $top_share [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $top_share [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable in the flow
# sign-off times scan_en only in shift mode, at 10 ns with 6.0 ns outside; the flow times it at the core period,
# so there the top's share is left out, to keep repair off a path that has nanoseconds in hand at sign-off
if {$::sdc_mode eq "flow"} {
  set_input_delay {*}$outside -max 0 [get_ports scan_en]
}

# scan input hold in the flow
# The scan inputs start their chains at gated flops, the latest in the partition, and sign-off's reference for
# the budgets sat 4.6 ps earlier at FF than the flow's. Their hold came out 11 ps under the repair's margin of
# 22 ps at sign-off, so the flow repairs it from 6 ps ahead of the mean arrival.
if {$::sdc_mode eq "flow"} {
  set_input_delay {*}$outside -min -6 [get_ports scan_in*]
}
