# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of a placed database
# ============================================================================

# Usage: CHECK_DB=build/padang_mme/5_place.odb CHECK_LEVEL=padang_mme \
#        openroad -exit tests/check_floorplan.tcl

foreach name {CHECK_DB CHECK_LEVEL} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {padang_mme mme_slice}} {
  puts "FAIL setup: unknown level $level"
  exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "FAIL setup: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set utilization_target   58.0
set utilization_band     2.0
set channel_limit        10.0
set clock_tolerance      0.5
set slice_top_layer      M6
set top_signal_layer     M7
set south_prefixes       {cfg_ reg_ pwr_ scan_}
set west_prefixes        {act_ weight_ outlier_}
set west_singles         {clk rst_n}
set east_prefixes        {result_}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

set failures 0

proc report {name passed figure} {
  if {$passed} {
    puts "PASS $name: $figure"
  } else {
    puts "FAIL $name: $figure"
    incr ::failures
  }
}

# A check that stops on an error fails
proc check {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "cannot evaluate: $message"
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc level_of {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc is_supply {net} {
  return [expr {[$net getSigType] in {POWER GROUND}}]
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] \
             && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc has_prefix {name prefixes} {
  foreach prefix $prefixes {
    if {[string match ${prefix}* $name]} {
      return 1
    }
  }
  return 0
}

# Edge of the die that a placed port's shape touches
proc port_edge {bterm} {
  set box [$bterm getBBox]
  if {[$box xMin] <= [$::die xMin]} { return west }
  if {[$box xMax] >= [$::die xMax]} { return east }
  if {[$box yMin] <= [$::die yMin]} { return south }
  if {[$box yMax] >= [$::die yMax]} { return north }
  return inside
}

proc port_placed {bterm} {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE" && [llength [$pin getBoxes]] > 0} {
      return 1
    }
  }
  return 0
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {![is_supply [$bterm getNet]]} {
      lappend ports $bterm
    }
  }
  return $ports
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Standard cells over the core, taps and fill left out, as the slice outline
# is sized; the figure with taps is printed beside it.
if {$level eq "mme_slice"} {
  check utilization {
    set cells 0.0
    set taps  0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
      if {[string match TAPCELL* [$master getName]]} {
        set taps [expr {$taps + $area}]
      } elseif {![string match FILLER* [$master getName]] && ![$master isBlock]} {
        set cells [expr {$cells + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set percent [expr {100.0 * $cells / $core_area}]
    set with_taps [expr {100.0 * ($cells + $taps) / $core_area}]
    report utilization [expr {abs($percent - $utilization_target) <= $utilization_band}] \
      [format "%.1f%% of %.1f um2 without taps (%.1f%% with taps), target %.0f +/- %.0f" \
        $percent $core_area $with_taps $utilization_target $utilization_band]
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

if {$level eq "padang_mme"} {
  check keepouts {
    if {[llength $slices] == 0} {
      error "no slice macro in the database"
    }
    set over_cells 0
    set cell_count 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      incr cell_count
      set box [$inst getBBox]
      foreach slice $slices {
        if {[overlaps $box [$slice getBBox]]} {
          incr over_cells
          break
        }
      }
    }
    set over_rows 0
    foreach row [$block getRows] {
      foreach slice $slices {
        if {[overlaps [$row getBBox] [$slice getBBox]]} {
          incr over_rows
          break
        }
      }
    }
    report keepouts [expr {$over_cells == 0 && $over_rows == 0 && $cell_count > 0}] \
      "$over_cells of $cell_count top cells and $over_rows rows over a slice"
  }
}

# ----------------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------------

if {$level eq "padang_mme"} {
  check pin_sides {
    if {[llength $slices] != 8} {
      error "found [llength $slices] slices, expected 8"
    }
    set north_bottom [$die yMax]
    set south_top    [$die yMin]
    set bottoms {}
    foreach slice $slices {
      set box [$slice getBBox]
      if {[$box yMin] > [$die yMax] / 2} {
        set north_bottom [expr {min($north_bottom, [$box yMin])}]
      } else {
        set south_top [expr {max($south_top, [$box yMax])}]
        lappend bottoms [list [$box xMin] [$box xMax]]
      }
    }
    set bottoms [lsort -integer -index 0 $bottoms]
    set mouths {}
    foreach left [lrange $bottoms 0 end-1] right [lrange $bottoms 1 end] {
      lappend mouths [list [lindex $left 1] [lindex $right 0]]
    }
    set spine_centre [expr {($north_bottom + $south_top) / 2.0}]

    set wrong {}
    set total 0
    foreach bterm [signal_ports] {
      incr total
      set name [$bterm getName]
      if {![port_placed $bterm]} {
        lappend wrong "$name unplaced"
        continue
      }
      set edge [port_edge $bterm]
      set box [$bterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[has_prefix $name $west_prefixes] || $name in $west_singles} {
        set expected west
      } elseif {[has_prefix $name $east_prefixes]} {
        set expected east
      } elseif {[has_prefix $name $south_prefixes]} {
        set expected south
      } else {
        lappend wrong "$name has no planned edge"
        continue
      }
      if {$edge ne $expected} {
        lappend wrong "$name on $edge, not $expected"
      } elseif {$expected in {west east} && ($y < $south_top || $y > $north_bottom)} {
        lappend wrong "$name off the spine"
      } elseif {$expected eq "south"} {
        set inside 0
        foreach mouth $mouths {
          if {$x > [lindex $mouth 0] && $x < [lindex $mouth 1]} {
            set inside 1
          }
        }
        if {!$inside} {
          lappend wrong "$name outside the channel mouths"
        }
      }
      if {$name eq "clk" && abs($y - $spine_centre) > $clock_tolerance * $dbu} {
        lappend wrong [format "clk %.3f um off the spine centre line" [microns [expr {$y - $spine_centre}]]]
      }
    }
    report pin_sides [expr {[llength $wrong] == 0 && $total > 0}] \
      "[llength $wrong] of $total ports misplaced [lrange $wrong 0 4]"
  }
}

# Every signal pin of the slice on its south edge, as placed or as the
# abstract that the top instantiates
check slice_pins {
  set wrong {}
  set total 0
  if {$level eq "mme_slice"} {
    foreach bterm [signal_ports] {
      incr total
      if {![port_placed $bterm] || [port_edge $bterm] ne "south"} {
        lappend wrong [$bterm getName]
      }
    }
  } else {
    if {[llength $slices] == 0} {
      error "no slice macro in the database"
    }
    set master [[lindex $slices 0] getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      incr total
      set box [$mterm getBBox]
      if {[$box yMin] != 0} {
        lappend wrong [$mterm getName]
      }
    }
  }
  report slice_pins [expr {[llength $wrong] == 0 && $total > 0}] \
    "[llength $wrong] of $total slice signal pins off the south edge [lrange $wrong 0 4]"
}

# ----------------------------------------------------------------------------
# Macro orientation and channels
# ----------------------------------------------------------------------------

if {$level eq "padang_mme"} {
  check macro_orientation {
    set wrong {}
    set rows [dict create north {} south {}]
    foreach slice $slices {
      if {![regexp {(\d+)$} [$slice getName] -> index]} {
        error "slice [$slice getName] has no index"
      }
      set box [$slice getBBox]
      set row [expr {[$box yMin] > [$die yMax] / 2 ? "north" : "south"}]
      set expected_row [expr {$index < 4 ? "north" : "south"}]
      set expected_orient [expr {$index < 4 ? "R0" : "MX"}]
      if {$row ne $expected_row || [$slice getOrient] ne $expected_orient} {
        lappend wrong "[$slice getName] [$slice getOrient] in the $row row"
      }
      if {[$slice getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend wrong "[$slice getName] [$slice getPlacementStatus]"
      }
      dict lappend rows $row [list [$box xMin] $index]
    }
    foreach row {north south} {
      set order {}
      foreach entry [lsort -integer -index 0 [dict get $rows $row]] {
        lappend order [lindex $entry 1]
      }
      if {$order ne [lsort -integer $order]} {
        lappend wrong "$row row west to east is $order"
      }
    }
    report macro_orientation [expr {[llength $wrong] == 0 && [llength $slices] == 8}] \
      "[llength $slices] slices, [llength $wrong] misplaced [lrange $wrong 0 3]"
  }

  check channels {
    set widths {}
    foreach row {north south} {
      set spans {}
      foreach slice $slices {
        set box [$slice getBBox]
        if {([$box yMin] > [$die yMax] / 2) == ($row eq "north")} {
          lappend spans [list [$box xMin] [$box xMax]]
        }
      }
      set spans [lsort -integer -index 0 $spans]
      foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
        lappend widths [microns [expr {[lindex $right 0] - [lindex $left 1]}]]
      }
    }
    if {[llength $widths] != 6} {
      error "found [llength $widths] channels, expected 6"
    }
    set widest   [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    report channels [expr {$widest <= $channel_limit && $narrowest > 0}] \
      [format "%.3f to %.3f um, limit %.1f um" $narrowest $widest $channel_limit]
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Every scan flop's SI must be driven. A database from before stitching fails
# here by design.
check chains {
  set flops 0
  set open 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr flops
    set net [[$inst findITerm SI] getNet]
    set driven 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driven 1
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driven 1
        }
      }
    }
    if {!$driven} {
      incr open
    }
  }
  report chains [expr {$flops > 0 && $open == 0}] \
    "$open of $flops SDFH flops with an undriven SI"
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

check routing_layers {
  set wrong {}
  if {$level eq "mme_slice"} {
    set signal_limit [level_of $slice_top_layer]
    set supply_limit [level_of $slice_top_layer]
  } else {
    set signal_limit [level_of $top_signal_layer]
    set supply_limit 0
  }

  # The router's limit as the flow stored it
  set stored [$block getMaxRoutingLayer]
  if {$stored <= 0} {
    lappend wrong "no routing limit stored"
  } elseif {$stored > $signal_limit} {
    lappend wrong "routing limit at level $stored"
  }

  foreach bterm [$block getBTerms] {
    set limit [expr {[is_supply [$bterm getNet]] ? $supply_limit : $signal_limit}]
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set level_number [[$box getTechLayer] getRoutingLevel]
        if {$limit > 0 && $level_number > $limit} {
          lappend wrong "port [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[is_supply $net]} {
      set limit $supply_limit
      foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
          if {[$box isVia]} {
            continue
          }
          if {$limit > 0 && [[$box getTechLayer] getRoutingLevel] > $limit} {
            lappend wrong "[$net getName] grid on [[$box getTechLayer] getName]"
            break
          }
        }
      }
    } elseif {[$net getWire] ne "NULL"} {
      # A routed database, such as an ECO's: every path of the wire, shape
      # by shape
      set paths [odb::dbWirePathItr]
      $paths begin [$net getWire]
      set path [odb::dbWirePath]
      set above ""
      while {$above eq "" && [$paths getNextPath $path]} {
        set shape [odb::dbWirePathShape]
        while {[$paths getNextShape $shape]} {
          set layer [$shape cget -layer]
          if {[$layer getRoutingLevel] > $signal_limit} {
            set above [$layer getName]
            break
          }
        }
      }
      if {$above ne ""} {
        lappend wrong "[$net getName] routed on $above"
      }
    }
  }

  # The slice abstract: pins, power pins and obstructions up to M6
  if {$level eq "padang_mme"} {
    if {[llength $slices] == 0} {
      error "no slice macro in the database"
    }
    set master [[lindex $slices 0] getMaster]
    set limit [level_of $slice_top_layer]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
            lappend wrong "slice pin [$mterm getName] on [[$box getTechLayer] getName]"
          }
        }
      }
    }
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend wrong "slice obstruction on [[$box getTechLayer] getName]"
      }
    }
  }

  set wrong [lsort -unique $wrong]
  report routing_layers [expr {[llength $wrong] == 0}] \
    "limit level $stored, [llength $wrong] items above their layer [lrange $wrong 0 4]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL: $failures failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
