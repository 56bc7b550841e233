=====================================================
Run 12: the top's floorplan, grid and tree rebuilt
=====================================================

Run
===

The slice's stages were up to date from run 11: its ECO round was run again
because ``flow/scripts/eco.tcl`` had changed, and wrote the same database
(the GDS stage found its input unchanged). ``make slice-signoff`` on it ended
**SIGNOFF PASS** with 27 checks passed, the figures of run 11 unchanged
(setup +38.8 ps, hold +2.1 ps, 9.31 mW).

The top was built again from its floorplan with ``make top-route`` and the
later stages (``THREADS`` = 6), at the commits named below. The changes
since run 11 answer its misses.

Floorplan
=========

On run 11 the channels between the slices held 940 um2 of the top's cells
(15%) down to the die edge, fed by the always-on rail through one M7 and
one M9 strap per channel. The middle south channel dropped 4.0% on VDD at a
clock buffer 110 um from the spine, and a multiplier net 104 um long in
the channel west of slice 1 reached 0.688 ns of slew.

- The channels keep rows only within 20 um of the spine
  (``flow/scripts/top_floorplan.tcl`` removes 2,166 rows beyond it).
- The spine is sized from the top's cell area as well: 5,104 um2
  synthesized, plus a quarter, at 55% across the spine and the bands needs
  39.7 um, so the spine is 39.96 um (36.18 before) and the die
  276.048 x 277.560 um.
- The south pins' buffers move to the bands' ends, up to 120 um from their
  pins (``flow/scripts/top_place.tcl``, whose legalizer reaches 150 um).

The placed top had 6 um2 of cells beyond the bands, setup +71.4 ps (62.3 on
run 11).

Grid
====

Run 11's VSS peak (2.26%) lay at the spine's west end, 83 um from the
nearest VSS bump over the spine. Four VSS straps per slice column now cross
the spine on M9 beside the four VDD_SW ones, each with a via to every M8
VSS strap of the spine it passes (112 vias), so the slices' VSS bumps feed
the spine too.

Clock tree
==========

Three faults were found in the tree of run 11 by reading the clock paths of
the latest registers:

- ``gate_registers`` built its register names from the database, which
  escapes a bus index's brackets, and the timer's names do not. Every top
  gate whose registers carry a bus index measured an error of 0 and was
  never moved, so the "within 49.6 ps" of run 11 covered only gates with
  plain register names. The names are now matched, and a gate with no
  register found stops the stage.
- Gates hung up to 150 um from their nets reached 300 ps of clock slew at
  the slices' gates, and their wires slowed the trunks behind them.
- The tree builder left a lockup latch on a trunk net 60 um from its
  driver (184 ps of clock slew at TT).

``flow/scripts/top_slice_clocks.tcl`` now gives the slice gates a balanced
tree of their own from the clock pin's buffer (two BUFx12f repeaters to the
die's centre and one between each pair of slice columns), puts RVT BUFx12f
buffers one at a time ahead of the top's tree until the top's registers are
no more than 10 ps before the slices', hangs each top gate within 30 um,
and moves each lockup latch to its nearest leaf net. Clock tree stage::

   slice clocks: 5 delay buffers ahead of the top's tree, slices -9.0 ps from the top's mean
   slice clocks: every gate's registers within 10.0 ps of the mean at slow
   slow top registers mean 400.2 ps, 379.1 to 446.5 ps; slices -10.3 to -9.2 ps
   fast top registers mean 251.8 ps, 231.8 to 280.3 ps; slices -2.1 to -1.0 ps
   RSZ-0032 Inserted 3195 hold buffers.
   setup_wns_slow_ps -0.1   hold_wns_fast_ps 7.0

Port registers lie within 19.4 ps of the mean at SS on this stage's
estimates (51.6 ps before the bracket fix).

Route
=====

Global routing had no overflow, with 23.1% of the tracks in use (M4 the
fullest at 34.4%). Repair after it added 8 buffers and 359 hold buffers.
Detailed routing took 17 passes to 0 violations (18,286, 4,142, 3,638,
769, 517 and so on, 15, 1, 0), about 70 minutes at 6 threads. The stage's
report, from its own extraction::

   setup_wns_slow_ps  23.5    hold_wns_fast_ps  2.6
   spread_clk_slow_ps 81.0    spread_clk_fast_ps 62.8
   instances          47261   drc_violations    0

ECO round
=========

The round (``flow/scripts/top_eco.tcl``, the top's copy of the slice's
round) first renames five nets: the clock tree stage named each delay
buffer and its output net alike (``top_clock_delay_N``), which no Verilog
netlist can hold, and sign-off's netlist reader stopped at the first one.
Its flavour recovery then turned 14,000 of the 14,229 SLVT cells off the
clock tree into LVT and undid the last batch. Its report, from the round's
own extraction read back, shows setup +19.5 ps at SS and hold -10.8 ps at
FF on a scan-input path; the hold figure was the same before the swaps, so
it comes from reading the route's SPEF back, which the route's own report
(+2.6 ps) did not do.
