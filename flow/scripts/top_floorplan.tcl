# ============================================================================
# top_floorplan.tcl
# Top die, slice rows, spine, pins and taps
# ============================================================================

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl

set build $::env(STAGE_BUILD)

read_verilog $build/1_synth.v
link_design padang_mme
read_sdc $project/constraints/padang_mme.sdc

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc port_bits {patterns} {
  return [llength [get_ports $patterns]]
}

proc layer_pitch {name} {
  return [microns [[$::tech findLayer $name] getPitch]]
}

# ----------------------------------------------------------------------------
# Grids
# ----------------------------------------------------------------------------

# Slices and channels sit on a common multiple of the site (0.054 um) and the
# M5 track pitch (0.048 um), so that the slice pins land on the top's M5
# tracks in every copy, mirrored or not.
set site_width   0.054
set row_height   0.270
set column_grid  0.432

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_near {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# ----------------------------------------------------------------------------
# Slice master
# ----------------------------------------------------------------------------

set slice_master [$db findMaster mme_slice]
if {$slice_master eq "NULL" || ![$slice_master isBlock]} {
  error "floorplan: no block master mme_slice; set SLICE_VIEWS"
}
set slice_width  [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mme_slice"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
  error "floorplan: found [llength $slices] mme_slice instances, expected 8"
}
set slice_count [llength $slices]
set slice_columns [expr {$slice_count / 2}]

# ----------------------------------------------------------------------------
# Channels and spine
# ----------------------------------------------------------------------------

set channel_target  8.0
set channel_limit   10.0
set channel [snap_near $channel_target $column_grid]
if {$channel > $channel_limit} {
  error "floorplan: channel $channel um is above $channel_limit um"
}

# West edge: every operand pin and the clock and reset, at a two-track pitch
# on M4 and M6 along the spine.
set west_patterns {act_* weight_* outlier_* clk rst_n}
set west_pins     [port_bits $west_patterns]
set pins_per_um   [expr {1.0 / (2 * [layer_pitch M4]) + 1.0 / (2 * [layer_pitch M6])}]
set west_height   [expr {$west_pins / $pins_per_um}]

# Worst horizontal cut, at the west end: the weight lanes of every slice, the
# broadcast beat, the partial bus, the result chain and each slice's clock
# and handshake wires. Half of the M4 and M6 tracks are kept for the spine's
# own wiring.
set beat_bits 0
foreach pin {op_valid op_scale op_index* op_first op_last op_tile op_act*} {
  incr beat_bits [llength [get_pins [lindex $slices 0]/$pin]]
}
set partial_bits [llength [get_pins [lindex $slices 0]/partial_data*]]
set control_bits 0
foreach pin {clk partial_valid partial_credit row_valid row_credit busy} {
  incr control_bits [llength [get_pins [lindex $slices 0]/$pin]]
}
set cut_nets [expr {[port_bits weight_data*] + $beat_bits + $partial_bits \
                    + [port_bits result_data*] + $slice_count * $control_bits}]
set tracks_per_um [expr {1.0 / [layer_pitch M4] + 1.0 / [layer_pitch M6]}]
set cut_usage     0.5
set cut_height    [expr {$cut_nets / ($tracks_per_um * $cut_usage)}]

# Cell area. The channels keep rows only in a band next to the spine: the
# always-on rail reaches a channel through one M7 and one M9 strap, and the
# first routed top, with cells down to the channel mouths, dropped 4% there.
# The spine and the bands hold the top's cells as routed (synthesis plus a
# quarter, 6,324 um2 against 5,104 on the first routed top) at 55%.
set synth_area 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    set synth_area [expr {$synth_area + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  }
}
set cell_growth        1.25
set target_utilization 0.55
set channel_band       20.0
set halo_x [expr {8 * $site_width}]
set halo_y $row_height
set row_width  [expr {$slice_columns * $slice_width + ($slice_columns - 1) * $channel}]
set band_area  [expr {2 * ($slice_columns - 1) * ($channel - 2 * $halo_x) * $channel_band}]
set area_height [expr {($synth_area * $cell_growth / $target_utilization - $band_area) / $row_width \
                       + 2 * $halo_y}]

set spine_minimum 36.0
set spine [expr {max($spine_minimum, $west_height, $cut_height, $area_height)}]
set spine [snap_up $spine [expr {2 * $row_height}]]

puts [format "spine: %d west pins need %.1f um, %d nets in the worst cut need %.1f um, %.0f um2 of cells need %.1f um, spine %.2f um" \
  $west_pins $west_height $cut_nets $cut_height $synth_area $area_height $spine]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The margin holds the pins and keeps the slices off the die edge. The die is
# symmetric about the spine, so its centre line is the middle bump row.
set margin_x [expr {3 * $column_grid}]
set margin_y [expr {4 * $row_height}]

set core_width  [expr {$slice_columns * $slice_width + ($slice_columns - 1) * $channel}]
set core_height [expr {2 * $slice_height + $spine}]
set die_width   [expr {$core_width + 2 * $margin_x}]
set die_height  [expr {$core_height + 2 * $margin_y}]

set bump_pitch 45.0
set bump_pad   20.0
set bump_rows  [expr {2 * int(($die_height / 2 - $bump_pad / 2) / $bump_pitch) + 1}]
set bump_columns [expr {2 * int(($die_width / 2 - $bump_pad / 2) / $bump_pitch) + 1}]
if {$bump_rows < 3 || $bump_columns < 3} {
  error "floorplan: die $die_width x $die_height um holds no bump row each side of the spine"
}

puts [format "die: %.3f x %.3f um (aspect %.3f), slice %.3f x %.3f um, channel %.3f um, bumps %d x %d" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $channel \
  $bump_columns $bump_rows]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      asap7sc7p5t

source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Constant inputs of kept sub-modules share one tie cell per module; each
# load gets a tie of its own, so that no tie drives a long net
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_R/H

# Top signals route up to M7; only M7 crosses the slices
set_routing_layers -signal M1-M7

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# North row R0 with its pin edge down on the spine, south row MX with its pin
# edge up. Copies 0 to 3 run west to east in the north row, 4 to 7 below.
set spine_bottom [expr {$margin_y + $slice_height}]
set spine_top    [expr {$spine_bottom + $spine}]
set spine_centre [expr {($spine_bottom + $spine_top) / 2.0}]

foreach name $slices {
  regexp {(\d+)$} $name -> index
  set column [expr {$index % $slice_columns}]
  set x [expr {$margin_x + $column * ($slice_width + $channel)}]
  if {$index < $slice_columns} {
    set y $spine_top
    set orientation R0
  } else {
    set y $margin_y
    set orientation MX
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%s: %s at %.3f %.3f" $name [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# The margin between a slice and the die edge holds no row and no pin. The
# router used it on the first routed top to run pin wires from the crowded
# mouth of a south channel under the next slice, and 37 markers stayed there
# through the stubborn passes. Routing obstructions on M1 to M7 close it
# beside every slice; the channel mouths stay open for the pins.
set die_box [$block getDieArea]
set closed 0
foreach name $slices {
  set box [[$block findInst $name] getBBox]
  set strips {}
  if {[$box yMin] - [$die_box yMin] <= round(($margin_y + 0.01) * $dbu)} {
    lappend strips [list [$box xMin] [$die_box yMin] [$box xMax] [$box yMin]]
  }
  if {[$die_box yMax] - [$box yMax] <= round(($margin_y + 0.01) * $dbu)} {
    lappend strips [list [$box xMin] [$box yMax] [$box xMax] [$die_box yMax]]
  }
  if {[$box xMin] - [$die_box xMin] <= round(($margin_x + 0.01) * $dbu)} {
    lappend strips [list [$die_box xMin] [$box yMin] [$box xMin] [$box yMax]]
  }
  if {[$die_box xMax] - [$box xMax] <= round(($margin_x + 0.01) * $dbu)} {
    lappend strips [list [$box xMax] [$box yMin] [$die_box xMax] [$box yMax]]
  }
  foreach strip $strips {
    lassign $strip x1 y1 x2 y2
    if {$x2 <= $x1 || $y2 <= $y1} {
      continue
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    incr closed
  }
}
puts "floorplan: $closed margin strips beside the slices closed to routing"

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows remain only in the spine and in each channel's band next to it. The
# halo keeps the top's cells a site row off the slice edges. The south pins'
# buffers then stand at the band's end, up to 100 um from their pins.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

set band_low  [expr {round(($spine_bottom - $channel_band) * $dbu)}]
set band_high [expr {round(($spine_top + $channel_band) * $dbu)}]
set removed_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $band_low || [$box yMin] >= $band_high} {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "floorplan: $removed_rows channel rows beyond [format %.0f $channel_band] um from the spine removed"

tapcell \
  -distance        25 \
  -tapcell_master  TAPCELL_ASAP7_75t_R \
  -endcap_master   TAPCELL_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# The clock enters on the spine's centre line, on an M4 track, shaped as
# place_pins shapes the other M4 pins (84 nm along the track, one wire wide
# across it). The first routed top had it 24 nm along and 300 nm across,
# half outside the die, and five M4 markers stayed at it.
set m4_offset 0.012
set clk_y [expr {$m4_offset + round(($spine_centre - $m4_offset) / [layer_pitch M4]) * [layer_pitch M4]}]
place_pin -pin_name clk -layer M4 -location [list 0.042 $clk_y] -pin_size {0.084 0.024}

# Operand ports on the west end and results on the east end of the spine
set spine_region [format "%.3f-%.3f" [expr {$spine_bottom + 1.0}] [expr {$spine_top - 1.0}]]
set_io_pin_constraint -pin_names {act_* weight_* outlier_* rst_n} -region left:$spine_region
set_io_pin_constraint -pin_names {result_*}                       -region right:$spine_region

# Register port, power handshake and scan at the mouths of the south row's
# channels: scan and power in the west channel, the request half of the
# register port in the middle and its answer with the reg_clk pins in the east.
set south_groups {
  {scan_* pwr_*}
  {cfg_req cfg_write cfg_addr* cfg_wdata*}
  {cfg_ack cfg_rdata* reg_*}
}
for {set channel_index 0} {$channel_index < $slice_columns - 1} {incr channel_index} {
  set left  [expr {$margin_x + ($channel_index + 1) * $slice_width + $channel_index * $channel}]
  set right [expr {$left + $channel}]
  set_io_pin_constraint -pin_names [lindex $south_groups $channel_index] \
    -region [format "bottom:%.3f-%.3f" [expr {$left + 0.2}] [expr {$right - 0.2}]]
}

place_pins \
  -hor_layers            {M4 M6} \
  -ver_layers            M5 \
  -min_distance          2 \
  -min_distance_in_tracks \
  -corner_avoidance      0

write_db $build/2_floorplan.odb
