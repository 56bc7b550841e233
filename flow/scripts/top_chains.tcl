# ============================================================================
# top_chains.tcl
# Top scan chains stitched by location
# ============================================================================

# Sourced by place.tcl after global placement. Core chain i runs from
# scan_in[i] through a segment of the top's clk flops and a lockup latch into
# chain i mod 2 of slice i/2, whose scan_out leaves through its clamp to
# scan_out[i]. The reg_clk flops form one chain of their own. Flops that the
# swap kept plain (synchronizers, power sequencer) are on no chain.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set build $::env(STAGE_BUILD)

set row_height   [expr {round(0.270 * $dbu)}]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
if {$latch_master eq "NULL"} {
  error "scan chains: no DLLx1_ASAP7_75t_R"
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan chains: port $name has no net"
  }
  return [$bterm getNet]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port that a clock pin's net comes from, through clock gates and buffers
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set upstream "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set upstream [[$inst findITerm CLK] getNet]
      } elseif {[is_buffer $inst]} {
        set upstream [[$inst findITerm A] getNet]
      }
    }
    if {$upstream eq "NULL"} {
      return ""
    }
    set net $upstream
  }
  return ""
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Timing-driven placement buffers long nets, the scan ports' included.
# Moves a load back over the buffers that serve it alone.
proc unbuffer {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver] \
        || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return $net
    }
    set upstream [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $upstream
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# Removes the ties and buffers that a net left without loads was fed from
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[is_buffer $driver]} {
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      if {$upstream ne "NULL"} {
        remove_unloaded $upstream
      }
    }
  }
  if {[llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Flops by clock
# ----------------------------------------------------------------------------

set core_flops     {}
set register_flops {}
set roots [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[string match *_sync/* $name]} {
    error "scan chains: synchronizer stage $name is a scan flop"
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan chains: $name already has a scan input"
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan chains: $name has no clock"
  }
  set key [$clock_net getName]
  if {![dict exists $roots $key]} {
    dict set roots $key [clock_root $clock_net]
  }
  lassign [centre $inst] x y
  switch -- [dict get $roots $key] {
    clk     { lappend core_flops     [list $x $y $inst] }
    reg_clk { lappend register_flops [list $x $y $inst] }
    default { error "scan chains: $name is clocked from neither clk nor reg_clk" }
  }
}
if {[llength $register_flops] == 0} {
  error "scan chains: no reg_clk scan flop"
}

# ----------------------------------------------------------------------------
# Slices and spine
# ----------------------------------------------------------------------------

set slices [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {^u_slice_(\d+)$} [$inst getName] -> index]} {
    dict set slices $index $inst
  }
}
set slice_count [dict size $slices]
if {$slice_count == 0} {
  error "scan chains: no slice instance"
}

# Slices face the spine with their pin edges; one column holds a north and a
# south slice
set die          [$block getDieArea]
set die_middle   [expr {([$die yMin] + [$die yMax]) / 2}]
set spine_bottom [$die yMin]
set spine_top    [$die yMax]
set column_edges {}
dict for {index inst} $slices {
  set box [$inst getBBox]
  lappend column_edges [$box xMin]
  if {[$box yMin] > $die_middle} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set column_edges [lsort -integer -unique $column_edges]

set columns [dict create]
dict for {index inst} $slices {
  set box    [$inst getBBox]
  set column [lsearch -exact $column_edges [$box xMin]]
  set side   [expr {[$box yMin] > $die_middle ? "north" : "south"}]
  dict set columns $column $side $index
}

# Chain i enters pin scan_in[i mod 2] of slice i/2
set chain_count [expr {2 * $slice_count}]
set base_length [expr {[llength $core_flops] / $chain_count}]
set extra       [expr {[llength $core_flops] % $chain_count}]
set pins    [dict create]
set lengths [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set slice [dict get $slices [expr {$chain / 2}]]
  set pin   [$slice findITerm "scan_in\[[expr {$chain % 2}]\]"]
  if {$pin eq "NULL"} {
    error "scan chains: [$slice getName] has no scan_in\[[expr {$chain % 2}]\]"
  }
  set box [$pin getBBox]
  dict set pins $chain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $pin]
  dict set lengths $chain [expr {$base_length + ($chain < $extra)}]
}

# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------

# Equal counts cut at the x order of the flops are the shortest assignment of
# flops to the slice columns, so each column takes the flops nearest it in x.
# Inside a column the north slice takes the upper flops, and inside a slice
# the chain whose pin lies further west takes the western flops.
set segments [dict create]
set remaining [lsort -real -index 0 $core_flops]
foreach column [lsort -integer [dict keys $columns]] {
  set sides [dict get $columns $column]
  set column_size 0
  dict for {side index} $sides {
    incr column_size [expr {[dict get $lengths [expr {2 * $index}]] + [dict get $lengths [expr {2 * $index + 1}]]}]
  }
  set members   [lsort -real -decreasing -index 1 [lrange $remaining 0 [expr {$column_size - 1}]]]
  set remaining [lrange $remaining $column_size end]

  foreach side {north south} {
    if {![dict exists $sides $side]} {
      continue
    }
    set index [dict get $sides $side]
    set pair  [list [expr {2 * $index}] [expr {2 * $index + 1}]]
    if {[lindex [dict get $pins [lindex $pair 1]] 0] < [lindex [dict get $pins [lindex $pair 0]] 0]} {
      set pair [lreverse $pair]
    }
    set slice_size [expr {[dict get $lengths [lindex $pair 0]] + [dict get $lengths [lindex $pair 1]]}]
    set slice_members [lsort -real -index 0 [lrange $members 0 [expr {$slice_size - 1}]]]
    set members       [lrange $members $slice_size end]

    set west_size [dict get $lengths [lindex $pair 0]]
    dict set segments [lindex $pair 0] [lrange $slice_members 0 [expr {$west_size - 1}]]
    dict set segments [lindex $pair 1] [lrange $slice_members $west_size end]
  }
}
if {[llength $remaining] > 0} {
  error "scan chains: [llength $remaining] core flops left over"
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Serpentine over bands of rows, from the band farthest from the pin to the
# band at the pin, the last band running toward the pin. Flops beside the
# slice in a channel count as farther than any flop in the spine, so the
# chain comes down the channel before it crosses the spine.
proc serpentine {members pin_x pin_y spine_bottom spine_top row_height} {
  set spine_height [expr {$spine_top - $spine_bottom}]
  set inside {}
  foreach member $members {
    lassign $member x y
    if {$y >= $spine_bottom && $y <= $spine_top} {
      lappend inside $member
    }
  }

  # Band height from the flop density in the spine, or over the whole chain
  # when it lies outside: sqrt(3 A / n) balances the band-to-band turns
  # against the zigzag inside a band
  if {[llength $inside] < 2} {
    set inside $members
  }
  set band $row_height
  if {[llength $inside] > 1} {
    set xs [lmap member $inside {lindex $member 0}]
    set ys [lmap member $inside {lindex $member 1}]
    set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) \
                    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set rows [expr {round(sqrt(3.0 * $area / [llength $inside]) / $row_height)}]
    set band [expr {max(1, $rows) * $row_height}]
  }

  set pin_inward [expr {$pin_y > ($spine_bottom + $spine_top) / 2 ? -1 : 1}]
  set bands [dict create]
  foreach member $members {
    set y [lindex $member 1]
    set distance [expr {abs($y - $pin_y)}]
    if {($y - $pin_y) * $pin_inward < 0} {
      set distance [expr {$distance + $spine_height}]
    }
    dict lappend bands [expr {$distance / $band}] $member
  }

  set order [lsort -integer -decreasing [dict keys $bands]]
  set last_xs [lmap member [dict get $bands [lindex $order end]] {lindex $member 0}]
  set last_x  [expr {([tcl::mathfunc::min {*}$last_xs] + [tcl::mathfunc::max {*}$last_xs]) / 2.0}]
  set westward [expr {($pin_x < $last_x) ^ (([llength $order] - 1) % 2)}]
  set ordered {}
  foreach key $order {
    set direction [expr {$westward ? "-decreasing" : "-increasing"}]
    lappend ordered {*}[lsort -real $direction -index 0 [dict get $bands $key]]
    set westward [expr {1 - $westward}]
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Connects the flops SI to QN from the given net and returns the last QN net
proc stitch {block previous ordered prefix} {
  set position 0
  foreach member $ordered {
    set inst [lindex $member 2]
    [$inst findITerm SI] connect $previous
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${prefix}_qn_$position"]
      [$inst findITerm QN] connect $output
    }
    set previous $output
    incr position
  }
  return $previous
}

set clock_net [port_net $block clk]

for {set chain 0} {$chain < $chain_count} {incr chain} {
  lassign [dict get $pins $chain] pin_x pin_y pin
  set ordered [serpentine [dict get $segments $chain] $pin_x $pin_y $spine_bottom $spine_top $row_height]
  if {[llength $ordered] == 0} {
    error "scan chains: core chain $chain has no top flops"
  }

  # The RTL joins scan_in[i] straight to the slice pin; the top segment goes
  # in between
  set input_net [port_net $block "scan_in\[$chain\]"]
  if {[unbuffer $pin] ne $input_net} {
    error "scan chains: [[$pin getInst] getName]/[[$pin getMTerm] getName] is not on scan_in\[$chain\]"
  }
  $pin disconnect
  set last_output [stitch $block $input_net $ordered "scan_chain_$chain"]

  # Lockup latch at the last flop, on the top clock ahead of every gate, so
  # that the slice's first flop, clocked later through its gate, still takes
  # the old bit
  set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
  lassign [[lindex $ordered end 2] getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $last_output
  [$latch findITerm CLK] connect $clock_net
  set segment_net [odb::dbNet_create $block "scan_segment_$chain"]
  [$latch findITerm Q] connect $segment_net
  $pin connect $segment_net
}

# Register chain. The RTL ties reg_scan_out low, so the port leaves the tie's
# net for the last flop's output, and a tie left without a load goes.
set ordered [serpentine $register_flops {*}[centre [$block findBTerm reg_scan_out]] \
  $spine_bottom $spine_top $row_height]
set last_output [stitch $block [port_net $block reg_scan_in] $ordered "scan_chain_register"]

set output_port [$block findBTerm reg_scan_out]
set tie_net [$output_port getNet]
$output_port disconnect
$output_port connect $last_output
if {$tie_net ne "NULL"} {
  remove_unloaded $tie_net
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------

# Follows a chain from its input port's net to an output port, through scan
# flops (SI to QN), lockup latches, a slice (scan_in[k] to scan_out[k]), a
# scan_out clamp, the scan_out gate and buffers. A fork, a dead end, a loop or the wrong port stops the flow.
proc trace_chain {net expected} {
  set elements {}
  set seen [dict create]
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        if {[$bterm getName] ne $expected} {
          error "scan chains: chain to $expected reaches [$bterm getName]"
        }
        return $elements
      }
    }

    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [[$iterm getMTerm] getName]
      if {[string match SDFH* [$master getName]] && $pin eq "SI"} {
        lappend next [list flop $inst QN]
      } elseif {[string match DLL* [$master getName]] && $pin eq "D"} {
        lappend next [list latch $inst Q]
      } elseif {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend next [list slice $inst "scan_out\[$bit\]" $bit]
      } elseif {[string match AND* [$master getName]] && ([string match u_isolation_clamps/*u_scan_out_clamp* [$inst getName]] || [string match u_isolation_clamps/*u_scan_out_gate* [$inst getName]])} {
        lappend next [list clamp $inst Y]
      }
    }
    # A buffer counts only where the net has no other chain load, since
    # functional loads of a flop's output may be buffered too
    if {[llength $next] == 0} {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
          lappend next [list buffer [$iterm getInst] Y]
        }
      }
    }
    if {[llength $next] != 1} {
      error "scan chains: net [$net getName] on the chain to $expected leads to [llength $next] chain elements"
    }

    set element [lindex $next 0]
    set inst [lindex $element 1]
    if {[dict exists $seen [$inst getName]]} {
      error "scan chains: chain to $expected loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    lappend elements $element
    set net [[$inst findITerm [lindex $element 2]] getNet]
    if {$net eq "NULL"} {
      error "scan chains: chain to $expected ends at [$inst getName]"
    }
  }
}

# Slice chains as the slice's own chain report gives them, when it is there
set slice_chains [dict create]
set slice_report ""
if {[info exists ::env(SLICE_VIEWS)]} {
  set slice_report [file join [file dirname $::env(SLICE_VIEWS)] reports scan_chains.rpt]
}
if {$slice_report ne "" && [file exists $slice_report]} {
  set handle [open $slice_report]
  set header {}
  foreach line [split [read $handle] "\n"] {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] == 0 || [string match "#*" $line]} {
      continue
    }
    if {[lindex $fields 0] eq "chain"} {
      set header $fields
      continue
    }
    set pin [lindex $fields [lsearch -exact $header scan_in]]
    foreach field $header value $fields {
      dict set slice_chains $pin $field $value
    }
  }
  close $handle
}

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chains [list "core_$chain" "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend chains [list register reg_scan_in reg_scan_out]

set rows {}
set traced [dict create]
foreach entry $chains {
  lassign $entry chain input output
  set elements [trace_chain [port_net $block $input] $output]

  set flops   {}
  set lockups {}
  set slice_flops 0
  set slice_last  ""
  foreach element $elements {
    lassign $element kind inst
    switch -- $kind {
      flop {
        lappend flops [$inst getName]
        dict incr traced [$inst getName]
      }
      latch {
        lappend lockups [$inst getName]
      }
      slice {
        set pin "scan_in\[[lindex $element 3]\]"
        if {[dict exists $slice_chains $pin]} {
          set slice_flops [dict get $slice_chains $pin flops]
          set slice_last  "[$inst getName]/[dict get $slice_chains $pin last]"
          lappend lockups "[$inst getName]/[dict get $slice_chains $pin lockup]"
        } else {
          set slice_flops "-"
          set slice_last  "[$inst getName]/$pin"
        }
      }
    }
  }
  if {[llength $flops] == 0} {
    error "scan chains: chain $chain holds no top flop"
  }

  set last [expr {$slice_last eq "" ? [lindex $flops end] : $slice_last}]
  if {$slice_flops eq "-"} {
    set total  "-"
    set parity "-"
  } else {
    set total  [expr {[llength $flops] + $slice_flops}]
    set parity [expr {$total % 2 ? "odd" : "even"}]
  }
  if {[llength $lockups] == 0} {
    set lockups "-"
  }
  lappend rows [list $chain $input $output [llength $flops] $slice_flops $total $total $parity \
    [join $lockups ,] [lindex $flops 0] $last]
  puts "scan chains: $chain has [llength $flops] top flops and $slice_flops in the slice, lockups [join $lockups ,]"
}

# Every scan flop on exactly one chain
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {![dict exists $traced [$inst getName]]} {
      error "scan chains: [$inst getName] is on no chain"
    }
    if {[dict get $traced [$inst getName]] != 1} {
      error "scan chains: [$inst getName] is on [dict get $traced [$inst getName]] chains"
    }
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir $build/reports
set handle [open $build/reports/scan_chains.rpt w]
puts $handle "# Scan chains of [$block getName], as traced from the ports after stitching"
puts $handle "#"
puts $handle "# SDFH has only QN, so every flop inverts the shifted bit once: the"
puts $handle "# inversions of a chain are its flop count, and an odd chain shifts out"
puts $handle "# the complement of what it shifted in. Lockup latches and clamps do not"
puts $handle "# invert. flops counts the top's flops plus the slice chain's."
if {$slice_report ne "" && ![file exists $slice_report]} {
  puts $handle "# The slice's chain report ($slice_report) was not found, so the"
  puts $handle "# slice part of each core chain is left open (-)."
}
puts $handle "#"
set columns "%-9s %-13s %-13s %9s %11s %6s %10s %6s %s %s %s"
puts $handle [format $columns chain scan_in scan_out top_flops slice_flops flops inversions parity lockup first last]
foreach row $rows {
  puts $handle [format $columns {*}$row]
}
close $handle
puts "scan chains: $scan_flops scan flops on [llength $rows] chains, report in $build/reports/scan_chains.rpt"
