# a copy of a routed level in which the register nearest to a spare flop is renamed as a spare flop
# Its clock stays on its leaf net, so the clock check has to count it as a sink, as it would a spare put to use.

read_db $::env(SPARE_FLOP_ODB)
set block [ord::get_db_block]

set spares {}
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_c* [$inst getName]]} {
    lappend spares $inst
  } else {
    lappend registers $inst
  }
}
if {[llength $spares] == 0 || [llength $registers] == 0} {
  error "no spare flop or no register in $::env(SPARE_FLOP_ODB)"
}

set spare_box [[lindex $spares 0] getBBox]
set nearest ""
set best 1e30
foreach register $registers {
  set box [$register getBBox]
  set distance [expr {abs([$box xMin] - [$spare_box xMin]) + abs([$box yMin] - [$spare_box yMin])}]
  if {$distance < $best} {
    set best $distance
    set nearest $register
  }
}

set old_name [$nearest getName]
set new_name spare_c99_flop_0
$nearest rename $new_name
puts "renamed register: $old_name"
puts "spare flops on tie nets: [llength $spares]"

write_db $::env(SPARE_FLOP_OUT)
