# Timing-driven global placement, repair and detailed placement

source flow/common.tcl
set started [clock seconds]
read_slow_corner
read_db $build_dir/2_pdn.odb
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Constraints
#
# The SDC is read in func mode at the slow corner, with the grade derates.
# Every name in it must match something.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
    lappend failures "sdc: $line"
  }
}

# Unconstrained endpoints, unclocked registers, missing port delays, loops
utl::redirectFileBegin $build_dir/3_check_setup.rpt
check_setup -verbose
utl::redirectFileEnd
set report [open $build_dir/3_check_setup.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "Warning:*" $line]} {
    lappend failures "check_setup: $line"
  }
}
close $report

# Macros inside the die, apart, and with their pins on tracks
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridY]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set tracks [[$block findTrackGrid $layer] getGridX]
    }
    if {[lsearch -exact -integer -sorted $tracks $centre] < 0} {
      incr off_track
    }
  }
  if {$off_track} {
    lappend failures "macro $name has $off_track signal pins off their layer's tracks"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] <= $name} continue
    set second [$other getBBox]
    if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax]
        && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# PLACE_CHECKS=report lets placement go on past these while the constraints
# are still being written. The landing check always stops here.
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] && $::env(PLACE_CHECKS) ne "report"} {
  error "place: [llength $failures] constraint or macro problems, see above"
}

set_dont_use $::env(DONT_USE_CELLS)

# scan_en and test_mode are held by the func case analysis, so port buffering
# and repair would skip their nets, which switch in shift mode. They are freed
# from here to the end of repair.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports

# One tie cell for each constant pin, since synthesis shares one per value
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Port buffers
buffer_ports

# Global placement
global_placement -timing_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Slew, capacitance and fanout repair, then legal rows
repair_design
detailed_placement

# Repair again what legalization moved
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_ports

# Setup repair by sizing, threshold swap and buffering
repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement

# Supplies of every cell, the added buffers too
global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "FAIL supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "place: $unconnected supply pins unconnected"
}

# Every rail, strap, via and cell supply pin joined to the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build_dir/3_place.odb

# Reports at the slow corner with placement parasitics
estimate_parasitics -placement
set summary [open $build_dir/3_place.rpt w]
set cells 0
set flops 0
set taps 0
set slvt 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[string match TAPCELL* [$master getName]]} {
    incr taps
  } else {
    incr cells
  }
  if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
    incr flops
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary "level            $level"
puts $summary [format "die_um           %.3f x %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary "cells            $cells"
puts $summary "flops            $flops"
puts $summary "taps             $taps"
puts $summary "macros           [llength $macros]"
puts $summary [format "slvt_pct         %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2    %.1f" $area]
puts $summary [format "macro_area_um2   %.1f" $macro_area]
puts $summary [format "utilization_pct  %.1f" [expr {100.0 * ($area + $macro_area) / $core_area}]]
puts $summary [format "wns_ps           %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps           %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary "runtime_s        [expr {[clock seconds] - $started}]"
close $summary
report_design_area
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $build_dir/3_place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.rpt

# Abstract and slow-corner timing model of the placed quad, for lme_top
#
# The quad has no clock tree yet, so the model's clock tree paths would be
# those of one unbuffered net to every register (about 2.8 ns). They are set
# to zero, which matches the ideal clocks that lme_top uses at this stage.
if {$level eq "lme_quad"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/lme_quad.lef
  write_timing_model $build_dir/lme_quad.lib
  set model [open $build_dir/lme_quad.lib]
  set text [read $model]
  close $model
  set tree_paths [regsub -all {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} \
    $text {\10\20\3} text]
  if {$tree_paths == 0} {
    error "place: no clock tree paths found in the timing model"
  }
  set model [open $build_dir/lme_quad.lib w]
  puts -nonewline $model $text
  close $model
}

# Picture of the placement, supplies hidden
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/place.png

exec cat $build_dir/3_place.rpt >@ stdout
