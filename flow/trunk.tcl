# Clock trunk: its nets, its gate drivers and its own route

# Register and SRAM clock pins, where the trunk ends
proc trunk_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {[string match fakeram* [$master getName]] && $pin eq "clk"}]
  }
  return [expr {$pin eq "CLK" && ![string match ICG* [$master getName]]}]
}

# Nets from each clock port down to the last level above the leaves. The
# walk passes buffers and the clock pins of the gates, and stops at the
# sinks and at the quads of lme_top, as the trunk-layer check does.
proc trunk_nets {} {
  set block [ord::get_db_block]
  set seen [dict create]
  set trunk {}
  set pending {}
  foreach port {core_clk phy_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[trunk_sink $iterm]} {
        set leaf 1
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# Gate drivers
#
# The tree builder gives every gated branch a root buffer of its own, a cell
# or two away from the gate. The 1 to 3 um between GCLK and the buffer input
# were routed on M2 and M3, 75 um of the quad's trunk wire off the trunk
# layers. Each such buffer is moved against the GCLK side of its
# gate, in the same row and orientation, so that the two pins are one M1
# pitch apart. Where that site is taken by a tap, a macro or another gate,
# the gate is flipped and the buffer goes to its other side. Both cells stay
# FIRM, because legalisation and the mirroring pass would pull them apart
# again. The placement must be legal when this runs.
proc site_free {fixed rows box} {
  lassign $box x_min y_min x_max y_max
  set in_row 0
  foreach row $rows {
    lassign $row row_x_min row_y_min row_x_max
    if {$row_y_min == $y_min && $row_x_min <= $x_min && $row_x_max >= $x_max} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach other $fixed {
    lassign $other other_x_min other_y_min other_x_max other_y_max
    if {$other_x_min < $x_max && $x_min < $other_x_max && $other_y_min < $y_max && $y_min < $other_y_max} {
      return 0
    }
  }
  return 1
}

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Boxes that a moved clock cell must not cover: fixed cells, macros, gates
# and blockages, and FIRM cells where asked
proc placement_obstacles {{with_firm 0}} {
  set block [ord::get_db_block]
  set fixed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [string match ICG* [$master getName]]
        || ($with_firm && [$inst getPlacementStatus] eq "FIRM")} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $fixed
}

proc abut_gate_drivers {} {
  set block [ord::get_db_block]

  set fixed [placement_obstacles]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
  }

  set moved 0
  set kept 0
  set flipped_x {R0 MY MY R0 MX R180 R180 MX}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set loads [net_loads $net]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} continue

    # GCLK lies on the gate's east side unless the gate is flipped in x
    lassign [$gate getLocation] gate_x gate_y
    set gate_width [[$gate getMaster] getWidth]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set placed 0
    foreach orient [list [$gate getOrient] [dict get $flipped_x [$gate getOrient]]] {
      set x [expr {$orient in {R0 MX} ? $gate_x + $gate_width : $gate_x - $width}]
      set box [list $x $gate_y [expr {$x + $width}] [expr {$gate_y + $height}]]
      if {[site_free $fixed $rows $box]} {
        $gate setOrient $orient
        $gate setLocation $gate_x $gate_y
        $buffer setOrient $orient
        $buffer setLocation $x $gate_y
        $buffer setPlacementStatus FIRM
        $gate setPlacementStatus FIRM
        lappend fixed $box
        set placed 1
        break
      }
    }
    incr [expr {$placed ? "moved" : "kept"}]
  }
  detailed_placement
  puts "trunk: $moved gate drivers abutted to their gates, $kept left in place"
}

# Cells on the trunk nets, which a moved cell must not cover even where
# they are not yet FIRM, since a later move may make them so in place
proc trunk_cells {} {
  set cells [dict create]
  foreach net [trunk_nets] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} continue
      set box [$inst getBBox]
      dict set cells [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $cells
}

