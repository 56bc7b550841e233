# ============================================================================
# handoff_lef.tcl
# Top abstract from its ECO database
# ============================================================================

read_db $::env(HANDOFF_DATABASE)
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
