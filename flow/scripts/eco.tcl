# ============================================================================
# eco.tcl
# Metal-neutral ECO round on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set build  $::env(STAGE_BUILD)
set design $::env(STAGE_DESIGN)

# The round changes no wire. A detailed route on the routed slice, with its
# guides from an incremental global route, counted over 500,000 violations
# in its first pass and was stopped; so the edits here are those that keep
# every pin where it is: removing the cone of a net left without loads, and
# swapping a cell for another flavour of the same size.
read_db $build/7_route.odb
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc
read_spef $build/7_route.spef

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Names
# ----------------------------------------------------------------------------

# The top's clock tree stage named each delay buffer ahead of its tree and
# its output net alike (top_clock_delay_N), which a Verilog netlist cannot
# hold: sign-off's netlist reader stopped at the first. Such a net takes a
# suffix; a rename moves no wire.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_net"
    incr renamed
  }
}
puts "eco: $renamed nets that shared an instance's name renamed"

puts "eco: before, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

# ----------------------------------------------------------------------------
# Stale port nets
# ----------------------------------------------------------------------------

# Stitching removes the stale tie and buffer cones on the scan outputs
# (slice_chains.tcl). This sweep finds any that a database from before that
# change still holds: a net that carries a port's name, has lost the port and
# reaches nothing goes with its cone. Other unloaded cells stay: removing
# them left M1 stubs under the minimum area.
set swept 0
foreach bterm [$block getBTerms] {
  set net [$block findNet [$bterm getName]]
  if {$net ne "NULL" && $net ne [$bterm getNet] && [llength [$net getBTerms]] == 0} {
    incr swept [remove_cone $net]
  }
}
puts "eco: $swept cells on stale port nets removed"

# ----------------------------------------------------------------------------
# Flavour recovery
# ----------------------------------------------------------------------------

# The top's synthesis leaves over a third of its cells SLVT, above the 32%
# limit. SLVT cells off the critical paths become LVT, which has the same
# pins, in batches by falling slack; a batch that takes setup below the
# margin, or below the setup it started from where that is lower, is undone
# and ends the search. Clock-tree cells keep their flavour, and fillers and
# taps, which the round places again, are left out.
proc flavour_recovery {margin batch} {
  set floor [expr {min($margin, [sta::worst_slack_cmd max] * 1e12)}]
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_SL $master] || [$inst isDoNotTouch]
        || [string match FILLER* $master] || [string match TAPCELL* $master]} {
      continue
    }
    set clocked 0
    set worst 1e6
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set clocked 1
      }
      if {[$iterm isOutputSignal]} {
        set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin ne "NULL" && $pin ne ""} {
          set slack [get_property $pin slack_max]
          if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
          }
        }
      }
    }
    if {$clocked} {
      continue
    }
    lappend candidates [list $worst $inst]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]
  puts "eco: [llength $candidates] SLVT cells off the clock tree"

  set library [ord::get_db]
  set swapped 0
  for {set start 0} {$start < [llength $candidates]} {incr start $batch} {
    set done {}
    foreach candidate [lrange $candidates $start [expr {$start + $batch - 1}]] {
      lassign $candidate slack inst
      set master [[$inst getMaster] getName]
      set slower [$library findMaster [regsub {_SL$} $master {_L}]]
      if {$slower eq "NULL"} {
        continue
      }
      $inst swapMaster $slower
      lappend done [list $inst $master]
    }
    if {[sta::worst_slack_cmd max] * 1e12 < $floor} {
      foreach pair $done {
        lassign $pair inst master
        $inst swapMaster [$library findMaster $master]
      }
      puts "eco: batch from [expr {$start + 1}] undone, setup [picoseconds [sta::worst_slack_cmd max]] ps"
      break
    }
    incr swapped [llength $done]
    foreach pair $done {
      lassign $pair inst master
      dict set ::recovered_cells [$inst getName] $master
    }
  }
  puts "eco: $swapped SLVT cells became LVT"
  return $swapped
}

set recovered 0
set recovered_cells [dict create]
if {[info exists ::env(STAGE_RECOVER_POWER)]} {
  set recovered [flavour_recovery 15.0 250]
}

# An LVT driver is weaker than the SLVT one it replaced: on the top, four pins
# of two enable nets went over the slew limit (358 ps against 320). The
# driver of each pin over its limit, and the drivers of its inputs, go back
# to SLVT if the recovery changed them, and the driver itself becomes SLVT
# in any case; in rounds until none is left or no cell can change.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

