# Liberty of the three Vt flavours at one corner (LIB_CORNER: SS, the default, TT or FF) and the
# level's macros (MACRO_LIBS), which have a typical view only
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set lib_corner [expr { [info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS" }]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*] {
      read_liberty $lib
    }
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
