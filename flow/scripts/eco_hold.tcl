# ============================================================================
# eco_hold.tcl
# Top's rounds on a fresh extraction: hold by launch clock flavour, setup by
# data path flavour
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set build  $::env(STAGE_BUILD)
set design $::env(STAGE_DESIGN)

# The route stage mends hold on global-route estimates. On the top, the
# extraction after detailed routing reads the worst fast-corner paths 12 to
# 14 ps below them (+3.3 against -8.6 ps in runs/14, +4.4 against -9.6 ps on
# a trial route of commit 31bc2ba), on links between registers of different
# gated trees. A hold buffer there would need the wires routed again, so this
# round delays the launch instead. For each endpoint under 5 ps at FF, the
# leaf clock buffer of its launching register, or the buffer above that
# leaf, takes a slower flavour of the same size. A swap stays only if the
# endpoint gains, the worst hold does not fall, setup keeps 15 ps (or what
# the round started from, if less), and no clock pin that the buffer drives
# gets a slower edge than the worst one the tree already has.
#
# It runs in a session of its own, on the ECO round's database and its
# extraction. The route's SPEF names the five root delay nets as their
# buffers, so reading it loses those wires; and an extraction drops the
# router's patches from the database in memory, so none may come before
# the database is written.
read_db $build/8_eco.odb
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc
read_spef $build/8_eco.spef

set block   [ord::get_db_block]
set library [ord::get_db]
puts "eco hold: before, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

# ----------------------------------------------------------------------------
# Launch clock swaps
# ----------------------------------------------------------------------------

proc slower_flavour {master} {
  if {[regexp {^(.*)_SL$} $master -> stem]} {
    return ${stem}_L
  }
  if {[regexp {^(.*)_L$} $master -> stem]} {
    return ${stem}_R
  }
  return ""
}

proc clock_driver {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        return [$driver getInst]
      }
    }
  }
  return NULL
}

