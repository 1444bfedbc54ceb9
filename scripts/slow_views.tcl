# ===========================================================================
# slow_views.tcl
# Reads the slow-corner Liberty views that a database uses
# ===========================================================================

# Standard cells first, so that the SDC takes their time unit
proc read_slow_views {platform_dir} {
  foreach tag {L R SL} {
    foreach lib [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_SS_nldm_*.lib*]] {
      if {![string match *FAKE* $lib]} {
        read_liberty $lib
      }
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}
