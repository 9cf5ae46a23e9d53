# Post-route repair on extracted parasitics, with an incremental route
#
# One round reads ECO_INPUT.odb (default 5_route) and writes ECO_STAGE.odb
# (default 5_2_eco) with its logs and reports under the same name. lme_top
# runs a second round, 5_3_eco on 5_2_eco (flow/route.mk), since the first
# round can judge the nets that it changes only on estimates.

source flow/corners.tcl
source flow/quad_edges.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
set eco_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "5_2_eco"}]

# Extraction rewrites every wire of the database it runs on and drops the
# router's patches. A detailed route on such wires ended with 950,000
# violations and a crash, so the input is extracted by a second session of
# this script.
if {[info exists ::env(ECO_EXTRACT_SPEF)]} {
  read_db $build_dir/$eco_input.odb
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef_undated $::env(ECO_EXTRACT_SPEF)
  exit
}

set started [clock seconds]
set input_spef $build_dir/${eco_stage}_input.spef
# A session started again after DRT-1231 (below) keeps the first one's extraction
set reroute_names [expr {[info exists ::env(ECO_REROUTE_NETS)] ? $::env(ECO_REROUTE_NETS) : ""}]
if {![llength $reroute_names]} {
  exec env ECO_EXTRACT_SPEF=$input_spef [info nameofexecutable] -no_init -no_splash -exit [info script] \
    >@ stdout 2>@ stderr
}
read_corners {slow fast}
read_db $build_dir/$eco_input.odb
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

# Data pins and ports, without the clock network and the clock ports
proc data_pins {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} {
      lappend pins $pin
    }
  }
  foreach port [get_ports *] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend pins $port
    }
  }
  return $pins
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
  foreach pin [data_pins] {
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
  set worst 0.0
  set worst_pin none
  foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  dict set figures clock_slew_ps_$phase [format "%.1f at %s" $worst $worst_pin]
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

proc slow_pins {limit} {
  sta::set_cmd_scene [sta::find_scene slow]
  set pins {}
  foreach pin [data_pins] {
    if {[get_property $pin direction] ni {input output}} continue
    if {[get_property $pin slew_max] > $limit} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}
proc in_macro {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
# A two-pin net that crosses a quad cannot take a buffer halfway, and once
# its driver is a BUFx16f what is left is the wire: in the clean build of the
# earlier flow, wire27722/A read 108.6 ps at SS behind a BUFx16f whose output
# slew was 15 ps, on 111 um of M7 with 1,574 ohm and 29.5 fF, 0.27 fF a
# micron against 0.15 in the platform's estimate, most of it coupling to
# the nets on the next tracks. Such a net is routed again with three times
# the minimum spacing on M6 and M7 (rule data_spaced), which takes off most
# of that coupling.
set spaced_nets [dict create]
set dbu [$block getDbUnitsPerMicron]
set slew_limit [expr {0.9 * $::grade_max_transition_data}]
set slew_resized 0

# Quad-crossing nets over the limit on the extraction
#
# Before repair, each such net gets a BUFx16f driver, where its driver is a
# buffer, and the spaced rule, and it is kept from repair_design and setup
# repair, which would otherwise put a weaker buffer in front of the
# crossing: after the first round on the routed top of this flow, 35 of the
# 42 pins over 80 ps lay on crossings of 107 to 115 um of M7 whose drivers
# were BUFx6f that the round's repair_design had inserted (137.1 ps at SS at
# wire28221/A on 30.0 fF and 1,584 ohm), while the four crossings that the
# round had spaced read 10.8 to 16.0 fF and none was over.
proc crossing {net} {
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
    return 0
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  lassign $boxes first second
  return [in_macro [expr {([$first xMin] + [$second xMin]) / 2}] [expr {([$first yMin] + [$second yMin]) / 2}]]
}
# A net that the midpoint test calls a crossing may be routed round the
# quad's corner instead, through two channels: in the working build after the
# second round, the last 4 pins over 80 ps (94.7 ps worst) lay on such nets,
# 103 to 110 um of M2 to M5 from the strip or a channel to a side channel,
# which the spaced rule (M6 and M7 only) and a BUFx16f did not bring under.
# Such a net gets a BUFx12f at the corner of its L that lies outside every
# macro, if that corner is at least a quarter of the way from both ends;
# a net straight over a quad has no such corner.
proc corner_site {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  lassign $boxes first second
  set x1 [$first xMin]
  set y1 [$first yMin]
  set x2 [$second xMin]
  set y2 [$second yMin]
  set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  foreach {x y} [list $x1 $y2 $x2 $y1] {
    set near [expr {min(abs($x - $x1) + abs($y - $y1), abs($x - $x2) + abs($y - $y2))}]
    if {$near >= $length / 4 && ![in_macro $x $y]} {
      return [list $x $y]
    }
  }
  return {}
}
set corner_buffers 0
set guarded_nets {}
foreach name [slow_pins $slew_limit] {
  set load [$block findITerm $name]
  if {$load eq "NULL" || ![$load isInputSignal]} continue
  set net [$load getNet]
  if {![crossing $net]} continue
  set site [corner_site $net]
  if {[llength $site]} {
    lassign $site x y
    set buffer eco_corner[incr corner_buffers]
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $buffer -net_name ${buffer}_net
    continue
  }
  set inst [[$net getFirstOutput] getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL|R)$} $master -> vt] && ![string match BUFx16f* $master]} {
    replace_cell [get_cells [$inst getName]] BUFx16f_ASAP7_75t_$vt
    incr slew_resized
  }
  dict set spaced_nets [$net getName] 1
  lappend guarded_nets $net
}
set_nets_dont_touch $guarded_nets 1
puts "eco: [llength $guarded_nets] crossing nets over [format %.0f $slew_limit] ps before repair, $slew_resized drivers\
  resized ([join [dict keys $spaced_nets] {, }]), $corner_buffers buffers at a corner round a quad"