proc worst_load_slew {inst} {
  set worst 0.0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        set pin [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  return $worst
}

set launch_swaps 0
set hold_margin  5.0
set setup_floor [expr {min(15.0, [sta::worst_slack_cmd max] * 1e12)}]
set slew_bound  0.0
foreach pin [get_pins -hierarchical */CLK] {
  set slew_bound [expr {max($slew_bound, [get_property $pin slew_max])}]
}

for {set round 1} {$round <= 4} {incr round} {
  # Paths from input ports have no launch clock to slow: they are left out
  # before the list is cut, so that they cannot crowd out register paths.
  set found {}
  set from_ports 0
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                 -group_path_count 2000 -endpoint_path_count 1] {
    set startpoint [get_property $end startpoint]
    # A port's name is the only start without a hierarchy separator
    if {[string first / [get_full_name $startpoint]] < 0} {
      incr from_ports
      continue
    }
    if {[llength $found] < 200} {
      lappend found [list [get_full_name [get_property $end endpoint]] [get_full_name $startpoint]]
    }
  }
  puts "eco hold: round $round, [llength $found] endpoints under $hold_margin ps of hold at FF from registers, $from_ports from ports"

  set changed 0
  foreach item $found {
    lassign $item endpoint startpoint
    set start_pins [get_pins -quiet $startpoint]
    if {[llength $start_pins] == 0} {
      continue
    }
    set start [sta::sta_to_db_inst [get_cells -of_objects $start_pins]]
    set candidates {}
    set leaf [clock_driver $start]
    if {$leaf ne "NULL"} {
      lappend candidates $leaf
      set above [clock_driver $leaf]
      if {$above ne "NULL"} {
        lappend candidates $above
      }
    }
    foreach buffer $candidates {
      set master [[$buffer getMaster] getName]
      set slower [slower_flavour $master]
      if {![string match BUF* $master] || $slower eq ""} {
        continue
      }
      set worst_before    [sta::worst_slack_cmd min]
      set endpoint_before [get_property [get_pins $endpoint] slack_min]
      $buffer swapMaster [$library findMaster $slower]
      set worst_after    [sta::worst_slack_cmd min]
      set endpoint_after [get_property [get_pins $endpoint] slack_min]
      set setup_after    [expr {[sta::worst_slack_cmd max] * 1e12}]
      if {$worst_after >= $worst_before && $endpoint_after > $endpoint_before
          && $setup_after >= $setup_floor && [worst_load_slew $buffer] <= $slew_bound} {
        puts [format "eco hold: %s %s to %s, %s %.1f to %.1f ps" [$buffer getName] $master $slower \
                $endpoint $endpoint_before $endpoint_after]
        incr launch_swaps
        incr changed
        break
      }
      $buffer swapMaster [$library findMaster $master]
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco hold: $launch_swaps launch clock buffers slowed, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

# ----------------------------------------------------------------------------
# Data path swaps for setup
# ----------------------------------------------------------------------------

# The route stage's repair works on global-route estimates too, and a hold
# buffer it placed can drive a long wire. In the first clean run with the
# kit's delay cells (runs/19), u_result_path/hold8759, an HB4xp67 in RVT on
# the result_ready path, drove 8.95 fF at 165 ps of slew, and the fresh
# extraction read that path 9.7 ps short of setup at SS, where the route's
# estimates had kept it within its margin. This round mends such misses
# without moving a cell or a wire: for each endpoint under 0 ps of setup at
# SS, the cells of its worst path take the next faster flavour of the same
# size (RVT to LVT, LVT to SLVT), slowest stage first. A swap stays only if
# the endpoint gains, the worst setup does not fall and the worst hold
# does not fall.
proc faster_flavour {master} {
  if {[regexp {^(.*)_R$} $master -> stem]} {
    return ${stem}_L
  }
  if {[regexp {^(.*)_L$} $master -> stem]} {
    return ${stem}_SL
  }
  return ""
}

set setup_swaps 0
set setup_goal  0.0
for {set round 1} {$round <= 4} {incr round} {
  set found {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $setup_goal \
                 -group_path_count 200 -endpoint_path_count 1] {
    # The path's driving pins, slowest stage first
    set stages {}
    set previous ""
    foreach point [get_property $end points] {
      set pin     [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [llength [get_pins -quiet [get_full_name $pin]]]} {
        set cell [get_cells -of_objects $pin]
        if {[get_property $pin direction] eq "output"} {
          lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
        }
      }
      set previous $arrival
    }
    lappend found [list [get_full_name [get_property $end endpoint]] [lsort -real -decreasing -index 1 $stages]]
  }
  puts "eco setup: round $round, [llength $found] endpoints under $setup_goal ps of setup at SS"

  set changed 0
  foreach item $found {
    lassign $item endpoint stages
    foreach stage $stages {
      set name [lindex $stage 0]
      set cell [$block findInst $name]
      if {$cell eq "NULL"} {
        continue
      }
      set master [[$cell getMaster] getName]
      set faster [faster_flavour $master]
      if {$faster eq "" || [$library findMaster $faster] eq "NULL"} {
        continue
      }
      set setup_before    [sta::worst_slack_cmd max]
      set hold_before     [sta::worst_slack_cmd min]
      set endpoint_before [get_property [get_pins $endpoint] slack_max]
      $cell swapMaster [$library findMaster $faster]
      set setup_after    [sta::worst_slack_cmd max]
      set hold_after     [sta::worst_slack_cmd min]
      set endpoint_after [get_property [get_pins $endpoint] slack_max]
      if {$endpoint_after > $endpoint_before && $setup_after >= $setup_before && $hold_after >= $hold_before} {
        puts [format "eco setup: %s %s to %s, %s %.1f to %.1f ps" $name $master $faster \
                $endpoint $endpoint_before $endpoint_after]
        incr setup_swaps
        incr changed
        if {$endpoint_after >= $setup_goal} {
          break
        }
      } else {
        $cell swapMaster [$library findMaster $master]
      }
    }
  }
  if {$changed == 0} {
    break
  }
}
puts "eco setup: $setup_swaps data path cells made faster, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

write_db $build/8_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The summary keeps the ECO round's own lines
set handle [open $build/reports/8_eco.summary]
set kept {}
foreach line [split [read $handle] \n] {
  if {[regexp {^(swept_cells|renamed_nets|flavour_swaps|slew_restored) } $line]} {
    lappend kept $line
  }
}
close $handle

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef $build/8_eco.spef

report_stage 8_eco $build
set handle [open $build/reports/8_eco.summary a]
foreach line $kept {
  puts $handle $line
}
puts $handle [format "%-24s %d" launch_swaps $launch_swaps]
puts $handle [format "%-24s %d" setup_swaps $setup_swaps]
puts $handle [format "%-24s %s" parasitics extracted]
close $handle
