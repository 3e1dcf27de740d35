# setup and hold of a saved stage at SS and FF with parasitics estimated from placement, in one mode, and the
# worst setup path into each endpoint at SS

source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] worst_paths.tcl]
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
# another core period, for the shared constraints, which take it from ::core_period
if {[info exists ::env(STAGE_PERIOD)]} {
  set ::core_period $::env(STAGE_PERIOD)
}
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(STAGE_RC)
estimate_parasitics -placement

foreach corner $corners {
  puts [format "trial %-5s %-4s setup wns %9.2f tns %11.2f hold wns %9.2f tns %11.2f" $::env(STAGE_MODE) $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
if {[info exists ::env(STAGE_DUMP)]} {
  dump_worst_paths $::env(STAGE_DUMP) [lindex $corners 0] $::env(STAGE_DUMP_COUNT)
  report_checks -path_delay max -corner [lindex $corners 0] -group_path_count 1 -fields {input_pin slew cap fanout} \
    -digits 1 > [file rootname $::env(STAGE_DUMP)].rpt
}

if {[info exists ::env(STAGE_MEMORIES)]} {
  report_memory_pairs [lindex $corners 0] $::env(STAGE_MEMORIES) $::env(STAGE_MEMORY_BIST)
}
