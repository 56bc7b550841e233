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

Release 1.0 is commit fcae887, signed by run 20 (below). Release 1.1 is
commit c9211de. Release 1.1, the
non-finite result flag made as an ECO on 1.0's routed top, is signed off by
run 23 (`make signoff-1.1` from a clean clone; its signing sign-off run at
commit 4167633): its table is in the release section.

Release 1.0: both levels end **SIGNOFF PASS** in the signing
run (runs/20), one `make signoff` from a clean checkout of commit 3aaf3de
with an empty `build/`: the slice with 28 checks passed and the top with
30, the lock and record checks among them, and no sign-off item is
pending. Every project check of the same command passes: floorplan at
both levels, SLVT share, idle power, scan shift through every chain, the
four-state reset and isolation runs, and flat timing and skew across the
hierarchy. The hand-off views were built from that run's databases and
read back into a chip shell (runs/21).

Run 19's flat timing had missed hold by 2.2 ps at FF on registers fed from
slice 3, which sign-off passed. The cause: the slices' Liberty views,
written by OpenSTA's `write_timing_model`, carry one clock-to-output arc
per output, the late arrival, so the top read the slices' outputs 8 to
10 ps late for hold. The top's SDC now derates the slices' arcs early by
0.895 at FF, 0.885 at TT and 0.870 at SS (commit 3aaf3de), 0.95 times the
smallest ratio of early to late arrival of the slice timed alone, which
`make view-arcs` measures. Flat timing also times one mode a session now
(commit 1b85d9d), since a three-mode OpenSTA session gave a false shift
setup figure.

Timing is at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV and 32 ps and 8 ps of uncertainty. The RTL is frozen at the
content of `rtl/` on commit 22810e0.

Every figure below comes from the signing run (runs/20) of commit 3aaf3de,
in one `make -j3 signoff THREADS=6` from 08:33 to 11:27 UTC. The later
commits up to the release change no design, constraint or flow file: they
add the `view-arcs` targets, the integration check's early derate and the
records. The table's last row comes from the hand-off build and the checks
run in the same build afterwards (runs/21), the two rows above it from
`make view-arcs` and `make view-arcs-top` there.

| target | limit | measured | check | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 28 checks | `signoff` | met |
| slice setup and hold | slack at least 0 | setup +39.4 ps, hold +2.2 ps | `slack` | met |
| slice clock-pin slew, port registers | 60 ps at TT; within 53.3 ps | 39.6 ps; within 23.9 ps | `clocks` | met |
| slice IR drop | 0.3% | 0.254% (VSS), 0.236% (VDD) | `ir` | met |
| slice outline | at most 7,400 um2 | 7,323.1 um2 (62.208 x 117.720 um) | `goals` | met |
| top sign-off | SIGNOFF PASS | PASS, 30 checks, the record compared | `signoff` | met |
| top setup and hold | slack at least 0 | setup +21.6 ps, hold +3.0 ps, every mode | `slack` | met |
| top port registers | within 53.3 ps of the mean | 24.5 ps at SS, 20.9 ps at FF | `clocks` | met |
| top clock-pin slew | at most 60 ps at TT | 49.7 ps, 0 of 6,043 pins over | `clocks` | met |
| top slew and capacitance | 320 ps, 23.04 fF | 304.6 ps at SS; 21.22 fF | `electrical` | met |
| top routing, DRC and LVS | no marker, no open or short | none | `routing`, `drc`, `lvs` | met |
| top IR drop | 2.1% | VDD 0.950%, VSS 1.158%, VDD_SW 0.508% | `ir` | met |
| throughput at K = 1,024 | at least 382.5 MACs per cycle | 382.51 | `goals` | met |
| top outline | at most 77,400 um2 | 76,620 um2 (276.048 x 277.560 um) | `goals` | met |
| top cells | at most 46,500 as synthesized | 35,673 without buffers and ties (37,450 synthesized) | `size` | met; above the plan's 15,500 |
| gate simulation, mutants, coverage | pass | gatesim 24 of 24 at each level; mutants 27/30 and 19/20 (top), 29/30 and 18/20 (slice); lines and branches 100% | `gatesim`, `mutants`, `coverage` | met |
| flat timing across the hierarchy | slack at least 0 | func: setup +26.9 ps at SS, hold +3.0 ps at FF; shift: +353.1 ps, +3.0 ps; slices_off: +21.6 ps, +3.0 ps | tests/timing | met |
| flat skew across the hierarchy | at most 100 ps | 93.3 ps at SS, 67.1 ps at FF | tests/timing | met |
| SLVT share | at most 32% of cells | slice 26.10%, top 2.53%, engine 22.62% | tests/vt | met |
| idle power (D5) | at most 15% of full load | 2.02% at TT, both trees built | tests/power | met |
| scan shift, every chain | pass | 2 slice and 17 top chains | tests/scan | met |
| no control output unknown after reset | pass | pass | tests/gate | met |
| isolation proof (D8) | no X past the clamps, tile matches | pass, 48 of 48 rows after the cold start and the wake | tests/gate | met |
| floorplan, both levels | utilization, keep-outs, pins, chains, layers | pass; slice 58.1% placed, channels 8.208 um | tests/check_floorplan.tcl | met |
| slices' early derate at the top | at most 0.95 of early/late alone | 0.870/0.9183 SS, 0.885/0.9351 TT, 0.895/0.9451 FF (runs/20) | `make view-arcs` | met |
| chip shell's early derate on the engine | at most 0.95 of early/late alone | 0.840/0.8895 SS, 0.845/0.8969 FF (runs/21) | `make view-arcs-top` | met |
| hand-off read back | ports timed against budgets | 758 of 797 bits; setup +63.3 ps at SS, hold +40.9 ps at FF (runs/21) | `make integration-check` | met |

