# Corners, constraints and reports shared by the stages after placement

source flow/common.tcl
set trunk_layers(lme_quad) {M5 M6}
set trunk_layers(lme_top) {M6 M7}

# Timing views of each role, standard cells first because the first Liberty
# file read sets the units of the SDC
proc read_corners {roles} {
  set ::flow_corners $roles
  define_corners {*}$roles
  foreach role $roles {
    foreach file $::env([string toupper $role]_LIBS) {
      read_liberty -corner $role $file
    }
  }
}

# Constraints in func mode. Sign-off reads one corner a session, each with its
# own derates, while the flow keeps both corners loaded and can hold only one
# set. It keeps the slow role's, whose late derate on the capture clock makes
# hold at the fast corner slightly pessimistic, never optimistic.
proc read_constraints {} {
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_ROLE) slow
  read_sdc $::env(SDC)
}

# Nets of each bank's read-modify-write, from the SRAM's rd_out through the
# adders and the merge to its wd_in. A hold buffer on any of them would sit
# on the one-cycle path, so hold repair is kept off them.
proc bank_merge_nets {} {
  set block [ord::get_db_block]
  set forward [dict create]
  set backward [dict create]
  set sources {}
  set sinks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      set pin [[$iterm getMTerm] getName]
      if {[string match rd_out* $pin]} {
        lappend sources $net
      } elseif {[string match wd_in* $pin]} {
        lappend sinks $net
      }
    }
  }
  while {[llength $sources]} {
    set net [lindex $sources end]
    set sources [lrange $sources 0 end-1]
    if {[dict exists $forward $net]} continue
    dict set forward $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![combinational [$iterm getInst]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sources [$output getNet]
        }
      }
    }
  }
  while {[llength $sinks]} {
    set net [lindex $sinks end]
    set sinks [lrange $sinks 0 end-1]
    if {[dict exists $backward $net]} continue
    dict set backward $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![combinational [$driver getInst]]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend sinks [$input getNet]
      }
    }
  }
  set nets {}
  foreach net [dict keys $backward] {
    if {[dict exists $forward $net]} {
      lappend nets $net
    }
  }
  return $nets
}

proc combinational {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL"}]
}

proc set_nets_dont_touch {nets value} {
  foreach net $nets {
    $net setDoNotTouch $value
  }
}

# Largest transition at any pin of a clock network, over the corners
proc clock_slew_max {} {
  set worst 0
  set worst_pin ""
  foreach net [sta::find_all_clk_nets] {
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
  }
  return [list $worst $worst_pin]
}

# Bank clock lead
#
# Clock arrivals are read at the slow corner.
proc pin_arrival {iterm} {
  return [get_property [get_pins [$iterm getName]] arrival_max_rise]
}

# Registers that drive a pin of the SRAM, through buffers
proc operand_clock_pins {sram {levels 4}} {
  set pins {}
  foreach iterm [$sram getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    for {set depth 0} {$depth < $levels} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin ne "NULL"} {
        lappend pins $clock_pin
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  # In the order of the registers' names, since the first one decides the
  # bank tap's branch and OpenDB handles differ from run to run
  set named [dict create]
  foreach pin $pins {
    dict set named [[$pin getInst] getName]/[[$pin getMTerm] getName] $pin
  }
  set sorted {}
  foreach name [lsort [dict keys $named]] {
    lappend sorted [dict get $named $name]
  }
  return $sorted
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Lead of each SRAM clock pin over the mean of its operand registers. Repair
# strings up to 12 buffers between them on the routed layout.
proc report_bank_leads {file} {
  sta::set_cmd_scene [sta::find_scene slow]
  set report [open $file a]
  foreach sram [[ord::get_db_block] getInsts] {
    if {[[$sram getMaster] getName] ne "fakeram_256x128"} continue
    set registers [operand_clock_pins $sram 12]
    if {![llength $registers]} {
      error "report: no operand registers found for [$sram getName]"
    }
    set register_arrival [mean_arrival $registers]
    set sram_arrival [pin_arrival [$sram findITerm clk]]
    puts $report [format "bank_lead_ps        %.1f at %s (registers %.1f, SRAM %.1f)" \
      [expr {$register_arrival - $sram_arrival}] [$sram getName] $register_arrival $sram_arrival]
  }
  close $report
}

# Standard cells other than taps and fill
proc count_cells {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] && ![string match TAPCELL* $master] && ![string match FILLER* $master]
        && ![string match DECAP* $master]} {
      incr cells
    }
  }
  return $cells
}

