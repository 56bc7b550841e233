# ============================================================================
# eco_function.tcl
# Functional ECO on the released top's routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set start   $::env(ECO_START)
set build   $::env(STAGE_BUILD)
set design  $::env(STAGE_DESIGN)
set patched $::env(ECO_NETLIST_DB)
set compare $::env(ECO_COMPARE_REPORT)

read_db $start.odb
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc
read_spef $start.spef

set block   [ord::get_db_block]
set library [ord::get_db]
file mkdir $build/reports
set log [open $build/reports/9_function.log w]

proc note {text} {
  puts "eco function: $text"
  puts $::log $text
}

note "before, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

# The patched synthesis, linked on its own, is read into a second database.
# Its instances carry the same names as the released layout's wherever
# synthesis kept them; every lookup below goes by those names.
set synthesis_db [odb::dbDatabase_create]
odb::read_db $synthesis_db $patched
set synthesis [[$synthesis_db getChip] getBlock]

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [$master isBlock]}]
}

set synthesis_insts [dict create]
foreach inst [$synthesis getInsts] {
  dict set synthesis_insts [plain [$inst getName]] $inst
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------

# The comparison proves every named wire of the two netlists equal or leaves
# it unproven. An unproven input pin of a register that both netlists hold
# is a changed next state. The registers' own outputs stay unproven by
# construction, since a proof without induction cannot equate two states;
# the inputs that feed them are what the comparison decides.
# The report gives, for each module whose synthesis differs, its instance
# path and the wires that its proof left unproven, named inside the module
set handle [open $compare]
set lines [split [read $handle] \n]
close $handle

set endpoints {}
set unproven [dict create]
set path ""
set proofs 0
foreach line $lines {
  if {[regexp {^module (\S+) (\S+) (\S+)$} $line -> module kind path]} {
    if {$path eq "-"} {
      set path ""
    }
    continue
  }
  if {[regexp {Found (\d+) \$equiv cells} $line]} {
    incr proofs
    continue
  }
  if {![string match "*Unproven*" $line]} {
    continue
  }
  if {![regexp {^\s*Unproven \$equiv \S+:\s+(.*)$} $line -> names]} {
    error "eco function: unparsed status line: $line"
  }
  # Wires that the solver's own passes made, inside the flop models
  if {[regexp {^\$\S+ \$\S+$} $names]} {
    continue
  }
  if {![regexp {\\(\S+)_gate( \[\d+\])?$} $names -> local bit]} {
    error "eco function: unparsed status line: $line"
  }
  set name [expr {$path eq "" ? $local : "$path/$local"}][string trim $bit]
  dict set unproven $name 1

  # A register's input pin, named by the register and the pin
  if {![regexp {^(.*)/([A-Z]+)$} $name -> owner pin]} {
    continue
  }
  if {![dict exists $synthesis_insts $owner]} {
    continue
  }
  set inst [dict get $synthesis_insts $owner]
  set iterm [$inst findITerm $pin]
  if {![is_register $inst] || $iterm eq "NULL" || ![$iterm isInputSignal]} {
    continue
  }
  if {[$block findInst [$inst getName]] eq "NULL"} {
    continue
  }
  lappend endpoints [list $inst $pin]
}
if {$proofs == 0} {
  error "eco function: $compare holds no proof"
}

# Registers of the patched synthesis that the layout lacks are new, and
# registers that the patched synthesis lacks would have to go
set new_registers {}
foreach inst [$synthesis getInsts] {
  if {[is_register $inst] && [$block findInst [$inst getName]] eq "NULL"} {
    lappend new_registers $inst
  }
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDFH|DFFHQN|ICG|DLL|DFFASRHQN)} $master]
      && ![string match scan_lockup_* [$inst getName]]
      && [$synthesis findInst [$inst getName]] eq "NULL"} {
    error "eco function: register [$inst getName] is not in the patched synthesis"
  }
}

note "$proofs modules compared, [dict size $unproven] wires unproven"
foreach endpoint $endpoints {
  lassign $endpoint inst pin
  note "changed next state: [$inst getName]/$pin"
}
foreach inst $new_registers {
  note "new register: [$inst getName] ([[$inst getMaster] getName])"
}
if {[llength $endpoints] == 0 && [llength $new_registers] == 0} {
  error "eco function: the netlists do not differ in any register"
}

# ----------------------------------------------------------------------------
# Incremental routing session
# ----------------------------------------------------------------------------

