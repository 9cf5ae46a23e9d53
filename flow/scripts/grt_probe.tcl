# The first global route of a level, as flow/global_route.tcl starts it, as a
# diagnostic: with -allow_congestion it stops after its 50 iterations (or a
# round more) and reports what still overflows, with a congestion report at
# iteration 25. It writes nothing into the build.
#
# Environment, beside the stage environment of flow/route.mk (route_env):
#   PROBE_DB   the 4_cts database to route
#   PROBE_OUT  a folder for congestion-25.rpt, congestion.rpt and guides.txt
#   PROBE_NDR  keep: the rules as the database has them; drop: every rule
#              off; short:N: the rule off every net whose pins span under N um
source flow/corners.tcl
source flow/quad_edges.tcl
read_corners {slow fast}
read_db $::env(PROBE_DB)
set_level_wire_rc {slow fast}
set block [ord::get_db_block]
set trunk_range [join $trunk_layers($level) -]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $trunk_range
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
if {$level eq "lme_top"} {
  set_routing_layers -signal M2-M8 -clock $trunk_range
  set_global_routing_layer_adjustment M8 1.0
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
if {$level eq "lme_top"} { block_quad_edges }
set ruled 0
set dropped 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
    if {$::env(PROBE_NDR) eq "drop"} { $net setNonDefaultRule NULL }
    if {[string match short:* $::env(PROBE_NDR)]} {
      set limit [expr {[string range $::env(PROBE_NDR) 6 end] * [$block getDbUnitsPerMicron]}]
      set xs {}; set ys {}
      foreach it [$net getITerms] { set b [$it getBBox]; lappend xs [$b xMin] [$b xMax]; lappend ys [$b yMin] [$b yMax] }
      foreach bt [$net getBTerms] { set b [$bt getBBox]; lappend xs [$b xMin] [$b xMax]; lappend ys [$b yMin] [$b yMax] }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span < $limit} { $net setNonDefaultRule NULL; incr dropped }
    }
  }
}
puts "probe: $ruled nets with a rule, $dropped taken off, ndr $::env(PROBE_NDR)"
set out $::env(PROBE_OUT)
global_route -congestion_iterations 50 -critical_nets_percentage 20 -resistance_aware \
  -congestion_report_file $out/congestion.rpt -congestion_report_iter_step 25 -allow_congestion -verbose
write_guides $out/guides.txt
