# ============================================================================
# top_pdn.tcl
# Top power grid, slice landings and bump list
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

set build $::env(STAGE_BUILD)

read_db $build/3_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mme_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  error "pdn: found [llength $slices] mme_slice instances, expected 8"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The top's cells are on VDD (always on). Every slice's own VDD pin is on the
# switched rail VDD_SW. VSS is shared. The first rule that matches a pin
# connects it, so the slice rule comes first.
add_global_connection -net VDD_SW -inst_pattern {^u_slice_\d+$} -pin_pattern {^VDD$} -power
add_global_connection -net VDD    -inst_pattern .*              -pin_pattern {^VDD$} -power
add_global_connection -net VSS    -inst_pattern .*              -pin_pattern {^VSS$} -ground
global_connect

foreach inst $slices {
  set net [[$inst findITerm VDD] getNet]
  if {$net eq "NULL" || [$net getName] ne "VDD_SW"} {
    error "pdn: [$inst getName] VDD is not on VDD_SW"
  }
}

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_SW

# ----------------------------------------------------------------------------
# Strap sizes
# ----------------------------------------------------------------------------

# Widths and pitches follow the per-rail drop calculation of the
# specification: M7 lands 0.544 um every 5.4 um per rail on the slice M6
# pins, and M8 and M9 alternate 1.6 um straps of the two rails at the kit's
# 1.0 um wide-metal spacing, 5.2 um per rail.
#            layer  width  pitch  spacing
set straps {
             M5     0.120  5.4    0.072
             M6     0.288  5.4    0.096
             M7     0.544  5.4    2.156
             M8     1.600  5.2    1.000
             M9     1.600  5.2    1.000
}
foreach {layer width pitch spacing} $straps {
  dict set strap_width   $layer $width
  dict set strap_pitch   $layer $pitch
  dict set strap_spacing $layer $spacing
}

proc stripe {grid nets layer offset {pitch {}} {spacing {}}} {
  if {$pitch eq {}} {
    set pitch   [dict get $::strap_pitch $layer]
    set spacing [dict get $::strap_spacing $layer]
  }
  add_pdn_stripe -grid $grid -layer $layer -nets $nets \
    -width   [dict get $::strap_width $layer] \
    -pitch   $pitch \
    -spacing $spacing \
    -offset  $offset
}

# The kit's V6 and V8 arrays stand closer than the deck allows
set via6_pitch 0.078
set via8_pitch 0.114

# ----------------------------------------------------------------------------
# Channel straps
# ----------------------------------------------------------------------------

# The slice grid takes each slice's outline, so the spine and channel grid
# keeps only the straps that lie inside a channel. A vertical layer that lacks
# either net in a channel leaves the M8 there floating, which stops pdngen.
# M7 and M9 therefore take a pitch that divides the slice pitch, near the
# nominal one, so that every channel sees the same pair of straps, centred.
set slice_halo 0.0

set core_left [microns [[$block getCoreArea] xMin]]

set slice_edges {}
foreach inst $slices {
  set box [$inst getBBox]
  lappend slice_edges [list [microns [$box xMin]] [microns [$box xMax]]]
}
set slice_edges   [lsort -unique -real -index 0 $slice_edges]
set slice_pitch   [expr {[lindex $slice_edges 1 0] - [lindex $slice_edges 0 0]}]
set channel_left  [lindex $slice_edges 0 1]
set channel_width [expr {[lindex $slice_edges 1 0] - $channel_left}]

proc channel_straps {layer} {
  set nominal [dict get $::strap_pitch $layer]
  set width   [dict get $::strap_width $layer]
  set pitch   0.0
  foreach step {0 -1 1 -2 2} {
    set count [expr {int(round($::slice_pitch / $nominal)) + $step}]
    if {round($::slice_pitch * $::dbu) % $count == 0} {
      set pitch [expr {$::slice_pitch / $count}]
      break
    }
  }
  if {$pitch == 0.0} {
    error "pdn: no $layer pitch near $nominal um divides the slice pitch $::slice_pitch um"
  }
  set spacing   [expr {$pitch / 2.0 - $width}]
  set pair      [expr {$pitch / 2.0 + $width}]
  set clearance [expr {($::channel_width - $pair) / 2.0}]
  set offset    [expr {fmod($::channel_left + $clearance - $::core_left, $pitch)}]
  set offset    [expr {round($offset * $::dbu) / double($::dbu)}]
  if {$clearance < [dict get $::strap_spacing $layer]} {
    error "pdn: $layer pair of [format %.3f $pair] um leaves [format %.3f $clearance] um in the channel"
  }
  puts [format "pdn: %s pitch %.3f um, offset %.3f um, %.3f um clear of the slices" \
    $layer $pitch $offset $clearance]
  return [list $offset $pitch $spacing]
}

