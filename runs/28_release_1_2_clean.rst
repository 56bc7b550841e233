=========================================================
Run 28: release 1.2 from a clean checkout
=========================================================

Purpose
=======

Runs 26 and 27 reused run 25's build, stage by stage, so release 1.2 had not been built from a
clean checkout and an empty build at one commit. This run does that at commit 0f685d4, the head
after run 27, and compares every result with runs 26 and 27.

How it ran
==========

A clone of 0f685d4 at ``/work/clean``, with ``build/`` linked to an empty folder under
``/var/cache``, on the machine of runs 26 and 27, at ``THREADS`` = 6:

1. ``make -j3 signoff THREADS=6 SIGNOFF_ARGS=--record`` from 11:24 UTC. Every stage of both
   levels was built: the slice to its GDS by 12:08, the top's synthesis by 11:25, placement by
   12:15, clock tree by 12:21, detailed route by 13:12, ECO stage with its closure step by 13:19
   and GDS by 13:22. The slice's sign-off run ended at 13:34.
2. The top's sign-off run, which that make started at 13:34 with ``signoff run -j 6``, was
   stopped after a few seconds and started again at 13:34 as
   ``make -o slice-signoff top-signoff THREADS=6 "SIGNOFF=signoff run -j 12" SIGNOFF_ARGS=--record``,
   as in run 26, to end sooner; ``SIGNOFF`` is in no stage's command. It ended at 14:55.
3. From 14:41 to 15:22, beside the top's run once its extraction and netlist were written:
   ``make -j3 -k check-floorplan check-floorplan-top vt-share idle-power scan-shift gate-sim
   flat-timing view-arcs view-arcs-top THREADS=6``, the project checks that ``make signoff``
   runs after the top's sign-off, and ``view-arcs-top``.
4. From 14:56: ``make handoff``, ``make integration-check``, ``make integration-check-bad`` and
   ``make integration-check-early-bad``.

Results
=======

Both levels end SIGNOFF PASS::

    SIGNOFF PASS mme_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS padang_mme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure read equals run 26's or run 27's:

* The stage reports of both levels (``5_place`` to ``8_eco`` summaries, the closure step's table)
  are byte-identical to run 26's; the top's detailed route again went 15,580, 2,480, ... to 0.
* Sign-off: slice setup +38.8 ps and hold +2.1 ps, drop VSS 0.290% and VDD 0.270% at
  10.56 mW; top setup +24.8 ps, hold +4.8 ps, port registers within 30.2 ps, clock-pin slew
  40.2 ps, 100.15 mW, drop 1.254%, 382.506 MACs per cycle, mutants 27 of 30 and 18 of 20, branches
  309 of 310, no DRC marker. ``--record`` wrote the same figures to ``runs/signoff.csv``, which
  did not change.
* Flat timing: setup +39.5 ps and hold +0.4 ps at SS, hold +4.0 ps at FF in func; clock spread
  79.9 ps at SS and 65.6 ps at FF.
* Scan shift: 19 chains. Four-state reset and isolation: PASS. Floorplan at both levels: PASS.
  SLVT share 26.10%, 2.47% and 22.57%. The slices' early derate: 0.9181, 0.9350 and 0.9450
  against 0.870, 0.885 and 0.895.
* Idle power: 3.00% of full load (3.008 of 100.216 mW at TT), limit 15%.
* ``make view-arcs-top``: 167 outputs, smallest early/late 0.7864 at SS and 0.7660 at FF.
* ``make handoff``: 30 files, ``MANIFEST.csv`` with commit 0f685d4 (clean). 22 of the 30 views
  are byte-identical to run 27's. The two GDS files differ only in their records' time stamps
  (226 and 167 BGNLIB and BGNSTR records; every other record equal), and the six SPEF files only
  in their ``*DATE`` line.
* ``make integration-check``: PASS, the figures of run 27 (setup +18.8 ps at SS, hold +43.4 ps at
  FF, +54.8 ps on ``result_data[82]``). ``make integration-check-bad`` (14 FAIL lines) and
  ``make integration-check-early-bad`` (234) fail, as they must.

Release 1.2 is thus built and signed off from a clean checkout of one commit, with the one
deviation of step 2, and its results repeat run 26's and run 27's on this machine at these thread
counts.
