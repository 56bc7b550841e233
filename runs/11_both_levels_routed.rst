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
