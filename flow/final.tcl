# Fill, final database, netlist, DEF, parasitics and constraints

source flow/corners.tcl
read_corners {slow fast}
# The last ECO round's database (FINAL_INPUT, from flow/route.mk)
read_db $build_dir/[expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "5_2_eco"}].odb
set_level_wire_rc {slow fast}
set block [ord::get_db_block]

# Fill every row gap, the taps stay where they are. Decap cells go first,
# and the plain fillers take what is left. Each threshold needs its own
# fillers beside its cells (the clock gates are RVT).
set fillers {}
foreach vt {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
check_placement
global_connect

# The database and the DEF are written before extraction, which drops the
# router's patches
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Parasitics and the hand-off constraints. Timing is reported from a session
# for each corner (final_report.tcl).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef_undated $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints
write_sdc -no_timestamp $build_dir/6_final.sdc
