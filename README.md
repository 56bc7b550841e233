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

Release 1.2 mends six defects of the always-on top (listed in the
Padang-MME Specification, section 13) and judges the static drop at full
load. It is laid out again from its sources: the slices' layout is the same
as before, and the top is a new run of the flow. Its signing run is run
28 (runs/28): `make -j3 signoff`, `make view-arcs-top`, `make handoff`
and `make integration-check` from a clean checkout of commit 0f685d4
and an empty build, with the top's sign-off run started again with
twelve jobs. Every figure below is run 28's, and each equals the one
that runs 26 and 27 (runs/26, runs/27) read in run 25's reused build;
later commits change records and documents only.

Both levels of release 1.2 end **SIGNOFF PASS** (the slice 27 checks,
the top 29, with `--record`), and every project check of the same layout
passes, the read-back of its hand-off views included. The top's lockup latches now hang on the clock
net whose arrival puts them at the top registers' mean (commits 0a214ac
and 5eaaf42, runs/26), which took flat skew from 118.8 to 79.9 ps and
cleared run 25's clock slew miss. The top's hand-off has an early
Liberty view beside each late one (runs/27), so a chip times hold from
each output's early arrival instead of derating the whole block by one
factor. Nothing is pending.

Timing is at SS (0.63 V, 100 C) for setup and FF (0.77 V, 0 C) for hold,
with 5% OCV and 32 ps and 8 ps of uncertainty. Power and the static drop
are at TT over the workload run's full-load window, from the second tile's
first beat to its last beat (1,269 to 5,658 ns), with activity from a
simulation of the final netlist (run 24, integration notes 2.3).

| target | limit | measured (run 28) | check | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 27 checks | `signoff` | met |
| slice setup and hold | slack at least 0 | setup +38.8 ps, hold +2.1 ps | `slack` | met |
| slice clock-pin slew, port registers | 60 ps at TT; within 53.3 ps | 39.6 ps; within 23.9 ps | `clocks` | met |
| slice IR drop at full load | 0.3% | VSS 0.290%, VDD 0.270% at 10.56 mW | `ir` | met |
| slice outline | at most 7,400 um2 | 7,323.1 um2 | `goals` | met |
| top sign-off | SIGNOFF PASS | PASS, 29 checks | `signoff` | met |
| top setup and hold | slack at least 0 | setup +26.1 ps at SS in func, +24.8 ps in slices_off; hold +4.8 ps at FF, +19.1 ps at SS | `slack` | met |
| top port registers | within 53.3 ps of the mean | 26.4 ps at SS, 28.0 ps at TT, 30.2 ps at FF | `clocks` | met |
| top clock-pin slew | at most 60 ps at TT | 40.2 ps, 0 of 6,045 pins over | `clocks` | met |
| top slew and capacitance | 320 ps, 23.04 fF | 311.4 ps at SS; 14.97 fF | `electrical` | met |
| top routing, DRC and LVS | no marker, no open or short | none | `routing`, `drc`, `lvs` | met |
| levels | the slice's own run on its GDS | the slice's run found, PASS | `levels` | met |
| top IR drop at full load | 2.1% | VSS 1.254%, VDD 1.010%, VDD_SW 0.576% at 100.15 mW, the slices at their own run's 10.56 mW | `ir` | met |
| throughput at K = 1,024 | at least 382.5 MACs per cycle | 382.51 | `goals` | met |
| top outline | at most 77,400 um2 | 76,620 um2 | `goals` | met |
| gate simulation, mutants, coverage | pass | gatesim 24 of 24 at each level; mutants 27/30 and 18/20 (top), 29/30 and 18/20 (slice); lines 100%, branches 99.7% (top) and 100% (slice) | `gatesim`, `mutants`, `coverage` | met |
| extra bench runs | pass | 7 runs pass; `make bench-extra-bad` fails on release 1.1's top | tests/bench | met |
| bench at 12 PE rows | 96 rows | pass | `make bench-rows12` | met |
| flat timing across the hierarchy | slack at least 0 | func: setup +39.5 ps at SS, hold +0.4 ps at SS and +4.0 ps at FF; shift: +224.7, +0.4, +4.0 ps; slices_off: +24.8, +20.0, +4.8 ps | tests/timing | met |
| flat skew across the hierarchy | at most 100 ps | 79.9 ps at SS, 65.6 ps at FF | tests/timing | met |
| SLVT share | at most 32% of cells | slice 26.10%, top 2.47%, engine 22.57% | tests/vt | met |
| idle power (D5) | at most 15% of full load | 3.00% at TT (3.008 of 100.216 mW) | tests/power | met |
| scan shift, every chain | pass | 17 top and 2 slice chains | tests/scan | met |
| four-state reset and isolation (D8) | pass, `ID` 0x504D0602 | pass | tests/gate | met |
| floorplan, both levels | utilization, keep-outs, pins, chains, layers | pass | tests/check_floorplan.tcl | met |
| slices' early derate at the top | at most 0.95 of early/late alone | 0.9181 SS, 0.9350 TT, 0.9450 FF against 0.870, 0.885, 0.895 | `make view-arcs` | met |
| hand-off read back | ports timed against budgets; every output's arrival in the chip shell within the block's early and late arrival | 758 of 797 bits timed; setup +18.8 ps at SS (`weight_ready`); hold +43.4 ps at FF (`cfg_addr[12]`), +54.8 ps on an output (`result_data[82]`); the shell's early arrivals 6.83 ps or more before the block's, its late ones 15.97 ps or more after; `make integration-check-early-bad` fails | `make integration-check` | met |

