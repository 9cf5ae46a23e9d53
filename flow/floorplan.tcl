# Outline, rows and tracks, ahead of the OpenDB floorplan script

source flow/common.tcl

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
if {$level eq "lme_top"} {
  read_lef build/lme_quad/lme_quad.lef
}

read_verilog $::env(NETLIST)
link_design $level

# Outline
#
# The rows span the whole width, since every channel around a quad counts at
# the top. They stop two rows short of the south and north edges, because
# pdngen drops the rail vias that come near the M5 pins on those edges, and
# the edge rail then floats.
set die_width [lindex $::env(DIE_SIZE) 0]
set die_height [lindex $::env(DIE_SIZE) 1]
set edge_rows 0.54
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $edge_rows $die_width [expr {$die_height - $edge_rows}]" -site asap7sc7p5t

# Tracks and routing layers
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

write_db $build_dir/1_1_outline.odb
