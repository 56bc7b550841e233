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

Both levels end **SIGNOFF PASS** in the signing run (runs/19): the slice
with 28 checks passed and the top with 30, the lock and record checks
among them at both, and no sign-off item is pending. The design is not yet closed: the
project's flat timing of both final netlists misses hold by up to 2.2 ps
at FF on seven `u_result_path/g_row[3].row` registers fed from slice 3,
paths that sign-off, timing the slices by their Liberty views, passes;
and its shift-mode setup figure at SS reads -3311.5 ps, against +350.6 ps
on its own worst path report (runs/19). Every other project check passes,
and the hand-off views were rebuilt and read back.

Run 18's top had stalled in detailed routing at the spine's west end. The
cause was the hold buffers there: 1,710 BUFx2 within 18 um of the west
edge, filling 95% of its rows. The top's hold repair now uses the kit's
delay cells (commit ed870d1): the tree stage adds 1,703 hold cells instead
of 3,030 to 3,500, and the route reached 0 violations in 7 passes. The
flow's 10 ps hold margin on the clk inputs came back with it and mended
run 16's `weight_data` miss. The first sign-off of that clean run missed
setup by 8.1 ps on `result_ready` through a route-stage delay cell on a
long wire, which the ECO round's new setup round by flavour (commit
8be5f87) mends.

Timing is at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV and 32 ps and 8 ps of uncertainty. The RTL is frozen at the
content of `rtl/` on commit 22810e0.

Every figure below comes from the signing run (runs/19): a clean checkout
of commit ed870d1 built every stage from an empty `build/`, and the top's
ECO round, GDS, sign-off runs and project checks were redone in the same
build at commit 8be5f87. The flow has not changed since 8be5f87.

