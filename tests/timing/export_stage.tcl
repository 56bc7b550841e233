# ============================================================================
# export_stage.tcl
# Netlist and parasitics of a stage database for flat timing
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

set database $::env(EXPORT_DATABASE)
set prefix   $::env(EXPORT_PREFIX)

read_db $database
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps, fill and decaps have no signal pin and no timing view
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach terminal [$master getMTerms] {
    incr signals [expr {[$terminal getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $prefix.v
puts "export: [$block getName] from $database, physical cells left out: $physical"

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A routed database is extracted. A placed one gets the flow's placement
# estimates, which are no sign-off figures.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $prefix.spef
  puts "export: extracted parasitics in $prefix.spef"
} else {
  set_parasitic_estimates
  estimate_parasitics -placement -spef_file $prefix.spef
  puts "export: placement estimates in $prefix.spef"
}