# ----------------------------------------------------------------------------
# Spine and channel grid
# ----------------------------------------------------------------------------

# VDD and VSS from the M1 and M2 rails of the spine and channel rows up to
# the M8 and M9 mesh under the spine's bumps. The channels reach the spine on
# M5, M7 and M9. The grid stops short of every slice, so that VDD never meets
# the slice mesh's VDD_SW.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

set always_on {VDD VSS}
add_pdn_stripe -grid top -layer M1 -nets $always_on -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -nets $always_on -width 0.018 -pitch 0.54 -offset 0 -followpins
stripe top $always_on M5 0.300
stripe top $always_on M6 0.513
stripe top $always_on M7 {*}[channel_straps M7]
stripe top $always_on M8 1.000
stripe top $always_on M9 {*}[channel_straps M9]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $via6_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $via8_pitch

# ----------------------------------------------------------------------------
# Slice grid
# ----------------------------------------------------------------------------

# Over each slice, M7 crosses every M6 power pin and M8 and M9 carry only
# VDD_SW and VSS, fed by the bumps above the slice.

define_pdn_grid -name slice -macro -cells mme_slice -grid_over_boundary \
  -voltage_domains CORE -halo [list $slice_halo $slice_halo $slice_halo $slice_halo] \
  -starts_with POWER

set switched {VDD_SW VSS}
stripe slice $switched M7 1.000
stripe slice $switched M8 1.000
stripe slice $switched M9 1.000

add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $via6_pitch
add_pdn_connect -grid slice -layers {M7 M8}
add_pdn_connect -grid slice -layers {M8 M9} -cut_pitch $via8_pitch

pdngen

# ----------------------------------------------------------------------------
# Bump array
# ----------------------------------------------------------------------------

# A full-area array at a 45 um pitch, centred on the die, with one row on the
# spine's centre line. Bumps alternate power and VSS in a checkerboard; the
# power bumps over the spine are VDD and all others VDD_SW. The IR analysis
# takes every M9 strap of the bump's net under its 20 um pad as a source.
set bump_pitch 45.0
set bump_pad   20.0

set die         [$block getDieArea]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set centre_x    [expr {$die_width / 2.0}]

set north_bottom 1e9
set south_top    0.0
foreach inst $slices {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  } else {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  }
}
set spine_centre [expr {($north_bottom + $south_top) / 2.0}]

set reach_x [expr {int(($centre_x - $bump_pad / 2) / $bump_pitch)}]
set reach_y [expr {int(min($spine_centre, $die_height - $spine_centre - $bump_pad / 2) / $bump_pitch)}]

# ----------------------------------------------------------------------------
# Supply joins
# ----------------------------------------------------------------------------

# pdngen builds each slice's mesh on its own, so VDD_SW would be eight
# pieces and each slice's VSS mesh would meet the top's VSS only inside the
# slice. M8 straps of both rails therefore continue across every channel
# (VSS drops to the channel's M7 and M9 straps there, and the channel's VDD
# via stacks give way: its M7 and M9 straps still meet at the spine), and a
# few M9 VDD_SW and VSS straps per slice column continue across the spine,
# where the spine's M9 straps in their way and their vias are removed.
set spine_crossings 4

proc strap_boxes {net layer {inside {}}} {
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$inside ne {} && ([$box xMin] < [$inside xMin] || [$box xMax] > [$inside xMax] \
          || [$box yMin] < [$inside yMin] || [$box yMax] > [$inside yMax])} {
        continue
      }
      lappend boxes $box
    }
  }
  return $boxes
}

