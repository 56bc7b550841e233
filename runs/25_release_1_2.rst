=====================================================
Run 25: release 1.2, the top laid out from its sources
=====================================================

Purpose
=======

Release 1.2 mends six defects of the always-on top (Padang-MME Specification, section 13): the
data-port flags and ``pwr_sleep_ack`` in reset and in the flush cycle, the ``ERROR[0]`` clear
against a rail loss in the same cycle, the settle count, the register port after ``rst_n``, and
``PE_ROWS`` at the slices. Release 1.1's sources were first taken into ``rtl/``, ``tb/`` and
``model/`` (commit 76ee3f1), so the top is a new run of the flow rather than another ECO. This run
builds both levels in a clean clone, signs them off with the full-load power window of run 24, and
runs every project check.

How it ran
==========

The clone was ``/work/release`` with ``build/`` linked to an empty folder, on a machine of 15
cores (AMD EPYC) that no earlier run used. The commands, in that clone and build:

1. ``make -j2 THREADS=6 slice-gds slice-views`` at commit f31d520, 20:20 to 21:10 UTC. The slice's
   RTL did not change in this release, and every later slice stage found these outputs up to date.
2. ``make -j2 THREADS=6 top-gds`` at commit 3c35a57, from 21:11 UTC. This top passed ``PE_ROWS`` to
   the slice instances as a parameter override. The slice's first sign-off run, beside it, stopped
   where the slice's netlist stands in the top's bench::

      FAIL  design       13 of 14 items passed, 47 s
              fail bench/parameters: 8 overrides of the design's parameters: rtl/padang_mme.v:268 mme_slice #, ...
      ERROR gatesim      0 of 2 items passed, 104 s
              error synth/build: the bench does not build: %Error-PINNOTFOUND: rtl/padang_mme.v:269:6: Parameter not found: 'PE_ROWS'

   A hardened block is instantiated with no parameter override, and a netlist has no parameter,
   so the mend had to take another form. The run was stopped in the top's detailed route at
   22:08 UTC.
3. Commit 32394a3 put ``PE_ROWS`` into the package ``padang_pkg``, which the slice takes as its
   default and the top as a local parameter. A synthesis in a clone at a path of the same length
   gave a slice netlist identical to the routed slice's, so the slice's layout stood, and a top
   netlist that differed, so the top was laid out again: ``make -j2 THREADS=6 top-gds`` from 22:09
   UTC (synthesis 22:08, floorplan to clock tree 22:09 to 22:20, route 22:20 to 23:07, ECO stage to
   23:16, GDS to 23:21).
4. ``make THREADS=6 slice-signoff SIGNOFF_ARGS=--record`` at commit 1dbb1e8 from 22:57 UTC, and
   ``signoff run -j 6 signoff/padang_mme.toml --out build/signoff/padang_mme --record`` from 23:21,
   after the ``cmp`` of the feed points that ``make top-signoff`` makes. The top's run was started
   on its own, since ``make top-signoff`` would have started a second slice run.
5. The project checks: ``make -k THREADS=6 check-floorplan check-floorplan-top vt-share
   view-arcs`` beside the sign-off runs, ``make -k THREADS=6 scan-shift gate-sim flat-timing``
   once both levels' netlists and extractions existed, and ``make THREADS=6 idle-power`` at commit
   efb3a36, which changes only ``tests/power`` and documents over 1dbb1e8.

The later commits that the clone was pulled to change no input of a stage that had run (``rtl/``,
``constraints/``, ``upf/``, ``flow/``); the stamps of every stage said up to date.

The top's stages
================

==========================================  ==========================================
figure                                      run 25
==========================================  ==========================================
synthesis                                   37,419 cells as the first top of this run
placement: setup at SS; cell area           +6.1 ps (``pwr_sleep_ack``); 5,706.9 um2
clock tree: hold cells; setup, hold         1,997; +2.3 ps, +9.0 ps at FF
global route: setup, hold before repair     +16.2 ps, +5.8 ps; overflow removed
detailed route: passes; violations          8; 15,951, 2,689, 1,978, 228, 66, 7, 7, 0
ECO stage: flow's rounds                    13,750 SLVT to LVT, 1 launch buffer slowed,
                                            setup +27.3 ps in the flow's mode
