# Global route, with incremental repair on its parasitics

source flow/corners.tcl
source flow/quad_edges.tcl
set started [clock seconds]
read_corners {slow fast}
read_db $build_dir/4_cts.odb
set_level_wire_rc {slow fast}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [count_cells]

# Layers
#
# The clock range binds only the nets that drive no register, which are the
# trunk, so the trunk lies on its own layers and the leaves use the signal
# layers.
set trunk_range [join $trunk_layers($level) -]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $trunk_range
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25

# With M7 as its highest layer, FastRoute gave M7 no capacity over the quads
# of lme_top, and put the nets that cross a quad on M3 over it, where the
# quad's abstract leaves nothing (43,152 overflowing edges, 3% of M7 in use).
# M8 joins the range at no capacity, so M7 is free over the quads and no
# guide goes above it.
if {$level eq "lme_top"} {
  set_routing_layers -signal M2-M8 -clock $trunk_range
  set_global_routing_layer_adjustment M8 1.0
}

# The router finds the clock nets through the constraints
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# The bank read-modify-write nets run up to 80 um along the SRAM pin edges,
# and a detour around a crowded channel costs them more than any repair can
# win back, so the most critical nets are routed first. The router stops
# the stage if any edge still overflows after its iterations, at both
# levels, so that no overflow goes on to the detailed route.
#
# At lme_top, M7 is blocked at the quads' east and west edges while the
# global routes are made (flow/quad_edges.tcl): the main detailed route left
# four M6 shorts with u_quad2 there, from vias down from M7 in that column.
set edge_blockages {}
if {$level eq "lme_top"} {
  set edge_blockages [block_quad_edges]
}
# At lme_top the layers are chosen by resistance for the critical nets. In
# the clean build of the earlier flow, the path from u_quad3's scan_out[0]
# to the scan_out[30] port ran 437 um along the east channel on M3 (36 ohm
# a micron in the platform's figures, against 12 on M6 and M7) and missed
# its output budget by 13.6 ps; repair had timed it on the M6/M7 estimate.
set layer_flags {}
if {$level eq "lme_top"} {
  set layer_flags -resistance_aware
}
global_route -congestion_iterations 50 -critical_nets_percentage 20 {*}$layer_flags \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair $started $cells_before

# Repair on the global routes
#
# Slew and capacitance first, because the routed nets run longer than the
# placement estimate. Then setup, and hold away from the bank merge nets as
# after the tree. The test ports are freed as at placement, so that their
# nets get buffered too.
# The trunk's non-default rule comes off for the incremental routes, which
# otherwise stopped with an edge usage of 65535 (GRT-0228). It goes back on
# before the database is written, for the detailed route.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend trunk_nets $net [$net getNonDefaultRule]
    $net setNonDefaultRule NULL
  }
}
global_route -start_incremental

# At lme_top the repair of each net by its incremental global route made no
# progress in 25 minutes, so the nets that repair changes are estimated from
# their Steiner trees there, and the others keep their global routes.
if {$level eq "lme_top"} {
  est::set_parasitics_src placement
}
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
# Slew is repaired with a 20% margin: at 10%, detailed routing lengthened one
# repair tree of the quad past the limit on 16 pins (102.5 ps against 80).
repair_design -slew_margin 20 -cap_margin 10
set_case_analysis 0 $test_ports
# At lme_top, removing a buffer on the incremental routes crashed the
# router (GlobalRouter::removeNet in dbNet::mergeNet), so setup repair there
# keeps every buffer.
set setup_options {}
if {$level eq "lme_top"} {
  set setup_options -skip_buffer_removal
}
repair_timing -setup -setup_margin 10 -repair_tns 100 {*}$setup_options
set merge_nets [bank_merge_nets]
set_nets_dont_touch $merge_nets 1
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_case_analysis 0 $scan_enable
set_nets_dont_touch $merge_nets 0
detailed_placement
global_route -end_incremental {*}$layer_flags -congestion_report_file $build_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing

# At lme_top the Steiner estimate on M6/M7 is optimistic for the strip's
# short nets, whose routes run on M2 to M4: after the repair above, 195 data
# pins read over 80 ps on the global routes, up to 229 ps at the map buffers'
# wd_in. Slew is therefore repaired once more on the global routes, which
# now leaves only those nets to the incremental route.
if {$level eq "lme_top"} {
  est::set_parasitics_src global_routing
  global_route -start_incremental
  unset_case_analysis $test_ports
  repair_design -slew_margin 20 -cap_margin 10
  set_case_analysis 0 $test_ports
  detailed_placement
  global_route -end_incremental {*}$layer_flags -congestion_report_file $build_dir/5_1_congestion_slew.rpt
  estimate_parasitics -global_routing
}
foreach {net rule} $trunk_nets {
  $net setNonDefaultRule $rule
}
foreach blockage $edge_blockages {
  odb::dbObstruction_destroy $blockage
}
check_placement
global_connect

write_db $build_dir/5_1_grt.odb
report_stage 5_1_grt $started $cells_before