# The via that pdngen placed where a strap of one layer crosses the next
proc crossing_via {net bottom width height} {
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set via [$box getBlockVia]
      if {[[$via getBottomLayer] getName] eq $bottom \
          && [$box getDX] == $width && [$box getDY] == $height} {
        return $via
      }
    }
  }
  error "pdn: no $bottom via of $width x $height on $net to copy"
}

proc overlap {low_a high_a low_b high_b} {
  return [expr {min($high_a, $high_b) > max($low_a, $low_b)}]
}

set join_wire [dict create]
foreach net {VDD_SW VSS} {
  dict set join_wire $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}

proc join_box {net layer x0 y0 x1 y1} {
  odb::dbSBox_create [dict get $::join_wire $net] [[ord::get_db_tech] findLayer $layer] \
    $x0 $y0 $x1 $y1 STRIPE
}

proc join_via {net via x y} {
  odb::dbSBox_create [dict get $::join_wire $net] $via $x $y STRIPE
}

# Remove the other nets' shapes on a layer that stand closer than the strap
# spacing to a join, with their vias, and count them
proc clear_join {net layer x0 y0 x1 y1} {
  set clear   [expr {round([dict get $::strap_spacing $layer] * $::dbu)}]
  set removed 0
  foreach other {VDD VDD_SW VSS} {
    if {$other eq $net} {
      continue
    }
    foreach box [strap_boxes $other $layer] {
      if {[$box xMin] >= $x1 + $clear || [$box xMax] <= $x0 - $clear \
          || [$box yMin] >= $y1 + $clear || [$box yMax] <= $y0 - $clear} {
        continue
      }
      foreach wire [[$::block findNet $other] getSWires] {
        foreach via [$wire getWires] {
          if {![$via isVia] || [$via xMin] >= [$box xMax] || [$via xMax] <= [$box xMin] \
              || [$via yMin] >= [$box yMax] || [$via yMax] <= [$box yMin]} {
            continue
          }
          set definition [$via getBlockVia]
          if {$definition eq "NULL"} {
            set definition [$via getTechVia]
          }
          if {[[$definition getBottomLayer] getName] eq $layer \
              || [[$definition getTopLayer] getName] eq $layer} {
            odb::dbSBox_destroy $via
          }
        }
      }
      odb::dbSBox_destroy $box
      incr removed
    }
  }
  return $removed
}

set m8_width [expr {round([dict get $strap_width M8] * $dbu)}]
set m7_width [expr {round([dict get $strap_width M7] * $dbu)}]
set m9_width [expr {round([dict get $strap_width M9] * $dbu)}]
set via78 [crossing_via VSS M7 $m7_width $m8_width]
set via89 [crossing_via VSS M8 $m8_width $m9_width]

set north_row {}
set south_row {}
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices] {
  if {[$inst getOrient] eq "R0"} {
    lappend north_row $inst
  } else {
    lappend south_row $inst
  }
}

