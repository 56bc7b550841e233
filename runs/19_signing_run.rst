==========================================================
Run 19: delay cells at the west end, the third signing run
==========================================================

Purpose
=======

Run 18's detailed routing of the top stalled at the spine's west end, and
the 10 ps flow margin on the clk inputs' hold, meant for the flat-timing
miss of run 16, had congested the same corner. This run found the cause in
the hold cells, changed the hold repair at the top, put the margin back and
ran ``make signoff`` from a clean checkout.

Cause: hold cells at the west end
=================================

Run 18's attempt 3 left 360 violations after pass 10 of detailed routing
(``7_route_drc.rpt-10.rpt``), all at x 0.0 to 14.8 um and y 127.7 to
153.6 um: 153 end-of-line keep-outs, 78 shorts, 37 end-of-line spacings, 35
metal spacings and 29 rechecks, on M2 to M5. A probe of that run's
databases measured the top's cells within 18 um of the west edge, between
y 118 and 160 um, against the 595.3 um2 of rows there:

.. table::

   ===========================  ==========  ===========  ============
   database                     hold cells  their area   rows filled
   ===========================  ==========  ===========  ============
   placement                    --          --           72%
   tree stage, BUFx2 (run 18)   1,710       124.7 um2    95%
   tree stage, delay cells      714         72.9 um2     87%
   delay cells, 10 ps margin    920         93.9 um2     91%
   ===========================  ==========  ===========  ============

Tracing each of the 1,710 hold buffers back to its source gave 757 on
``weight_data`` bits, 718 on ``outlier_data``, 50 on ``act_data`` and 185
behind registers. The entry registers of the weight and outlier buffers sit
on gated leaves: at FF their clock arrives 16 ps after the reference
register that the port budgets count from (``u_result_path/g_row[3]
.row[104]``), so each port bit needs 25 to 30 ps of delay, which took three
or four BUFx2 cells of about 15 ps each.

Fixes
=====

- **Delay cells for hold at the top (commit ed870d1).** The stages bar
  every ``*xp*`` cell, and with them the kit's HB1xp67 to HB4xp67 delay
  cells. The top's hold repair now frees them for its own call; an
  HB4xp67 gives about 37 ps at FF in 0.102 um2, a BUFx2 about 15 ps in
  0.073 um2, and the repair picks its cell by delay per area. The slice
  keeps BUFx2 cells. The tree stage, rerun on run 18's placement, added
  1,497 hold cells instead of 3,030, and its worst hold at FF rose from
  +3.6 to +8.8 ps.
- **The 10 ps input hold margin back (commit ed870d1).** With delay cells,
  the flow's -10 ps minimum input delay on the clk inputs costs 1,703 hold
  cells in all (3,500 BUFx2 in run 18). Sign-off keeps the specification's
  0 ps.
- **A setup round in the top's ECO (commit 8be5f87)**, found by this run;
  see below.

Clean run of ed870d1
====================

``make -j3 signoff`` (``THREADS`` = 6) ran on a clean clone of ed870d1 with
an empty ``build/``, beside the locked limits, from 02:21 UTC. Two trials ran
beside it from run 18's placement: the tree stage with and without the
margin, then their route stages. The route without the margin was stopped
after pass 1 (2,111 violations) to free memory, and the one with it once
the clean run, whose tree stage came out the same, reached its route.

The slice ended SIGNOFF PASS at 03:20 with the same figures as run 18
(setup +39.4 ps, hold +2.2 ps, 4,488.2 um2)::

   SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top:

.. table::

   ============  ==========  ==========  ==================================================
   stage         setup (ps)  hold (ps)   note
   ============  ==========  ==========  ==================================================
   placement     +64.3       --          5,716.2 um2, as run 18
   clock tree    +2.8        +8.0        1,703 hold cells; clock slew 43.1 ps at TT,
                                         0 of 6,110 pins over 60 ps
   route         +30.1       +9.6        189 hold cells; 0 violations after 7 passes,
                                         68.5 min; 6,166.0 um2
   ECO           -9.7        +1.1        fresh extraction; 14,000 SLVT to LVT; 13
                                         launch clock buffers slowed
   ============  ==========  ==========  ==================================================

Hold figures of the flow stages are in the flow's mode, with the -10 ps
input margin. Detailed routing's violations after each pass: 15,761,
2,348, 1,660, 113, 30, 23, 23, 0 (run 18: 215 left after 15 passes).

