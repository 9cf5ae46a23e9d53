# Yosys synthesis of one level at the slow corner, run by make synth
yosys -import
set started [clock milliseconds]

set level $::env(LEVEL)
set out_dir $::env(SYNTH_DIR)
set netlist $out_dir/$level.synth.v

set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
    lappend dont_use -dont_use $pattern
}

set cell_libs {}
foreach lib $::env(SYNTH_CELL_LIBS) {
    lappend cell_libs -liberty $lib
}

# Cell and macro views as black boxes
foreach lib [concat $::env(SYNTH_CELL_LIBS) $::env(SYNTH_VIEW_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    read_liberty -lib -overwrite $lib
}

# RTL
set slang_args [list --top $level -D SYNTHESIS --ignore-assertions --threads $::env(NUM_THREADS)]
foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Coarse synthesis, flat below the level
# FSM extraction is left out. It keeps state registers as written, and on the
# tracer's run search it expanded to millions of transitions.
synth -top $level -flatten -nofsm -run :fine

# Fine synthesis with parallel-prefix carries
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# Register names
# Flops are named after the register bit that they drive, so that equivalence
# checking and the scan scripts find them by their RTL name.
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops and logic
# DFFHQx4 has no scan twin, so every flop maps to DFFHQNx* for the later swap to SDFH.
dfflibmap -liberty $::env(SYNTH_SEQ_LIB) {*}$dont_use
opt

set constraints $out_dir/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $stream "set_load $::env(ABC_LOAD_FF)"
close $stream
# ABC's older mapper minimises delay first and recovers area only off the
# critical paths. On the quad it left the bank read-modify-write path about
# 150 ps more slack than the default &nf script with -D, for a sixth more cells.
abc -script {+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c} -constr $constraints {*}$cell_libs {*}$dont_use

setundef -zero
splitnets
opt_clean -purge

# Ties and feedthroughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Hardened blocks
# Their own netlists are built with default parameters, so instances carry none.
foreach module $::env(SYNTH_BLACKBOXES) {
    set dump [tee -q -s result.string dump $level/t:$module]
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        setparam -unset $name $level/t:$module
    }
}

# Checks
tee -o $out_dir/check.rpt check -mapped
check -assert -mapped
set stat_libs $cell_libs
foreach lib [concat $::env(SYNTH_VIEW_LIBS) $::env(SYNTH_MACRO_LIBS)] {
    lappend stat_libs -liberty $lib
}
set stat [tee -s result.string -o $out_dir/stat.rpt stat -top $level {*}$stat_libs]

write_verilog -noattr -noexpr -nohex -nodec $netlist.tmp
file rename -force $netlist.tmp $netlist

# Counts
proc count {selection} {
    set result [tee -q -s result.string select -count {*}$selection]
    if {![regexp {^\s*(\d+) objects} $result -> number]} {
        error "cannot read a count from '$result'"
    }
    return $number
}

set counts [dict create]
dict set counts cells [count [list $level/t:*]]
dict set counts buffers_and_ties [count [list $level/t:BUF* $level/t:TIE* %u]]
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers_and_ties]}]
dict set counts flops [count [list $level/t:DFF*]]
dict set counts flops_core_clk [count [list $level/w:core_clk %co*:+\[CLK,GCLK\] $level/t:DFF* %i]]
dict set counts flops_phy_clk [count [list $level/w:phy_clk %co*:+\[CLK,GCLK\] $level/t:DFF* %i]]
dict set counts flops_other [expr {[dict get $counts flops] - [dict get $counts flops_core_clk] - [dict get $counts flops_phy_clk]}]
dict set counts latches [count [list $level/t:DHL* $level/t:DLL* %u]]
dict set counts clock_gates [count [list $level/t:ICG*]]
dict set counts srams [count [list $level/t:fakeram*]]
dict set counts black_boxes [count [list $level/t:lme_*]]
if {![regexp "Chip area for module '\\\\$level': (\\S+)" $stat -> area]} {
    error "no chip area in the statistics of $level"
}
dict set counts area_um2 [format %.0f $area]
dict set counts runtime_s [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]

set report [open $out_dir/$level.synth.rpt w]
puts $report "# Synthesis of $level at the slow corner"
dict for {name value} $counts {
    puts $report [format "%-18s %s" $name $value]
    puts [format "synth %s: %-18s %s" $level $name $value]
}
close $report
