# Clock tree, bank clock taps and repair at the slow and fast corners

source flow/corners.tcl
source flow/trunk.tcl
set started [clock seconds]
read_corners {slow fast}
read_db $build_dir/4_1_scan.odb
set_level_wire_rc {slow fast}
set block [ord::get_db_block]
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [count_cells]

# Chains were stitched on the placed rows, so legalise once more
detailed_placement

# Clock wires are estimated on the trunk layers, where most of their length
# will lie, not at the platform's 51 ohm/um
foreach corner {slow fast} {
  set_wire_rc -clock -layers $trunk_layers($level) -corner $corner
}

# SRAM clock pins
#
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well away from their operand registers. Their pins leave the tree here
# and are tapped from the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set clock_pin [$inst findITerm clk]
    if {[$clock_pin getNet] ne "NULL"} {
      lappend srams $inst [[$clock_pin getNet] getName]
      $clock_pin disconnect
    }
  }
}

# Quad clock pins
#
# At lme_top the quads' pins leave the tree as well. Built with them, the
# tree builder put 200 ps of delay buffers ahead of the strip's registers to
# match its own guess of the quads' insertion. Each pin gets a branch of its
# own once the strip's tree stands, and the balance below sets its delay from
# the quad's routed tree.
set block_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  foreach pin {core_clk phy_clk} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend block_pins $iterm [$iterm getNet]
      $iterm disconnect
    }
  }
}

# Tree
#
# Leaf clusters span at most 30 um. At the default of 50 um, a leaf under a
# bank's operand clock gate ran along the pin edge and its pins reached
# 75 ps of transition. A fixed cluster size is not given, because it split
# every queue entry's gated branch and crowded their roots into one spot.
set clock_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_max_diameter 30 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
foreach {iterm net} $block_pins {
  $iterm connect $net
}
estimate_parasitics -placement

# Root buffers at the clock ports
#
# The tree builder leaves a long wire on each port, which the port's weak
# driver cannot bring under the clock transition limit. A buffer right at
# the pin takes that wire over and delays every branch alike.
set dbu [$block getDbUnitsPerMicron]
foreach port {core_clk phy_clk} {
  set bterm [$block findBTerm $port]
  set pin_box [$bterm getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $clock_buffer -net [get_nets [[$bterm getNet] getName]] \
    -location $location -buffer_name ${port}_port_buffer -net_name ${port}_port
}
estimate_parasitics -placement

# Quad clock branches
#
# Each quad pin gets a buffer right at the pin and one at the start of its
# branch. core_clk branches start in the middle of the strip under the quads'
# pins and run straight north and south on M7. phy_clk branches start at the
# port and run along the west channel.
foreach {iterm net} $block_pins {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  set pin_box [$iterm getBBox]
  set inst_box [$inst getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  if {$pin eq "phy_clk"} {
    set near [list [expr {[$inst_box xMin] / double($dbu) - 2.0}] $y]
  } elseif {abs([$pin_box yMin] - [$inst_box yMin]) < abs([$pin_box yMax] - [$inst_box yMax])} {
    set near [list $x [expr {[$inst_box yMin] / double($dbu) - 2.0}]]
  } else {
    set near [list $x [expr {[$inst_box yMax] / double($dbu) + 2.0}]]
  }
  set port_box [[$block findBTerm $pin] getBBox]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
  if {$pin eq "phy_clk"} {
    set start [list [expr {[$port_box xMax] / double($dbu) + 2.0}] $port_y]
  } else {
    set start [list $x $port_y]
  }
  set name [$inst getName]_$pin
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [sta_name $iterm]] \
    -location $near -buffer_name ${name}_buffer -net_name ${name}_net
  set pin_buffer [[[$iterm getNet] getFirstOutput] getInst]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [sta_name [$pin_buffer findITerm A]]] \
    -location $start -buffer_name ${name}_branch -net_name ${name}_branch_net
}
estimate_parasitics -placement

# Slow clock nets split in two
#
# The tree builder gives each level one BUFx12f, and in the quad each of the
# four drivers above the leaves took 17 leaf buffers across a 40 um quadrant:
# 92 ps of transition by this estimate, 78.7 ps routed. A net whose
# transition is over the target at the slow corner gets two new buffers, each
# at the middle of one half of its loads, so that every load under it gains
# the same buffer delay. The halves are cut across the net's longer side.
# The target lies below the 50 ps limit, since wires to the leaves run on
# lower layers than the trunk estimate assumes.
#
# At lme_top the target is 35 ps. Its long runs between the strip, the side
# channels and the south channel read up to 75 ps on the global routes where
# this estimate gave under 42.
set split_target [expr {$level eq "lme_top" ? 35 : 42}]
# At lme_top each round's buffers are legalised before the next round, since
# its halfway points often lie over a quad (flow/corners.tcl). The quad keeps
# the splits of its signed-off tree: its legaliser moved no tree cell over
# 17.1 um, and its clock pins stay under 42.7 ps.
set split_legalize [expr {$level eq "lme_top"}]
set_propagated_clock [all_clocks]
sta::set_cmd_scene [sta::find_scene slow]
split_slow_clock_nets $split_target $clock_buffer $split_legalize
estimate_parasitics -placement

