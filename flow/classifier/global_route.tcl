# capacity held back per layer; M2 also carries the pin access of every cell
set_global_routing_layer_adjustment M2 0.3
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0.2
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.1
set_routing_layers -signal M2-M7
set_routing_layers -clock M2-M7

# hold delay cells
# The flow bars DONT_USE_CELLS again ahead of its repair at global route, so the cells that a level frees for hold
# repair (HOLD_DELAY_CELLS, post_cts.tcl) come off that list for this stage as well.
if {[info exists ::env(HOLD_DELAY_CELLS)]} {
  set barred {}
  foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    if {[get_name $cell] ni $::env(HOLD_DELAY_CELLS)} {
      lappend barred [get_name $cell]
    }
  }
  set ::env(DONT_USE_CELLS) [lsort -unique $barred]
}