# Slack, skew, latency and transition at both corners
proc report_stage {stage started cells_before} {
  global build_dir level
  set cells [count_cells]
  set summary [open $build_dir/$stage.rpt w]
  puts $summary "level               $level"
  puts $summary "stage               $stage"
  puts $summary "cells               $cells"
  puts $summary "cells_added         [expr {$cells - $cells_before}]"
  foreach corner $::flow_corners {
    set scene [sta::find_scene $corner]
    puts $summary [format "%-19s %.1f" setup_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $summary [format "%-19s %.1f" setup_tns_ps_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $summary [format "%-19s %.1f" hold_wns_ps_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $summary [format "%-19s %.1f" hold_tns_ps_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  close $summary
  report_clock_skew -setup -digits 1 >> $build_dir/$stage.rpt
  report_clock_latency -digits 1 > $build_dir/${stage}_latency.rpt
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $build_dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew} > $build_dir/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/${stage}_electrical.rpt
  set summary [open $build_dir/$stage.rpt a]
  lassign [clock_slew_max] slew pin
  puts $summary [format "%-19s %.1f at %s" clock_slew_ps $slew $pin]
  puts $summary "runtime_s           [expr {[clock seconds] - $started}]"
  close $summary
  exec cat $build_dir/$stage.rpt >@ stdout
}

# Clock nets whose transition at the slow corner is over the target, split in
# two halves behind a new buffer each (see flow/cts.tcl). Each buffer stands
# halfway between the driver and the middle of its half, so that it also
# shortens the wire from the driver. Clocks must be propagated and the slow
# scene current.
# STA's name of a pin of the database, whose escapes STA does not take
proc sta_name {iterm} {
  return [string map {\\ {}} [$iterm getName]]
}
proc net_worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set slew [get_property [get_pins [sta_name $iterm]] slew_max]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}
set ::clock_splits 0

# The point halfway along an L-shaped path between two points (in dbu) that
# lies outside every macro, searched along both L-shapes outward from the
# half length in steps of a micron, up to a quarter of the length each way.
# Where both are blocked that far, as on a net that runs straight across a
# quad, the result is empty.
proc macro_boxes {} {
  if {![info exists ::macro_boxes]} {
    set ::macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $::macro_boxes
}
proc in_macro {x y} {
  foreach box [macro_boxes] {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}
# The point at a distance along the L-shaped path from (x0, y0) through
# the corner (cx, cy) to (x1, y1)
proc l_point {x0 y0 cx cy x1 y1 distance} {
  set first [expr {abs($cx - $x0) + abs($cy - $y0)}]
  set rest [expr {abs($x1 - $cx) + abs($y1 - $cy)}]
  if {$distance <= $first} {
    set t [expr {$first > 0 ? $distance / double($first) : 0.0}]
    return [list [expr {$x0 + ($cx - $x0) * $t}] [expr {$y0 + ($cy - $y0) * $t}]]
  }
  set t [expr {$rest > 0 ? ($distance - $first) / double($rest) : 0.0}]
  return [list [expr {$cx + ($x1 - $cx) * $t}] [expr {$cy + ($y1 - $cy) * $t}]]
}
proc free_midpoint {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best {}
  set best_offset 1e18
  # The vertical leg first, then the horizontal leg first
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    lassign $corner cx cy
    for {set offset 0} {$offset <= $length / 4.0 && $offset < $best_offset} {set offset [expr {$offset + $dbu}]} {
      set found 0
      foreach distance [list [expr {$length / 2.0 - $offset}] [expr {$length / 2.0 + $offset}]] {
        lassign [l_point $x0 $y0 $cx $cy $x1 $y1 $distance] x y
        if {![in_macro $x $y]} {
          set best [list $x $y]
          set best_offset $offset
          set found 1
          break
        }
      }
      if {$found} break
    }
  }
  if {![llength $best]} {
    return {}
  }
  return [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
}

# The farthest point from the first end, along either L-shape, up to which
# the path to the second end stays outside every macro, and no farther than
# halfway
proc free_start {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set best [list $x0 $y0]
  set best_distance -1
  foreach corner [list [list $x0 $y1] [list $x1 $y0]] {
    lassign $corner cx cy
    set free [list $x0 $y0]
    set reach 0
    for {set distance 0} {$distance <= $length / 2.0} {set distance [expr {$distance + $dbu}]} {
      lassign [l_point $x0 $y0 $cx $cy $x1 $y1 $distance] x y
      if {[in_macro $x $y]} break
      set free [list $x $y]
      set reach $distance
    }
    if {$reach > $best_distance} {
      set best $free
      set best_distance $reach
    }
  }
  return [list [expr {[lindex $best 0] / double($dbu)}] [expr {[lindex $best 1] / double($dbu)}]]
}

# With legalize set, a new buffer goes halfway along the net's L-shaped path
# outside the macros, and each round's buffers are legalised before the next
# round judges the nets. At lme_top the straight halfway point often lies
# over a quad, and the legaliser then moved the buffer up to 40.8 um into a
# channel after the last round: four nets of 115 to 128 um round quad3 read
# 51 to 64 ps on this estimate after the tree, 47 to 59.8 ps routed, where
# the rounds had seen them under 35 ps. Such runs also go on until no net is
# over, for up to eight rounds, and any net left over is named. A net that
# crosses a quad with no free point is left as it is and named too.
# The clock nets in the order of their database ids, which is the order in
# which they were made. STA gives them as a set ordered by address, which
# mostly follows the same order but is not bound to it, and the splits
# below take their turn and their names from this order.
proc clock_nets_in_order {} {
  set numbered {}
  foreach net [sta::find_all_clk_nets] {
    lappend numbered [list [$net getId] $net]
  }
  set nets {}
  foreach item [lsort -integer -index 0 $numbered] {
    lappend nets [lindex $item 1]
  }
  return $nets
}
proc split_slow_clock_nets {target buffer {legalize 0}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  set rounds [expr {$legalize ? 8 : 3}]
  set crossing {}
  for {set round 0} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set slow {}
    foreach net [clock_nets_in_order] {
      if {[lsearch -exact $crossing $net] >= 0} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [llength [$net getBTerms]]} continue
      set master [[$driver getInst] getMaster]
      if {![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {![llength $loads]} continue
      if {[net_worst_slew $net] > $target} {
        lappend slow $net $loads
      }
    }
    if {![llength $slow]} break
    if {$round == $rounds} {
      if {$legalize} {
        foreach {net loads} $slow {
          puts [format "cts: clock net %s still over %s ps after %d rounds: %.1f ps" \
            [$net getName] $target $rounds [net_worst_slew $net]]
        }
      }
      break
    }
    set split 0
    foreach {net loads} $slow {
      lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y

      # A lone load gets a repeater halfway, outside the macros where the
      # legaliser is asked to
      if {[llength $loads] == 1} {
        lassign [[lindex $loads 0] getAvgXY] - x y
        if {$legalize} {
          set location [free_midpoint $driver_x $driver_y $x $y]
          if {![llength $location]} {
            lappend crossing $net
            continue
          }
        } else {
          set location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
        }
        set name clock_split[incr ::clock_splits]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [sta_name [lindex $loads 0]]] \
          -location $location -buffer_name $name -net_name ${name}_net
        incr count
        incr split
        continue
      }

      set xs {}
      set ys {}
      foreach iterm $loads {
        lassign [$iterm getAvgXY] - x y
        lappend xs $x
        lappend ys $y
      }
      set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set keyed {}
      foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $x $y [sta_name $iterm]]
      }
      set keyed [lsort -real -index 0 $keyed]
      set half [expr {[llength $keyed] / 2}]
      set groups {}
      foreach group [list [lrange $keyed 0 [expr {$half - 1}]] [lrange $keyed $half end]] {
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach item $group {
          lassign $item - x y name
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend pins $name
        }
        if {$legalize} {
          set location [free_midpoint $driver_x $driver_y [expr {$sum_x / [llength $group]}] \
            [expr {$sum_y / [llength $group]}]]
        } else {
          set location [list [expr {($sum_x / [llength $group] + $driver_x) / 2.0 / $dbu}] \
            [expr {($sum_y / [llength $group] + $driver_y) / 2.0 / $dbu}]]
        }
        lappend groups $pins $location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      }
      # A half with no free halfway point is gathered first by a buffer
      # among its loads, where its path from them meets the first macro.
      # A lone load so reached then gets a buffer on the driver's side,
      # where the path meets the macro, which drives the crossing alone.
      # When neither half has a free halfway point, the net stays.
      set blocked [llength [lsearch -all -exact [lmap {pins location centre} $groups {llength $location}] 0]]
      if {$blocked == 2} {
        lappend crossing $net
        continue
      }
      foreach {pins location centre} $groups {
        if {![llength $location]} {
          if {[llength $pins] > 1} {
            set location [free_start {*}$centre $driver_x $driver_y]
          } else {
            set location [free_start $driver_x $driver_y {*}$centre]
          }
        }
        incr count
        set name clock_split[incr ::clock_splits]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] \
          -location $location -buffer_name $name -net_name ${name}_net
      }
      incr split
    }
    puts "cts: round $round split $split clock nets over $target ps"
    if {$legalize} {
      detailed_placement
    }
  }
  # Such a net is driven by the library's strongest buffer. The wire sets
  # most of its slew: in the clean build of 150989b the branch across
  # u_quad2 to u_quad3's pin, 108 um of M7 with one load behind a BUFx12f,
  # read 51.2 ps at SS routed, and a BUFx24 took 3.7 ps off the estimate.
  foreach net $crossing {
    set before [net_worst_slew $net]
    set driver [[$net getFirstOutput] getInst]
    if {$legalize && [string match BUF* [[$driver getMaster] getName]]} {
      replace_cell [get_cells [string map {\\ {}} [$driver getName]]] BUFx24_ASAP7_75t_L
    }
    puts [format "cts: clock net %s crosses a macro with no free halfway point and stays: %.1f ps, %.1f ps behind %s" \
      [$net getName] $before [net_worst_slew $net] [[$driver getMaster] getName]]
  }
  return $count
}

# Clock tree balance
#
# The tree builder balances gated branches, macro taps and plain registers
# only roughly, and every split adds a level under one net. In the fourth
# pass of the quad, register clocks spread over 88 ps at the slow corner. So
# the tree is walked from the root, and a net whose latest sink comes at
# least one buffer delay before the clock's latest sink gets buffers right
# behind its driver. That delays its branch and nothing else, and a delay
# that a whole branch needs goes in once, as high as it fits. A hardened
# block's clock pin counts with the block's own latest register insertion
# added. SRAM pins are left out, since their taps are set by their lead.
# With an overshoot above 0, a branch short of the latest sink by that
# fraction of a buffer less than a whole one gets the buffer too. A plain
# overshoot, where given, serves the branches that reach no hardened block.
# A chain cell, where given, makes every buffer of a chain but the last,
# which drives the branch: each of those drives only the next one, beside
# it.
proc clock_tree_children {net offsets} {
  set children {}
  set sinks {}
  set blocks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[dict exists $offsets [$master getName]]} {
        lappend sinks [expr {[get_property [get_pins [sta_name $iterm]] arrival_max_rise] \
          + [dict get $offsets [$master getName]]}]
        set blocks 1
      }
      continue
    }
    if {[string match ICG* [$master getName]]} {
      if {$pin eq "CLK"} {
        lappend children [[$inst findITerm GCLK] getNet]
      }
      continue
    }
    if {$pin eq "CLK"} {
      lappend sinks [get_property [get_pins [sta_name $iterm]] arrival_max_rise]
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend children [$output getNet]
    }
  }
  return [list $children $sinks $blocks]
}

