# padang_mme: the always-on top level with eight slice partitions

# The drop analysis's feed points under the bumps come from the grid stage
include = ["signoff/padang_mme.limits.toml", "signoff/padang_mme.power.toml"]
design  = "design.json"

# The flat layout holds about 300,000 instances with the slices and fill, and
# its decks take several times a slice's
patience = 3

# Layout from the flow's ECO stage, streamed by flow/scripts/gds.sh
[files]
synth = "build/padang_mme/1_synth.v"
odb   = "build/padang_mme/8_eco.odb"
gds   = "build/padang_mme/padang_mme.gds"

# Scan chains are stitched after synthesis, so the RTL ties its scan outputs low
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*", "reg_scan_in", "reg_scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains, with their lockup latches, stitched after placement"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

# One SDC serves every mode; it reads the mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc  = ["constraints/padang_mme.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/padang_mme.sdc"]

[[mode]]
name = "slices_off"
sdc  = ["constraints/padang_mme.sdc"]

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slice's views come from its routed and extracted database; CI's early
# check reads the placed slice's (see the Makefile)
[vars]
slice_views = "build/mme_slice/views"

[[macro]]
name = "mme_slice"
lef  = "$slice_views/mme_slice.lef"
gds  = "build/mme_slice/mme_slice.gds"
lib  = { slow = "$slice_views/mme_slice_slow.lib", typical = "$slice_views/mme_slice_typical.lib", fast = "$slice_views/mme_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The tester drives the scan ports a quarter period after the edge and samples
# them a quarter period before the next one
[[timing.port]]
name      = "scan_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

[[timing.port]]
name      = "reg_scan_*"
modes     = ["func", "slices_off"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# pwr_sleep_ack is a registered output read by the board's power controller
[[timing.port]]
name      = "pwr_sleep_ack"
modes     = ["func", "slices_off"]
output_ns = [0.0, 0.53]

# In shift every port keeps its functional delay, or the scan ports' quarter
# period, against the 10 ns clocks
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.2667]
output_ns = [0.0, 0.2667]

# ----------------------------------------------------------------------------
# Latches
# ----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "transparent-low DLLx1 lockup latches where each top scan segment passes to its slice, stitched after placement"
