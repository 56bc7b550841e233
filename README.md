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
is `doc/interface.rst`, and the review of the plan is `doc/design_review.rst`.

![Routed top: eight slices, the spine and the channels' bands](runs/padang_mme_routed.png)

## Status

The design is not signed off. The slice is signed off: routed clean,
streamed and run through the whole `signoff` command, it ends SIGNOFF PASS
with 27 checks passed (runs/12, layout of commit 30c9c8e, first signed off
in runs/11). The top was routed again on a new floorplan, grid and clock
tree and run through the whole command on the layout of commit 462bbdc
(runs/12). Every target but one is met there: the run ended SIGNOFF FAIL
with 22 checks passed, and each failed check failed only because its
pending row from run 11 had nothing left to cover; those rows are removed.
The open miss is clock-pin slew at 13 of 6,043 pins (87.1 ps at TT against
60 ps), which stands in `signoff/pending` with its cause, beside the
throughput goal that assumes 8 rows. Timing is at SS (0.63 V, 100 C) for
setup and FF (0.77 V, 25 C) for hold, with 5% OCV and 32 ps and 8 ps of
uncertainty.

| target | limit | measured | run | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 27 checks | runs/12, layout of 30c9c8e | met |
| slice setup and hold | slack at least 0 | setup +38.8 ps, hold +2.1 ps | sign-off, runs/12 | met |
| slice clock skew, slew, port registers | slew at most 60 ps, port registers within 53 ps | 39.6 ps; within 24 ps | sign-off, runs/11 | met |
| slice IR drop | 0.3% | 0.254% (VSS), 0.236% (VDD) | sign-off, runs/11 | met |
| top sign-off | SIGNOFF PASS | FAIL: 22 pass; clock-pin slew open, the rest stale pending rows (removed) | runs/12, layout of 462bbdc | open |
| top setup and hold | slack at least 0 | setup +23.5 ps, hold +3.1 ps | sign-off, runs/12 | met |
| top port registers | within 53.3 ps of the mean | 22.8 ps at SS, 19.8 ps at FF | sign-off, runs/12 | met |
| top clock-pin slew | at most 60 ps at TT | 87.1 ps on 13 of 6,043 pins (activation and weight buffer entries) | sign-off, runs/12 | open |
| top slew and capacitance | 0.32 ns at SS | no pin over | sign-off, runs/12 | met |
| top routing and DRC | no marker | none (DRC on 157 of 784 windows) | sign-off, runs/12 | met |
| top IR drop | 2.1% | VDD 0.94%, VSS 1.19%, VDD_SW 0.51% | sign-off, runs/12 | met |
| top LVS, gate simulation, mutants, coverage | pass | pass (gatesim 24 of 24, mutants 27/30 and 19/20, lines and branches 100%) | sign-off, runs/12 | met |
| flat skew across the hierarchy | at most 100 ps | 61.3 ps at SS, 47.1 ps at FF; flat setup +29.4 ps, hold +3.1 ps | flat timing, runs/12 | met |
| throughput at K = 1,024 | 510 MACs per cycle (8 rows) | 382.5 at 6 rows, no engine stall | sign-off bench, runs/12 | pending: the goal assumes 8 rows |
| slice instances as placed | nearest 22,000 with 6 to 12 rows | 30,759 at 6 rows | runs/01, runs/07 | PE_ROWS set to 6 |
| top's own instances | planned 15,500, ceiling 31,000 cells | 37,450 synthesized, 47,261 routed (fill not counted) | runs/12 | above the plan |
| slice utilization | 58% on the placed slice | 58.1% placed; 61.9% routed | floorplan check, runs/11 | met as the plan measures it |
| channels between slices | at most 10 um | 8.208 um, cells only within 20 um of the spine | floorplan check, runs/12 | met |
| SLVT share | at most 32% of cells | slice 26.10%, top 2.45%, engine 22.50% | tests/vt, runs/12 | met |
| idle power (D5) | at most 15% of full load | 2.03% at TT, both trees built | tests/power, runs/12 | met |
| scan shift, every chain | pass | 2 slice and 17 top chains pass on the final netlists | tests/scan, runs/12 | met |
| no control output unknown after reset | pass | pass on the final netlists; tile after reset 48 of 48 rows | tests/gate, runs/12 | met |
| isolation proof (D8) | no X past the clamps, tile matches | pass on the final netlists, 48 of 48 rows after the wake | tests/gate, runs/12 | met |

`make signoff` rebuilds every level and runs every check from a clean
checkout; it has not been run end to end in one go. Each stage of runs 11
and 12 was built through the Makefile.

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
| `make slice-cts`, `slice-route`, `slice-eco` | the slice's clock tree, routing and the ECO round on the routed database |
| `make top-congestion` | the top's global route and congestion map |
| `make slice-gds`, `slice-views` | the slice's GDS and its hand-off views (LEF, Liberty for each corner) |
| `make top-cts`, `top-route`, `top-eco`, `top-gds` | the top's clock tree, route, ECO round and GDS |
| `make slice-signoff`, `top-signoff` | `signoff` on each level |
| `make idle-power`, `vt-share` | idle power against the workload's, and the SLVT share, from the final databases |
| `make scan-shift`, `gate-sim`, `flat-timing` | the scan shift, four-state reset and isolation, and flat timing runs on the final netlists |
| `make signoff` | every level from its sources, both sign-off runs, then every project check |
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
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | the table of runs and the record of each deciding run |
