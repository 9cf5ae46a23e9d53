#!/bin/sh
# Flat timing and core_clk skew of the whole hierarchy at SS and FF \
exec env FLAT_TIMING_ARGS="$*" sta -no_init -no_splash -threads 4 -exit "$0"

# The top's final netlist is linked with each quad's own, and each copy of the
# quad gets the quad's parasitics under its instance path. Every corner runs
# in an sta session of its own, since the constraints take the corner's
# derates when they are read. This file is the driver and, with
# FLAT_TIMING_SESSION set, the session too.
#
# Arguments: [lme_top|lme_quad] [--top-netlist FILE] [--no-top-spef | --trial-spef FILE]
# lme_quad times the quad alone. The options let a trial run on a top that
# is not routed yet, with no top parasitics or with estimated ones, and such
# a run never passes.

set skew_limit 100
set kit_libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set roles {SS slow FF fast}
set log_dir build/checks

# Session
if {[info exists ::env(FLAT_TIMING_SESSION)]} {
  lassign $::env(FLAT_TIMING_SESSION) level corner top_netlist top_spef
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty $kit_libs/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  read_liberty $kit_libs/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib
  read_liberty $kit_libs/fakeram_256x128.lib
  read_liberty $kit_libs/fakeram7_256x32.lib

  # The quad's abstract view stays unread, so that lme_quad links to its netlist
  read_verilog build/lme_quad/6_final.v
  if {$level eq "lme_top"} {
    read_verilog $top_netlist
  }
  link_design $level

  if {$level eq "lme_top"} {
    if {$top_spef ne "none"} {
      read_spef $top_spef
    }
    set quads 0
    foreach cell [get_cells *] {
      if {[get_property $cell ref_name] eq "lme_quad"} {
        read_spef -path [get_full_name $cell] build/lme_quad/6_final.spef
        incr quads
      }
    }
    puts "QUADS $quads"
  } else {
    read_spef build/lme_quad/6_final.spef
  }

  set ::SIGNOFF_MODE func
  set ::SIGNOFF_ROLE [dict get $roles $corner]
  set ::clock_tree_built 1
  set ::lme_flat 1
  read_sdc constraints/$level.sdc

  puts [format "SETUP %.1f %.1f" [worst_slack -max] [total_negative_slack -max]]
  puts [format "HOLD %.1f %.1f" [worst_slack -min] [total_negative_slack -min]]

  # Clock arrival at every register and SRAM clock pin on core_clk, clock
  # gates left out
  set early {}
  set late {}
  set pins 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} {
      puts "UNCLOCKED [get_full_name $pin]"
      continue
    }
    incr pins
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival [get_full_name $pin]]
    }
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival [get_full_name $pin]]
    }
  }
  puts [format "SKEW %d %.1f %s %.1f %s" $pins {*}$early {*}$late]
  exit 0
}

# Driver
set level lme_top
set top_netlist ""
set top_spef ""
set arguments $::env(FLAT_TIMING_ARGS)
while {[llength $arguments]} {
  set arguments [lassign $arguments argument]
  switch -- $argument {
    lme_top - lme_quad {set level $argument}
    --top-netlist {set arguments [lassign $arguments top_netlist]}
    --no-top-spef {set top_spef none}
    --trial-spef {
      set arguments [lassign $arguments top_spef]
      set trial_spef 1
    }
    default {
      puts "FAIL setup: unknown argument $argument"
      puts "CHECK FAIL"
      exit 1
    }
  }
}
if {$top_netlist eq ""} {
  set top_netlist build/lme_top/6_final.v
}
if {$top_spef eq ""} {
  set top_spef build/lme_top/6_final.spef
}

file mkdir $log_dir
set failures 0

proc report {passed item detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? {PASS} : {FAIL}}] $item: $detail"
}

# Inputs
set inputs [list build/lme_quad/6_final.v build/lme_quad/6_final.spef constraints/$level.sdc build/grade/grade.tcl]
if {$level eq "lme_top"} {
  lappend inputs $top_netlist
  if {$top_spef ne "none"} {
    lappend inputs $top_spef
  }
}
set missing {}
foreach file $inputs {
  if {![file exists $file]} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  set built [expr {$level eq "lme_top" && [lsearch $missing build/lme_top/*] >= 0 ? "lme_top is not built yet, " : ""}]
  report 0 "$level inputs" "${built}missing [join $missing {, }]"
  puts "CHECK FAIL"
  exit 1
}
if {[info exists trial_spef]} {
  report 0 "$level top parasitics" "estimated ($top_spef), so this run is a trial and cannot pass"
}
if {$level eq "lme_top" && $top_spef eq "none"} {
  report 0 "$level top parasitics" "not read, so this run is a trial and cannot pass"
}

foreach {corner role} $roles {
  set log $log_dir/flat_timing_${level}_$corner.log
  set started [clock seconds]
  set ::env(FLAT_TIMING_SESSION) [list $level $corner $top_netlist $top_spef]
  set status [catch {exec timeout 3600 sta -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1} message]
  unset ::env(FLAT_TIMING_SESSION)
  set seconds [expr {[clock seconds] - $started}]
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  set errors [lsearch -all -inline -regexp $lines {^Error|^\[ERROR}]
  set setup [lsearch -inline $lines {SETUP *}]
  set hold [lsearch -inline $lines {HOLD *}]
  set skew [lsearch -inline $lines {SKEW *}]
  if {$status || [llength $errors] || $setup eq "" || $hold eq "" || $skew eq ""} {
    report 0 "$level $corner" "the session did not finish ([lindex [concat $errors [list $message]] 0]), log in $log"
    continue
  }
  if {$level eq "lme_top"} {
    set quads [lindex [lsearch -inline $lines {QUADS *}] 1]
    report [expr {$quads == 4}] "$level $corner quads" "$quads lme_quad instances linked with parasitics, 4 expected"
  }
  lassign $setup - wns tns
  report [expr {$wns >= 0}] "$level $corner setup" [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  lassign $hold - wns tns
  report [expr {$wns >= 0}] "$level $corner hold" [format "WNS %.1f ps, TNS %.1f ps" $wns $tns]
  set unclocked [llength [lsearch -all $lines {UNCLOCKED *}]]
  lassign $skew - pins early early_pin late late_pin
  set spread [expr {$late - $early}]
  report [expr {$pins > 0 && $unclocked == 0 && $spread <= $skew_limit}] "$level $corner core_clk skew" \
    [format "%.1f ps over %d clock pins, at most %d (earliest %.1f at %s, latest %.1f at %s)%s, %d s" \
      $spread $pins $skew_limit $early $early_pin $late $late_pin \
      [expr {$unclocked ? ", $unclocked pins without arrival" : ""}] $seconds]
}

puts "CHECK [expr {$failures ? {FAIL} : {PASS}}]"
exit [expr {$failures ? 1 : 0}]
