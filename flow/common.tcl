# Settings and timing views shared by the physical design stages

set level $::env(LEVEL)
set build_dir build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_THREADS)

# Slow corner timing views
#
# TIMING_LIBS lists the standard cells ahead of the SRAMs, because the first
# Liberty file read sets the units (ps, fF) of every later SDC command, and the
# fakeram views are in ns and pF.
proc read_slow_corner {} {
  global level
  foreach file $::env(TIMING_LIBS) {
    read_liberty $file
  }
  if {$level eq "lme_top"} {
    read_liberty build/lme_quad/lme_quad.lib
  }
}

# Wire parasitics before extraction
#
# The platform's per-layer values, and its signal estimate, an average that
# suits a block whose nets run on M2 to M5. At lme_top the nets that matter run
# from the strip across a quad, where the quad's abstract leaves only M7, or
# along the channels on M6, so their estimate takes those two layers. With the
# platform's average a 230 um run got a buffer every few microns, which the
# legaliser could only put in the side columns.
proc set_level_wire_rc {{corners {}}} {
  global level platform
  source $platform/setRC.tcl
  if {$level ne "lme_top"} {
    return
  }
  if {[llength $corners]} {
    foreach corner $corners {
      set_wire_rc -signal -layers {M6 M7} -corner $corner
    }
  } else {
    set_wire_rc -signal -layers {M6 M7}
  }
}

# SPEF without the time of writing
#
# write_spef puts the time of writing into the header's *DATE, so that two
# builds of one layout gave different files. The header keeps the field, as
# the format asks, with a fixed text.
proc write_spef_undated {path} {
  write_spef $path
  set file [open $path]
  set text [read $file]
  close $file
  if {![regsub -line {^\*DATE "[^"]*"$} $text {*DATE "not recorded"} text]} {
    error "write_spef_undated: no *DATE line in $path"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}
