# Timing model of a routed level at one corner, for one kind of check

source flow/corners.tcl
set role $::env(HANDOFF_ROLE)
set side $::env(HANDOFF_SIDE)
set view $::env(HANDOFF_VIEW)
set derated_view $::env(HANDOFF_DERATED)
set out_dir $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
if {$side ni {late early}} {
  error "handoff: HANDOFF_SIDE is '$side', not late or early"
}

# A view that serves hold times each quad by the quad's own early model
if {[info exists ::env(HANDOFF_QUAD_MODEL)] && $::env(HANDOFF_QUAD_MODEL) ne ""} {
  set variable [string toupper $role]_LIBS
  set swapped 0
  set libraries {}
  foreach file $::env($variable) {
    if {[string match */lme_quad_$role.lib $file]} {
      set file $::env(HANDOFF_QUAD_MODEL)
      incr swapped
    }
    lappend libraries $file
  }
  if {$swapped != 1} {
    error "handoff: $swapped quad models named lme_quad_$role.lib in $variable, not one"
  }
  set ::env($variable) $libraries
  puts "handoff: quads timed by $::env(HANDOFF_QUAD_MODEL)"
}
read_corners [list $role]
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final_$role.spef

# The model is written without the port driving cell, which would otherwise be
# counted into every arc
set constraints $work_dir/${view}.sdc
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

# lme_top's models carry the derates that sign-off applies at their corner,
# with the aging term on late cell delays at SS. write_timing_model leaves
# every derate out, so each arc is shifted afterwards by what the derates add
# at its port, measured here with and without them. The quad's models carry
# no derate, because lme_top derates them like every cell it times.
if {!$derated_view} {
  unset_timing_derate
}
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
    dict set figures [get_full_name $port] load_ff \
      [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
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
# below the min arc; lme_top's tree arcs are set to these figures instead.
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
  puts [format "handoff: %s reaches its sequential pins at %.1f to %.1f ps, %.1f to %.1f ps as the view gives (rising edge)" \
    $name [dict get $plain $name tree min_rise] [dict get $plain $name tree max_rise] \
    [dict get $derated $name tree min_rise] [dict get $derated $name tree max_rise]]
}
write_timing_model -library_name $view -cell_name $level $work_dir/${view}_plain.lib

# Shift of each arc, in ps. A lower slack raises the setup or hold
# constraint. write_timing_model gives each clock-to-output arc about the
# latest plain arrival at its port, up to 12 ps later than the extracted
# session at the quad's outputs. Each such arc is therefore shifted so that
# it reads, at the port's load, the late arrival in a view that serves
# setup and the early arrival, which has no aging term, in one that serves
# hold.
set output_side [expr {$side eq "early" ? "min" : "max"}]
set shifts [open $work_dir/${view}_shifts.txt w]
set outputs [open $work_dir/${view}_outputs.txt w]
dict for {name values} $derated {
  set lines {}
  foreach {kind edge property} [list setup rise slack_max_rise setup fall slack_max_fall \
                                     hold rise slack_min_rise hold fall slack_min_fall] {
    if {[dict exists $values $property]} {
      lappend lines $kind $edge [dict get $plain $name $property] [dict get $values $property]
    }
  }
  if {[dict exists $values load_ff]} {
    set load [dict get $values load_ff]
    set figures {}
    foreach edge {rise fall} {
      set arrival [dict get $values arrival_${output_side}_$edge]
      if {[finite $arrival]} {
        puts $shifts [format "%s output %s @%.5f:%.5f" $name $edge $load $arrival]
        lappend figures [format %.5f $arrival]
      } else {
        lappend figures none
      }
    }
    puts $outputs [format "%s %.5f %s %s" $name $load {*}$figures]
  }
  # lme_top's tree arcs take the insertion itself, written as "=VALUE"
  if {[dict exists $values tree]} {
    foreach kind {min max} {
      foreach edge {rise fall} {
        if {$derated_view} {
          puts $shifts [format "%s %s_tree %s =%.5f" $name $kind $edge [dict get $values tree ${kind}_$edge]]
        } else {
          puts $shifts [format "%s %s_tree %s 0" $name $kind $edge]
        }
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
close $outputs

# The chip places lme_top by its outline, so the model's area is the
# outline's rather than the sum of its cells
set area {}
if {$derated_view} {
  lassign [ord::get_die_area] x0 y0 x1 y1
  set area [list --area [expr {($x1 - $x0) * ($y1 - $y0)}]]
}
exec $::env(PYTHON) flow/scripts/shift_model.py $work_dir/${view}_plain.lib $work_dir/${view}_shifts.txt \
  $out_dir/$view.lib {*}$area >@ stdout

# Every output arc at its port's load against the arrival it stands for
set serves [expr {$side eq "early" ? "hold" : "setup"}]
exec $::env(PYTHON) flow/scripts/check_model.py $out_dir/$view.lib $work_dir/${view}_outputs.txt --serves $serves >@ stdout