Known weaknesses, listed with their runs:

- Output budgets are counted three ways: sign-off from the late arrival
  of the register nearest the mean, the hand-off's chip shell from the
  mean itself, and flat timing from the mean over every register, the
  slices' included. The top's ECO stage ends with a closure step
  (Padang-MME Specification, section 13.2) that holds sign-off's figure
  and the shell's, and does not time the flat netlist; its shift-mode
  setup figure is not sign-off's (runs/23). The closure step reads
  sign-off's extraction (`signoff run --only parasitics`), so the top's
  ECO stage needs the `signoff` command.
- `pwr_sleep_ack`, `outlier_ready` and `result_valid` now pass a gate on
  the core reset, as `act_ready` and `weight_ready` did: the reset's
  synchronizer flop drives the whole reset tree, so these outputs start
  late. The placement's repair left `pwr_sleep_ack` at +6.1 ps (runs/25).
- The four data-port flags are each a flop ANDed with the negated clear,
  so their early and late arrivals differ by up to 185 ps at SS (the late
  path starts at the power sequencer's `flush` flop). A chip must read
  the top's early views (`lib/padang_mme_*_min.lib`) for hold, since no
  single early derate on the late views serves both these flags and
  `result_data` (integration notes 6.1, runs/26 and runs/27). The early
  views keep the late views' transition tables and load dependence.
- The lockup latches' buffers are balanced on the tree stage's estimates
  and not again after routing; flat timing on run 26's layout finds no
  latch among the twenty earliest or latest clock pins.
- The register port's read-hold register is steady whenever `reg_clk` may
  load `cfg_rdata` from it only while `rst_n` is held for its four cycles
  and the crossing's 1 ns bound holds; the margin at the shortest reset is
  about 0.4 ns by reasoning, not by a timed run. The arming rule relies on
  a flag of the previous request falling within one `reg_clk` cycle of the
  registered request, which holds for the specified clocks.
- The count's saturation branch in `power_sequencer` can no longer be
  reached now that the settle count needs both power inputs, so the top's
  branch coverage is 309 of 310 (runs/25). The testbench runs `clk` at
  1.068 ns, within sign-off's 1% of the 1.0667 ns period, so that its
  edges never meet `reg_clk`'s. `tests/cases/premend_top.patch`, which
  `make bench-extra-bad` plants, must be made again whenever `rtl/`
  changes.
- Sign-off's builds of the top's bench take about 20 minutes each since
  release 1.2's testbench runs, and CI's `make test` builds it several
  times at each level: a clean CI run on a loaded machine took 49 minutes
  for the slice's functional checks and over 70 for the top's, which now
  run side by side. Which part of the testbench makes its C++ slow to
  compile was not found.
- Hold is thin at both levels (+2.1 ps on the slice and +4.8 ps on the
  top at FF, inside the 8 ps of uncertainty), and flat timing's worst
  hold at SS is +0.4 ps, on a top scan input
  (`u_outlier_dot/u_unit_b/product_shift[13]/SI`), where the top's
  sign-off run reads +19.1 ps (runs/26).
- Mutants that survive the testbench, each argued in runs/25 or in earlier
  records, are listed by the `mutants` checks' reports; the design is
  never changed to remove one.
- The slices' early derate at the top is measured on the slice's final
  database (`make view-arcs`); a new slice layout needs it again.
- Results repeat at a fixed thread count on one machine, not across
  machines (runs/19, runs/22, runs/23). The slice's stages run at
  `THREADS` = 6 and the top's at `TOP_THREADS` = 12.
- `make signoff` from a clean checkout takes several hours: in run 28
  the slice's stages took 44 minutes, the top's ended 118 minutes after
  the start (51 of them in detailed routing), the slice's sign-off run 86
  minutes and the top's 81 minutes at twelve jobs, after the slice's,
  whose report it reads: about 3.5 hours to the top's verdict, then the
  project checks and the hand-off. At `THREADS` = 6 the Makefile runs the
  top's sign-off with six jobs; run 28 stopped that and ran it with
  twelve through `SIGNOFF`.
- The Liberty views of both levels are func-mode only, and no chip-level
  tool other than OpenSTA has read them (runs/21).
- Release 1.1's ECO scripts (`flow/scripts/eco_function.tcl`,
  `eco_netlist.tcl`, `eco_compare.tcl`, `eco_modules.py`), its patches in
  `eco/` and its configuration `signoff/padang_mme_1_1.toml` are kept in
  the tree but neither built nor run: they apply to release 1.0's sources
  and run at commit c9211de.

