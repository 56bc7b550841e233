# ============================================================================
# top_slice_clocks.tcl
# Hangs each slice's clock gate on the top's tree where the slice's
# registers then meet the top's registers
# ============================================================================

# Each slice is clocked through its top-level clock gate, and behind the
# slice's clock pin lies the slice's own tree, which the view gives as its
# clock tree path. Left on the tree, the gates are balanced like registers or
# against a latency the tree builder guesses, and the slice registers end up
# far from the top's. So the gates leave the clock net before the tree is
# built (slice_gates_off) and join it afterwards (slice_gates_on) on the
# ungated tree net, near the gate, whose arrival puts the slice registers
# nearest the mean of the top's registers at the slow corner. The same
# placement holds at the fast corner, since both trees are buffers of one
# library; the stage reports both.

set slice_gate_pattern {u_slice_clock_control/*u_slice_gate/u_icg}

proc slice_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::slice_gate_pattern [$inst getName]]} {
      lappend gates $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
}

# Each gate also moves next to its slice's clock pin, in the spine, so that
# the gated net is a few microns long; its enable has a whole cycle to come.
proc slice_gates_off {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set gates [slice_gates]
  if {[llength $gates] != 8} {
    error "slice clocks: [llength $gates] slice clock gates found, 8 expected"
  }
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  foreach gate $gates {
    set pin [[$block findInst [slice_of_gate $gate]] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    # Two rows (0.54 um) into the spine from the slice's edge
    if {[$box yMin] > $middle} {
      set y [expr {[$box yMin] - round(1.08 * $dbu)}]
    } else {
      set y [expr {[$box yMax] + round(0.54 * $dbu)}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm CLK] disconnect
  }
  puts "slice clocks: [llength $gates] slice clock gates moved to their slices' clock pins and off the clock net while the tree is built"
  upsize_clock_gates
}

# The RTL's clock gates are ICGx1, which drive the root buffer of their
# branch, or a slice's clock pin, too slowly: their delay varied from 40 to
# over 200 ps with the branch's wire, and the tree builder then padded every
# other branch with delay buffers to match. ICGx4 has the same pins.
proc upsize_clock_gates {} {
  set master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
      $inst swapMaster $master
      incr count
    }
  }
  puts "slice clocks: $count clock gates from ICGx1 to ICGx4"
}

# The clock port's own buffer: the port's driver is weak (the specification's
# BUFx2 at every port) and the tree's root stands in the middle of the spine,
# so a strong buffer at the pin drives the root's wire. It goes in after the
# tree is built: before it, the tree builder stopped at this buffer and left
# the whole root net to repair buffers.
proc clock_port_buffer {port} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set bpin  [lindex [[$block findBTerm $port] getBPins] 0]
  set box   [$bpin getBBox]
  set die   [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  # Keep it inside the core, a few microns in from the pin
  set x [expr {max($x, [$die xMin] + round(3.0 * $dbu))}]
  set x [expr {min($x, [$die xMax] - round(3.0 * $dbu))}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net $port \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${port}_port_buffer -net_name ${port}_root
  puts "slice clocks: $port gets a BUFx12f at its pin"
}

# The slice's register arrival behind its clock pin at one corner, from its
# view: midway between the clk pin's earliest and latest clock tree path for
# a rising edge, as the registers' mean lies between them, in seconds
proc slice_tree_delay {corner} {
  set path $::env(SLICE_VIEWS)/mme_slice_$corner.lib
  set handle [open $path]
  set text [read $handle]
  close $handle
  if {![regexp {time_unit\s*:\s*"1(ps|ns)"} $text -> unit]} {
    error "slice clocks: $path gives no time unit that this script reads"
  }
  set scale [expr {$unit eq "ps" ? 1e-12 : 1e-9}]
  set found [dict create]
  foreach kind {min max} {
    # \u007b is the opening brace of the table
    set pattern "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\\s*cell_rise\\(scalar\\)\\s*\u007b\\s*values\\(\"(\[-0-9.eE+\]+)\"\\)"
    if {![regexp $pattern $text -> value]} {
      error "slice clocks: $path has no ${kind}_clock_tree_path that this script reads"
    }
    dict set found $kind $value
  }
  return [expr {([dict get $found min] + [dict get $found max]) / 2.0 * $scale}]
}

# Latest arrival of the rising clock at a pin at one corner, in seconds
proc clock_rise_arrival {pin corner} {
  # Brings the arrivals up to date after the netlist changed
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::edges $vertex rise max]
  set key [list clk $corner rise]
  if {![dict exists $found $key]} {
    error "slice clocks: no rising clk arrival at $pin at $corner"
  }
  return [dict get $found $key]
}

proc clock_out_arrival {iterm corner} {
  set name [$iterm getInst]
  return [clock_rise_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $corner]
}

# The ungated tree: the clock port's net and every net that a buffer on it
# drives, and so on down to the registers and clock gates
proc ungated_clock_nets {} {
  set block [ord::get_db_block]
  set start [[$block findBTerm clk] getNet]
  set nets [list $start]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend nets [$pin getNet]
          lappend queue [$pin getNet]
        }
      }
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Distance in um from a gate to the nearest pin of a net
proc net_distance {net x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best 1e12
  foreach iterm [$net getITerms] {
    lassign [inst_centre [$iterm getInst]] px py
    set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set best [expr {min($best, abs([$box xMin] - $x) + abs([$box yMin] - $y))}]
    }
  }
  return [expr {double($best) / $dbu}]
}

# Register clock pins behind a gate: its gated net and every net that a
# buffer on it drives, down to the registers
proc gate_registers {gate} {
  set pins {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach pin [$inst getITerms] {
          if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend queue [$pin getNet]
          }
        }
      } elseif {![[$inst getMaster] isBlock]} {
        # The database escapes a bus index's brackets and the timer does not
        lappend pins [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# How far a gate's registers lie from the top registers' mean at the slow
# corner: for a slice gate, its slice's clock pin plus the slice's tree; for
# the top's own gates, the mean of the registers behind it
proc gate_error {gate latencies mean insertion} {
  if {[string match $::slice_gate_pattern [$gate getName]]} {
    set slice [slice_of_gate $gate]
    return [expr {[clock_rise_arrival "$slice/clk" slow] + $insertion - $mean}]
  }
  set times {}
  foreach pin [dict get $::gate_pins [$gate getName]] {
    if {[dict exists $latencies $pin]} {
      lappend times [dict get $latencies $pin]
    }
  }
  if {[llength $times] == 0} {
    error "slice clocks: no register behind [$gate getName] has a clock latency"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
}

# The registers' latencies at the slow corner by pin name, and their mean
proc register_latencies {} {
  lassign [::clock_arrival::measure clk] name pins means
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [sta::get_full_name $pin] [dict get $corners slow]
  }
  return [list $latencies [dict get $means slow]]
}

# A gate's wire to its new net loads that net and every sink behind it. On
# the first routed top, gates hung up to 150 um from their nets reached
# 300 ps of clock slew and made the sinks downstream of those nets the
# latest of the tree, so a gate looks no further than this, and each micron
# of its wire costs half a picosecond in the choice.
set gate_reach 30.0

# Registers on the ungated tree's leaf nets
proc leaf_clock_nets {} {
  set leaves {}
  foreach net [ungated_clock_nets] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [string match {*DFF*} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# The tree builder left a lockup latch on a trunk net 60 um from its
# driver, at 184 ps of clock slew. Each latch joins the leaf net that clocks
# flops whose driver stands nearest it; a leaf's arrival lies near the mean.
# Chosen by the nearest sink instead, latches at the west edge joined a leaf
# whose buffer stood 90 um east of them (143.6 ps of clock slew at TT on the
# tree stage's estimates, in a clean run of commit 7755e30). No leaf driver
# stands within 75 um of those latches, and by the nearest driver two still
# read 72.7 ps. A latch further than latch_reach from every leaf driver
# therefore joins a group of such latches within latch_group of each other,
# and each group gets a buffer of its own at its centre, fed one level above
# the leaf net whose driver stands nearest that centre.
set latch_reach 25.0
set latch_group 30.0

proc nearest_driver_net {drivers point} {
  set best {}
  set best_distance 1e12
  foreach item $drivers {
    lassign $item net at
    set distance [manhattan $point $at]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return [list $best $best_distance]
}

proc hang_lockup_latches {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set drivers {}
  foreach net [leaf_clock_nets] {
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend drivers [list $net [inst_centre [$driver getInst]]]
    }
  }
  set count 0
  set worst 0.0
  set far {}
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} {
      continue
    }
    incr count
    set centre [inst_centre $inst]
    lassign [nearest_driver_net $drivers $centre] best best_distance
    if {$best eq {}} {
      error "slice clocks: no leaf clock net for [$inst getName]"
    }
    if {$best_distance > $::latch_reach * $dbu} {
      lappend far [list $inst $centre]
      continue
    }
    set pin [$inst findITerm CLK]
    if {[$pin getNet] ne $best} {
      $pin disconnect
      $pin connect $best
    }
    set worst [expr {max($worst, double($best_distance) / $dbu)}]
  }

  # Groups of far latches, each at the mean of its members
  set groups {}
  foreach item $far {
    lassign $item inst centre
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] sum_x sum_y members
      set n [llength $members]
      set mean [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
      if {[manhattan $mean $centre] <= $::latch_group * $dbu} {
        lset groups $index [list [expr {$sum_x + [lindex $centre 0]}] [expr {$sum_y + [lindex $centre 1]}] \
                              [concat $members [list $inst]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list [lindex $centre 0] [lindex $centre 1] [list $inst]]
    }
  }

  set buffers 0
  foreach group $groups {
    lassign $group sum_x sum_y members
    set n [llength $members]
    set mean [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]]
    lassign [nearest_driver_net $drivers $mean] feed feed_distance

    # The buffer stands in for a leaf buffer, so it hangs on the net that
    # feeds the nearest leaf's driver. On that leaf net itself, behind one
    # more buffer, its latches came 40 ps after every register (run 25).
    set leaf_input [[[net_driver $feed] getInst] findITerm A]
    if {$leaf_input ne "NULL" && [$leaf_input getNet] ne "NULL"} {
      set parent [$leaf_input getNet]
      set parent_driver [net_driver $parent]
      if {$parent_driver ne "NULL"} {
        set feed $parent
        set feed_distance [manhattan [inst_centre [$parent_driver getInst]] $mean]
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_SL] \
      "lockup_clock_buffer_$buffers"]
    $buffer setLocation {*}$mean
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block "lockup_clock_$buffers"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    set names {}
    foreach inst $members {
      set pin [$inst findITerm CLK]
      $pin disconnect
      $pin connect $output
      lappend names [$inst getName]
    }
    puts [format "slice clocks: %s at %.1f, %.1f um drives %s, fed from %s %.1f um away" \
            [$buffer getName] [expr {double([lindex $mean 0]) / $dbu}] [expr {double([lindex $mean 1]) / $dbu}] \
            [join $names {, }] [$feed getName] [expr {double($feed_distance) / $dbu}]]
    incr buffers
  }
  puts [format "slice clocks: %d lockup latches, %d on the leaf clock nets whose drivers stand nearest (at most %.1f um away), %d behind %d buffers of their own" \
          $count [expr {$count - [llength $far]}] $worst [llength $far] $buffers]
}

# The tree builder splits a gated net's sinks by its H-tree's halves, not by
# where they stand: on the second routed top, one leaf of an activation
# buffer entry's tree drove six registers 80 um west of it at 87 ps of clock
# slew, while another leaf of the same tree stood beside them. On every
# top-level gate's tree, a register more than this far from its leaf's
# registers joins the leaf whose registers are nearest it, and a leaf buffer
# that stands away from its registers moves to their median. Both stay at
# their tree level, so the registers' latency changes little.
set leaf_reach    20.0
set leaf_fanout   24

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Leaf nets of a gate's tree: each buffer-driven net with register sinks
proc gated_leaves {gate} {
  set leaves [dict create]
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {![[$inst getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
    set driver [net_driver $net]
    if {[llength $sinks] > 0 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      dict set leaves [$net getName] $sinks
    }
  }
  return $leaves
}

proc leaf_centre {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [inst_centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [median $xs] [median $ys]]
}

proc bound_gated_leaves {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round($::leaf_reach * $dbu)}]
  set slices [slice_gates]
  set moved_sinks   0
  set moved_leaves  0
  set ::leaf_clones 0
  set removed       0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]] || [lsearch -exact $slices $gate] >= 0} {
      continue
    }
    set leaves [gated_leaves $gate]
    if {[dict size $leaves] < 2} {
      continue
    }

    # Registers far from their leaf's median join the nearest leaf
    set centres [dict create]
    dict for {name sinks} $leaves {
      dict set centres $name [leaf_centre $sinks]
    }
    dict for {name sinks} $leaves {
      set own [dict get $centres $name]
      foreach iterm $sinks {
        set at [inst_centre [$iterm getInst]]
        set distance [manhattan $at $own]
        if {$distance <= $reach} {
          continue
        }
        set best {}
        set best_distance $distance
        dict for {other centre} $centres {
          set load [llength [[$block findNet $other] getITerms]]
          if {$other eq $name || $load > $::leaf_fanout} {
            continue
          }
          set to_other [manhattan $at $centre]
          if {$to_other < $best_distance / 2} {
            set best $other
            set best_distance $to_other
          }
        }
        if {$best ne {}} {
          $iterm disconnect
          $iterm connect [$block findNet $best]
          incr moved_sinks
        }
      }
    }

    # A register that found no nearer leaf gets a leaf of its own beside it,
    # a copy of its leaf's buffer on the same input net: on the signing run,
    # one weight-buffer entry register stood 60 um east of its leaf's other
    # 15 sinks, with no other leaf of its gate within reach, at 62.2 ps
    dict for {name sinks} $leaves {
      set net    [$block findNet $name]
      set driver [[net_driver $net] getInst]
      set input  [[$driver findITerm A] getNet]
      set own    [leaf_centre $sinks]
      foreach iterm $sinks {
        if {[$iterm getNet] ne $net} {
          continue
        }
        set at [inst_centre [$iterm getInst]]
        if {[manhattan $at $own] <= 2 * $reach} {
          continue
        }
        set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_near_$::leaf_clones"]
        $clone setLocation [lindex $at 0] [lindex $at 1]
        $clone setPlacementStatus PLACED
        set output [odb::dbNet_create $block "${name}_near_$::leaf_clones"]
        $output setSigType CLOCK
        [$clone findITerm A] connect $input
        [$clone findITerm Y] connect $output
        $iterm disconnect
        $iterm connect $output
        incr ::leaf_clones
      }
    }

    # Each leaf buffer to its registers' median, or out if it has none
    foreach name [dict keys $leaves] {
      set net    [$block findNet $name]
      set driver [[net_driver $net] getInst]
      set sinks  {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend sinks $iterm
        }
      }
      if {[llength $sinks] == 0} {
        incr removed [remove_cone $net]
        continue
      }
      set centre [leaf_centre $sinks]
      if {[manhattan [inst_centre $driver] $centre] > $reach} {
        set box [$driver getBBox]
        $driver setLocation [expr {[lindex $centre 0] - ([$box xMax] - [$box xMin]) / 2}] \
          [expr {[lindex $centre 1] - ([$box yMax] - [$box yMin]) / 2}]
        $driver setPlacementStatus PLACED
        incr moved_leaves
      }
    }
  }
  puts "slice clocks: on the top's gated trees, $moved_sinks registers joined a nearer leaf, $::leaf_clones got a leaf of their own, $moved_leaves leaf buffers moved to their registers, $removed left empty removed"
}

proc slice_clock_buffer {x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] \
    "slice_clock_buffer_$::slice_clock_count"]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "slice_clock_$::slice_clock_count"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  incr ::slice_clock_count
  return $output
}

# The slices' registers lie 180 ps (slow) behind their clock pins, so their
# gates must take the clock about that much before the top's registers do,
# near the root. Hung on the top's tree within reach, the east slices came
# 135 ps late; hung further away, the gates' wires slowed the trunks. The
# slice gates therefore get a balanced tree of their own from the clock
# port's buffer: a repeater every 70 um to the die's centre, then one
# buffer between each pair of slice columns, each driving the four gates of
# its two columns.
proc slice_clock_tree {gates} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set port_loads [[[$block findBTerm clk] getNet] getITerms]
  if {[llength $port_loads] != 1} {
    error "slice clocks: the clock port drives [llength $port_loads] pins, its buffer alone expected"
  }
  set port_buffer [[lindex $port_loads 0] getInst]
  set root [[$port_buffer findITerm Y] getNet]

  # The two gates of a slice column stand near their slices' clock pins,
  # which share an x; legalisation can leave them a few sites apart, so a
  # column takes every gate within 10 um of its neighbour to the west, and
  # stands at their mean x.
  set placed {}
  set spine_y 0
  foreach gate $gates {
    lassign [inst_centre $gate] x y
    lappend placed [list $x $gate]
    set spine_y [expr {$spine_y + $y}]
  }
  set spine_y [expr {$spine_y / [llength $gates]}]
  set groups {}
  set group {}
  set last_x {}
  foreach item [lsort -integer -index 0 $placed] {
    lassign $item x gate
    if {$last_x ne {} && $x - $last_x > 10 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $item
    set last_x $x
  }
  lappend groups $group
  set columns [dict create]
  foreach group $groups {
    set sum 0
    set members {}
    foreach item $group {
      lassign $item x gate
      incr sum $x
      lappend members $gate
    }
    set column_x [expr {$sum / [llength $group]}]
    puts [format "slice clocks: a column of %d slice gates at x %.3f um, %.3f um wide" \
            [llength $group] [expr {double($column_x) / $dbu}] \
            [expr {double([lindex $group end 0] - [lindex $group 0 0]) / $dbu}]]
    dict set columns $column_x $members
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 4} {
    error "slice clocks: slice gates stand in [llength $xs] columns, 4 expected"
  }

  set ::slice_clock_count 0

  # Trunk to the centre
  lassign [inst_centre $port_buffer] x0 y0
  set centre [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
  set steps  [expr {max(1, int(ceil(double($centre - $x0) / (70.0 * $dbu))))}]
  set net $root
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($centre - $x0) * $step / $steps}]
    set net [slice_clock_buffer $x $spine_y $net]
  }

  # One buffer between each pair of columns
  foreach {west east} $xs {
    set branch [slice_clock_buffer [expr {($west + $east) / 2}] $spine_y $net]
    foreach column [list $west $east] {
      foreach gate [dict get $columns $column] {
        set pin [$gate findITerm CLK]
        $pin disconnect
        $pin connect $branch
      }
    }
  }
  puts "slice clocks: the slice gates' own tree has $::slice_clock_count BUFx12f, $steps on the trunk"
}

# The slices' mean registers' arrival less the top's at the slow corner
proc slice_error {slices insertion} {
  estimate_parasitics -placement
  lassign [register_latencies] latencies mean
  set total 0.0
  foreach gate $slices {
    set total [expr {$total + [clock_rise_arrival "[slice_of_gate $gate]/clk" slow] + $insertion - $mean}]
  }
  return [expr {$total / [llength $slices]}]
}

# The slices' own tree is four buffers and a gate from the clock port, and
# the tree builder's is quicker than that plus the slices' 180 ps: the
# slices' registers came 125 ps after the top's. RVT buffers go in one at a
# time between the clock port's buffer and the top's tree until the top's
# registers are no more than 10 ps before the slices'.
proc top_tree_delay {slices insertion} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
  set root   [[[lindex [[[$block findBTerm clk] getNet] getITerms] 0] getInst] findITerm Y]
  set root   [$root getNet]
  lassign [inst_centre [[net_driver $root] getInst]] x y

  set net $root
  set error [slice_error $slices $insertion]
  set count 0
  while {$error > 10e-12 && $count < 12} {
    set inst [odb::dbInst_create $block $master "top_clock_delay_$count"]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block "top_clock_delay_$count"]
    $output setSigType CLOCK
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [string match slice_clock_buffer_* [[$iterm getInst] getName]]} {
        continue
      }
      $iterm disconnect
      $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    set net $output
    incr count
    set error [slice_error $slices $insertion]
    puts [format "slice clocks: %d delay buffers ahead of the top's tree, slices %+.1f ps from the top's mean" \
      $count [expr {$error * 1e12}]]
  }
}

# Each clock gate on the core clock's ungated tree, slices' and top's: the
# tree builder balances the top's gates by its own estimate of their
# branches, which left the registers behind some of them 130 ps after the
# mean, among them the operand registers at the west end of the spine. In
# rounds, each gate whose registers lie more than a few picoseconds from
# the mean joins the ungated net near it whose driver's arrival, plus the
# gate's own wire from its present net, moves them onto it. Every net tried
# is remembered with the error measured on it, and each gate ends on its
# best. Tree buffers left driving nothing go.
# A far latch group's buffer hung one level above its nearest leaf still
# clocked its latches 60 ps after the top registers' mean, and set the
# engine's clock spread at 100.2 ps against 100 (the routed trial of commit
# 99abed8: scan_lockup_0 at 439.7 ps at SS, the latest register at 434.4,
# the earliest at 339.5), since 140 um of wire to the buffer follow the
# parent net's arrival. Each lockup buffer therefore takes, like the clock
# gates, the ungated net whose arrival brings its latches nearest the mean
# at the slow corner: the net's driver arrival, plus lockup_wire_delay for
# each micron by which the net's nearest pin lies further from the buffer
# than the present feed's, is matched against the arrival wanted; each try
# is timed, and the best tried net stays.
set lockup_wire_delay 0.4e-12
set lockup_reach      200.0

proc lockup_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match lockup_clock_buffer_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Mean rising arrival of a lockup buffer's latches at the slow corner
proc lockup_arrival {buffer} {
  set times {}
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend times [clock_out_arrival $iterm slow]
    }
  }
  if {![llength $times]} {
    error "slice clocks: [$buffer getName] clocks no latch"
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_lockup_buffers {candidates} {
  set block   [ord::get_db_block]
  set buffers [lockup_buffers]
  set tried   [dict create]
  estimate_parasitics -placement
  for {set round 1} {$round <= 4 && [llength $buffers]} {incr round} {
    lassign [register_latencies] latencies mean
    set moved 0
    foreach buffer $buffers {
      set input  [$buffer findITerm A]
      set net    [$input getNet]
      set error  [expr {[lockup_arrival $buffer] - $mean}]
      dict set tried [$buffer getName] [$net getName] $error
      if {abs($error) < 5e-12 || $round == 4} {
        continue
      }
      lassign [inst_centre $buffer] x y
      set here   [net_distance $net $x $y]
      set wanted [expr {[clock_out_arrival [net_driver $net] slow] - $error}]
      set best {}
      set best_cost 1e12
      foreach candidate $candidates {
        lassign $candidate other arrival
        if {[string match lockup_clock_* [$other getName]] ||
            [dict exists $tried [$buffer getName] [$other getName]]} {
          continue
        }
        set distance [net_distance $other $x $y]
        if {$distance > $::lockup_reach} {
          continue
        }
        set cost [expr {abs($arrival + ($distance - $here) * $::lockup_wire_delay - $wanted)}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $other
        }
      }
      if {$best eq {}} {
        continue
      }
      $input disconnect
      $input connect $best
      incr moved
      puts [format "slice clocks: round %d, %s %+.1f ps from the mean on %s, tries %s" $round [$buffer getName] \
        [expr {$error * 1e12}] [$net getName] [$best getName]]
    }
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }
  foreach buffer $buffers {
    set best {}
    set best_error 1e12
    dict for {name error} [dict get $tried [$buffer getName]] {
      if {abs($error) < $best_error} {
        set best_error [expr {abs($error)}]
        set best $name
      }
    }
    set input [$buffer findITerm A]
    if {[[$input getNet] getName] ne $best} {
      $input disconnect
      $input connect [$block findNet $best]
    }
    puts [format "slice clocks: %s on %s, its latches %+.1f ps from the mean at slow" [$buffer getName] $best \
      [expr {[dict get $tried [$buffer getName] $best] * 1e12}]]
  }
  estimate_parasitics -placement
}

proc slice_gates_on {} {
  # After the tree, which the tree builder would not have traced through it
  clock_port_buffer clk
  clock_port_buffer reg_clk

  hang_lockup_latches
  bound_gated_leaves

  set block     [ord::get_db_block]
  set slices    [slice_gates]
  set insertion [slice_tree_delay slow]

  # The slice gates on a tree of their own, and the top's tree behind a
  # delay that brings its registers to the slices'
  slice_clock_tree $slices
  top_tree_delay $slices $insertion

  set ungated {}
  foreach net [ungated_clock_nets] {
    if {![string match slice_clock_* [$net getName]]} {
      lappend ungated $net
    }
  }
  set candidates {}
  foreach net $ungated {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lappend candidates [list $net [clock_out_arrival $driver slow]]
  }

  # The top's own gates on the ungated core tree
  set ungated_names [dict create]
  foreach net $ungated {
    dict set ungated_names [$net getName] 1
  }
  set gates {}
  set ::gate_pins [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $slices $inst] >= 0} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $ungated_names [$net getName]]} {
      lappend gates $inst
      dict set ::gate_pins [$inst getName] [gate_registers $inst]
    }
  }
  balance_lockup_buffers $candidates
  puts "slice clocks: [llength $gates] clock gates on the core clock's ungated tree, [llength $candidates] ungated nets"

  set tried [dict create]
  set old_nets {}
  for {set round 1} {$round <= 4} {incr round} {
    lassign [register_latencies] latencies mean
    set moved 0
    foreach gate $gates {
      set net      [[$gate findITerm CLK] getNet]
      set at_net   [clock_out_arrival [net_driver $net] slow]
      set error    [gate_error $gate $latencies $mean $insertion]
      dict set tried [$gate getName] [$net getName] $error
      if {abs($error) < 10e-12 || $round == 4} {
        continue
      }
      set wanted [expr {$at_net - $error}]
      lassign [inst_centre $gate] x y
      set best {}
      set best_cost 1e12
      foreach candidate $candidates {
        lassign $candidate other arrival
        if {[dict exists $tried [$gate getName] [$other getName]]} {
          continue
        }
        set distance [net_distance $other $x $y]
        if {$distance > $::gate_reach} {
          continue
        }
        set cost [expr {abs($arrival - $wanted) + $distance * 0.5e-12}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $other
        }
      }
      if {$best eq {}} {
        continue
      }
      lappend old_nets $net
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect $best
      incr moved
      puts [format "slice clocks: round %d, %s %+.1f ps from the mean on %s, tries %s" $round [$gate getName] \
        [expr {$error * 1e12}] [$net getName] [$best getName]]
    }
    estimate_parasitics -placement
    if {$moved == 0} {
      break
    }
  }

  foreach gate $gates {
    set best {}
    set best_error 1e12
    dict for {name error} [dict get $tried [$gate getName]] {
      if {abs($error) < $best_error} {
        set best_error [expr {abs($error)}]
        set best $name
      }
    }
    set net [[$gate findITerm CLK] getNet]
    if {[$net getName] ne $best} {
      lappend old_nets $net
      [$gate findITerm CLK] disconnect
      [$gate findITerm CLK] connect [$block findNet $best]
    }
  }

  # A tree buffer whose only load was a gate that moved now drives nothing
  set removed 0
  foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      incr removed [remove_cone $net]
    }
  }
  puts "slice clocks: $removed tree buffers left without a load removed"
  estimate_parasitics -placement

  lassign [register_latencies] latencies mean
  set worst 0.0
  foreach gate $gates {
    set error [gate_error $gate $latencies $mean $insertion]
    set worst [expr {max($worst, abs($error))}]
  }
  puts [format "slice clocks: every gate's registers within %.1f ps of the mean at slow" [expr {$worst * 1e12}]]
  # The gates' moves load the trunk nets anew, which moved the latches up
  # to 42.7 ps from the mean (a tree stage of commit 0a214ac), so the lockup
  # buffers are balanced again on the settled tree
  set candidates {}
  foreach net [ungated_clock_nets] {
    if {[string match slice_clock_* [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    if {$driver ne "NULL"} {
      lappend candidates [list $net [clock_out_arrival $driver slow]]
    }
  }
  balance_lockup_buffers $candidates
  lassign [register_latencies] latencies mean
  set worst 0.0
  foreach buffer [lockup_buffers] {
    set worst [expr {max($worst, abs([lockup_arrival $buffer] - $mean))}]
  }
  puts [format "slice clocks: every lockup buffer's latches within %.1f ps of the mean at slow" [expr {$worst * 1e12}]]
  report_slice_clocks
}

proc slice_of_gate {gate} {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return [[$iterm getInst] getName]
    }
  }
  error "slice clocks: [$gate getName] drives no slice"
}

# Each slice's register arrival (clock pin plus its tree) against the top
# registers' mean and range, at every corner
proc report_slice_clocks {} {
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner $::corners {
    set tree [slice_tree_delay $corner]
    set times {}
    dict for {pin corners} $pins {
      lappend times [dict get $corners $corner]
    }
    set mean [dict get $means $corner]
    puts [format "slice clocks: %s top registers mean %s ps, %s to %s ps; slice tree %s ps" $corner \
      [picoseconds $mean] [picoseconds [tcl::mathfunc::min {*}$times]] \
      [picoseconds [tcl::mathfunc::max {*}$times]] [picoseconds $tree]]
    foreach gate [slice_gates] {
      set slice [slice_of_gate $gate]
      set at [expr {[clock_rise_arrival "$slice/clk" $corner] + $tree}]
      puts [format "slice clocks: %s %s registers at %s ps, %+.1f ps from the top's mean" $corner $slice \
        [picoseconds $at] [expr {($at - $mean) * 1e12}]]
    }
  }
}