set restored 0
set library [ord::get_db]
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach name [slew_violators] {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      set drivers [list $pin]
    } else {
      set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    # The driver and the drivers of its inputs, whose slew it passes on
    set cells {}
    foreach driver $drivers {
      if {[catch {get_cells -of_objects $driver} cell]} {
        continue
      }
      lappend cells $cell
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} {
          continue
        }
        foreach upstream [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend cells [get_cells -of_objects $upstream]
        }
      }
    }
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      if {![dict exists $::recovered_cells [$inst getName]]} {
        continue
      }
      $inst swapMaster [$library findMaster [dict get $::recovered_cells [$inst getName]]]
      dict unset ::recovered_cells [$inst getName]
      incr changed
    }

    # A driver that the recovery left alone, if RVT or LVT, becomes SLVT,
    # which has the same pins and a stronger output
    foreach driver $drivers {
      if {[catch {sta::sta_to_db_inst [get_cells -of_objects $driver]} inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^(.*)_(R|L)$} $master -> stem]} {
        set faster [$library findMaster ${stem}_SL]
        if {$faster ne "NULL"} {
          $inst swapMaster $faster
          incr changed
        }
      }
    }
  }
  incr restored $changed
  if {$changed == 0} {
    break
  }
}
puts "eco: $restored drivers back to SLVT for slew, [llength [slew_violators]] pins still over"

# ----------------------------------------------------------------------------
# Hold by launch clock
# ----------------------------------------------------------------------------

# The route stage mends hold on global-route estimates. On the top, the
# extraction after detailed routing reads the worst fast-corner paths 12 to
# 14 ps below them (+3.3 against -8.6 ps in runs/14, +4.4 against -9.6 ps on
# a trial route of commit 31bc2ba), on links between registers of different
# gated trees. A hold buffer there would need the wires routed again, so the
# top's round delays the launch instead. For each endpoint under 5 ps at FF,
# the leaf clock buffer of its launching register, or the buffer above that
# leaf, takes a slower flavour of the same size. A swap stays only if the
# endpoint gains, the worst hold does not fall, setup keeps 15 ps (or what
# the round started from, if less), and no clock pin that the buffer drives
# gets a slower edge than the worst one the tree already has. The slice's
# routed hold passes sign-off as it stands.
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
if {[info exists ::env(SLICE_VIEWS)]} {

  # The route's SPEF names the five delay nets as their buffers, and those
  # root wires are lost on reading it, so the round times a fresh extraction
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/8_eco.spef
  read_spef $build/8_eco.spef
  puts "eco: extracted again, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

  set hold_margin 5.0
  set setup_floor [expr {min(15.0, [sta::worst_slack_cmd max] * 1e12)}]
  set slew_bound  0.0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew_bound [expr {max($slew_bound, [get_property $pin slew_max])}]
  }

  for {set round 1} {$round <= 4} {incr round} {
    set found {}
    foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
                   -group_path_count 200 -endpoint_path_count 1] {
      lappend found [list [get_full_name [get_property $end endpoint]] \
                          [get_full_name [get_property $end startpoint]]]
    }
    puts "eco: round $round, [llength $found] endpoints under $hold_margin ps of hold at FF"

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
          puts [format "eco: %s %s to %s, %s %.1f to %.1f ps" [$buffer getName] $master $slower \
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
  puts "eco: $launch_swaps launch clock buffers slowed, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Fillers are placed again: a filler next to a cell must share its implant,
# and swept cells leave gaps.
remove_fillers
filler_placement [list \
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
global_connect
check_placement -verbose

write_db $build/8_eco.odb

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# The report reads the extraction back from its SPEF, as the views do
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef
read_spef $build/8_eco.spef

report_stage 8_eco $build
set handle [open $build/reports/8_eco.summary a]
puts $handle [format "%-24s %d" swept_cells $swept]
puts $handle [format "%-24s %d" renamed_nets $renamed]
puts $handle [format "%-24s %d" flavour_swaps $recovered]
puts $handle [format "%-24s %d" slew_restored $restored]
if {[info exists ::env(SLICE_VIEWS)]} {
  puts $handle [format "%-24s %d" launch_swaps $launch_swaps]
}
puts $handle [format "%-24s %s" parasitics extracted]
close $handle
