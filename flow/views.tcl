# Abstract and one corner's timing model of the routed quad, for lme_top

source flow/corners.tcl
set role $::env(VIEW_ROLE)
set views_dir $build_dir/views
read_corners [list $role]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$role.spef

# The model is characterised without the port driving cell, which would
# otherwise be counted into every arc and hide hold at the top
set constraints $views_dir/lme_quad_views.sdc
set source [open $::env(SDC)]
set copy [open $constraints w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $role
set ::clock_tree_built 1
read_sdc $constraints

# Insertion of the routed core_clk tree, with the derates, by which lme_top
# balances its own tree against the quads
set registers {}
set srams {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {[string match fakeram* $master]} {
    lappend srams $arrival
  } else {
    lappend registers $arrival
  }
}
if {![llength $registers] || ![llength $srams]} {
  error "views: no core_clk register or SRAM clock pins found"
}
set total 0.0
foreach arrival $registers {
  set total [expr {$total + $arrival}]
}
set clock_file [open $views_dir/lme_quad_${role}_clock.txt w]
puts $clock_file [format "core_clk register_min_ps %.1f" [tcl::mathfunc::min {*}$registers]]
puts $clock_file [format "core_clk register_mean_ps %.1f" [expr {$total / [llength $registers]}]]
puts $clock_file [format "core_clk register_max_ps %.1f" [tcl::mathfunc::max {*}$registers]]
puts $clock_file [format "core_clk sram_min_ps %.1f" [tcl::mathfunc::min {*}$srams]]
puts $clock_file [format "core_clk sram_max_ps %.1f" [tcl::mathfunc::max {*}$srams]]
close $clock_file

# lme_top's constraints derate every cell it times, the quad's model arcs
# too, so the model carries no derate of its own
unset_timing_derate
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lme_quad_$role -cell_name lme_quad $views_dir/lme_quad_$role.lib
if {$role eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/lme_quad.lef
}
