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
