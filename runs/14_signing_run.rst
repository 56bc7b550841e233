=====================================================
Run 14: the signing run from a clean checkout
=====================================================

Run
===

``make -j3 signoff`` was run once on a clean clone of commit 200f265 with
an empty ``build/`` (``THREADS`` = 6, started 05:26 and ended 08:55 UTC).
Every stage of both levels was built from the committed files. The slice's
synthesis ran beside the top's, and the slice's sign-off beside the top's
placement, tree and route.

A first attempt on commit e39a806 stopped after a minute at the top's
synthesis: named together to a parallel make, ORFS's synthesis step
started before its canonicalization had written its output. The two steps
now run one after the other (200f265), and the run was started again from
an empty folder.

The slice ended **SIGNOFF PASS**. The top's sign-off ended **SIGNOFF FAIL**
with 27 checks passed, one failed and one open::

   SIGNOFF PASS mme_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL padang_mme (not signed off): 27 passed; failed: electrical; open: clocks; not applicable: lock, frozen, antenna, rebuilt, faults
   fail slew/func/SS: 2 pins over; worst u_power_sequencer/place5846/A 0.3231 ns (at most 0.32), u_core_reset_sync/place5845/A 0.3222 ns (at most 0.32)
   fail slew/func/TT: 62.219 ps (at most 60), u_operand_input/u_weight_buffer/entry_1[254]$_DFF_P_/CLK; 1 of 6043 pins over

Because the top's sign-off failed, make stopped before the project checks.
They were run in the same build by a second command, ``make -k -j3
check-floorplan check-floorplan-top vt-share idle-power scan-shift gate-sim
flat-timing`` (08:55 to 09:13 UTC), which found every stage up to
date and rebuilt nothing. ``make signoff`` now runs the checks after a
failed sign-off as well (262bd03).

The lock check reads ``n/a`` in both runs, because the clone stood where no
copy of the locked limits lies beside it. The limits in ``signoff/`` are
the locked ones: ``signoff run --only lock`` in the project's own checkout
passes on both levels (2 of 2 items at each level).

Changes since run 12
====================

- The top's gated clock trees are bounded by distance after the tree is
  built (``bound_gated_leaves`` in ``flow/scripts/top_slice_clocks.tcl``).
  A register more than 20 um from its leaf's registers joins the leaf of
  the same gate whose registers are nearest, and a leaf buffer that stands
  away from its registers moves to their median. On the placed top, 89
  registers and 20 leaf buffers moved.
- The tree stage reports the estimated clock-pin slew at TT
  (``flow/scripts/report_clock_slew.tcl``, TT loaded alone): 55.5 ps worst,
  0 of 6,110 pins over 60 ps, against 113.8 ps and 12 pins on run 12's tree.
- ``place.tcl``, ``route.tcl`` and ``eco.tcl`` serve both levels, with the
  top's differences stated where they apply. The slice's databases came out
  the same as run 12's, and its views byte-identical.
- The locked limits were copied again: the throughput goal is 382.5 MACs per
  cycle and the outline is a goal at each level.

Slice
=====

The slice's figures equal run 12's. Its sign-off lines:

.. table::

   ======================  ==========================================================
   check                   result
   ======================  ==========================================================
   slack                   setup +38.8 ps (SS), hold +2.1 ps (FF)
   clocks                  slew 39.6 ps at TT, port registers within 23.9 ps
   ir                      VDD_SW 0.236%, VSS 0.254% (limit 0.3%)
   power                   9.31 mW at TT on ``test=workload``
   goals                   outline 7,323.1 um2 (at most 7,400)
   mutants, coverage       29 of 30 and 18 of 20; lines and branches 100%
   gatesim                 24 of 24 items
   ======================  ==========================================================

The worst hold path is ``u_dequant_lane/stage_five_partial[8]`` to
``u_partial_buffer/read_pointer[1]/SI`` at FF, +2.1 ps.

Top
===

The top's stages, as their reports give them, are listed below.

.. table::

   ===========  ==========  ==========  ===============================================
   stage        setup (ps)  hold (ps)   note
   ===========  ==========  ==========  ===============================================
   placement    +71.4       --          45,258 cells placed
   clock tree   +1.9        +8.8        3,048 hold buffers; gates within 16.1 ps
   global rt.   +35.2       -8.3        no overflow, 23.0% of resources; 440 hold buffers
   route        +34.1       +3.3        27 detailed passes to 0 violations, 371,557 um
   ECO round    +12.2       -1.1        14,000 SLVT to LVT; 5 drivers back to SLVT
   sign-off     +12.0       +1.2        SS setup, FF hold, every mode
   ===========  ==========  ==========  ===============================================

