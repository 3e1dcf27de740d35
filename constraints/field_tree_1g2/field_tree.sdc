# the speed grade at 1.20 GHz; the flow reads a copy of this file, so the shared one is found from the project root
set ::core_period 833
source [file join $::env(PROJECT_ROOT) constraints/field_tree/field_tree.sdc]

# scan outputs in the flow
# The top's routes from the partitions' scan outputs to its south edge take about 165 ps at SS, and the top bounds
# those ports by one core period, so the flow holds the partition's scan outputs 60 ps inside the top's share.
if {$::sdc_mode eq "flow"} {
  set_output_delay {*}$outside -max [expr {$top_share + 60}] [get_ports scan_out*]
}