Nothing is open against the specification's targets for release 1.0 or
release 1.1. Known weaknesses, listed with their runs:

- Release 1.1's ECO routes the whole top again in detail: the detailed
  router of this OpenROAD recomputes every pin's access on a routed
  database and stopped with DRT-1231 on an untouched pin when the other
  wires were kept (design review, E2). Every cell, the clock tree's
  buffers and the grid stay, but every signal wire is new, so the ECO's
  timing and routing are a new route's, not 1.0's: sign-off counts 24,507
  nets whose wires differ from 1.0's. Run 23's top route took 2 h 17 min
  at six threads on its machine; the ECO's took ten passes and about
  70 minutes at 12.
- The ECO copies the whole cone between the changed register inputs and
  the registers and ports behind them, so some of 1.0's logic is
  duplicated (E6), and it would miss a change that only rewires an
  unchanged module's input (E7); sign-off's equivalence check is the
  backstop for both.
- Sign-off's bench check allows twelve runs, so release 1.1's flag run is
  an extra bench, which the coverage and mutant checks run and the bench
  check does not; `make bench-nonfinite` runs it on its own in CI.
- On a machine of run 23's kind, release 1.0's stages took 4 h 50 min
  before the ECO could start, and the ECO with its route, rounds,
  sign-off and checks about 3 h more (runs/23), so `make signoff-1.1`
  from a clean checkout takes longer than one working session there; run
  23 ran in three sessions' commands in one clone and build.
- Output budgets are counted three ways: sign-off from the late arrival
  of the register nearest the mean, the hand-off's chip shell from the
  mean itself, 28.3 ps earlier on release 1.1 at SS, and flat timing from
  the mean over every register, the slices' included. The closure step
  holds sign-off's figure and the shell's, and does not time the flat
  netlist; its shift-mode setup figure is not sign-off's (runs/23).
