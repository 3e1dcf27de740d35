# threshold swaps on the paths that still miss setup after repair
# Every cell on the worst paths under SLVT_SWAP_SLACK takes its SLVT twin, which keeps its footprint and so needs
# no room. Macros, partitions, dont_touch cells and cells without a twin stay. Rounds end when no path is under
# that slack, when a round swaps nothing, or after SLVT_SWAP_ROUNDS.
proc slvt_twin {master} {
  if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} twin]} {
    return ""
  }
  if {[get_lib_cells -quiet */$twin] eq ""} {
    return ""
  }
  return $twin
}

set swap_below 0
if {[info exists ::env(SLVT_SWAP_SLACK)]} {
  set swap_below $::env(SLVT_SWAP_SLACK)
}
set swapped_total 0
for {set round 1} {$round <= $::env(SLVT_SWAP_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $swap_below]
  if {![llength $paths]} {
    break
  }
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set swapped 0
  foreach name [dict keys $cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set twin [slvt_twin [[$inst getMaster] getName]]
    if {$twin ne ""} {
      replace_cell $name $twin
      incr swapped
    }
  }
  estimate_parasitics -placement
  puts [format "slvt swap round %d: %d endpoints under the slack, %d cells swapped, worst slack %.2f" $round [llength $paths] \
    $swapped [worst_slack -max]]
  incr swapped_total $swapped
  if {!$swapped} {
    break
  }
}
puts "slvt swap: $swapped_total cells"
