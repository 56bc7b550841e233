# ============================================================================
# handoff_model.tcl
# Top timing view and clock arrival for one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/handoff_common.tcl

read_db $::env(HANDOFF_DATABASE)
plain_slash_names
read_extracted $::env(HANDOFF_SPEF)

# write_timing_model counts the clock port's driving cell into every arc.
# The top's SDC drives every input with BUFx2, so this session reads a copy
# that drives the data inputs only; the committed SDC is unchanged.
set handle [open $::env(PROJECT_ROOT)/constraints/padang_mme.sdc]
set constraints [read $handle]
close $handle
regsub -all -line {^([ \t]*set_driving_cell .*)\[all_inputs\][ \t]*$} $constraints {\1[all_inputs -no_clocks]} constraints
if {[regexp -line {^[ \t]*set_driving_cell .*(\[all_inputs\]|clk).*$} $constraints line]} {
  error "handoff: a driving cell may still reach a clock port: $line"
}
set copy [file tempfile copy_name padang_mme_func.sdc]
puts -nonewline $copy $constraints
close $copy

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $copy_name
file delete $copy_name

# Every port budget counts from the mean clock arrival at the top's registers.
# The view's arcs start at the clock pins, so a chip clock tree needs that
# arrival beside the view to bring its own port registers to it.
set arrival [open $::env(HANDOFF_ARRIVAL) w]
puts $arrival "clock,mean_arrival_ps"
foreach clock {clk reg_clk} {
  puts $arrival [format "%s,%.1f" $clock [mean_clock_arrival $clock]]
}
close $arrival

set tag [dict get {slow ss typical tt fast ff} $::env(STAGE_CORNERS)]
write_timing_model -library_name padang_mme_$tag -cell_name padang_mme $::env(HANDOFF_LIBERTY)

# ----------------------------------------------------------------------------
# Early view
# ----------------------------------------------------------------------------

# write_timing_model gives each output one clock-to-output arc, from the late
# (max) arrival. A chip reads hold from the early one, and at the engine's
# data-port flags the two differ by up to a quarter (the early path starts at
# the flag's own flop, the late one at the power sequencer's flush flop). The
# early view is the late view with each output's clock-to-output tables moved
# by its early minus its late arrival, edge by edge, timed here without
# derates; a chip reads it with read_liberty -min. Its transition tables and
# its setup and hold arcs are the late view's.
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
if {[info exists ::slice_macros] && [llength $::slice_macros]} {
  set_timing_derate -early 1.0 -cell_delay $::slice_macros
  set_timing_derate -late  1.0 -cell_delay $::slice_macros
}

# Arrival of every output by edge: side (min, max), edge (rise, fall), port
set arrivals [dict create]
set launches [dict create]
foreach side {min max} {
  foreach edge {rise fall} {
    foreach end [find_timing_paths -path_delay $side -${edge}_to [all_outputs] \
                   -group_path_count 100000 -endpoint_path_count 1] {
      set port [get_full_name [get_property $end endpoint]]
      set value [expr {[$end data_arrival_time] * 1e12}]
      set key [list $side $edge $port]
      if {![dict exists $arrivals $key]
          || ($side eq "min" && $value < [dict get $arrivals $key])
          || ($side eq "max" && $value > [dict get $arrivals $key])} {
        dict set arrivals $key $value
      }
      dict lappend launches $port [get_full_name [get_property $end startpoint_clock]]
    }
  }
}

set handle [open $::env(HANDOFF_LIBERTY)]
set late_view [split [read $handle] \n]
close $handle

set early_view {}
set pin ""
set related ""
set type ""
set table ""
set moved 0
set moved_ports [dict create]
foreach line $late_view {
  if {[regexp {^\s*library \((\w+)\) \{$} $line -> name]} {
    set line "library (${name}_min) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {^\s*related_pin : "(\w+)";$} $line -> related]} {
  } elseif {[regexp {^\s*timing_type : (\w+);$} $line -> type]} {
    if {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      error "handoff: pin $pin has an arc of type $type, which the early view does not handle"
    }
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
  } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}
            && [regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head numbers tail]} {
    set edge [dict get {cell_rise rise cell_fall fall} $table]
    foreach side {min max} {
      if {![dict exists $arrivals [list $side $edge $pin]]} {
        error "handoff: output $pin has a $edge arc from $related and no timed $side arrival"
      }
    }
    set clocks [lsort -unique [dict get $launches $pin]]
    if {$clocks ne [list $related]} {
      error "handoff: output $pin is launched by [join $clocks {, }], its arc by $related"
    }
    set shift [expr {[dict get $arrivals [list min $edge $pin]] - [dict get $arrivals [list max $edge $pin]]}]
    set values [lmap value [split $numbers ,] { format %.5f [expr {$value + $shift}] }]
    set line "$head[join $values ,]$tail"
    incr moved
    dict set moved_ports $pin 1
  }
  lappend early_view $line
}

set outputs [llength [get_ports -quiet [all_outputs]]]
set timed [llength [lsort -unique [lmap key [dict keys $arrivals] { lindex $key 2 }]]]
if {$moved == 0 || [dict size $moved_ports] != $timed} {
  error "handoff: the early view moved the arcs of [dict size $moved_ports] outputs, $timed have a timed arrival"
}
set handle [open $::env(HANDOFF_EARLY_LIBERTY) w]
puts -nonewline $handle [join $early_view \n]
close $handle
puts "handoff: early view with $moved tables of [dict size $moved_ports] outputs moved ($outputs outputs, $timed timed)"
