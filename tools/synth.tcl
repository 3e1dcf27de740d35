# gatesyn tools/synth.tcl LEVEL OUTPUT SDC THREADS RTL_FILES..
lassign $argv level output sdc threads
set rtl_files [lrange $argv 4 end]
file mkdir $output
set_thread_count $threads

# libraries: SS, macros last
# the partition's compare stages need SLVT on their critical paths; the top keeps LVT and RVT
switch $level {
  field_tree {
    set vts {LVT RVT SLVT}
    set macros {fakeram7_64x256 fakeram_256x128}
    set boxes {}
  }
  classifier {
    set vts {LVT RVT}
    set macros {fakeram7_256x256}
    set boxes {field_tree}
  }
  default {
    error "unknown level $level"
  }
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
  foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                 SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# cells kept out
# DFFHQx4 has no scan twin, so flops map to DFFHQN, which the layout swaps to SDFH; scan flops come only from
# that swap, and ICGx1_ASAP7_75t_R is the one clock gate
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
              ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL}

# design
set box_options {}
foreach box $boxes {
  lappend box_options -blackbox $box
}
# defines of the build, from SYNTH_DEFINES (empty for the 4,096 build)
set define_options {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach name $::env(SYNTH_DEFINES) {
    lappend define_options -define $name
  }
}
read_rtl -top $level {*}$box_options {*}$define_options {*}$rtl_files

# registers as written, true polarity, for the equivalence check and the reset check
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates where they pay
set_clock_gating -auto -cells ICGx1_ASAP7_75t_R

# a level's own constraints may wrap those of another folder beside it (the speed grade's period)
set sdc_dirs {}
foreach dir [lsort [glob -type d [file join [file dirname [file dirname $sdc]] *]]] {
  lappend sdc_dirs -read_dir $dir
}
read_sdc -read_dir /opt/signoff {*}$sdc_dirs $sdc
synthesize -stages $output/stages
write_hints $output/hints

report_results
stat
write_netlist $output/$level.v
