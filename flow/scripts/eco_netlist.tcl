# ============================================================================
# eco_netlist.tcl
# Patched synthesis linked into a database of its own
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl

read_verilog $::env(ECO_NETLIST)
link_design padang_mme
write_db $::env(ECO_NETLIST_DB)
