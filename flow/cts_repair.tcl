# Timing repair on the built tree, at the slow and fast corners

source flow/corners.tcl
source flow/repeaters.tcl
set started [clock seconds]
read_corners {slow fast}
read_db $build_dir/4_3_scan.odb
set_level_wire_rc {slow fast}
foreach corner {slow fast} {
  set_wire_rc -clock -layers $trunk_layers($level) -corner $corner
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)
set cells_before [count_cells]

# Scan input buffers
#
# The RTL leaves scan_in unread, so placement buffered none of them, and
# stitching then hung each chain's first flop right on its port. Each port
# gets its buffer here, at the pin, and hold repair below delays the path
# behind it.
set dbu [$block getDbUnitsPerMicron]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getITermCount] == 0} continue
  set pin_box [$bterm getBBox]
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets [$net getName]] -location $location \
    -buffer_name scan_input$chain -net_name scan_input${chain}_net
  incr scan_buffers
}
puts "cts: $scan_buffers scan input buffers"

# Scan chain ends at lme_top, as planned repeater lines (flow/scan_ends.tcl)
if {$level eq "lme_top"} {
  source flow/scan_ends.tcl
  estimate_parasitics -placement
  scan_end_repeaters
}

# Constraints against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# Slew and capacitance on the stitched chains
#
# The scan wires from each flop to the next one's SI and to the scan_out
# buffers are new since placement, and some reached 590 ps of transition.
# The test ports are freed for it as at placement.
set test_ports [get_ports {scan_en test_mode}]
unset_case_analysis $test_ports
repair_design

# At lme_top those chain wires cross the quads, and the repeaters that
# repair_design lays over a quad are moved to its edge by the legalizer. In
# the clean build of c4a2408 the wire from chain 40's last flop in the rsp
# slice to scan_out[40] on the north edge had stacks of 5 and 4 abutting
# BUFx2 at the two edges of u_quad3, about 18 ps each, and its path missed
# the port's setup budget by 15.1 ps in func mode at SS. The clusters go as
# at placement (flow/repeaters.tcl), before setup and hold repair.
if {$level eq "lme_top"} {
  detailed_placement
  collapse_repeater_clusters
  estimate_parasitics -placement
  repair_design
  detailed_placement
  collapse_repeater_clusters
  estimate_parasitics -placement
  repair_design
}
set_case_analysis 0 $test_ports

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
# No optimize_mirroring: it does not repeat. In two clean builds of lme_quad
# whose databases were equal up to here, it mirrored bank_clock_tap6 in one
# and bank_clock_tap7 in the other, two equal buffers in adjacent rows whose
# nets gain the same from a flip, so its choice between equal nets follows
# the order of the cells in memory, not in the database.
check_placement -verbose
if {$level eq "lme_top"} {
  collapse_repeater_clusters 0
}
global_connect

write_db $build_dir/4_cts.odb

estimate_parasitics -placement
report_stage 4_cts $started $cells_before
report_bank_leads $build_dir/4_cts.rpt
exec grep bank_lead $build_dir/4_cts.rpt >@ stdout