# Clock leaves over the clock slew limit
#
# A leaf net whose pins read over 45 ps at SS on the extraction (90% of the
# clock limit) is split: its driver, where a buffer, gets a twin of the same
# master on the same input net, placed at the middle of the loads on the far
# half of the net's longer side, and those loads move to the twin's own net.
# Both halves keep one buffer stage from the leaf, so the arrival moves by
# the driver's lighter load only. In a trial of lme_top with the tree's
# repeater clusters removed, clock_delay146_net (a BUFx12f and 30 SDFHx1
# over an area of 8 by 13 um) was routed as a chain that ran up to M6 and M7
# and down again between its loads: 1,549 ohm from the driver to the far
# pin, against 861 ohm in the clean build before with the same cells and
# wire length, and 51.2 ps at TT at its far pins where the driver's output
# slew was 21 ps.
set clock_slew_limit [expr {0.9 * $::grade_max_transition_clock}]
proc clock_nets_over {limit} {
  sta::set_cmd_scene [sta::find_scene slow]
  set nets [dict create]
  foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]] || [get_property $pin direction] ne "input"} continue
    if {[get_property $pin slew_max] <= $limit} continue
    # By handle: the database escapes the brackets in register names, so
    # findITerm misses the name that sta gives
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq "" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] 1
  }
  return [dict keys $nets]
}
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set clock_splits {}
set clock_left {}
foreach name [clock_nets_over $clock_slew_limit] {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] || [llength $loads] < 4} {
    lappend clock_left $name
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set input [$inst findITerm A]
  if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL|R)$} [$master getName]] || $input eq "NULL"
      || [$input getNet] eq "NULL"} {
    lappend clock_left $name
    continue
  }
  set blocked 0
  foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set blocked 1
    }
  }
  if {$blocked} {
    lappend clock_left $name
    continue
  }
  # Loads ordered along the longer side of their box, split at the middle
  set xs {}
  set ys {}
  set placed {}
  foreach iterm $loads {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend placed [list $iterm $x $y]
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set placed [lsort -integer -index $axis $placed]
  set half [expr {[llength $placed] / 2}]
  set halves [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]]
  # The half whose centre lies further from the driver goes to the twin
  lassign [iterm_centre $driver] dx dy
  set distances {}
  set centres {}
  foreach group $halves {
    set sx 0
    set sy 0
    foreach item $group {
      incr sx [lindex $item 1]
      incr sy [lindex $item 2]
    }
    set cx [expr {$sx / [llength $group]}]
    set cy [expr {$sy / [llength $group]}]
    lappend centres [list $cx $cy]
    lappend distances [expr {abs($cx - $dx) + abs($cy - $dy)}]
  }
  set far [expr {[lindex $distances 1] >= [lindex $distances 0] ? 1 : 0}]
  lassign [lindex $centres $far] cx cy
  set twin_name [$inst getName]_split
  set twin [odb::dbInst_create $block $master $twin_name]
  set twin_net [odb::dbNet_create $block ${name}_split]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect [$input getNet]
  [$twin findITerm Y] connect $twin_net
  foreach item [lindex $halves $far] {
    set iterm [lindex $item 0]
    $iterm disconnect
    $iterm connect $twin_net
  }
  $twin setLocation $cx $cy
  $twin setPlacementStatus PLACED
  lappend clock_splits "$name ([llength $loads] loads, [llength [lindex $halves $far]] to $twin_name)"
}
puts "eco: [llength $clock_splits] clock nets over [format %.0f $clock_slew_limit] ps split\
  ([join $clock_splits {, }]), [llength $clock_left] left ([join $clock_left {, }])"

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
#
# The margin is 10 ps at both levels. A margin of 30 ps at lme_top (its
# routed setup had read 19 to 27 ps below the estimate after repair) made
# repair worse, not better: on the routed top of the trunk's M8 range it
# reached -18.0 ps and ended at -31.7 ps after hold repair (rsp_valid,
# scan_out[40] worst), with and without buffer removal, where a 10 ps margin had
# ended at +8.6 ps in the clean build before. The gap between estimate and
# route is met where it arises instead: repeater clusters at placement, and
# the critical nets' layers chosen by resistance at global route.
repair_timing -setup -setup_margin 10 -repair_tns 100
set merge_nets [bank_merge_nets]
set_nets_dont_touch $merge_nets 1
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
set_case_analysis 0 $scan_enable
set_nets_dont_touch $merge_nets 0
set_nets_dont_touch $guarded_nets 0