# A buffer between a net's driver and all of its loads, made in the database
# directly. insert_buffer rebuilt the clock network for every buffer, and a
# pass of a few hundred took over ten minutes.
set ::clock_delays 0
proc insert_clock_delay {net loads buffer x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set name clock_delay[incr ::clock_delays]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}
# With sizes given, a branch that needs one buffer delay is slowed first by
# a weaker driver: each size in turn, strongest first, while the branch's
# loads stay under max_slew. The size is kept when it comes nearer the need
# than a buffer would, and the next pass sees what it gave. At lme_top the
# balance had put in 326 buffers, 179 of them alone on a branch, each with a
# net of under a micron to its driver on M2 and M3; such nets held about a
# third of the trunk wire off M6 and M7.
proc loads_latest {net} {
  set latest -1e9
  set worst_slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins [sta_name $iterm]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
        set latest $arrival
      }
      set slew [get_property $pin slew_max]
      if {$slew > $worst_slew} {
        set worst_slew $slew
      }
    }
  }
  return [list $latest $worst_slew]
}
proc slow_by_sizing {net need step sizes max_slew} {
  set inst [[$net getFirstOutput] getInst]
  set cell [get_cells [string map {\\ {}} [$inst getName]]]
  set original [[$inst getMaster] getName]
  set before [lindex [loads_latest $net] 0]
  set best ""
  set best_added 0.0
  foreach size $sizes {
    replace_cell $cell $size
    lassign [loads_latest $net] after slew
    set added [expr {$after - $before}]
    if {$slew > $max_slew || $added > $need + abs($step - $need)} break
    set best $size
    set best_added $added
    if {$added >= $need} break
  }
  if {$best ne "" && abs($best_added - $need) < abs($step - $need)} {
    replace_cell $cell $best
    return $best_added
  }
  replace_cell $cell $original
  return 0.0
}
proc balance_clock_tree {port buffer offsets {step 20.0} {overshoot 0.0} {sizes {}} {max_slew 35.0}
                         {plain_overshoot ""} {chain_cell ""}} {
  if {$chain_cell eq ""} {
    set chain_cell $buffer
  }
  if {$plain_overshoot eq ""} {
    set plain_overshoot $overshoot
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root [[$block findBTerm $port] getNet]
  set inserted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement

    # Latest sink below each net, leaves first
    set order [list $root]
    set children [dict create]
    set latest [dict create]
    set has_block [dict create]
    for {set index 0} {$index < [llength $order]} {incr index} {
      set net [lindex $order $index]
      lassign [clock_tree_children $net $offsets] below sinks blocks
      dict set children $net $below
      dict set latest $net [expr {[llength $sinks] ? [tcl::mathfunc::max {*}$sinks] : -1e9}]
      dict set has_block $net $blocks
      lappend order {*}$below
    }
    foreach net [lreverse $order] {
      foreach child [dict get $children $net] {
        if {[dict get $latest $child] > [dict get $latest $net]} {
          dict set latest $net [dict get $latest $child]
        }
        if {[dict get $has_block $child]} {
          dict set has_block $net 1
        }
      }
    }
    set target [dict get $latest $root]

    # Delays from the root down, each counted into its branch
    set shift [dict create $root 0.0]
    set count 0
    set sized 0
    foreach net $order {
      set added [dict get $shift $net]
      set slack [expr {$target - [dict get $latest $net] - $added}]
      set driver [$net getFirstOutput]
      # Nets that reach no balanced sink, such as the SRAM taps, stay
      set buffers [expr {int($slack / $step + ([dict get $has_block $net] ? $overshoot : $plain_overshoot))}]
      set resized 0.0
      if {$buffers == 1 && [llength $sizes] && $net ne $root && $driver ne "NULL" && [dict get $latest $net] > 0
          && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set resized [slow_by_sizing $net $slack $step $sizes $max_slew]
      }
      if {$resized > 0} {
        incr sized
        set added [expr {$added + $resized}]
      } elseif {$net ne $root && $driver ne "NULL" && [dict get $latest $net] > 0 && $buffers > 0} {
        lassign [$driver getAvgXY] - x y
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        set tail $net
        for {set index 0} {$index < $buffers} {incr index} {
          set cell [expr {$index < $buffers - 1 ? $chain_cell : $buffer}]
          set tail [insert_clock_delay $tail $loads $cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        incr count $buffers
        set added [expr {$added + $buffers * $step}]
      }
      foreach child [dict get $children $net] {
        dict set shift $child $added
      }
    }
    puts [format "cts: %s balance pass %d, latest sink %.1f ps, %d delay buffers, %d drivers resized" \
      $port $pass $target $count $sized]
    incr inserted $count
    if {$count + $sized == 0} break
  }
  return $inserted
}
