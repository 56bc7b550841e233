# ============================================================================
# slice_chains.tcl
# Slice scan chains stitched by location
# ============================================================================

# Sourced by place.tcl after global placement. The slice's scan flops form two
# chains, scan_in[k] to scan_out[k], ordered in a serpentine over the rows so
# that every hop is short. Chain 0 takes the west half of the slice and chain 1
# the east half, each starting and ending at the spine edge. Each chain ends
# in a transparent-low lockup latch (DLLx1) on the slice clock, placed at its
# last flop, so that the top's first flop of the next segment, clocked later,
# still captures the old value (Lockup Latch Hold Issue; Where Latches Are
# Used in ASIC Design).

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set middle [expr {[[$block getDieArea] dx] / 2}]
set row_pitch [expr {round(0.270 * $dbu)}]

proc chain_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "scan chains: net $name not found"
  }
  return $net
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

set stale_nets {}
set halves {{} {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row  [expr {$y / $row_pitch}]
  set half [expr {$x + [[$inst getMaster] getWidth] / 2 < $middle ? 0 : 1}]
  # Serpentine: even rows west to east, odd rows east to west
  set key  [expr {$row % 2 ? -$x : $x}]
  lset halves $half [linsert [lindex $halves $half] end [list $row $key $inst]]
}

set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

for {set chain 0} {$chain < 2} {incr chain} {
  set members [lsort -integer -index 1 [lindex $halves $chain]]
  set members [lsort -integer -index 0 $members]
  if {[llength $members] == 0} {
    error "scan chains: chain $chain has no flops"
  }

  # Half the rows run up and the other half back down, so that both ends
  # lie at the spine edge
  set rows [lsort -integer -unique [lmap member $members {lindex $member 0}]]
  set turn [lindex $rows [expr {[llength $rows] / 2}]]
  set up   {}
  set down {}
  foreach member $members {
    if {[lindex $member 0] < $turn} {
      lappend up $member
    } else {
      lappend down $member
    }
  }
  set ordered [concat $up [lreverse $down]]

  # Stitch
  set previous [chain_net $block "scan_in\[$chain\]"]
  foreach member $ordered {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_chain${chain}_[$inst getName]_QN"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
  }

  # Lockup latch at the last flop
  set last  [lindex $ordered end 2]
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  lassign [$last getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect $clock_net

  # The RTL ties the scan outputs low, possibly both on one net: the port
  # gets a net of its own, driven by the latch alone
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [odb::dbNet_create $block "scan_out_chain_$chain"]
  set old_net  [$out_port getNet]
  if {$old_net ne "NULL"} {
    lappend stale_nets $old_net
  }
  $out_port disconnect
  $out_port connect $out_net
  [$latch findITerm Q] connect $out_net

  puts "scan chains: chain $chain has [llength $ordered] flops, ends at [$last getName]"
}

# The RTL's tie and buffer cones on the old scan output nets now reach
# nothing: written out, those nets' names would join the tie to the port
set stale_cells 0
foreach net [lsort -unique $stale_nets] {
  incr stale_cells [remove_cone $net]
}
puts "scan chains: $stale_cells cells on stale scan output nets removed"

# Ties left without a load
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loaded 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      set loaded 1
    }
  }
  if {!$loaded} {
    odb::dbInst_destroy $inst
  }
}
