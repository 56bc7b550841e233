# ============================================================================
# report_hold_buffers.tcl
# Hold buffers of a routed database by cause
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

set design $::env(STAGE_DESIGN)

# Hold is a fast-corner question, and a second corner would take the SPEF
# into its delays as well
if {$corners ne "fast"} {
  error "hold buffers: STAGE_CORNERS must be fast alone, not '$corners'"
}

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc
read_spef $::env(REPORT_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Buffer names
# ----------------------------------------------------------------------------

# repair_timing names each hold buffer holdN after its own counter. Every
# prefix of the buffer-like cells is listed, so that a hold buffer under
# another name would show.
set prefixes [dict create]
set hold_buffers {}
set hold_masters [dict create]
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell   [$master getName]
  if {![regexp {^(BUF|INV|HB|DLY)} $cell]} {
    continue
  }
  set name [$inst getName]
  regsub {[0-9].*$} [lindex [split $name /] end] {} prefix
  dict incr prefixes [format "%-24s %s" $prefix [regsub {_ASAP7_75t_.*$} $cell {}]]
  if {[regexp {^hold[0-9]+$} [lindex [split $name /] end]]} {
    lappend hold_buffers $inst
    dict incr hold_masters $cell
    set hold_area [expr {$hold_area + [master_area $master]}]
  }
}

foreach hold_like [$block getInsts] {
  set name [$hold_like getName]
  set leaf [lindex [split $name /] end]
  if {[string match -nocase *hold* $leaf] && ![regexp {^hold[0-9]+$} $leaf]
      && ![[$hold_like getMaster] isSequential]} {
    puts "hold buffers: [$hold_like getName] carries hold in its name but is not counted"
  }
}

puts "buffer-like cells by name prefix and master"
foreach entry [lsort [dict keys $prefixes]] {
  puts [format "  %-34s %6d" $entry [dict get $prefixes $entry]]
}
puts "hold buffers by master (rule: name holdN)"
dict for {cell count} $hold_masters {
  puts [format "  %-34s %6d" $cell $count]
}
if {[llength $hold_buffers] == 0} {
  error "hold buffers: no instance named holdN in $::env(REPORT_DB)"
}
puts [format "hold buffers %d, %.1f um2, %.2f%% of the core area" \
  [llength $hold_buffers] $hold_area [expr {100.0 * $hold_area / [core_area]}]]

# ----------------------------------------------------------------------------
# Forward walk
# ----------------------------------------------------------------------------

