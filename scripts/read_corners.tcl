# slow and fast corners by default, typical on request (READ_CORNERS)
# kit cells of every threshold at SS, TT and FF, and the macros' views, which have a typical corner only
set corners {slow fast}
if {[info exists ::env(READ_CORNERS)]} {
  set corners $::env(READ_CORNERS)
}
define_corners {*}$corners
set cell_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach {corner process} {slow SS typical TT fast FF} {
  if {$corner ni $corners} continue
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${process}_nldm_211120.lib.gz INVBUF_${vt}_${process}_nldm_220122.lib.gz \
        OA_${vt}_${process}_nldm_211120.lib.gz SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
        SEQ_${vt}_${process}_nldm_220123.lib] {
      read_liberty -corner $corner $cell_dir/asap7sc7p5t_$name
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner $lib
  }
}
