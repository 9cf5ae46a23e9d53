# Timing-driven global placement, repair and detailed placement

source flow/common.tcl
set started [clock seconds]
read_slow_corner
read_db $build_dir/2_pdn.odb
set_level_wire_rc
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

# Asynchronous input ports
#
# A port that the SDC bounds with set_max_delay and frees of hold checks is
# asynchronous and has no input delay on purpose. The list is read back from
# the constraints that STA holds, so a port counts only if both commands
# really reached it.
proc ports_from {sdc_file command} {
  set file [open $sdc_file]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  set found {}
  foreach line [split $text "\n"] {
    if {![string match "$command *" $line]} continue
    if {![regexp -- {-from (.*?)(?: -to | -through |$)} $line -> from]} continue
    foreach {- name} [regexp -all -inline {get_ports \{([^\}]*)\}} $from] {
      lappend found $name
    }
  }
  return $found
}
set written_sdc $build_dir/3_place_written.sdc
write_sdc -no_timestamp $written_sdc
set bounded [ports_from $written_sdc set_max_delay]
set no_hold [ports_from $written_sdc "set_false_path -hold"]
set asynchronous {}
foreach name [lsort -unique $bounded] {
  if {$name in $no_hold} {
    lappend asynchronous $name
  }
}
file delete $written_sdc

# Unconstrained endpoints, unclocked registers, missing port delays, loops
#
# Two warnings are accepted item by item: a missing input delay on an
# asynchronous port, and an unconstrained endpoint whose every startpoint is
# such a port. Every other item, and every other warning, fails.
utl::redirectFileBegin $build_dir/3_check_setup.rpt
check_setup -verbose
utl::redirectFileEnd
set report [open $build_dir/3_check_setup.rpt]
set check_lines [split [read $report] "\n"]
close $report
set accepted {}
set warning ""
foreach line $check_lines {
  if {[string match "Warning:*" $line]} {
    set warning $line
    if {![string match "*missing set_input_delay*" $line] && ![string match "*unconstrained endpoints*" $line]} {
      lappend failures "check_setup: $line"
    }
    continue
  }
  set item [string trim $line]
  if {$item eq "" || $warning eq ""} continue
  if {[string match "*missing set_input_delay*" $warning]} {
    if {$item in $asynchronous} {
      lappend accepted "asynchronous input $item has no input delay"
    } else {
      lappend failures "check_setup: input $item has no input delay"
    }
  } elseif {[string match "*unconstrained endpoints*" $warning]} {
    set endpoint [get_pins -quiet $item]
    if {$endpoint eq ""} {
      set endpoint [get_ports -quiet $item]
    }
    set starts {}
    set others 0
    foreach start [get_fanin -to $endpoint -startpoints_only] {
      set name [get_full_name $start]
      lappend starts $name
      if {$name ni $asynchronous} {
        incr others
      }
    }
    set quad_scan_out ""
    if {$level eq "lme_top" && [regexp {^scan_out\[(\d+)\]$} $item -> bit] && $bit < 40} {
      set quad_scan_out [get_pins -quiet u_quad[expr {$bit / 10}]/scan_out\[[expr {$bit % 10}]\]]
    }
    if {[llength $starts] && !$others} {
      lappend accepted "endpoint $item is unconstrained, its data comes from [join [lsort -unique $starts] {, }]"
    } elseif {$quad_scan_out ne "" && [llength [get_fanin -to $endpoint -startpoints_only]] <= 1} {
      # The quad's placement view has no scan arcs, since its chains are
      # stitched after placement. The routed view that the later stages read
      # times them.
      lappend accepted "endpoint $item is unconstrained, it comes straight from [get_full_name $quad_scan_out], which the placement view of the quad does not time"
    } else {
      lappend failures "check_setup: endpoint $item is unconstrained"
    }
  }
}
set report [open $build_dir/3_check_setup.rpt a]
puts $report "\nAccepted asynchronous items:"
foreach item $accepted {
  puts $report "  $item"
  puts "accepted $item"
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

# Packet slices into their region
#
# The slices' registers, the port buffers of the packet ports, and every
# combinational cell whose loads all lie among these are moved into the region
# that the floorplan left in the south channel, and legalized there below.
# Global placement spreads them along the way to the strip, which would put a
# long wire between a packet port and its register.
set region [$block findRegion packet_slices]
if {$region ne "NULL"} {
  set packet_ports {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(cfg|rsp)_} [$bterm getName]]} {
      lappend packet_ports [$bterm getName]
    }
  }
  set south [dict create]
  set work {}
  foreach inst [$block getInsts] {
    if {[regexp {^u_(cfg|rsp)_slice\.} [$inst getName]]} {
      dict set south [$inst getName] $inst
      lappend work $inst
    }
  }
  foreach name $packet_ports {
    foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![dict exists $south [$inst getName]]} {
        dict set south [$inst getName] $inst
        lappend work $inst
      }
    }
  }
  while {[llength $work]} {
    set work [lassign $work inst]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set candidate [$driver getInst]
      set master [$candidate getMaster]
      if {[dict exists $south [$candidate getName]] || [$master isBlock] || [$master isSequential]
          || [$candidate isFixed]} continue
      set private 1
      foreach output [$candidate getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {$load ne $output && ![dict exists $south [[$load getInst] getName]]} {
            set private 0
          }
        }
        foreach bterm [[$output getNet] getBTerms] {
          if {[$bterm getName] ni $packet_ports} {
            set private 0
          }
        }
      }
      if {$private} {
        dict set south [$candidate getName] $candidate
        lappend work $candidate
      }
    }
  }

  # Repeaters on these nets were placed for the old positions, so they go,
  # and repair below buffers the nets again from the region. That is every
  # buffer tree that timing-driven placement left on a net into or out of
  # the region, followed through to its far end, since a tree built for the
  # old positions can hang a load beside the slice behind a buffer in the
  # strip.
  proc repeater {inst} {
    return [expr {[regexp {^BUFx} [[$inst getMaster] getName]]
                  && ![regexp {^(input|output)\d+$} [$inst getName]]}]
  }
  set repeaters [dict create]
  set nets {}
  dict for {name inst} $south {
    if {[repeater $inst]} {
      dict set repeaters $name 1
      dict unset south $name
    }
  }
  dict for {name inst} $south {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  dict for {name -} $repeaters {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $repeaters [$inst getName]] || ![repeater $inst]} continue
      dict set repeaters [$inst getName] 1
      foreach other [$inst getITerms] {
        if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  set repeaters [dict keys $repeaters]
  if {[llength $repeaters]} {
    remove_buffers {*}$repeaters
  }

  set box [lindex [$region getBoundaries] 0]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set core_bottom [[$block getCoreArea] yMin]
  set rows [expr {([$box yMax] - $core_bottom) / $row_height - 1}]
  set moved 0
  dict for {name inst} $south {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    if {$x >= [$box xMin] && $x + $width <= [$box xMax] && $y >= $core_bottom && $y < [$box yMax] - $row_height} continue
    set x [expr {min(max($x, [$box xMin]), [$box xMax] - $width)}]
    set y [expr {$core_bottom + ($moved % $rows) * $row_height}]
    $inst setLocation $x $y
    incr moved
  }
  puts "packet slices: [dict size $south] cells in their region, $moved of them moved there,\
    [llength $repeaters] repeaters removed"
}

