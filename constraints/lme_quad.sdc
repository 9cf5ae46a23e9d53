# lme_quad constraints, in ps and fF, for the func and shift modes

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
    error "lme_quad.sdc: unknown mode '$sdc_mode'"
}
if {$sdc_role ni {slow typical fast}} {
    error "lme_quad.sdc: unknown corner role '$sdc_role'"
}

# Grade settings
set grade_file build/grade/grade.tcl
if {![file exists $grade_file]} {
    error "lme_quad.sdc: $grade_file is missing, run make grade"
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
set_timing_derate -late -cell_delay $grade_derate($sdc_role,macro_late) [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay $grade_derate($sdc_role,macro_early) [get_lib_cells */fakeram_256x128]

# Port budgets
# Budgets count from the mean clock arrival at the registers once the tree is
# built. In func mode the quad's figures are the specification's top-level
# budgets plus about 60 ps of top port buffer and wire, or half a core_clk
# period to the top's own registers. Scan ports carry nothing in func mode but
# keep half a core_clk period, so that no path from them goes untimed. In shift
# mode every port faces the tester, which gets 40% of the shift period.
if {$sdc_mode eq "func"} {
    set sample_budget 440
    set forward_budget 530
    set control_budget 470
    set margin_budget 1560
    set scan_budget 470
} else {
    set sample_budget 2000
    set forward_budget 2000
    set control_budget 2000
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

# Control, status and copy bus, south
set control_ports [get_ports {ctl_* cpy_grant cpy_lane*}]
set_input_delay {*}$core_outside -max $control_budget $control_ports
set_input_delay {*}$core_outside -min 0 $control_ports
set status_ports [get_ports {sts_* cpy_req* cpy_valid cpy_index* cpy_data*}]
set_output_delay {*}$core_outside -max $control_budget $status_ports
set_output_delay {*}$core_outside -min 0 $status_ports

# Margin codes, west
set margin_ports [get_ports {mrg_phase* mrg_offset* mrg_req*}]
set_output_delay {*}$phy_outside -max $margin_budget $margin_ports
set_output_delay {*}$phy_outside -min 0 $margin_ports

# Scan, east
# The last chain shifts on phy_clk and every other chain on core_clk
set phy_chain [expr {[llength [get_ports scan_in*]] - 1}]
set scan_core_in {}
set scan_core_out {}
for {set chain 0} {$chain < $phy_chain} {incr chain} {
    lappend scan_core_in "scan_in\[$chain\]"
    lappend scan_core_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $scan_budget [get_ports $scan_core_in]
set_input_delay {*}$core_outside -min 0 [get_ports $scan_core_in]
set_output_delay {*}$core_outside -max $scan_budget [get_ports $scan_core_out]
set_output_delay {*}$core_outside -min 0 [get_ports $scan_core_out]
set_input_delay {*}$phy_outside -max $scan_budget [get_ports "scan_in\[$phy_chain\]"]
set_input_delay {*}$phy_outside -min 0 [get_ports "scan_in\[$phy_chain\]"]
set_output_delay {*}$phy_outside -max $scan_budget [get_ports "scan_out\[$phy_chain\]"]
set_output_delay {*}$phy_outside -min 0 [get_ports "scan_out\[$phy_chain\]"]

# Asynchronous inputs
# mrg_ack enters two-flop phy_clk synchronisers at the west edge. The bound only keeps that wire short.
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
