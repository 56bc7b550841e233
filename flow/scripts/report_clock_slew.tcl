# ============================================================================
# report_clock_slew.tcl
# Estimated clock-pin slew at the typical corner after the tree
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set build  $::env(STAGE_BUILD)
set design $::env(STAGE_DESIGN)
set stage  $::env(SLEW_STAGE)

if {$corners ne "typical"} {
  error "clock slew: load the typical corner alone (STAGE_CORNERS=typical), not $corners"
}

read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc
set_parasitic_estimates
estimate_parasitics -placement

# Sign-off judges clock pins at TT against 60 ps on ASAP7. Placement
# estimates read about a quarter above the routed figure on the second
# routed top (113.8 against 87.1 ps), so the stage holds them to 60 too.
# Properties come in the libraries' unit, picoseconds.
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  error "clock slew: the time unit is [sta::unit_scale time] s, picoseconds expected"
}
set limit 60.0

set rows {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} {
    error "clock slew: no slew at [get_full_name $pin]"
  }
  lappend rows [list [get_full_name $pin] $slew]
}
if {[llength $rows] == 0} {
  error "clock slew: no register clock pins found"
}
set rows [lsort -real -decreasing -index 1 $rows]
set over 0
foreach row $rows {
  if {[lindex $row 1] > $limit} {
    incr over
  }
}

set handle [open $build/reports/${stage}_clock_slew.rpt w]
foreach channel [list stdout $handle] {
  puts $channel [format "clock slew: %s at TT with estimates, worst %.1f ps, %d of %d clock pins over %.0f ps" \
    $stage [lindex $rows 0 1] $over [llength $rows] $limit]
  foreach row [lrange $rows 0 9] {
    puts $channel [format "clock slew: %7.1f ps  %s" [lindex $row 1] [lindex $row 0]]
  }
}
close $handle