# Channels on M8
set channel_joins [dict create VDD_SW 0 VSS 0]
set channel_vias  0
set channel_pads  0
foreach row [list $north_row $south_row] {
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    foreach net {VDD_SW VSS} {
      set east_straps [dict create]
      foreach box [strap_boxes $net M8 [$east getBBox]] {
        dict set east_straps "[$box yMin] [$box yMax]" $box
      }
      foreach box [strap_boxes $net M8 [$west getBBox]] {
        set key "[$box yMin] [$box yMax]"
        if {![dict exists $east_straps $key]} {
          continue
        }
        set x0 [expr {[$box xMax] - $m8_width}]
        set x1 [expr {[[dict get $east_straps $key] xMin] + $m8_width}]
        incr channel_pads [clear_join $net M8 $x0 [$box yMin] $x1 [$box yMax]]
        join_box $net M8 $x0 [$box yMin] $x1 [$box yMax]
        dict incr channel_joins $net
        if {$net ne "VSS"} {
          continue
        }
        foreach {layer via} [list M7 $via78 M9 $via89] {
          foreach strap [strap_boxes VSS $layer] {
            if {[overlap [$strap xMin] [$strap xMax] [[$west getBBox] xMax] [[$east getBBox] xMin]] \
                && [overlap [$strap yMin] [$strap yMax] [$box yMin] [$box yMax]]} {
              join_via VSS $via [expr {([$strap xMin] + [$strap xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]
              incr channel_vias
            }
          }
        }
      }
    }
  }
}
puts [format "pdn: %d VDD_SW and %d VSS M8 straps cross the channels, %d VSS vias there, %d M8 pads removed" \
  [dict get $channel_joins VDD_SW] [dict get $channel_joins VSS] $channel_vias $channel_pads]

# Spine on M9. A crossing keeps clear of the spine's bump pads and of the
# channel straps, and displaces at most two spine straps. VSS crosses too:
# the spine's own VSS bumps stand 90 um apart, and on the first routed top
# its west end dropped 2.3% on VSS. Each VSS crossing joins the slices' VSS
# meshes to the spine's M8 VSS straps that it passes.
set m9_clear    [expr {round([dict get $strap_spacing M9] * $dbu)}]
set spine_low   [expr {round($south_top * $dbu)}]
set spine_high  [expr {round($north_bottom * $dbu)}]
set spine_pads  {}
for {set column [expr {-$reach_x}]} {$column <= $reach_x} {incr column} {
  set x [expr {$centre_x + $column * $bump_pitch}]
  lappend spine_pads [expr {round(($x - $bump_pad / 2.0) * $dbu) - $m9_clear}] \
                     [expr {round(($x + $bump_pad / 2.0) * $dbu) + $m9_clear}]
}

set spine_m8_vss {}
foreach box [strap_boxes VSS M8] {
  if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    lappend spine_m8_vss $box
  }
}

set removed [dict create VDD 0 VSS 0]
set removed_vias 0
set crossing_vias 0
foreach net {VDD_SW VSS} {
  set spine_straps {}
  set fixed_straps {}
  foreach other $always_on {
    foreach box [strap_boxes $other M9] {
      if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
        lappend spine_straps [list $other $box]
      } elseif {[$box yMin] < $spine_high && [$box yMax] > $spine_low} {
        lappend fixed_straps $box
      }
    }
  }

  foreach north $north_row south $south_row {
    set south_straps [dict create]
    foreach box [strap_boxes $net M9 [$south getBBox]] {
      dict set south_straps "[$box xMin] [$box xMax]" $box
    }

    set candidates {}
    foreach box [strap_boxes $net M9 [$north getBBox]] {
      set key "[$box xMin] [$box xMax]"
      if {![dict exists $south_straps $key]} {
        continue
      }
      set low  [expr {[$box xMin] - $m9_clear}]
      set high [expr {[$box xMax] + $m9_clear}]
      set clear 1
      foreach {pad_low pad_high} $spine_pads {
        if {[overlap $low $high $pad_low $pad_high]} {
          set clear 0
        }
      }
      foreach strap $fixed_straps {
        if {[overlap $low $high [$strap xMin] [$strap xMax]]} {
          set clear 0
        }
      }
      set displaced {}
      foreach entry $spine_straps {
        set strap [lindex $entry 1]
        if {[overlap $low $high [$strap xMin] [$strap xMax]]} {
          lappend displaced $entry
        }
      }
      if {$clear && [llength $displaced] <= 2} {
        lappend candidates [list $box [dict get $south_straps $key] $displaced]
      }
    }
    set candidates [lsort -command {apply {{a b} {
      expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $candidates]
    if {[llength $candidates] < $spine_crossings} {
      error "pdn: [$north getName] has [llength $candidates] clear $net M9 crossings of the spine, expected $spine_crossings"
    }

    # Spread the crossings evenly over the candidates
    set step [expr {double([llength $candidates] - 1) / max(1, $spine_crossings - 1)}]
    set crossings {}
    for {set index 0} {$index < $spine_crossings} {incr index} {
      lassign [lindex $candidates [expr {int(round($index * $step))}]] upper lower displaced
      foreach entry $displaced {
        lassign $entry other strap
        foreach wire [[$block findNet $other] getSWires] {
          foreach via [$wire getWires] {
            if {[$via isVia] && [$via getBlockVia] ne "NULL" \
                && [[[$via getBlockVia] getTopLayer] getName] eq "M9" \
                && [$via xMin] >= [$strap xMin] && [$via xMax] <= [$strap xMax] \
                && [$via yMin] >= [$strap yMin] && [$via yMax] <= [$strap yMax]} {
              odb::dbSBox_destroy $via
              incr removed_vias
            }
          }
        }
        set spine_straps [lsearch -all -inline -not -exact $spine_straps $entry]
        odb::dbSBox_destroy $strap
        dict incr removed $other
      }
      join_box $net M9 [$upper xMin] [expr {[$lower yMax] - $m9_width}] \
        [$upper xMax] [expr {[$upper yMin] + $m9_width}]
      if {$net eq "VSS"} {
        foreach strap $spine_m8_vss {
          join_via VSS $via89 [expr {([$upper xMin] + [$upper xMax]) / 2}] \
            [expr {([$strap yMin] + [$strap yMax]) / 2}]
          incr crossing_vias
        }
      }
      lappend crossings [format %.3f [microns [expr {([$upper xMin] + [$upper xMax]) / 2}]]]
    }
    puts "pdn: [$north getName] and [$south getName] join $net on M9 at x [join $crossings {, }] um"
  }
}
puts [format "pdn: spine gives up %d VDD and %d VSS M9 straps, %d vias; %d M8 to M9 vias on the VSS crossings" \
  [dict get $removed VDD] [dict get $removed VSS] $removed_vias $crossing_vias]

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------

proc strap_points {net x y} {
  set half [expr {$::bump_pad / 2.0}]
  set points {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set left  [microns [$box xMin]]
      set right [microns [$box xMax]]
      if {$right > $x - $half && $left < $x + $half \
          && [microns [$box yMin]] <= $y && [microns [$box yMax]] >= $y} {
        lappend points [expr {($left + $right) / 2.0}]
      }
    }
  }
  return $points
}

set bumps [open $build/bumps.csv w]
puts $bumps "name,net,x_um,y_um,pad_um,m9_straps"
set count [dict create VDD 0 VDD_SW 0 VSS 0]
set sources [dict create VDD {} VDD_SW {} VSS {}]
for {set row [expr {-$reach_y}]} {$row <= $reach_y} {incr row} {
  set map {}
  for {set column [expr {-$reach_x}]} {$column <= $reach_x} {incr column} {
    set x [expr {$centre_x + $column * $bump_pitch}]
    set y [expr {$spine_centre + $row * $bump_pitch}]
    if {($row + $column) % 2 != 0} {
      set net VSS
    } elseif {$y > $south_top && $y < $north_bottom} {
      set net VDD
    } else {
      set net VDD_SW
    }
    set points [strap_points $net $x $y]
    set straps [llength $points]
    foreach point $points {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $point $y]
    }
    if {$straps == 0} {
      error [format "pdn: bump at %.3f %.3f um has no %s strap on M9 under its pad" $x $y $net]
    }
    set name [format "bump_r%d_c%d" [expr {$row + $reach_y}] [expr {$column + $reach_x}]]
    puts $bumps [format "%s,%s,%.3f,%.3f,%.1f,%d" $name $net $x $y $bump_pad $straps]
    dict incr count $net
    lappend map [format "%-7s" $net]
  }
  puts [format "bumps at y %7.3f: %s" $y [join $map]]
}
close $bumps

# Sign-off feeds each supply at the M9 straps under its pads. The list is
# committed as signoff/padang_mme.power.toml, which must equal this copy.
set handle [open $build/power_sources.toml w]
puts $handle "# Generated by flow/scripts/top_pdn.tcl from the bump plan: one feed point on"
puts $handle "# each M9 strap under each 20 um pad. Do not edit; copy it from the build."
puts $handle ""
puts $handle "\[power\]"
dict for {net points} $sources {
  puts $handle "sources.$net = \["
  foreach point $points {
    puts $handle "  $point,"
  }
  puts $handle "\]"
}
close $handle
puts "bumps: [dict get $count VDD_SW] VDD_SW, [dict get $count VDD] VDD, [dict get $count VSS] VSS"

write_db $build/4_pdn.odb
