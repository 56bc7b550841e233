# ============================================================================
# top_eco.tcl
# The top's metal-neutral ECO round on the routed database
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

# The clock tree stage named each delay buffer ahead of the top's tree and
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
  }
  puts "eco: $swapped SLVT cells became LVT"
  return $swapped
}

set recovered 0
if {[info exists ::env(STAGE_RECOVER_POWER)]} {
  set recovered [flavour_recovery 15.0 250]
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
puts $handle [format "%-24s %s" parasitics extracted]
close $handle
