# ============================================================================
# chip.sdc
# Chip-side budgets around the engine block, func mode
# ============================================================================

# The engine's views are in ps and fF; the timer stops on any other scale
set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk     -period 1066.7 [get_ports clk]
create_clock -name reg_clk -period 5000.0 [get_ports reg_clk]

# The block's arcs start at its clock pins and hold its own tree, so its
# clocks are propagated from the pins, which the shell reaches at time 0
set_propagated_clock [get_clocks {clk reg_clk}]

# The chip's registers that face the engine. Every port budget counts from
# the mean clock arrival at the engine's registers, so these virtual clocks
# carry that arrival, which the hand-off gives beside each Liberty view.
create_clock -name chip_clk     -period 1066.7
create_clock -name chip_reg_clk -period 5000.0
set_clock_latency $::engine_arrival(clk)     [get_clocks chip_clk]
set_clock_latency $::engine_arrival(reg_clk) [get_clocks chip_reg_clk]

set_clock_uncertainty -setup 32.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# clk and reg_clk are asynchronous, and every crossing between them lies
# inside the engine behind its synchronizers
set_clock_groups -asynchronous -group {clk chip_clk} -group {reg_clk chip_reg_clk}

# OCV of 5%, early and late, on every arc, the engine's included. The
# engine's views carry no derate of their own, since write_timing_model sets
# the derates aside: its late view gives each output the late arrival of the
# block alone, and its early view (read with read_liberty -min) the early
# one, so that hold at the chip's registers counts from the block's earliest
# path. Its setup and hold arcs are single values and are not
# derated here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# scan_en is 0 in functional use; the block's scan gates then hold scan_out at 0
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

# As in the engine's own constraints, BUFx2 drives every data input and every
# output drives 4 fF. The clock pins stay undriven, because the arrival above
# counts from the pins.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4.0 [all_outputs]

# ----------------------------------------------------------------------------
# Operand ports, clk
# ----------------------------------------------------------------------------

# The operand buffers take 480 ps of the cycle on the chip's side, and each
# ready flag has the budget of its data
set_input_delay  -clock chip_clk -max 480.0 [get_ports {act_valid act_data* weight_valid weight_data*}]
set_input_delay  -clock chip_clk -min 0.0   [get_ports {act_valid act_data* weight_valid weight_data*}]
set_output_delay -clock chip_clk -max 480.0 [get_ports {act_ready weight_ready}]
set_output_delay -clock chip_clk -min 0.0   [get_ports {act_ready weight_ready}]

# ----------------------------------------------------------------------------
# Outlier port, clk
# ----------------------------------------------------------------------------

# The outlier source takes 430 ps of the cycle, outlier_ready included
set_input_delay  -clock chip_clk -max 430.0 [get_ports {outlier_valid outlier_data*}]
set_input_delay  -clock chip_clk -min 0.0   [get_ports {outlier_valid outlier_data*}]
set_output_delay -clock chip_clk -max 430.0 [get_ports outlier_ready]
set_output_delay -clock chip_clk -min 0.0   [get_ports outlier_ready]

# ----------------------------------------------------------------------------
# Result port, clk
# ----------------------------------------------------------------------------

# The result receiver takes 530 ps of the cycle, result_ready included
set_input_delay  -clock chip_clk -max 530.0 [get_ports result_ready]
set_input_delay  -clock chip_clk -min 0.0   [get_ports result_ready]
set_output_delay -clock chip_clk -max 530.0 [get_ports {result_valid result_data*}]
set_output_delay -clock chip_clk -min 0.0   [get_ports {result_valid result_data*}]

# ----------------------------------------------------------------------------
# Power handshake
# ----------------------------------------------------------------------------

# pwr_sleep_ack is registered on clk and read by the board's power
# controller with the result port's 530 ps
set_output_delay -clock chip_clk -max 530.0 [get_ports pwr_sleep_ack]
set_output_delay -clock chip_clk -min 0.0   [get_ports pwr_sleep_ack]

# The resets and power controls are asynchronous. Each keeps the engine's
# bound of 1.0 ns from its pin and has no hold check.
set asynchronous_inputs [get_ports {rst_n reg_rst_n pwr_sleep_req pwr_rail_ok}]
set_max_delay 1000.0 -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------

# The tester drives the scan inputs a quarter period after the edge and
# samples the outputs a quarter period before the next one
set_input_delay  -clock chip_clk -max 266.7 [get_ports {scan_en scan_in*}]
set_input_delay  -clock chip_clk -min 0.0   [get_ports {scan_en scan_in*}]
set_output_delay -clock chip_clk -max 266.7 [get_ports scan_out*]
set_output_delay -clock chip_clk -min 0.0   [get_ports scan_out*]

set_input_delay  -clock chip_reg_clk -max 1250.0 [get_ports reg_scan_in]
set_input_delay  -clock chip_reg_clk -min 0.0    [get_ports reg_scan_in]
set_output_delay -clock chip_reg_clk -max 1250.0 [get_ports reg_scan_out]
set_output_delay -clock chip_reg_clk -min 0.0    [get_ports reg_scan_out]

# ----------------------------------------------------------------------------
# Register port, reg_clk
# ----------------------------------------------------------------------------

# The register requester takes 2.0 ns of the 5 ns cycle each way
set_input_delay  -clock chip_reg_clk -max 2000.0 [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay  -clock chip_reg_clk -min 0.0    [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_output_delay -clock chip_reg_clk -max 2000.0 [get_ports {cfg_ack cfg_rdata*}]
set_output_delay -clock chip_reg_clk -min 0.0    [get_ports {cfg_ack cfg_rdata*}]
