# Global route, with incremental repair on its parasitics

source flow/corners.tcl
set started [clock seconds]
read_corners {slow fast}
read_db $build_dir/4_cts.odb
source $platform/setRC.tcl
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

# The router finds the clock nets through the constraints
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# The bank read-modify-write nets run up to 80 um along the SRAM pin edges,
# and a detour around a crowded channel costs them more than any repair can
# win back, so the most critical nets are routed first.
global_route -congestion_iterations 50 -critical_nets_percentage 20 \
  -congestion_report_file $build_dir/5_1_congestion.rpt -verbose

# Timing on the global routes
estimate_parasitics -global_routing
report_stage 5_1_grt_before_repair $started $cells_before

# Repair what the routes broke, away from the bank merge nets as before
set repair 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
    set repair 1
  }
}
if {$repair} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 100
  set merge_nets [bank_merge_nets]
  set_nets_dont_touch $merge_nets 1
  set scan_enable [get_ports scan_en]
  unset_case_analysis $scan_enable
  repair_timing -hold -hold_margin 5 -max_buffer_percent 30
  set_case_analysis 0 $scan_enable
  set_nets_dont_touch $merge_nets 0
  detailed_placement
  global_route -end_incremental -congestion_report_file $build_dir/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
}
check_placement
global_connect

write_db $build_dir/5_1_grt.odb
report_stage 5_1_grt $started $cells_before
