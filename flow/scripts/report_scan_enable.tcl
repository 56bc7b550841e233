# ============================================================================
# report_scan_enable.tcl
# Settle time of the scan_en tree at SS
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set design $::env(STAGE_DESIGN)

if {$corners ne "slow"} {
  error "scan enable: load the slow corner alone (STAGE_CORNERS=slow), not $corners"
}

read_db $::env(REPORT_DB)
set ::clock_tree_built 1

# Every signed mode holds scan_en constant, and the flow's mode leaves its
# setup untimed. Read without a mode name, the SDC gives the functional
# clocks and neither holds scan_en nor cuts its paths.
set ::env(SIGNOFF_MODE) settle
read_sdc $project/constraints/$design.sdc
read_spef $::env(REPORT_SPEF)

set period [get_property [get_clocks clk] period]
set ends [find_timing_paths -from [get_ports scan_en] -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "scan enable: no timed path from scan_en"
}

# The tree's delay counts from the port; the lead is how long before a clk
# edge at the port scan_en must change, for the capture flop's setup with
# the clock's latency and uncertainty
set rows {}
foreach end $ends {
  set points  [get_property $end points]
  set start   [get_property [lindex $points 0] arrival]
  set arrival [get_property [lindex $points end] arrival]
  set slack   [get_property $end slack]
  lappend rows [list [get_full_name [get_property $end endpoint]] \
                     [expr {$arrival - $start}] [expr {$period - $slack - $start}]]
}

set by_tree [lsort -real -decreasing -index 1 $rows]
set by_lead [lsort -real -decreasing -index 2 $rows]
puts [format "scan enable: %s at SS, %d endpoints from scan_en" $design [llength $rows]]
puts [format "scan enable: tree delay %.1f ps to %s" [lindex $by_tree 0 1] [lindex $by_tree 0 0]]
puts [format "scan enable: lead %.1f ps before the clk edge, for %s" [lindex $by_lead 0 2] [lindex $by_lead 0 0]]
foreach row [lrange $by_lead 0 9] {
  lassign $row name tree lead
  puts [format "scan enable:   %-64s tree %7.1f ps  lead %7.1f ps" $name $tree $lead]
}