# The route stage's layers and adjustment. The global router records every
# net that the edits below touch, and routes only those again.
set tech      [$library getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment M2-$top_layer 0.15
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

# Plain flops become the scan flops that the scan stage would have made
set created {}
foreach inst $new_registers {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> strength flavour]} {
    set master SDFHx${strength}_ASAP7_75t_${flavour}
  }
  set layout_master [$library findMaster $master]
  if {$layout_master eq "NULL"} {
    error "eco function: no master $master"
  }
  lappend created [odb::dbInst_create $block $layout_master [$inst getName]]
}

# ----------------------------------------------------------------------------
# New logic
# ----------------------------------------------------------------------------

# A net of the patched synthesis becomes a net of the layout. A port or a
# register output is taken from the layout as it stands; any other net is
# rebuilt from its driver, a copy of the patched synthesis's gate, whose
# inputs are taken in turn. A named wire is rebuilt too: the comparison
# gives no verdict on a wire that a register pin's name absorbed, such as
# read_value[0], so a name alone proves nothing.
set layout_nets [dict create]
set added_gates 0

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc layout_net {net} {
  set name [$net getName]
  if {[dict exists $::layout_nets $name]} {
    return [dict get $::layout_nets $name]
  }

  set result "NULL"
  foreach bterm [$net getBTerms] {
    set port [$::block findBTerm [$bterm getName]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "eco function: port [$bterm getName] is not in the layout"
    }
    set result [$port getNet]
  }

  set driver [driver_of $net]
  if {$result eq "NULL" && $driver eq "NULL"} {
    error "eco function: net $name has no driver"
  }
  if {$result eq "NULL" && [is_register [$driver getInst]]} {
    set inst [$::block findInst [[$driver getInst] getName]]
    if {$inst eq "NULL"} {
      error "eco function: register [[$driver getInst] getName] is not in the layout"
    }
    set result [output_net $inst [[$driver getMTerm] getName]]
  }
  if {$result eq "NULL"} {
    set source [$driver getInst]
    set master [$::library findMaster [[$source getMaster] getName]]
    incr ::added_gates
    set gate [odb::dbInst_create $::block $master "eco_function_$::added_gates"]
    lappend ::created $gate
    set result [odb::dbNet_create $::block "eco_function_net_$::added_gates"]
    [$gate findITerm [[$driver getMTerm] getName]] connect $result
    dict set ::layout_nets $name $result
    foreach iterm [$source getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input isSpecial]} {
        continue
      }
      [$gate findITerm [[$iterm getMTerm] getName]] connect [layout_net $input]
    }
  }
  dict set ::layout_nets $name $result
  return $result
}

# Changed next states take their new cones, and the cones they leave behind
# lose their last load
set rerouted {}
set released {}
foreach endpoint $endpoints {
  lassign $endpoint inst pin
  set target [[$block findInst [$inst getName]] findITerm $pin]
  set old [$target getNet]
  set new [layout_net [[$inst findITerm $pin] getNet]]
  $target disconnect
  $target connect $new
  lappend released $old
  lappend rerouted $new
}

# The new registers' data and reset inputs; clock and scan pins follow their
# placement
foreach inst $new_registers {
  set target [$block findInst [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal] || $pin eq "CLK"} {
      continue
    }
    set new [layout_net $net]
    [$target findITerm $pin] connect $new
    lappend rerouted $new
  }
}
note "$added_gates gates copied from the patched synthesis"

# ----------------------------------------------------------------------------
# Cells left without a load
# ----------------------------------------------------------------------------

# A net without loads goes with its driver, and so on up its cone, as far
# as each input net loses its last load. Registers are never swept here.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set removed {}
proc sweep {net} {
  if {[$net isSpecial] || [loads $net] > 0} {
    return
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set upstream [$iterm getNet]
    if {[$iterm isInputSignal] && $upstream ne "NULL" && ![$upstream isSpecial]} {
      lappend inputs $upstream
    }
  }
  lappend ::removed "[$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach upstream [lsort -unique $inputs] {
    sweep $upstream
  }
}

