# Abstract and one mode's constraints of a routed level, for chip integration

source flow/corners.tcl
set out_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_corners {slow}
read_db $build_dir/6_final.odb

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}

# Port delays count from the register nearest the mean clock arrival, which
# is picked on the extracted layout as in sign-off. Each mode gets a session
# of its own, because a second read_sdc would add to the first. The file
# written needs neither the grade settings nor the project's port helpers.
read_spef $build_dir/6_final_slow.spef
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SDC)
write_sdc -no_timestamp $out_dir/${level}_$mode.sdc