# Buffer pairs
#
# A trunk net whose only load is a buffer a few microns from its driver,
# such as a delay buffer that the balance put behind its driver and the
# legaliser moved aside, is routed on M2 to M5 all the way. In a routed top
# of commit 150989b's tree, 55 such nets with 1 to 3 um between the pins
# held 59.9 um of trunk wire off the trunk layers, about 1.1 um each, while
# the 269 nets of under a micron held 0.18 um each. Such a load is moved
# against its driver's output side in the driver's row, or else into the
# row above or below with its input over the driver's output, up to three
# sites aside, from the root down, so that a chain lines up. Where those
# sites are taken by a fixed or FIRM cell, a macro, a gate or another clock
# cell, the load stays. Both cells stay FIRM, as the gate drivers do. The
# placement must be legal when this runs.
proc abut_buffer_pairs {{reach 4.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set fixed [placement_obstacles 1]
  set rows {}
  set row_orient [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set site_width [[$row getSite] getWidth]
  }
  set origin_x [lindex [lindex $rows 0] 0]

  set clock_cells [trunk_cells]
  set moved 0
  set kept 0
  foreach net [trunk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![string match BUF* [[$source getMaster] getName]]} continue
    set loads [net_loads $net]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]
        || [$buffer getPlacementStatus] eq "FIRM"} continue
    lassign [[lindex $loads 0] getAvgXY] - load_x load_y
    lassign [$driver getAvgXY] - driver_x driver_y
    set distance [expr {(abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)}]
    if {$distance < 1.0 || $distance > $reach} continue

    # The output lies on the cell's east side unless it is flipped in x.
    # Where that site is taken, the load goes into the row above or below,
    # its input over or under the driver's output, or up to three sites
    # aside.
    lassign [$source getLocation] source_x source_y
    set orient [$source getOrient]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {$orient in {R0 MX} ? $source_x + [[$source getMaster] getWidth] : $source_x - $width}]
    set candidates [list [list $x $source_y $orient]]
    set flipped [expr {$orient in {MY R180}}]
    foreach step {1 -1} {
      set y [expr {$source_y + $step * $height}]
      if {![dict exists $row_orient $y]} continue
      set row [dict get $row_orient $y]
      set load_orient [expr {$flipped ? [dict get {R0 MY MX R180} $row] : $row}]
      # The input pin sits near the west edge of an unflipped buffer
      set base [expr {$flipped ? $driver_x - $width : $driver_x}]
      foreach shift {0 -1 1 -2 2 -3 3} {
        set cx [expr {$base + $shift * $site_width}]
        set cx [expr {$origin_x + round(($cx - $origin_x) / double($site_width)) * $site_width}]
        lappend candidates [list $cx $y $load_orient]
      }
    }
    set others [concat $fixed [dict values [dict remove $clock_cells [$buffer getName]]]]
    set found {}
    foreach candidate $candidates {
      lassign $candidate cx cy corient
      if {[site_free $others $rows [list $cx $cy [expr {$cx + $width}] [expr {$cy + $height}]]]} {
        set found $candidate
        break
      }
    }
    if {[llength $found]} {
      lassign $found x y orient
      set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      $buffer setPlacementStatus PLACED
      $buffer setOrient $orient
      $buffer setLocation $x $y
      $buffer setPlacementStatus FIRM
      dict set clock_cells [$buffer getName] $box
      if {[$source getPlacementStatus] ne "FIRM" && ![$source isFixed]} {
        $source setPlacementStatus FIRM
        set source_box [$source getBBox]
        lappend fixed [list [$source_box xMin] [$source_box yMin] [$source_box xMax] [$source_box yMax]]
      }
      lappend fixed $box
      incr moved
    } else {
      incr kept
    }
  }
  detailed_placement
  puts "trunk: $moved buffers abutted to their drivers, $kept left in place"
}