# Pins that repair leaves over the limit
#
# After the ECO of lme_top's second pass, 14 pins read 81 to 109 ps at SS
# on the extraction, on nets of 75 to 115 um that cross a quad or run down
# the east channel, and repair had changed none of them. Each such pin gets
# a BUFx12f halfway to its driver, where that point lies on rows, and
# otherwise its driver, if a buffer, becomes a BUFx16f of its threshold
# voltage: on the routed second pass, that took the worst crossing from
# 109.2 to 74.1 ps. The new and resized cells are legalized and rerouted
# with repair's.
set slew_buffers 0
# Two rounds, since a pin can still be over behind its new buffer
for {set round 1} {$round <= 2} {incr round} {
  set slew_left {}
  foreach name [slow_pins $slew_limit] {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} {
      # An output port: the buffer that drives it
      set net [$port getNet]
      set load_box [$port getBBox]
    } else {
      # The database escapes brackets in names, so a register's pin is not
      # found by the name that sta gives, and is left to the list
      set load [$block findITerm $name]
      if {$load eq "NULL"} {
        lappend slew_left $name
        continue
      }
      if {![$load isInputSignal]} continue
      set net [$load getNet]
      set load_box [$load getBBox]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      lappend slew_left $name
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set driver_box [$driver getBBox]
    set x [expr {([$driver_box xMin] + [$load_box xMin]) / 2}]
    set y [expr {([$driver_box yMin] + [$load_box yMin]) / 2}]
    if {$port eq "NULL" && [llength [$net getITerms]] == 2 && ![in_macro $x $y]} {
      set buffer eco_slew[incr slew_buffers]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
    } elseif {$port eq "NULL" && [llength [$net getITerms]] == 2 && [llength [corner_site $net]]} {
      lassign [corner_site $net] cx cy
      set buffer eco_corner[incr corner_buffers]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [get_pins $name] \
        -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
        -buffer_name $buffer -net_name ${buffer}_net
    } elseif {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(L|SL|R)$} $master -> vt] && ![string match BUFx16f* $master]} {
      replace_cell [get_cells [$inst getName]] BUFx16f_ASAP7_75t_$vt
      incr slew_resized
    } elseif {$port eq "NULL" && [llength [$net getITerms]] == 2 && [in_macro $x $y]
              && [$net getNonDefaultRule] eq "NULL"} {
      dict set spaced_nets [$net getName] 1
    } else {
      lappend slew_left $name
    }
  }
}
puts "eco: $slew_buffers buffers halfway, $corner_buffers at a corner, $slew_resized drivers resized, [dict size $spaced_nets] crossing nets\
  spaced ([join [dict keys $spaced_nets] {, }]), [llength $slew_left] pins left over [format %.0f $slew_limit] ps\
  ([join $slew_left {, }])"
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

foreach name [dict keys $spaced_nets] {
  set net [$block findNet $name]
  if {$net ni $changed_nets} {
    lappend changed_nets $net
  }
}

# Nets that the detailed route left with markers, such as the M6 short at
# u_quad2's east edge in the second pass, are rerouted too
set marker_nets {}
set input_drc $build_dir/${eco_input}_drc.rpt
if {[file exists $input_drc]} {
  set report [open $input_drc]
  set names [lsort -unique [regexp -all -inline -line {net:\S+} [read $report]]]
  close $report
  foreach name $names {
    set net [$block findNet [string range $name 4 end]]
    if {$net eq "NULL" || [$net isSpecial] || $net in $changed_nets} continue
    lappend changed_nets $net
    lappend marker_nets [$net getName]
  }
}
puts "eco: [llength $marker_nets] nets with router markers rerouted too ([join $marker_nets {, }])"

