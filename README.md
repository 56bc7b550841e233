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

![Placed slice: the 6 x 8 PE grid above the strip along the spine edge](runs/mme_slice_place.png)

## Status

The design is not signed off. The slice is routed with no router violation,
streamed to GDS and run through the whole `signoff` command, which ends
SIGNOFF FAIL with 25 checks passed (LVS, DRC, routing, equivalence, gate
simulation, slack, clocks, grid, IR and power among them) and only
electrical failed, on four unbuffered ports (runs/09, commit 2a62383). The
top is placed on the routed slice's views, but its clock tree stage failed,
so the top has no route, GDS or whole sign-off run yet (runs/10). Every miss
stands in `signoff/pending`. The table gives each target against the latest
measured figure and the run that produced it. Timing is at SS (0.63 V,
100 C) for setup and FF (0.77 V, 25 C) for hold, with 5% OCV and 32 ps and
8 ps of uncertainty.

| target | limit | measured | run | state |
|---|---|---|---|---|
| slice setup and hold, signed off | slack at least 0 | setup +26.9 ps, hold +1.9 ps | sign-off, runs/09, commit 4c733db | met |
| slice clock skew and latency | skew at most 100 ps | 53 ps, 219 ps latency | sign-off, runs/09 | met within the slice; flat skew not measured |
| slice IR drop | 0.3% | 0.246% (1.72 mV) | sign-off, runs/09 | met |
| slice LVS, equivalence, gate simulation | pass | pass | sign-off, runs/09 | met |
| slice routing and DRC | no marker | none (18 and 12 M1 minimum-area markers at 4c733db, removed with the ECO fix) | sign-off, runs/09, commit 2a62383 | met |
| slice port buffers | a buffer at each port | op_valid, partial_valid, scan_out[1:0] without | sign-off, runs/09 | open |
| top setup at placement | WNS at least -53 ps | -160.7 ps, all on the core scan_out ports in the functional modes | runs/10, commit 4c733db | open |
| top clock tree | built, hold at least 0 | stopped: hold -137.7 ps, 11,855 hold buffers did not fit | runs/10 | open |
| top route, GDS, whole sign-off | SIGNOFF PASS | not run | | open |
| throughput at K = 1,024 | 510 MACs per cycle (8 rows) | 382.5 at 6 rows, no engine stall | workload run, runs/04 | pending: the goal assumes 8 rows |
| slice instances as placed | nearest 22,000 with 6 to 12 rows | 30,759 at 6 rows | runs/01, runs/07 | PE_ROWS set to 6 |
| top's own instances | planned 15,500, ceiling 31,000 cells | 40,013 placed without taps (37,433 synthesized) | runs/01, runs/07 | above the plan |
| slice utilization | 58% on the placed slice | 57.9% placed; 61.7% routed | floorplan check, runs/07; runs/09 | met as the plan measures it |
| channels between slices | at most 10 um | 8.208 um | floorplan check, runs/07 | met |
| SLVT share | at most 32% of cells | slice 26.2% (tree built); top 35.5% placed, before the ECO's recovery | tests/vt, commit ac88132 | open at the top |
| supply grid in one piece | every supply net connected | slice: sign-off grid passes; top: VDD, VDD_SW and VSS each one piece by check_power_grid | runs/09; commit ac88132 | met at the slice, top not signed off |
| idle power (D5) | at most 15% of full load | 1.60% at TT, slice tree built, top tree estimated | tests/power, commit ac88132 | met with the top's tree estimated |
| coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage, runs/09 and commit 2a62383 | met |
| testbench and mutants | 26 of 30, 14 of 20 | slice 29/30, 18/20; top 27/30, 19/20 | runs/04; slice again in runs/09 | met |
| scan shift, every chain | pass | 19 chains pass on the clock-tree slice (stale scan-port ties removed, as the ECO now does) and the placed top | tests/scan | met on development netlists, not on final ones |
| isolation proof (D8) | no X past the clamps, tile matches | pass, 48 of 48 rows after wake | tests/gate, development netlists | met on development netlists, not on final ones |
| no control output unknown after reset | pass | fail: scan_out unknown after reset, every other output known | tests/gate, development netlists | open |
| flat timing and skew across the hierarchy | slack at least 0, skew at most 100 ps | not run on final netlists; the top has no tree | tests/timing | open |

## Tools## Tools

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
