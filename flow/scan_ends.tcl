# Scan chain ends at lme_top, as planned repeater lines (flow/cts_repair.tcl)
#
# In func mode each scan_out port has a budget of 100 ps outside, and its
# chain's last flop lies in a quad or in the top's strip or south slices, up
# to about 540 um from the port on the north edge. repair_design buffered
# those wires for slew alone, on wire estimates: in the clean build of
# 02184a4 the worst setup path of lme_top ran from u_quad3's scan_out[0]
# through 12 buffers of BUFx3 to BUFx6f, about 40 um apart, over 480 um to
# scan_out[30] in 478 ps, and met the budget by 9.2 ps (-15.1 ps at
# scan_out[40] in the clean build of c4a2408). Each such wire is therefore
# rebuilt here as a planned repeater line: the repeaters that earlier repair
# left on it are removed, and BUFx12f go at the source and then every
# spacing_um or less along the path through the east side channel, which
# the line leaves at the port's row. At 80 um on M7 (12.5 ohm/um) a stage is
# about 1 kohm and 20 fF, which a BUFx12f drives in well under the slew
# limit, so that a line costs about 40 ps a stage, against about 1 ps/um
# before. The nets that the repeaters drive are kept from later repair, and
# are routed with the clock trunk on M6 and M7 (flow/trunk.tcl). The
# repeaters themselves are not kept: the first of a line is a load of its
# source net, which repair may need to buffer for its other loads, and
# repair cannot insert a buffer ahead of a kept cell (RSZ-3006 in a trial
# of lme_top). Returns the number of repeaters added.
proc scan_end_repeaters {{spacing_um 80.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  set quad_east 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[[$inst getMaster] getName] eq "lme_quad"} {
      set quad_east [expr {max($quad_east, [$box xMax])}]
    }
  }
  if {!$quad_east} {
    error "scan ends: no lme_quad instance"
  }
  set channel_x [expr {($quad_east + [$core xMax]) / 2}]
  proc inside {boxes x y} {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return 1
      }
    }
    return 0
  }
  proc repeater {inst} {
    return [expr {[regexp {^BUFx} [[$inst getMaster] getName]]
                  && ![regexp {^(input|output)\d+$} [$inst getName]]
                  && ![$inst isDoNotTouch]}]
  }
  proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # The point at a distance along the path from (x0, y0) across to the
  # channel, up or down it to y1, and across to x1
  proc path_point {points distance} {
    foreach {x0 y0} [lrange $points 0 1] break
    foreach {x1 y1} [lrange $points 2 end] {
      set leg [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      if {$distance <= $leg} {
        set t [expr {$leg > 0 ? $distance / double($leg) : 0.0}]
        return [list [expr {$x0 + ($x1 - $x0) * $t}] [expr {$y0 + ($y1 - $y0) * $t}]]
      }
      set distance [expr {$distance - $leg}]
      set x0 $x1
      set y0 $y1
    }
    return [list $x0 $y0]
  }

  set added 0
  set lines 0
  set removed_total 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} continue
    set port_net [$bterm getNet]
    set port_driver [expr {$port_net eq "NULL" ? "NULL" : [$port_net getFirstOutput]}]
    if {$port_driver eq "NULL" || ![regexp {^output\d+$} [[$port_driver getInst] getName]]} {
      error "scan ends: scan_out\[$bit\] has no port buffer"
    }
    set port_buffer [$port_driver getInst]
    set target [$port_buffer findITerm A]

    # Back from the port buffer through the repeaters of earlier repair
    set old {}
    set net [$target getNet]
    while {1} {
      if {$net eq "NULL"} {
        error "scan ends: scan_out\[$bit\] has an unconnected repeater line"
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "scan ends: the line to scan_out\[$bit\] has no driver"
      }
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || ![repeater $inst]
          || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
      lappend old [$inst getName]
      set net [[$inst findITerm A] getNet]
    }
    # The source net may have other loads, as a top flop's QN has: the
    # line's buffers are inserted ahead of the port buffer alone
    set source [$net getFirstOutput]
    if {[string match TIE* [[[$source getInst] getMaster] getName]]} {
      error "scan ends: scan_out\[$bit\] is still tied, the chain is not stitched"
    }
    lassign [pin_centre $source] sx sy
    lassign [pin_centre $target] tx ty
    set points [list $sx $sy $channel_x $sy $channel_x $ty $tx $ty]
    set length [expr {abs($channel_x - $sx) + abs($ty - $sy) + abs($tx - $channel_x)}]
    set spacing [expr {$spacing_um * $dbu}]
    if {$length <= $spacing} continue

    if {[llength $old]} {
      remove_buffers {*}$old
      incr removed_total [llength $old]
    }

    # Stages: one near the source, one at the corner where the path turns
    # into the east channel, and equal steps of at most spacing_um along
    # each leg, so that every net of the line runs straight along a channel
    # rather than up over a quad. In a trial that alone did not keep the
    # trunk route from taking some line nets over a quad's east part
    # (flow/trunk.tcl blocks M6 over the quads for that route). A source
    # within 10 um of the channel has its first stage at the corner.
    set corner [expr {abs($channel_x - $sx)}]
    set first [expr {$corner <= 10.0 * $dbu ? $corner : 2.0 * $dbu}]
    set distances [list $first]
    foreach {from to} [list $first $corner $corner $length] {
      set leg [expr {$to - $from}]
      if {$leg <= 0} continue
      set steps [expr {int(ceil($leg / $spacing))}]
      for {set step 1} {$step <= $steps} {incr step} {
        set distance [expr {$from + $leg * $step / double($steps)}]
        # The path's far end is the port buffer itself
        if {$distance < $length - $dbu} {
          lappend distances $distance
        }
      }
    }
    set load_iterm $target
    set line {}
    set index [llength $distances]
    foreach distance [lreverse $distances] {
      lassign [path_point $points $distance] x y
      # Off the macros, along the path
      for {set shift 0} {$shift < 40 * $dbu && [inside $boxes $x $y]} {incr shift $dbu} {
        foreach sign {-1 1} {
          lassign [path_point $points [expr {max(0, min($length, $distance + $sign * $shift))}]] nx ny
          if {![inside $boxes $nx $ny]} {
            set x $nx
            set y $ny
            break
          }
        }
      }
      if {[inside $boxes $x $y]} {
        error "scan ends: no free point for stage $index of scan_out\[$bit\]"
      }
      # insert_buffer appends a number to the names it is given, so the
      # buffer is found from its load and named after
      set name scan_end${bit}_$index
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
        -load_pins [get_pins [[$load_iterm getInst] getName]/[[$load_iterm getMTerm] getName]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name ${name}_net
      set inst [[[$load_iterm getNet] getFirstOutput] getInst]
      if {[$block findInst $name] eq "NULL"} {
        $inst rename $name
        [[$inst findITerm Y] getNet] rename ${name}_net
      }
      lappend line $inst
      set load_iterm [$inst findITerm A]
      incr index -1
      incr added
    }
    # The line's own nets are kept from later repair once it stands
    foreach inst $line {
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    incr lines
  }
  puts "scan ends: $lines lines of BUFx12f, $added repeaters added, $removed_total earlier repeaters removed"
  return $added
}

