// ============================================================================
// padang_pkg.v
// Engine size shared by the top and its slices
// ============================================================================

package padang_pkg;

  // The slices are hardened macros, instantiated without a parameter
  // override, so the top and the slices both take the row count from here.
  // The slices' layout is built at 6 rows.
  parameter PE_ROWS = 6;

endpackage
