# Liberty of the three Vt flavours and the level's macros (MACRO_LIBS, typical view only), at one corner
# (LIB_CORNER: SS, the default, TT or FF), or at several named corners when the caller has run
# define_corners and set ::liberty_corners to pairs of corner and kit corner (slow SS fast FF). There,
# MACRO_LIBS_SLOW and MACRO_LIBS_FAST replace MACRO_LIBS when they are set.

# Each group is read from exactly one release, the one that sign-off's corners use. At FF the kit's
# SIMPLE_RVT file of 211120 is a link to the one of 250407, so a wildcard read that library twice.
proc liberty_files { lib_corner } {
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
      set path $::env(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_${release}
      if { ![file exists $path] } {
        error "read_libs: no Liberty $path"
      }
      lappend files $path
    }
  }
  return $files
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if { [info exists ::liberty_corners] } {
  foreach {corner lib_corner} $::liberty_corners {
    foreach lib [liberty_files $lib_corner] {
      read_liberty -corner $corner $lib
    }
    set macro_variable MACRO_LIBS_[string toupper $corner]
    set macro_libs [expr { [info exists ::env($macro_variable)] ? $::env($macro_variable) : $::env(MACRO_LIBS) }]
    foreach lib $macro_libs {
      read_liberty -corner $corner $lib
    }
  }
} else {
  set lib_corner [expr { [info exists ::env(LIB_CORNER)] ? $::env(LIB_CORNER) : "SS" }]
  foreach lib [liberty_files $lib_corner] {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}
