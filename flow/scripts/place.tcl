# ============================================================================
# place.tcl
# Timing-driven placement with design repair
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

set build   $::env(STAGE_BUILD)
set design  $::env(STAGE_DESIGN)
set density $::env(PLACE_DENSITY)

# The top's south pins' buffers start at their pins, at the channel mouths,
# and the nearest rows lie at the end of the channel's band, about 100 um
# away: beyond the placer's default reach. A slice keeps the default.
set reach {}
if {[info exists ::env(SLICE_VIEWS)]} {
  set reach {-max_displacement {150 150}}
}

read_db $build/4_pdn.odb
read_sdc $project/constraints/$design.sdc
set_parasitic_estimates

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

global_placement \
  -density              $density \
  -timing_driven \
  -routability_driven \
  -pad_left             1 \
  -pad_right            1

# ----------------------------------------------------------------------------
# Pins and chains
# ----------------------------------------------------------------------------

if {[info exists ::env(STAGE_PINS)]} {
  source $::env(STAGE_PINS)
}

if {[info exists ::env(STAGE_CHAINS)]} {
  source $::env(STAGE_CHAINS)
}

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, placed at the pin, so
# that its load and drive do not follow the logic behind it; the clock
# ports are left to the tree
buffer_ports -inputs -outputs

estimate_parasitics -placement

# Slew, capacitance and fanout first, then setup on the placed wires
repair_design -slew_margin 10 -cap_margin 10

detailed_placement {*}$reach
estimate_parasitics -placement

repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
detailed_placement {*}$reach
check_placement -verbose

# The slice's flow stops on an unconstrained endpoint or a broken supply
if {[info exists ::env(STAGE_CHECK_INTEGRITY)]} {
  check_stage_integrity
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

file mkdir $build/reports
report_stage_timing place $build/reports/5_place.summary
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/reports/5_place_setup.rpt
report_tns > $build/reports/5_place_tns.rpt
report_worst_slack -max >> $build/reports/5_place_tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_electrical.rpt

write_db $build/5_place.odb
