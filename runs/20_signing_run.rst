=======================================================================
Run 20: the slices' late-only views, one flat mode a session, signing
=======================================================================

Purpose
=======

Run 19 ended with both levels SIGNOFF PASS, but the project's flat timing
failed: hold missed by up to 2.2 ps at FF on seven
``u_result_path/g_row[3].row`` registers fed from slice 3, and the check's
shift-mode setup figure at SS read -3311.5 ps against +350.6 ps on its own
path report. This run found the cause of each on run 19's databases, fixed
them, and ran ``make signoff`` once from a clean checkout.

Cause of the hold miss: the slices' views carry late arcs only
==============================================================

Probes on run 19's databases (not committed) timed the worst path,
``u_slice_3/u_slice_output/row[84]`` to ``u_result_path/g_row[3].row[84]``,
three ways at FF:

.. table::

   ================================================  ===========  ============  =======
   timing                                            slice arc    clock at pin  slack
   ================================================  ===========  ============  =======
   flat, both netlists, sign-off's extraction        162.6 ps     107.4 ps      -2.2 ps
   top with the slice's Liberty view, as sign-off    167.5 ps     111.0 ps      +6.2 ps
   the same with the new early derate on the slices  157.8 ps     111.0 ps      -3.5 ps
   ================================================  ===========  ============  =======

The slice arc is the time from the slice's clock pin to its ``row_data[84]``
pin, after the early derate: the OCV's 0.95 in the first two rows, the new
0.895 in the third. The view gives 176.4 ps for it before the derate: the late arrival of the slice timed alone (180.6 ps at 4.21 fF).
The early arrival of the same path is 171.5 ps. OpenSTA's
``write_timing_model`` writes one arc per output, from the late analysis:
written again with the derates set to 1.0 or 0.95, or with the output
load set to 0, the view was the same byte for byte. Hold at the
top therefore read the slices' outputs 8 to 10 ps too late at FF. The
view's clock pin also loads the slice gate a little differently, which
adds 2.3 ps.

Timed alone without derates, the early arrival at each slice output is at
least 0.945 of the late one at FF (median 0.947), 0.935 at TT and 0.918 at
SS (133 timed outputs, worst ``row_data[100]`` and ``row_data[117]``).

Fix (commit 3aaf3de): the top's SDC gives the eight slice instances an
early cell derate of 0.95 times that ratio, rounded down: 0.895 at FF,
0.885 at TT, 0.870 at SS, and the FF figure in the flow's multi-corner
session and in the hand-off's. The late derate stays 1.05. Flat timing
reads the slices' own cells and applies none. On run 19's layout the top
alone then reads -3.5 ps on the path above, 1.3 ps below flat timing, and
12 endpoints below 0.

Where the flow mends it
-----------------------

