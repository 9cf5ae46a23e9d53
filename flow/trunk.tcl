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

proc abut_gate_drivers {} {
  set block [ord::get_db_block]

  set fixed {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isFixed] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set box [$inst getBBox]
      lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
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
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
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
