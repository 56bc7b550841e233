# ============================================================================
# handoff_sdc.tcl
# Constraints of one mode as the timer holds them
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/handoff_common.tcl

read_db $::env(HANDOFF_DATABASE)
plain_slash_names

# Port delays refer to the register nearest the mean clock arrival at both
# corners, which the SDC finds on the extracted tree
set parasitics $::env(HANDOFF_PARASITICS)
read_extracted $parasitics/SS.spef -corner slow
read_extracted $parasitics/FF.spef -corner fast

set design $::env(STAGE_DESIGN)
set ::clock_tree_built 1
puts "handoff: $design constraints in mode $::env(SIGNOFF_MODE)"
read_sdc $::env(PROJECT_ROOT)/constraints/$design.sdc

write_sdc -no_timestamp $::env(HANDOFF_SDC)
