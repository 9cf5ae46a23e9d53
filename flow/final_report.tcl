# Timing of the routed layout at one corner, extracted in its own session

source flow/corners.tcl
set started [clock seconds]
set role $::env(REPORT_ROLE)

# With more corners loaded, the parasitics and the derates of one corner were
# applied to the other, and the slow corner read 230 ps better than sign-off.
# Each corner is therefore extracted, written and read back alone, and its
# constraints carry its own derates, as sign-off reads them.
read_corners [list $role]
read_db $build_dir/6_final.odb
set cells_before [count_cells]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_undated $build_dir/6_final_$role.spef
read_spef $build_dir/6_final_$role.spef

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $::env(SDC)

report_stage 6_final_$role $started $cells_before
if {$role eq "slow"} {
  report_bank_leads $build_dir/6_final_$role.rpt
}
