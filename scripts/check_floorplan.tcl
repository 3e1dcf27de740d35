# openroad -exit scripts/check_floorplan.tcl, with FLOORPLAN_DEF and FLOORPLAN_CONFIG set
# exits 1 if any target is missed or can't be checked

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(FLOORPLAN_DEF)
set config_file $::env(FLOORPLAN_CONFIG)
set utilization_target 53.0
set utilization_tolerance 1.0
# a placed partition is checked against the target less the growth that the clock tree, hold repair and routing
# add, measured from placement to the routed partition (51.2% to 52.9%, ft-06)
set utilization_growth 0.0
if {[info exists ::env(FLOORPLAN_STAGE)] && $::env(FLOORPLAN_STAGE) eq "place"} {
  set utilization_growth 1.7
}
set halo_least 2.0
set chain_limit 300
set balance_limit 0.10

set failures 0
proc result {ok text} {
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr ::failures
  }
}

# flow settings, after those of the other levels' configurations that this one includes from flow/
proc config_text {file} {
  set root [file dirname [file dirname [file dirname [file normalize $file]]]]
  set text [read [open $file]]
  set included {}
  foreach {line name} [regexp -all -inline -line {^include (.+?)\s*$} $text] {
    set path [file normalize [string map [list {$(PROJECT_ROOT)} $root] $name]]
    if {[file dirname [file dirname $path]] eq "$root/flow" && [file isfile $path]} {
      append included [config_text $path] "\n"
    }
  }
  return "$included$text"
}
set config [config_text $config_file]
proc setting {name} {
  set found [regexp -all -inline -line "^export $name\\s*\\??=\\s*(.*)$" $::config]
  if {![llength $found]} {
    error "$::config_file sets no $name"
  }
  string trim [lindex $found end]
}
set min_layer [setting MIN_ROUTING_LAYER]
set max_layer [setting MAX_ROUTING_LAYER]
set chain_count [setting FIELD_SCAN_CHAINS]
result [expr {$max_layer eq "M5"}] "routing layers: top signal layer $max_layer (M5)"
result [expr {[setting FIELD_SCAN_CHAIN_LIMIT] <= $chain_limit}] "scan chain limit [setting FIELD_SCAN_CHAIN_LIMIT] (at most $chain_limit)"

# layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef] {
  read_lef $lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_256x128.lef
read_def $def_file
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]

