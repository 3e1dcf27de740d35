# clock arrivals of one level at one corner, from the routed database and the extracted parasitics
# A pin's insertion delay is the mean of its early and late arrival of the rising edge, derates included, as
# sign-off takes it for its clock figures. Each corner runs in a session of its own.

source [file join [file dirname [info script]] read_corners.tcl]
if {[llength $corners] != 1} {
  error "one corner a session, not: $corners"
}
set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# budgets in ps
set flop_skew_budget 30.0
set macro_after_budget {0.0 70.0}
set block_skew_budget 30.0
if {[info exists ::env(CLOCK_BLOCK_SKEW_BUDGET)]} {
  set block_skew_budget [expr {double($::env(CLOCK_BLOCK_SKEW_BUDGET))}]
}

# tree cells, and parasitics on every clock net
with_output_to_variable unannotated {report_parasitic_annotation -report_unannotated}
set unannotated [lmap line [split $unannotated \n] {string trim $line}]
set tree_cells 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      incr tree_cells
    }
    if {"[$inst getName]/[[$pin getMTerm] getName]" in $unannotated} {
      error "clock net [$net getName] has no parasitics in $::env(CLOCK_SPEF)"
    }
  }
}
if {$tree_cells == 0} {
  error "no clock tree in $::env(CLOCK_ODB)"
}

proc insertion {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($late + $early) / 2.0}]
}

proc clock_of {pin} {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "[get_full_name $pin] is reached by [llength $clocks] clocks"
  }
  return [get_full_name $clocks]
}

proc spread {values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [list [llength $values] $low $high [expr {$sum / [llength $values]}] [expr {$high - $low}]]
}

# sinks by kind and clock
set partitions {}
if {[info exists ::env(CLOCK_PARTITIONS)]} {
  set partitions $::env(CLOCK_PARTITIONS)
}
set sinks [dict create]
# spare flops are left out while their clock is on the cluster's tie-low net; one that an ECO has put on a clock
# net is a sink like any other (Plan, Spare cells)
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set inst [get_cells -of_objects $pin]
  set name [get_full_name $inst]
  set clock_net [get_nets -of_objects $pin]
  if {[string match spare_c* $name] && $clock_net ne "" && [regexp {^spare_c\d+_low$} [get_full_name $clock_net]]} {
    incr spare_flops
    continue
  }
  if {$name in $partitions} {
    dict set partition_pins $name [list [clock_of $pin] [insertion $pin]]
  } elseif {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    dict lappend sinks [list macros [clock_of $pin]] [insertion $pin]
  } else {
    dict lappend sinks [list flops [clock_of $pin]] [insertion $pin]
  }
}
foreach inst [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set pin [get_pins [get_full_name $inst]/CLK]
  dict lappend sinks [list gates [clock_of $pin]] [insertion $pin]
}
foreach name $partitions {
  if {![info exists partition_pins] || ![dict exists $partition_pins $name]} {
    error "no clock pin of partition instance $name"
  }
}

set figures [open $::env(CLOCK_FIGURES) w]
set failed {}
puts [format "clock tree of %s at %s, insertion delay in ps" $::env(CLOCK_LEVEL) $corner]
puts [format "%-22s %-9s %6s %8s %8s %8s %8s  %s" sinks clock pins min max mean skew budget]
puts "spare flops left out: $spare_flops"
set flop_clocks {}
dict for {key values} $sinks {
  lassign $key kind clock
  if {$kind eq "flops"} {
    lappend flop_clocks $clock
  }
}
if {![llength $flop_clocks]} {
  error "no flops on a propagated clock"
}

# flops and clock gates
foreach clock $flop_clocks {
  lassign [spread [dict get $sinks [list flops $clock]]] count low high mean skew
  set flop_mean($clock) $mean
  set flop_range($clock) [list $low $high]
  set note "skew at most $flop_skew_budget"
  if {$skew > $flop_skew_budget} {
    lappend failed [format "flops on %s: skew %.1f over %.1f" $clock $skew $flop_skew_budget]
  }
  puts [format "%-22s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" flops $clock $count $low $high $mean $skew $note]
  puts $figures [join [list flops $clock $count $low $high $mean $skew] \t]
  if {[dict exists $sinks [list gates $clock]]} {
    lassign [spread [dict get $sinks [list gates $clock]]] count low high mean skew
    puts [format "%-22s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" "clock gates" $clock $count $low $high $mean $skew ""]
    puts $figures [join [list gates $clock $count $low $high $mean $skew] \t]
  }
}

