# the worst setup path into each endpoint, one row each: slack, start, end, cell stages and the cells
proc dump_worst_paths {file corner count} {
  set out [open $file w]
  puts $out "slack_ps\tstart\tend\tstages\tcells"
  set unread 0
  set paths [find_timing_paths -path_delay max -corner $corner -group_path_count $count -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set cells {}
    # a path whose points can't be read keeps its slack, with -1 stages and no cells, and is counted
    if {[catch {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} continue
        set cell [get_full_name [get_cells -of_objects $pin]]
        if {[lindex $cells end] ne $cell} {
          lappend cells $cell
        }
      }
    } message]} {
      incr unread
      set cells {}
      set stages -1
    } else {
      # the start register or macro is no stage of its own
      set stages [expr {max(0, [llength $cells] - 1 - ([string first / $end] >= 0))}]
    }
    puts $out [format "%.2f\t%s\t%s\t%d\t%s" [get_property $path slack] $start $end $stages [join $cells " "]]
  }
  close $out
  puts "worst paths: [llength $paths] written to $file, $unread of them without their points"
}

# memories between a path into their inputs and a path out of their read data: the two slacks and their sum,
# which no shift of the memory's clock changes; the read data's worst path is given twice, into any register and
# into the lookup's own registers, leaving out the BIST engines' compare (bist_pattern)
proc report_memory_pairs {corner pattern bist_pattern} {
  foreach inst [lsort [lmap cell [get_cells -hierarchical $pattern] {get_full_name $cell}]] {
    set clock_pins [get_pins $inst/clk]
    set inputs [get_pins -of_objects [get_cells $inst] -filter "direction == input"]
    set inputs [lsearch -all -inline -not -exact $inputs [lindex $clock_pins 0]]
    set into [find_timing_paths -path_delay max -corner $corner -to $inputs -group_path_count 1]
    set out [find_timing_paths -path_delay max -corner $corner -from $clock_pins -group_path_count 400 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $into] || ![llength $out]} {
      error "memory $inst: no path on one side"
    }
    set lookup ""
    foreach path $out {
      if {![string match $bist_pattern [get_full_name [get_property $path endpoint]]]} {
        set lookup $path
        break
      }
    }
    if {$lookup eq ""} {
      error "memory $inst: no path out of the read data outside the BIST engines"
    }
    set into_slack [get_property [lindex $into 0] slack]
    set out_slack [get_property [lindex $out 0] slack]
    set lookup_slack [get_property $lookup slack]
    puts [format "memory %s into %.2f (%s) out %.2f (%s) sum %.2f lookup out %.2f (%s) sum %.2f" $inst \
      $into_slack [get_full_name [get_property [lindex $into 0] startpoint]] \
      $out_slack [get_full_name [get_property [lindex $out 0] endpoint]] [expr {$into_slack + $out_slack}] \
      $lookup_slack [get_full_name [get_property $lookup endpoint]] [expr {$into_slack + $lookup_slack}]]
  }
}
