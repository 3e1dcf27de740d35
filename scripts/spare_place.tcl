# spare-cell clusters from the plan, inputs tied low by the cluster's own tie cell
# The spares go in once the clock tree is built. Placed earlier, they moved the cells around them and the rows
# that the tree builder had for its buffers, and the partition's tree came out two levels deeper.
# Repair and resizing leave dont_touch cells alone. Spare flops stay free of it, because a dont_touch flop
# stops the tree builder; their clocks are tied, so they sit on no timing path and no tree.

set block [ord::get_db_block]
set db [ord::get_db]
set plan [open $::env(SPARE_PLAN)]
gets $plan header
set cells {}
while {[gets $plan line] >= 0} {
  lassign [split $line ,] cluster name kind master x y orient
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spare $name: no master $master"
  }
  $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend cells $cluster [list $inst $kind]
}
close $plan

dict for {cluster members} $cells {
  set tie_net [odb::dbNet_create $block [format spare_c%02d_low $cluster]]
  foreach member $members {
    lassign $member inst kind
    if {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_net
      continue
    }
    if {$kind eq "tiehi"} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        $pin connect $tie_net
      }
    }
  }
}
global_connect

# spares into the free sites nearest their planned places, every other cell held where it stands
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_c* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# spares stay where they are now, through repair and routing
set count 0
dict for {cluster members} $cells {
  foreach member $members {
    lassign $member inst kind
    if {$kind ne "flop"} {
      $inst setDoNotTouch 1
    }
    $inst setPlacementStatus FIRM
    incr count
  }
}
puts "spare cells: $count in [dict size $cells] clusters, placed after the clock tree and locked"