The top's sign-off failed on setup::

   FAIL  slack        52 of 54 items passed
        fail setup/func/SS: -0.008081 ns (at least 0), result_ready to u_result_path/output_valid$_SDFF_PP0_/D; 1 of 12854 endpoints miss, by 0.008081 ns in all
        fail setup/slices_off/SS: -0.006975 ns (at least 0), result_ready to u_result_path/output_valid$_SDFF_PP0_/D; 1 of 9860 endpoints miss, by 0.006975 ns in all

The path runs from ``result_ready`` through a hold cell of the route
stage, ``u_result_path/hold8759`` (HB4xp67, RVT), which drives a wire of
8.95 fF at 165 ps of slew and takes 214 ps at SS. The route stage's
repair had placed it on global-route estimates; the ECO round's flavour
recovery timed the route's SPEF (setup +19.1 ps) and only the hold
round's fresh extraction read -9.7 ps. The sign-off run was stopped after
this check.

Setup round in the ECO (8be5f87)
================================

The top's ECO session on the fresh extraction now ends with a setup round:
each endpoint under 0 ps of setup at SS takes faster flavours of the same
size (RVT to LVT, LVT to SLVT) on its worst path, slowest stage first, and
a swap stays only if the endpoint gains and neither the worst setup nor the
worst hold falls. No cell or wire moves. On this run::

   eco setup: u_result_path/hold8759 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, u_result_path/output_valid$_SDFF_PP0_/D -9.7 to 39.6 ps
   eco setup: 1 data path cells made faster, setup 18.2 ps, hold 1.1 ps

The build was brought to 8be5f87 and ``make -j3 signoff`` run again from
05:05 UTC: make kept every stage up to the top's route and redid the top's
ECO round, its GDS and both sign-off runs.

Record of figures
=================

The top's sign-off then failed only its record check, which compares the
main figures with ``runs/signoff.csv`` (2%)::

   FAIL  record       18 of 19 items passed
        fail wire_length_um: 3.5548e+05, recorded as 3.7384e+05 (within 7.48e+03)

The top now has 1,894 hold cells against 3,704 in run 16 (3,260 at the
tree stage and 444 at the route), and its wires are 4.9% shorter than run
16's record. The sign-off was run once with ``--record``
(06:03 to 06:47 UTC), which writes the figures and compares none, and ends::

   SIGNOFF PASS padang_mme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and once more without it, into a folder of its own, so that the record is
compared with the renewed file (06:47 to 07:28 UTC)::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS padang_mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The slice's sign-off of the same make command::

   SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Figures of the signing run
==========================

.. table::

   ===============================  ===========================================================
   figure                           value
   ===============================  ===========================================================
   slice setup, hold                +39.4 ps, +2.2 ps (``u_dequant_lane/stage_five_partial[8]``
                                    to ``u_partial_buffer/read_pointer[1]/SI``)
   top setup, hold                  +19.8 ps (``result_ready`` to ``u_result_path/done``), +2.0
                                    ps (``u_operand_distribution/g_copy[3].copy_common[12]`` to
                                    ``u_outlier_dot/u_unit_a/magnitude[68]/SI``), every mode
   top clock-pin slew at TT         50.1 ps, 0 of 6,043 pins over 60 ps
   top port registers               within 24.5 ps of the mean at SS, 19.1 ps at FF
   top slew, capacitance            303.7 ps at SS (limit 320), 21.22 fF (limit 23.04)
   top IR drop                      VDD 0.950%, VSS 1.159%, VDD_SW 0.508%
   top cell area, wire length       6,166.0 um2, 355,480 um
   top hold cells                   1,894, all HB4xp67 (1 LVT): 769 on port paths, 925 on scan
                                    links, 199 functional, 1 at a macro (``make hold-buffers``)
   slice hold buffers               897
   SLVT share                       slice 26.10%, top 2.54%, engine 22.62%
   idle power                       2.02% of full load at TT
   top ``scan_en`` tree             4,237.0 ps at SS to its latest endpoint (``make scan-enable``)
   ===============================  ===========================================================

Project checks
==============

The ``make signoff`` of 8be5f87 had started the project checks when a
second make command in the same build, ``make picture hold-buffers
THREADS=2``, began to redo the synthesis and the slice's stages: the
thread count is part of each stage's command, so every stamp read as
changed. Both commands were stopped. By then that command had rebuilt
both syntheses (same content: the top's and the slice's floorplan stamps
still matched) and the slice's floorplan to tree stages; the slice's
route, ECO round, GDS and views and every top stage were untouched.
The slice's placement and tree stages were rebuilt at ``THREADS`` = 6, and
the route stage then read its input as changed (the rebuilt tree database
is not byte for byte the first), so it was stopped and not redone.

