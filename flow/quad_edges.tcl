# M7 at the quads' east and west edges of lme_top
#
# The gcell column at each quad's east and west edge lies mostly over the
# quad. A net that the global route took down from M7 in that column had
# its via land on the quad's M6, which the detailed router left as short
# and spacing markers (u_quad2's east edge, after the main route and after
# the ECO's reroute). M7 there is blocked while the global route runs, and
# the obstructions are returned for removal before the detailed route.
#
# A routed database has its gcell grid, and the whole column is blocked. The
# first global route has none yet, so M7 is blocked there over the gcell
# size of the routed top (0.57 um) on both sides of the edge, which covers
# the column whichever way the grid falls.
proc block_quad_edges {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer M7]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lme_quad"} continue
    set box [$inst getBBox]
    foreach x [list [$box xMin] [$box xMax]] {
      if {$grid eq "NULL"} {
        set left [expr {$x - round(0.57 * $dbu)}]
        set right [expr {$x + round(0.57 * $dbu)}]
      } else {
        set grid_x [$grid getGridX]
        set column [lsearch -bisect -integer $grid_x $x]
        set left [lindex $grid_x $column]
        set right [lindex $grid_x $column+1]
        if {$left == $x || $right eq ""} continue
      }
      lappend blockages [odb::dbObstruction_create $block $layer $left [$box yMin] $right [$box yMax]]
    }
  }
  return $blockages
}
