# spares stay where detailed placement left them, through the tree, repair and routing
set locked 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr locked
  }
}
puts "spare cells locked: $locked"