# Bank clock taps
#
# Each SRAM clock pin gets its own buffer on the branch of the register tree
# that reaches its operand registers, on the level whose arrival lies nearest
# 40 ps ahead of theirs. The register-to-SRAM paths then get that much hold
# margin, and the bank's read-modify-write path, which starts and ends at the
# SRAM's own pin, keeps all of its setup time.
set bank_lead 40
set_propagated_clock [all_clocks]
sta::set_cmd_scene [sta::find_scene slow]

# The tap must sit above every clock gate, since the SRAM is clocked in
# every cycle while its operand registers load only at the end of a slot
proc ungated_branch {clock_pin} {
  set branch {}
  set net [$clock_pin getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch {}
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    lappend branch $net
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $branch
}

set taps 0
foreach {sram original_net} $srams {
  set registers [operand_clock_pins $sram]
  if {![llength $registers]} {
    error "cts: no operand registers found for [$sram getName]"
  }
  set clock_pin [$sram findITerm clk]
  set pin_box [$clock_pin getBBox]
  # The taps stand 2 um west of the pin and, one above the other, 2.16 um
  # and more toward the middle of the quad's height. Side by side in the two
  # rows at the north edge, the taps of bank 3 drew the largest drop of the
  # quad, 1.007% of the supply.
  set core_box [$block getCoreArea]
  set toward [expr {[$pin_box yMin] > ([$core_box yMin] + [$core_box yMax]) / 2 ? -1.0 : 1.0}]
  proc tap_location {pin_box dbu toward step} {
    return [list [expr {[$pin_box xMin] / double($dbu) - 2.0}] \
      [expr {[$pin_box yMin] / double($dbu) + $toward * 1.08 * (2 + $step)}]]
  }
  set location [tap_location $pin_box $dbu $toward 0]

  # Climb one level of the tree at a time until the pin leads by 30 ps or more
  set branch [ungated_branch [lindex $registers 0]]
  set tap ""
  foreach net $branch {
    if {$tap eq ""} {
      $clock_pin connect $net
      estimate_parasitics -placement
      set name bank_clock_tap[incr taps]
      insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$clock_pin getName]] \
        -location $location -buffer_name $name -net_name ${name}_net
      set tap [[[$clock_pin getNet] getFirstOutput] getInst]
    } else {
      [$tap findITerm A] connect $net
    }
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [pin_arrival $clock_pin]}]
    if {$lead >= $bank_lead - 10} break
  }

  # Then back off by a buffer at a time while it leads by over 52 ps
  for {set extra 0} {$extra < 3 && $lead > $bank_lead + 12} {incr extra} {
    set delay bank_clock_tap[incr taps]
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$clock_pin getName]] \
      -location [tap_location $pin_box $dbu $toward [expr {$extra + 1}]] -buffer_name $delay -net_name ${delay}_net
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [pin_arrival $clock_pin]}]
  }
  puts [format "cts: %s leads its registers by %.1f ps" [$sram getName] $lead]
}

# A tap hangs on a net high in the tree, often far from that net's other
# loads, so the nets are split once more. A split puts a buffer ahead of
# the tap and of the registers alike, and the lead stays.
split_slow_clock_nets $split_target $clock_buffer $split_legalize

