# lme_top constraints, in ps and fF, for the func and shift modes

# Mode and corner role
# Sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE for each session. The flow may
# set them in its environment, and without them it times func at the slow role.
set sdc_mode func
if {[info exists ::SIGNOFF_MODE]} {
    set sdc_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set sdc_mode $::env(SIGNOFF_MODE)
}
set sdc_role slow
if {[info exists ::SIGNOFF_ROLE]} {
    set sdc_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set sdc_role $::env(SIGNOFF_ROLE)
}
if {$sdc_mode ni {func shift}} {
    error "lme_top.sdc: unknown mode '$sdc_mode'"
}
if {$sdc_role ni {slow typical fast}} {
    error "lme_top.sdc: unknown corner role '$sdc_role'"
}

# Grade settings
set grade_file build/grade/grade.tcl
if {![file exists $grade_file]} {
    error "lme_top.sdc: $grade_file is missing, run make grade"
}
source $grade_file

# Clocks
if {$sdc_mode eq "func"} {
    set core_period 941.17
    set phy_period 3764.7
} else {
    set core_period 5000
    set phy_period 5000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name phy_clk -period $phy_period [get_ports phy_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 110 [get_clocks phy_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk phy_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode
if {$sdc_mode eq "func"} {
    # Functional mode holds scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode keeps the reset synchronisers in the reset paths
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode selects scan_in at every flop and forces the clock gates open
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode bypasses the reset synchronisers, so resets come straight from their ports
    set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Transition limits
set_max_transition $grade_max_transition_data [current_design]
set_max_transition -clock_path $grade_max_transition_clock [all_clocks]

# Derates
set_timing_derate -late -cell_delay $grade_derate($sdc_role,cell_late)
set_timing_derate -early -cell_delay $grade_derate($sdc_role,cell_early)
set_timing_derate -late -net_delay $grade_derate($sdc_role,net_late)
set_timing_derate -early -net_delay $grade_derate($sdc_role,net_early)
set typical_only_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late -cell_delay $grade_derate($sdc_role,macro_late) $typical_only_srams
set_timing_derate -early -cell_delay $grade_derate($sdc_role,macro_early) $typical_only_srams

# Port budgets
# Budgets count from the mean clock arrival at the registers once the tree is
# built. In func mode they are the specification's. Scan ports carry nothing in
# func mode but stay timed, with 100 ps outside, so that no path from them goes
# untimed. In shift mode every port faces the tester, which gets 40% of the
# shift period.
if {$sdc_mode eq "func"} {
    set sample_budget 380
    set forward_budget 470
    set packet_budget 500
    set margin_budget 1500
    # The chain ends of u_quad3 reach the north edge across the whole block
    set scan_budget 100
} else {
    set sample_budget 2000
    set forward_budget 2000
    set packet_budget 2000
    set margin_budget 2000
    set scan_budget 2000
}
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set phy_outside [at_mean_arrival phy_clk]

# Samples, west
set sample_ports [get_ports {smp_data* smp_shadow* smp_valid*}]
set_input_delay {*}$core_outside -max $sample_budget $sample_ports
set_input_delay {*}$core_outside -min 0 $sample_ports

# Forwarded words, east
set forward_ports [get_ports {fwd_data* fwd_valid*}]
set_output_delay {*}$core_outside -max $forward_budget $forward_ports
set_output_delay {*}$core_outside -min 0 $forward_ports

# Configuration and response streams, south
set packet_inputs [get_ports {cfg_data* cfg_valid cfg_last rsp_ready}]
set_input_delay {*}$core_outside -max $packet_budget $packet_inputs
set_input_delay {*}$core_outside -min 0 $packet_inputs
set packet_outputs [get_ports {cfg_ready rsp_data* rsp_valid rsp_last}]
set_output_delay {*}$core_outside -max $packet_budget $packet_outputs
set_output_delay {*}$core_outside -min 0 $packet_outputs

# Margin codes, west
set margin_ports [get_ports {mrg_phase* mrg_offset* mrg_req*}]
set_output_delay {*}$phy_outside -max $margin_budget $margin_ports
set_output_delay {*}$phy_outside -min 0 $margin_ports

# Scan, north
# Each quad takes ten chains from bit 0 up, with its last chain on phy_clk,
# and the top's own ten chains come last on core_clk
set scan_chains [llength [get_ports scan_in*]]
set top_chains 10
set quad_chains [expr {($scan_chains - $top_chains) / 4}]
set scan_core_in {}
set scan_core_out {}
set scan_phy_in {}
set scan_phy_out {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {$chain < 4 * $quad_chains && $chain % $quad_chains == $quad_chains - 1} {
        lappend scan_phy_in "scan_in\[$chain\]"
        lappend scan_phy_out "scan_out\[$chain\]"
    } else {
        lappend scan_core_in "scan_in\[$chain\]"
        lappend scan_core_out "scan_out\[$chain\]"
    }
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $scan_core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $scan_core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_out]
set_input_delay {*}$phy_outside -max $scan_budget [get_ports $scan_phy_in]
set_input_delay {*}$phy_outside -min 0 [get_ports $scan_phy_in]
set_output_delay {*}$phy_outside -max $scan_budget [get_ports $scan_phy_out]
set_output_delay {*}$phy_outside -min 0 [get_ports $scan_phy_out]

# Asynchronous inputs
# mrg_ack enters two-flop phy_clk synchronisers in the quads near the west edge. The bound only keeps that wire short.
set_max_delay -ignore_clock_latency 500 -from [get_ports mrg_ack*]
# mrg_ack has no clock, so it has no hold relation
set_false_path -hold -from [get_ports mrg_ack*]

# In func mode the resets reach only the asynchronous pins of their
# synchronisers. In shift mode test_mode bypasses the synchronisers, each reset
# reaches every register of its domain, and the bound grows to half the shift period.
set reset_bound [expr {$sdc_mode eq "func" ? 500 : 2500}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {core_rst_n phy_rst_n}]
# Reset assertion is asynchronous and release is synchronised, so there is no hold relation at the port
set_false_path -hold -from [get_ports {core_rst_n phy_rst_n}]

# Clock crossings
# They all lie inside the quads, whose timing models have no arc between the
# clocks, so they exist only when the hierarchy is timed flat (checks/
# flat_timing.tcl sets lme_flat). Without it they would match no path.
if {[info exists ::lme_flat] && $::lme_flat} {
    # core_clk to phy_clk carries the request levels into two-flop synchronisers,
    # and the margin codes, which stay still while the request is high. The phy_clk
    # side loads the codes more than one phy_clk period after the request rises,
    # so a bound of one core_clk period leaves them settled long before.
    set_max_delay -ignore_clock_latency 941 -from [get_clocks core_clk] -to [get_clocks phy_clk]
    # The synchronisers and the held codes need no hold relation between the clocks
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks phy_clk]
    # phy_clk to core_clk carries only levels (completion, busy, phy_clk reset state) into two-flop synchronisers
    set_max_delay -ignore_clock_latency 941 -from [get_clocks phy_clk] -to [get_clocks core_clk]
    # Levels into synchronisers need no hold relation between the clocks
    set_false_path -hold -from [get_clocks phy_clk] -to [get_clocks core_clk]
}
