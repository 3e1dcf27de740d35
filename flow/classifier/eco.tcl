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

# lone clock leaves
# The tree builder can hang a leaf buffer with one or two flops far out from its driver. In top-so5 one flop's
# leaf sat 101 um from its driver, which sat 70 um back from its own, and by sign-off's parasitics the two wires
# put that flop 6 ps after every other flop of the block at FF. A leaf with one or two flops whose buffer lies
# over 80 um from its driver (ECO_LONE_LEAF_DISTANCE) takes its clock from the nearest buffer that drives leaves
# of the same branch, where that one is at most 70% of the distance away, and the two clock nets are routed
# again. The added wire makes the new driver's other leaves later (4 ps at FF by sign-off's parasitics), so each
# of them whose flops then arrive after the latest flop of their clock before the change becomes its SLVT twin,
# which needs no new routing. The hold repair below sees the new arrivals.
proc latest_flop {clock skip} {
  set latest 0.0
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    if {[string map {\\ {}} [get_full_name $inst]] in $skip || [[[sta::sta_to_db_inst $inst] getMaster] isBlock]} continue
    if {$clock ni [lmap each [get_property $pin clocks] {get_full_name $each}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

set lone_leaf_distance 80.0
if {[info exists ::env(ECO_LONE_LEAF_DISTANCE)]} {
  set lone_leaf_distance $::env(ECO_LONE_LEAF_DISTANCE)
}
if {$lone_leaf_distance > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set parents {}
  set lone_leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> branch]} continue
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set input $iterm }
    }
    set parent [[$input getNet] getFirstOutput]
    if {$parent eq "NULL"} continue
    dict set parents $branch [[$parent getInst] getName] [$input getNet]
    set flops {}
    set others 0
    foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(DFF|SDF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend flops [$iterm getInst]
      } else {
        incr others
      }
    }
    lassign [$inst getLocation] x y
    lassign [[$parent getInst] getLocation] px py
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$others == 0 && [llength $flops] > 0 && [llength $flops] <= 2 && $distance > $lone_leaf_distance * $dbu} {
      lappend lone_leaves [list $inst $input $branch $distance $flops]
    }
  }

  set moves {}
  foreach leaf $lone_leaves {
    lassign $leaf inst input branch distance flops
    lassign [$inst getLocation] x y
    set best ""
    dict for {name net} [dict get $parents $branch] {
      lassign [[$block findInst $name] getLocation] px py
      set reach [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $reach < [lindex $best 2]} {
        set best [list $name $net $reach]
      }
    }
    lassign $best name net reach
    if {$reach > 0.7 * $distance} {
      puts [format "eco: %s kept, %.1f um from its driver and %.1f um from the nearest driver of its branch's leaves" \
        [$inst getName] [expr {$distance / double($dbu)}] [expr {$reach / double($dbu)}]]
      continue
    }
    lappend moves [list $inst $input $name $net $distance $reach $flops]
  }

  if {[llength $moves]} {
    extract_routed 5_4_eco_leaves_before
    set skip {}
    foreach move $moves {
      foreach flop [lindex $move 6] { lappend skip [string map {\\ {}} [$flop getName]] }
    }
    set clocks {}
    foreach move $moves {
      set clock [get_full_name [get_property [get_pins "[[lindex [lindex $move 6] 0] getName]/CLK"] clocks]]
      if {![dict exists $clocks $clock]} {
        dict set clocks $clock [latest_flop $clock $skip]
      }
    }

    global_route -start_incremental
    set changed {}
    foreach move $moves {
      lassign $move inst input name net distance reach flops
      lappend changed [[$input getNet] getName] [$net getName]
      $input disconnect
      $input connect $net
      puts [format "eco: %s from a driver %.1f um away to %s, %.1f um away" [$inst getName] \
        [expr {$distance / double($dbu)}] $name [expr {$reach / double($dbu)}]]
    }
    foreach name [lsort -unique $changed] {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_leaves_drc.rpt -droute_end_iter 64 -verbose 1
    extract_routed 5_4_eco_leaves_after

    # the new drivers' other leaves
    foreach move $moves {
      lassign $move inst input name net
      set clock [get_full_name [get_property [get_pins "[[lindex [lindex $move 6] 0] getName]/CLK"] clocks]]
      set limit [dict get $clocks $clock]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set leaf [$iterm getInst]
        if {$leaf eq $inst || ![string match clkbuf_leaf_* [$leaf getName]]} continue
        set latest 0.0
        foreach sink [[[$leaf getFirstOutput] getNet] getITerms] {
          if {[$sink isOutputSignal]} continue
          set arrival [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] arrival_max_rise]
          if {[string is double -strict $arrival] && $arrival > $latest} {
            set latest $arrival
          }
        }
        if {$latest > $limit && [regsub {_ASAP7_75t_[LR]$} [[$leaf getMaster] getName] _ASAP7_75t_SL twin]} {
          $leaf swapMaster [[ord::get_db] findMaster $twin]
          puts [format "eco: %s to %s, its flops at %.1f ps against %.1f ps before" [$leaf getName] $twin \
            $latest $limit]
        }
      }
    }

    # The flow reads a moved leaf's new wire from estimates, and sign-off can still find its flops the latest.
    # A level that sets ECO_LONE_LEAF_TWIN gives the moved leaf its SLVT twin too.
    if {[info exists ::env(ECO_LONE_LEAF_TWIN)] && $::env(ECO_LONE_LEAF_TWIN) ne ""} {
      foreach move $moves {
        set inst [lindex $move 0]
        if {[regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
          $inst swapMaster [[ord::get_db] findMaster $twin]
          puts "eco: [$inst getName], moved, to $twin"
        }
      }
    }
  }
  puts "eco: [llength $lone_leaves] lone clock leaves, [llength $moves] taken onto another driver"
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

