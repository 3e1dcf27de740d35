# one corner a session: with several corners loaded, every model would get the slow clock-to-output
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set project [file normalize [file join [file dirname [info script]] ../..]]
set process [dict get {slow SS typical TT fast FF} $corner]

# libraries of the corner, then the macros' zero-power views
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram_256x128} {
  read_liberty $project/build/views/$macro.lib
}

# layout and parasitics
read_db $::env(STAGE_ODB)
set spef [file rootname $::env(STAGE_ODB)].spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  puts "views: no $spef, parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# functional mode, no port drivers
set ::clock_tree_built 1
if {[info exists ::env(VIEW_SDC)]} {
  read_sdc $::env(VIEW_SDC)
} else {
  read_sdc $project/constraints/field_tree/views.sdc
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $view_dir
write_timing_model -library_name field_tree_$corner $view_dir/field_tree_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/field_tree.lef
}
