// ============================================================================
// scan_shift.vlt
// Build settings of the scan shift benches
// ============================================================================

`verilator_config

// One model serves the eight slice instances. Inlined, they make the
// top bench build three times as long.
no_inline -module "mme_slice"
