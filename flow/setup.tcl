set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set_thread_count $::env(THREADS)

# LAYOUT VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# TIMING VIEWS
# The kit's fast RVT library carries a later revision of the xp5 XOR cells,
# whose arcs differ from the slow corner's. Those cells are never used.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {ss ff}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}
