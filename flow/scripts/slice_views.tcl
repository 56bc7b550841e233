# ============================================================================
# slice_views.tcl
# Slice abstract and timing view for one corner
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set build  $::env(STAGE_BUILD)
set stage  $::env(VIEW_SOURCE)
set corner $::env(STAGE_CORNERS)
set folder $::env(VIEW_FOLDER)

read_db $build/$stage.odb

# A database with its clock tree gives views with the tree's latency in
# every arc; a routed one gives them its extracted wires.
if {[string index $stage 0] >= 6} {
  set ::clock_tree_built 1
}
read_sdc $project/constraints/mme_slice.sdc
if {[file exists $build/$stage.spef]} {
  read_spef $build/$stage.spef
  puts "views: $corner from $stage with extracted parasitics"
} else {
  set_parasitic_estimates
  estimate_parasitics -placement
  puts "views: $corner from $stage with placement estimates"
}

file mkdir $folder

# The SDC sets no driving cell on clk, so the view's arcs do not count one
write_timing_model -library_name mme_slice_$corner -cell_name mme_slice $folder/mme_slice_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $folder/mme_slice.lef
}
