# ===========================================================================
# slow_views.tcl
# Reads the kit's Liberty views that a database uses
# ===========================================================================

# Standard cells first, so that the SDC takes their time unit. Some FF views
# come in two releases; the older one is the one the flow reads.
proc read_corner_views {platform_dir corner} {
  foreach tag {L R SL} {
    set families {}
    foreach lib [lsort [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_${tag}VT_${corner}_nldm_*.lib*]] {
      regexp {^asap7sc7p5t_([A-Z]+)_} [file tail $lib] -> family
      if {[string match *FAKE* $lib] || $family in $families} continue
      lappend families $family
      read_liberty $lib
    }
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_256x32} {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
  }
}

proc read_slow_views {platform_dir} {
  read_corner_views $platform_dir SS
}
