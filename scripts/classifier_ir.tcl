# static IR drop of the classifier top, fed at the bump pads, with the drop at each partition's pins

set out $::env(IR_OUT)
file mkdir $out

foreach lef $::env(IR_LEFS) { read_lef $lef }
foreach lib $::env(IR_LIBS) { read_liberty $lib }
read_def $::env(IR_DEF)

# partition supply pins
# The partition's abstract here has its M5 straps cut into pins of their own (scripts/ir_instances.py), which
# the layout does not connect, so each is joined to its net by name.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "field_tree"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} continue
    if {[regexp {^(VDD|VSS)(_\d+)?$} [[$iterm getMTerm] getName] -> net_name]} {
      $iterm connect [$block findNet $net_name]
      $iterm setSpecial
    }
  }
}
if {[info exists ::env(IR_SDC)] && $::env(IR_SDC) ne ""} { read_sdc $::env(IR_SDC) }

# layer resistances
# The platform gives M8 and M9 none, which stops the solver. They take M7's resistance per length, the
# largest that the platform gives an upper layer, so their drop errs high.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 1.25311E-02
set_layer_rc -layer M9 -resistance 1.25311E-02
set tech [ord::get_db_tech]
foreach layer {M5 M6 M7 M8 M9} {
  puts [format "ir: %s %.4f ohm per square" $layer [[$tech findLayer $layer] getResistance]]
}

# instance powers
# Every top instance draws its power at the peak workload (IR_POWER_TSV, the top's sign-off power by
# instance), each rule memory the specification's figure, and each partition its own run's power, all
# multiplied by IR_SCALE. Instances missing from the list would get the analyser's own default activity.
set scale $::env(IR_SCALE)
set block [ord::get_db_block]
set watts [dict create]
set file [open $::env(IR_POWER_TSV)]
gets $file header
if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] end] ne "total_w"} {
  error "$::env(IR_POWER_TSV): unexpected header"
}
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  dict set watts [lindex $fields 0] [lindex $fields end]
}
close $file

set partitions {}
set totals [dict create cells 0.0 rule_memories 0.0 partitions 0.0]
set missing 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  switch [[$inst getMaster] getName] {
    field_tree {
      lappend partitions $name
      set power [expr {$::env(IR_PARTITION_MW) * 1e-3 * $scale}]
      dict set totals partitions [expr {[dict get $totals partitions] + $power}]
    }
    fakeram7_256x256 {
      set power [expr {$::env(IR_RULE_MACRO_MW) * 1e-3 * $scale}]
      dict set totals rule_memories [expr {[dict get $totals rule_memories] + $power}]
    }
    default {
      if {![dict exists $watts $name]} {
        incr missing
        continue
      }
      set power [expr {[dict get $watts $name] * $scale}]
      dict set totals cells [expr {[dict get $totals cells] + $power}]
    }
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {$missing} { error "$missing instances have no power in $::env(IR_POWER_TSV)" }
set partitions [lsort -dictionary $partitions]
set power_report [open $out/power.rpt w]
dict for {group power} $totals {
  puts $power_report [format "%-14s %8.2f mW" $group [expr {$power * 1e3}]]
}
puts $power_report [format "%-14s %8.2f" scale $scale]
close $power_report

set supply 0.70
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# grid and drop per net
set report [open $out/ir.rpt w]
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $out/$net.grid.rpt
  analyze_power_grid -net $net -vsrc $::env(IR_BUMPS)/$net.vsrc \
    -voltage_file $out/$net.voltage.csv -error_file $out/$net.ir_errors.rpt

  # worst drop at each partition's supply pins
  set worst [dict create]
  set file [open $out/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set instance [lindex [split [lindex $fields 0] /] 0]
    if {$instance ni $partitions} continue
    set volts [lindex $fields end]
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {![dict exists $worst $instance] || $drop > [dict get $worst $instance]} { dict set worst $instance $drop }
  }
  close $file
  foreach instance $partitions {
    if {![dict exists $worst $instance]} { error "$net: no pin voltage found for $instance" }
    set drop [dict get $worst $instance]
    puts $report [format "%-4s %-10s %6.2f mV %5.2f %%" $net $instance [expr {$drop * 1e3}] [expr {$drop / $supply * 100}]]
  }
}
close $report
puts [exec cat $out/ir.rpt]