# utilization: cells, taps and macros over the core, fill and decap aside
set area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    continue
  }
  set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {![string match TAP* $name]} {
    lappend cells $inst
  }
}
set utilization [expr {100 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
set utilization_expected [expr {$utilization_target - $utilization_growth}]
result [expr {abs($utilization - $utilization_expected) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (%.1f +- %.0f), core %.2f x %.2f um" $utilization $utilization_expected \
     $utilization_tolerance [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]

# macros: orientation and keep-outs
set level3 {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  set orient [$inst getOrient]
  if {$master eq "fakeram7_64x256"} {
    result [expr {$orient eq "R0"}] "level-2 macro [$inst getName] in $orient (R0, pins west)"
  } elseif {$master eq "fakeram_256x128"} {
    lappend level3 $inst
  } else {
    result 0 "unexpected macro [$inst getName] ($master)"
  }
}
# a configuration that gives FIELD_LEVEL3_PAIRS is held to that many pairs; without it, two or four macros pass
set level3_pairs ""
if {[regexp -line {^export FIELD_LEVEL3_PAIRS\s*\??=\s*(\S+)} $config -> level3_pairs]} {
  result [expr {[llength $level3] == 2 * $level3_pairs}] "[llength $level3] level-3 macros ([expr {2 * $level3_pairs}])"
} else {
  result [expr {[llength $level3] in {2 4}}] "[llength $level3] level-3 macros"
}

# level-3 pairs: west to east each pair is a macro mirrored in y whose pins face the other across a channel;
# both may also be flipped in x (R180 and MX)
# two pairs each hold one slice of both banks, and a single pair holds both slices of bank 0
set level3 [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $level3]
foreach {west east} $level3 {
  set pair_ok [expr {([$west getOrient] eq "MY" && [$east getOrient] eq "R0")
                     || ([$west getOrient] eq "R180" && [$east getOrient] eq "MX")}]
  set west_low [string match *_low.* [$west getName]]
  set east_low [string match *_low.* [$east getName]]
  if {$level3_pairs eq "1"} {
    set content_ok [expr {$west_low != $east_low && [string match *bank0.* [$west getName]]
                          && [string match *bank0.* [$east getName]]}]
    set content "low and high slice of bank 0"
  } else {
    set content_ok [expr {$west_low == $east_low}]
    set content "same slice"
  }
  result [expr {$pair_ok && $content_ok}] \
    "level-3 pair [$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) face each other, $content"
}

set blockages [lmap blockage [$block getBlockages] {$blockage getBBox}]
foreach inst $macros {
  set box [$inst getBBox]
  set covered 0
  foreach blockage $blockages {
    if {[$blockage xMin] <= [$box xMin] - $halo_least * $dbu && [$blockage yMin] <= [$box yMin] - $halo_least * $dbu
        && [$blockage xMax] >= [$box xMax] + $halo_least * $dbu && [$blockage yMax] >= [$box yMax] + $halo_least * $dbu} {
      set covered 1
    }
  }
  set intruders 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > [$box xMin] - $halo_least * $dbu && [$cell_box xMin] < [$box xMax] + $halo_least * $dbu
        && [$cell_box yMax] > [$box yMin] - $halo_least * $dbu && [$cell_box yMin] < [$box yMax] + $halo_least * $dbu} {
      incr intruders
    }
  }
  result [expr {$covered && $intruders == 0}] "keep-out of $halo_least um round [$inst getName]: blockage $covered, cells inside $intruders"
}

# pin sides and layers
set sides {
  west {M4 {clk rst_n key_in_* cfg_* bist_start}}
  east {M4 {label_out_* ecc_corrected bist_done* bist_fail*}}
  south {M5 {scan_en scan_in* scan_out*}}
}
set misplaced {}
set unplaced 0
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  dict for {edge rule} $sides {
    foreach pattern [lindex $rule 1] {
      if {[string match $pattern $name]} {
        set side $edge
        set layer [lindex $rule 0]
      }
    }
  }
  set pins [$port getBPins]
  if {$side eq "" || [llength $pins] == 0} {
    lappend misplaced $name
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set on_edge [switch $side {
        west {expr {[$box xMin] == [$die xMin]}}
        east {expr {[$box xMax] == [$die xMax]}}
        south {expr {[$box yMin] == [$die yMin]}}
      }]
      if {!$on_edge || [[$box getTechLayer] getName] ne $layer} {
        lappend misplaced $name
      }
    }
  }
}
result [expr {[llength $misplaced] == 0}] "pin sides and layers: [llength [$block getBTerms]] ports, misplaced: [lrange $misplaced 0 9]"

# supply pins on M5 only
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
result [expr {[dict keys $supply_layers] eq {M5}}] "supply pin layers: [dict keys $supply_layers] (M5)"