The project checks then ran with ``make -o`` on the stage targets, so that
make would redo no stage: ``make -k -o slice-place -o top-place -o
slice-eco -o top-eco check-floorplan check-floorplan-top vt-share
idle-power scan-shift gate-sim picture hold-buffers THREADS=6``, and after
the sign-off ``make -o slice-eco -o top-eco flat-timing scan-enable``.
The slice floorplan check therefore read the rebuilt slice placement, and
the gate-level runs read the sign-off netlists while the ``--record``
sign-off rewrote them from the same database.

.. table::

   ==========================  ======================================================
   check                       result
   ==========================  ======================================================
   floorplan, both levels      pass; slice 58.1% placed, channels 8.208 um
   SLVT share                  slice 26.10%, top 2.54%, engine 22.62% (limit 32%)
   idle power                  2.02% of full load at TT, both trees built (limit 15%)
   scan shift                  pass, 2 slice and 17 top chains, every bit
   four-state reset            pass
   isolation                   pass, 48 of 48 rows match after the cold start and the wake
   flat timing                 **fail**: hold -2.2 ps at FF in func and shift; setup
                               -3311.5 ps at SS in shift as the check computes it (see
                               below); setup +25.6 ps at SS in func; spread 92.7 ps at
                               SS and 66.8 ps at FF (limit 100)
   ==========================  ======================================================

Flat timing
-----------

The 10 ps input margin mended the ``weight_data`` entries: flat timing no
longer lists them. Its seven hold misses at FF are now on
``u_result_path/g_row[3].row`` registers (``row[84]`` -2.2 ps, ``[86]``
-1.8, ``[69]`` -1.3, ``[94]`` -1.0, ``[61]`` -0.8, ``[63]`` -0.1,
``[73]`` -0.1), each fed from ``u_slice_3/u_slice_output/row`` through the
isolation clamps. Sign-off at the top times the same paths through the
slice's Liberty view and passes them.

Flat timing writes the mean clock arrival at each level's registers. After
extraction the slices' registers stand before the top's: 241.5 against
243.4 ps at FF and 379.2 against 388.2 ps at SS. The tree stage's
estimates had put them 6.2 to 7.2 ps after the top's at FF and 0.7 to
1.8 ps after at SS. The slices' clocks thus come out 8 to 10 ps earlier
against the top's than the tree stage built them, which takes the same
from hold on every path that a slice launches into the top. This fits
this run's misses and run 16's, where the budgets of ``weight_data``
counted from a slice register near the flat mean. Two probes on this
run's tree-stage netlist, without the top's parasitics, timed
``weight_data[107]`` to its entry register at +29.1 ps flat and +25.1 ps at
the top alone, so the gap appears only with the extracted wires. Which
of the top's clock nets the extraction slows against their estimates was
not traced.

The check's setup figure in shift mode at SS, -3311.5 ps (TNS
-959,824.3 ps), disagrees with its own report of the same session, whose
worst shift setup path has +350.6 ps. A session of the same check with
the shift mode alone (a probe, not committed) gives +350.6 ps for both.
The check takes the figure from ``sta::worst_slack_scene`` with three
modes defined; why that call disagrees with the paths was not traced.
The check stays as it is and its miss stands.

Hand-off views
==============

``make handoff`` built the 27 views into ``build/handoff/`` from this
run's databases; the manifest names commit 8be5f87, marked dirty since the
renewed ``runs/signoff.csv`` and picture were not yet committed.
``make integration-check`` timed 758 of 797 port bits against their
budgets and passed: worst setup +61.1 ps at SS (``outlier_valid``), worst
hold +51.3 ps at FF (``cfg_addr[5]``). ``make integration-check-bad``,
with ``result_valid`` taken out of copies of the views, failed as it
should: ``port result_valid of the specification is missing``.

Not run
=======

- One ``make signoff`` of 8be5f87 in one go from an empty ``build/``.
  The clean checkout was of ed870d1; the ECO round onward was redone in
  its build.
- The slice's route stage was not redone after the slice's tree stage was
  rebuilt, so the build's stamps no longer chain from the slice's
  placement to its route.
