# ============================================================================
# view_arcs.tcl
# Early against late arrival at a level's outputs, for its views' derate
# ============================================================================

# The slice's timing views carry one clock-to-output arc per output, the
# late arrival of the slice alone (write_timing_model), and the top's SDC
# gives them an early cell derate in place of an early arc. This session
# times the slice alone at one corner without derates, finds the smallest
# ratio of early to late arrival over its outputs, and fails when that
# corner's derate is above 0.95 times it, the reader's own early OCV.
#
# VIEW_ARCS_LEVEL is mme_slice (the default) or padang_mme. The slice is
# read as its views are written (flow/scripts/slice_views.tcl). The top's
# hand-off carries an early view beside each late one, so no derate stands
# in for its early arcs: for the top, this session only writes the early and
# late arrival at each output, read as the hand-off views are
# (flow/scripts/handoff_model.tcl) on sign-off's extraction without a driving
# cell on the clock pins, and the integration check compares the chip
# shell's arrivals from the views with them.

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set corner $::env(STAGE_CORNERS)
set tag    [dict get {slow SS fast FF typical TT} $corner]
set out    $::env(VIEW_ARCS_OUT)
set level  mme_slice
if {[info exists ::env(VIEW_ARCS_LEVEL)]} {
  set level $::env(VIEW_ARCS_LEVEL)
}

proc verdict {text} {
  if {$::level eq "mme_slice"} {
    puts "view_arcs $::tag: $text"
  } else {
    puts "view_arcs $::level $::tag: $text"
  }
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

read_db $::env(VIEW_ARCS_DB)
set ::clock_tree_built 1

if {$level eq "mme_slice"} {
  read_sdc $project/constraints/mme_slice.sdc
  read_spef $::env(VIEW_ARCS_SPEF)
  set reader "the top's derate"
  set table_source "slice_early_derates in constraints/padang_mme.sdc"
  if {![regexp -line {^set slice_early_derates \{([^\}]*)\}} \
          [read_text $project/constraints/padang_mme.sdc] -> derates]} {
    set derates ""
  }
  set key $tag
} elseif {$level eq "padang_mme"} {
  source $project/flow/scripts/handoff_common.tcl
  plain_slash_names
  read_extracted $::env(VIEW_ARCS_SPEF)
  # The hand-off's copy of the SDC: data inputs driven, clock pins not
  set constraints [read_text $project/constraints/padang_mme.sdc]
  regsub -all -line {^([ \t]*set_driving_cell .*)\[all_inputs\][ \t]*$} $constraints \
    {\1[all_inputs -no_clocks]} constraints
  if {[regexp -line {^[ \t]*set_driving_cell .*(\[all_inputs\]|clk).*$} $constraints line]} {
    verdict "FAIL: a driving cell may still reach a clock port: $line"
    exit 1
  }
  set copy [file tempfile copy_name padang_mme_func.sdc]
  puts -nonewline $copy $constraints
  close $copy
  set ::env(SIGNOFF_MODE) func
  set ::env(SIGNOFF_CORNER) $tag
  read_sdc $copy_name
  file delete $copy_name
} else {
  verdict "FAIL: unknown level $level"
  exit 1
}

foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}
# The top's SDC derates the slice instances on their own
if {[info exists ::slice_macros] && [llength $::slice_macros]} {
  set_timing_derate -early 1.0 -cell_delay $::slice_macros
  set_timing_derate -late  1.0 -cell_delay $::slice_macros
}

# The slice's derate table as the top's SDC states it, or a table given for
# a test
if {$level eq "mme_slice"} {
  if {[info exists ::env(VIEW_ARCS_DERATES)]} {
    set derates $::env(VIEW_ARCS_DERATES)
    set key $tag
  }
  if {$derates eq ""} {
    verdict "FAIL: no $table_source"
    exit 1
  }
  if {[catch {dict exists $derates $key} known] || !$known} {
    verdict "FAIL: the derate table '$derates' has no $key"
    exit 1
  }
  set derate [dict get $derates $key]
}

# Arrival at every output, early and late, from each side's worst path
set arrivals {}
foreach side {min max} {
  foreach end [find_timing_paths -path_delay $side -to [all_outputs] \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set port [get_full_name [get_property $end endpoint]]
    dict set arrivals $port $side [expr {[$end data_arrival_time] * 1e12}]
  }
}

set handle [open $out/$tag.csv w]
puts $handle "port,early_ps,late_ps,ratio"
set worst ""
set count 0
foreach port [lsort [dict keys $arrivals]] {
  if {![dict exists $arrivals $port min] || ![dict exists $arrivals $port max]} {
    verdict "FAIL: $port has no [expr {[dict exists $arrivals $port min] ? {late} : {early}}] arrival"
    close $handle
    exit 1
  }
  set early [dict get $arrivals $port min]
  set late  [dict get $arrivals $port max]
  if {$late <= 0.0} {
    continue
  }
  set ratio [expr {$early / $late}]
  puts $handle [format "%s,%.2f,%.2f,%.4f" $port $early $late $ratio]
  incr count
  if {$worst eq "" || $ratio < [lindex $worst 0]} {
    set worst [list $ratio $port $early $late]
  }
}
close $handle

if {$count < 100} {
  verdict "FAIL: only $count outputs have a timed clock-to-output path"
  exit 1
}
lassign $worst ratio port early late
if {$level eq "padang_mme"} {
  verdict [format "PASS: %d outputs with early and late arrival written to %s, smallest early/late %.4f at %s (%.2f against %.2f ps)" \
             $count $out/$tag.csv $ratio $port $early $late]
  exit 0
}
set bound [expr {0.95 * $ratio}]
set line [format "%d outputs, smallest early/late %.4f at %s (%.2f against %.2f ps), bound %.4f, %s %.3f" \
            $count $ratio $port $early $late $bound $reader $derate]
if {$derate > $bound} {
  verdict "FAIL: $line"
  exit 1
}
verdict "PASS: $line"
