# ============================================================================
# handoff_common.tcl
# Names and parasitics for the hand-off sessions
# ============================================================================

# The tree builder escapes the slashes in the names it makes under a kept
# module (clkbuf_0_u_result_path\/skid_clk). Sign-off extracts its SPEF after
# writing them with a plain slash, so every hand-off view that meets that SPEF
# takes the same names.
proc plain_slash_names {} {
  set renamed 0
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      $object rename $plain
      incr renamed
    }
  }
  puts "handoff: $renamed names with an escaped slash written plain"
}

# Sign-off's SPEF names its hierarchy divider in the header (|), and the
# flat names hold the slash. A net the SPEF names and the database lacks
# would leave its wire unannotated, so it stops the session.
proc read_extracted {spef args} {
  if {![file exists $spef]} {
    error "handoff: no parasitics $spef"
  }
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  sta::redirect_string_begin
  read_spef {*}$args $spef
  set messages [sta::redirect_string_end]
  sta::set_path_divider /
  puts -nonewline $messages
  set missing [regexp -all -line {^.*STA-1650.*$} $messages]
  if {$missing} {
    error "handoff: $missing nets of $spef not found in the database"
  }
}
