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
proc split_slow_clock_nets {target buffer} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set slow {}
    foreach net [sta::find_all_clk_nets] {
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
    foreach {net loads} $slow {
      lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y

      # A lone load gets a repeater halfway
      if {[llength $loads] == 1} {
        lassign [[lindex $loads 0] getAvgXY] - x y
        set name clock_split[incr ::clock_splits]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins [sta_name [lindex $loads 0]]] \
          -location [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]] \
          -buffer_name $name -net_name ${name}_net
        incr count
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
        set location [list [expr {($sum_x / [llength $group] + $driver_x) / 2.0 / $dbu}] \
          [expr {($sum_y / [llength $group] + $driver_y) / 2.0 / $dbu}]]
        incr count
        set name clock_split[incr ::clock_splits]
        insert_buffer -buffer_cell $buffer -load_pins [get_pins $pins] \
          -location $location -buffer_name $name -net_name ${name}_net
      }
    }
    puts "cts: round $round split [expr {[llength $slow] / 2}] clock nets over $target ps"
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
# fraction of a buffer less than a whole one gets the buffer too.
proc clock_tree_children {net offsets} {
  set children {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[dict exists $offsets [$master getName]]} {
        lappend sinks [expr {[get_property [get_pins [sta_name $iterm]] arrival_max_rise] \
          + [dict get $offsets [$master getName]]}]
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
  return [list $children $sinks]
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
proc balance_clock_tree {port buffer offsets {step 20.0} {overshoot 0.0}} {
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
    for {set index 0} {$index < [llength $order]} {incr index} {
      set net [lindex $order $index]
      lassign [clock_tree_children $net $offsets] below sinks
      dict set children $net $below
      dict set latest $net [expr {[llength $sinks] ? [tcl::mathfunc::max {*}$sinks] : -1e9}]
      lappend order {*}$below
    }
    foreach net [lreverse $order] {
      foreach child [dict get $children $net] {
        if {[dict get $latest $child] > [dict get $latest $net]} {
          dict set latest $net [dict get $latest $child]
        }
      }
    }
    set target [dict get $latest $root]

    # Delays from the root down, each counted into its branch
    set shift [dict create $root 0.0]
    set count 0
    foreach net $order {
      set added [dict get $shift $net]
      set slack [expr {$target - [dict get $latest $net] - $added}]
      set driver [$net getFirstOutput]
      # Nets that reach no balanced sink, such as the SRAM taps, stay
      set buffers [expr {int($slack / $step + $overshoot)}]
      if {$net ne $root && $driver ne "NULL" && [dict get $latest $net] > 0 && $buffers > 0} {
        lassign [$driver getAvgXY] - x y
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        set tail $net
        for {set index 0} {$index < $buffers} {incr index} {
          set tail [insert_clock_delay $tail $loads $buffer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        }
        incr count $buffers
        set added [expr {$added + $buffers * $step}]
      }
      foreach child [dict get $children $net] {
        dict set shift $child $added
      }
    }
    puts [format "cts: %s balance pass %d, latest sink %.1f ps, %d delay buffers" $port $pass $target $count]
    incr inserted $count
    if {$count == 0} break
  }
  return $inserted
}