The ECO round reads the route's SPEF into both corners, so its hold figure
is not sign-off's. It reported two pins still over the slew limit after its
flavour swaps, the two that sign-off then failed. The top's sign-off lines:

.. table::

   ======================  ==========================================================
   check                   result
   ======================  ==========================================================
   slack                   setup +12.0 ps (SS), hold +1.2 ps (FF), every mode
   clocks                  port registers within 30.6 ps at SS (limit 53.3); clock-pin
                           slew 62.2 ps at TT on 1 of 6,043 pins (limit 60): open
   electrical              slew 323.1 and 322.2 ps at SS (limit 320) on 2 pins: fail
   ir                      VDD 0.994%, VSS 1.228%, VDD_SW 0.508% (limit 2.1%)
   routing, drc, lvs       0 opens, 0 shorts, 0 violations; 258 deck rules run
   power                   88.77 mW at TT on ``test=workload``
   goals                   382.51 MACs per cycle (at least 382.5); outline 76,620 um2
                           (at most 77,400)
   size                    35,673 cells, buffers and ties aside (at most 46,500)
   mutants, coverage       27 of 30 and 19 of 20; lines and branches 100%
   gatesim                 24 of 24 items
   ======================  ==========================================================

The worst setup path at SS runs from ``outlier_valid`` to the enable of
``u_outlier_dot/u_input_buffer/u_head_gate``, under its port budget. The
worst hold path at FF runs from ``u_outlier_dot/u_unit_b/fine_negative`` to
``partial_negative`` in the same unit, +1.2 ps. Hold was +3.1 ps on run 12's
top, so the tree's changes cost 1.9 ps of it. Setup fell from +23.5 ps.

Misses
======

Both misses are new classes or the remnant of one, and both stand in
``signoff/pending`` with their figures.

- **Clock-pin slew.** The activation-buffer class of run 12 (12 pins up to
  87.1 ps) is gone. One weight-buffer entry register
  (``entry_1[254]``) stands 60 um east of the other 15 sinks of its leaf,
  and no other leaf of its gate lies near it, so the bound moved neither.
  The tree stage now gives such a register a leaf buffer of its own
  (262bd03). On the placed top that made three such leaves, one of them for
  ``entry_1[254]``, with the stage's other figures within 1 ps of these. It
  has not been routed.
- **Signal slew.** ``rst_n`` enters at the west edge, where repair placed
  one BUFx12f (``wire3152``) that drives the net 155 um to its two loads in
  the spine's middle. The route stage's repair, with a 10% slew margin on
  global-route estimates, left it, and the detailed route read 323 ps at
  SS. The top's route-stage repair now keeps a 20% margin (262bd03). It has
  not been run.

Project checks
==============

The checks read the sign-off runs' final netlists and extraction.

.. table::

   ==========================  ======================================================
   check                       result
   ==========================  ======================================================
   floorplan, both levels      pass (slice 58.1% utilization; channels 8.208 um)
   SLVT share                  slice 26.10%, top 2.46%, engine 22.51% (limit 32%)
   idle power                  2.03% of full load at TT, both trees built (limit 15%)
   scan shift                  pass, 2 slice and 17 top chains, every bit
   four-state reset            pass, no control output unknown after reset
   isolation                   pass, 48 of 48 rows match after the cold start and the wake
   flat timing                 pass: setup +20.3 ps at SS, hold +1.2 ps at FF; spread 72.8 ps at SS and 53.7 ps at FF (limit 100)
   ==========================  ======================================================

The flat clock spread grew from run 12's 61.3 ps to 72.8 ps at SS. Its
earliest register is ``u_operand_distribution/spine_0_weight[235]`` at
350.9 ps, about 50 ps before the mean, which the moved leaves of its gated
tree clock earlier; its latest is ``entry_1[254]``, the register of the
clock-pin miss.

Hold buffers
============

The census of ``runs/13_hold_buffers.rst`` was run again on this run's
final databases. The slice is unchanged (897). The top has 3,488 hold
buffers against run 12's 3,554: 1,733 on port paths (1,907 before), 1,469
on scan links (1,426), 238 functional (179) and 48 at slice pins (42).

Not run
=======

- ``make signoff`` did not run in one go to its end: the project checks
  came from the second command above.
- The two fixes of 262bd03 have not been through sign-off. A trial outside
  make ran the top's tree, route and ECO round with them on this run's
  placement (scratch folder, ``THREADS`` = 6): 17 detailed passes to 0
  violations, and the ECO round left 0 pins over the slew limit (2 on this
  run), with setup +18.4 ps on its own extraction. Its clock-pin slew at TT
  was not measured, and no GDS or sign-off was made from it.
- Dynamic IR drop, electromigration and the slices' behaviour with
  ``VDD_SW`` off are not judged by sign-off and were not analysed.