# memories, against the mean of the flops on their clock
set memories 0
dict for {key values} $sinks {
  lassign $key kind clock
  if {$kind ne "macros"} {
    continue
  }
  if {![info exists flop_mean($clock)]} {
    error "memories on $clock, which clocks no flop"
  }
  lassign [spread $values] count low high mean skew
  incr memories $count
  set after_low [expr {$low - $flop_mean($clock)}]
  set after_high [expr {$high - $flop_mean($clock)}]
  lassign $macro_after_budget earliest latest
  if {$after_low < $earliest || $after_high > $latest} {
    lappend failed [format "memories on %s: %.1f to %.1f ps after the flops' mean, outside %s to %s" $clock \
      $after_low $after_high $earliest $latest]
  }
  puts [format "%-22s %-9s %6d %8.1f %8.1f %8.1f %8.1f  %s" memories $clock $count $low $high $mean $skew \
    [format "%.1f to %.1f after the flops' mean, budget %s to %s" $after_low $after_high $earliest $latest]]
  puts $figures [join [list macros $clock $count $low $high $mean $skew $after_low $after_high] \t]
}
if {!$memories} {
  error "no memory clock pins"
}

# partition clock pins, each with the partition's own insertion delay at this corner
if {[llength $partitions]} {
  set own [dict create]
  if {![file readable $::env(CLOCK_PARTITION_FIGURES)]} {
    error "no partition figures $::env(CLOCK_PARTITION_FIGURES), run the partition at $corner first"
  }
  set source [open $::env(CLOCK_PARTITION_FIGURES)]
  foreach line [split [read $source] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "flops"} {
      dict set own [lindex $fields 1] [lrange $fields 3 4]
    }
  }
  close $source
  dict for {name entry} $partition_pins {
    lassign $entry clock latency
    if {![dict exists $own $clock]} {
      error "no flops on $clock in $::env(CLOCK_PARTITION_FIGURES)"
    }
    lassign [dict get $own $clock] own_low own_high
    set low [expr {$latency + $own_low}]
    set high [expr {$latency + $own_high}]
    lappend arrivals($clock) $low $high
    puts [format "%-22s %-9s %6d %8.1f %8s %8s %8s  %s" "$name pin" $clock 1 $latency "" "" "" \
      [format "its flops at %.1f to %.1f" $low $high]]
    puts $figures [join [list partition $clock $name $latency $low $high] \t]
  }
  foreach clock [array names arrivals] {
    lassign [spread [concat $flop_range($clock) $arrivals($clock)]] count low high mean skew
    if {$skew > $block_skew_budget} {
      lappend failed [format "flops of the block on %s: skew %.1f over %.1f" $clock $skew $block_skew_budget]
    }
    puts [format "%-22s %-9s %6s %8.1f %8.1f %8s %8.1f  %s" "block flops" $clock "" $low $high "" $skew \
      "top and partitions, skew at most $block_skew_budget"]
    puts $figures [join [list block $clock $low $high $skew] \t]
  }
}

# skew of timed paths, with uncertainty and CRPR, as the timer reports it
set skew_options {{} -include_internal_latency}
if {![llength $partitions]} {
  set skew_options {{}}
}
foreach side {setup hold} {
  foreach option $skew_options {
    with_output_to_variable report {report_clock_skew -$side -digits 2 {*}$option}
    foreach clock $flop_clocks {
      set pattern "Clock $clock\n\\s*(\\S+) source latency (\\S+) \\S\n\\s*(\\S+) target latency (\\S+) \\S\n\\s*(\\S+) clock uncertainty\n\\s*(\\S+) CRPR\n-+\n\\s*(\\S+) $side skew"
      if {![regexp $pattern $report -> source source_pin target target_pin uncertainty crpr skew]} {
        error "no $side skew of $clock in:\n$report"
      }
      set kind [expr {$option eq "" ? $side : "${side}_internal"}]
      puts [format "%s skew %s%s: %s = %s at %s, %s at %s, %s uncertainty, %s CRPR" $side $clock \
        [expr {$option eq "" ? "" : " with the partition's internal latency"}] $skew $source $source_pin $target \
        $target_pin $uncertainty $crpr]
      puts $figures [join [list $kind $clock $skew $source $source_pin $target $target_pin $uncertainty $crpr] \t]
    }
  }
}
close $figures
puts "clock tree cells: $tree_cells"

foreach failure $failed {
  puts "over budget: $failure"
}
if {[llength $failed]} {
  error "clock tree of $::env(CLOCK_LEVEL) at $corner over budget"
}
puts "clock tree of $::env(CLOCK_LEVEL) at $corner: within budget"
