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
puts $handle [format "%-24s %s" parasitics extracted]
close $handle
