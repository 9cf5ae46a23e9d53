#!/bin/sh
# Clock slew at every pin of the clock trees, each corner and mode \
exec env CLOCK_SLEW_LEVELS="$*" sta -no_init -no_splash -threads 4 -exit "$0"

# Each level, corner and mode gets an sta session of its own, because the
# constraints pick the mode and the derates when they are read. This file is
# the driver and, with CLOCK_SLEW_SESSION set, the session too.

set slew_limit 50
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set roles {SS slow TT typical FF fast}
set log_dir build/checks

proc corner_libs {level corner} {
  global kit_libs roles
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      lappend files $kit_libs/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  lappend files $kit_libs/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  lappend files $kit_libs/fakeram_256x128.lib $kit_libs/fakeram7_256x32.lib
  if {$level eq "lme_top"} {
    lappend files build/lme_quad/views/lme_quad_[dict get $roles $corner].lib
  }
  return $files
}

# Session
if {[info exists ::env(CLOCK_SLEW_SESSION)]} {
  lassign $::env(CLOCK_SLEW_SESSION) level corner mode
  foreach file [corner_libs $level $corner] {
    read_liberty $file
  }
  read_verilog build/$level/6_final.v
  link_design $level

  # A corner's own extraction is preferred where the flow writes one
  set spef build/$level/6_final_[dict get $roles $corner].spef
  if {![file exists $spef]} {
    set spef build/$level/6_final.spef
  }
  read_spef $spef
  puts "SPEF $spef"

  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_ROLE [dict get $roles $corner]
  set ::clock_tree_built 1
  read_sdc constraints/$level.sdc

  # Every pin and port that a clock reaches, from the port to the clock pins
  set pins 0
  set over {}
  set worst 0
  set worst_pin none
  set objects {}
  foreach clock [all_clocks] {
    lappend objects {*}[get_property $clock sources]
  }
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} {
      lappend objects $pin
    }
  }
  foreach object $objects {
    incr pins
    set slew [get_property $object slew_max]
    set name [get_full_name $object]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $name
    }
    if {$slew > $slew_limit} {
      lappend over [list $slew $name]
    }
  }
  foreach item [lsort -real -decreasing -index 0 $over] {
    puts [format "OVER %.1f %s" {*}$item]
  }
  puts [format "RESULT %d %d %.1f %s" $pins [llength $over] $worst $worst_pin]
  exit 0
}

# Driver
set levels $::env(CLOCK_SLEW_LEVELS)
if {$levels eq ""} {
  set levels {lme_quad lme_top}
}
file mkdir $log_dir
set failures 0
set script [info script]

proc fail {item detail} {
  global failures
  incr failures
  puts "FAIL $item: $detail"
}

foreach level $levels {
  if {$level ni {lme_quad lme_top}} {
    fail setup "unknown level $level, expected lme_quad or lme_top"
    continue
  }
  set inputs [list build/$level/6_final.v build/$level/6_final.spef constraints/$level.sdc build/grade/grade.tcl]
  foreach {corner role} $roles {
    lappend inputs {*}[corner_libs $level $corner]
  }
  set missing {}
  foreach file $inputs {
    if {![file exists $file]} {
      lappend missing $file
    }
  }
  if {[llength $missing]} {
    fail $level "missing [join $missing {, }]"
    continue
  }
  foreach {corner role} $roles {
    foreach mode {func shift} {
      set item "$level $corner $mode"
      set log $log_dir/clock_slew_${level}_${corner}_$mode.log
      set started [clock seconds]
      set ::env(CLOCK_SLEW_SESSION) [list $level $corner $mode]
      set status [catch {exec timeout 1800 sta -no_init -no_splash -threads 4 -exit $script > $log 2>@1} message]
      unset ::env(CLOCK_SLEW_SESSION)
      set seconds [expr {[clock seconds] - $started}]
      set channel [open $log]
      set lines [split [read $channel] \n]
      close $channel
      set result [lsearch -inline $lines {RESULT *}]
      set errors [lsearch -all -inline -regexp $lines {^Error|^\[ERROR}]
      if {$status || $result eq "" || [llength $errors]} {
        fail $item "the session did not finish ([lindex [concat $errors [list $message]] 0]), log in $log"
        continue
      }
      lassign $result - pins count worst worst_pin
      if {$pins == 0} {
        fail $item "no clock pins found, log in $log"
        continue
      }
      set detail [format "worst %.1f ps at %s, %d of %d clock pins over %d ps, %d s" \
        $worst $worst_pin $count $pins $slew_limit $seconds]
      if {$count} {
        fail $item $detail
      } else {
        puts "PASS $item: $detail"
      }
      foreach line [lrange [lsearch -all -inline $lines {OVER *}] 0 9] {
        puts "  over [lindex $line 1] ps at [lindex $line 2]"
      }
    }
  }
}

puts "CHECK [expr {$failures ? {FAIL} : {PASS}}]"
exit [expr {$failures ? 1 : 0}]
