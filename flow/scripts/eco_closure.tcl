# ============================================================================
# eco_closure.tcl
# Last setup misses by flavour, on sign-off's extraction
# ============================================================================
#
# The ECO stage's rounds (eco.tcl, eco_hold.tcl) time the flow's own
# extraction in a session that holds the slow and the fast corner and reads
# the SDC before the parasitics. The port budgets' reference pin
# (at_mean_arrival) is then chosen on clock arrivals without wires, and can be
# another register than the one that sign-off chooses, whose clock may arrive
# over 10 ps earlier, so an output that the rounds pass can miss in sign-off.
# The SDC's second reference, the mean clock arrival of the hand-off's chip
# shell, is held in the same way (CLOSURE_PORT_GOAL below).
#
# This step times as sign-off does: one corner a session, sign-off's own
# extraction of the database (read before the SDC), and the SDC in each
# sign-off mode (SIGNOFF_MODE, SIGNOFF_CORNER). It changes no wire and moves
# no cell.
#
#   ECO_CLOSURE_STEP = setup: at SS, for each endpoint under the goal, the
#     combinational cells of its worst path take the next faster flavour of
#     the same size (RVT to LVT, LVT to SLVT), slowest stage first. A swap
#     stays only if the endpoint gains and the worst setup does not fall.
#     Registers keep their flavour, the reset synchronisers among them. The
#     database is written back, with fill placed again, since a filler next
#     to a cell must share its implant (as in eco.tcl).
#   ECO_CLOSURE_STEP = hold: at FF, the worst hold of the mode; the step
#     fails when it is below 0, the specification's bar, so that a swap that
#     costs hold stops the build before sign-off.
#
# Both steps fail when the worst slack they end with is below
# ECO_CLOSURE_FLOOR (ps, default 0); make eco-closure-bad sets it above the
# hold that the ECO has, to see the check fail.
#
# Every swap is written to reports/8_eco_closure.tsv.

source $::env(PROJECT_ROOT)/flow/scripts/load.tcl
source $::env(PROJECT_ROOT)/flow/scripts/common.tcl
source $::env(PROJECT_ROOT)/flow/scripts/stage_common.tcl

set build  $::env(STAGE_BUILD)
set design $::env(STAGE_DESIGN)
set step   $::env(ECO_CLOSURE_STEP)
set mode   $::env(SIGNOFF_MODE)
set corner $::env(SIGNOFF_CORNER)

# Margin over sign-off's 0 ps that the setup step leaves, in ps
set setup_goal 3.0
set floor 0.0
if {[info exists ::env(ECO_CLOSURE_FLOOR)]} {
  set floor $::env(ECO_CLOSURE_FLOOR)
}

read_db $build/8_eco.odb
read_spef $::env(ECO_CLOSURE_SPEF)
set ::clock_tree_built 1
read_sdc $project/constraints/$design.sdc

set block   [ord::get_db_block]
set library [ord::get_db]

proc endpoint_slack {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports $name]
  }
  return [get_property $pin slack_max]
}

if {$step eq "hold"} {
  set hold [picoseconds [sta::worst_slack_cmd min]]
  puts "eco closure: $mode at $corner, hold $hold ps"
  if {$hold < $floor} {
    puts "eco closure: FAIL: hold below $floor ps in $mode at $corner"
    exit 1
  }
  exit 0
}

if {$step ne "setup"} {
  puts "eco closure: FAIL: unknown step '$step'"
  exit 1
}

proc faster_flavour {master} {
  if {[regexp {^(.*)_R$} $master -> stem]} {
    return ${stem}_L
  }
  if {[regexp {^(.*)_L$} $master -> stem]} {
    return ${stem}_SL
  }
  return ""
}

puts "eco closure: $mode at $corner, before, setup [picoseconds [sta::worst_slack_cmd max]] ps"

set report [open $build/reports/8_eco_closure.tsv a]
set swaps 0