# Gates around their driver
#
# The tree builder drives a lane's four configuration gates from one buffer,
# with the gates a few microns apart. In the same routed top, about 20 such
# nets with 2 to 5 um between the pins held up to 4.6 um each off the trunk
# layers, about 60 um in all, on M2 and M3. Each gate, with the buffer abutted to it, is moved into
# a row next to its driver's, one above, one below, then two and three
# above and below, so that its clock pin lies under the driver's output pin
# or up to ten sites aside. Where no such site is free, the gate stays. The
# placement must be legal, and the gate drivers abutted, when this runs.
proc gate_pair {gate} {
  set net [[$gate findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    return {}
  }
  set buffer [lindex $loads 0]
  lassign [$gate getLocation] - gate_y
  lassign [$buffer getLocation] - buffer_y
  if {![string match BUF* [[$buffer getMaster] getName]] || $buffer_y != $gate_y} {
    return {}
  }
  return $buffer
}

proc gather_gates {{reach 8.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  set row_height 0
  set site_width 0
  set row_orient [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
  }
  set origin_x [lindex [lindex $rows 0] 0]

  proc box_of {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fixed [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [string match ICG* [$master getName]]
        || [$inst getPlacementStatus] eq "FIRM"} {
      dict set fixed [$inst getName] [box_of $inst]
    }
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set fixed [dict merge $fixed [trunk_cells]]

  set moved 0
  set kept 0
  foreach net [trunk_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set gates {}
    set all_gates 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match ICG* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
        set all_gates 0
        break
      }
      lassign [$iterm getAvgXY] - x y
      lassign [$driver getAvgXY] - driver_x driver_y
      lappend gates [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $inst]
    }
    if {!$all_gates || [llength $gates] < 2 || [llength $gates] > 4} continue
    if {[tcl::mathfunc::max {*}[lmap item $gates {lindex $item 0}]] > $reach * $dbu} continue
    set source [$driver getInst]
    lassign [$source getLocation] - source_y
    if {[$source getPlacementStatus] ne "FIRM" && ![$source isFixed]} {
      $source setPlacementStatus FIRM
      dict set fixed [$source getName] [box_of $source]
    }
    foreach item [lsort -real -index 0 $gates] {
      set gate [lindex $item 1]
      set buffer [gate_pair $gate]
      if {$buffer eq ""} {
        incr kept
        continue
      }
      set own [list [$gate getName] [$buffer getName]]
      set gate_orient [$gate getOrient]
      lassign [$gate getLocation] gate_x gate_y
      set buffer_orient [$buffer getOrient]
      lassign [$buffer getLocation] buffer_x buffer_y
      set flipped [expr {$gate_orient in {MY R180}}]
      set gate_status [$gate getPlacementStatus]
      set buffer_status [$buffer getPlacementStatus]
      $gate setPlacementStatus PLACED
      $buffer setPlacementStatus PLACED
      set placed 0
      set others [concat [dict values [dict remove $fixed {*}$own]] $blockages]
      foreach step {1 -1 2 -2 3 -3} {
        set y [expr {$source_y + $step * $row_height}]
        if {![dict exists $row_orient $y]} continue
        set orient [dict get $row_orient $y]
        if {$flipped} {
          set orient [dict get {R0 MY MX R180} $orient]
        }
        # Clock pin under the driver's output pin, on the site grid, or up
        # to ten sites aside
        $gate setOrient $orient
        $gate setLocation $gate_x $y
        lassign [[$gate findITerm CLK] getAvgXY] - clk_x
        set x [expr {$gate_x + round(($driver_x - $clk_x) / double($site_width)) * $site_width}]
        set x [expr {$origin_x + round(($x - $origin_x) / double($site_width)) * $site_width}]
        set width [[$gate getMaster] getWidth]
        set buffer_width [[$buffer getMaster] getWidth]
        foreach shift {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
          set gx [expr {$x + $shift * $site_width}]
          set bx [expr {$flipped ? $gx - $buffer_width : $gx + $width}]
          set gate_box [list $gx $y [expr {$gx + $width}] [expr {$y + $row_height}]]
          set buffer_box [list $bx $y [expr {$bx + $buffer_width}] [expr {$y + $row_height}]]
          if {[site_free $others $rows $gate_box] && [site_free $others $rows $buffer_box]} {
            $gate setLocation $gx $y
            $buffer setOrient $orient
            $buffer setLocation $bx $y
            set placed 1
            break
          }
        }
        if {$placed} break
      }
      if {$placed} {
        $gate setPlacementStatus FIRM
        $buffer setPlacementStatus FIRM
        dict set fixed [$gate getName] [box_of $gate]
        dict set fixed [$buffer getName] [box_of $buffer]
        incr moved
      } else {
        $gate setOrient $gate_orient
        $gate setLocation $gate_x $gate_y
        $buffer setOrient $buffer_orient
        $buffer setLocation $buffer_x $buffer_y
        $gate setPlacementStatus $gate_status
        $buffer setPlacementStatus $buffer_status
        incr kept
      }
    }
  }
  detailed_placement
  puts "trunk: $moved gates moved beside their drivers, $kept left in place"
}

# Gcell rows and columns of the trunk layers that power straps cover by a
# quarter or more are blocked whole while the trunk is routed globally. The
# global router saw a few free tracks beside a strap in such a row, but the
# detailed router could not fit a trunk wire there and ran it on M4.
proc block_strap_gcells {layers} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines(HORIZONTAL) [$grid getGridY]
  set lines(VERTICAL) [$grid getGridX]
  set covered [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} continue
        set layer [$box getTechLayer]
        set direction [$layer getDirection]
        if {$direction eq "HORIZONTAL"} {
          if {[$box getDX] <= [$box getDY]} continue
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high along_low along_high
        } else {
          if {[$box getDY] <= [$box getDX]} continue
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high along_low along_high
        }
        set edges $lines($direction)
        for {set index 0} {$index < [llength $edges] - 1} {incr index} {
          set overlap [expr {min($high, [lindex $edges $index+1]) - max($low, [lindex $edges $index])}]
          if {$overlap <= 0} continue
          set key [list [$layer getName] $direction $index]
          if {[dict exists $covered $key]} {
            lassign [dict get $covered $key] sum first last
            dict set covered $key [list [expr {$sum + $overlap}] [expr {min($first, $along_low)}] \
              [expr {max($last, $along_high)}]]
          } else {
            dict set covered $key [list $overlap $along_low $along_high]
          }
        }
      }
    }
  }

  set blocked {}
  dict for {key value} $covered {
    lassign $key layer direction index
    lassign $value sum first last
    set edges $lines($direction)
    set low [expr {[lindex $edges $index] + 1}]
    set high [expr {[lindex $edges $index+1] - 1}]
    if {$sum < ($high - $low) / 4.0} continue
    if {$direction eq "HORIZONTAL"} {
      set region [list $first $low $last $high]
    } else {
      set region [list $low $first $high $last]
    }
    lappend blocked [odb::dbObstruction_create $block [[$block getTech] findLayer $layer] {*}$region]
  }
  return $blocked
}

