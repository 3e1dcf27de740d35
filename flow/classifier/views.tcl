# one corner a session: with several corners loaded, every model would get the slow clock-to-output
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set project [file normalize [file join [file dirname [info script]] ../..]]
set process [dict get {slow SS typical TT fast FF} $corner]
set_thread_count $::env(VIEW_THREADS)

# libraries of the corner, the partition's view and the rule memories
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*] 0]
  }
}
read_liberty $::env(FIELD_TREE_VIEWS)/field_tree_$corner.lib
read_liberty $project/build/views/fakeram7_256x256.lib

# layout and the final report's parasitics
read_db $::env(STAGE_ODB)
read_spef [file rootname $::env(STAGE_ODB)].spef

# functional mode, no port drivers
set ::clock_tree_built 1
if {[info exists ::env(VIEW_SDC)]} {
  read_sdc $::env(VIEW_SDC)
} else {
  read_sdc $project/constraints/classifier/views.sdc
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $view_dir
write_timing_model -library_name classifier_$corner $view_dir/classifier_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/classifier.lef
}
