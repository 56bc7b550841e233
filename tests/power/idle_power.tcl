# ============================================================================
# idle_power.tcl
# Standard-cell power of one level under simulated activity
# ============================================================================

# Usage: POWER_LEVEL=mme_slice POWER_DB=build/mme_slice/6_cts.odb [POWER_SPEF=...]
#        POWER_RUNS="idle/u_slice_0 build/power2/idle_u_slice_0.act ..."
#        POWER_OUT=build/power2/mme_slice.power openroad -exit tests/power/idle_power.tcl

foreach name {PROJECT_ROOT POWER_LEVEL POWER_DB POWER_RUNS POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set project $::env(PROJECT_ROOT)
set level   $::env(POWER_LEVEL)
set runs    $::env(POWER_RUNS)

if {![file exists $::env(POWER_DB)]} {
  puts "FAIL setup: no database $::env(POWER_DB)"
  exit 1
}
foreach {run file} $runs {
  if {![file exists $file]} {
    puts "FAIL setup: no activity $file for $run"
    exit 1
  }
}

set spef ""
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  set spef $::env(POWER_SPEF)
  if {![file exists $spef]} {
    puts "FAIL setup: no parasitics $spef"
    exit 1
  }
}

# The slice's clock pin load seen by the top must come from the same slice
# stage as the slice's own figures, or its tree is counted twice.
source $project/tests/power/load_typical.tcl
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_view $::env(SLICE_VIEWS)/mme_slice_typical.lib
  if {![file exists $slice_view]} {
    puts "FAIL setup: no slice view $slice_view"
    exit 1
  }
  read_liberty -corner typical $slice_view
}
read_db $::env(POWER_DB)
read_sdc $project/constraints/$level.sdc
set_parasitic_estimates

set supply_volts 0.7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Buffers and inverters reached from a clock port through other buffers,
# inverters and clock gates make up the tree. A database with none has not
# been through clock tree synthesis.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set tree_cells [dict create]
set frontier [get_nets $clock_ports]
set seen_nets [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    set net_name [get_full_name $net]
    if {[dict exists $seen_nets $net_name]} {
      continue
    }
    dict set seen_nets $net_name 1
    foreach load [sta::net_load_pins $net] {
      set cell [get_cells -of_objects $load]
      if {$cell eq ""} {
        continue
      }
      set master [get_lib_cells -of_objects $cell]
      if {$master eq "" || $master eq "NULL"} {
        continue
      }
      set is_gate [string match ICG* [get_property $master name]]
      if {!$is_gate && ![get_property $master is_buffer] && ![get_property $master is_inverter]} {
        continue
      }
      if {!$is_gate} {
        dict set tree_cells [get_full_name $cell] 1
      }
      foreach out [get_pins -of_objects $cell -filter "direction==output"] {
        set out_net [get_nets -of_objects $out]
        if {$out_net ne "" && $out_net ne "NULL"} {
          lappend next $out_net
        }
      }
    }
  }
  set frontier $next
}
set tree_size  [dict size $tree_cells]
set clock_tree [expr {$tree_size > 0}]

set root_pins {}
foreach net [get_nets $clock_ports] {
  lappend root_pins {*}[sta::net_load_pins $net]
}

if {$clock_tree} {
  set_propagated_clock [all_clocks]
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

if {$clock_tree} {
  puts "clock tree: built, $tree_size buffers and inverters on the clock network, clocks propagated, estimate not used"
} else {
  puts "clock tree: none in [file tail $::env(POWER_DB)], the clock network is estimated below"
}
puts "parasitics: $parasitics"

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# The placed netlist is flat, with module levels in its names, which read_saif
# cannot match. Names are compared as dotted paths without escapes instead.
proc normal_name {name} {
  return [string map {\\ "" / .} $name]
}

set net_pins [dict create]
foreach net [get_nets *] {
  set name [get_full_name $net]
  set drivers [sta::net_driver_pins $net]
  if {[llength $drivers] == 0} {
    continue
  }

  # Activity on a clock port is fixed by its clock, so a port's activity is
  # set on its loads: the slice's clock is stopped by the top while it idles.
  if {$name in $clock_ports} {
    set pins [sta::net_load_pins $net]
  } else {
    set pins $drivers
  }
  dict set net_pins [normal_name $name] $pins
}

# ----------------------------------------------------------------------------
# Clock network outside the cells
# ----------------------------------------------------------------------------

# Before clock tree synthesis the clock nets carry no wire estimate, and the
# port-driven root has no driving cell, so neither is in the cell report. Each
# clock net's wire is estimated as the rectilinear spanning tree of its pins.
# With a built tree the cells and wires are in the report and nothing is added.
proc pin_points {net} {
  set points {}
  foreach pin [sta::net_pins $net] {
    lappend points [sta::pin_location $pin]
  }
  return $points
}

proc spanning_length_um {points} {
  set count [llength $points]
  if {$count < 2} {
    return 0.0
  }
  set inside [lrepeat $count 0]
  set best   [lrepeat $count 1e30]
  lset best 0 0.0
  set length 0.0
  for {set step 0} {$step < $count} {incr step} {
    set pick -1
    set pick_distance 1e30
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $inside $index] && [lindex $best $index] < $pick_distance} {
        set pick $index
        set pick_distance [lindex $best $index]
      }
    }
    lset inside $pick 1
    set length [expr {$length + $pick_distance}]
    lassign [lindex $points $pick] pick_x pick_y
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $inside $index]} {
        lassign [lindex $points $index] x y
        set distance [expr {abs($x - $pick_x) + abs($y - $pick_y)}]
        if {$distance < [lindex $best $index]} {
          lset best $index $distance
        }
      }
    }
  }
  return $length
}

