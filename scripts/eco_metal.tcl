source $::env(SCRIPTS_DIR)/load.tcl
load_design ../$::env(ECO_BASE_VARIANT)/5_route.odb ../$::env(ECO_BASE_VARIANT)/5_route.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$::env(ECO_SPARE_REACH) * $dbu}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc find_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# free spares: every input still on the cluster's tie net, every output unconnected
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster kind]} {
    continue
  }
  if {$kind in {tielo tiehi}} {
    continue
  }
  set tie_net spare_c${cluster}_low
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie_net)} {
      set unused 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend free $kind $inst
  }
}
dict for {kind insts} $free {
  puts "eco: [llength $insts] free spares of kind $kind"
}

# the nearest free spare of a kind; the change is refused when none lies within reach
proc take_spare {kind x y} {
  global free reach dbu
  if {![dict exists $free $kind]} {
    error "eco refused: no free spare of kind $kind"
  }
  set best ""
  set best_distance 0
  foreach inst [dict get $free $kind] {
    lassign [center $inst] sx sy
    set distance [expr {hypot($sx - $x, $sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $reach} {
    error [format "eco refused: no free spare of kind %s within %.1f um of (%.2f, %.2f)" $kind \
      [expr {$reach / $dbu}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
  $best setDoNotTouch 0
  puts [format "eco: %s (%s) taken, %.1f um from where it is needed" [$best getName] [[$best getMaster] getName] \
    [expr {$best_distance / double($dbu)}]]
  return $best
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc output_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# the change
# insert KIND INST PIN    a one-input spare between INST/PIN and the net that drove it
# add NAME KIND NEAR      a spare of KIND nearest to instance NEAR, called NAME in later lines
# connect CELL PIN NET    CELL an instance or an added NAME; NET is made if it does not exist
# disconnect INST PIN
set changes {}
set change_file [open $::env(ECO_CHANGE)]
while {[gets $change_file line] >= 0} {
  set line [string trim [lindex [split $line #] 0]]
  if {$line ne ""} {
    lappend changes $line
  }
}
close $change_file
if {[llength $changes] == 0} {
  error "eco: no change in $::env(ECO_CHANGE)"
}

source_step_tcl PRE GLOBAL_ROUTE
global_route -start_incremental

set added {}
set touched {}
foreach change $changes {
  set words [regexp -all -inline {\S+} $change]
  switch -- [lindex $words 0] {
    insert {
      lassign $words - kind inst_name pin_name
      set inst [find_inst $inst_name]
      set iterm [find_pin $inst $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "eco: $inst_name/$pin_name is not connected"
      }
      lassign [center $inst] x y
      set spare [take_spare $kind $x $y]
      set inputs [input_pins $spare]
      if {[llength $inputs] != 1} {
        error "eco: insert takes a one-input cell, $kind has [llength $inputs] inputs"
      }
      set tie [[lindex $inputs 0] getNet]
      lappend touched [$tie getName] [$net getName]
      [lindex $inputs 0] disconnect
      [lindex $inputs 0] connect $net
      $iterm disconnect
      set new_net [odb::dbNet_create $block eco_[$spare getName]]
      [output_pin $spare] connect $new_net
      $iterm connect $new_net
      lappend touched [$new_net getName]
      puts "eco: [$spare getName] inserted before $inst_name/$pin_name on [$net getName]"
    }
    add {
      lassign $words - name kind near
      lassign [center [find_inst $near]] x y
      set spare [take_spare $kind $x $y]
      dict set added $name $spare
      foreach iterm [input_pins $spare] {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    connect {
      lassign $words - cell pin_name net_name
      set inst [expr {[dict exists $added $cell] ? [dict get $added $cell] : [find_inst $cell]}]
      set iterm [find_pin $inst $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
      }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
      }
      $iterm connect $net
      lappend touched $net_name
    }
    disconnect {
      lassign $words - inst_name pin_name
      set iterm [find_pin [find_inst $inst_name] $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [[$iterm getNet] getName]
        $iterm disconnect
      }
    }
    default {
      error "eco: unknown change: $change"
    }
  }
}

# every input of a used spare is driven
dict for {name spare} $added {
  foreach iterm [input_pins $spare] {
    if {[$iterm getNet] eq "NULL"} {
      error "eco: $name ([$spare getName]) input [[$iterm getMTerm] getName] left open"
    }
  }
}

# reroute the nets whose pins changed
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $touched] nets rerouted: $touched"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_metal_eco_drc.rpt -droute_end_iter 64 -verbose 1
set drc_file $::env(REPORTS_DIR)/5_5_metal_eco_drc.rpt
set violations 0
if {[file exists $drc_file]} {
  set report [open $drc_file]
  set violations [regexp -all {violation type} [read $report]]
  close $report
}
if {$violations > 0} {
  error "eco: $violations routing violations after the reroute"
}

write_db $::env(RESULTS_DIR)/5_route.odb
file copy -force $::env(RESULTS_DIR)/../$::env(ECO_BASE_VARIANT)/5_route.sdc $::env(RESULTS_DIR)/5_route.sdc
