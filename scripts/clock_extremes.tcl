# the flops at both ends of a clock's spread at one corner, and the clock path of each, stage by stage
# Reads a routed database with extracted parasitics, one corner a session, as the clock-tree figures do.
# Writes every flop's insertion delay (the mean of its early and late rising arrival) to CLOCK_DUMP, and for
# the flops named in CLOCK_TRACE (or, without it, the five earliest and five latest) each stage of the path
# from the clock port: cell, master, place, arrival at its input and output, and the wire delay to the next.

source [file join [file dirname [info script]] read_corners.tcl]
if {[llength $corners] != 1} {
  error "one corner a session, not: $corners"
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set clock_name $::env(CLOCK_NAME)

proc arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

set flops {}
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set net [get_nets -of_objects $pin]
  if {$net eq ""} continue
  if {[string match spare_c* $name] && [regexp {^spare_c\d+_low$} [get_full_name $net]]} continue
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name $clocks] ne $clock_name} continue
  lappend flops [list [get_full_name $pin] [arrival $pin]]
}
if {![llength $flops]} { error "no flops on $clock_name" }
set flops [lsort -real -index 1 $flops]
set dump [open $::env(CLOCK_DUMP) w]
foreach flop $flops { puts $dump [join $flop \t] }
close $dump
puts [format "%s at %s: %d flops, %.1f to %.1f ps" $clock_name $corner [llength $flops] \
  [lindex $flops 0 1] [lindex $flops end 1]]

if {[info exists ::env(CLOCK_TRACE)] && $::env(CLOCK_TRACE) ne ""} {
  set trace $::env(CLOCK_TRACE)
} else {
  set trace [concat [lmap flop [lrange $flops 0 4] {lindex $flop 0}] [lmap flop [lrange $flops end-4 end] {lindex $flop 0}]]
}

set block [ord::get_db_block]
foreach name $trace {
  set pin [get_pins $name]
  set stages {}
  set sink $pin
  while 1 {
    set net [get_nets -of_objects $sink]
    set driver ""
    foreach candidate [get_pins -of_objects $net -filter "direction == output"] { set driver $candidate }
    if {$driver eq ""} {
      # a port
      lappend stages [list port [get_full_name $net] "" "" 0.0 0.0 [expr {[arrival $sink]}]]
      break
    }
    set inst [get_cells -of_objects $driver]
    set dbinst [sta::sta_to_db_inst $inst]
    lassign [$dbinst getLocation] x y
    set inputs [get_pins -of_objects $inst -filter "direction == input"]
    set in ""
    foreach candidate $inputs {
      if {[string is double -strict [get_property $candidate arrival_max_rise]] && \
          [llength [get_property $candidate clocks]]} { set in $candidate; break }
    }
    set out_arrival [arrival $driver]
    set in_arrival [expr {$in eq "" ? 0.0 : [arrival $in]}]
    lappend stages [list [get_full_name $inst] [[$dbinst getMaster] getName] \
      [format "%.1f" [expr {$x / 1000.0}]] [format "%.1f" [expr {$y / 1000.0}]] $in_arrival $out_arrival \
      [expr {[arrival $sink] - $out_arrival}]]
    if {$in eq ""} break
    set sink $in
  }
  puts [format "path to %s: %.1f ps" $name [arrival $pin]]
  foreach stage [lreverse $stages] {
    lassign $stage cell master x y in out wire
    puts [format "  %-48s %-20s %7s %7s  cell %6.1f  wire after %6.1f" $cell $master $x $y [expr {$out - $in}] $wire]
  }
}
