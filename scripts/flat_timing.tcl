# flat timing of the top with its partitions in one mode and at one corner
# Each corner runs in a session of its own, as at sign-off: with both loaded, the port budgets' reference
# arrival came out 5.4 ps early at the slow corner.

source [file join [file dirname [info script]] read_corners.tcl]
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics files by corner: sign-off names them after the kit's corners
set spef_names {slow slow typical typical fast fast}
if {[info exists ::env(FLAT_SPEF_NAMES)]} {
  set spef_names $::env(FLAT_SPEF_NAMES)
}
foreach corner $corners {
  set spef [dict get $spef_names $corner].spef
  read_spef -corner $corner [file join $::env(FLAT_TOP_SPEF) $spef]
  foreach instance $::env(FLAT_PARTITIONS) {
    read_spef -corner $corner -path $instance [file join $::env(FLAT_PARTITION_SPEF) $spef]
  }
}

# the trees are built, so port budgets count from the mean clock arrival, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set negative 0
foreach corner $corners {
  set setup_wns [worst_slack -max -corner $corner]
  set setup_tns [total_negative_slack -max -corner $corner]
  set hold_wns [worst_slack -min -corner $corner]
  set hold_tns [total_negative_slack -min -corner $corner]
  puts [format "flat %-5s %-4s setup wns %9.2f tns %11.2f hold wns %9.2f tns %11.2f" $::env(FLAT_MODE) $corner \
    $setup_wns $setup_tns $hold_wns $hold_tns]
  foreach {check delay} {setup max hold min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      puts [format "flat %-5s %-4s worst %-5s %9.2f from %s to %s" $::env(FLAT_MODE) $corner $check \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$setup_wns < 0 || $hold_wns < 0} {
    incr negative
    report_checks -path_delay [expr {$setup_wns < 0 ? "max" : "min"}] -corner $corner -format end -group_path_count 5
  }
}
# worst hold paths, for the record of the thinnest margin
if {[info exists ::env(FLAT_PATHS_DIR)]} {
  file mkdir $::env(FLAT_PATHS_DIR)
  foreach corner $corners {
    set prefix [file join $::env(FLAT_PATHS_DIR) $::env(FLAT_MODE)_$corner]
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 -format end \
      > ${prefix}_hold_end.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -endpoint_path_count 1 \
      -fields {input_pin slew cap} -digits 2 > ${prefix}_hold_paths.rpt

    # paths that cross a partition's boundary, in and out
    set boundary [get_pins -hierarchical -filter "direction == input" u_field_*/*]
    report_checks -path_delay min -corner $corner -through $boundary -group_path_count 10 -endpoint_path_count 1 \
      -fields {input_pin} -digits 2 > ${prefix}_hold_into_partitions.rpt
    set boundary [get_pins -hierarchical -filter "direction == output" u_field_*/*]
    report_checks -path_delay min -corner $corner -through $boundary -group_path_count 10 -endpoint_path_count 1 \
      -fields {input_pin} -digits 2 > ${prefix}_hold_out_of_partitions.rpt
  }
}

# the worst setup path into each endpoint, for grouping by cause
if {[info exists ::env(FLAT_DUMP_DIR)]} {
  source [file join [file dirname [info script]] worst_paths.tcl]
  file mkdir $::env(FLAT_DUMP_DIR)
  foreach corner $corners {
    dump_worst_paths [file join $::env(FLAT_DUMP_DIR) $::env(FLAT_MODE)_$corner.tsv] $corner 20000
  }
  report_memory_pairs [lindex $corners 0] u_rule.u_rule_ram*.u_ram *u_bist*
}

if {$negative} {
  error "negative slack in mode $::env(FLAT_MODE)"
}