- The closure step reads sign-off's extraction (`signoff run --only
  parasitics`), so the ECO's rounds depend on the `signoff` command being
  installed.

- Hold is thin: +3.0 ps on the top and +2.2 ps on the slice at FF, inside
  the 8 ps of uncertainty (runs/20). The top's worst hold path is
  `u_outlier_dot/u_unit_a/partial_save[21]` to
  `u_result_path/skid_data[119]/SI`, a scan link; the slice's is
  `u_dequant_lane/stage_five_partial[8]` to
  `u_partial_buffer/read_pointer[1]/SI`. Flat timing reads +3.0 ps and
  +4.2 ps on the same paths, and +5.96 ps at the slice edge.
- The slices' early derate at the top is a figure measured on the slice's
  final database: a new slice layout needs `make view-arcs` again, which
  `make signoff` and `make signoff-1.1` now run. The derate is a single factor on the
  whole arc, while the gap between early and late arrival is largest on
  the slowest outputs (runs/20). The chip shell of the integration check
  carries the same kind of derate for the top's own views, which
  `make view-arcs-top` checks in the same way (runs/21).
- The signing run's build was later touched by one `make` at another
  `THREADS`, which redid both syntheses and the slice's floorplan and
  scan stages before it was stopped. Redone at `THREADS` = 6, they came
  out byte for byte the same, as the next stages' stamps showed, and no
  later stage was touched (runs/20). Every `make` in one build must use
  one `THREADS`.
- The route stage's hold repair at the top may put a delay cell on a long
  wire: `u_result_path/hold8759` costs the `result_ready` path 8 ps of
  setup at SS, which only the ECO round's fresh extraction shows; the
  ECO's setup round mends it by flavour, in runs 19 and 20 alike.
- On a replaced machine, the same stage inputs gave slightly different
  results from run 16's (runs/19). Results repeat at a fixed thread count
  on one machine (runs 18, 19 and 20 agree), not across machines; the
  cause was not traced.
- The top's west end, where the operand and outlier ports enter, is the
  layout's tightest corner: after the tree stage the top's cells fill 91%
  of the rows within 18 um of the west edge (runs/19), against 95% with
  BUFx2 hold buffers, where detailed routing stalled (runs/18). Run 20's
  detailed route took 11 passes there, against 7 in run 19.
- Most hold cells are needed by the port budgets' 0 ps minimum delay and
  by clock skew between neighbouring scan flops: of the top's 1,963 (all
  HB4xp67), 769 are on port paths, 927 on scan links, 197 on functional
  paths and 70 on paths from a slice's outputs (`make hold-buffers`,
  runs/20). A chain order that keeps each gate's registers together could
  remove part of the scan ones (runs/13).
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
  4.2 ns at SS (`make scan-enable`, runs/20). It fits the 100 MHz shift, but a
  balanced tree would be far shorter.
- The ECO round's flavour recovery still times the route's SPEF, which
  loses the five root delay nets' wires; only its hold and setup rounds
  time a fresh extraction (runs/19, runs/20).
- The Liberty views of both levels are func-mode only, and no chip-level
  tool other than OpenSTA has read them (runs/21).

## Release

| release | commit | signing run | state |
|---|---|---|---|
| 1.0 | fcae887 | runs/20 (commit 3aaf3de, whose design, constraint and flow files fcae887 carries unchanged); hand-off runs/21; rebuilt from a clean clone in runs/22 and in runs/23 | SIGNOFF PASS at both levels, every project check passed |
| 1.1 | c9211de | runs/23, `make signoff-1.1` from a clean clone, its third sign-off run at commit 4167633, whose design, constraint, flow and sign-off files the release commit carries unchanged | SIGNOFF PASS of the ECO's configuration with its `[frozen]` checks and goals, the slices' 1.0 run, every project check passed |

The `v1.0` tag is not in this repository; the table names each release's
commit. Release 1.0's `rtl/`, `tb/`, `model/`, `constraints/`, `upf/` and
1.0's flow scripts are unchanged since fcae887, so `make signoff` still
rebuilds 1.0. Release 1.1's RTL, testbench and model changes are the
patches in `eco/` (Padang-MME Specification, section 13), and its slices
are 1.0's.

Release 1.1's figures come from run 23 (runs/23): `make signoff-1.1` from a
clean clone, whose last command, `make eco-gds THREADS=6 && make -j3
signoff-1.1 THREADS=6 ECO_SIGNOFF_ARGS=--record` at commit 4167633, redid
the ECO's rounds, its GDS, its sign-off and every project check on the ECO
(10:17 UTC on), followed by `make handoff-1.1` and `make
integration-check-1.1`. Release 1.0's stages
in that build came from the same clone on the same machine (runs/23). The
slices are release 1.0's, and so is their sign-off run, which passed again
in that build with setup +38.8 ps and hold +2.1 ps.

| target | limit | measured (run 23) | check | state |
|---|---|---|---|---|
| top sign-off | SIGNOFF PASS | PASS, 30 checks (`frozen`, `goals` and `equiv` against the patched synthesis among them) | `signoff` | met |
| ECO: cells added, moved | at most 80; 0 | 71 (70 gates and the flag's flop); 0, with 15 gates removed as listed and 5 resized | `goals`, `frozen` | met |
| ECO: nets routed again | at most 45,400 | 24,507 | `goals` | met |
| ports, pins, pin order, outline | unchanged from 1.0's final top | 0 changes | `frozen` | met |
| top setup and hold | slack at least 0 | setup +14.2 ps at SS (`act_data[7]`), outputs +42.0 ps, hold +5.0 ps at FF, every mode | `slack` | met |
| top port registers | within 53.3 ps of the mean | 35.8 ps at SS, 22.8 ps at FF | `clocks` | met |
| top clock-pin slew | at most 60 ps at TT | 52.8 ps | `clocks` | met |
| top slew and capacitance | 320 ps, 23.04 fF | 286.7 ps at SS; 20.50 fF | `electrical` | met |
| top routing, DRC and LVS | no marker, no open or short | none | `routing`, `drc`, `lvs` | met |
| top IR drop | 2.1% | VDD 0.973%, VSS 1.169%, VDD_SW 0.508% | `ir` | met |
| throughput at K = 1,024 | at least 382.5 MACs per cycle | 382.506 | `goals` | met |
| gate simulation, mutants, coverage | pass | gatesim 24 of 24; mutants 27/30 and 19/20, the survivors 1.0's; lines and branches 100% | `gatesim`, `mutants`, `coverage` | met |
| the flag's bench run | pass | passes in `make bench-nonfinite` (CI); sign-off's coverage and mutant checks run it as an extra bench | tests/bench | met |
| flat timing across the hierarchy | slack at least 0 | func: setup +20.2 ps at SS, hold +4.1 ps at FF; shift: +336.0, +4.1 ps; slices_off: +14.2, +5.0 ps | tests/timing | met |
| flat skew across the hierarchy | at most 100 ps | 80.9 ps at SS, 67.1 ps at FF | tests/timing | met |
| SLVT share | at most 32% of cells | top 2.57%, engine 22.59%, slice 26.10% | tests/vt | met |
| idle power (D5) | at most 15% of full load | 2.05% at TT, both trees built | tests/power | met |
| scan shift, every chain | pass | 17 top chains; core 13 holds the flag's flop (2,686 flops) | tests/scan | met |
| four-state reset and isolation (D8) | pass, `ID` 0x504D0602 | pass | tests/gate | met |
| floorplan | utilization, keep-outs, pins, chains, layers | pass | tests/check_floorplan.tcl | met |
| slices' early derate at the top | at most 0.95 of early/late alone | 0.9181 SS, 0.9350 TT, 0.9450 FF | `make view-arcs` | met |
| hand-off read back | ports timed against budgets | 758 of 797 bits; setup +7.0 ps at SS (`act_ready`), hold +39.8 ps at FF | `make integration-check-1.1` | met |

The first sign-off run of the ECO in run 23 failed `slack` by 0.46 ps on
the output `weight_ready` (design review, E9). The ECO's rounds now end with
a closure step timed as sign-off times (Padang-MME Specification, section
13.2), which made one buffer faster by flavour; the second run passed, but
the integration check on its views read `act_ready` at -27.4 ps, since the
chip shell captures outputs at the mean clock arrival, 28.3 ps before
sign-off's budget reference (E10). The closure step now keeps the outputs
over that reference too (five cells made faster), and the third run is the
signing run.

Release 1.0's figures come from the signing
run (runs/20) of commit 3aaf3de and from the hand-off build of the
same databases (runs/21). To build the hand-off from a clean checkout:

    make signoff THREADS=6
    make handoff-1.0 THREADS=6
    make integration-check-1.0 THREADS=6
    make view-arcs view-arcs-top THREADS=6

`make handoff-1.0` writes GDS, netlists, UPF, SPEF, SDC by mode and LEF and
Liberty by corner under `build/handoff/`, with `MANIFEST.csv`; none of it
is committed. After both `make signoff` and `make signoff-1.1` in one
build, `make handoff` and `make integration-check` do both releases. `doc/integration.rst` is the guide for chip integration.

Release 1.1 builds from a clean checkout with

    make -j3 signoff-1.1 THREADS=6
    make handoff-1.1 THREADS=6
    make integration-check-1.1 THREADS=6

`make signoff-1.1` rebuilds 1.0's stages up to the routed top and the
slices' sign-off run, then the ECO, its sign-off and every project check on
the ECO's database, netlist and extraction. `make handoff-1.1` writes the
ECO's top views with 1.0's slice views under `build/handoff_1_1/`.

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Commands

`make test` is the test command; `.ci/run` calls it as `make -j3 test`, which runs its groups side by side.

| command | what it does |
|---|---|
| `make test` | model tests, testbench and mutants at both levels, release 1.1's patched model and bench with the flag's run, the slice through placement, early sign-off at both levels, the slice floorplan check |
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
| `make view-arcs` | after `make signoff`, the slice timed alone at each corner without derates: fails when the top's early derate on the slices is above 0.95 of the smallest early to late arrival at a slice output. `make view-arcs-bad` gives it a derate of 0.95, and fails |
| `make view-arcs-top` | after `make signoff`, the same for the top's own views at SS and FF, against the integration check's chip shell. `make view-arcs-top-bad` gives it 0.95, and fails |
| `make signoff-1.1` | release 1.1: 1.0's stages up to the routed top (`THREADS`), the ECO from the patched RTL (`make eco-sources`, `eco-synth`, `eco-compare`, `eco-function`, `eco-rounds`, `eco-gds`, at `ECO_THREADS` = 12), its sign-off (`make eco-signoff`) and every project check on the ECO's database, netlist and extraction (`make eco-checks`), with `make view-arcs` |
| `make eco-closure-bad` | after `make eco-rounds`, the ECO's closure step's hold check with a floor of 10 ps, above the ECO's hold: fails |
| `make functional-1.1`, `bench-nonfinite` | release 1.1's patched model tests and bench, and the flag's run on its own; `make bench-nonfinite-bad` gives the patched bench 1.0's RTL, and fails |
| `make handoff` | after `make signoff` and `make signoff-1.1`, both releases' hand-off views: `make handoff-1.0` writes 1.0's under `build/handoff/` (GDS, netlists, UPF, SPEF, SDC for each mode, LEF and Liberty for each corner) with `MANIFEST.csv`, `make handoff-1.1` release 1.1's under `build/handoff_1_1/` (the ECO's top with 1.0's slices). It rebuilds no stage and stops if a final file or sign-off report is missing |
| `make integration-check` | each release's top LEF and Liberty read back into a chip shell, with its ports timed against their budgets at SS and FF (`make integration-check-1.0`, `integration-check-1.1`). `make integration-check-bad` runs it on copies of 1.0's views with one port taken out, and fails |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes. The thread count is pinned in the Makefile,
and it is part of every stage's command: every `make` in one build must use
the same `THREADS`, or make redoes the stages.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file (release 1.0) |
| `eco/` | release 1.1's patches to the RTL, the testbench and the model, applied to a copy under `build/eco/src` |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/` | generated vectors (`tests/cases/`), the floorplan check, idle power, SLVT share, scan shift, the flag's bench run, gate-level and flat timing runs |
| `constraints/` | SDC for each level, with every mode |
| `upf/` | power intent |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, release 1.1's ECO stages among them |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each deciding run |
