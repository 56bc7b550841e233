==================================================
Run 11: both levels rebuilt, routed and signed off
==================================================

Run
===

Every stage from synthesis at both levels, on a machine that started with an
empty ``build/`` (``THREADS`` = 6): ``make slice-gds slice-views`` and
``make slice-signoff`` at commit 30c9c8e, then the top's stages to its
sign-off at the commits named below. The changes since run 10:

- Placement buffers every port that switches (``buffer_ports`` after
  stitching; 100 input and 133 output buffers in the slice, 588 and 183 at
  the top), for the electrical check's port buffers.
- Stitching removes the RTL's tie and buffer cones on the old scan output
  nets (four cells in the slice), so the ECO round finds none.
- A kit AND gate after each ``scan_out`` clamp passes the chain only while
  ``scan_en`` is high (``u_scan_out_gate``). The port now reads 0 after reset
  outside shift, and the functional modes time no path from the slices'
  lockup latches to it, which was run 10's -160.7 ps.
- The top's clock tree stage hangs every clock gate on the ungated tree
  (below).
- The top routes with 15% of each layer kept back, not 25%.

Slice
=====

Detailed routing took five passes (7,119, 899, 473, 12, 0 violations) and
about 35 minutes. The ECO round removed nothing and changed no flavour. Its
report, from the route's SPEF read back::

   setup_wns_slow_ps        29.8
   hold_wns_fast_ps         2.4
   latency_clk_slow_mean_ps 179.3
   spread_clk_slow_ps       53.0
   instances                32822
   utilization              0.6186

``signoff run signoff/mme_slice.toml --record`` ended **SIGNOFF PASS** with 26
checks passed and 7 not applicable (frozen, macros, antenna, rebuilt,
levels, goals, faults)::

   setup_slack_ns 0.038767   hold_slack_ns 0.002128
   power_mw 9.314            ir drop 0.254% (VSS), 0.236% (VDD), limit 0.3%
   clock slew 39.6 ps at TT (limit 60); port registers within 24 ps of the mean
   lines 100% (336), branches 100% (127)
   mutants 29 of 30, control 18 of 20
   wire_length_um 140,196    cell_area_um2 4,488.2

The hold margin inside the slice is 2.1 ps, below the 4 to 6 ps by which
flat timing has read a block worse than alone; the flat run decides it.

Top clock tree
==============

Three causes made the top's tree of run 10 and of this run's first tries
unusable, each read from the clock paths of the earliest and latest
registers:

- The clock port's driver (the specification's BUFx2) drove the wire to the
  tree's root in the middle of the spine: 126 ps and a 219 ps slew there.
  A BUFx12f now stands at each clock port. It goes in after the tree: put in
  before, the tree builder stopped at it and left the whole root net to
  repair buffers (registers from 35 to 653 ps).
- The RTL's ICGx1 gates drove their branches' root buffers in 40 to 220 ps,
  and the tree builder balanced the branches by padding the root with 214
  delay buffers in series (registers from 354 to 801 ps at SS). All 67 gates
  are upsized to ICGx4, which has the same pins: 59 delay buffers, registers
  from 336 to 500 ps.
- The slices' gates and several of the top's own were balanced to the tree
  builder's estimate of their branches: the slices' registers came 65 to
  134 ps after the top registers' mean, and the registers behind the
  operand gates at the spine's west end up to 366 ps. Their input ports'
  hold then took 2,000 buffers at that edge, and global routing overflowed
  there (381 cells).

