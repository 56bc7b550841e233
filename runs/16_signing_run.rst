=====================================================
Run 16: the second signing run
=====================================================

Run
===

``make -j3 signoff`` was run on a clean clone of commit 935e827 with an
empty ``build/`` (``THREADS`` = 6, from 14:02 UTC). The clone stood beside
the locked limits, so the lock check ran at both levels. Every stage of both
levels was built from the committed files. The slice ended **SIGNOFF
PASS** with 28 checks, and the top **SIGNOFF FAIL** with 27 checks passed,
slack, clocks and electrical among them::

   SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL padang_mme (not signed off): 27 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults
   fail rules/Corner_Spacing/M3: 3517 in .../routing/violations.txt
   fail rule/V1.M2.EN.2: 31437 of 'enclosure of V1 by M2 on one side : 5nm'
   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

The detailed route had ended with 0 violations. The hold step of 935e827
extracted parasitics inside the ECO round before the round wrote its
database, and an extraction drops the router's patches from the database in
memory, which is why the route stage writes its database first. The
missing patches are the V1 enclosures and corner spacings above.

The hold step moved to a session of its own (``flow/scripts/eco_hold.tcl``,
commit 9cac833). It reads the ECO round's written database and extraction,
makes the swaps, writes the database and only then extracts for its
reports. The same build was brought to 9cac833 and ``make -j3 signoff`` run
again from 17:34 to 18:50 UTC. Make rebuilt the slice's ECO round and views
(their content came out unchanged, so no top stage before the ECO round was
redone), the top's ECO round, its GDS and both sign-off runs, then ran every
project check. A clean run of 9cac833 from an empty ``build/`` was not made.

Both levels ended **SIGNOFF PASS**, and every project check passed except
flat timing, which misses hold by up to 3.6 ps::

   SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS padang_mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL flat_timing fast: hold slack -2.3 ps in func
   FAIL flat_timing fast: hold slack -3.6 ps in shift

Changes since run 14
====================

- **Clock-pin slew.** A register more than 40 um from its leaf's median
  gets a leaf buffer of its own at the tree stage (262bd03), which took in
  run 14's ``entry_1[254]``.
- **Signal slew.** The top's route-stage repair keeps a 20% slew margin
  (262bd03), for run 14's two ``rst_n`` loads at 323 ps.
- **Hold after routing.** A round after the ECO round mends the top's hold
  without moving a wire (935e827, in a session of its own since 9cac833).
  For each endpoint under 5 ps at FF, the leaf clock buffer of its
  launching register, or the buffer above that leaf, takes a slower flavour
  of the same size. A swap stays only if the endpoint gains, the worst hold
  does not fall, setup keeps 15 ps, and no clock pin that the buffer drives
  gets a slower edge than the worst one the tree already has.
- **The ECO round's timing.** The route's SPEF names the five root delay
  nets as their buffers (``top_clock_delay_0`` to ``_4``), and OpenSTA
  drops those wires on reading it (367 STA-1652 warnings). The ECO round's
  hold figure was off by that: -9.6 ps read from the route's SPEF and
  -3.0 ps from the ECO round's own extraction of the same wires. The hold
  round times the latter.

Trials before the run
=====================

Both fixes of 262bd03 were first tried outside make, on run 14's placement
(scratch folders, ``THREADS`` = 6 for the stages). Sign-off's timing group
was run on each result with ``signoff run signoff/padang_mme.toml --only
timing``, in a scratch copy of the project whose ``build/`` pointed at the
trial's database and run 14's slice views.

.. table::

   =================================  ==========  ==========  ==============  ==================
   database                           setup (ps)  hold (ps)   clock slew, TT  electrical
   =================================  ==========  ==========  ==============  ==================
   run 14 (sign-off)                  +12.0       +1.2        62.2 ps         2 pins over 320 ps
   262bd03: tree, route, ECO          +10.0       -1.2        56.5 ps         pass
   935e827: the same, with the swaps  +9.9        +3.9        56.5 ps         pass
   =================================  ==========  ==========  ==============  ==================

The clock slew column is from the project's own probe at TT on the ECO's
extraction, which gave run 14's sign-off figure exactly (62.2 ps on
``entry_1[254]``). On the 262bd03 trial, hold at FF failed on two endpoints,
``u_outlier_dot/u_unit_b/fine_negative`` to ``partial_negative`` (-1.2 ps)
and ``fine_value[6]`` to ``partial_save[82]/SI``. The capture register's
gated tree ``partial_clk`` has a leaf 43 ps behind its root at FF, while
the launching ``fine_clk`` leaf is 16 ps behind its own. The route stage had
left both paths above its 10 ps margin on global-route estimates.

Two other fixes were tried and dropped:

- A 20 ps hold margin at the top's route stage inserted 2,952 hold buffers
  (444 at 10 ps), and the incremental global route then took the clock
  nets' non-default rules off to relieve congestion. It was stopped before
  detailed routing.
