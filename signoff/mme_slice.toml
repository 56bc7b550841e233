# mme_slice: one of the eight slice partitions, tested where it stands in the top

include = "signoff/mme_slice.limits.toml"
design  = "designs/mme_slice.json"

# Layout from the flow's ECO stage, streamed by flow/scripts/gds.sh
[files]
synth = "build/mme_slice/1_synth.v"
odb   = "build/mme_slice/8_eco.odb"
gds   = "build/mme_slice/mme_slice.gds"

# Scan chains are stitched after synthesis, so the RTL ties its scan outputs low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains, with their lockup latches, stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and drop are taken at full load, the workload run's sustained GEMM
# from the second tile's first beat to the last beat. The rest of the run
# (reset, power-up, register set-up, the first tile's fill, the last drain)
# would lower the average.
[power]
from_ns = "full_from_ns"
to_ns   = "full_to_ns"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One SDC serves both modes; it reads the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/mme_slice.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mme_slice.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every slice port is registered on both sides of its edge, and the top's
# flop, clamp and spine wire take 600 ps of the cycle. The scan outputs leave
# through lockup latches that open at the falling edge and keep 300 ps.
[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 0.3]

[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4.0

# ----------------------------------------------------------------------------
# Latches
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "transparent-low DLLx1 lockup latches at the end of each slice scan chain, on the slice clock, stitched after placement"
