set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set west_strip $::env(WEST_STRIP_WIDTH)
set partition [[ord::get_db] findMaster field_tree]
set east_strip_x [expr {$west_strip + $::env(PARTITION_CHANNEL) + 2 * [$partition getWidth] / double($dbu)}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# west edge
set_io_pin_constraint -region left:* -pin_names [ports_matching {clk rst_n ring_clk ring_rst_n key_in_* pay_in_*}]

# east edge
set_io_pin_constraint -region right:* -pin_names [ports_matching {act_out_* pay_out_*}]

# ring, north edge over the west strip
set_io_pin_constraint -region top:1-[expr {$west_strip - 1}] -pin_names [ports_matching {ring_in_* ring_out_*}]

# scan, south edge: chains of the west column in the west strip, the rest in the east strip
# The top's own chains take their ports west to east in the order of their flops, so a level that sets
# TOP_WEST_SCAN_CHAINS puts that many of them, the westmost, in the west strip with their flops.
set top_first_chain $::env(TOP_SCAN_FIRST_CHAIN)
set top_west_chains 0
if {[info exists ::env(TOP_WEST_SCAN_CHAINS)]} {
  set top_west_chains $::env(TOP_WEST_SCAN_CHAINS)
}
set west_chains {scan_en}
set east_chains {}
foreach name [ports_matching {scan_in* scan_out*}] {
  regexp {\[(\d+)\]} $name -> bit
  if {$bit < 40 || ($bit >= $top_first_chain && $bit < $top_first_chain + $top_west_chains)} {
    lappend west_chains $name
  } else {
    lappend east_chains $name
  }
}
set_io_pin_constraint -region bottom:1-[expr {$west_strip - 1}] -pin_names $west_chains
set_io_pin_constraint -region bottom:[expr {$east_strip_x + 1}]-[expr {$die_width - 1}] -pin_names $east_chains