# stronger drivers on the wires still over
# A wire still over after the reroute and the swap runs where no row lies between its ends (under a partition's
# edge), so no repeater can split it. Its driver becomes the strongest SLVT buffer, in room made by taking the
# fill cells out, and a port's wire gets that buffer beside its port. Every other cell is locked while it is
# legalized, its nets are routed again, and the fill goes back.
if {[llength $left] > 0} {
  remove_fillers
  global_route -start_incremental
  set rerouted {}
  set resized {}
  foreach net [lsort -unique [lmap pin $left {get_full_name [get_nets -of_objects [get_pins $pin]]}]] {
    # a port's own wire gets a buffer beside the port, which then drives the wire
    set driver [[$block findNet $net] getFirstOutput]
    if {$driver eq "NULL"} {
      set port [lindex [[$block findNet $net] getBTerms] 0]
      set box [$port getBBox]
      set dbu [$block getDbUnitsPerMicron]
      set buffer [insert_buffer -net $net -buffer_cell BUFx16f_ASAP7_75t_SL -buffer_name eco_port_buffer \
        -net_name eco_port_net -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]]
      set name [get_full_name $buffer]
      puts "eco: $name beside port [$port getName]"
      lappend resized $name
      lappend rerouted $net [get_full_name [get_nets -of_objects [get_pins $name/Y]]]
      continue
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    puts "eco: [$inst getName] [[$inst getMaster] getName] to BUFx16f_ASAP7_75t_SL"
    $inst swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
    lappend resized [$inst getName]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend rerouted [[$iterm getNet] getName]
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $rerouted] {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_resized_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed 5_4_eco_resized
  set_max_transition $::env(ECO_SLEW_LIMIT) [current_design]
  set left [slew_violators]
}

foreach pin $pins {
  report_slews $pin
}
if {[llength $left] > 0} {
  error "eco: [llength $left] pins still over $::env(ECO_SLEW_LIMIT) ps"
}

# partition clocks balanced to the top's registers
# The tree builder balances each partition by its latest flop, so its flops as a whole arrive ahead of the top's.
# ECO_PARTITION_CLOCK sets, for each partition, a delay buffer at its clock pin (+CELL) and then the threshold
# (SL, L or R) of each buffer that clocks it alone, from the pin back: u_field_3:+BUFx2_ASAP7_75t_SL,R puts a
# delay buffer at the pin and takes the buffer before it to RVT. A threshold twin keeps the footprint and needs no
# new routing; a delay buffer is placed and routed with the hold buffers below. The entries come from sign-off's
# clock figures of the layout before the change.
proc partition_pin_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "field_tree"} {
      lappend arrivals [format "%s %.1f" [$inst getName] [get_property [get_pins [$inst getName]/clk] arrival_max_rise]]
    }
  }
  return [join $arrivals ", "]
}

