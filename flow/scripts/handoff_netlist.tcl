# ============================================================================
# handoff_netlist.tcl
# Final netlist of a level from its ECO database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/handoff_common.tcl

read_db $::env(HANDOFF_DATABASE)
plain_slash_names

# Taps, fill and decaps have no signal pin and no timing view; the GDS keeps them
set block [ord::get_db_block]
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
puts "handoff: physical cells left out: $physical"

write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
