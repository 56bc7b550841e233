# Padang-MME

Padang-MME is a W4A4 matrix engine with an FP16 outlier path, built in ASAP7
for 937.5 MHz. It computes GEMM tiles of 6 tokens by 64 output channels on INT4
activations and weights with 20-bit sums, scales each sum by per-token and
per-channel FP16 scales, adds an FP32 partial from two FP16 four-term
dot-product units for up to eight outlier channels, and returns BF16 results in
tile order. The always-on top level `padang_mme` holds the operand
distribution, the outlier units, the scoreboard, the result path, the register
port, the power sequencer and the isolation clamps. Eight hardened `mme_slice`
partitions, each a 6 by 8 output-stationary INT4 array with its dequantize
lane, sit on a switched rail.

The specification is `doc/specification.rst`, the port and register behaviour
is `doc/interface.rst`, the review of the plan is `doc/design_review.rst`, and
the notes for chip integration are `doc/integration.rst`.

![Routed top: eight slices, the spine and the channels' bands](runs/padang_mme_routed.png)

## Status

Both levels end **SIGNOFF PASS** in the signing run (runs/16): the slice
with 28 checks passed and the top with 30, the lock check among them at
both, and no sign-off item is pending. The design is not yet closed: the
project's flat timing of both final netlists misses hold by 2.3 ps at FF
(3.6 ps in shift, 0.1 ps at SS) on ten weight-buffer registers fed
straight from `weight_data`, a path that sign-off, timing the slices by
their Liberty models, passes. Every other project check passes.

The run began as one `make signoff` from a clean checkout of commit
935e827 with an empty `build/`. Its top failed routing, DRC and LVS on
router patches that the new hold step's extraction had dropped from the
database. That step now runs in a session of its own (commit 9cac833), and
`make signoff` was run again in the same build. Make redid the slice's ECO
round and views, whose content came out unchanged, then the top's ECO
round, its GDS, both sign-off runs and every project check. No fully clean
run of 9cac833 has been made.

Run 18 tried to close the flat-timing miss with a 10 ps hold margin on
the clk inputs in the flow's SDC, in clean runs of the whole flow on a
replaced machine. The margin's extra hold buffers crowded the spine's west
end, where the operand and outlier ports enter, and the top's incremental
global route failed there (GRT-0232); the margin was taken out again
(commit adcf911). On the way, the clean runs found two faults of the top's
clock tree stage, both fixed: the slice gates' columns were grouped by
equal x, which one legalised gate missed by 0.108 um, and four west-edge
lockup latches hung 90 um from their leaf buffer (143.6 ps of clock slew
at TT, estimated). With the fixes the stage's worst clock pin reads
43.1 ps at TT.
The changed flow was run again from the top's floorplan in the first
clean attempt's build; its global route has no overflow, and detailed
routing still had 215 violations after 15 passes (run 16 reached 0 in 17)
when it was stopped, so it has no sign-off (runs/18).

Timing is at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV and 32 ps and 8 ps of uncertainty. The RTL is frozen at the
content of `rtl/` on commit 22810e0.

Every figure below comes from the signing run on commit 9cac833 (runs/16).
The flow has changed since in the top's clock tree stage and the hold
round's list of endpoints (commits 7755e30, 4d7a7df, adcf911; runs/18), and
no sign-off run of the changed flow has been made, so the table does not
describe what `make signoff` builds now.

| target | limit | measured | check | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff` | met |
| slice setup and hold | slack at least 0 | setup +38.8 ps, hold +2.1 ps | `slack` | met |
| slice clock-pin slew, port registers | 60 ps at TT; within 53.3 ps | 39.6 ps; within 23.9 ps | `clocks` | met |
| slice IR drop | 0.3% | 0.254% (VSS), 0.236% (VDD) | `ir` | met |
| slice outline | at most 7,400 um2 | 7,323.1 um2 (62.208 x 117.720 um) | `goals` | met |
| top sign-off | SIGNOFF PASS | PASS, 30 checks | `signoff` | met |
| top setup and hold | slack at least 0 | setup +9.9 ps, hold +3.9 ps, every mode | `slack` | met |
| top port registers | within 53.3 ps of the mean | 34.7 ps at SS, 24.9 ps at FF | `clocks` | met |
| top clock-pin slew | at most 60 ps at TT | 56.5 ps, 0 of 6,043 pins over | `clocks` | met |
| top slew and capacitance | 320 ps, 23.04 fF | 318.1 ps at SS; 16.9 fF | `electrical` | met |
| top routing, DRC and LVS | no marker, no open or short | none | `routing`, `drc`, `lvs` | met |
| top IR drop | 2.1% | VDD 1.02%, VSS 1.253%, VDD_SW 0.508% | `ir` | met |
| throughput at K = 1,024 | at least 382.5 MACs per cycle | 382.51 | `goals` | met |
| top outline | at most 77,400 um2 | 76,620 um2 (276.048 x 277.560 um) | `goals` | met |
| top cells | at most 46,500 as synthesized | 35,673 without buffers and ties (37,450 synthesized) | `size` | met; above the plan's 15,500 |
| gate simulation, mutants, coverage | pass | gatesim 24 of 24 at each level; mutants 27/30 and 19/20 (top), 29/30 and 18/20 (slice); lines and branches 100% | `gatesim`, `mutants`, `coverage` | met |
| flat skew across the hierarchy | at most 100 ps | 75.2 ps at SS, 59.9 ps at FF | tests/timing | met |
| flat timing across the hierarchy | slack at least 0 | setup +22.6 ps; hold -2.3 ps at FF in func, -3.6 ps in shift, -0.1 ps at SS | tests/timing | open |
| SLVT share | at most 32% of cells | slice 26.10%, top 2.42%, engine 22.48% | tests/vt | met |
| idle power (D5) | at most 15% of full load | 2.04% at TT, both trees built | tests/power | met |
| scan shift, every chain | pass | 2 slice and 17 top chains | tests/scan | met |
| no control output unknown after reset | pass | pass | tests/gate | met |
| isolation proof (D8) | no X past the clamps, tile matches | pass, 48 of 48 rows after the cold start and the wake | tests/gate | met |
| floorplan, both levels | utilization, keep-outs, pins, chains, layers | pass; slice 58.1% placed, channels 8.208 um | tests/check_floorplan.tcl | met |

Known weaknesses, listed with their runs:

- Flat timing misses hold on ten `u_operand_input/u_weight_buffer` entry
  registers at their `D` pins: -2.3 ps at FF in func, -3.6 ps in shift and
  -0.1 ps at SS (runs/16). Sign-off's worst hold at FF is +3.9 ps elsewhere.
  The cause of the 6 to 7 ps gap between the two on these paths is not
  settled. The reference register differs: sign-off at the top counts the
  port budgets from the mean over the top's registers, flat timing from
  the mean over the slices' registers too. The top's tree stage puts the
  slices' registers 6.2 to 7.2 ps after the top's mean at FF (runs/18),
  which alone would make flat hold better, not worse; what else differs
  (such as the common clock path that each reference shares with the
  entry registers) has not been measured. A 10 ps flow margin on the
  inputs' hold congested the west pins and was dropped (runs/18). The
  launch clock round cannot reach these paths, since they start at ports.
- Hold is thin: +3.9 ps on the top and +2.1 ps on the slice at FF,
  inside the 8 ps of uncertainty (runs/16). The top's hold round by launch
  clock flavour brought it from -1.2 ps (runs/16, trials); the worst path
  is now `u_register_port/error_clear` to
  `u_outlier_dot/u_unit_b/partial_save[34]/SI`.
- The top's worst signal slew is 318.1 ps at SS against 320 ps
  (`place5250/Y`, runs/16).
- Run 16's top stages before the ECO round came from the clean checkout of
  935e827; the round, the GDS and both sign-off runs were redone at 9cac833
  in the same build.
- On the replaced machine, the same stage inputs gave slightly different
  results from run 16's: slice sign-off setup +39.4 ps and hold +2.2 ps
  (run 16: +38.8 and +2.1), and top placement setup +64.3 ps (+71.4 ps).
  Results repeat at a fixed thread count on one machine, not across
  machines; the cause was not traced (runs/18).
- The top's west end, where the operand and outlier ports enter, has no
  routing room to spare: with the 10 ps input margin, the tree stage added
  3,500 hold buffers against 3,030 without it, and the incremental global
  route then failed there with 188 tracks over capacity in 163 tiles
  (runs/18).
- Most hold buffers are needed by the port budgets' 0 ps minimum delay and
  by clock skew between neighbouring scan flops; a chain order that keeps
  each gate's registers together could remove part of the scan ones
  (runs/13).
- Mutants that survive the testbench: at the top, a slice clock gate's
  activity term, a PE row gate's enable and one isolation clamp, each held
  at 1, and the `~credit` term of a slice's busy flag held at 0; in the
  slice, one FP32 adder input bit, a row-active OR and an operand tile pin.
  No port-level test catches them, and the bench may not look inside the
  design. Each is argued to leave every port unchanged: the three enables
  only add clock edges to registers that load on their own valid; the
  clamped bit feeds a register clocked only by the clamped valid; the
  credit is outstanding only while the tile is still in flight; the adder's
  short-distance path needs an FP32 subnormal, which products of FP16
  values never give; and the inverted tile pin swaps the two scale sets
  consistently. With each mutation applied by hand to a scratch copy of the
  RTL, the twelve bench runs gave port traces equal to the original's in
  every cycle. This is evidence, not a proof.
- The top's `scan_en` tree is a chain of 35 fanout buffers that
  `repair_design` built under the flow's fanout limit of 24, and takes
  4.1 ns at SS (`make scan-enable`, runs/17). It fits the 100 MHz shift, but a
  balanced tree would be far shorter.
- The ECO round's flavour recovery still times the route's SPEF, which
  loses the five root delay nets' wires; only its hold step times a fresh
  extraction.

## Release

No release is made yet. Release 1.0 waits for the project's flat timing to
pass as well. The hand-off views were built from the signing run's
databases with `make handoff` and read back by `make integration-check`
(runs/17), so that chip integration can start on them.

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Commands

`make test` is the test command; `.ci/run` calls it.

| command | what it does |
|---|---|
| `make test` | model tests, testbench and mutants at both levels, the slice through placement, early sign-off at both levels, the slice floorplan check |
| `make model` | the reference model's own tests |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |
| `make slice-place` | the slice from synthesis to placement, stage by stage |
| `make top-place` | the slice's views, then the top from synthesis to placement |
| `make slice-cts`, `slice-route`, `slice-eco` | the slice's clock tree, routing and the ECO round on the routed database (the top's `top-eco` adds its hold round) |
| `make top-congestion` | the top's global route and congestion map |
| `make slice-gds`, `slice-views` | the slice's GDS and its hand-off views (LEF, Liberty for each corner) |
| `make top-cts`, `top-route`, `top-eco`, `top-gds` | the top's clock tree, route, ECO round and GDS |
| `make slice-signoff`, `top-signoff` | `signoff` on each level |
| `make idle-power`, `vt-share` | idle power against the workload's, and the SLVT share, from the final databases |
| `make scan-shift`, `gate-sim`, `flat-timing` | the scan shift, four-state reset and isolation, and flat timing runs on the final netlists |
| `make signoff` | every level from its sources, both sign-off runs, then every project check |
| `make hold-buffers` | the census of hold buffers by class and unit at FF, from the final databases |
| `make scan-enable` | after `make signoff`, the `scan_en` tree's delay and the lead a tester must leave, at SS, for both levels |
| `make picture` | the picture of the routed top above, `runs/padang_mme_routed.png` |
| `make handoff` | after `make signoff`, the hand-off views under `build/handoff/` (GDS, netlists, UPF, SPEF, SDC for each mode, LEF and Liberty for each corner) with `MANIFEST.csv`. It rebuilds no stage and stops if a final file is missing |
| `make integration-check` | the top's LEF and Liberty read back into a chip shell, with its ports timed against their budgets at SS and FF. `make integration-check-bad` runs it on copies with one port taken out, and fails |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes. The thread count is pinned in the Makefile.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/` | generated vectors (`tests/cases/`), the floorplan check, idle power, SLVT share, scan shift, gate-level and flat timing runs |
| `constraints/` | SDC for each level, with every mode |
| `upf/` | power intent |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each deciding run |
