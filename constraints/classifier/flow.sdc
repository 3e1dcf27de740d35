# place and route: the functional mode with scan_en and the BIST selects free
set ::sdc_flow 1
source $::env(PROJECT_ROOT)/constraints/classifier/func.sdc

# scan enable
# Sign-off times scan_en in shift mode only, with 7 ns inside, against the mean arrival of both clocks. Here it
# gets the same two references with no outside share, so that repair builds its buffer tree and closes it at the
# core period without chasing paths that have nanoseconds in hand at sign-off.
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$ring -max 0 [get_ports scan_en] -add_delay
set_input_delay {*}$ring -min 0 [get_ports scan_en] -add_delay
# The core-referenced arrival is not a crossing into the ring domain, whose flops take scan_en by the
# ring-referenced arrival above, and the reverse holds for the core flops. Each reference is cut from the other
# clock's flops, so the crossing bounds of func.sdc do not apply to scan_en.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]

# shift-mode hold
# Shift mode times every input from the mean arrival of either clock, and the ring tree's mean arrival is 12 to
# 17 ps ahead of the core tree's in this layout. The flow therefore repairs input hold from 20 ps ahead of the
# mean arrival, on the scan inputs and resets too, whose hold func.sdc leaves out.
# Shift mode has since cut hold between the two clocks (shift.sdc), so the key and payload inputs reach the core
# flops with the core clock's reference alone, as in func. A level can lower their lead with KEY_PAYLOAD_HOLD_LEAD
# once the tree is built, where hold repair starts. Before the tree the lead stays, because the floorplan's and the
# placement's sizing read it too. Every top now sets it to 0 with the kit's delay cell for the repair; without that
# cell the 4,096 top's repair moved to global route and took 7,946 buffers.
set key_payload_lead 20
if {[info exists ::env(KEY_PAYLOAD_HOLD_LEAD)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set key_payload_lead $::env(KEY_PAYLOAD_HOLD_LEAD)
}
set_input_delay {*}$core -min [expr {-$key_payload_lead}] [get_ports {key_in_valid key_in_data[*] pay_in_data[*]}]
set_input_delay {*}$core -min -20 [get_ports {scan_in[*] rst_n}]
set_input_delay {*}$ring -min -20 [get_ports ring_rst_n]
# a scan input may start a chain of either domain
set_input_delay {*}$ring -min -20 [get_ports scan_in[*]] -add_delay