# Loads of a net, passing through buffers, as {kind instance pin} triples
proc net_endpoints {net depth} {
  set found {}
  if {$depth > 32} {
    return [list [list deep {} {}]]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT}} {
      lappend found [list port {} [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set pin    [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      lappend found [list macro $inst $pin]
    } elseif {[regexp {^BUF|^HB} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[net_endpoints [$output getNet] [expr {$depth + 1}]]
        }
      }
    } elseif {[$master isSequential] || [regexp {^ICG} [$master getName]]} {
      lappend found [list register $inst $pin]
    } else {
      lappend found [list logic $inst $pin]
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_instance {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "" || $iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getInst]
}

proc unit_of {name} {
  if {[string first / $name] < 0} {
    return (top)
  }
  return [lindex [split $name /] 0]
}

# ----------------------------------------------------------------------------
# Census
# ----------------------------------------------------------------------------

# Each hold buffer's class comes from the pins the walk reaches, and its
# figures from the timer's worst min path through it. The launch is the
# early arrival at the start pin (the clock pin, or the port with its input
# delay) and the capture is the late clock at the end, both before CRPR.
set rows {}
set through_logic 0
set end_pins [dict create]
foreach inst $hold_buffers {
  set name [$inst getName]
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set reached [net_endpoints [$output getNet] 0]

  set path_end [lindex [find_timing_paths -through [get_pins $name/[[$output getMTerm] getName]] -path_delay min] 0]
  if {$path_end eq ""} {
    lappend rows [list $name unconstrained - - - - - - - - -]
    continue
  }
  set start_pin [get_property $path_end startpoint]
  set end_pin   [get_property $path_end endpoint]
  set start     [get_full_name $start_pin]
  set end       [get_full_name $end_pin]
  set slack     [expr {[$path_end slack] * 1e12}]
  set capture   [expr {[$path_end target_clk_delay] * 1e12}]
  set arrival   [expr {[$path_end data_arrival_time] * 1e12}]

  set hold_delay 0.0
  set hold_count 0
  set previous {}
  foreach point [get_property $path_end points] {
    set pin  [get_full_name [get_property $point pin]]
    set time [get_property $point arrival]
    if {$previous ne {} && [regexp {^((?:.*/)?hold[0-9]+)/[^/]+$} $pin -> cell]
        && [regsub {/[^/]+$} [lindex $previous 0] {}] eq $cell} {
      set hold_delay [expr {$hold_delay + $time - [lindex $previous 1]}]
      incr hold_count
    }
    set previous [list $pin $time]
  }

  # A pin property query runs the search again and frees the path above.
  # A register's launch is taken at its clock pin, so that the data path
  # holds its clock-to-output delay.
  set clock_pin {}
  if {[regexp {^(.*)/[^/]+$} $start -> start_name]} {
    set clock_pin [sta::find_pin $start_name/CLK]
  }
  if {$clock_pin eq "" || $clock_pin eq "NULL"} {
    set clock_pin $start_pin
  }
  set launch [get_property $clock_pin arrival_min_rise]

  # Class from the timer's start and end, the ports and macros first
  set start_inst [pin_instance $start_pin]
  set end_inst   [pin_instance $end_pin]
  set end_name   [lindex [split $end /] end]
  set kinds [lsort -unique [lmap item $reached {lindex $item 0}]]
  if {$start_inst eq "NULL" || $end_inst eq "NULL"} {
    set class port
  } elseif {[[$start_inst getMaster] isBlock] || [[$end_inst getMaster] isBlock]} {
    set class macro
  } elseif {$end_name eq "SI" || [string match -nocase *lockup* [$end_inst getName]]} {
    set class scan
  } elseif {$end_name eq "D"} {
    set class functional
  } else {
    set class other_data
  }
  if {"logic" in $kinds} {
    incr through_logic
  }

  set length -
  if {$start_inst ne "NULL" && $end_inst ne "NULL"} {
    lassign [centre $start_inst] x1 y1
    lassign [centre $end_inst] x2 y2
    set length [format "%.1f" [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / $dbu}]]
  }
  if {$class eq "port"} {
    set unit port
  } elseif {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
    set unit [$end_inst getName]
  } else {
    set unit [unit_of $end]
  }
  foreach item $reached {
    dict incr end_pins "$class [lindex $item 0]/[lindex $item 2]"
  }

  set skew [expr {[string is double -strict $launch] ? $capture - $launch : "-"}]
  set data [expr {[string is double -strict $launch] ? $arrival - $launch : "-"}]
  set bare [expr {[string is double -strict $launch] ? $data - $hold_delay : "-"}]
  lappend rows [list $name $class $unit $start $end $slack $skew $data $bare $hold_count $length]
}

if {[info exists ::env(REPORT_ROWS)]} {
  set handle [open $::env(REPORT_ROWS) w]
  puts $handle "buffer class unit start end slack_ps skew_ps data_ps data_without_hold_ps hold_on_path link_um"
  foreach row $rows {
    puts $handle [join [lmap value $row {expr {[string is double -strict $value] ? [format %.1f $value] : $value}}] " "]
  }
  close $handle
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

proc median {values} {
  set values [lsort -real [lsearch -all -inline -not $values -]]
  set count [llength $values]
  if {$count == 0} {
    return -
  }
  if {$count % 2} {
    return [format %.1f [lindex $values [expr {$count / 2}]]]
  }
  return [format %.1f [expr {([lindex $values [expr {$count / 2 - 1}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]]
}

puts "hold buffers whose loads reach a logic gate before a register: $through_logic"
puts "reached pins by class"
foreach entry [lsort [dict keys $end_pins]] {
  puts [format "  %-34s %6d" $entry [dict get $end_pins $entry]]
}

set groups [dict create]
set classes [dict create]
foreach row $rows {
  lassign $row name class unit start end slack skew data bare hold_count length
  dict lappend groups [list $class $unit] $row
  dict lappend classes $class $row
}

proc group_line {label members} {
  set column {{index members} {lmap row $members {lindex $row $index}}}
  set ends [llength [lsort -unique [lmap row $members {lindex $row 4}]]]
  return [format "%-44s %6d %6d %8s %8s %8s %8s %8s" $label [llength $members] $ends \
    [median [apply $column 6 $members]] [median [apply $column 7 $members]] [median [apply $column 8 $members]] \
    [median [apply $column 5 $members]] [median [apply $column 10 $members]]]
}

set heading [format "%-44s %6s %6s %8s %8s %8s %8s %8s" class/unit buffers ends skew data bare slack link_um]
puts "hold buffers by class, medians in ps at FF (bare: data path less the hold cells)"
puts $heading
foreach class [lsort [dict keys $classes]] {
  puts [group_line $class [dict get $classes $class]]
}
puts [group_line all $rows]

puts "hold buffers by class and unit"
puts $heading
foreach key [lsort [dict keys $groups]] {
  puts [group_line [join $key " "] [dict get $groups $key]]
}

puts "ten largest groups"
puts $heading
set ranked [lsort -integer -decreasing -index 1 [lmap key [dict keys $groups] {list $key [llength [dict get $groups $key]]}]]
foreach entry [lrange $ranked 0 9] {
  set key [lindex $entry 0]
  puts [group_line [join $key " "] [dict get $groups $key]]
}

# Slack the path would have without its hold cells, from which the share
# needed only for the 10 ps repair margin follows
puts "hold buffers by path slack less the hold cells, ps at FF"
set bands {{"below -30" -1e9 -30} {"-30 to -10" -30 -10} {"-10 to 0" -10 0} {"0 and above" 0 1e9}}
foreach band $bands {
  lassign $band label low high
  set count 0
  foreach row $rows {
    lassign $row name class unit start end slack skew data bare hold_count length
    if {[string is double -strict $slack] && [string is double -strict $bare]} {
      set without [expr {$slack - ($data - $bare)}]
      if {$without >= $low && $without < $high} {
        incr count
      }
    }
  }
  puts [format "  %-14s %6d" $label $count]
}

# ----------------------------------------------------------------------------
# Worst hold path
# ----------------------------------------------------------------------------

report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
