# spare cells, now that the tree is built
source $::env(SPARE_PLACE_TCL)

# macro clock pins onto the register tree
# Each macro gets a buffer of its own beside its clock pin, driven by a net that feeds leaf buffers, so it is
# clocked with those leaves' registers. Hung on a leaf itself, two macro pins of 25 fF and the wire across the
# channel slowed the leaf's edge to 132 ps. Of those nets, the one whose driver stands nearest the pin serves,
# since the wire from that driver to the macro's buffer made the memories the partition's latest clock pins.
# A leaf behind a clock gate never serves.
set block [ord::get_db_block]

# true if only buffers stand between the net and a port
proc buffered_from_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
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
  if {$driver eq "NULL" || ![buffered_from_port $net]} {
    continue
  }
  set parent [[[$driver getInst] findITerm A] getNet]
  set parent_box [[[$parent getFirstOutput] getInst] getBBox]
  dict set leaves [$net getName] [list $net $parent [expr {([$parent_box xMin] + [$parent_box xMax]) / 2}] \
    [expr {([$parent_box yMin] + [$parent_box yMax]) / 2}]]
}
if {![dict size $leaves]} {
  error "no buffered leaf nets of the clock tree"
}

# The memories are the partition's latest clock pins, and the timing view's late clock-tree path follows them.
# BUFx12f clocks them about 6 ps earlier at FF than BUFx8 and 10 ps earlier than BUFx4f, still after the mean of
# the flops. A level may name another cell (FIELD_MACRO_CLOCK_BUFFER).
set buffer_cell BUFx12f_ASAP7_75t_L
if {[info exists ::env(FIELD_MACRO_CLOCK_BUFFER)]} {
  set buffer_cell $::env(FIELD_MACRO_CLOCK_BUFFER)
}
set buffer_master [[ord::get_db] findMaster $buffer_cell]
set dbu [$block getDbUnitsPerMicron]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name root_name
  set macro [$block findInst $inst_name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set parent ""
  set best_distance 0
  dict for {name leaf} $leaves {
    lassign $leaf net feed x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$parent eq "" || $distance < $best_distance} {
      set parent $feed
      set best_distance $distance
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # beside the pin, on the side of the macro that holds it
  set box [$macro getBBox]
  set step [expr {round(3.0 * $dbu)}]
  set x [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2 ? $pin_x - $step : $pin_x + $step}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "macro clock: %s by clkbuf_macro_%d from %s, %.1f um from its driver" $inst_name $index \
    [$parent getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
source $::env(FIELD_TREE_SDC)

# repair against propagated clocks, to the margins of the repair after the tree
set ::env(SETUP_SLACK_MARGIN) $::env(FIELD_REPAIR_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(FIELD_REPAIR_HOLD_MARGIN)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
