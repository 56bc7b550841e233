# ============================================================================
# chip_timing.tcl
# Engine block timed from its views in a chip shell
# ============================================================================

# Every line this session prints is a tab-separated record. The check fails on
# any other line, so a warning of the timer stops it too.
proc record {args} {
  puts [join $args \t]
}

set project $::env(PROJECT_ROOT)

# The engine's late view serves setup, its early view hold; the kit's cells
# serve both
read_liberty -max $::env(INTEGRATION_LIBERTY)
read_liberty -min $::env(INTEGRATION_EARLY_LIBERTY)
read_liberty $::env(INTEGRATION_KIT_LIBERTY)
read_verilog $project/tests/integration/chip_wrapper.v
link_design chip_wrapper

set ::engine_arrival(clk)     $::env(INTEGRATION_ARRIVAL_CLK)
set ::engine_arrival(reg_clk) $::env(INTEGRATION_ARRIVAL_REG_CLK)
read_sdc $project/tests/integration/chip.sdc

# ----------------------------------------------------------------------------
# Constraints as the timer holds them
# ----------------------------------------------------------------------------

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
  -no_clock -multiple_clock -loops -generated_clocks
set text [sta::redirect_string_end]
foreach line [split [string trimright $text \n] \n] {
  if {[string trim $line] ne ""} {
    record CHECK [string trim $line]
  }
}

foreach clock [all_clocks] {
  set sources [lmap source [get_property $clock sources] { get_full_name $source }]
  record CLOCK [get_name $clock] [get_property $clock period] [get_property $clock is_propagated] \
    [get_property $clock is_virtual] [join $sources " "]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Worst slack of the paths from an input or to an output, in ps; none when the
# port starts or ends no timed path
proc port_slack {port side} {
  if {[get_property $port direction] eq "input"} {
    set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  }
  set worst none
  foreach end $ends {
    set slack [sta::time_sta_ui [$end slack]]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne "none"} {
    set worst [format %.1f $worst]
  }
  return $worst
}

foreach port [get_ports *] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    record PORT [get_full_name $port] [get_property $port direction] clock clock $value
  } else {
    record PORT [get_full_name $port] [get_property $port direction] \
      [port_slack $port max] [port_slack $port min] $value
  }
}

# Early and late arrival at every output that a clock launches, with the
# shell's derates, for comparison with the engine's own timing
foreach port [all_outputs] {
  set name [get_full_name $port]
  set early none
  set late none
  foreach end [find_timing_paths -path_delay min -to $port -group_path_count 100 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end data_arrival_time]]
    if {$early eq "none" || $value < $early} {
      set early $value
    }
  }
  foreach end [find_timing_paths -path_delay max -to $port -group_path_count 100 -endpoint_path_count 1] {
    set value [sta::time_sta_ui [$end data_arrival_time]]
    if {$late eq "none" || $value > $late} {
      set late $value
    }
  }
  if {$early ne "none"} {
    set early [format %.2f $early]
  }
  if {$late ne "none"} {
    set late [format %.2f $late]
  }
  record ARRIVAL $name $early $late
}

record WORST setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
record WORST hold  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
record DONE