proc balance_partition_clocks {} {
  set block [ord::get_db_block]
  if {![info exists ::env(ECO_HOLD_MARGIN)]} {
    error "eco: ECO_PARTITION_CLOCK needs ECO_HOLD_MARGIN, whose step places and routes the delay buffers"
  }
  puts "eco: partition clock pins before, late arrival at the slow corner (ps): [partition_pin_arrivals]"
  foreach entry $::env(ECO_PARTITION_CLOCK) {
    lassign [split $entry :] name spec
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no partition $name"
    }
    set net [[$inst findITerm clk] getNet]
    foreach step [split $spec ,] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
        error "eco: [$net getName] does not clock $name alone"
      }
      if {[string index $step 0] eq "+"} {
        set buffer [insert_buffer -load_pins [get_pins $name/clk] -buffer_cell [string range $step 1 end] \
          -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay]
        set_dont_touch [get_cells [get_full_name $buffer]]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
        set buffer [$block findInst [get_full_name $buffer]]
        puts "eco: $name clock through [$buffer getName] ([string range $step 1 end])"
      } else {
        set buffer [$driver getInst]
        set master [[$buffer getMaster] getName]
        if {![regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$step twin] || [[ord::get_db] findMaster $twin] eq "NULL"} {
          error "eco: no $step twin of $master"
        }
        $buffer swapMaster [[ord::get_db] findMaster $twin]
        puts "eco: $name clock buffer [$buffer getName] $master to $twin"
      }
      set net [[$buffer findITerm A] getNet]
    }
  }
  puts "eco: partition clock pins after: [partition_pin_arrivals]"
}

# hold on the routed wires
# Where ECO_HOLD_MARGIN is set, the endpoints still under it on the extracted wires get hold buffers here. The
# repair before routing can then keep a lower margin, which pads every endpoint that its estimates read close.
# Cells keep their footprints, new buffers are legalized with every other cell locked, and the changed nets are
# routed again.
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set ::clock_tree_built 1
  source $::env(TOP_FLOW_SDC)
  set_propagated_clock [all_clocks]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
  }
  remove_fillers
  global_route -start_incremental
  if {[info exists ::env(ECO_PARTITION_CLOCK)]} {
    balance_partition_clocks
  }
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -match_cell_footprint -verbose
  set added 0
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      if {![string match *_clock_delay* [$inst getName]]} {
        incr added
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed 5_4_eco_hold
  puts "eco: $added hold buffers added on the routed layout"
}

# A level that names cell masters in ECO_SETUP_HOLD_CELLS looks at the endpoints within ECO_SETUP_HOLD_MARGIN of
# setup instead, and takes out the hold cell nearest the endpoint whose output keeps ECO_SETUP_HOLD_KEEP of hold at
# every corner once the cell's least delay is gone. A hold cell often
# drives a whole register row, so the pin's own hold slack is read, not the endpoint's. A path with a cell
# already taken out is left alone, so that no two cells of one path come out together.
proc take_out_shared_hold_cell {path endpoint setup} {
  upvar removed removed merged merged
  set points [lreverse [get_property $path points]]
  foreach point $points {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst ne "" && [get_full_name $inst] in $removed} {
      return
    }
  }
  set seen {}
  foreach point $points {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {![string match hold* $name] || $name in $seen} {
      continue
    }
    lappend seen $name
    set master [get_property $inst ref_name]
    set listed 0
    foreach pattern $::env(ECO_SETUP_HOLD_CELLS) {
      if {[string match $pattern $master]} {
        set listed 1
      }
    }
    if {!$listed} {
      continue
    }
    set delay 0
    foreach edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]] {
      set delay [expr {max($delay, [get_property $edge delay_min_rise], [get_property $edge delay_min_fall])}]
    }
    set hold [get_property [get_pins $name/Y] slack_min]
    if {$hold - $delay < $::env(ECO_SETUP_HOLD_KEEP)} {
      puts [format "eco: %s setup %.1f ps, %s %s hold %.1f ps less %.1f ps, kept" $endpoint $setup $name $master \
        $hold $delay]
      continue
    }
    lappend merged [get_full_name [get_nets -of_objects [get_pins $name/A]]]
    lappend removed $name
    puts [format "eco: %s setup %.1f ps, %s %s hold %.1f ps less %.1f ps: out" $endpoint $setup $name $master \
      $hold $delay]
    return
  }
}