foreach net $released {
  sweep $net
}
foreach name $removed {
  note "removed: $name"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean of the cells and ports it connects to,
# found over a few rounds for cells that connect to each other; then only
# the new cells are legalized, into free sites near those points.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set position [dict create]
for {set round 0} {$round < 20} {incr round} {
  foreach inst $created {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $position $neighbour]} {
          lassign [dict get $position $neighbour] px py
        } elseif {[$neighbour isPlaced]} {
          lassign [centre $neighbour] px py
        } else {
          continue
        }
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set position $inst [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
}

set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
foreach inst $created {
  if {![dict exists $position $inst]} {
    error "eco function: [$inst getName] connects to nothing placed"
  }
  lassign [dict get $position $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set moved 0
foreach inst $created {
  lassign [dict get $position $inst] x y
  lassign [centre $inst] cx cy
  set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
note "[llength $created] cells placed, farthest [format %.2f [expr {$moved / 1000.0}]] um from its target"

# ----------------------------------------------------------------------------
# Clock and scan for new registers
# ----------------------------------------------------------------------------

# A new flop takes the clock net of the nearest register that the patched
# synthesis clocks from the same net, and its scan enable from the nearest
# scan flop. It joins the chain of the nearest scan flop on that clock,
# ahead of it: that flop's scan input feeds the new flop, whose output
# feeds the flop's scan input in turn.
proc nearest {inst candidates} {
  lassign [centre $inst] x y
  set best "NULL"
  set distance 1e18
  foreach candidate $candidates {
    lassign [centre $candidate] cx cy
    set d [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$d < $distance} {
      set distance $d
      set best $candidate
    }
  }
  return $best
}

foreach inst $new_registers {
  set target [$block findInst [$inst getName]]
  set clock [[$inst findITerm CLK] getNet]
  set peers {}
  foreach iterm [$clock getITerms] {
    set peer [$block findInst [[$iterm getInst] getName]]
    if {$peer ne "NULL" && $peer ne $target && [[$peer getMaster] isSequential]
        && [string match SDFH* [[$peer getMaster] getName]]} {
      lappend peers $peer
    }
  }
  if {[llength $peers] == 0} {
    error "eco function: no scan flop shares the clock of [$inst getName]"
  }
  set peer [nearest $target $peers]
  [$target findITerm CLK] connect [[$peer findITerm CLK] getNet]
  note "[$target getName] clocked from [[[$peer findITerm CLK] getNet] getName], as [$peer getName]"

  if {[$target findITerm SE] ne "NULL"} {
    [$target findITerm SE] connect [[$peer findITerm SE] getNet]
    set scan_in [[$peer findITerm SI] getNet]
    [$peer findITerm SI] disconnect
    [$target findITerm SI] connect $scan_in
    [$peer findITerm SI] connect [output_net $target QN]
    lappend rerouted $scan_in [[$peer findITerm SE] getNet] [output_net $target QN]
    note "[$target getName] joins the scan chain ahead of [$peer getName]"
  } else {
    note "[$target getName] is not a scan flop and joins no chain"
  }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Every net with a new or moved pin is routed again globally. The detailed
# router of this OpenROAD, started on a routed database, finds the access
# points of every pin again and routes every net from its guide: a trial
# that kept the other wires stopped after 15 minutes with DRT-1231 on the
# scan enable pin of an untouched flop at the west edge, whose new access
# point an old wire covered. So every signal wire goes, and the guides,
# which the global router keeps for the untouched nets, lead the detailed
# route as they led the route stage's.
foreach inst $created {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend rerouted $net
    }
  }
}
set rerouted [lsort -unique $rerouted]
note "[llength $rerouted] nets with a new or changed pin"

global_route -end_incremental -congestion_report_file $build/reports/9_function_congestion.rpt

set cleared 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {![$net isSpecial] && $wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
note "$cleared nets cleared for the detailed route"

detailed_route \
  -output_drc           $build/reports/9_function_drc.rpt \
  -output_maze          $build/reports/9_function_maze.log \
  -drc_report_iter_step 10 \
  -verbose              1

filler_placement [list \
  FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R \
  FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L \
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
global_connect
check_placement -verbose

# The database is written before extraction, which drops the router's patches
write_db $build/9_function.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_function.spef
read_spef $build/9_function.spef
note "after, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

report_stage 9_function $build
set handle [open $build/reports/9_function.summary a]
puts $handle [format "%-24s %d" changed_registers [llength $endpoints]]
puts $handle [format "%-24s %d" new_registers [llength $new_registers]]
puts $handle [format "%-24s %d" copied_gates $added_gates]
puts $handle [format "%-24s %d" removed_cells [llength $removed]]
puts $handle [format "%-24s %d" changed_nets [llength $rerouted]]
puts $handle [format "%-24s %d" routed_nets $cleared]
close $handle
close $log
