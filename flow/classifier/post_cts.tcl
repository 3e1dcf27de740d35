# spare cells, now that the tree is built
source $::env(SPARE_PLACE_TCL)

# rule memory clock pins onto the register tree
# each memory takes the leaf net of its own clock whose buffer is nearest its clock pin, through a buffer of its
# own; a leaf behind a clock gate never serves
set block [ord::get_db_block]

# the port behind a net if only buffers stand between them
proc buffered_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set port [buffered_port $net]
  if {$port eq ""} {
    continue
  }
  set box [[$driver getInst] getBBox]
  dict set leaves [$net getName] [list $net $port [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach entry $::rule_memory_clock_pins {
  lassign $entry inst_name root_name
  set pin [[$block findInst $inst_name] findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net port x y
    if {$port ne $root_name} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no buffered leaf of $root_name for $inst_name"
  }
  $pin connect $best

  # the memory's clock pin (25 fF) would slow the leaf's edge at its registers, so it gets a buffer of its own
  insert_buffer -load_pins [get_pins $inst_name/clk] -buffer_cell BUFx4f_ASAP7_75t_L \
    -buffer_name ${inst_name}_clock -net_name ${inst_name}_clock
  puts [format "rule memory clock: %s on %s, %.1f um from its buffer" $inst_name [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# partition clock pins against the top's flops
# The tree builder balances a partition by its Liberty clock-tree path, which is the latest of its flops, so
# the partition's flops as a whole come out ahead of the top's. Each partition clock pin is fed through one delay
# buffer where its flops' mean, at the pin's late arrival plus the partition's mean path, is over 25 ps ahead of
# the top's flops' mean late arrival. These estimates put the top's flops 15 to 30 ps later than sign-off does on
# the BUFx16f trunk. With a 2 ps threshold two partitions of the 4,096 top were delayed and ended 21 ps after the
# top's flops, and with 10 ps the derivative's four were delayed and ended 15 to 20 ps after them.
proc liberty_tree_path {liberty type slew} {
  set text [read [set file [open $liberty]]]
  close $file
  if {![regexp {lu_table_template\(template_3\)\s*\{[^\}]*index_1\("([^"]+)"\)} $text -> index]} {
    error "no template_3 in $liberty"
  }
  set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(template_3\) \{\s*values\("([^"]+)"\)} $type]
  if {![regexp $pattern $text -> values]} {
    error "no $type clock-tree path in $liberty"
  }
  set slews [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews]} {incr i} {
    if {$slew <= [lindex $slews $i]} {
      set x0 [lindex $slews [expr {$i - 1}]]
      set y0 [lindex $values [expr {$i - 1}]]
      return [expr {$y0 + ([lindex $values $i] - $y0) * ($slew - $x0) / ([lindex $slews $i] - $x0)}]
    }
  }
  return [lindex $values end]
}

# The max path is the latest flop with the late derate and the min path the earliest with the early derate,
# the constraints' on-chip variation. The flops' mean, read late as the top's flops are, lies midway between
# the latest flop and the earliest one brought to the late derate.
set ::early_derate 0.95
set ::late_derate 1.05
proc partition_path {slew} {
  set latest [liberty_tree_path $::env(FIELD_TREE_SLOW_LIB) max $slew]
  set earliest [liberty_tree_path $::env(FIELD_TREE_SLOW_LIB) min $slew]
  return [expr {($latest + $earliest * $::late_derate / $::early_derate) / 2}]
}

# late arrivals only: with both corners loaded, the early arrival is the fast corner's
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc partition_gap {partitions top_flops} {
  estimate_parasitics -placement
  set top [mean_arrival $top_flops]
  set gaps {}
  foreach name $partitions {
    set pin [get_pins $name/clk]
    lappend gaps [expr {$top - [mean_arrival $pin] - [partition_path [get_property $pin slew_max_rise]]}]
  }
  return [list $top $gaps]
}

set_propagated_clock [all_clocks]
set top_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_c* [$inst getName]]} {
    set pin [get_pins [$inst getName]/CLK]
    if {[get_full_name [get_property $pin clocks]] eq "clk"} {
      lappend top_flops $pin
    }
  }
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "field_tree"} {
    lappend partitions [$inst getName]
  }
}
# one delay buffer a pin, of the candidate drive and threshold that leaves the smallest gap
set delay_cells {BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx2_ASAP7_75t_R}
foreach name $partitions {
  lassign [partition_gap [list $name] $top_flops] top gaps
  set gap [lindex $gaps 0]
  puts [format "partition clock: %s flops %.1f ps ahead of the top's flops (mean %.1f ps)" $name $gap $top]
  if {$gap < 25.0} {
    continue
  }
  set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell [lindex $delay_cells 0] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
  set buffer_name [get_full_name $buffer]
  set inst [$block findInst $buffer_name]
  set best ""
  foreach cell $delay_cells {
    $inst swapMaster [[ord::get_db] findMaster $cell]
    lassign [partition_gap [list $name] $top_flops] top gaps
    puts [format "partition clock: %s through %s, %.1f ps" $name $cell [lindex $gaps 0]]
    if {$best eq "" || abs([lindex $gaps 0]) < abs($best_gap)} {
      set best $cell
      set best_gap [lindex $gaps 0]
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $best]
  set_dont_touch [get_cells $buffer_name]
  puts [format "partition clock: %s delayed through %s, flops %.1f ps ahead" $name $best $best_gap]
}

# input port buffers
# Timing repair may remove the buffer of a reset port that drives its synchronizer alone (ring_rst_n), which
# leaves the port on logic, so those buffers are kept and a missing one is put back.
set kept 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[string match BUF* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getITerms]] != 2} {
      continue
    }
    foreach pin [$output getITerms] {
      if {[string match *sync_stage1* [[$pin getInst] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
        incr kept
      }
    }
  } elseif {![[$inst getMaster] isBlock]} {
    # a bus bit's brackets would stand in the cell's name, which sign-off's power step could not match to the
    # parasitics (ring_in_data[11] in the first layout of release 1.3)
    set name [$port getName]
    set base [regsub -all {[^A-Za-z0-9_]} $name _]
    set buffer [insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${base}_port -net_name ${base}_buffered]
    set_dont_touch $buffer
    puts "port buffer added: $name"
  }
}
puts "port buffers kept: $kept"

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

# hold delay cells
# DONT_USE_CELLS bars every *xp* cell, the kit's delay cells among them. A level that names cells in
# HOLD_DELAY_CELLS lets this repair use them. At FF, HB4xp67 gives about 40 ps against the 22 ps of the BUFx4 that
# hold repair takes otherwise, for under a third of its internal energy a transition, which counts on the payload
# inputs that switch every cycle at the peak workload.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}

# repair against propagated clocks
estimate_parasitics -placement
repair_timing_helper

# A repair that starts far out of reach takes fewer steps and stops short of what it can close. A level that
# sets TOP_REPAIR_PASSES repairs again from where the last pass ended.
if {[info exists ::env(TOP_REPAIR_PASSES)]} {
  for {set pass 1} {$pass < $::env(TOP_REPAIR_PASSES)} {incr pass} {
    estimate_parasitics -placement
    repair_timing_helper
  }
}

# threshold swaps on the paths that still fail, then hold again
if {[info exists ::env(SLVT_SWAP_ROUNDS)]} {
  source $::env(PROJECT_ROOT)/scripts/slvt_swap.tcl
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