# setup misses that hold buffers cause
# On a few key input paths the hold buffers, with the references taken again from the routed tree, leave setup at
# SS a few ps short at sign-off. For each endpoint within ECO_SETUP_MARGIN of setup, the hold buffer nearest the
# endpoint on its worst path comes out if the endpoint keeps ECO_HOLD_KEEP of hold at every corner; the two nets
# become one and are routed again, and fill takes the buffer's place.
set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
set removed {}
set merged {}
set shared_cells [expr {[info exists ::env(ECO_SETUP_HOLD_CELLS)] && $::env(ECO_SETUP_HOLD_CELLS) ne ""}]
set setup_margin [expr {$shared_cells ? $::env(ECO_SETUP_HOLD_MARGIN) : $::env(ECO_SETUP_MARGIN)}]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set hold [get_property [get_pins $endpoint] slack_min]
  set setup [get_property $path slack]
  if {$shared_cells} {
    take_out_shared_hold_cell $path $endpoint $setup
    continue
  }
  if {$hold < 2 * $::env(ECO_HOLD_KEEP)} {
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, kept" $endpoint $setup $hold]
    continue
  }
  foreach point [lreverse [get_property $path points]] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[string match hold* $name] && [string match BUF* [get_property $inst ref_name]] && $name ni $removed} {
      lappend merged [get_full_name [get_nets -of_objects [get_pins $name/A]]]
      lappend removed $name
      puts [format "eco: %s setup %.1f ps, hold %.1f ps: %s out" $endpoint $setup $hold $name]
      break
    }
  }
}
if {[llength $removed] > 0} {
  remove_fillers
  global_route -start_incremental
  remove_buffers {*}$removed
  foreach net [lsort -unique $merged] {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_setup_drc.rpt -droute_end_iter 64 -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extract_routed 5_4_eco_setup
  set ::clock_tree_built 1
  source $::env(TOP_FLOW_SDC)
  set_propagated_clock [all_clocks]
  foreach name $removed {
    puts "eco: hold buffer $name removed"
  }
  report_worst_slack -max
  with_output_to_variable hold_report {report_worst_slack -min}
  puts $hold_report
  if {![regexp {worst slack min (\S+)} $hold_report -> worst_hold] || $worst_hold < 0} {
    error "eco: hold missed after the buffers came out"
  }
}

# threshold swaps on the routed layout
# A level that sets ECO_SLVT_SWAP_SLACK gives every cell on the paths still under that setup slack its SLVT twin,
# which keeps the footprint and pins and so needs no new routing. Hold cells, registers, clock gates and clock
# buffers (any cell on a clock net), dont_touch cells and partitions keep their masters.
if {[info exists ::env(ECO_SLVT_SWAP_SLACK)] && $::env(ECO_SLVT_SWAP_SLACK) ne ""} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SLVT_SWAP_SLACK)]
  set swapped {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock] ||
          [string match hold* [$inst getName]] || [$inst getName] in $swapped} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      if {$clocked || ![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] _ASAP7_75t_SL twin]} {
        continue
      }
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL"} {
        $inst swapMaster $master
        lappend swapped [$inst getName]
        puts "eco: [$inst getName] to $twin"
      }
    }
  }
  puts "eco: [llength $swapped] cells to SLVT on [llength $paths] paths under $::env(ECO_SLVT_SWAP_SLACK) ps"
  report_worst_slack -max
  with_output_to_variable hold_report {report_worst_slack -min}
  puts $hold_report
  if {![regexp {worst slack min (\S+)} $hold_report -> worst_hold] || $worst_hold < 0} {
    error "eco: hold missed after the threshold swaps"
  }
}

# partition clock drivers
# Each partition clock pin has a leaf buffer of its own. By sign-off's parasitics the 4,096 partitions' flops
# landed 6 to 16 ps after the top's at SS, where the clock hook's placement estimates saw them at or ahead of the
# top's, and the block's flops spread over 31.7 ps (first sign-off of release 1.3). The SLVT twin of each such
# driver, of the same footprint and pins, clocks the partitions about 5 ps earlier at SS and 1.5 ps at FF, and
# needs no new routing. A level whose partitions already land ahead of its flops sets ECO_PARTITION_CLOCK_KEEP.
foreach inst [expr {[info exists ::env(ECO_PARTITION_CLOCK_KEEP)] ? {} : [$block getInsts]}] {
  if {[[$inst getMaster] getName] ne "field_tree"} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: no driver on [$inst getName]/clk"
  }
  set buffer [$driver getInst]
  set name [[$buffer getMaster] getName]
  # a delay buffer that the clock hook chose keeps its cell
  if {[string match *_clock_delay* [$buffer getName]]} {
    continue
  }
  if {[regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    $buffer swapMaster [[ord::get_db] findMaster $twin]
    puts "eco: [$inst getName] clock driver [$buffer getName] $name to $twin"
  }
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../base/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
