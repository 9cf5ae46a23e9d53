# Timing of a synthesized netlist with ideal clocks and no wires, run by make synth-timing
set level $::env(LEVEL)

foreach lib $::env(TIMING_LIBS) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

puts "check_setup:"
check_setup -verbose

# Worst endpoints
proc to_ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Launching register or macro, or none for a path from a data port
proc launch_instance {pins} {
    set first [lindex $pins 0]
    if {[$first is_top_level_port] && [sta::is_clock_src $first]} {
        return [[lindex $pins 1] instance]
    }
    return ""
}

# Logic depth counts the cell outputs after the launch point
proc logic_depth {pins} {
    set launch [launch_instance $pins]
    set depth 0
    foreach pin [lrange $pins 0 end-1] {
        if {[$pin is_top_level_port]} continue
        if {[get_property $pin direction] ne "output"} continue
        if {$launch ne "" && [$pin instance] eq $launch} continue
        incr depth
    }
    return $depth
}

set rows {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1] {
    set pins [lreverse [[$path_end path] pins]]
    set launch [launch_instance $pins]
    set start [expr {$launch eq "" ? [get_full_name [lindex $pins 0]] : [get_full_name $launch]}]
    set group "path delay"
    if {![$path_end is_path_delay] && [$path_end target_clk] ne "NULL"} {
        set group [get_name [$path_end target_clk]]
    }
    lappend rows [list [to_ps [$path_end slack]] [get_full_name [$path_end pin]] [logic_depth $pins] $group $start]
}
set rows [lsort -real -index 0 $rows]

set report [open $::env(REPORT) w]
puts $report "# $level after synthesis: func mode, slow corner with the grade derates, ideal clocks, no wires"
puts $report ""
foreach clock {core_clk phy_clk} {
    puts $report [format "%-24s %d" "registers on $clock" [llength [all_registers -clock $clock -edge_triggered]]]
}
puts $report [format "%-24s %s ps" "worst setup slack" [lindex $rows 0 0]]
puts $report ""

puts $report "Five worst endpoints"
puts $report [format "%10s  %5s  %-12s  %-50s  %s" "slack ps" "depth" "group" "endpoint" "startpoint"]
foreach row [lrange $rows 0 4] {
    lassign $row slack endpoint depth group start
    puts $report [format "%10s  %5d  %-12s  %-50s  %s" $slack $depth $group $endpoint $start]
}
puts $report ""

# One endpoint a bus, so that one wide register does not fill the list
puts $report "Five worst buses"
puts $report [format "%10s  %5s  %-12s  %-50s  %s" "slack ps" "depth" "group" "endpoint" "startpoint"]
set seen {}
set listed 0
foreach row $rows {
    set bus [regsub -all {\[[0-9]+\]} [lindex $row 1] {[*]}]
    if {$bus in $seen} continue
    lappend seen $bus
    lassign $row slack endpoint depth group start
    puts $report [format "%10s  %5d  %-12s  %-50s  %s" $slack $depth $group $endpoint $start]
    if {[incr listed] == 5} break
}
close $report

report_checks -path_delay max -group_path_count 1 -format full -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 1 -format full
