# ============================================================================
# padang_mme.sdc
# Top-level constraints by mode, clock and interface
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names the mode in SIGNOFF_MODE. The flow leaves scan_en free, so
# that shift paths get hold repair together with the functional ones.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

if {$mode eq "shift"} {
  set clk_period     10000.0
  set reg_clk_period 10000.0
} else {
  set clk_period     1066.7
  set reg_clk_period 5000.0
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period $clk_period     [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]

set_clock_uncertainty -setup 32.0 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  8.0  [get_clocks {clk reg_clk}]

# OCV of 5%, early and late, on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The slices' timing views come from OpenSTA's write_timing_model, which gives
# each output one clock-to-output arc: the late (max) arrival of the slice
# alone. Hold at this level needs the early one. Timed alone without derates
# (runs/20), the early arrival at the slices' outputs is at least 0.945 of the
# late one at FF, 0.935 at TT and 0.918 at SS; the early derate on the slices'
# arcs is 0.95 times that, rounded down. Without it, this level timed the
# slice 3 row paths 8.4 ps better than flat timing did (+6.2 against -2.2 ps
# at FF). A session without a corner name (the flow's, which holds several
# corners and mends hold at FF; the hand-off's) takes the FF figure. Flat
# timing reads the slices' own cells, so there is no macro to derate.
set slice_early_derates {FF 0.895 TT 0.885 SS 0.870}
set slice_corner FF
if {[info exists ::env(SIGNOFF_CORNER)]} {
  set slice_corner $::env(SIGNOFF_CORNER)
}
set slice_macros {}
foreach cell [get_cells -quiet [lmap slice {0 1 2 3 4 5 6 7} {string cat u_slice_$slice}]] {
  if {![string is true [get_property $cell is_hierarchical]]} {
    lappend slice_macros $cell
  }
}
if {[llength $slice_macros]} {
  set_timing_derate -early [dict get $slice_early_derates $slice_corner] -cell_delay $slice_macros
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# scan_en selects the scan path of every flop and opens every clock gate
if {$mode in {func slices_off}} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# With the slices off, isolation holds every clamp closed and the slice clock
# gates are stopped: the clamps' enabling inputs and the gates' outputs are 0.
if {$mode eq "slices_off"} {
  set_case_analysis 0 [get_pins u_isolation_clamps/*.u_and/B]
  set_case_analysis 0 [get_pins u_slice_clock_control/*.u_slice_gate/u_icg/GCLK]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside     [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Flat timing of the whole engine (runs/16) timed ten weight buffer entries
# from weight_data 6 to 7 ps worse at FF than sign-off at this level, which
# reads the slices as macros: -3.6 ps flat against at least +3.9 ps here. The
# cause is not traced; the later mean arrival over the slices' registers
# that flat timing counts the budgets from would move hold the other way
# (runs/18). The flow therefore mends the hold of the clk inputs against a
# budget 10 ps earlier than the specification's 0 ps minimum. Sign-off, flat
# timing and the hand-off views keep the specification's 0 ps. The hold
# repair at this level uses the kit's delay cells (stage_common.tcl), so the
# margin costs about 200 hold cells at the spine's west end, not 470.
set core_input_min 0.0
if {$mode eq "flow"} {
  set core_input_min -10.0
}

# ----------------------------------------------------------------------------
# Operand ports, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 480.0 [get_ports {act_valid act_data* weight_valid weight_data*}]
set_input_delay  {*}$core_outside -min $core_input_min [get_ports {act_valid act_data* weight_valid weight_data*}]
set_output_delay {*}$core_outside -max 480.0 [get_ports {act_ready weight_ready}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {act_ready weight_ready}]

# ----------------------------------------------------------------------------
# Outlier port, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 430.0 [get_ports {outlier_valid outlier_data*}]
set_input_delay  {*}$core_outside -min $core_input_min [get_ports {outlier_valid outlier_data*}]
set_output_delay {*}$core_outside -max 430.0 [get_ports outlier_ready]
set_output_delay {*}$core_outside -min 0.0   [get_ports outlier_ready]

# ----------------------------------------------------------------------------
# Result port, clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$core_outside -max 530.0 [get_ports result_ready]
set_input_delay  {*}$core_outside -min $core_input_min [get_ports result_ready]
set_output_delay {*}$core_outside -max 530.0 [get_ports {result_valid result_data*}]
set_output_delay {*}$core_outside -min 0.0   [get_ports {result_valid result_data*}]

# ----------------------------------------------------------------------------
# Power handshake, clk
# ----------------------------------------------------------------------------

# pwr_sleep_ack is a registered output read by the board's controller
set_output_delay {*}$core_outside -max 530.0 [get_ports pwr_sleep_ack]
set_output_delay {*}$core_outside -min 0.0   [get_ports pwr_sleep_ack]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester drives scan_in and scan_en a quarter period after the edge and
# samples scan_out a quarter period before the next one.
set scan_delay [expr {$clk_period / 4.0}]
set_input_delay  {*}$core_outside -max $scan_delay [get_ports {scan_en scan_in*}]
set_input_delay  {*}$core_outside -min 0.0             [get_ports scan_en]
set_input_delay  {*}$core_outside -min $core_input_min [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0         [get_ports scan_out*]

set reg_scan_delay [expr {$reg_clk_period / 4.0}]
set_input_delay  {*}$register_outside -max $reg_scan_delay [get_ports reg_scan_in]
set_input_delay  {*}$register_outside -min 0.0             [get_ports reg_scan_in]
set_output_delay {*}$register_outside -max $reg_scan_delay [get_ports reg_scan_out]
set_output_delay {*}$register_outside -min 0.0             [get_ports reg_scan_out]

# scan_en changes only in shift, where sign-off times it against 10 ns. The
# flow's combined mode would time its tree to every scan flop and slice pin at
# the functional period, which it cannot meet and which means nothing; it
# keeps the hold checks, so that shift paths get hold repair. The fanout limit
# has the flow buffer it and the resets like any other high-fanout net.
#
# Likewise the scan outputs: in the functional modes scan_en = 0 holds them at
# 0 through their gates, and in shift the 10 ns clock leaves the latch-to-port
# path nine nanoseconds. The combined mode would time it at the functional
# period from the slices' lockup latches, which open at the falling edge.
if {$mode eq "flow"} {
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [get_ports scan_out*]
  set_max_fanout 24 [current_design]
}

# ----------------------------------------------------------------------------
# Register port, reg_clk
# ----------------------------------------------------------------------------

set_input_delay  {*}$register_outside -max 2000.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  {*}$register_outside -min 0.0    [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay {*}$register_outside -max 2000.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$register_outside -min 0.0    [get_ports {cfg_ack cfg_rdata*}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# The resets assert asynchronously and release through their synchronizers;
# the power controls enter through two-flop synchronizers. Each path keeps a
# bound of one core period and has no hold check.
set asynchronous_inputs [get_ports {rst_n reg_rst_n pwr_sleep_req pwr_rail_ok}]
set_max_delay 1000.0 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# ----------------------------------------------------------------------------
# Register port crossings
# ----------------------------------------------------------------------------

# Request into clk: the registered request enters a two-flop synchronizer
set_max_delay 1000.0 -ignore_clock_latency \
  -from [get_pins u_register_port/request_held*/CLK] \
  -to   [get_pins u_register_port/u_request_sync/sync_meta*/D]
set_false_path -hold \
  -from [get_pins u_register_port/request_held*/CLK] \
  -to   [get_pins u_register_port/u_request_sync/sync_meta*/D]

# Captured address, write flag and data into clk: held stable from before the
# synchronized request rises, which is at least two clk cycles after they load
set_max_delay 1000.0 -ignore_clock_latency \
  -from [get_pins u_register_port/captured_*/CLK] -to [get_clocks clk]
set_false_path -hold \
  -from [get_pins u_register_port/captured_*/CLK] -to [get_clocks clk]

# Acknowledge into reg_clk: the flag enters a two-flop synchronizer
set_max_delay 1000.0 -ignore_clock_latency \
  -from [get_pins u_register_port/acknowledge_flag*/CLK] \
  -to   [get_pins u_register_port/u_acknowledge_sync/sync_meta*/D]
set_false_path -hold \
  -from [get_pins u_register_port/acknowledge_flag*/CLK] \
  -to   [get_pins u_register_port/u_acknowledge_sync/sync_meta*/D]

# Acknowledge back into clk: the synchronized flag enters a two-flop
# synchronizer, which an access waits on
set_max_delay 1000.0 -ignore_clock_latency \
  -from [get_pins u_register_port/u_acknowledge_sync/sync_out*/CLK] \
  -to   [get_pins u_register_port/u_return_sync/sync_meta*/D]
set_false_path -hold \
  -from [get_pins u_register_port/u_acknowledge_sync/sync_out*/CLK] \
  -to   [get_pins u_register_port/u_return_sync/sync_meta*/D]

# Read data into reg_clk: the hold register is loaded with the flag's rise,
# only once reg_clk has seen the previous flag fall, and is read two reg_clk
# cycles after the synchronized flag
set_max_delay 1000.0 -ignore_clock_latency \
  -from [get_pins u_register_port/read_hold*/CLK] -to [get_clocks reg_clk]
set_false_path -hold \
  -from [get_pins u_register_port/read_hold*/CLK] -to [get_clocks reg_clk]
