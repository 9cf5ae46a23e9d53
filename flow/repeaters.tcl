# Repeater clusters at lme_top, shared by placement and the repair after the
# clock tree (flow/place.tcl, flow/cts_repair.tcl)
#
# repair_design lays a long net's repeaters along its Steiner route, and
# the legalizer moves those that fall on a quad to the nearest free row, in
# a channel. In the clean build of the earlier flow, the chain from
# u_packet_tx to the rsp slice had 19 repeaters from this step, 2 to 3 um
# apart in three clusters (in the strip, in the channel between u_quad2
# and u_quad3, and at the south edge), and 14 BUFx2 of them lay on its
# worst path at about 20 ps each: setup missed by 7.9 ps there. A repeater
# whose input net has one load and is driven by another repeater less than
# 6 um away does nothing but add its delay, so it is removed, and the next
# repair_design sizes the repeater that is left for the whole run.
proc collapse_repeater_clusters {{remove 1}} {
  set block [ord::get_db_block]
  set limit [expr {6 * [$block getDbUnitsPerMicron]}]
  proc plain_repeater {inst} {
    return [expr {[regexp {^BUFx} [[$inst getMaster] getName]]
                  && ![regexp {^(input|output)\d+$} [$inst getName]]
                  && ![$inst isDoNotTouch]}]
  }
  proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set removed {}
  foreach inst [$block getInsts] {
    if {![plain_repeater $inst]} continue
    set input [$inst findITerm A]
    if {$input eq "NULL"} continue
    set net [$input getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]
        || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} continue
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![plain_repeater $driver]} continue
    lassign [centre $inst] x y
    lassign [centre $driver] dx dy
    if {abs($x - $dx) + abs($y - $dy) < $limit} {
      lappend removed [$inst getName]
    }
  }
  if {!$remove} {
    puts "repeater clusters: [llength $removed] repeaters left in clusters"
    return [llength $removed]
  }
  if {[llength $removed]} {
    remove_buffers {*}$removed
  }
  puts "repeater clusters: [llength $removed] repeaters removed"
  return [llength $removed]
}
