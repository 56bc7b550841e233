# ============================================================================
# view_arcs.tcl
# Early against late arrival at the slice's outputs, for the top's derate
# ============================================================================

# The slice's timing views carry one clock-to-output arc per output, the late
# arrival of the slice alone (write_timing_model). The top's SDC gives the
# slices an early cell derate in its place. This session times the slice
# alone at one corner without derates, finds the smallest ratio of early to
# late arrival over its outputs, and fails when the top's derate for that
# corner is above 0.95 times it, the top's own early OCV.

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set corner $::env(STAGE_CORNERS)
set tag    [dict get {slow SS fast FF typical TT} $corner]
set out    $::env(VIEW_ARCS_OUT)

proc verdict {text} {
  puts "view_arcs $::tag: $text"
}

read_db $::env(VIEW_ARCS_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/mme_slice.sdc
read_spef $::env(VIEW_ARCS_SPEF)
foreach kind {-cell_delay -net_delay} {
  set_timing_derate -early 1.0 $kind
  set_timing_derate -late  1.0 $kind
}

# The top's derates, as its SDC states them, or a table given for a test
if {[info exists ::env(VIEW_ARCS_DERATES)]} {
  set derates $::env(VIEW_ARCS_DERATES)
} else {
  set handle [open $project/constraints/padang_mme.sdc]
  set text [read $handle]
  close $handle
  if {![regexp -line {^set slice_early_derates \{([^\}]*)\}} $text -> derates]} {
    verdict "FAIL: no slice_early_derates line in constraints/padang_mme.sdc"
    exit 1
  }
}
if {![dict exists $derates $tag]} {
  verdict "FAIL: the derate table '$derates' has no $tag"
  exit 1
}
set derate [dict get $derates $tag]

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
set bound [expr {0.95 * $ratio}]
set line [format "%d outputs, smallest early/late %.4f at %s (%.2f against %.2f ps), bound %.4f, the top's derate %.3f" \
            $count $ratio $port $early $late $bound $derate]
if {$derate > $bound} {
  verdict "FAIL: $line"
  exit 1
}
verdict "PASS: $line"