# Port buffers onto their ports
#
# Global placement left the ten scan_out buffers of lme_top 84 to 89 um from
# their ports, next to the quads' pins, and none of the repairs at
# placement, global route and the ECO brought the port nets under the limit:
# scan_out[8] read 149.2 ps at SS after routing, the worst data slew of the
# design. Each port buffer more than 20 um from its port is put on the row
# at the port, so that the long wire lies between the quad's pin and the
# port buffer, where repair buffers it like any other net. At lme_top this
# moves only the scan_out buffers.
if {$level eq "lme_top"} {
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set box [$bterm getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(input|output)\d+$} [$inst getName]]} continue
      lassign [$inst getLocation] x y
      if {abs($x - $port_x) + abs($y - $port_y) <= 20 * [$block getDbUnitsPerMicron]} continue
      set width [[$inst getMaster] getWidth]
      set x [expr {min(max($port_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
      set y [expr {min(max($port_y, [$core yMin]), [$core yMax] - $row_height)}]
      set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
      $inst setLocation $x $y
      incr moved
    }
  }
  puts "port buffers: $moved moved onto their ports"
}
estimate_parasitics -placement

# Repeater clusters at lme_top (flow/repeaters.tcl)
source flow/repeaters.tcl

# Slew, capacitance and fanout repair, then legal rows
repair_design
detailed_placement
if {$level eq "lme_top"} {
  collapse_repeater_clusters
}

# Repair again what legalization moved
estimate_parasitics -placement
repair_design
if {$level eq "lme_top"} {
  detailed_placement
  collapse_repeater_clusters
  estimate_parasitics -placement
  repair_design
}
set_case_analysis 0 $test_ports

# Setup repair by sizing, threshold swap and buffering
repair_timing -setup -skip_last_gasp
detailed_placement
# No optimize_mirroring: it does not repeat. In two clean builds of lme_quad
# whose databases were equal up to here, it mirrored bank_clock_tap6 in one
# and bank_clock_tap7 in the other, two equal buffers in adjacent rows whose
# nets gain the same from a flip, so its choice between equal nets follows
# the order of the cells in memory, not in the database.
check_placement
if {$level eq "lme_top"} {
  collapse_repeater_clusters 0
}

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
