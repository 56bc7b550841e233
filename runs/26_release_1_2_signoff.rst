==========================================================
Run 26: release 1.2, the lockup latches balanced, sign-off
==========================================================

Purpose
=======

Run 25 laid out release 1.2 and left three items open: sign-off's ``clocks`` check (one lockup
latch's clock slew), its ``levels`` check and the engine's drop with the slices' power (both from
the order in which the two runs were started), and flat timing's clock spread (118.8 ps at SS
against 100 ps, at the lockup latches). A trial of commit 99abed8 took the spread to 100.2 ps.
This run makes a third change to the lockup latches' clock, lays the top out again from its
placement, and runs both sign-off runs in order and every project check.

The lockup latches' clock
=========================

Flat timing now writes the twenty earliest and latest clock arrivals of each session
(``CORNER.MODE.CLOCK.arrivals.txt``, commit 0b3c718). On the routed trial of 99abed8 at SS the
four latest pins were lockup latches behind their own buffers, 437.9 to 439.7 ps
(``scan_lockup_0``, ``_1``, ``_8``, ``_9``, at the spine's west end), then registers at 434.4 ps
(``u_result_path/credit[1]``); the earliest was 339.5 ps. Those four latches' buffers were fed
142.7 and 150.9 um from the driver of their feed net: the wire to the buffer follows the parent
net's arrival and adds about 60 ps to it.

The first change (run 25's tree) hung the far latches' buffers on the nearest leaf net, the
second (99abed8) one level above it. Both choose by distance. The third (commits 0a214ac and
5eaaf42, ``flow/scripts/top_slice_clocks.tcl``) chooses by arrival, as the clock gates are
placed: each lockup buffer takes the ungated net, within 200 um, whose driver's arrival, plus
0.4 ps for each micron by which that net's nearest pin lies further from the buffer than the
present feed's, best matches the arrival that puts its latches on the top registers' mean at SS.
Each try is timed on the stage's estimates, and the best tried net stays. Run before the gates
move only (0a214ac), the buffers came within 31.2 ps of the mean, and the gates' own moves then
left them within 42.7 ps; that tree stage was stopped and not routed. 5eaaf42 balances them again
once the gates have settled.

Tree stage of 5eaaf42, from run 25's placement (flow estimates at SS). On 99abed8's feeds, timed
in this stage's first round, the lockup buffers' latches stood -20.9 to +66.0 ps from the mean.

=====================================  ==================  ==================
figure                                 trial of 99abed8    run 26
=====================================  ==================  ==================
lockup buffers against the mean        --                  within 18.2 ps
top registers' clock arrival           348.7 to 473.7 ps   360.1 to 459.6 ps
spread over the top's registers        125.0 ps            99.5 ps
latest top clock pin                   a lockup latch      ``u_result_path/credit[3]``
worst clock-pin slew at TT             43.2 ps             49.2 ps
=====================================  ==================  ==================

How it ran
==========

The clone was run 25's, ``/work/release`` with ``build/`` linked to ``/var/cache/padang-release``,
pulled to each commit named below; the stage stamps found every slice stage and the top's stages
up to placement up to date. The commands:

1. ``make slice-signoff THREADS=6 SIGNOFF_ARGS=--record`` at commit 0b3c718, 04:38 to 06:06 UTC.
2. ``make top-cts THREADS=6`` at 0a214ac from 04:41, stopped by hand once its clock figures
   (above) were printed, then ``make top-cts THREADS=6`` at 5eaaf42, 04:48 to 04:55, and
   ``make top-gds THREADS=6``, 04:56 to 05:58 (route to 05:47, ECO stage with its closure step to
   05:58, GDS).
3. ``make -k THREADS=6 check-floorplan check-floorplan-top vt-share view-arcs`` and
   ``make THREADS=6 idle-power`` from 06:04.
4. ``make -o slice-signoff top-signoff THREADS=6 SIGNOFF_ARGS=--record`` from 06:06, once the
   slice's run had ended. ``-o slice-signoff`` keeps make from starting a second slice run, which
   would empty the slice's report while the top's run reads it; the target's ``cmp`` of the feed
   points ran as usual.
5. ``make -k THREADS=6 scan-shift gate-sim`` and ``make THREADS=6 flat-timing`` (two sessions at
   a time) from 06:49, on the top run's netlist and extraction, and ``make picture``.
6. ``make -k THREADS=6 view-arcs-top view-arcs-top-bad`` from 07:14, and again at commit 8104241
   (below).
7. The first top run (step 4) was stopped at 08:09 UTC, after 6,891 s (below). At commit 22a5014,
   ``make -o slice-signoff top-signoff THREADS=6 SIGNOFF="signoff run -j 12" SIGNOFF_ARGS=--record``
   from 08:10: the same target with twelve jobs, given through ``SIGNOFF`` so that no stage's
   command, and so no stage stamp, changes.

The top's stages
================

==========================================  ==========================================
figure                                      run 26
==========================================  ==========================================
clock tree: hold cells; setup, hold         2,228; +3.5 ps at SS, +9.0 ps at FF
global route: setup, hold before repair     -7.5 ps, -23.7 ps; 322 hold buffers
detailed route: passes; violations          17; 15,580, 2,480, 1,872, 112, 26, then 2 for
                                            eleven passes (6 in one), 0
ECO stage: flow's rounds                    13,750 SLVT to LVT; 9 launch clock buffers
                                            slowed for hold
closure step (sign-off's extraction)        func at SS -11.4 ps before, one hold buffer
                                            (HB4xp67) to LVT, two output drivers faster for
                                            budgets: +27.6 ps func, +25.1 ps slices_off,
                                            +734.5 ps shift; hold +4.0 ps at FF
==========================================  ==========================================

Flat timing on the ECO stage's own extraction (before the closure step's three swaps), at SS in
func, read a spread of 79.9 ps; the latest pins were the distribution's ``spine_1`` registers at
425.8 ps and the earliest a slice's lane register at 345.9 ps, with no lockup latch among the
twenty latest or earliest.

Project checks
==============

===============================  =====================================================================
check                            result
===============================  =====================================================================
floorplan, slice                 PASS: 58.1% placed, pins, chains, layers
floorplan, top                   PASS: keep-outs, 797 pins, 8 slices, channels 8.208 um, chains
SLVT share                       PASS: slice 26.10%, top 2.47%, engine 22.57%
slices' early derate             PASS: 0.9181 SS, 0.9350 TT, 0.9450 FF against 0.870, 0.885, 0.895
scan shift                       PASS: 19 chains (17 top, 2 slice)
four-state reset, isolation      PASS: ``x_reset`` and ``isolation``
idle power                       PASS: 3.00% of full load (3.008 of 100.216 mW at TT), limit 15%
flat timing                      PASS: clock spread 79.9 ps at SS and 65.6 ps at FF, limit 100 ps;
                                 setup and hold met (below)
top's early derate               PASS after the chip shell's derate was set from this layout
                                 (below)
===============================  =====================================================================

Flat timing by mode and corner (ps)::

         mode  corner  setup WNS  hold WNS  clk regs  clk skew
         func    slow       39.5       0.4     43561      79.9
         func    fast      221.9       4.0     43561      65.6
        shift    slow      224.7       0.4     43561      79.9
        shift    fast      568.8       4.0     43561      65.6
   slices_off    slow       24.8      20.0      4953      75.0
   slices_off    fast      229.2       4.8      4953      65.6

   PASS flat_timing

At SS the earliest pin is a slice's lane register (``u_slice_6/u_dequant_lane``, 345.9 ps) and
the latest the distribution's ``spine_1`` registers (425.8 ps); no lockup latch is among the
twenty earliest or latest at either corner. The worst hold path at SS, +0.37 ps, is a scan input
in the top (``u_outlier_dot/u_unit_b/product_shift[13]/SI``).

``make view-arcs-top`` first failed on this layout at both corners::

   view_arcs padang_mme SS: FAIL: 167 outputs, smallest early/late 0.7864 at weight_ready
   (680.59 against 865.44 ps), bound 0.7471, the chip shell's derate 0.840
   view_arcs padang_mme FF: FAIL: 167 outputs, smallest early/late 0.7660 at weight_ready
   (398.61 against 520.36 ps), bound 0.7277, the chip shell's derate 0.845

Release 1.0's layout read 0.8895 and 0.8969 (run 21). Release 1.2 gates ``weight_ready``,
``outlier_ready``, ``act_ready`` and ``result_valid`` with the negated clear (core reset or flush),
so each has two paths: the early one from its own flop (``u_operand_input/u_weight_buffer/ready``
to ``weight_ready``, 680.6 ps at SS), the late one from the power sequencer's ``flush`` flop,
through the clear's buffers (865.4 ps). Their ratios are the four lowest (0.79 to 0.87 at SS);
the median over 167 outputs is 0.942 at SS and 0.962 at FF. The views' single arc per output is
the late one, so a chip that derates it early by 0.840 takes 727 ps for an early arrival of
681 ps. The chip shell's derate is now 0.745 at SS and 0.725 at FF (0.95 times the ratios,
rounded down; commit 8104241), and ``make view-arcs-top`` passes; ``make view-arcs-top-bad``
(0.95) fails as it must. This derate is the hand-off's advice to a chip (integration notes,
section 6.1), not a limit of the specification.

