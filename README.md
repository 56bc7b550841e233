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

The design is not signed off. In the signing run (runs/14), one
`make signoff` from a clean checkout of commit 200f265 with an empty
`build/`, the slice ends SIGNOFF PASS with 27 checks passed. The top ends
SIGNOFF FAIL with 27 checks passed and two misses, both listed in
`signoff/pending` with their causes:

- slew of 323.1 and 322.2 ps at SS against the 320 ps limit on the two far
  loads of the `rst_n` net, 155 um from its port buffer;
- clock-pin slew of 62.2 ps at TT against 60 ps on one weight-buffer entry
  register, 60 um from the other sinks of its leaf.

Run 12's class of 13 clock pins up to 87.1 ps is gone. The fixes for both
misses are in the flow (commit 262bd03) and have been checked at the clock
tree stage only, not through a routed run. Every project check passes on
the signing run's final netlists. Timing is at SS (0.63 V, 100 C) for setup
and FF (0.77 V, 0 C) for hold, with 5% OCV and 32 ps and 8 ps of
uncertainty. The RTL is frozen at the content of `rtl/` on commit 22810e0.

Every figure below comes from the signing run on commit 200f265 (runs/14).

| target | limit | measured | check | state |
|---|---|---|---|---|
| slice sign-off | SIGNOFF PASS | PASS, 27 checks | `signoff` | met |
| slice setup and hold | slack at least 0 | setup +38.8 ps, hold +2.1 ps | `slack` | met |
| slice clock-pin slew, port registers | 60 ps at TT; within 53.3 ps | 39.6 ps; within 23.9 ps | `clocks` | met |
| slice IR drop | 0.3% | 0.254% (VSS), 0.236% (VDD_SW) | `ir` | met |
| slice outline | at most 7,400 um2 | 7,323.1 um2 (62.208 x 117.720 um) | `goals` | met |
| top sign-off | SIGNOFF PASS | FAIL: 27 pass, electrical fails, clocks open | `signoff` | open |
| top setup and hold | slack at least 0 | setup +12.0 ps, hold +1.2 ps, every mode | `slack` | met |
| top port registers | within 53.3 ps of the mean | 30.6 ps at SS, 19.8 ps at FF | `clocks` | met |
| top clock-pin slew | at most 60 ps at TT | 62.2 ps on 1 of 6,043 pins | `clocks` | open |
| top slew and capacitance | 320 ps, 23.04 fF | 323.1 ps on 2 pins at SS; capacitance 17.8 fF | `electrical` | open |
| top routing, DRC and LVS | no marker, no open or short | none | `routing`, `drc`, `lvs` | met |
| top IR drop | 2.1% | VDD 0.994%, VSS 1.228%, VDD_SW 0.508% | `ir` | met |
| throughput at K = 1,024 | at least 382.5 MACs per cycle | 382.51 | `goals` | met |
| top outline | at most 77,400 um2 | 76,620 um2 (276.048 x 277.560 um) | `goals` | met |
| top cells | at most 46,500 as synthesized | 35,673 without buffers and ties (37,450 synthesized) | `size` | met; above the plan's 15,500 |
| gate simulation, mutants, coverage | pass | gatesim 24 of 24 at each level; mutants 27/30 and 19/20 (top), 29/30 and 18/20 (slice); lines and branches 100% | `gatesim`, `mutants`, `coverage` | met |
| flat skew across the hierarchy | at most 100 ps | 72.8 ps at SS, 53.7 ps at FF; flat setup +20.3 ps, hold +1.2 ps | tests/timing | met |
| SLVT share | at most 32% of cells | slice 26.10%, top 2.46%, engine 22.51% | tests/vt | met |
| idle power (D5) | at most 15% of full load | 2.03% at TT, both trees built | tests/power | met |
| scan shift, every chain | pass | 2 slice and 17 top chains | tests/scan | met |
| no control output unknown after reset | pass | pass | tests/gate | met |
| isolation proof (D8) | no X past the clamps, tile matches | pass, 48 of 48 rows after the cold start and the wake | tests/gate | met |
| floorplan, both levels | utilization, keep-outs, pins, chains, layers | pass; slice 58.1% placed, channels 8.208 um | tests/check_floorplan.tcl | met |

`make signoff` stopped after the top's failed sign-off, so the project checks
were run by a second make command in the same build, which rebuilt nothing
(runs/14); the target now runs them in any case. The lock check reads n/a in
a clone that has no copy of the locked limits beside it, and passes in the
project's own checkout.

Known weaknesses, listed with their runs:

- Hold is thin: +1.2 ps on the top and +2.1 ps on the slice at FF, inside
  the 8 ps of uncertainty (runs/14). The top had +3.1 ps on run 12, and
  the bounded gated leaves of this run cost 1.9 ps of it.
- The ECO round reads the route's SPEF into both corners, so its hold figure
  (-1.1 ps on runs/14) is not sign-off's.
- Most hold buffers are needed by the port budgets' 0 ps minimum delay and
  by clock skew between neighbouring scan flops; a chain order that keeps
  each gate's registers together could remove part of the scan ones
  (runs/13).
- Mutants that survive the testbench in the signing run: at the top, a
  slice clock gate's activity term, a PE row gate's enable and one isolation
  clamp, each held at 1, and the `~credit` term of a slice's busy flag held
  at 0; in the slice, one FP32 adder input bit, a row-active OR and an
  operand tile pin. The first three change only when a clock runs or a
  clamp closes, which no check of the outputs sees in a powered run; no
  test catches any of them yet.
- The delay of the `scan_en` tree, and so the settle time that a tester
  must leave, is not reported.

## Release

No release is made. Release 1.0 waits for a run that ends SIGNOFF PASS at
both levels. The hand-off views were built from the signing run's
databases with `make handoff` and read back by `make integration-check`
(runs/15), so that chip integration can start on them; they carry the two
misses above.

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
| `make hold-buffers` | the census of hold buffers by class and unit at FF, from the final databases |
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
| `signoff/` | sign-off configurations, the specification's locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and the record of each deciding run |