# Output nets of the scan end repeaters, which are routed with the trunk
# (flow/scan_ends.tcl)
proc scan_end_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^scan_end\d+_\d+$} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# Trunk route
#
# The trunk is routed globally and in detail on its own, ahead of the signal
# nets. Routed with them, the quad's trunk had 89.9% of its wire on M5-M6.
# The global router's congestion passes rerouted a dozen gated branch roots
# without their clock layer range and gave them 180 um of M4, and the
# detailed router, working among the signal wires, took M2-M4 at the pins
# and beside the straps.
#
# The signal range is narrowed to the trunk layers for this route, because
# the global router treats nets that reach the quads' clock pins as leaves.
# The other nets' guides are kept aside meanwhile and put back afterwards.
# The global router keeps the trunk as its net list and the capacity cut
# for the rest of the session, so no global route may follow in it.
proc route_trunk {drc_report} {
  global level trunk_layers
  set block [ord::get_db_block]
  set trunk [trunk_nets]
  if {$level eq "lme_top"} {
    set scan_ends [scan_end_nets]
    puts "trunk: [llength $scan_ends] scan end nets routed with the trunk"
    lappend trunk {*}$scan_ends
  }
  set in_trunk [dict create]
  foreach net $trunk {
    dict set in_trunk [$net getName] 1
  }

  set guides {}
  foreach net [$block getNets] {
    if {[dict exists $in_trunk [$net getName]]} continue
    set kept {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend kept [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $kept]} {
      lappend guides $net $kept
      $net clearGuides
    }
  }

  set blocked [block_strap_gcells $trunk_layers($level)]

  # At lme_top, M7 is blocked at the quads' east and west edges for this
  # global route too, as in the global route stage (flow/quad_edges.tcl).
  # Without it, in a trial with the scan-out lines, the trunk's detailed
  # route left 34 M6 shorts after three iterations, each up to
  # 6.1 um inside a quad's edge on its M6 and its supply pins: 32 on the
  # lines along the east channel, 2 on a delay net at u_quad2's west edge.
  # With it, 14 shorts were left, all on lines (cause not found).
  if {$level eq "lme_top"} {
    lappend blocked {*}[block_quad_edges]
  }

  # Half the trunk layers' capacity is held back, so that the router spreads
  # the trunk where it runs together. In the west channel of lme_top, where
  # many branches run side by side, the detailed router otherwise ran a 56 um
  # branch to a quad's phy_clk pin on M5.
  set range [join $trunk_layers($level) -]
  set_routing_layers -signal $range -clock $range
  set_global_routing_layer_adjustment $range 0.5

  # At lme_top, with M7 as the highest layer, the router gives M7 no
  # capacity over the quads, as in the global route stage. The trunk then
  # went round the quads by the side channels: a split net from the strip to
  # the channel above u_quad1 took 276 um for 124 um of pin spread, and read
  # 200 ps at its far pin. M8 joins the range at no capacity there.
  if {$level eq "lme_top"} {
    set_routing_layers -signal M6-M8 -clock M6-M8
    set_global_routing_layer_adjustment $range 0.5
    set_global_routing_layer_adjustment M8 1.0
  }
  foreach net $trunk {
    grt::add_net_to_route $net
  }

  # At lme_top, whose balanced tree has 321 trunk nets, the router found
  # overflow on the trunk layers after each round of iterations and then
  # took the double-spacing rule off one net at a time, a new round each
  # time: nine rounds in 15 minutes without an end. The rule comes off
  # there for the global route, as in the global route stage, and goes back
  # on for the detailed route.
  set rules {}
  if {$level eq "lme_top"} {
    foreach net $trunk {
      if {[$net getNonDefaultRule] ne "NULL"} {
        lappend rules $net [$net getNonDefaultRule]
        $net setNonDefaultRule NULL
      }
    }
  }
  global_route -allow_congestion -verbose
  foreach {net rule} $rules {
    $net setNonDefaultRule $rule
  }
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $range
  foreach obstruction $blocked {
    odb::dbObstruction_destroy $obstruction
  }
  puts "trunk: [llength $trunk] nets routed globally on $range, [llength $blocked] gcell rows and columns under straps blocked"

  detailed_route -output_drc $drc_report -verbose 1

  foreach {net kept} $guides {
    foreach item $kept {
      lassign $item layer via_layer x_min y_min x_max y_max congested on_term jumper
      set box [odb::new_Rect $x_min $y_min $x_max $y_max]
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $on_term
      $guide setIsJumper $jumper
      odb::delete_Rect $box
    }
  }
}
