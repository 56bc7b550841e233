# padang_mme: the always-on top level with eight slice partitions

kind = "block"
kit  = "asap7"

# The requirements plan about 15,500 instances for the top's own logic; the ceiling is twice that
cells = 31000

[limits]
# 3% at 1.25x peak power is 2.4% at the workload's power; 2.1% of it is the top grid's
ir_drop_pct = 2.1

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input
max_delay_ns = 1.0

# Core clock, 937.5 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func", "slices_off"]
period_ns      = 1.0667
uncertainty_ns = [0.008, 0.032]

# Register clock, 200 MHz, asynchronous to clk
[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "slices_off"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.032]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

# Activation port
[[timing.port]]
name      = "act_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Weight port
[[timing.port]]
name      = "weight_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.48]
output_ns = [0.0, 0.48]

# Outlier port
[[timing.port]]
name      = "outlier_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.43]
output_ns = [0.0, 0.43]

# Result port
[[timing.port]]
name      = "result_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.53]
output_ns = [0.0, 0.53]

# Register port, on reg_clk
[[timing.port]]
name      = "cfg_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Every port, clocks included
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Sustained GEMM at K = 1,024 with PE_ROWS = 6: 384 MACs in each data cycle,
# 1,024 of every 1,028 port cycles (four scale beats a tile), so 382.5
[[goal]]
figure = "bench_macs_per_cycle"
min    = 382.5

# Outline: four slices at 58% utilization and three 8.2 um channels across,
# two slices and the 40 um spine down (276.048 x 277.560 um), with 1% spare
[[goal]]
figure = "die_area_um2"
max    = 77400
