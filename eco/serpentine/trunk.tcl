# Trunk nets of the leaves that the repair round split, routed again on the trunk layers

source flow/corners.tcl
set started [clock seconds]
read_db $build_dir/eco_3_repair.odb
set block [ord::get_db_block]

# Twins that the repair round added
#
# Each twin sits by the far half of its leaf's loads, so the trunk net that
# feeds it now reaches across to it. The round's incremental route gave two
# of those nets long runs on M4 (clock_split34_net14520 16.9 um,
# clknet_leaf_41_core_clk_regs 8.6 um), which took the quad's trunk share
# under 95%. They are routed once more here with every net that the router
# sees held to the trunk layers.
set route_input [odb::dbDatabase_create]
odb::read_db $route_input $build_dir/eco_2_route.odb
set before [dict create]
foreach inst [[[$route_input getChip] getBlock] getInsts] {
  dict set before [$inst getName] 1
}
odb::dbDatabase_destroy $route_input

set names {}
foreach inst [$block getInsts] {
  if {![string match *_split [$inst getName]] || [dict exists $before [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend names [[$iterm getNet] getName]
    }
  }
}
set names [lsort -unique $names]
if {![llength $names]} {
  error "eco trunk: the repair round split no leaf, so there is nothing to route"
}
puts "eco trunk: [llength $names] trunk nets feed new twins: [join $names {, }]"

set nets [lmap name $names {$block findNet $name}]
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Global route on the trunk layers alone
#
# Guides of every other net come from the database, so the signal range
# binds only the nets routed here. Their rule comes off meanwhile, as in the
# flow's own ECO stage, and one pin of each is held off so that the router
# takes them as changed.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
set trunk_range [join $trunk_layers($level) -]
set_routing_layers -signal $trunk_range -clock $trunk_range
set held {}
foreach net $nets {
  set pin [lindex [$net getITerms] 0]
  $pin disconnect
  lappend held $pin $net
}
global_route -start_incremental
foreach {pin net} $held {
  $pin connect $net
}
global_route -end_incremental
foreach {net rule} $trunk_nets {
  $net setNonDefaultRule $rule
}

# Detailed route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $trunk_range
tee -file $build_dir/eco_4_trunk_detailed.log [list detailed_route -output_drc $build_dir/eco_4_trunk_drc.rpt -verbose 1]
set markers 0
if {[file exists $build_dir/eco_4_trunk_drc.rpt]} {
  set report [open $build_dir/eco_4_trunk_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
if {$markers} {
  error "eco trunk: $markers router markers after the detailed route"
}
check_placement
global_connect
write_db $build_dir/eco_4_trunk.odb

set summary [open $build_dir/eco_4_trunk.rpt w]
puts $summary [format "%-28s %s" nets_rerouted [llength $nets]]
puts $summary [format "%-28s %s" drc_markers $markers]
puts $summary [format "%-28s %s" runtime_s [expr {[clock seconds] - $started}]]
close $summary
exec cat $build_dir/eco_4_trunk.rpt >@ stdout
