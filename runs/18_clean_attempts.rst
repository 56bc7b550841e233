=====================================================
Run 18: clean signing attempts and two tree fixes
=====================================================

Purpose
=======

Run 16 ended SIGNOFF PASS at both levels, but the project's flat timing
missed hold by up to 3.6 ps on weight buffer entry registers fed from
``weight_data``, and its top stages after the route came from a second make
command in the first attempt's build. This run tried a flow-side hold
margin on the clk inputs and a clean ``make signoff`` of it. The machine
had been replaced since run 16, and every build started from an empty
``build/``.

Attempt 1: clean clone of c720498
=================================

Commit c720498 set the clk inputs' minimum input delay to -10 ps in the
flow's mode of the top's SDC (sign-off's modes kept the specification's
0 ps), and made the hold round leave port-start endpoints out of its list.
``make -j3 signoff`` (``THREADS`` = 6) ran on a clean clone beside the
locked limits, from 20:20 UTC.

The slice ended SIGNOFF PASS, with the lock check run::

   SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Its figures came out a little different from run 16's, although no slice
stage input has changed since: setup +39.4 ps and hold +2.2 ps (run 16:
+38.8 and +2.1), the same cell area (4,488.2 um2) and outline. The top's
placement also differs from run 16's: setup +64.3 ps at placement (runs 14
and 16: +71.4 ps). Run 18's placement came out the same with and without
c720498's SDC change (attempt 3), so the difference lies elsewhere; it was
not traced further.

The top stopped at its tree stage::

   Error: cts.tcl, 69 slice clocks: slice gates stand in 5 columns, 4 expected

The slice gates are moved to their slices' clock pins and legalised; the
two gates of one column came out 0.108 um apart, and the script grouped
columns by equal x. Commit 7755e30 groups the gates into columns within
10 um of each other, at their mean x.

Tree stage trials in the same build
===================================

With 7755e30, the tree stage built, and its clock-pin slew estimate at TT
showed a new miss::

   clock slew: 6_cts at TT with estimates, worst 143.6 ps, 6 of 6110 clock pins over 60 ps
   clock slew:   143.6 ps  scan_lockup_0/CLK

Four lockup latches at the west edge (x 1.4 to 17.9 um) had joined a leaf
net by its nearest sink, while that leaf's buffer stood at x 91.1 um. The
tree stage was run twice more in the same build, the route stage stopped
each time:

.. table::

   ========  ==================================================  ===============  ===========
   commit    latches join                                        worst, TT        pins over
   ========  ==================================================  ===============  ===========
   7755e30   the leaf net with the nearest sink                  143.6 ps         6
   3876210   the leaf net whose driver stands nearest            72.7 ps          2
   4d7a7df   as 3876210 within 25 um; beyond, a buffer of        43.1 ps          0
             their own for each group within 30 um
   ========  ==================================================  ===============  ===========

With 4d7a7df, eight latches hang on leaves at most 17.5 um from their
drivers and eight behind four BUFx4f (``lockup_clock_buffer_0`` to ``_3``),
fed from leaves 33.8 to 82.2 um away. The worst clock pins at TT are then
the slice gates' (43.1 ps).

Attempt 2: clean clone of 4d7a7df
=================================

A clean clone of 4d7a7df was started at 22:00 (empty ``build/``), and
attempt 1's build was taken on from the tree stage. The tree stage added
3,500 hold buffers (run 16: 3,260). In attempt 1's build, the top's route
stage stopped at 23:27 in the incremental global route after its repair::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_root7022
   ...
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route had ended with no overflow. The congestion report
(``7_congestion.rpt``) lists 163 tiles, all horizontal, with 188 tracks
over capacity in all and at most 3 on one. Every tile lies at the spine's
west end, x 5.7 to 18.2 um and y 118.6 to 159.0 um, where the
``weight_data``, ``outlier_data`` and ``act_data`` nets and the hold
buffers behind them cross. The -10 ps input margin had put
its extra hold buffers there, beside the ports. The clean clone of
4d7a7df had reached the same stage with the same inputs and was stopped.

Attempt 3: a4ac425's SDC with the tree fixes
============================================

Commit adcf911 takes the SDC back to a4ac425's and keeps the tree fixes
and the hold round's port filter. Attempt 1's build was brought to it and
``make -j3 signoff`` run again from 23:28; make rebuilt the top from its
floorplan (whose inputs include the SDC) and kept every slice stage.

.. table::

   ============  ==========  ==========  =============================================
   stage         setup (ps)  hold (ps)   note
   ============  ==========  ==========  =============================================
   placement     +64.3       --          as attempts 1 and 2
   clock tree    +2.7        +3.6        3,030 hold buffers; 43.1 ps clock slew at TT
   global rt.    +29.9       +8.6        420 hold buffers; no NDR taken off
   ============  ==========  ==========  =============================================

At the end of the tree stage the slices' registers stand 6.2 to 7.2 ps
after the mean of the top's registers at FF (243.4 ps), and 0.7 to 1.8 ps
after it at SS, as in attempt 2. Flat timing counts the clk port budgets
from the mean over both, which these figures put about 5 ps later than
sign-off's reference at FF. That alone would make run 16's flat hold on
the ports better than sign-off's, not 6 to 7 ps worse, so the gap has
another cause, not yet measured.

The route stage's repair left no overflow and took no non-default rule
off the clock nets. Detailed routing started at 23:51 UTC; its violation
count after each pass is given below, as far as it had gone when this
record was written.

.. table::

   ======  ===========
   pass    violations
   ======  ===========
   0       20,145
   1       5,053
   2       4,490
   3       1,616
   4       1,162
   5       952
   6       889
   7       738
   8       564
   9       480
   10      360
   11      272
   12      272
   13      228
   14      227
   15      215
   ======  ===========

The count after pass 15 was 215, at 01:43 UTC, 112 minutes into detailed
routing; run 16's route had reached 0 violations in 17 passes. Where the
remaining violations lie was not read. The run was stopped there, so this
run's ECO round, hold round, GDS, sign-off runs and project checks did not
run, and no figure of it is signed off.

Not run
=======

- No clean ``make signoff`` of adcf911 from an empty ``build/``: its stages
  up to the top's floorplan came from attempt 1's clean clone, whose stage
  inputs are the same.
- Flat timing has not been rerun with a margin that routes; run 16's miss
  stands as the last measured figure of it.
- The flat-timing gap between the two references was not measured path by
  path: a probe that reports the same port path flat and at the top, with
  its clock paths expanded, was written but needs the ECO round's
  database.
- No hand-off views were built from this run.
