# ============================================================================
# write_netlist.tcl
# Writes a Verilog netlist from a flow database
# ============================================================================

if {![info exists ::env(GATE_DB)] || ![info exists ::env(GATE_NETLIST)]} {
  puts "FAIL write_netlist: GATE_DB and GATE_NETLIST must be set"
  exit 1
}

read_db $::env(GATE_DB)
write_verilog $::env(GATE_NETLIST)
