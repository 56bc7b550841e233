# ============================================================================
# check_vt_share.tcl
# SLVT share of cells at each level and the engine
# ============================================================================

# Usage: VT_SLICE=build/mme_slice/6_cts.odb VT_TOP=build/padang_mme/5_place.odb
#        openroad -exit tests/vt/check_vt_share.tcl
# A level may also be given as its final netlist (.v); cell sizes then come
# from the kit's LEF.

set limit       0.32
set slice_count 8
set flavours    {R L SL}

proc fail {message} {
  puts "FAIL vt_share: $message"
  exit 1
}

foreach name {VT_SLICE VT_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  if {![file readable $::env($name)]} {
    fail "cannot read $::env($name)"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Reading a level
# ----------------------------------------------------------------------------

# Each level is read into a database of its own, so that the slice and the
# top may come from different stages. The result is the master of every
# instance, with "slice" for a slice instance.
proc level_masters {path design} {
  global platform
  set db [odb::dbDatabase_create]
  set masters {}

  if {[file extension $path] eq ".odb"} {
    if {[catch {odb::read_db $db $path} message]} {
      fail "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
      fail "$path holds no design"
    }
    foreach inst [[$chip getBlock] getInsts] {
      set master [$inst getMaster]
      lappend masters [expr {[$master getName] eq "mme_slice" ? "slice" : $master}]
    }
    return $masters
  }

  if {[file extension $path] ne ".v"} {
    fail "$path is neither a database (.odb) nor a netlist (.v)"
  }
  odb::read_lef $db $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    odb::read_lef $db $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }

  # Instances by module, then the design's module expanded through its
  # hierarchy; a synthesized netlist keeps its modules, a final one is flat.
  set handle [open $path]
  set text [read $handle]
  close $handle
  set modules [dict create]
  set module ""
  foreach line [split $text "\n"] {
    if {[regexp {^\s*module\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)} $line -> module]} {
      dict set modules $module {}
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      set module ""
      continue
    }
    if {$module ne "" && [regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
      if {$cell ni {input output inout wire reg assign}} {
        dict lappend modules $module $cell
      }
    }
  }
  if {![dict exists $modules $design]} {
    fail "$path has no module $design"
  }
  return [expand_module $db $path $modules $design $design]
}

proc expand_module {db path modules module design} {
  set masters {}
  foreach cell [dict get $modules $module] {
    if {$cell eq "mme_slice" && $design ne "mme_slice"} {
      lappend masters slice
    } elseif {[dict exists $modules $cell]} {
      lappend masters {*}[expand_module $db $path $modules $cell $design]
    } else {
      set master [$db findMaster $cell]
      if {$master eq "NULL"} {
        fail "$path: $cell is neither a module nor a kit cell"
      }
      lappend masters $master
    }
  }
  return $masters
}

# ----------------------------------------------------------------------------
# Counting
# ----------------------------------------------------------------------------

# Fillers, decaps (LEF class CORE SPACER) and taps (CORE WELLTAP) carry no
# logic, so they are listed apart and left out of the share.
proc count_level {masters} {
  global flavours
  set counts [dict create]
  foreach key {cells area slices} {
    dict set counts $key 0
  }
  foreach flavour $flavours {
    dict set counts count_$flavour 0
    dict set counts area_$flavour 0.0
  }
  set physical [dict create]
  set unknown {}

  foreach master $masters {
    if {$master eq "slice"} {
      dict incr counts slices
      continue
    }
    set name [$master getName]
    set dbu  [[$master getLib] getDbUnitsPerMicron]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      lappend unknown $name
      continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      regexp {^([A-Z]+)} $name -> kind
      dict incr physical "$kind $flavour"
      continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    dict incr counts count_$flavour
    dict set counts area_$flavour [expr {[dict get $counts area_$flavour] + $area}]
  }
  dict set counts physical $physical
  dict set counts unknown [lsort -unique $unknown]
  return $counts
}

proc scaled {counts factor} {
  global flavours
  set result [dict create]
  foreach key [concat cells area {*}[lmap flavour $flavours {list count_$flavour area_$flavour}]] {
    dict set result $key [expr {[dict get $counts $key] * $factor}]
  }
  return $result
}

proc added {first second} {
  set result [dict create]
  dict for {key value} $first {
    dict set result $key [expr {$value + [dict get $second $key]}]
  }
  return $result
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set slice [count_level [level_masters $::env(VT_SLICE) mme_slice]]
set top   [count_level [level_masters $::env(VT_TOP) padang_mme]]

set failures 0
foreach {label counts path} [list mme_slice $slice $::env(VT_SLICE) padang_mme $top $::env(VT_TOP)] {
  if {[dict get $counts cells] == 0} {
    puts "FAIL vt_share: no logic cell in $path"
    incr failures
  }
  if {[llength [dict get $counts unknown]] > 0} {
    puts "FAIL vt_share: masters of no known flavour in $path: [dict get $counts unknown]"
    incr failures
  }
}
if {[dict get $top slices] != $slice_count} {
  puts "FAIL vt_share: $::env(VT_TOP) holds [dict get $top slices] slices, expected $slice_count"
  incr failures
}
if {$failures > 0} {
  exit 1
}

set engine [added [scaled $top 1] [scaled $slice $slice_count]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

puts "mme_slice:  $::env(VT_SLICE)"
puts "padang_mme: $::env(VT_TOP)"
puts "engine:     padang_mme + $slice_count x mme_slice"
puts ""
puts "Logic cells by flavour, physical-only cells left out:"
puts [format "%-12s %9s %9s %9s %9s %12s %9s %9s" level cells R L SL "area (um2)" "SL count" "SL area"]
foreach {label counts} [list mme_slice $slice padang_mme $top engine $engine] {
  set cells [dict get $counts cells]
  set area  [dict get $counts area]
  puts [format "%-12s %9d %9d %9d %9d %12.1f %8.2f%% %8.2f%%" $label $cells \
    [dict get $counts count_R] [dict get $counts count_L] [dict get $counts count_SL] $area \
    [expr {100.0 * [dict get $counts count_SL] / $cells}] [expr {100.0 * [dict get $counts area_SL] / $area}]]
}

puts ""
puts "Physical-only cells (fillers, decaps, taps), not in the share:"
foreach {label counts} [list mme_slice $slice padang_mme $top] {
  set physical [dict get $counts physical]
  set total 0
  set parts {}
  foreach key [lsort [dict keys $physical]] {
    lappend parts "$key [dict get $physical $key]"
    incr total [dict get $physical $key]
  }
  if {$total == 0} {
    puts [format "%-12s none" $label]
  } else {
    puts [format "%-12s %d: %s" $label $total [join $parts ", "]]
  }
}

puts ""
puts "For comparison only, SLVT over all cells with the physical-only ones counted:"
foreach {label counts} [list mme_slice $slice padang_mme $top] {
  set physical [dict get $counts physical]
  set all [dict get $counts cells]
  set slvt [dict get $counts count_SL]
  dict for {key count} $physical {
    incr all $count
    if {[lindex $key 1] eq "SL"} {
      incr slvt $count
    }
  }
  puts [format "%-12s %.2f%% of %d" $label [expr {100.0 * $slvt / $all}] $all]
}

puts ""
set failures 0
foreach {label counts} [list mme_slice $slice padang_mme $top engine $engine] {
  set share [expr {double([dict get $counts count_SL]) / [dict get $counts cells]}]
  puts [format "FIGURE slvt_share_%s %.4f" $label $share]
  if {$share > $limit} {
    puts [format "FAIL vt_share %s: SLVT %.2f%% of logic cells, limit %.0f%%" $label [expr {100 * $share}] [expr {100 * $limit}]]
    incr failures
  } else {
    puts [format "PASS vt_share %s: SLVT %.2f%% of logic cells, limit %.0f%%" $label [expr {100 * $share}] [expr {100 * $limit}]]
  }
}
if {$failures > 0} {
  exit 1
}
