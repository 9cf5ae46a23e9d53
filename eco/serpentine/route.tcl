# Legalisation of the patch's new cells and a route of the nets that it touched

source flow/corners.tcl
set started [clock seconds]
read_db $build_dir/eco_1_patch.odb
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [join $trunk_layers($level) -]
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

proc read_names {path} {
  set file [open $path]
  set names [split [string trim [read $file]] "\n"]
  close $file
  return $names
}
set new_cells [dict create]
foreach name [read_names $build_dir/eco_1_patch_cells.txt] {
  dict set new_cells $name 1
}

# Slew of the touched nets, before the route
#
# The copied cells keep their synthesised sizes, and many of the layout nets
# that they now drive or load are long. Routed as they were, 135 of those
# nets read over 80 ps at SS and the repair round after the route buffered
# them and routed them a second time (259 buffers in 120 nets). They are
# repaired here on placement estimates instead, with every other net kept.
read_corners {slow fast}
set_level_wire_rc {slow fast}
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_constraints
set touched_names [dict create]
foreach name [read_names $build_dir/eco_1_patch_nets.txt] {
  dict set touched_names $name 1
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[dict exists $touched_names [$net getName]] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend frozen_nets $net
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports
set_nets_dont_touch $frozen_nets 0

# Buffers that repair added join the new cells, and so do the cells that it
# resized, whose nets are rerouted with the patch's
set added 0
set resized 0
set repair_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  dict set new_cells $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![dict exists $touched_names [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_names [$net getName] 1
      lappend repair_nets [$net getName]
    }
  }
}
puts "eco route: repair before the route added $added buffers and resized $resized cells,\
  [llength $repair_nets] more nets to route"

# New cells only
#
# Every other cell is locked while the legaliser runs, so that the new ones
# take the nearest free sites and nothing else moves.
set locked {}
set origins [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $new_cells [$inst getName]] || [$inst isFixed]} continue
  lappend locked $inst [$inst getPlacementStatus]
  dict set origins [$inst getName] [$inst getOrigin]
  $inst setPlacementStatus LOCKED
}
set before [dict create]
foreach name [dict keys $new_cells] {
  dict set before $name [[$block findInst $name] getOrigin]
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}
check_placement

set moved_others 0
foreach {inst status} $locked {
  if {[$inst getOrigin] ne [dict get $origins [$inst getName]]} {
    incr moved_others
  }
}
set dbu [$block getDbUnitsPerMicron]
set displacement 0.0
set worst 0.0
foreach name [dict keys $new_cells] {
  lassign [dict get $before $name] x0 y0
  lassign [[$block findInst $name] getOrigin] x1 y1
  set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set displacement [expr {$displacement + $distance}]
  set worst [expr {max($worst, $distance)}]
}
if {$moved_others} {
  error "eco route: $moved_others cells other than the new ones moved in legalisation"
}
puts [format "eco route: %d new cells legalised, %.2f um mean and %.2f um worst move, no other cell moved" \
  [dict size $new_cells] [expr {$displacement / [dict size $new_cells]}] $worst]

# Nets that the patch or the repair touched
set touched {}
foreach name [concat [read_names $build_dir/eco_1_patch_nets.txt] $repair_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name of the patch is not in the database"
  }
  lappend touched $net
}
# Nets that an earlier session found with a pin that the router could not
# reach (DRT-1231, below)
set access_file $build_dir/eco_2_route_access_nets.txt
set session [expr {[info exists ::env(SERPENTINE_ROUTE_SESSION)] ? $::env(SERPENTINE_ROUTE_SESSION) : 1}]
if {$session == 1} {
  file delete $access_file
}
set access_nets {}
if {[file exists $access_file]} {
  set access_nets [read_names $access_file]
}
foreach name $access_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ni $touched} {
    lappend touched $net
  }
}
puts "eco route: session $session, [llength $touched] nets to reroute, [llength $access_nets] of them for pin access"
set destroyed 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}

# The trunk's rule comes off for the incremental global route, as in the
# flow's own ECO stage, and goes back on for the detailed route
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}

# The incremental router takes as changed only the nets whose pins differ
# from what it saw on opening, so one pin of each is held off meanwhile
# A net kept from repair refuses the disconnect, so it is let go meanwhile.
set held {}
set kept {}
foreach net $touched {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept $net
  }
  set pin [lindex $pins 0]
  $pin disconnect
  lappend held $pin $net
}
global_route -start_incremental
foreach {pin net} $held {
  $pin connect $net
}
foreach net $kept {
  $net setDoNotTouch 1
}
global_route -end_incremental -congestion_report_file $build_dir/eco_2_route_congestion.rpt
foreach {net rule} $trunk_nets {
  $net setNonDefaultRule $rule
}

# Detailed route
#
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the patch did not touch, beside the new cells: in the first session,
# g_lane[1].u_margin.core_req's D pin in the third iteration. As in the
# flow's own ECO stage, the session then starts again from the patch with
# those nets rerouted as well.
set route_log $build_dir/eco_2_route_detailed.log
if {[catch {tee -file $route_log [list detailed_route -output_drc $build_dir/eco_2_route_drc.rpt \
    -output_maze $build_dir/eco_2_route_maze.log -drc_report_iter_step 10 -verbose 1]} message]} {
  if {$message ne "DRT-1231" || $session >= 4} {
    error "eco route: detailed route stopped with $message"
  }
  set log [open $route_log]
  set blocked {}
  foreach {- pin} [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
    set iterm [$block findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend blocked [[$iterm getNet] getName]
    }
  }
  close $log
  set blocked [lsort -unique [concat $access_nets $blocked]]
  if {[llength $blocked] == [llength $access_nets]} {
    error "eco route: DRT-1231 names no new net to reroute"
  }
  set file [open $access_file w]
  puts $file [join $blocked "\n"]
  close $file
  puts "eco route: DRT-1231, session [expr {$session + 1}] reroutes [join $blocked {, }] as well"
  exec env SERPENTINE_ROUTE_SESSION=[expr {$session + 1}] [info nameofexecutable] -no_init -no_splash -exit \
    [info script] >@ stdout 2>@ stderr
  exit
}
set markers 0
if {[file exists $build_dir/eco_2_route_drc.rpt]} {
  set report [open $build_dir/eco_2_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
check_placement
global_connect
write_db $build_dir/eco_2_route.odb

set summary [open $build_dir/eco_2_route.rpt w]
puts $summary [format "%-28s %s" buffers_added $added]
puts $summary [format "%-28s %s" cells_resized $resized]
puts $summary [format "%-28s %s" cells_legalised [dict size $new_cells]]
puts $summary [format "%-28s %.2f" mean_move_um [expr {$displacement / [dict size $new_cells]}]]
puts $summary [format "%-28s %.2f" worst_move_um $worst]
puts $summary [format "%-28s %s" nets_rerouted [llength $touched]]
puts $summary [format "%-28s %s" wires_destroyed $destroyed]
puts $summary [format "%-28s %s" route_sessions $session]
puts $summary [format "%-28s %s" drc_markers $markers]
puts $summary [format "%-28s %s" runtime_s [expr {[clock seconds] - $started}]]
close $summary
exec cat $build_dir/eco_2_route.rpt >@ stdout
