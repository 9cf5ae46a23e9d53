# Power grid of lme_top: rails and M5/M6 straps for its own cells, M7 straps
# over the whole block, and an M8/M9 mesh fed at the bumps

source flow/common.tcl
read_db $build_dir/1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Block grid
#
# M8 and M9 carry no signals, so their straps are wide and close. The cut
# pitches on V6 and V8 keep pdngen's via arrays within the kit's cut spacing.
define_pdn_grid -name top -voltage_domains Core -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.7
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Quads
#
# Their M6 supply pins meet the M7 straps, which climb to M8 in stacks. The
# block grid keeps 0.54 um from a quad rather than its 1.08 um placement halo,
# because the rows next to a quad end on the halo edge and the rail there
# would get no M2-M5 stack.
define_pdn_grid -name quads -voltage_domains Core -macro -cells lme_quad \
  -halo {0.54 0.54 0.54 0.54}
add_pdn_connect -grid quads -layers {M6 M7} -cut_pitch 0.078

# SRAMs, whose M4 supply bars the M5 straps cross
define_pdn_grid -name srams -voltage_domains Core -macro -cells {fakeram_256x128 fakeram7_256x32} \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

write_db $build_dir/2_pdn.odb
