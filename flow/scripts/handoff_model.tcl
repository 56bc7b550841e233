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
