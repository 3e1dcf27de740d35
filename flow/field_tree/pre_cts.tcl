# macro clock pins off the clock net
# the tree builder would give the macros a tree of their own; they go onto the register tree after CTS
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "macro [$inst getName] has no clock net"
  }
  lappend ::macro_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "macro clocks: [llength $::macro_clock_pins] pins taken off for CTS"

# clock port buffer
# The flow drives the clock port with a small buffer, as the top's tree does. Left to itself, the tree builder
# then put a root buffer at the port in some placements and not in others, one stage more or less for the whole
# tree: the spare cells alone moved it from 7 to 9 levels. A BUFx16f at the port, there before the tree is built,
# makes that stage the same in every layout.
set port [$block findBTerm clk]
set port_box [$port getBBox]
set buffer [insert_buffer -net clk -buffer_cell BUFx16f_ASAP7_75t_L -buffer_name clk_port_buffer -net_name clk_port]
set port_buffer [$block findInst [get_full_name $buffer]]
$port_buffer setLocation [$port_box xMax] [$port_box yMin]
$port_buffer setPlacementStatus PLACED
detailed_placement
puts "clock port buffer: [get_full_name $buffer] at [$port_buffer getLocation]"