# Nets that an earlier session of this ECO found with a pin that the router
# could not reach (DRT-1231, below)
foreach name $reroute_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name to reroute is not in the database"
  }
  if {$net ni $changed_nets} {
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
# A net kept from repair, such as a scan-out line's (flow/scan_ends.tcl),
# refuses the disconnect (ODB-0372), so it is let go for the moment and kept
# again once its pin is back.
set held_pins {}
set kept_nets {}
foreach net $changed_nets {
  set pins [concat [$net getITerms] [$net getBTerms]]
  if {[llength $pins] < 2} continue
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend kept_nets $net
  }
  set pin [lindex $pins 0]
  $pin disconnect
  lappend held_pins $pin $net
}

# M7 at the quads' edges (flow/quad_edges.tcl)
set edge_blockages [block_quad_edges]

global_route -start_incremental
foreach {pin net} $held_pins {
  $pin connect $net
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}

# The changed nets' layers are chosen by resistance at lme_top, as at
# global route (flow/global_route.tcl)
set layer_flags {}
if {$level eq "lme_top"} {
  set layer_flags {-critical_nets_percentage 20 -resistance_aware}
}
global_route -end_incremental {*}$layer_flags -congestion_report_file $build_dir/${eco_stage}_congestion.rpt
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
foreach {net rule} $trunk_nets {
  $net setNonDefaultRule $rule
}
# The crossing nets' rule goes on for the detailed route only, as the
# trunk's does
if {[dict size $spaced_nets]} {
  set ndr_widths {}
  set ndr_spacings {}
  foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend ndr_widths $name [expr {[$layer getWidth] / 1000.0}]
    lappend ndr_spacings $name [expr {3 * [$layer getSpacing] / 1000.0}]
  }
  if {[$block findNonDefaultRule data_spaced] eq "NULL"} {
    create_ndr -name data_spaced -width $ndr_widths -spacing $ndr_spacings
  }
  set spaced_rule [$block findNonDefaultRule data_spaced]
  foreach name [dict keys $spaced_nets] {
    [$block findNet $name] setNonDefaultRule $spaced_rule
  }
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [join $trunk_layers($level) -]

# Detailed route
#
# The router can stop on a pin without an access point (DRT-1231), also on
# nets that were not touched. It stops in the middle of its first iteration,
# with part of its routes already in the database: on lme_quad, a second
# route in the same session then began with 183 violations in those routes
# and ended with all of them. So the log's pins name their nets, and the
# whole ECO starts again in a fresh session from the routed input, with
# those nets' wires destroyed as well. Its repair is the same, since the
# inputs and thread count are.
set markers [dict get $figures drc_markers_before]
set route_log $build_dir/${eco_stage}_route.log
set route_runs [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : 1}]
if {[llength $changed_nets]} {
  set markers 0
  file delete $build_dir/${eco_stage}_drc.rpt
  if {[catch {tee -file $route_log [list detailed_route -output_drc $build_dir/${eco_stage}_drc.rpt \
      -output_maze $build_dir/${eco_stage}_maze.log -drc_report_iter_step 10 -verbose 1]} message]} {
    if {$message ne "DRT-1231" || $route_runs >= 4} {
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
          lappend blocked [[$iterm getNet] getName]
        }
      }
      foreach {- name} [regexp -all -inline {net (\S+)} $line] {
        set net [$block findNet [string trimright $name .,)]]
        if {$net ne "NULL"} {
          lappend blocked [$net getName]
        }
      }
    }
    set blocked [lsort -unique $blocked]
    if {![llength $blocked] || [llength [lsort -unique [concat $reroute_names $blocked]]] == [llength $reroute_names]} {
      error "eco: DRT-1231 names no new pin or net that could be found: $lines"
    }
    puts "eco: DRT-1231 on [join $blocked {, }]; the ECO starts again with their wires destroyed"
    exec env ECO_REROUTE_NETS=[lsort -unique [concat $reroute_names $blocked]] ECO_SESSION=[expr {$route_runs + 1}] \
      [info nameofexecutable] -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr
    exit
  }
  if {[file exists $build_dir/${eco_stage}_drc.rpt]} {
    set report [open $build_dir/${eco_stage}_drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
  }
}

check_placement
global_connect
write_db $build_dir/${eco_stage}.odb

# Result on its own extraction, now that the database is written
if {[llength $changed_nets]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef_undated $build_dir/${eco_stage}_routed.spef
  read_parasitics $build_dir/${eco_stage}_routed.spef
}
eco_figures routed
dict set figures drc_markers_routed $markers

set cells [count_cells]
set summary [open $build_dir/${eco_stage}.rpt w]
puts $summary [format "%-28s %s" level $level]
puts $summary [format "%-28s %s" stage $eco_stage]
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
exec cat $build_dir/${eco_stage}.rpt >@ stdout