# Rounds of swaps on the worst path of each endpoint under the goal, among
# the endpoints that 'to' names (all when empty); 'offset' is subtracted from
# each endpoint's slack before it is compared with the goal.
proc swap_rounds {goal to offset} {
  global block library report mode swaps
  for {set round 1} {$round <= 4} {incr round} {
    set found {}
    set limit [expr {$goal + $offset}]
    if {[llength $to]} {
      set ends [find_timing_paths -path_delay max -slack_max $limit -to $to \
                  -group_path_count 200 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -path_delay max -slack_max $limit \
                  -group_path_count 200 -endpoint_path_count 1]
    }
    foreach end $ends {
      # The path's combinational driving pins, slowest stage first
      set stages {}
      set previous ""
      foreach point [get_property $end points] {
        set pin     [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [llength [get_pins -quiet [get_full_name $pin]]]
            && [get_property $pin direction] eq "output"} {
          set cell [get_cells -of_objects $pin]
          set inst [$block findInst [get_full_name $cell]]
          if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
            lappend stages [list [get_full_name $cell] [expr {$arrival - $previous}]]
          }
        }
        set previous $arrival
      }
      lappend found [list [get_full_name [get_property $end endpoint]] [lsort -real -decreasing -index 1 $stages]]
    }
    puts "eco closure: round $round, [llength $found] endpoints under $goal ps of setup (offset $offset ps)"

    set changed 0
    foreach item $found {
      lassign $item endpoint stages
      foreach stage $stages {
        set name [lindex $stage 0]
        set cell [$block findInst $name]
        set master [[$cell getMaster] getName]
        set faster [faster_flavour $master]
        if {$faster eq "" || [$library findMaster $faster] eq "NULL"} {
          continue
        }
        set setup_before    [sta::worst_slack_cmd max]
        set endpoint_before [endpoint_slack $endpoint]
        $cell swapMaster [$library findMaster $faster]
        set setup_after    [sta::worst_slack_cmd max]
        set endpoint_after [endpoint_slack $endpoint]
        if {$endpoint_after > $endpoint_before && $setup_after >= $setup_before} {
          puts [format "eco closure: %s %s to %s, %s %.2f to %.2f ps" $name $master $faster \
                  $endpoint $endpoint_before $endpoint_after]
          puts $report [join [list $mode $name $master $faster $endpoint \
                                [format %.2f $endpoint_before] [format %.2f $endpoint_after]] \t]
          incr swaps
          incr changed
          if {$endpoint_after - $offset >= $goal} {
            break
          }
        } else {
          $cell swapMaster [$library findMaster $master]
        }
      }
    }
    if {$changed == 0} {
      break
    }
  }
}

swap_rounds $setup_goal {} 0.0

# The hand-off's chip shell (tests/integration) times the clk output ports
# against a chip register at the mean clock arrival of the top's registers,
# while sign-off's budgets count from the register nearest that mean
# (at_mean_arrival), whose capture edge comes later. On run 23's ECO the
# shell read act_ready at -27.4 ps where sign-off read +7.5 ps. An output
# delay with a reference pin counts from that pin's late arrival, so the clk
# outputs keep port_goal over the shell's reference too: their slack here,
# less the reference register's late clock arrival over the mean arrival.
# The shell reads the view's arcs, which came out up to 7 ps slower than
# the paths here on run 23's ECO; port_goal covers that.
set port_goal 10.0
if {$mode ne "shift"} {
  set reference ""
  foreach key [array names ::clock_arrival::chosen clk,*] {
    set reference $::clock_arrival::chosen($key)
  }
  if {$reference eq ""} {
    puts "eco closure: FAIL: no budget reference register for clk"
    exit 1
  }
  set capture {}
  dict for {key time} [::clock_arrival::edges [lindex [$reference vertices] 0] rise max] {
    if {[lindex $key 0] eq "clk"} {
      lappend capture [sta::time_sta_ui $time]
    }
  }
  if {![llength $capture]} {
    puts "eco closure: FAIL: no capture arrival at [sta::get_full_name $reference]"
    exit 1
  }
  set offset [expr {[tcl::mathfunc::max {*}$capture] - [mean_clock_arrival clk]}]
  puts [format "eco closure: %s at %s, budget reference %s, late arrival %.1f ps, mean %.1f ps, offset %.1f ps" \
          $mode $corner [sta::get_full_name $reference] [tcl::mathfunc::max {*}$capture] [mean_clock_arrival clk] $offset]
  set outputs {}
  foreach port [all_outputs] {
    lappend outputs $port
  }
  swap_rounds $port_goal $outputs [expr {max($offset, 0.0)}]
}
close $report
set setup [picoseconds [sta::worst_slack_cmd max]]
puts "eco closure: $mode at $corner, $swaps cells made faster, setup $setup ps"

if {$swaps > 0} {
  remove_fillers
  filler_placement [list \
    FILLER_ASAP7_75t_R  FILLERxp5_ASAP7_75t_R \
    FILLER_ASAP7_75t_L  FILLERxp5_ASAP7_75t_L \
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL]
  global_connect
  check_placement -verbose
  write_db $build/8_eco.odb
}
if {$setup < $floor} {
  puts "eco closure: FAIL: setup below $floor ps in $mode at $corner"
  exit 1
}
