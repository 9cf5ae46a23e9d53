# Detailed route and antenna check

source flow/corners.tcl
source flow/quad_edges.tcl
source flow/trunk.tcl
set started [clock seconds]
read_corners {slow fast}
read_db $build_dir/5_1_grt.odb
set_level_wire_rc {slow fast}
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [join $trunk_layers($level) -]
set ::clock_tree_built 1
read_constraints

# Clock trunk first, on its own layers (flow/trunk.tcl)
route_trunk $build_dir/5_route_trunk_drc.rpt

detailed_route -output_drc $build_dir/5_route_drc.rpt -output_maze $build_dir/5_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

# ASAP7 has no antenna rules and no diode cell, so the check can only confirm
# that nothing is found
check_antennas -report_file $build_dir/5_route_antennas.rpt

check_placement
write_db $build_dir/5_route.odb

# Violations left by the router and the wire on each layer
set markers 0
if {[file exists $build_dir/5_route_drc.rpt]} {
  set report [open $build_dir/5_route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set summary [open $build_dir/5_route.rpt w]
puts $summary "level               $level"
puts $summary "drc_markers         $markers"
puts $summary "runtime_s           [expr {[clock seconds] - $started}]"
close $summary
exec cat $build_dir/5_route.rpt >@ stdout

save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/route.png
