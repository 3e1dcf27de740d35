source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/5_route.odb ../base/5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
}

proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  puts $report
  set pins {}
  foreach line [split $report "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  return $pins
}

# slew misses on the routed wires
# The limit holds in this session only. It is tighter than the library's 320 ps because sign-off's extraction
# reads long resistive wires slower than this one (config.mk).
extract_routed 5_4_eco_before
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set pins [slew_violators]
set nets {}
foreach pin $pins {
  lappend nets [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set nets [lsort -unique $nets]
puts "eco: [llength $nets] nets to reroute: $nets"

# reroute
# No cell is added or moved. The worst wires cross a partition's edge margin, where there are no rows, and their
# slew comes from the wire, not from the driver.
if {[llength $nets] > 0} {
  source_step_tcl PRE GLOBAL_ROUTE
  global_route -start_incremental
  foreach net $nets {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}

# result
extract_routed 5_4_eco_after
set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
set left [slew_violators]

# drivers of the wires still over
# An SLVT twin has the same footprint and pins, so the swap needs no new routing.
set swapped 0
foreach pin $left {
  foreach iterm [[$block findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $name {_ASAP7_75t_SL} twin]} continue
    set master [[ord::get_db] findMaster $twin]
    if {$master eq "NULL"} continue
    puts "eco: [$inst getName] $name to $twin"
    $inst swapMaster $master
    incr swapped
  }
}
if {$swapped > 0} {
  extract_routed 5_4_eco_swapped
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set left [slew_violators]
}

foreach pin $pins {
  report_slews $pin
}
if {[llength $left] > 0} {
  error "eco: [llength $left] pins still over $::env(ECO_SLEW_LIMIT) ps"
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