- Hold buffers put in after routing, with only their nets' wires removed,
  sent the detailed router over the whole top again: 519 violations after
  its first pass (21 min at 4 threads) and 328 after its second. It was
  stopped.

Slice
=====

The slice's databases and views equal run 14's, and so do its figures,
with the lock check now run (28 checks). Its worst hold path is
``u_dequant_lane/stage_five_partial[8]`` to
``u_partial_buffer/read_pointer[1]/SI`` at FF, +2.1 ps.

Top
===

The top's stages, as their reports give them, are listed below. Every stage
up to the ECO round's flavour swaps equals the trials'.

.. table::

   ============  ==========  ==========  =============================================
   stage         setup (ps)  hold (ps)   note
   ============  ==========  ==========  =============================================
   placement     +71.4       --          as run 14
   clock tree    +1.0        +9.2        3,260 hold buffers; 55.5 ps clock slew at TT
   global rt.    +32.8       +4.4        444 hold buffers, 20% slew margin
   route         --          --          17 detailed passes to 0 violations
   ECO round     +13.5       -9.6        14,000 SLVT to LVT; 3 drivers back to SLVT
   hold round    +18.4       +1.8        26 launch clock buffers slowed
   sign-off      +9.9        +3.9        SS setup, FF hold, every mode
   ============  ==========  ==========  =============================================

The ECO round's figures are from the route's SPEF and the hold round's from
the ECO round's extraction (section on changes). The top's sign-off lines:

.. table::

   ======================  ==========================================================
   check                   result
   ======================  ==========================================================
   slack                   setup +9.9 ps (SS), hold +3.9 ps (FF), every mode
   clocks                  port registers within 34.7 ps at SS and 24.9 ps at FF
                           (limit 53.3); clock-pin slew 56.5 ps at TT, 0 of 6,043
                           pins over (limit 60)
   electrical              slew 318.1 ps at SS (limit 320), capacitance 16.9 fF
   ir                      VDD 1.02%, VSS 1.253%, VDD_SW 0.508% (limit 2.1%)
   routing, drc, lvs       0 opens, 0 shorts, 0 violations; 258 deck rules run
   power                   88.81 mW at TT on ``test=workload``
   goals                   382.51 MACs per cycle (at least 382.5); outline 76,620 um2
                           (at most 77,400)
   size                    35,673 cells, buffers and ties aside (at most 46,500)
   mutants, coverage       27 of 30 and 19 of 20; lines and branches 100%
   gatesim, bench          24 of 24 and 16 of 16 items
   lock                    2 of 2 items
   ======================  ==========================================================

The worst setup path at SS runs from ``outlier_valid`` to the enable of
``u_outlier_dot/u_input_buffer/u_head_gate``, under its port budget, as in
run 14. The worst hold path at FF runs from ``u_register_port/error_clear``
to ``u_outlier_dot/u_unit_b/partial_save[34]/SI``, +3.9 ps. Setup fell from
run 14's +12.0 ps, since the route differs.

Project checks
==============

The checks read the sign-off runs' final netlists and extraction.

.. table::

   ==========================  ======================================================
   check                       result
   ==========================  ======================================================
   floorplan, both levels      pass
   SLVT share                  slice 26.10%, top 2.42%, engine 22.48% (limit 32%)
   idle power                  2.04% of full load at TT, both trees built (limit 15%)
   scan shift                  pass, 2 slice and 17 top chains, every bit
   four-state reset            pass, no control output unknown after reset
   isolation                   pass, 48 of 48 rows match after the cold start and the wake
   flat timing                 **fail**: hold -2.3 ps at FF in func, -3.6 ps in shift,
                               -0.1 ps at SS in func; setup +22.6 ps at SS; spread
                               75.2 ps at SS and 59.9 ps at FF (limit 100)
   ==========================  ======================================================

Flat timing's ten worst hold endpoints are ``D`` pins of
``u_operand_input/u_weight_buffer/entry_0`` and ``entry_1`` registers
(``entry_0[107]``, ``[67]``, ``[114]``, ``[87]``, ``[71]``, ``[84]`` and
``entry_1[67]``, ``[107]``, ``[87]``, ``[84]`` in shift at FF). Sign-off
times the same registers from ``weight_data`` with at least +3.9 ps, with
the slices as their Liberty models. Why the two differ by 6 to 7 ps on
these paths has not been analysed, and
the launch clock round cannot reach them, since they start at ports. Run
14's flat hold was +1.2 ps, on another path.

Not run
=======

- A whole ``make signoff`` of 9cac833 from an empty ``build/``. The stages
  that 9cac833 changes were redone in the first attempt's build.
- The hold-buffer census (``make hold-buffers``) was not run on this run's
  databases.
- Dynamic IR drop, electromigration and the slices' behaviour with
  ``VDD_SW`` off are not judged by sign-off and were not analysed.