# signal wires within the routing layers, once routed
# read from the DEF's NETS section: every wire segment names its layer after ROUTED or NEW, and every via its
# name, whose top layer the technology or the DEF's own vias give
set tech [[$block getDataBase] getTech]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
proc level_of {tech block name} {
  set layer [$tech findLayer $name]
  if {$layer ne "NULL"} {
    return [$layer getRoutingLevel]
  }
  foreach via [list [$tech findVia $name] [$block findVia $name]] {
    if {$via ne "NULL"} {
      return [[$via getTopLayer] getRoutingLevel]
    }
  }
  return -1
}
set routed 0
set above 0
set unknown {}
set in_nets 0
set net_routed 0
set net_above 0
set def_channel [open $def_file]
while {[gets $def_channel line] >= 0} {
  if {[regexp {^NETS\s} $line]} {
    set in_nets 1
    continue
  }
  if {!$in_nets} {
    continue
  }
  if {[regexp {^\s*-\s} $line] || [regexp {^END NETS} $line]} {
    incr routed $net_routed
    incr above $net_above
    set net_routed 0
    set net_above 0
    if {[regexp {^END NETS} $line]} {
      break
    }
  }
  foreach {match layer rest} [regexp -all -inline {(?:ROUTED|NEW)\s+(\S+)([^N]*)} $line] {
    set net_routed 1
    foreach name [concat $layer [regexp -all -inline {[A-Za-z][A-Za-z0-9_]*} [regsub -all {\([^)]*\)} $rest ""]]] {
      if {$name in {RECT MASK VIRTUAL STYLE TAPER TAPERRULE SHAPE}} {
        continue
      }
      set level [level_of $tech $block $name]
      if {$level < 0} {
        dict set unknown $name 1
      } elseif {$level > $max_level} {
        set net_above 1
      }
    }
  }
}
close $def_channel
if {[dict size $unknown]} {
  result 0 "routing layers: DEF names unknown to the technology: [lrange [dict keys $unknown] 0 9]"
} elseif {$routed} {
  result [expr {$above == 0}] "signal nets above $max_layer: $above of $routed routed"
} else {
  puts "note  no signal wires yet, so the routing layers are checked in the settings only"
}

# scan chains: scan_in[i] through SI and QN to scan_out[i]
# the next flop on a scan path and whether the path reaches the scan output, through buffers and inverters
proc follow_scan {net port_name} {
  set next "NULL"
  set reaches_port 0
  set nets [list $net]
  for {set depth 0} {$depth < 24 && [llength $nets]} {incr depth} {
    set further {}
    foreach current $nets {
      foreach out [$current getBTerms] {
        if {[$out getName] eq $port_name} {
          set reaches_port 1
        }
      }
      foreach pin [$current getITerms] {
        if {[$pin isOutputSignal]} {
          continue
        }
        set inst [$pin getInst]
        set master [[$inst getMaster] getName]
        if {[[$pin getMTerm] getName] eq "SI"} {
          set next $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend further [$out getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  list $next $reaches_port
}

# spare flops are off the chains, with every input tied, until an ECO puts them to use (Plan, Spare cells)
set scan_flops 0
set spare_flops 0
foreach cell $cells {
  if {![string match SDFH* [[$cell getMaster] getName]]} {
    continue
  }
  if {[string match spare_c* [$cell getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set placed [expr {[llength $cells] > 0 && [[lindex $cells 0] isPlaced]}]
set lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set ends_on_port 0
  set seen {}
  while {$net ne "NULL"} {
    lassign [follow_scan $net "scan_out\[$chain\]"] next reaches_port
    if {$next eq "NULL" || [dict exists $seen [$next getName]]} {
      set ends_on_port $reaches_port
      break
    }
    dict set seen [$next getName] 1
    incr length
    set net [[$next findITerm QN] getNet]
  }
  lappend lengths $length
  if {!$ends_on_port || $length == 0} {
    lappend broken $chain
  }
}
if {[tcl::mathop::+ {*}$lengths] == 0 && !$placed} {
  puts "note  scan chains are stitched after global placement; none in this floorplan ($scan_flops scan flops)"
} else {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set stitched [tcl::mathop::+ {*}$lengths]
  result [expr {[llength $broken] == 0}] "scan chains: $chain_count from scan_in to scan_out, broken: $broken"
  result [expr {$stitched == $scan_flops}] "scan chains hold $stitched of $scan_flops scan flops ($spare_flops spare flops apart)"
  result [expr {$longest <= $chain_limit}] "longest scan chain $longest (at most $chain_limit)"
  result [expr {$longest > 0 && ($longest - $shortest) <= $balance_limit * $longest}] \
    "scan chain balance $shortest to $longest (within [expr {round(100 * $balance_limit)}]%)"
}

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: all passed"
