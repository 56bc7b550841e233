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

# Runs of the bench beyond sign-off's twelve: the non-finite flag's, and the
# top's ports in reset and in the flush cycle, the loss flag against a clear,
# the settle count and rst_n against an open register handshake
[[extra_bench]]
top      = "padang_mme_tb"
files    = ["tb/padang_mme_tb.sv"]
plusargs = ["+test=nonfinite", "+test=reset_ports", "+test=flush_ports", "+test=error_clear", "+test=settle",
            "+test=stale_ack", "+test=read_hold"]

# Scan chains are stitched after synthesis, so the RTL ties its scan outputs low.
# Each slice's scan inputs are driven by the top segment's lockup latch in the
# layout and by the scan_in ports in the RTL; with scan_en = 0 they reach no
# slice register (the slice's own equivalence holds scan_en = 0), so both
# sides hold them at 0.
[[inserted]]
hold   = { scan_en = 0, "u_slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*", "reg_scan_in", "reg_scan_out"]
stage  = "layout"
reason = "scan flip-flops are swapped in after synthesis and the chains, with their lockup latches, stitched after placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Power and drop are taken at full load, the workload run's sustained GEMM
# from the second tile's first beat to the last beat. The rest of the run
# (reset, power-up, register set-up, the first tile's fill, the last drain)
# would lower the average. The feed points under the bumps are the grid
# stage's, in the included padang_mme.power.toml.
[power]
from_ns = "full_from_ns"
to_ns   = "full_to_ns"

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

[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[12]", "cfg_wdata[13]", "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]",
          "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]",
          "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]",
          "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the widest writable field (DEPTH, K - 1) is 12 bits; the register port is 32 bits wide and ignores bits 31:12 on a write (interface specification, register map: unlisted bits ignore writes)"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pwr_rail_ok", "pwr_sleep_req"]
to     = ["u_power_sequencer.u_input_sync.sync_meta"]
reason = "the power controls are asynchronous board inputs; each enters a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_port.request_held", "u_register_port.acknowledge_flag", "u_register_port.u_acknowledge_sync.sync_out"]
reason = "the register port's four-phase handshake: the registered request enters a two-flop synchronizer on clk, the acknowledge flag one on reg_clk, and the reg_clk side's synchronized flag one back on clk, which each access waits on"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_reg_reset_sync.u_stage_one", "u_reg_reset_sync.u_stage_two"]
reason = "reg_rst_n asserts asynchronously and releases through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.u_stage_one", "u_core_reset_sync.u_stage_two"]
reason = "rst_n asserts asynchronously and releases through its two-stage synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["u_power_sequencer.u_clock_stop_flop.u_flop", "u_power_sequencer.u_iso_flop.u_flop", "u_power_sequencer.u_slice_reset_flop.u_flop"]
reason = "the isolation, clock stop and slice reset flops are set asynchronously by rst_n so that a cold start isolates at once (design review D8); their D inputs are ORed with the synchronized core reset, which is still high when rst_n releases, so the set's removal cannot change them"

[[crossing]]
scheme = "qualified"
from   = ["u_register_port.captured_addr", "u_register_port.captured_write", "u_register_port.captured_wdata"]
reason = "address, write flag and data are captured on reg_clk before the request is registered and held until the access is acknowledged; clk reads them only on the synchronized request"

[[crossing]]
scheme = "other"
from   = ["u_register_port.read_hold"]
reason = "read data are loaded on clk in the cycle in which the acknowledge flag rises, and an access waits until the flag's fall has come back through the return synchronizer, so read_hold is steady from two reg_clk edges before cfg_rdata loads it until reg_clk has seen the flag low; cfg_rdata loads it only at the rise of cfg_ack (interface specification, register port handshake)"
