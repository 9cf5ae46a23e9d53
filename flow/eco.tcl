# Post-route repair on extracted parasitics, with an incremental route

source flow/corners.tcl

# Extraction rewrites every wire of the database it runs on and drops the
# router's patches. A detailed route on such wires ended with 950,000
# violations and a crash, so the input is extracted by a second session of
# this script.
if {[info exists ::env(ECO_EXTRACT_SPEF)]} {
  read_db $build_dir/5_route.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(ECO_EXTRACT_SPEF)
  exit
}

set started [clock seconds]
set input_spef $build_dir/5_2_eco_input.spef
exec env ECO_EXTRACT_SPEF=$input_spef [info nameofexecutable] -no_init -no_splash -exit [info script] \
  >@ stdout 2>@ stderr
read_corners {slow fast}
read_db $build_dir/5_route.odb
set_level_wire_rc {slow fast}

# At lme_top the nets that repair changes are mostly short and routed on M2
# to M4. With the M6/M7 estimate, 168 of the 214 pins over 80 ps after the
# ECO lay on changed nets, so they are estimated at the platform's average
# signal layer here.
if {$level eq "lme_top"} {
  source $platform/setRC.tcl
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [join $trunk_layers($level) -]
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
if {$level eq "lme_top"} {
  # As at global route, M8 at no capacity keeps M7 free over the quads
  set_routing_layers -signal M2-M8 -clock [join $trunk_layers($level) -]
  set_global_routing_layer_adjustment M8 1.0
}
set ::clock_tree_built 1
read_constraints
set cells_before [count_cells]

# Routed parasitics, the same for both corners because the rules have one
proc read_parasitics {file} {
  foreach corner $::flow_corners {
    read_spef -corner $corner $file
  }
}

# Worst data transition at the slow corner and the pins over the limit,
# then slack. Hold at the fast corner reads a few ps below sign-off's, since
# the slow role's late derate is on its capture clock.
proc eco_figures {phase} {
  global figures
  sta::set_cmd_scene [sta::find_scene slow]
  set worst 0.0
  set worst_pin none
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if {[llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $::grade_max_transition_data} {
      incr over
    }
  }
  dict set figures data_slew_ps_$phase [format "%.1f at %s" $worst $worst_pin]
  dict set figures data_slew_over_$phase $over
  dict set figures setup_wns_ps_slow_$phase \
    [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]
  foreach corner {fast slow} {
    dict set figures hold_wns_ps_${corner}_$phase \
      [format %.1f [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
  }
  puts "eco: $phase"
  foreach key [dict keys $figures *_$phase] {
    puts [format "  %-28s %s" $key [dict get $figures $key]]
  }
}

proc drc_marker_count {} {
  set category [[ord::get_db_block] findMarkerCategory DRC]
  if {$category eq "NULL"} {
    return none
  }
  return [$category getMarkerCount]
}

read_parasitics $input_spef
set figures [dict create]
eco_figures before
dict set figures drc_markers_before [drc_marker_count]

# Placement and connections before repair
#
# A net is rerouted when its pins change, or when a cell on it is moved or
# given another master. The routed input has no fill, so every cell here is
# logic, a tap, a clock buffer or a macro.
proc cell_key {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set cells_placed [dict create]
foreach inst [$block getInsts] {
  dict set cells_placed [$inst getName] [list [cell_key $inst] [$inst getPlacementStatus]]
}
set net_connections [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set net_connections [$net getName] [net_pins $net]
  }
}

# The trunk's non-default rule comes off for the incremental routes, as at
# global route, and goes back on before the detailed route
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}

# The extracted parasitics stay on every net that repair leaves alone, and
# the nets that it changes are estimated from their Steiner trees. The source
# is set by hand, because estimate_parasitics would replace the extraction on
# every net. The global-route source failed here (RSZ-0074), since the routes
# that the router rebuilds from the stored guides do not reach every pin.
est::set_parasitics_src placement

# Slew and capacitance, with the test ports freed
#
# A 10% margin asks for 72 ps. It is meant for the changed nets, whose
# routes are still estimates, but it binds every net, so routed nets between
# 72 and 80 ps are repaired too.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 $test_ports

# Setup, then hold away from the bank merge nets
#
# The hold margin is 5 ps, half that of the earlier stages, because the
# parasitics are now extracted and this session's fast-corner hold already
# reads about 5 ps below sign-off's.
repair_timing -setup -setup_margin 10 -repair_tns 100
set merge_nets [bank_merge_nets]
set_nets_dont_touch $merge_nets 1
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_case_analysis 0 $scan_enable
set_nets_dont_touch $merge_nets 0
eco_figures repaired

# Legalise the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_placed $name]} continue
  lassign [dict get $cells_placed $name] key status
  if {[cell_key $inst] eq $key && ![$inst isFixed]} {
    lappend locked $inst $status
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $locked {
  $inst setPlacementStatus $status
}

# Nets to reroute
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_placed $name] || [lindex [dict get $cells_placed $name] 0] ne [cell_key $inst]} {
    dict set changed_cells $name 1
  }
}
set changed_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set changed [expr {![dict exists $net_connections $name] || [dict get $net_connections $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {$changed} break
    set changed [dict exists $changed_cells [[$iterm getInst] getName]]
  }
  if {$changed} {
    lappend changed_nets $net
  }
}
set wires_destroyed 0
foreach net $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires_destroyed
  }
}
puts "eco: [dict size $changed_cells] cells new, moved or resized, [llength $changed_nets] nets to reroute,\
  $wires_destroyed wires destroyed"

