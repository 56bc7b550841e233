# ============================================================================
# cts.tcl
# Clock tree, timing repair at both corners
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set build  $::env(STAGE_BUILD)
set design $::env(STAGE_DESIGN)

read_db $build/5_place.odb
read_sdc $project/constraints/$design.sdc
set_parasitic_estimates

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The tree is built from the clock pin, which sits on the spine edge of a
# slice and on the spine's centre line at the top. Clock gates (ICGx1) head
# their own branches, and the lockup latches at the chain ends are sinks like
# the flops. SLVT buffers keep the insertion delay, and with it the skew
# across the hierarchy, short; the tree is a few hundred cells.
set tree_buffer BUFx12f_ASAP7_75t_SL

# At the top, the slices' clock gates leave the clock net while the tree is
# built and join it afterwards where their registers meet the top's
set slice_level [expr {[info exists ::env(SLICE_VIEWS)]}]
if {$slice_level} {
  source $project/flow/scripts/top_slice_clocks.tcl
  slice_gates_off
}

repair_clock_inverters

clock_tree_synthesis \
  -root_buf                     $tree_buffer \
  -buf_list                     [list BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL $tree_buffer] \
  -sink_clustering_enable \
  -sink_clustering_size         16 \
  -sink_clustering_max_diameter 20 \
  -balance_levels \
  -repair_clock_nets

estimate_parasitics -placement
join_fences
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------

# Read again with the tree in place, the port delays count from the mean clock
# arrival at the registers and the clocks are propagated.
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc
estimate_parasitics -placement

if {$slice_level} {
  slice_gates_on
  # The port budgets count from the registers' mean arrival, read again
  read_sdc $project/constraints/$design.sdc
  estimate_parasitics -placement
}

puts "cts: before repair, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Both corners are loaded: setup is repaired at SS and hold at FF together.
# Hold keeps 10 ps beyond the SDC's uncertainty, 5 ps for the slice read flat
# inside the top and 5 ps for the change from estimates to extraction.
set hold_margin 10.0

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
repair_hold $hold_margin

join_fences
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_stage 6_cts $build
if {$slice_level} {
  report_slice_clocks
}

write_db $build/6_cts.odb
