# ============================================================================
# common.tcl
# Procedures shared by the flow stages
# ============================================================================

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Standard-cell area of the block, physical-only cells (taps, fill) left out
proc design_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + [master_area $master]}]
  }
  return $area
}

# Core area of the block's rows
proc core_area {} {
  set box [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}

# Writes a stage's timing summary: worst setup slack, total negative slack
proc report_stage_timing {stage report} {
  set handle [open $report w]
  puts $handle "stage $stage"
  # The timer's own unit is the second
  puts $handle [format "setup_wns_ps %.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  puts $handle [format "setup_tns_ps %.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  puts $handle [format "cell_area_um2 %.1f" [design_cell_area]]
  puts $handle [format "utilization %.4f" [expr {[design_cell_area] / [core_area]}]]
  close $handle
}

# Stops the stage on an unconstrained endpoint or a supply net that does not
# reach every instance. The top's supplies enter through bumps, not pins, so
# the check asks for connectivity without terminals.
proc check_stage_integrity {} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]
  if {[string trim $text] ne ""} {
    error "stage integrity: [string trim $text]"
  }

  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] -dont_require_terminals
    }
  }
}

# ----------------------------------------------------------------------------
# Stale port cones
# ----------------------------------------------------------------------------

# A net that has lost its port goes with its driver, and so on up the cone
# while a driver's input net has no other load, so that no wire is left
# ending in a stub. Returns the number of cells removed.
proc remove_cone {net} {
  set removed 0
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      set upstream [$pin getNet]
      if {[$pin isInputSignal] && $upstream ne "NULL" && ![$upstream isSpecial]} {
        lappend inputs $upstream
      }
    }
    puts "stale port cone: [$inst getName] ([[$inst getMaster] getName]) drives nothing, removed"
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
  foreach upstream [lsort -unique $inputs] {
    set loads 0
    foreach iterm [$upstream getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr removed [remove_cone $upstream]
    }
  }
  return $removed
}