set wire_farads_per_um [expr {[est::wire_clk_capacitance [sta::cmd_scene]] * 1e-6}]
set clock_net_list {}
if {!$clock_tree} {
  set clock_net_list [get_nets $clock_ports]
  set gates [get_cells -hierarchical * -filter "ref_name=~ICG*"]
  if {[llength $gates] > 0} {
    set gated_clocks [get_nets -of_objects [get_pins -of_objects $gates -filter "direction==output"]]
    set clock_net_list [concat $clock_net_list $gated_clocks]
  }
}

set clock_nets {}
foreach net $clock_net_list {
  set name    [get_full_name $net]
  set drivers [sta::net_driver_pins $net]
  set root    [expr {$name in $clock_ports}]
  set wire    [expr {[spanning_length_um [pin_points $net]] * $wire_farads_per_um}]
  set pins    [expr {[sta::Net_pin_capacitance $net [sta::cmd_scene] max] * 1.0}]
  lappend clock_nets [list [normal_name $name] $root $wire $pins]
}
puts [format "clock nets %d, root nets %d" [llength $clock_nets] \
  [llength [lsearch -all -index 1 $clock_nets 1]]]

# ----------------------------------------------------------------------------
# Registers and their output nets
# ----------------------------------------------------------------------------

# A register counts as annotated when the net on its output, or on the
# inverter that restores its polarity, carries a simulated name.
set register_nets {}
foreach register [all_registers -cells] {
  set names {}
  foreach pin [get_pins -of_objects $register -filter "direction==output"] {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    lappend names [normal_name [get_full_name $net]]
    foreach load [sta::net_load_pins $net] {
      # A register may drive an output port, which has no cell
      if {[catch {get_cells -of_objects $load} load_cell] || $load_cell eq ""} {
        continue
      }
      if {[string match INV* [get_property [get_lib_cells -of_objects $load_cell] name]]} {
        foreach out [get_pins -of_objects $load_cell -filter "direction==output"] {
          set out_net [get_nets -of_objects $out]
          if {$out_net ne ""} {
            lappend names [normal_name [get_full_name $out_net]]
          }
        }
      }
    }
  }
  lappend register_nets $names
}

# ----------------------------------------------------------------------------
# Power of each run
# ----------------------------------------------------------------------------

set failures 0
set out [open $::env(POWER_OUT) w]