``flow/scripts/top_slice_clocks.tcl`` therefore moves each slice gate to its
slice's clock pin and off the clock net before the tree is built, and
afterwards hangs every gate on the core clock's ungated tree, in up to four
rounds, on the net near it whose arrival brings its registers (for a slice,
its clock pin plus the view's tree path) closest to the top registers' mean
at SS. Each gate ends on the best net it tried. Clock tree stage, with the
routed slice's views::

   every gate's registers within 49.6 ps of the mean at slow
   slow: slice registers -24 to +30 ps from the top registers' mean
   cts: before repair, setup -270.0 ps, hold -105.8 ps
   RSZ-0032 Inserted 3923 hold buffers.
   setup_wns_slow_ps  3.2     hold_wns_fast_ps  8.7

Top route
=========

At 25% kept back, global routing overflowed 55 cells, all within 10 um of
the west edge, where some 450 operand pins on M4 and M6 and their port
buffers stand; every other region was below 40% use. At 15% it had no
overflow. Repair after global routing put six long-wire buffers over a
slice, out of the detailed placer's default reach; it now reaches 100 um.
Detailed routing took 64 passes, about 75 minutes at 6 threads (15,468,
3,055, 2,493, 505, 324 and so on to 37 at the twelfth pass); the last 37
lay in the margin strip between the die edge and slice 6, where pin wires
from the crowded mouth of the middle south channel ran, and the last five,
which no pass removed, on M4 at the clock pin. The stage's report, from its
own extraction::

   setup_wns_slow_ps  -9.8    hold_wns_fast_ps  9.8
   instances          52562   drc_violations    5

.. image:: padang_mme_routed.png

The ECO round and the stream were run by hand with the Makefile's commands
(``flow/scripts/eco.tcl``, ``flow/scripts/gds.sh``), since the floorplan
script had changed after this route. The round's flavour recovery undid its
first batch, because setup started below its 15 ps margin, and swapped no
cell; the round now undoes a batch only below the lower of the margin and
the starting setup (commit 549a965, not yet run at the top).

Top sign-off
============

``signoff run signoff/padang_mme.toml --record`` on the layout of commit
6d56a1b ended SIGNOFF FAIL: 18 checks passed (lock, placement, size,
design, grid, macros, parasitics, corners, bench, coverage, power, lvs,
constrained, exceptions, sdc, gatesim 24 of 24, mutants, levels), the
throughput goal stayed open as listed, and ten failed::

   setup_slack_ns -0.019096 (one endpoint: outlier_valid to the outlier
                  input buffer's head gate enable), hold_slack_ns 0.004263
   clocks     port registers up to 80.3 ps from the mean (limit 53.3),
              lockup latches' clock slew up to 183.9 ps at TT (limit 60)
   electrical slew 0.688 ns (limit 0.32) on 20 pins of one multiplier net
   routing    five M4 markers at the clock pin
   drc        six M4 markers at the clock pin (157 of 784 windows run)
   ir         VDD 3.99%, VSS 2.26% (limit 2.1%)
   structure  cfg_wdata[31:12] unread, not listed
   crossings  no [[crossing]] entry
   equiv, rtl the slices' scan_in pins, which the lockup latches drive,
              differ from the RTL's

power_mw 89.7 (the top's own logic; each slice counts with its own run's
9.31 mW), wire_length_um 407,690, die 75,576 um2.

The configuration then got the crossings with their schemes and reasons,
the unread write bits under ``[[allow]]`` (the register map ignores writes
to unlisted bits), and holds the slices' scan inputs at 0 with scan_en in
the comparison, since with scan_en = 0 they reach no slice register. Run
again on the same layout (commit of this record): structure 7 of 7,
crossings 11 of 11, equiv 6 of 6 and rtl 6 of 6 pass. The whole run was not
repeated.

Project checks on the final netlists
====================================

- Floorplan checks (``tests/check_floorplan.tcl``) on the placed databases
  of this run: both pass; slice utilization 58.1% without taps, channels
  8.208 um, no top cell or row over a slice, 797 ports on their sides.
- Scan shift (``make scan-shift``): 2 slice chains and 17 top chains pass.
  The top's trace first stopped at the new ``scan_out`` gate; the tracer now
  follows it (commit bbccdb5).
- SLVT share (``make vt-share``): slice 26.10%, top 32.77% (limit 32%, fail:
  the ECO round's recovery did nothing, above), engine 27.14%.
- Idle power (``make idle-power``): 2.36% of full load (3.58 of
  151.87 mW at TT), both levels' trees built. Limit 15%.
- Four-state runs (``make gate-sim``): x_reset passes, with every control
  output known after reset (``scan_out`` now 0 with scan_en low) and a
  tile after reset matching the model in 48 of 48 rows; isolation passes,
  with the top's state and outputs known over 300 cycles asleep with the
  slice outputs unknown, and 48 of 48 rows after the wake.
- Flat timing (``make flat-timing``), both final netlists and their
  sign-off SPEFs; ps:

  ==========  ======  =========  ========  ============
  mode        corner  setup WNS  hold WNS  clk spread
  ==========  ======  =========  ========  ============
  func        slow    -27.0      26.8      198.9
  func        fast    191.7      4.0       149.8
  shift       slow    479.9      26.8      4,665.5
  shift       fast    723.1      4.0       4,616.4
  slices_off  slow    12.1       26.8      198.9
  slices_off  fast    378.7      4.3       143.2
  ==========  ======  =========  ========  ============

  The spread fails its 100 ps limit; its latest register is always a top
  lockup latch (``scan_lockup_7``), whose clock has the 184 ps slew above.
  In shift the script counts the latches' falling edge into the spread,
  which the 4.6 ns shows: that is a fault of the script, listed here and
  not yet mended. Flat hold inside the slices is +4.0 ps at FF.

Next
====

- The floorplan fixes (margin strips closed, clock pin shape) were run to
  global route only, with no overflow; the top is to be routed again.
- Hang the top's lockup latches on the tree by their own arrival (they are
  the latest sinks and have the slow clock pins), and repair the one slew
  net and the one setup endpoint in the ECO round.
- The always-on grid in the channels: the drop peaks at a clock buffer in
  the middle south channel.