At the tree stage, with placement estimates, the same path reads +12.7 ps
with the derate, above the stage's 10 ps hold margin, so the tree stage's
repair is unchanged (1,703 hold cells, as in run 19). At global route it
reads +0.5 ps, and the route stage's repair, which keeps 10 ps, now finds
251 endpoints under its margin instead of 182 and adds 258 hold cells
instead of 189 (a trial from run 19's floorplan, ``trial20``). From global
route to extraction the path lost 4.0 ps on run 19's layout.

Cause of the shift figure: three modes in one OpenSTA session
=============================================================

The flat check defined its three modes (func, shift, slices_off) as scenes
of one OpenSTA 3.1 session. Probes of run 19's netlists at SS:

- a session with func and shift alone: shift setup +350.6 ps;
- a session with all three modes, asking each mode's worst slack right
  after reading the constraints: shift +350.6 ps;
- the check itself, which first takes the clock arrivals and the func
  mode's slack and paths: shift -3311.5 ps, TNS -959,824.3 ps;
- a second run of the probe above crashed (segmentation fault) in the
  slices_off path report.

Which query order corrupts the shift scene was not traced further. Sign-off
times one mode a session, and the flat check now does too (commit 1b85d9d):
six sessions, three at a time at 4 threads each, each of 117 to 188 s on
run 19's databases against 631 and 644 s for the two three-mode sessions.
On run 19's netlists the new check gives shift setup +350.6 ps at SS and
still fails the hold miss (-2.2 ps at FF). Two other figures moved with the
split: slices_off setup at SS reads +20.9 ps (+61.7 ps in the three-mode
session) and shift hold at SS +23.1 ps (+25.9 ps).

The chip's view of the top
==========================

The top's own Liberty views for chip integration come from the same
command, so they too give late clock-to-output arcs. On run 19's final
database, timed without derates, the early arrival at the engine's outputs
is at least 0.894 of the late one at FF and 0.886 at SS (``weight_ready``;
median 0.966 and 0.946). The integration check's chip shell now derates
the engine early by 0.845 at FF and 0.840 at SS (commit 3aacf2d). On run
19's views it passes, with worst hold at FF +40.2 ps (``result_data[45]``)
instead of +51.3 ps.

Clean run of 3aaf3de
====================

``make -j3 signoff`` (``THREADS`` = 6) ran on a clean clone of 3aaf3de with
an empty ``build/``, beside the locked limits, from 08:33 UTC and ended at
11:27 UTC with exit status 0: both syntheses, every stage of both levels,
both sign-off runs and every project check, in one command. A trial build
(``trial20``, a copy of run 19's build with the new SDC) redid the top from
its placement beside it and gave the same figures at every stage.

The slice's stages and sign-off (08:33 to 09:20 UTC) gave the same
figures as runs 18 and 19 (setup +39.4 ps, hold +2.2 ps, 4,488.2 um2)::

   SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top:

.. table::

   ============  ==========  ==========  ==================================================
   stage         setup (ps)  hold (ps)   note
   ============  ==========  ==========  ==================================================
   placement     +64.3       --          5,716.2 um2, as runs 18 and 19
   clock tree    +2.8        +8.0        1,703 hold cells; clock slew 43.1 ps at TT,
                                         0 of 6,110 pins over 60 ps
   global route  +41.3       -7.4        before repair; 251 endpoints under the 10 ps
                                         margin, 258 hold cells
   route         +30.1       +9.6        0 violations after 11 passes, 09:20 to
                                         10:33 UTC; 6,173.1 um2
   ECO           +18.9       +0.8        fresh extraction; 14,000 SLVT to LVT; 11
                                         launch clock buffers slowed; 1 setup swap
   ============  ==========  ==========  ==================================================

Hold figures of the flow stages are in the flow's mode, with the -10 ps
input margin; sign-off keeps the specification's 0 ps. Detailed routing's
violations after each pass: 15,897, 2,399, 1,440, 74, 16, 11, 11, 2, 2, 2,
2, 0 (run 19: 7 passes). The ECO round's setup round swapped the same cell
as in run 19::

   eco setup: u_result_path/hold8759 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, u_result_path/output_valid$_SDFF_PP0_/D -8.0 to 41.3 ps
   eco setup: 1 data path cells made faster, setup 18.9 ps, hold 0.8 ps

The top's sign-off (10:38 to 11:16 UTC), with its record compared against
``runs/signoff.csv`` as renewed in run 19::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padang_mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Figures of the signing run
==========================

.. table::

   ===============================  ===========================================================
   figure                           value
   ===============================  ===========================================================
   slice setup, hold                +39.4 ps (``scan_lockup_0`` to ``scan_out[0]``; +47.3 ps
                                    between registers), +2.2 ps
                                    (``u_dequant_lane/stage_five_partial[8]`` to
                                    ``u_partial_buffer/read_pointer[1]/SI``)
   top setup, hold                  +21.6 ps (``result_ready`` to ``u_result_path/done``,
                                    slices_off; +21.8 ps in func), +3.0 ps
                                    (``u_outlier_dot/u_unit_a/partial_save[21]`` to
                                    ``u_result_path/skid_data[119]/SI``), every mode
   top setup, hold by mode at       func +21.8/+20.4, +165.4/+14.2, +231.8/+3.0 ps; shift
   SS, TT, FF                       +353.1/+20.4, +563.1/+14.2, +675.9/+3.0 ps; slices_off
                                    +21.6/+19.8, +166.4/+14.8, +232.1/+3.0 ps
   top clock-pin slew at TT         49.7 ps, 0 of 6,043 pins over 60 ps
   top port registers               within 24.5 ps of the mean at SS, 20.9 ps at FF
   top slew, capacitance            304.6 ps at SS (limit 320), 21.22 fF (limit 23.04)
   top IR drop                      VDD 0.950%, VSS 1.158%, VDD_SW 0.508%
   slice IR drop                    VDD 0.236%, VSS 0.254%
   top cell area, wire length       6,173.1 um2, 355,600 um
   top power, slice power           88.22 mW, 9.314 mW (workload at TT)
   top hold cells                   1,963, all HB4xp67 (1 LVT): 769 on port paths, 927 on scan
                                    links, 197 functional, 70 at a slice's outputs
                                    (``make hold-buffers``)
   slice hold buffers               897 BUFx2
   SLVT share                       slice 26.10%, top 2.53%, engine 22.62%
   idle power                       2.02% of full load at TT
   top ``scan_en`` tree             4,244.8 ps at SS to its latest endpoint, lead 3,992.0
                                    ps (``make scan-enable``); slice 734.5 ps, lead 661.9 ps
   ===============================  ===========================================================

The top's setup and hold figures are sign-off's, with the slices timed by
their Liberty views and the early derate above. The census counts 70 hold
cells on paths from a slice's outputs, against 1 in run 19; the route
stage added 258 hold cells against 189 in run 19, with the derated arcs.

Project checks
==============

The same ``make signoff`` ran every project check after the sign-off runs,
with no ``-o`` and no stage redone.

.. table::

   ==========================  ======================================================
   check                       result
   ==========================  ======================================================
   floorplan, both levels      pass; slice 58.1% placed, channels 8.208 um
   SLVT share                  slice 26.10%, top 2.53%, engine 22.62% (limit 32%)
   idle power                  2.02% of full load at TT, both trees built (limit 15%)
   scan shift                  pass, 2 slice and 17 top chains, every bit
   four-state reset            pass
   isolation                   pass, 48 of 48 rows match after the cold start and the wake
   flat timing                 pass; see below
   ==========================  ======================================================

Flat timing
-----------

Six sessions, one a corner and mode, 131 to 208 s each, on both final
netlists with sign-off's extraction of each level::

         mode  corner  setup WNS  setup TNS  hold WNS  hold TNS  edge setup  edge hold  clk regs  clk skew
         func    slow       26.9        0.0       9.1       0.0       73.44      33.88     43559      93.3
         func    fast      232.8        0.0       3.0       0.0      297.21       5.96     43559      67.1
        shift    slow      353.1        0.0       9.1       0.0     1958.97      33.88     43559      93.3
        shift    fast      675.9        0.0       3.0       0.0     2156.48       5.96     43559      67.1
   slices_off    slow       21.6        0.0      19.8       0.0      166.11      42.48      4951      78.0
   slices_off    fast      232.1        0.0       3.0       0.0      554.35       8.28      4951      62.7
   PASS flat_timing

The worst hold path flat is the top's worst in sign-off,
``u_result_path/skid_data[119]/SI`` at +3.0 ps. The slices' worst,
``read_pointer[1]/SI``, reads +4.2 ps flat against +2.2 ps alone. The
worst path across the slice edge at FF,
``u_slice_3/u_slice_output/row[54]`` to
``u_result_path/g_row[3].row[54]``, has +5.96 ps; the seven
``g_row[3].row`` misses of run 19 are gone. The mean clock arrival at the
slices' registers is 241.2 ps against 243.5 ps at the top's at FF, and
378.7 ps against 388.1 ps at SS, within 0.5 ps of run 19's.

Later targets in the same build
===============================

After the signing run, the build was brought to d6f38b5, whose design,
constraint and flow files equal 3aaf3de's (the diff touches only the
Makefile's new targets, ``tests/integration`` and ``tests/timing``).

- ``make picture hold-buffers scan-enable view-arcs THREADS=4`` was started
  first and redid both syntheses and the slice's floorplan and scan stages
  before it was stopped, since the thread count is part of each stage's
  command. Those three stages were redone at ``THREADS`` = 6; the slice's
  power-grid stage and the top's floorplan stage then read their inputs as
  unchanged, so the redone files equal the signing run's byte for byte,
  and every later stage stayed up to date. No later stage was touched.
- ``make picture hold-buffers scan-enable view-arcs THREADS=6`` and
  ``make view-arcs-bad THREADS=6`` then ran with every stage up to date.
  The picture of the routed top, ``runs/padang_mme_routed.png``, comes
  from it. ``make view-arcs``::

     view_arcs SS: PASS: 133 outputs, smallest early/late 0.9183 at row_data[117] (294.90 against 321.13 ps), bound 0.8724, the top's derate 0.870
     view_arcs TT: PASS: 133 outputs, smallest early/late 0.9351 at row_data[117] (215.70 against 230.66 ps), bound 0.8884, the top's derate 0.885
     view_arcs FF: PASS: 133 outputs, smallest early/late 0.9451 at row_data[100] (170.65 against 180.57 ps), bound 0.8978, the top's derate 0.895

  ``make view-arcs-bad``, which gives the check a derate of 0.95, failed
  as it should::

     view_arcs FF: FAIL: 133 outputs, smallest early/late 0.9451 at row_data[100] (170.65 against 180.57 ps), bound 0.8978, the top's derate 0.950

- The hand-off build is run 21.

Not run
=======

- Run 20's trial of the top from run 19's placement is recorded here only
  by its agreement with the clean run; its figures are not listed.
- Which query order corrupts OpenSTA's shift scene in a three-mode session
  was not traced; the flat check avoids it by one mode a session.
- The early derate on the slices is a figure measured on the slice's own
  final database. ``make view-arcs`` checks it against that database after
  ``make signoff``; ``make signoff`` itself does not.