## Release

| release | commit | signing run | state |
|---|---|---|---|
| 1.0 | fcae887 | runs/20 (commit 3aaf3de, whose design, constraint and flow files fcae887 carries unchanged); hand-off runs/21; rebuilt in runs/22 and runs/23 | SIGNOFF PASS at both levels, every project check passed |
| 1.1 | c9211de | runs/23, `make signoff-1.1` at commit 4167633 | SIGNOFF PASS of the ECO's configuration, every project check passed |
| 1.2 | 0f685d4 | runs/28, `make -j3 signoff` and the hand-off from a clean checkout of 0f685d4; runs/26 and runs/27 gave the same figures | SIGNOFF PASS at both levels, every project check passed |

The `v1.0` tag is not in this repository; the table names each release's
commit. `rtl/`, `tb/` and `model/` hold release 1.2. Release 1.0 and
release 1.1 rebuild from their own commits (`make signoff` at fcae887,
`make -j3 signoff-1.1` at c9211de).

Release 1.2 builds and is checked from a clean checkout with

    make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record
    make view-arcs-top THREADS=6
    make handoff THREADS=6
    make integration-check THREADS=6

`make signoff` builds both levels from their sources, runs both sign-off
runs and then every project check (floorplan at both levels, SLVT share,
idle power, scan shift, four-state reset and isolation, flat timing,
`view-arcs`). `make handoff` writes GDS, netlists, UPF, SPEF, SDC by mode
and LEF and Liberty by corner (for the top, a late and an early view) under `build/handoff/`, with
`MANIFEST.csv`; none of it is committed. `doc/integration.rst` is the
guide for chip integration.

## Tools

The project needs OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout, Python 3 and the machine's `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff`
counts as signed off.

## Commands

