# Timing repair on the built tree, at the slow and fast corners

source flow/corners.tcl
set started [clock seconds]
read_corners {slow fast}
read_db $build_dir/4_3_scan.odb
source $platform/setRC.tcl
foreach corner {slow fast} {
  set_wire_rc -clock -layers $trunk_layers($level) -corner $corner
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [count_cells]

# Constraints against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Setup, then hold
#
# Hold repair also sees the shift paths from each flop to the next one's SI,
# so scan_en is let go for it. It stays off the bank merge nets, and the
# delay it needs there goes on the operand register outputs.
repair_timing -setup -setup_margin 10 -repair_tns 100
set merge_nets [bank_merge_nets]
puts "cts: [llength $merge_nets] bank merge nets kept free of hold buffers"
set_nets_dont_touch $merge_nets 1
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
set_case_analysis 0 $scan_enable
set_nets_dont_touch $merge_nets 0

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build_dir/4_cts.odb

estimate_parasitics -placement
report_stage 4_cts $started $cells_before
report_bank_leads $build_dir/4_cts.rpt
exec grep bank_lead $build_dir/4_cts.rpt >@ stdout
