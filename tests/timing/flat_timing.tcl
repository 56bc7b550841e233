# ============================================================================
# flat_timing.tcl
# Flat timing of the top and its slices at one corner
# ============================================================================

set corner       $::env(FLAT_CORNER)
set modes        $::env(FLAT_MODES)
set out          $::env(FLAT_OUT)
set project      $::env(PROJECT_ROOT)
set top_netlist  $::env(FLAT_TOP_NETLIST)
set top_spef     $::env(FLAT_TOP_SPEF)
set liberty_dir  $::env(FLAT_LIBERTY)
set slice_count  8

# Files of one session: the corner, or the corner and mode
set session $corner
if {[info exists ::env(FLAT_SESSION)]} {
  set session $::env(FLAT_SESSION)
}

set facts [open $out/$session.tsv w]
fconfigure $facts -buffering line

proc fact {mode key value} {
  puts $::facts [join [list FACT $mode $::corner $key $value] \t]
}

set failed 0
proc failure {reason} {
  puts $::facts [join [list FAIL $::corner $reason] \t]
  puts "FAIL flat_timing $::corner: $reason"
  set ::failed 1
}

# Timing on a broken link or on missing parasitics means nothing
proc stop_on_failure {} {
  if {$::failed} {
    close $::facts
    exit 1
  }
}

set started [clock seconds]
proc step {name} {
  puts "flat_timing: $name at [expr {[clock seconds] - $::started}] s"
}

proc picoseconds {seconds} {
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

proc report_to {file script} {
  sta::redirect_file_begin $file
  try {
    uplevel 1 $script
  } finally {
    sta::redirect_file_end
  }
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

set tag [dict get {slow SS fast FF} $corner]
set libraries {}
foreach flavor {RVT LVT SLVT} {
  set stem asap7sc7p5t
  foreach file [list \
      ${stem}_AO_${flavor}_${tag}_nldm_211120.lib.gz     \
      ${stem}_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz \
      ${stem}_OA_${flavor}_${tag}_nldm_211120.lib.gz     \
      ${stem}_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz \
      ${stem}_SEQ_${flavor}_${tag}_nldm_220123.lib] {
    lappend libraries $liberty_dir/$file
  }
}
foreach library $libraries {
  read_liberty $library
}

# ----------------------------------------------------------------------------
# Netlists and link
# ----------------------------------------------------------------------------

step "liberty read"
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $top_netlist
link_design padang_mme

set unresolved {}
set leaves 0
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} {
    continue
  }
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
fact all leaf_cells $leaves
fact all unresolved_cells [llength $unresolved]
foreach name [lrange $unresolved 0 19] {
  puts "unresolved: $name"
}
if {[llength $unresolved]} {
  failure "the link leaves [llength $unresolved] cells without a Liberty view, first [lindex $unresolved 0]"
}

for {set slice 0} {$slice < $slice_count} {incr slice} {
  set instance [get_cells -quiet u_slice_$slice]
  if {![llength $instance] || [$instance is_leaf]} {
    failure "u_slice_$slice is not linked to the slice netlist"
  }
}

stop_on_failure

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

step "linked"
# Every file goes into one named set, which each mode's scene then uses
read_spef -name flat $top_spef
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set spef $::env(FLAT_SLICE_SPEF)
  if {[info exists ::env(FLAT_SLICE_SPEF_$slice)]} {
    set spef $::env(FLAT_SLICE_SPEF_$slice)
  }
  puts "parasitics: u_slice_$slice from $spef"
  read_spef -name flat -path u_slice_$slice $spef
}

step "parasitics read"
# A driver counts as missed when its net reaches a load. Outputs left open
# (the tree builder's dummy loads, unused cell outputs) and unread inputs have
# no net to annotate.
report_to $out/$session.annotation.rpt {
  report_parasitic_annotation -name flat -report_unannotated
}
set handle [open $out/$session.annotation.rpt]
set lines [split [read $handle] \n]
close $handle

set counts {}
foreach line $lines {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    dict set counts $kind $count
  }
}
if {[dict size $counts] != 2} {
  failure "report_parasitic_annotation gave no counts, see $out/$session.annotation.rpt"
}

set missed {}
set partial {}
set section ""
foreach line $lines {
  if {[regexp {^Found \d+ (unannotated|partially unannotated)} $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      failure "cannot find the unannotated driver '$name'"
      continue
    }
    if {![llength $net]} {
      continue
    }
    set others [lsearch -all -inline -exact -not [get_pins -quiet -of_objects $net] $pin]
    if {[llength $others] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
      lappend missed $name
    }
  } elseif {$section eq "partially unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
    lappend partial $name
  }
}