# Global route of the changed nets
#
# The router's incremental mode opens only after repair. Opened before it,
# the mode kept the old route of a buffer that repair_design had resized,
# and setup repair's removal of that buffer then stopped on joining the
# routes at its moved pins (GRT-0703). The mode reroutes only the nets whose
# pins differ from those that it saw on opening, so one pin of each changed
# net is held off while it opens.
set held_pins {}
foreach net $changed_nets {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  set pin [lindex $pins 0]
  $pin disconnect
  lappend held_pins $pin $net
}

# The gcell column at each quad's east and west edge lies mostly over the
# quad. A changed net that the global route took down from M7 in that column
# had its via land on the quad's M6, which the detailed router left as short
# and spacing markers. M7 there is blocked for the global route alone.
set grid_x [[$block getGCellGrid] getGridX]
set edge_blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "lme_quad"} continue
  set box [$inst getBBox]
  foreach x [list [$box xMin] [$box xMax]] {
    set column [lsearch -bisect -integer $grid_x $x]
    set left [lindex $grid_x $column]
    set right [lindex $grid_x $column+1]
    if {$left == $x || $right eq ""} continue
    lappend edge_blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M7] \
      $left [$box yMin] $right [$box yMax]]
  }
}

global_route -start_incremental
foreach {pin net} $held_pins {
  $pin connect $net
}

global_route -end_incremental -congestion_report_file $build_dir/5_2_eco_congestion.rpt
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
foreach {net rule} $trunk_nets {
  $net setNonDefaultRule $rule
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [join $trunk_layers($level) -]

# Detailed route
#
# The router can stop on a pin without an access point (DRT-1231), also on
# nets that were not touched. The log names the pin, and that net's wire is
# destroyed too before the route runs again.
set markers [dict get $figures drc_markers_before]
set route_log $build_dir/5_2_eco_route.log
set route_runs 0
if {[llength $changed_nets]} {
  set markers 0
  file delete $build_dir/5_2_eco_drc.rpt
  while {[catch {tee -file $route_log [list detailed_route -output_drc $build_dir/5_2_eco_drc.rpt \
      -output_maze $build_dir/5_2_eco_maze.log -drc_report_iter_step 10 -verbose 1]} message]} {
    incr route_runs
    if {$message ne "DRT-1231" || $route_runs >= 3} {
      error "eco: detailed route stopped with $message"
    }
    set log [open $route_log]
    set lines [regexp -all -inline -line {^\[ERROR DRT-1231\].*$} [read $log]]
    close $log
    set blocked {}
    foreach line $lines {
      foreach {- inst_pin} [regexp -all -inline {(\S+/\S+)} $line] {
        set iterm [$block findITerm [string trimright $inst_pin .,)]]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend blocked [$iterm getNet]
        }
      }
      foreach {- name} [regexp -all -inline {net (\S+)} $line] {
        set net [$block findNet [string trimright $name .,)]]
        if {$net ne "NULL"} {
          lappend blocked $net
        }
      }
    }
    if {![llength $blocked]} {
      error "eco: DRT-1231 names no pin or net that could be found: $lines"
    }
    foreach net [lsort -unique $blocked] {
      puts "eco: DRT-1231 on [$net getName], its wire is destroyed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  incr route_runs
  if {[file exists $build_dir/5_2_eco_drc.rpt]} {
    set report [open $build_dir/5_2_eco_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
}

check_placement
global_connect
write_db $build_dir/5_2_eco.odb

# Result on its own extraction, now that the database is written
if {[llength $changed_nets]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/5_2_eco_routed.spef
  read_parasitics $build_dir/5_2_eco_routed.spef
}
eco_figures routed
dict set figures drc_markers_routed $markers

set cells [count_cells]
set summary [open $build_dir/5_2_eco.rpt w]
puts $summary [format "%-28s %s" level $level]
puts $summary [format "%-28s %s" stage 5_2_eco]
puts $summary [format "%-28s %s" cells $cells]
puts $summary [format "%-28s %s" cells_added [expr {$cells - $cells_before}]]
puts $summary [format "%-28s %s" cells_changed [dict size $changed_cells]]
puts $summary [format "%-28s %s" nets_rerouted [llength $changed_nets]]
puts $summary [format "%-28s %s" detailed_route_runs $route_runs]
foreach phase {before repaired routed} {
  foreach key [dict keys $figures *_$phase] {
    puts $summary [format "%-28s %s" $key [dict get $figures $key]]
  }
}
puts $summary [format "%-28s %s" runtime_s [expr {[clock seconds] - $started}]]
close $summary
exec cat $build_dir/5_2_eco.rpt >@ stdout
