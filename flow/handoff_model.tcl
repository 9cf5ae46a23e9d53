# Timing model of routed lme_top at one corner, for chip integration

source flow/corners.tcl
set role $::env(HANDOFF_ROLE)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
read_corners [list $role]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$role.spef

# The model is written without the port driving cell, which would otherwise be
# counted into every arc
set constraints $work_dir/${level}_model_$role.sdc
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
set_clock_latency -source 0 [all_clocks]

# The chip times the block by this model alone, so its arcs must carry the
# derates that sign-off applies at this corner, with the aging term at the
# slow one. write_timing_model leaves every derate out, so each arc is
# shifted afterwards by what the derates add at its port, measured here with
# and without them.
proc port_figures {} {
  set figures {}
  foreach port [all_inputs] {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set figures [get_full_name $port] $property [get_property $port $property]
    }
  }
  foreach port [all_outputs] {
    set pin [sta::get_port_pin_error port $port]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
      dict set figures [get_full_name $port] $property [get_property $pin $property]
    }
  }
  foreach clock [all_clocks] {
    dict set figures [get_name $clock] tree [clock_insertion $clock]
  }
  return $figures
}

# Insertion delay of a clock from its port to every sequential clock pin,
# earliest and latest, for each edge, as report_clock_latency gives it with
# the quads' own tree (the min and max clock tree arcs of their models)
# added at their clock pins. write_timing_model's max_clock_tree_path leaves
# that internal latency out, so that an arc to a quad's pin can come out
# below the min arc; the model's tree arcs are set to these figures instead.
proc clock_insertion {clock} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -clock $clock -digits 3
  set text [sta::redirect_string_end]
  set totals {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      lappend totals $early $late
    }
  }
  if {[llength $totals] != 4} {
    error "handoff: report_clock_latency of [get_name $clock] gave [expr {[llength $totals] / 2}] latency lines, not 2 (rise, fall):\n$text"
  }
  lassign $totals rise_min rise_max fall_min fall_max
  return [dict create min_rise $rise_min max_rise $rise_max min_fall $fall_min max_fall $fall_max]
}

# Unconstrained figures read INF, which Tcl takes for a number
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

set derated [port_figures]
unset_timing_derate
set plain [port_figures]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts [format "handoff: %s reaches its sequential pins at %.1f to %.1f ps, %.1f to %.1f ps derated (rising edge)" $name \
    [dict get $plain $name tree min_rise] [dict get $plain $name tree max_rise] \
    [dict get $derated $name tree min_rise] [dict get $derated $name tree max_rise]]
}
write_timing_model -library_name ${level}_$role -cell_name $level $work_dir/${level}_${role}_plain.lib

# Shift of each arc, in ps: a lower slack raises the setup or hold
# constraint, and a later arrival delays the output. The fast corner serves
# the chip's hold checks, so its outputs take the early arrival.
set output_side [expr {$role eq "fast" ? "min" : "max"}]
set shifts [open $work_dir/${level}_${role}_shifts.txt w]
dict for {name values} $derated {
  set lines {}
  foreach {kind edge property} [list setup rise slack_max_rise setup fall slack_max_fall \
                                     hold rise slack_min_rise hold fall slack_min_fall] {
    if {[dict exists $values $property]} {
      lappend lines $kind $edge [dict get $plain $name $property] [dict get $values $property]
    }
  }
  foreach edge {rise fall} {
    set property arrival_${output_side}_$edge
    if {[dict exists $values $property]} {
      lappend lines output $edge [dict get $values $property] [dict get $plain $name $property]
    }
  }
  # The tree arcs take the derated insertion itself, written as "=VALUE"
  if {[dict exists $values tree]} {
    foreach kind {min max} {
      foreach edge {rise fall} {
        puts $shifts [format "%s %s_tree %s =%.5f" $name $kind $edge [dict get $values tree ${kind}_$edge]]
      }
    }
  }
  foreach {kind edge first second} $lines {
    if {[finite $first] && [finite $second]} {
      puts $shifts [format "%s %s %s %.5f" $name $kind $edge [expr {$first - $second}]]
    }
  }
}
close $shifts

# The chip places the block by its outline, so the model's area is the
# outline's rather than the sum of its cells
lassign [ord::get_die_area] x0 y0 x1 y1
exec $::env(PYTHON) flow/scripts/shift_model.py $work_dir/${level}_${role}_plain.lib $work_dir/${level}_${role}_shifts.txt \
  $out_dir/${level}_$role.lib --area [expr {($x1 - $x0) * ($y1 - $y0)}] >@ stdout