foreach {run file} $runs {
  sta::unset_power_activity
  set handle [open $file]
  set simulated 0
  set annotated 0
  set activity [dict create]
  while {[gets $handle line] >= 0} {
    if {[string index $line 0] eq "#"} {
      continue
    }
    lassign $line name density_per_ns duty
    incr simulated
    dict set activity $name $density_per_ns
    if {![dict exists $net_pins $name]} {
      continue
    }
    foreach pin [dict get $net_pins $name] {
      sta::set_power_pin_activity $pin [expr {$density_per_ns * 1e9}] $duty
    }
    incr annotated
  }
  close $handle

  # Nets left to the timer's propagation would overstate the arithmetic
  set unsimulated {}
  dict for {name pins} $net_pins {
    if {![dict exists $activity $name]} {
      lappend unsimulated $name
    }
  }
  if {[llength $unsimulated] > 0} {
    puts "FAIL $run: [llength $unsimulated] of [dict size $net_pins] driven nets without activity in $file,\
      first [lrange $unsimulated 0 4]"
    incr failures
  }

  # Every input port needs its own activity: the timer's default for the rest
  # is a tenth of the fastest clock, which a stopped clock would change.
  set inputs_unmatched 0
  foreach port [all_inputs] {
    if {![dict exists $activity [normal_name [get_full_name $port]]]} {
      incr inputs_unmatched
    }
  }
  if {$inputs_unmatched > 0} {
    puts "FAIL $run: $inputs_unmatched input port(s) without activity in $file"
    incr failures
  }

  # The timer never carries an annotation from a clock port into the tree, so
  # every pin ahead of the first clock gate switches at the clock's own rate.
  # A clock that the simulation shows stopped is therefore given a period a
  # million times longer for the run, which also holds the outputs of the
  # flops behind it. Case analysis on the port crashes the power report, and
  # a removed clock leaves the default input activity unbounded. A clock that
  # runs only part of the time cannot be modelled and fails.
  set stopped {}
  foreach clock [all_clocks] {
    set period      [get_property $clock period]
    set full_per_ns [expr {2.0e-9 / [sta::time_ui_sta $period]}]
    set sources     [get_property $clock sources]
    foreach source $sources {
      set name [normal_name [get_full_name $source]]
      if {![dict exists $activity $name]} {
        puts "FAIL $run: clock port $name has no activity in $file"
        incr failures
        continue
      }
      set share [expr {[dict get $activity $name] / $full_per_ns}]
      if {$share < 0.01} {
        set clock_name [get_name $clock]
        set ports      [get_full_name $sources]
        lappend stopped [list $clock_name $period $ports]
        delete_clock $clock
        create_clock -name $clock_name -period [expr {$period * 1e6}] [get_ports $ports]
        if {$clock_tree} {
          set_propagated_clock [get_clocks $clock_name]
        }
        puts "$run: clock port $name stopped, its clock slowed a millionfold for the run"
        break
      } elseif {abs($share - 1.0) <= 0.02} {
        puts [format "%s: clock port %s running, %.3f of the clock's rate" $run $name $share]
      } else {
        puts [format "FAIL %s: clock port %s runs at %.3f of the clock's rate, neither running nor stopped" \
          $run $name $share]
        incr failures
      }
    }
  }

  set registers_annotated 0
  foreach names $register_nets {
    foreach name $names {
      if {[dict exists $activity $name]} {
        incr registers_annotated
        break
      }
    }
  }

  # Clock wires, root pins and an allowance for the tree's buffers, which are
  # taken to draw as much again as the root net they drive
  set clock_extra 0.0
  set clock_unmatched 0
  foreach entry $clock_nets {
    lassign $entry name root wire pins
    if {![dict exists $activity $name]} {
      incr clock_unmatched
      continue
    }
    set density [expr {[dict get $activity $name] * 1e9}]
    set watts_per_farad [expr {0.5 * $supply_volts * $supply_volts * $density}]
    if {$root} {
      set clock_extra [expr {$clock_extra + 2.0 * ($wire + $pins) * $watts_per_farad}]
    } else {
      set clock_extra [expr {$clock_extra + $wire * $watts_per_farad}]
    }
  }

  # Toggle rate at the clock root, to show that the activity reaches the tree
  set root_density 0.0
  foreach pin $root_pins {
    set density [expr {[lindex [get_property $pin activity] 0] * 1e-9}]
    if {$density > $root_density} {
      set root_density $density
    }
  }

  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  sta::redirect_string_begin
  report_power -digits 6
  set report [sta::redirect_string_end]
  puts "== $run"
  puts $report

  puts $out [format "%s nets_simulated %d" $run $simulated]
  puts $out [format "%s nets_annotated %d" $run $annotated]
  puts $out [format "%s nets_unsimulated %d" $run [llength $unsimulated]]
  puts $out [format "%s registers %d" $run [llength $register_nets]]
  puts $out [format "%s registers_annotated %d" $run $registers_annotated]
  puts $out [format "%s clock_nets_unmatched %d" $run $clock_unmatched]
  foreach line [split $annotation "\n"] {
    if {[regexp {^(\S+)\s+(\d+)$} [string trim $line] -> origin count]} {
      puts $out [format "%s pins_%s %d" $run $origin $count]
    }
  }
  if {$annotated == 0} {
    puts "FAIL $run: no net of $file matches the netlist"
    incr failures
  }

  foreach group {Sequential Combinational Clock Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
      puts "FAIL $run: report_power has no $group line"
      incr failures
      continue
    }
    puts $out [format "%s %s %.6e" $run [string tolower $group] $total]
  }
  puts $out [format "%s clock_estimate %.6e" $run $clock_extra]
  puts $out [format "%s clock_tree %d" $run $clock_tree]
  puts $out [format "%s clock_tree_cells %d" $run $tree_size]
  puts $out [format "%s clock_root_per_ns %.6f" $run $root_density]
  puts $out [format "%s parasitics_extracted %d" $run [expr {$spef ne ""}]]
  puts $out [format "%s clock_ports_stopped %d" $run [llength $stopped]]
  puts [format "%s: %d of %d simulated nets annotated, %d of %d registers, clock estimate %.3e W, clock root %.3f toggles/ns" \
    $run $annotated $simulated $registers_annotated [llength $register_nets] $clock_extra $root_density]

  foreach entry $stopped {
    lassign $entry name period sources
    delete_clock [get_clocks $name]
    create_clock -name $name -period $period [get_ports $sources]
    if {$clock_tree} {
      set_propagated_clock [get_clocks $name]
    }
  }
}
close $out

if {$failures > 0} {
  puts "FAIL idle_power $level: $failures failure(s)"
  exit 1
}
puts "idle_power $level: [expr {[llength $runs] / 2}] run(s) reported"