set handle [open $out/$session.missed.txt w]
puts $handle [join [concat $missed $partial] \n]
close $handle
fact all unannotated_drivers [dict get $counts unannotated]
fact all unannotated_loaded_nets [llength $missed]
fact all partially_annotated_nets [llength $partial]
set by_level {}
foreach name [concat $missed $partial] {
  set level top
  regexp {^(u_slice_\d+)/} $name -> level
  dict incr by_level $level
}
dict for {level count} $by_level {
  puts "parasitics: $count loaded nets of $level not or partly annotated"
  fact all missed_nets_$level $count
}
if {[llength $missed] || [llength $partial]} {
  failure "parasitics miss [llength $missed] loaded nets and [llength $partial] partly ([join [lmap {level count} $by_level {string cat $level: $count}] {, }]), see $out/$session.annotation.rpt"
}

stop_on_failure

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# OpenSTA keeps one SDC for each mode. All scenes are defined before any SDC is
# read, since defining a scene after another mode's set_load crashes it.
foreach mode $modes {
  set_mode $mode
  define_scene $mode -mode $mode -liberty $libraries -spef flat
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl

# The SDC is read as sign-off reads it: from the project's root, with the mode
# in the environment. Every warning it raises is kept, since a name that
# matches nothing in the flat netlist drops its constraint.
set sdc_file [file normalize $::env(FLAT_SDC)]
cd $project
foreach mode $modes {
  set ::env(SIGNOFF_MODE)  $mode
  set ::env(SIGNOFF_CORNER) $tag
  set ::env(SIGNOFF_ROLE)   $corner
  set_mode $mode
  sta::set_cmd_scene [sta::find_scene $mode]

  # The helper refuses a second input delay with a reference pin on a port;
  # each mode has its own SDC, so its record starts empty.
  set ::clock_arrival::referenced {}

  set log $out/$corner.$mode.sdc.log
  report_to $log {
    set read_error [catch {read_sdc -mode $mode -echo $sdc_file} message]
  }
  if {$read_error} {
    failure "the SDC stops in $mode: $message"
    continue
  }
  set_propagated_clock [all_clocks]
  step "$mode constraints read"

  set handle [open $log]
  set dropped {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^Warning \d+: (\S+) line (\d+), (.*)$} $line -> file number text]} {
      puts "sdc ($mode): [file tail $file] line $number: $text"
      fact $mode sdc_warning "[file tail $file] line $number: $text"
      dict set dropped $number 1
    }
  }
  close $handle
  fact $mode sdc_lines_not_applied [dict size $dropped]
  if {[dict size $dropped]} {
    failure "SDC lines [join [dict keys $dropped] {, }] do not apply flat in $mode, see $log"
  }
}

# ----------------------------------------------------------------------------
# Register clock pins
# ----------------------------------------------------------------------------

# Flops and latches at both levels; a clock gate, whose output is a clock,
# is no register here
set registers {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] ne ""} {
    dict set registers [get_full_name $pin] 1
  }
}
set slice_registers [llength [lsearch -all -regexp [dict keys $registers] {^u_slice_\d+/}]]
fact all registers [dict size $registers]
fact all slice_registers $slice_registers
if {!$slice_registers} {
  failure "no register inside a slice"
}

# ----------------------------------------------------------------------------
# Timing by mode
# ----------------------------------------------------------------------------

