# ============================================================================
# eco.tcl
# Timing ECO round on the routed database
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set build  $::env(STAGE_BUILD)
set design $::env(STAGE_DESIGN)

read_db $build/7_route.odb
set_parasitic_estimates
set ::clock_tree_built 1

set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set top_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set_global_routing_layer_adjustment M2-$top_layer 0.25
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
read_sdc $project/constraints/$design.sdc

puts "eco: before, setup [picoseconds [sta::worst_slack_cmd max]] ps, hold [picoseconds [sta::worst_slack_cmd min]] ps"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

remove_fillers

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Logic without loads
# Stitching the slice's chains gave its scan outputs nets of their own, and
# left the RTL's tie and buffer on nets that still carry the ports' names
# and reach nothing; written out, those names join the tie to the port.
# Cells whose outputs drive no pin and no port go, with their nets, until
# none is left. The tree builder's dummy loads on clock nets stay.
set swept 0
set swept_nets {}
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [$inst isDoNotTouch]} {
      continue
    }
    set outputs 0
    set loaded  0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set loaded 1
      }
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set loaded 1
      }
    }
    if {$outputs > 0 && !$loaded} {
      lappend unloaded $inst
    }
  }
  if {[llength $unloaded] == 0} {
    break
  }
  foreach inst $unloaded {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
    puts "eco: [$inst getName] ([[$inst getMaster] getName]) drives nothing, removed"
    odb::dbInst_destroy $inst
    incr swept
    foreach net [lsort -unique $nets] {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        set swept_nets [lsearch -all -inline -not -exact $swept_nets $net]
      } else {
        lappend swept_nets $net
      }
    }
  }
}
puts "eco: $swept cells without loads removed"

repair_design -slew_margin 10 -cap_margin 10

# The top's synthesis leaves over a third of its cells SLVT, above the 32%
# limit. Cells off the critical paths go back to slower flavours, which share
# the SLVT cells' pins, or to smaller sizes, while every path keeps 15 ps.
if {[info exists ::env(STAGE_RECOVER_POWER)]} {
  repair_timing -recover_power 100 -setup_margin 15
}

repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin 10.0 -max_buffer_percent 10

# Unchanged cells are left free: locking them stopped legalization with
# DPL-0017 inside the PE fences. Every cell that moves is caught below.
join_fences
detailed_placement

# The nets of every new, resized or moved cell lose their wires, so that the
# incremental route and the detailed router build them again. A cell that
# changed only its flavour keeps its pins, and its wires stay.
# The nets that fed swept cells are routed again too, without their stubs
set touched [dict create]
foreach net [lsort -unique $swept_nets] {
  dict set touched [$net getName] $net
}
set changed $swept
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    set flavourless [regsub {_(R|L|SL)$} $master ""]
    if {$flavourless eq [regsub {_(R|L|SL)$} [[$inst getMaster] getName] ""] \
        && $location eq [$inst getLocation]} {
      continue
    }
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $build/reports/8_eco_congestion.rpt

# ----------------------------------------------------------------------------
# Route and fill
# ----------------------------------------------------------------------------

if {$changed > 0} {
  detailed_route \
    -output_drc           $build/reports/8_eco_drc.rpt \
    -verbose              1
}

set antennas [check_antennas -report_file $build/reports/8_eco_antennas.rpt]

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

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/8_eco.spef

set violations 0
set drc_report $build/reports/8_eco_drc.rpt
if {[file exists $drc_report]} {
  set handle [open $drc_report]
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $handle
}

report_stage 8_eco $build
set handle [open $build/reports/8_eco.summary a]
puts $handle [format "%-24s %d" eco_cells $changed]
puts $handle [format "%-24s %d" eco_nets [dict size $touched]]
puts $handle [format "%-24s %d" drc_violations $violations]
puts $handle [format "%-24s %d" antenna_violations $antennas]
puts $handle [format "%-24s %s" parasitics extracted]
close $handle