`make test` is the test command; `.ci/run` calls it as `make -j3 test`, which runs its groups side by side.

| command | what it does |
|---|---|
| `make test` | model tests, testbench, coverage and mutants at both levels, the extra bench runs one by one, the bench at 12 PE rows, the slice through placement, early sign-off at both levels, the slice floorplan check |
| `make model` | the reference model's own tests |
| `make cases` | regenerates the test vectors in `tests/cases/` from the model |
| `make bench-extra` | each run beyond sign-off's twelve (`nonfinite`, `reset_ports`, `flush_ports`, `error_clear`, `settle`, `stale_ack`, `read_hold`) on its own; `make bench-extra-bad` runs them on the top with release 1.1's defects planted (`tests/cases/premend_top.patch`), and fails |
| `make bench-rows12` | the bench at 12 PE rows, with the size package set in a copy |
| `make slice-place` | the slice from synthesis to placement, stage by stage |
| `make top-place` | the slice's views, then the top from synthesis to placement |
| `make slice-cts`, `slice-route`, `slice-eco` | the slice's clock tree, routing and the ECO round on the routed database |
| `make top-congestion` | the top's global route and congestion map |
| `make slice-gds`, `slice-views` | the slice's GDS and its hand-off views (LEF, Liberty for each corner) |
| `make top-cts`, `top-route`, `top-eco`, `top-gds` | the top's clock tree, route, ECO stage (the flow's rounds, the hold round and the closure step on sign-off's extraction) and GDS |
| `make eco-closure-bad` | the closure step's hold check with a floor of 10 ps, above the top's hold: fails |
| `make slice-signoff`, `top-signoff` | `signoff` on each level |
| `make idle-power`, `vt-share` | idle power against full load from the netlists' simulated activity, and the SLVT share, from the final databases |
| `make scan-shift`, `gate-sim`, `flat-timing` | the scan shift, four-state reset and isolation, and flat timing runs on the final netlists |
| `make signoff` | every level from its sources, both sign-off runs, then every project check |
| `make hold-buffers` | the census of hold buffers by class and unit at FF, from the final databases |
| `make scan-enable` | after `make signoff`, the `scan_en` tree's delay and the lead a tester must leave, at SS, for both levels |
| `make picture` | the picture of the routed top above, `runs/padang_mme_routed.png` |
| `make view-arcs` | after `make signoff`, the slice timed alone at each corner without derates: fails when the top's early derate on the slices is above 0.95 of the smallest early to late arrival at a slice output. `make view-arcs-bad` gives it a derate of 0.95, and fails |
| `make view-arcs-top` | after `make signoff`, the early and late arrival at each top output at SS and FF, timed alone without derates on the final database, for `make integration-check` |
| `make handoff` | after `make signoff`, the hand-off views under `build/handoff/`. It rebuilds no stage and stops if a final file or sign-off report is missing |
| `make integration-check` | after `make view-arcs-top` and `make handoff`, the top's LEF and late and early Liberty read back into a chip shell, with its ports timed against their budgets at SS and FF and each output's arrival compared with `make view-arcs-top`'s. `make integration-check-bad` runs it on copies of the views with one port taken out, and `make integration-check-early-bad` on copies whose early views are the late ones; both fail |

Each flow stage writes a database under `build/` and is redone only when the
content of its inputs changes. The thread counts are pinned in the Makefile
and are part of every stage's command: every `make` in one build must use
the same `THREADS`, or make redoes the stages.

## Layout

| folder | contents |
|---|---|
| `rtl/` | Verilog, one module per file, and the size package `padang_pkg.v` |
| `eco/` | release 1.1's patches, kept for the record (not built) |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, its tests and the vector generator |
| `tests/` | generated vectors and test inputs (`tests/cases/`), the floorplan check, idle power, SLVT share, scan shift, the extra bench runs, gate-level and flat timing runs |
| `constraints/` | SDC for each level, with every mode |
| `upf/` | power intent |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages, release 1.1's ECO scripts among them (not built) |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each deciding run |