set skew_limit_ps $::env(FLAT_SKEW_LIMIT_PS)
set boundary [get_pins u_slice_*/*]

# The tree's arrival at every register, taken at the clock's rising edge.
# A lockup latch is transparent while the clock is low and closes at the
# rising edge, like the flops' capture. Its falling (opening) edge, which
# the port-budget measure takes, put half a shift period (4.6 ns) into the
# shift mode's spread.
sta::worst_slack_cmd max
set latencies {}
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  if {[::clock_arrival::active_edge $vertex] eq ""} {
    continue
  }
  dict for {clock scenes} [::clock_arrival::at_vertex $vertex rise 1] {
    dict set latencies $clock $pin $scenes
  }
}
step "clock arrivals found"

foreach mode $modes {
  set scene [sta::find_scene $mode]
  if {$scene eq "NULL"} {
    continue
  }
  set_mode $mode
  sta::set_cmd_scene $scene

  # Slack
  foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack_scene $scene $side]
    set total [sta::total_negative_slack_scene_cmd $scene $side]
    if {$worst > 1e20} {
      failure "no constrained $check path in $mode"
      continue
    }
    fact $mode ${check}_wns_ps [picoseconds $worst]
    fact $mode ${check}_tns_ps [picoseconds $total]
    if {$worst < 0} {
      failure "$check slack [picoseconds $worst] ps in $mode"
    }
  }

  step "$mode slack found"

  # Paths across the slice edge
  # The full report of the worst paths through a slice pin gives their slack,
  # so that each costs one search
  set report $out/$corner.$mode.paths.rpt
  report_to $report {
    foreach {check side} {setup max hold min} {
      puts "\n# Worst $check paths, $mode, $corner"
      report_checks -path_delay $side -scenes $mode -group_path_count 10 -format end
      puts "\n# Worst $check paths across the slice edge, $mode, $corner"
      puts "BOUNDARY $check"
      report_checks -path_delay $side -scenes $mode -through $boundary \
        -group_path_count 3 -format full_clock_expanded -fields {capacitance slew fanout}
    }
  }
  set handle [open $report]
  set check ""
  set worst {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^BOUNDARY (\S+)} $line -> check]} {
      continue
    }
    if {[regexp {^# Worst} $line]} {
      set check ""
    }
    if {$check ne "" && [regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      if {![dict exists $worst $check] || $slack < [dict get $worst $check]} {
        dict set worst $check $slack
      }
    }
  }
  close $handle
  foreach check {setup hold} {
    if {[dict exists $worst $check]} {
      fact $mode boundary_${check}_ps [dict get $worst $check]
    } else {
      fact $mode boundary_${check}_ps none
      if {$mode ne "slices_off"} {
        failure "no $check path crosses the slice edge in $mode"
      }
    }
  }
  step "$mode paths reported"

  # Clock arrival over every register, per clock
  foreach clock {clk reg_clk} {
    set times {}
    if {[dict exists $latencies $clock]} {
      dict for {pin scenes} [dict get $latencies $clock] {
        if {[dict exists $scenes $mode]} {
          lappend times [list [dict get $scenes $mode] [get_full_name $pin]]
        }
      }
    }
    fact $mode ${clock}_registers [llength $times]
    if {![llength $times]} {
      failure "no register has an arrival of $clock in $mode"
      continue
    }
    # The mean arrival over the top's registers and over the slices': the
    # top's sign-off takes its port budgets from the first, this run from
    # both together
    foreach level {top slice} {
      set sum 0.0
      set count 0
      foreach item $times {
        lassign $item time name
        if {[regexp {^u_slice_\d+/} $name] == ($level eq "slice")} {
          set sum [expr {$sum + $time}]
          incr count
        }
      }
      if {$count} {
        fact $mode ${clock}_${level}_registers $count
        fact $mode ${clock}_${level}_mean_ps [picoseconds [expr {$sum / $count}]]
      }
    }
    set times [lsort -real -index 0 $times]
    # The twenty earliest and latest arrivals, for reading, not judged
    set handle [open $out/$corner.$mode.$clock.arrivals.txt w]
    puts $handle "# $clock arrivals in $mode at $corner (ps): the 20 earliest, then the 20 latest"
    foreach item [concat [lrange $times 0 19] [lrange $times end-19 end]] {
      lassign $item time name
      puts $handle [format "%8.1f  %s" [expr {$time * 1e12}] $name]
    }
    close $handle
    lassign [lindex $times 0] earliest earliest_pin
    lassign [lindex $times end] latest latest_pin
    set spread [expr {$latest - $earliest}]
    fact $mode ${clock}_latency_min_ps [picoseconds $earliest]
    fact $mode ${clock}_latency_max_ps [picoseconds $latest]
    fact $mode ${clock}_spread_ps [picoseconds $spread]
    fact $mode ${clock}_earliest $earliest_pin
    fact $mode ${clock}_latest $latest_pin
    if {$spread * 1e12 > $skew_limit_ps} {
      failure "$clock arrivals spread [picoseconds $spread] ps in $mode, over $skew_limit_ps ps ($earliest_pin to $latest_pin)"
    }

  }

  foreach check {setup hold} {
    sta::redirect_string_begin
    report_clock_skew -$check -scenes $mode -digits 1
    set text [sta::redirect_string_end]
    set clock ""
    foreach line [split $text \n] {
      if {[regexp {^Clock (\S+)} $line -> clock]} {
        continue
      }
      if {[regexp "^ *(-?\[0-9.\]+) $check skew" $line -> figure] && $clock ne ""} {
        fact $mode ${clock}_report_${check}_skew_ps $figure
      }
    }
    foreach clock {clk reg_clk} {
      if {![regexp "Clock $clock\n" $text]} {
        failure "report_clock_skew gives no $check skew for $clock in $mode"
      }
    }
  }

  # Registers that no clock reaches
  set clocked {}
  dict for {clock pins} $latencies {
    dict for {pin scenes} $pins {
      if {[dict exists $scenes $mode]} {
        dict set clocked [get_full_name $pin] 1
      }
    }
  }
  set unclocked {}
  foreach name [dict keys $registers] {
    if {![dict exists $clocked $name]} {
      lappend unclocked $name
    }
  }
  set unclocked_top [llength [lsearch -all -not -regexp $unclocked {^u_slice_\d+/}]]
  fact $mode unclocked_registers [llength $unclocked]
  fact $mode unclocked_top_registers $unclocked_top
  set handle [open $out/$corner.$mode.unclocked.txt w]
  puts $handle [join $unclocked \n]
  close $handle

  # With the slices off, case analysis holds their clock gates stopped, and
  # the gates of the top's row registers closed (their enables come through
  # the clamps), so registers without a clock are judged in the other modes
  if {$mode ne "slices_off" && [llength $unclocked]} {
    failure "[llength $unclocked] registers see no clock in $mode, see $out/$corner.$mode.unclocked.txt"
  }
}

step "done"
fact all session done
close $facts
