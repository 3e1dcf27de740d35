# the worst setup and hold path through each input of the cell that drives an endpoint, at one corner

source [file join [file dirname [info script]] read_corners.tcl]
if {[llength $corners] != 1} {
  error "one corner a session, not: $corners"
}
set corner [lindex $corners 0]
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(FLAT_TOP)

# parasitics
set spef [dict get $::env(FLAT_SPEF_NAMES) $corner].spef
read_spef -corner $corner [file join $::env(FLAT_TOP_SPEF) $spef]
foreach instance $::env(FLAT_PARTITIONS) {
  read_spef -corner $corner -path $instance [file join $::env(FLAT_PARTITION_SPEF) $spef]
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

proc driver_of {pin} {
  foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    if {![get_property $candidate is_hierarchical]} {
      return $candidate
    }
  }
  return ""
}

proc load_count {pin} {
  llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
}

proc net_of {pin} {
  format "%s (%d loads)" [get_full_name [get_nets -of_objects $pin]] [load_count $pin]
}

proc describe_leg {pin} {
  set source [driver_of $pin]
  puts "leg [get_full_name $pin] on net [net_of $pin], driven by [expr {$source eq "" ? "a port" : \
    [get_full_name $source]}]"
}

# cells of a path with their delays, from the points' arrivals
proc path_cells {path} {
  set cells {}
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [get_cells -of_objects $pin]
      lappend cells [format "%s(%s) %.1f" [get_full_name $inst] [get_property $inst ref_name] \
        [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
  return $cells
}

proc path_figures {path check} {
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  set required [expr {$check eq "setup" ? $arrival + $slack : $arrival - $slack}]
  return [list $arrival $required $slack]
}

# delay cells between the endpoint and the cell that drives it
set endpoint [get_pins $::env(PATH_LEGS_TO)]
set chain {}
set sink $endpoint
while 1 {
  set driver [driver_of $sink]
  if {$driver eq ""} {
    error "no cell drives [get_full_name $sink]"
  }
  set inst [get_cells -of_objects $driver]
  set inputs [get_pins -of_objects $inst -filter "direction == input"]
  if {[llength $inputs] != 1} break
  lappend chain [list $inst [lindex $inputs 0] $driver]
  set sink [lindex $inputs 0]
}
set mux $inst
set legs $inputs

puts "endpoint [get_full_name $endpoint] at $corner"
puts "driver [get_full_name $mux] ([get_property $mux ref_name]), output net [net_of $driver]"
foreach link [lreverse $chain] {
  lassign $link inst input output
  puts "between [get_full_name $inst] ([get_property $inst ref_name]), input net [net_of $input], output net\
    [net_of $output]"
}
foreach leg $legs {
  describe_leg $leg
}

# each leg's worst path, and its start points with their worst setup and hold
set mode [file rootname [file tail $::env(FLAT_SDC)]]
if {[info exists ::env(PATH_LEGS_THROUGH)]} {
  foreach pin [get_pins $::env(PATH_LEGS_THROUGH)] {
    describe_leg $pin
    lappend legs $pin
  }
}
set start_count 12
if {[info exists ::env(PATH_LEGS_STARTS)]} {
  set start_count $::env(PATH_LEGS_STARTS)
}

proc report_legs {tag} {
  global legs endpoint corner mode start_count
  set summary {}
  foreach leg $legs {
    set leg_name [get_full_name $leg]
    set starts {}
    foreach check {setup hold} delay {max min} {
      set paths [find_timing_paths -path_delay $delay -through $leg -to $endpoint -corner $corner \
        -group_path_count 200 -endpoint_path_count 200 -unique_paths_to_endpoint]
      if {![llength $paths]} {
        lappend summary "legs $tag $mode $corner $check $leg_name no path"
        continue
      }
      puts "\n== $tag $mode $corner $check $leg_name"
      report_checks -path_delay $delay -through $leg -to $endpoint -corner $corner -format full_clock_expanded \
        -fields {input_pin slew cap fanout} -digits 2
      foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        if {![dict exists $starts $start $check]} {
          dict set starts $start $check [path_figures $path $check]
        }
      }
      set worst [lindex $paths 0]
      lassign [path_figures $worst $check] arrival required slack
      lappend summary [format "legs %s %s %s %s %s start %s arrival %.1f required %.1f slack %.1f cells %s" \
        $tag $mode $corner $check $leg_name [get_full_name [get_property $worst startpoint]] $arrival $required \
        $slack [join [path_cells $worst] ", "]]
    }
    if {[dict size $starts]} {
      puts "\nstart points through $leg_name, slack (arrival / required):"
      foreach start [lrange [dict keys $starts] 0 [expr {$start_count - 1}]] {
        set figures {}
        foreach check {setup hold} {
          if {[dict exists $starts $start $check]} {
            lassign [dict get $starts $start $check] arrival required slack
            lappend figures [format "%s %7.1f (%7.1f / %7.1f)" $check $slack $arrival $required]
          } else {
            lappend figures [format "%s %-27s" $check none]
          }
        }
        puts "  [join $figures {  }]  $start"
      }
    }
  }
  puts ""
  foreach line $summary {
    puts $line
  }
}

# delay of each cell between the driver and the endpoint, before derating
foreach link [lreverse $chain] {
  lassign $link inst input output
  report_dcalc -from $input -to $output -corner $corner -digits 2
}

report_legs layout

# the named cells at zero delay, with their pin loads and wires as laid out
if {[info exists ::env(PATH_LEGS_ZERO)] && $::env(PATH_LEGS_ZERO) ne ""} {
  foreach name $::env(PATH_LEGS_ZERO) {
    set inst [get_cells $name]
    set_assigned_delay -cell -from [get_pins -of_objects $inst -filter "direction == input"] \
      -to [get_pins -of_objects $inst -filter "direction == output"] 0
  }
  report_legs zeroed
}