# Balance, then each tap backed off again, since a delay put in below a
# tap's net reaches the registers and not the SRAM. At lme_top each quad
# counts with the latest register insertion of its routed tree at the slow
# corner, as the quad's timing views record it.
set block_insertion {}
if {$level eq "lme_top"} {
  set views build/lme_quad/views/lme_quad_slow_clock.txt
  set file [open $views]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "core_clk" && [lindex $line 1] eq "register_max_ps"} {
      dict set block_insertion lme_quad [lindex $line 2]
    }
  }
  close $file
  if {![dict exists $block_insertion lme_quad]} {
    error "cts: no core_clk register_max_ps in $views"
  }
  puts "cts: quad insertion [dict get $block_insertion lme_quad] ps at the slow corner, from $views"
}
if {$level eq "lme_top"} {
  # A quad whose pin is early by most of a buffer delay adds that much to
  # the flat skew, so the top takes the buffer from three quarters of it
  # and a branch that needs one buffer delay gets a weaker driver where
  # that comes nearer (flow/corners.tcl). A branch that reaches no quad gets
  # a buffer only when it is early by a whole buffer delay: the three
  # quarters had made 57 of the 240 delay buffers of a trial tree, each
  # alone on a branch early by 15 to 28 ps, while the flat skew is set by
  # the quads' banks, which lead the registers by design. In a chain, each
  # buffer but the last is a BUFx2: beside the next BUFx12f it gives about
  # 24 ps at SS by the cell tables, where a BUFx12f gave about 13 in the
  # balance's passes, so a chain needs fewer nets of under a micron.
  set sizes {}
  foreach size {10 8 6f 5 4f 4 3 2} {
    lappend sizes BUFx${size}_ASAP7_75t_L
  }
  balance_clock_tree core_clk $clock_buffer $block_insertion 20.0 0.25 $sizes $split_target 0.0 \
    BUFx2_ASAP7_75t_L
} else {
  balance_clock_tree core_clk $clock_buffer $block_insertion
}
estimate_parasitics -placement
foreach {sram original_net} $srams {
  set clock_pin [$sram findITerm clk]
  set registers [operand_clock_pins $sram]
  set lead [expr {[mean_arrival $registers] - [pin_arrival $clock_pin]}]
  for {set extra 0} {$extra < 8 && $lead > $bank_lead + 12} {incr extra} {
    set delay bank_clock_tap[incr taps]
    lassign [[[$clock_pin getNet] getFirstOutput] getAvgXY] - tap_x tap_y
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$clock_pin getName]] \
      -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] \
      -buffer_name $delay -net_name ${delay}_net
    estimate_parasitics -placement
    set lead [expr {[mean_arrival $registers] - [pin_arrival $clock_pin]}]
  }
  puts [format "cts: %s leads its registers by %.1f ps after the balance" [$sram getName] $lead]
}

# Trunk rule
#
# Nets above the clock gates that drive only tree buffers form the trunk,
# and they get double spacing. The roots of the gated branches stay on the
# default rule, because the queue's 64 gated branches meet in a small area,
# where their spaced roots overflowed global routing. They keep the minimum width: a double width is not legal on the
# trunk layers (the deck rejects even multiples of the minimum and the width
# table skips them), and the table's next width, five times the minimum,
# left rectangle-only markers on M5 where it met the clock port's pin.
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

set ndr_widths {}
set ndr_spacings {}
foreach name $trunk_layers($level) {
  set layer [[ord::get_db_tech] findLayer $name]
  lappend ndr_widths $name [expr {[$layer getWidth] / 1000.0}]
  lappend ndr_spacings $name [expr {2 * [$layer getSpacing] / 1000.0}]
}
create_ndr -name clock_trunk -width $ndr_widths -spacing $ndr_spacings
set trunk_rule [$block findNonDefaultRule clock_trunk]
# Only trunk nets whose pins span 10 um or more get the rule. The spacing
# is there for the coupling along a long run, which a net of a few microns
# between abutted clock cells does not have, and at lme_top such nets made
# the first global route overflow: after 25 extra iterations on the tree of
# a trial build, five gcells still overflowed, each holding short ruled
# nets of a delay chain or a split (clock_delay29 to 39 at x = 99 to 100 um,
# y = 310 to 311 um; clock_split225 and 385 at x = 46 um, y = 255 um), and
# the router went on to drop the rule from nets one round at a time. With
# the rule only on nets of 10 um or more (127 of the 745), the same route
# ended in 7 extra iterations with no overflow, and with it on none in 3.
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
set dbu [$block getDbUnitsPerMicron]
set ruled_span [expr {10 * $dbu}]
set short_nets 0
set trunk_nets 0
foreach net [sta::find_all_clk_nets] {
  set trunk [expr {![behind_gate $net]}]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && [$net getITermCount] > 0} {
    if {[pin_span $net] < $ruled_span} {
      incr short_nets
      continue
    }
    $net setNonDefaultRule $trunk_rule
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on rule clock_trunk, $short_nets trunk nets under [expr {$ruled_span / $dbu}] um without it"

# Constraints against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
report_stage 4_2_tree $started $cells_before
report_bank_leads $build_dir/4_2_tree.rpt

detailed_placement

# Clock trunk: gate drivers against their gates and, at lme_top, gates
# beside the buffer that drives them and buffers against the buffers that
# drive them alone (flow/trunk.tcl). The quad keeps its signed-off
# placement, whose trunk share passes.
abut_gate_drivers
if {$level eq "lme_top"} {
  gather_gates
  abut_buffer_pairs
}
check_placement
write_db $build_dir/4_2_tree.odb
