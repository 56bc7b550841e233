# ============================================================================
# route.tcl
# Global and detailed route, fill and routed timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set build  $::env(STAGE_BUILD)
set design $::env(STAGE_DESIGN)

read_db $build/6_cts.odb
set_parasitic_estimates
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

file mkdir $build/reports

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# The floorplan stored the level's top layer (M6 in a slice, M7 at the top).
# Signals start on M2, since M1 holds the cell pins and the follow-pin rails,
# and the clock uses M4 and above, as its wire estimate assumes.
set tech      [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [[ord::get_db_block] getMaxRoutingLayer]] getName]
puts "route: signals M2-$top_layer, clock M4-$top_layer"

# A slice keeps a quarter of each layer back. At the top, the four hundred
# operand pins on M4 and M6 at the spine's west end, with their port
# buffers, overflowed 55 global-route cells there at 0.25 (every other
# region below 40% use), so the top keeps back 0.15.
set adjustment 0.25
if {[info exists ::env(SLICE_VIEWS)]} {
  set adjustment 0.15
}
set_global_routing_layer_adjustment M2-$top_layer $adjustment
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route \
  -congestion_iterations  30 \
  -congestion_report_file $build/reports/7_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
puts "route: global route, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

# Repair on the routed estimates; only the nets the repair touched are routed
# again. At the top, the detailed route of the signing run took the rst_n
# net's 155 um from its port buffer to 323 ps at SS, over the 320 ps limit,
# after this repair had left it within 10% of it, so the top keeps 20%.
set slew_margin 10
if {[info exists ::env(SLICE_VIEWS)]} {
  set slew_margin 20
}
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
repair_hold 10.0
join_fences

# Repair buffers on long nets at the top can land over a slice, where no row
# lies within the placer's default reach of 500 sites: six did at the first
# try
set reach {}
if {[info exists ::env(SLICE_VIEWS)]} {
  set reach {-max_displacement {100 100}}
}
detailed_placement {*}$reach
global_route -end_incremental -congestion_report_file $build/reports/7_congestion_repair.rpt

estimate_parasitics -global_routing
report_stage 7_groute $build

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# ASAP7 has neither antenna rules nor a diode cell, so the check counts
# nothing there and any repair is by layer jumpers alone.
set antennas [check_antennas -report_file $build/reports/7_groute_antennas.rpt]
if {$antennas > 0} {
  repair_antennas -jumper_only -iterations 3
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build/reports/7_route_drc.rpt \
  -output_maze          $build/reports/7_route_maze.log \
  -drc_report_iter_step 10 \
  -verbose              1

set antennas [check_antennas -report_file $build/reports/7_route_antennas.rpt]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers only: decap cells placed after routing can break spacing to
# the wires above them. Each flavour needs its own, since a filler next to a
# cell must share its threshold implant.
filler_placement [list \
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches
write_db $build/7_route.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_route.spef

set violations 0
set drc_report $build/reports/7_route_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}

report_stage 7_route $build
set handle [open $build/reports/7_route.summary a]
puts $handle [format "%-24s %d" drc_violations $violations]
puts $handle [format "%-24s %d" antenna_violations $antennas]
puts $handle [format "%-24s %s" parasitics extracted]
close $handle
