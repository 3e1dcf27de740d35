set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# macros by master and slice
set level2 {}
set low_slice {}
set high_slice {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram7_64x256 { lappend level2 $inst }
    fakeram_256x128 {
      switch -glob $name {
        *bank0.*_low.* { lappend low_slice $inst }
        *bank0.*_high.* { lappend high_slice $inst }
        default { error "level-3 macro $name is not a slice of bank 0" }
      }
    }
  }
}
if {[llength $level2] != 1 || [llength $low_slice] != 1 || [llength $high_slice] != 1} {
  error [format "expected one fakeram7_64x256 and one low and one high fakeram_256x128, found %d, %d and %d" \
    [llength $level2] [llength $low_slice] [llength $high_slice]]
}
set level2 [lindex $level2 0]
set low_slice [lindex $low_slice 0]
set high_slice [lindex $high_slice 0]

# macro grid
# y on a multiple of 2.16 um puts the macro on a row edge and its M4 pins on M4 tracks
proc snap {value pitch} {
  expr {floor($value / $pitch + 1e-6) * $pitch}
}
set row_pitch 2.16
set site_pitch 0.054
set level2_gap 4.0
set east_margin 2.0
set halo 2.0

set level3_master [$low_slice getMaster]
set level3_width [expr {[$level3_master getWidth] / double($dbu)}]
set level3_height [expr {[$level3_master getHeight] / double($dbu)}]
set level2_width [expr {[[$level2 getMaster] getWidth] / double($dbu)}]

# heights
# Centred and level with each other as in the 4,096 partition, the pair left an 18.0 um band north of it for the
# read, correction and compare logic of the 233 level-3 bits, and the level-2 memory a 16.7 um band south of it
# for its own. Both bands overflowed at global route (ft2k-01). The pair is placed 8.64 um below centre and the
# level-2 memory 8.64 um above the pair's old south edge, which gives bands of 26.7 um and 25.4 um.
set level3_y [expr {[snap [expr {($core_bottom + $core_top - $level3_height) / 2}] $row_pitch] - 4 * $row_pitch}]
set level2_y [expr {$level3_y + 8 * $row_pitch}]

# level 3, one pair facing across the pin channel
# both halves are flipped about x (R180 and MX), which puts the address pins at the south end of the channel and
# the read data at the north end
# The channel is 2 um wider than in the 4,096 partition, because the read data of both slices leave through its
# north end. Each channel of the 4,096 partition carries one slice.
set channel 12.0
set high_x [snap [expr {$core_right - $east_margin - $level3_width}] $site_pitch]
place_macro -macro_name [$high_slice getName] -location [list $high_x $level3_y] -orientation MX
set low_x [snap [expr {$high_x - $channel - $level3_width}] $site_pitch]
place_macro -macro_name [$low_slice getName] -location [list $low_x $level3_y] -orientation R180

# level 2, pins west
set level2_x [snap [expr {$low_x - $level2_gap - $level2_width}] $site_pitch]
if {$level2_x < $core_left + 8.0} {
  error [format "level-2 macro at x %.2f leaves under 8 um for the logic at its pins" $level2_x]
}
place_macro -macro_name [$level2 getName] -location [list $level2_x $level2_y] -orientation R0

# keep-outs
set macros [list $level2 $low_slice $high_slice]
foreach inst $macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "macro %-40s %-16s %-4s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
