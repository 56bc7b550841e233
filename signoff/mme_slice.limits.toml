# mme_slice: one of the eight slice partitions, on the switched rail

kind = "block"
kit  = "asap7"

# The requirements plan about 22,000 instances as placed; the ceiling is twice that
cells = 44000

[limits]
# 3% at 1.25x peak power is 2.4% at the workload's power; 0.3% of it is the slice grid's
ir_drop_pct = 0.3

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# Core clock, 937.5 MHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0667
uncertainty_ns = [0.008, 0.032]

# Scan shift, 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.032]

# Outline at 58% utilization of the placed slice (62.208 x 117.720 um), with 1% spare
[[goal]]
figure = "die_area_um2"
max    = 7400
