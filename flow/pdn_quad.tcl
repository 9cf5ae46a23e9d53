# Power grid of lme_quad: M1/M2 rails, M5/M6 straps, supply pins on M6

source flow/common.tcl
read_db $build_dir/1_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
#
# The M6 straps are the quad's supply pins, which the top reaches from M7.
define_pdn_grid -name quad -voltage_domains Core -pins M6
add_pdn_stripe -grid quad -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quad -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid quad -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid quad -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid quad -layers {M1 M2}
add_pdn_connect -grid quad -layers {M2 M5}
add_pdn_connect -grid quad -layers {M5 M6}

# Banks
#
# Their supply pins are M4 bars across the whole macro, which the M5 straps
# cross.
define_pdn_grid -name banks -voltage_domains Core -macro -cells fakeram_256x128 \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

write_db $build_dir/2_pdn.odb