closure step (sign-off's extraction)        setup +13.9 ps func, +14.0 ps slices_off at
                                            SS; hold +3.8 ps at FF; no cell changed
==========================================  ==========================================

The placement's worst path was the output ``pwr_sleep_ack``, which now passes an OR with the core
reset. Its repair made two cells faster (-34.6 ps to +6.1 ps). The output's later figures are in
the sign-off section.

Sign-off
========

The slice's run ended ``SIGNOFF PASS mme_slice: 27 passed; not applicable: frozen, macros,
antenna, rebuilt, levels, faults, record`` (``record`` renews ``runs/signoff.csv`` under
``--record``). Setup +38.8 ps and hold +2.1 ps, as in runs 11 to 16 and 23, so its layout is the
one of those runs. Power at full load is 10.564 mW, and the drop 0.290% on ``VSS`` and 0.270%
on ``VDD`` against 0.3% (run 24 read the same). Mutants 29 of 30 and 18 of 20; lines and branches
100%.

The top's run ended::

   FAIL  clocks       21 of 24 items passed, 6896 s
           fail slew/func/TT: 74.991 ps (at most 60), scan_lockup_4/CLK; 1 of 6045 pins over
           fail slew/shift/TT: 74.991 ps (at most 60), scan_lockup_4/CLK; 1 of 6045 pins over
           fail slew/slices_off/TT: 74.991 ps (at most 60), scan_lockup_4/CLK; 1 of 5021 pins over
   FAIL  levels       0 of 1 items passed, 0 s
           fail mme_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL padang_mme (not signed off): 27 passed; failed: clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

The ``levels`` failure comes from the order of the two runs: the top's started at 23:21, while the
slice's, which empties its folder when it starts, ran until 00:30, so the top found no slice
report. The slice's report names the same GDS (SHA-256 96dd81dc67de6728). The same start left the
top's power check with no slice power: it counted the top's own 15.57 mW alone (``VDD_SW`` 0%,
``VDD`` 1.054%, ``VSS`` 0.856%), so this run gives no drop for the engine. Run 24 read ``VDD``
1.054%, ``VSS`` 1.296% and ``VDD_SW`` 0.576% at 100.08 mW on this top with the slice's run found.
``make signoff`` runs the slice's sign-off before the top's; the order broke only because the top's
run was started by hand.

Every other group passed, among them:

=====================================  ==========================================================
figure                                 top, run 25
=====================================  ==========================================================
setup at SS                            +7.2 ps func, +7.5 ps slices_off, +188.0 ps shift
hold at FF                             +3.8 ps in every mode
port registers                         within 23.6 ps (SS), 26.2 ps (TT), 28.9 ps (FF) of the mean
slew and capacitance                   318.8 ps at SS (``u_result_path/_5035_/B2``); 15.33 fF
power at TT, full-load window          15.57 mW, the top's own logic
throughput                             382.51 MACs per cycle
mutants                                27 of 30 (2 proved equivalent, 1 set aside); 18 of 20
coverage                               lines 762 of 762; branches 309 of 310
=====================================  ==========================================================

The uncovered branch is the count's saturation in ``power_sequencer`` (line 141): with the settle
count on both inputs, a count of 15 while waiting always ends the wait, so the branch can no longer
be reached. The surviving mutants are four that earlier runs listed (a slice clock gate's activity
term, a PE row gate's enable and an isolation clamp held at 1, a slice's ``~credit`` busy term held
at 0) and a lane bank gate's enable held at 1, which only adds clock edges to registers that load
on their own valid. No bench run catches them, and the bench may not look inside the design.


Project checks
==============

===============================  =====================================================================
check                            result
===============================  =====================================================================
floorplan, slice                 PASS: 58.1% placed, pins, chains, layers
floorplan, top                   PASS: keep-outs, 797 pins, 8 slices, channels 8.208 um, chains
SLVT share                       PASS: slice 26.10%, top 2.49%, engine 22.60%
slices' early derate             PASS: 0.9181 SS, 0.9350 TT, 0.9450 FF against 0.870, 0.885, 0.895
scan shift                       PASS: 19 chains (17 top, 2 slice)
four-state reset, isolation      PASS: ``x_reset`` and ``isolation``
idle power                       PASS: 2.94% of full load (2.948 of 100.142 mW at TT), limit 15%
flat timing                      FAIL: clock spread 118.8 ps at SS against 100 ps; setup and
                                 hold met (below)
===============================  =====================================================================

Flat timing by mode and corner (ps)::

         mode  corner  setup WNS  hold WNS  clk regs  clk skew
         func    slow       12.1      18.6     43561     118.8
         func    fast      220.0       3.8     43561      90.1
        shift    slow      188.0      18.6     43561     118.8
        shift    fast      556.2       3.8     43561      90.1
   slices_off    slow        7.5      27.8      4953     118.8
   slices_off    fast      221.2       3.8      4953      90.1

   FAIL flat_timing slow func: clk arrivals spread 118.8 ps in func, over 100 ps
   (u_operand_distribution/spine_0_weight[96]$_DFF_P_/CLK to scan_lockup_0/CLK)

The lockup latches
==================

Both misses are on the lockup latches where the top's scan segments pass to the slices. The
clock stage hangs each latch on the leaf net whose driver stands nearest it if that driver is
within 25 um, and otherwise gives a group of latches a buffer of its own, fed from that nearest
leaf net. The latches stand in the channels between slices, where the nearest leaf drivers of
this tree stood 86 to 151 um away (``clknet_leaf_8_clk_regs`` for ``lockup_clock_buffer_2``,
151 um). Timed on the routed top alone at SS with sign-off's extraction, the latest latch
(``scan_lockup_0``) arrived at 492.6 ps, the latest other register 453.3 ps and the earliest
register 366.3 ps; the latches behind the buffers were the 9 latest clock pins of the top. The
one latch that sign-off's slew check failed, ``scan_lockup_4``, hangs on
``clknet_leaf_3_clk_regs``, whose ``BUFx8`` driver stands 17 um away across the spine. The flow's
estimate at the tree stage gave it 49.5 ps; routed, it reads 75.0 ps.

Commit 99abed8 feeds each latch buffer one level above the nearest leaf, from the net that feeds
that leaf's driver, so that the buffer stands in for a leaf buffer. A trial from this run's
placement, with that change alone, gave at the tree stage (flow estimates at SS):

=====================================  ==========  ==========
figure                                 run 25      trial
=====================================  ==========  ==========
latest lockup latch                    506.5 ps    469.7 ps
latest other top register              461.5 ps    462.8 ps
earliest top register                  373.7 ps    373.7 ps
worst clock-pin slew at TT             49.5 ps     43.2 ps
=====================================  ==========  ==========

The trial then ran the route, the ECO stage with its closure step and the GDS from that tree
(route 00:27 to 01:30 UTC at lower priority beside the sign-off runs, 8 passes to 0 violations).
Its closure step found the output path at -1.7 ps at SS in func and made one cell faster
(+7.8 ps). Its sign-off run and project checks were started at 01:45 UTC in the trial's clone
(``/work/relfix``, the stages run by hand with the Makefile's commands, since the stage stamps
of a clone at another path do not match). By 02:15 UTC the scan shift of all 19 chains and the
four-state reset and isolation runs had passed on its netlists, and flat timing read::

         mode  corner  setup WNS  hold WNS  clk regs  clk skew
         func    slow       17.2      14.7     43561     100.2
         func    fast      210.9       4.0     43561      84.4
   slices_off    slow        7.7      28.7      4953     100.2

   FAIL flat_timing slow func: clk arrivals spread 100.2 ps in func, over 100 ps
   (u_operand_distribution/spine_0_weight[96]$_DFF_P_/CLK to scan_lockup_0/CLK)

The change took the spread from 118.8 to 100.2 ps, 0.2 ps over the target, and the latest pin is
still a lockup latch behind its buffer. Its sign-off run passed ``slack``, ``equiv``, ``crossings``, ``lvs``,
``routing``, ``macros`` and ``clocks`` (24 of 24 items, so no clock pin over 60 ps of slew at TT)
by 02:25 UTC, and had not ended when this record was written.

Not run
=======

* The top's sign-off run after the slice's on run 25's layout, which would have judged
  ``levels`` and the engine's drop.
* ``make handoff`` and ``make integration-check`` on release 1.2, since its top is not signed
  off.
* ``make view-arcs-top``.

