# paths from scan_en in one mode at one corner: the timer's own report, then the endpoints that scan_en reaches,
# by kind, with the worst setup and hold of each kind and any endpoint that no timed path reaches
# A level alone reads its netlist and parasitics; the flat block adds each partition's netlist and parasitics
# (SCAN_EN_PARTITIONS, SCAN_EN_PARTITION_SPEF). Fails where no path from scan_en is timed, where an endpoint is
# left untimed, or where a slack is negative.

source [file join [file dirname [info script]] read_corners.tcl]
if {[llength $corners] != 1} {
  error "one corner a session, not: $corners"
}
set corner [lindex $corners 0]
set label $::env(SCAN_EN_LABEL)
foreach netlist $::env(SCAN_EN_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(SCAN_EN_TOP)
read_spef -corner $corner $::env(SCAN_EN_SPEF)
if {[info exists ::env(SCAN_EN_PARTITIONS)]} {
  foreach instance $::env(SCAN_EN_PARTITIONS) {
    read_spef -corner $corner -path $instance $::env(SCAN_EN_PARTITION_SPEF)
  }
}

set ::clock_tree_built 1
read_sdc $::env(SCAN_EN_SDC)
set_propagated_clock [all_clocks]

set scan_en [get_ports scan_en]
foreach check {setup hold} delay {max min} {
  puts "scan_en $label $corner: report_checks -from scan_en -path_delay $delay"
  report_checks -from $scan_en -path_delay $delay -corner $corner -format end
}

# endpoints that scan_en reaches through its buffer tree, by the kind of cell: scan flops' enable pins, clock
# gates' test enables, a hardened partition's pin (its timing view, written in func mode, holds no check there, so
# only flat timing times the path beyond), and others
set kinds {scan_enable test_enable other}
foreach kind [concat $kinds partition] {
  set pins($kind) {}
}
# the tree is walked net by net; a hierarchical pin of the flat block leads on to the net of that name inside
proc loads_of {net} {
  get_pins -of_objects $net -filter "direction == input"
}
set front [list [get_nets -of_objects $scan_en]]
set buffers 0
while {[llength $front]} {
  set next {}
  foreach source $front {
    foreach pin [loads_of $source] {
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$inner eq ""} {
          error "no net inside [get_full_name $pin]"
        }
        lappend next $inner
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      if {[string match SDF* $ref]} {
        lappend pins(scan_enable) $pin
      } elseif {[string match ICG* $ref]} {
        lappend pins(test_enable) $pin
      } elseif {[string match field_tree* $ref]} {
        lappend pins(partition) $pin
      } elseif {[llength $inputs] == 1 && [llength $outputs] == 1 && [regexp {^(BUF|INV|HB|CKINV)} $ref]} {
        incr buffers
        lappend next [get_nets -of_objects [lindex $outputs 0]]
      } else {
        lappend pins(other) $pin
      }
    }
  }
  set front $next
}
puts "scan_en $label $corner: tree of $buffers buffers and inverters; [llength $pins(partition)] partition pins,\
  timed beyond only by flat timing"
set reached 0
foreach kind $kinds {
  incr reached [llength $pins($kind)]
}
puts "scan_en $label $corner: endpoints reached: [llength $pins(scan_enable)] scan enable,\
  [llength $pins(test_enable)] test enable, [llength $pins(other)] other"
foreach pin $pins(other) {
  puts "scan_en $label $corner: other endpoint [get_full_name $pin]\
    ([get_property [get_cells -of_objects $pin] ref_name])"
}

set failed {}
set timed_total 0
foreach kind $kinds {
  if {![llength $pins($kind)]} continue
  foreach check {setup hold} delay {max min} {
    set paths [find_timing_paths -from $scan_en -to $pins($kind) -path_delay $delay -corner $corner \
      -group_path_count [expr {[llength $pins($kind)] + 1}] -endpoint_path_count 1 -unique_paths_to_endpoint \
      -sort_by_slack]
    set timed {}
    foreach path $paths {
      lappend timed [get_full_name [get_property $path endpoint]]
    }
    set timed [lsort -unique $timed]
    incr timed_total [llength $timed]
    if {![llength $paths]} {
      puts [format "scan_en %s %s %-11s %-5s no timed path to %d pins" $label $corner $kind $check \
        [llength $pins($kind)]]
      lappend failed "$kind $check untimed"
      continue
    }
    set worst [lindex $paths 0]
    set slack [get_property $worst slack]
    set arrival [get_property [lindex [get_property $worst points] end] arrival]
    puts [format "scan_en %s %s %-11s %-5s worst %9.2f ps, arrival %9.2f ps, at %s (%s), %d of %d pins timed" \
      $label $corner $kind $check $slack $arrival [get_full_name [get_property $worst endpoint]] \
      [get_property [get_cells -of_objects [get_property $worst endpoint]] ref_name] [llength $timed] \
      [llength $pins($kind)]]
    if {$slack < 0} {
      lappend failed "$kind $check slack $slack"
    }
    if {[llength $timed] < [llength $pins($kind)]} {
      set names {}
      foreach pin $pins($kind) {
        set name [get_full_name $pin]
        if {$name ni $timed} {
          lappend names $name
        }
      }
      puts "scan_en $label $corner $kind $check untimed: [lrange $names 0 9]"
      lappend failed "$kind $check [expr {[llength $pins($kind)] - [llength $timed]}] pins untimed"
    }
  }
}
if {!$reached || !$timed_total} {
  lappend failed "no timed path from scan_en"
}
if {[llength $failed]} {
  error "scan_en $label $corner: fail: [join $failed {; }]"
}
puts "scan_en $label $corner: pass"