Sign-off
========

The slice's run ended ``SIGNOFF PASS mme_slice: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record``, with run 25's figures: setup +38.8 ps, hold +2.1 ps,
10.564 mW at full load, ``VSS`` 0.290% and ``VDD`` 0.270%, mutants 29 of 30 and 18 of 20, lines
and branches 100%. ``--record`` wrote the same 18 figures to ``runs/signoff.csv``.

The first top run passed 23 groups by 6,891 s (among them ``slack``, ``power`` and ``ir`` with the
slices counted at their own run's 10.56 mW), and failed one::

   FAIL  clocks       24 of 25 items passed, 6891 s
           fail pending/slew/*: nothing fails under the pending row padang_mme:clocks:slew/*: remove the row

Sign-off fails a pending row under which nothing fails. The row for run 25's lockup latch slew
still stood, and so did the one for its ``levels`` failure; every other item of ``clocks`` passed.
Both rows and the project's ``flat_skew`` row were taken out (commit 22a5014), the run was stopped
before its ``drc``, ``mutants``, ``levels`` and ``goals`` had reported, and the top's run was
started again (step 7).

The second top run, 08:10 to 09:25 UTC, ended::

   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS padang_mme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================================  ==========================================================
figure                                 top, run 26
=====================================  ==========================================================
setup at SS                            +26.1 ps func (``weight_data[179]`` to
                                       ``u_operand_input/u_weight_buffer/entry_0[179]``),
                                       +24.8 ps slices_off, +224.7 ps shift
outputs at SS                          +57.8 ps func (``u_power_sequencer/flush`` to
                                       ``weight_ready``)
hold                                   +4.8 ps at FF, +19.1 ps at SS, in every mode
port registers                         within 26.4 ps (SS), 28.0 ps (TT), 30.2 ps (FF) of the
                                       mean; limit 53.3 ps
clock-pin slew at TT                   40.2 ps (``u_operand_distribution/spine_0_weight[96]``),
                                       0 of 6,045 pins over 60 ps
slew and capacitance                   311.4 ps at SS (``u_result_path/_5035_/B2``); 14.97 fF
power at TT, full-load window          100.15 mW, each slice at its own run's 10.56 mW
static drop at that power              ``VSS`` 1.254%, ``VDD`` 1.010%, ``VDD_SW`` 0.576%;
                                       limit 2.1% each
levels                                 the slice's report found, PASS
routing, DRC, LVS                      no open, short or violation; 157 of 784 DRC windows
throughput                             382.51 MACs per cycle
mutants                                27 of 30 (2 proved equivalent, 1 set aside); 18 of 20
coverage                               lines 762 of 762; branches 309 of 310
=====================================  ==========================================================

The survivors and the uncovered branch are run 25's (``power_sequencer`` line 141, which the
settle count on both inputs made unreachable). ``--record`` wrote 19 figures to
``runs/signoff.csv``. The drop at full load with the slices' power, which run 25 gave only from
run 24's scratch run (``VSS`` 1.296% at 100.08 mW on run 25's layout), is now part of the
signing run. Hold at SS in sign-off's run (+19.1 ps, ``scan_in[9]`` to
``u_outlier_dot/u_unit_b/product_shift[13]/SI``) is larger than flat timing's +0.4 ps at the same
endpoint. Flat timing's summary does not name that path's start, and the difference was not
traced.

Hand-off
========

``make handoff THREADS=6`` then ``make integration-check THREADS=6`` ran in the same build at
commit 22a5014 (clean tree) from 09:26 UTC. The hand-off checked its 19 inputs against the two
sign-off reports and wrote 27 files (``MANIFEST.csv``: SIGNOFF PASS at both levels). The
integration check read the top's LEF and Liberty into the chip shell with the engine's early
derate of 0.745 (SS) and 0.725 (FF), and failed::

   corner  ports  timed  held  worst setup             at  worst hold               at
       ss    797    758    37         18.8   weight_ready        40.9  result_data[82]
       ff    797    758    37        209.7  pwr_sleep_ack        -9.3  result_data[82]
   FAIL integration_check: ff: worst hold slack of the shell is -9.3 ps

Eleven ``result_data`` ports are below 0 at FF (-0.2 to -9.3 ps). The same check on the same
views with release 1.0's derates (0.840 and 0.845, in a copy of the shell in another clone) passed
with +30.3 ps at FF. The views carry one arc per output, the late arrival, and the shell derates
every arc by one factor: the factor that covers the four flags (early/late down to 0.7660 at FF)
puts ``result_data``'s early arrival, about 0.96 of its late one, some 40 ps too early. The
factor that suits ``result_data`` takes the flags' early arrival up to 47 ps late at SS, which
hides hold at the chip. No derate serves both. The mends are views with an early arc per output,
or a faster clear path for the four flags (a copy of the flush and reset term by the outputs);
neither was built in this run. ``make integration-check-bad`` did not run, since the make line
stopped at the failure. The item stands in ``signoff/pending``.

Not run
=======

* ``make integration-check-bad`` on release 1.2's views.
* A clean clone of the final commit from an empty build: the stages were found up to date in run
  25's build, whose stage stamps hash the content of every input and the command.