| target | limit | measured | check | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff` | met |
| slice setup and hold | slack at least 0 | setup +39.4 ps, hold +2.2 ps | `slack` | met |
| slice clock-pin slew, port registers | 60 ps at TT; within 53.3 ps | 39.6 ps; within 23.9 ps | `clocks` | met |
| slice IR drop | 0.3% | 0.254% (VSS), 0.236% (VDD) | `ir` | met |
| slice outline | at most 7,400 um2 | 7,323.1 um2 (62.208 x 117.720 um) | `goals` | met |
| top sign-off | SIGNOFF PASS | PASS, 30 checks, the record renewed and then compared | `signoff` | met |
| top setup and hold | slack at least 0 | setup +19.8 ps, hold +2.0 ps, every mode | `slack` | met |
| top port registers | within 53.3 ps of the mean | 24.5 ps at SS, 19.1 ps at FF | `clocks` | met |
| top clock-pin slew | at most 60 ps at TT | 50.1 ps, 0 of 6,043 pins over | `clocks` | met |
| top slew and capacitance | 320 ps, 23.04 fF | 303.7 ps at SS; 21.22 fF | `electrical` | met |
| top routing, DRC and LVS | no marker, no open or short | none | `routing`, `drc`, `lvs` | met |
| top IR drop | 2.1% | VDD 0.950%, VSS 1.159%, VDD_SW 0.508% | `ir` | met |
| throughput at K = 1,024 | at least 382.5 MACs per cycle | 382.51 | `goals` | met |
| top outline | at most 77,400 um2 | 76,620 um2 (276.048 x 277.560 um) | `goals` | met |
| top cells | at most 46,500 as synthesized | 35,673 without buffers and ties (37,450 synthesized) | `size` | met; above the plan's 15,500 |
| gate simulation, mutants, coverage | pass | gatesim 24 of 24 at each level; mutants 27/30 and 19/20 (top), 29/30 and 18/20 (slice); lines and branches 100% | `gatesim`, `mutants`, `coverage` | met |
| flat skew across the hierarchy | at most 100 ps | 92.7 ps at SS, 66.8 ps at FF | tests/timing | met |
| flat timing across the hierarchy | slack at least 0 | func: setup +25.6 ps at SS, hold -2.2 ps at FF; shift: hold -2.2 ps at FF, setup -3311.5 ps at SS as computed (+350.6 ps on its path report) | tests/timing | open |
| SLVT share | at most 32% of cells | slice 26.10%, top 2.54%, engine 22.62% | tests/vt | met |
| idle power (D5) | at most 15% of full load | 2.02% at TT, both trees built | tests/power | met |
| scan shift, every chain | pass | 2 slice and 17 top chains | tests/scan | met |
| no control output unknown after reset | pass | pass | tests/gate | met |
| isolation proof (D8) | no X past the clamps, tile matches | pass, 48 of 48 rows after the cold start and the wake | tests/gate | met |
| floorplan, both levels | utilization, keep-outs, pins, chains, layers | pass; slice 58.1% placed, channels 8.208 um | tests/check_floorplan.tcl | met |

Known weaknesses, listed with their runs:

- Flat timing misses hold on seven `u_result_path/g_row[3].row` registers
  fed from `u_slice_3/u_slice_output/row`: -2.2 ps at FF in func and
  shift (runs/19). After extraction the slices' registers stand 1.9 ps
  before the top's mean at FF and 9.0 ps before it at SS, where the tree
  stage's estimates put them 6.2 to 7.2 ps and 0.7 to 1.8 ps after it;
  that shift takes the same from every path that a slice launches into
  the top, and fits run 16's miss too. Which top clock nets the extraction
  slows was not traced; the fix belongs in the tree stage's balance of the
  slice gates, or in an ECO that re-balances them on the extraction.
- Flat timing's shift-mode setup figure at SS is -3311.5 ps, while its own
  report of the worst shift setup paths in the same session, and a session
  with the shift mode alone, give +350.6 ps (runs/19). The figure comes
  from `sta::worst_slack_scene` with three modes defined; the cause was not
  traced, and the check's failure stands.
- Hold is thin: +2.0 ps on the top and +2.2 ps on the slice at FF, inside
  the 8 ps of uncertainty (runs/19). The top's worst hold path is
  `u_operand_distribution/g_copy[3].copy_common[12]` to
  `u_outlier_dot/u_unit_a/magnitude[68]/SI`, a scan link; the slice's is
  `u_dequant_lane/stage_five_partial[8]` to
  `u_partial_buffer/read_pointer[1]/SI`.
- The signing run is not one `make signoff` in one go. The clean checkout
  of ed870d1 built every stage; its top sign-off failed setup by 8.1 ps
  on one path, and the ECO round's new setup round (8be5f87), the top's
  GDS and both sign-off runs were redone in the same build. A later
  `make picture hold-buffers` at another `THREADS` redid the synthesis
  and the slice's stages up to its tree stage in that build, since the
  thread count is part of every stage's command; the final databases,
  GDS and views were not touched, but the project checks then ran with
  `make -o` on the stage targets, and the slice floorplan check read the
  slice placement as rebuilt at `THREADS` = 6 (runs/19). Every `make` in
  one build must use one `THREADS`.
- The route stage's hold repair at the top may put a delay cell on a long
  wire: `u_result_path/hold8759` drove 8.95 fF at 165 ps of slew and cost
  the `result_ready` path 9.7 ps of setup at SS, which only the ECO
  round's fresh extraction showed; the ECO's setup round mended it by
  flavour (runs/19).
- On the replaced machine, the same stage inputs gave slightly different
  results from run 16's: slice sign-off setup +39.4 ps and hold +2.2 ps
  (run 16: +38.8 and +2.1), and top placement setup +64.3 ps (+71.4 ps).
  Results repeat at a fixed thread count on one machine (runs 18 and 19
  agree), not across machines; the cause was not traced.
- The top's west end, where the operand and outlier ports enter, is the
  layout's tightest corner: after the tree stage the top's cells fill 91%
  of the rows within 18 um of the west edge (runs/19), against 95% with
  BUFx2 hold buffers, where detailed routing stalled (runs/18).
- Most hold cells are needed by the port budgets' 0 ps minimum delay and
  by clock skew between neighbouring scan flops: of the top's 1,894 (all
  HB4xp67), 769 are on port paths, 925 on scan links and 199 on functional
  paths (`make hold-buffers`, runs/19). A chain order that keeps each
  gate's registers together could remove part of the scan ones (runs/13).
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
- The top's `scan_en` tree is a chain of fanout buffers (35 in runs/17) that
  `repair_design` built under the flow's fanout limit of 24, and takes
  4.2 ns at SS (`make scan-enable`, runs/19). It fits the 100 MHz shift, but a
  balanced tree would be far shorter.
- The ECO round's flavour recovery still times the route's SPEF, which
  loses the five root delay nets' wires and read +19.1 ps of setup where a
  fresh extraction reads -9.7 ps (runs/19); only its hold and setup rounds
  time a fresh extraction.

## Release

No release is made yet. Release 1.0 waits for the project's flat timing to
pass as well. The hand-off views were built from the signing run's
databases with `make handoff` and read back by `make integration-check`
(runs/19: 758 of 797 port bits timed, worst setup +61.1 ps at SS, worst
hold +51.3 ps at FF), so that chip integration can start on them.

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
content of its inputs changes. The thread count is pinned in the Makefile,
and it is part of every stage's command: every `make` in one build must use
the same `THREADS`, or make redoes the stages.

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
