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
clock tree into LVT and undid the last batch. Read back from the route's
SPEF, three enable pins of the operand distribution's gates and one
multiplier pin were then over the 320 ps slew limit (358 ps worst, the
same in sign-off's first run on this route, which was stopped); the round
now puts the drivers of such pins, and recovered cells feeding them, back
to or up to SLVT (four cells), and no pin is left over. Its report, from
its own extraction::

   eco: before, setup 19.5 ps, hold -10.8 ps
   eco: 14000 SLVT cells became LVT
   eco: 4 drivers back to SLVT for slew, 0 pins still over
   setup_wns_slow_ps  24.1    hold_wns_fast_ps  2.0

The -10.8 ps of hold is the route's SPEF read back into both corners at
once; sign-off, one corner at a time, reads +3.1 ps (below).

Top sign-off
============

``signoff run signoff/padang_mme.toml --record`` on the layout of commit
462bbdc ended SIGNOFF FAIL with 22 checks passed. Every check that failed
did so only because its pending row from run 11 no longer had a miss to
cover (slack, electrical, routing, drc, ir); those rows are removed. The
figures::

   setup_slack_ns 0.023517 (outlier_valid to the outlier input buffer's
                  head gate enable), hold_slack_ns 0.003055 at FF
   electrical     no pin over its slew or capacitance limit
   routing, drc   no marker (drc on 157 of 784 windows)
   ir             VDD 0.94%, VSS 1.19%, VDD_SW 0.51% (limit 2.1%)
   clocks         port registers within 22.8 ps of the mean at SS and
                  19.8 ps at FF (limit 53.3); clock-pin slew 87.1 ps at TT
                  on 13 of 6,043 pins (limit 60)
   power_mw 88.8, wire_length_um 373,840, die 276.048 x 277.560 um

Clock-pin slew is the one open miss. Twelve of the pins are activation-buffer
entry registers at the spine's west end, which the tree builder clustered
under one leaf buffer of their gate's tree 80 um east of them; the
thirteenth is a weight-buffer entry register (71.5 ps). The leaf is already
a BUFx12f in SLVT, so no metal-neutral change helps; the fix lies in the
gated tree's clustering, before routing, and was not made in this run. The
row in ``signoff/pending`` names it. The checks that read the changed
pending list (lock, slack, electrical, routing, ir, clocks) were run again
on the same layout with ``--only`` into a folder of their own: slack,
electrical, routing and ir pass, and clocks is open under its row (SIGNOFF
PARTIAL, as ``--only`` gives). drc was not run again; the whole run above
found no marker.

Project checks on the final netlists
====================================

- Floorplan check on the placed top: pass; 0 of 42,504 top cells over a
  slice, channels 8.208 um, 797 ports on their sides.
- SLVT share (``make vt-share``): slice 26.10%, top 2.45%, engine 22.50%
  (limit 32%): pass. Run 11's top read 32.77%.
- Idle power (``make idle-power``): 2.03% of full load at TT, both trees
  built (limit 15%).
- Scan shift (``make scan-shift``): 2 slice chains and 17 top chains pass.
- Four-state runs (``make gate-sim``): x_reset and isolation pass; the tile
  after reset and after the wake matches the model in 48 of 48 rows.
- Flat timing (``make flat-timing``), both final netlists and their
  sign-off SPEFs, with every register's clock taken at its rising edge; ps:

  ==========  ======  =========  ========  ==========
  mode        corner  setup WNS  hold WNS  clk spread
  ==========  ======  =========  ========  ==========
  func        slow    29.4       18.3      61.3
  func        fast    232.0      3.1       47.1
  shift       slow    344.3      16.2      61.3
  shift       fast    667.7      3.1       47.1
  slices_off  slow    89.1       34.5      48.1
  slices_off  fast    229.2      3.1       44.0
  ==========  ======  =========  ========  ==========

  Skew across the hierarchy is within its 100 ps limit (198.9 ps in run 11).
  Flat hold at FF is +3.1 ps.

Still open
==========

- Clock-pin slew at 13 pins (above).
- The 510 MACs per cycle goal, a limit that assumes 8 rows (pending).
- ``make signoff`` from a clean checkout was not run end to end; every
  stage was run through the Makefile on this machine.
