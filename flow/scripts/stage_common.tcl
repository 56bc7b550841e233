# ============================================================================
# stage_common.tcl
# Fence membership and reports for the stages after placement
# ============================================================================

# ----------------------------------------------------------------------------
# Fences
# ----------------------------------------------------------------------------

# Clock and repair buffers join no group when they are created, and the
# detailed placer keeps cells without a group out of every fence, so a
# buffer dropped inside a PE's fence would have to leave it. Each new cell
# whose centre lies in a fence joins that fence's group instead, so that it
# stays next to the PE it serves.
proc join_fences {} {
  set block  [ord::get_db_block]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }

  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence left bottom right top group
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined new cells joined the fence they lie in"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc picoseconds {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Mean, earliest and latest latency of the register clock pins at one corner,
# taken from the same measure that places the port budgets
proc clock_arrivals {clock corner} {
  set times {}
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies $clock]} {
    return {}
  }
  dict for {pin corners} [dict get $latencies $clock] {
    if {[dict exists $corners $corner]} {
      lappend times [dict get $corners $corner]
    }
  }
  if {[llength $times] == 0} {
    return {}
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc instance_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr count
  }
  return $count
}

# The summary keeps report_stage_timing's lines and adds each corner's setup
# and hold, the clock figures and the instance count, all in ps.
proc report_stage {stage build} {
  file mkdir $build/reports
  set prefix $build/reports/$stage
  report_stage_timing $stage $prefix.summary

  set handle [open $prefix.summary a]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts $handle [format "%-24s %s" setup_wns_${corner}_ps [picoseconds [sta::worst_slack_scene $scene max]]]
    puts $handle [format "%-24s %s" setup_tns_${corner}_ps [picoseconds [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $handle [format "%-24s %s" hold_wns_${corner}_ps  [picoseconds [sta::worst_slack_scene $scene min]]]
    puts $handle [format "%-24s %s" hold_tns_${corner}_ps  [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach corner $::corners {
      set arrivals [clock_arrivals $name $corner]
      if {$arrivals eq {}} {
        continue
      }
      lassign $arrivals count mean earliest latest
      puts $handle [format "%-24s %d" clock_sinks_${name} $count]
      puts $handle [format "%-24s %s" latency_${name}_${corner}_mean_ps [picoseconds $mean]]
      puts $handle [format "%-24s %s" latency_${name}_${corner}_min_ps  [picoseconds $earliest]]
      puts $handle [format "%-24s %s" latency_${name}_${corner}_max_ps  [picoseconds $latest]]
      puts $handle [format "%-24s %s" spread_${name}_${corner}_ps       [picoseconds [expr {$latest - $earliest}]]]
    }
  }
  puts $handle [format "%-24s %d" instances [instance_count]]
  close $handle

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
  # One corner at a time: the skew reports also count the clock gates' own
  # CLK pins, which the tree clocks early on purpose
  set handle [open ${prefix}_clock.rpt w]
  close $handle
  foreach corner $::corners {
    set handle [open ${prefix}_clock.rpt a]
    puts $handle "corner $corner"
    close $handle
    report_clock_skew -setup -scenes $corner -digits 1 >> ${prefix}_clock.rpt
    report_clock_skew -hold  -scenes $corner -digits 1 >> ${prefix}_clock.rpt
    report_clock_latency     -scenes $corner -digits 1 >> ${prefix}_clock.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

# At the top, the hold repair may use the kit's delay cells HB1xp67 to
# HB4xp67, which the stages' *xp* pattern bars for every other use. The
# operand and outlier ports need 25 to 30 ps each at FF, since their entry
# registers sit on gated leaves some 16 ps after the mean arrival that their
# budgets count from. In BUFx2 cells the tree stage added 3,030 hold buffers,
# 1,710 of them within 18 um of the west edge, where the top's cells then
# filled 95% of the rows, and detailed routing there stalled at 215
# violations after 15 passes (runs/18). An HB4xp67 gives about 37 ps at FF in
# 0.102 um2, a BUFx2 about 15 ps in 0.073 um2, and the repair picks its cell
# by delay per area: 1,497 hold cells, 714 of them there, 87% of the rows
# (runs/19). The slice keeps BUFx2 cells: its hold buffers are spread out
# and its layout routes clean with them.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
  set top_level [info exists ::env(SLICE_VIEWS)]
  if {$top_level} {
    unset_dont_use $delay_cells
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent 40
  if {$top_level} {
    set_dont_use $delay_cells
  }
}
