======================================
Run 24: power and IR drop at full load
======================================

Purpose
=======

Sign-off's power check averaged the whole ``test=workload`` run at both levels, and the IR drops
of the earlier sign-off runs rest on that average. The requirements state the drop at the peak
workload, which is the sustained GEMM. ``make idle-power`` gave 151.87 mW of full load for the
engine (run 11), 1.7 times sign-off's 88.2 to 89.7 mW, and no document said which figure was
right. This run compared both methods on the slice's final database, found the cause, and
judged both levels' power and drop at full load.

Run
===

The database is the slice's ECO stage (``8_eco.odb`` with its ``8_eco.spef``) from a clean clone
at commit 9bb742b (``make THREADS=6 slice-gds slice-views``). Every command ran in a scratch
clone whose ``build/mme_slice`` held copies of that stage's files. The top came later (section
on the top and engine below).

The top's RTL at commit 9bb742b passes ``PE_ROWS`` to the slice instances. The bench with the
slice's netlist in the RTL's place then does not build, and sign-off's power check at the slice
level stopped::

   ERROR power        0 of 1 items passed, 45 s
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/padang_mme.v:269:6:
           Parameter not found: 'PE_ROWS'

The scratch clones therefore drop that override from ``rtl/padang_mme.v``. Its value equals the
slice's default of 6, so no simulation changes. Commit 32394a3 has since removed the override
in the repository.

The runs are listed below.

===  =====================================================================================
run  command
===  =====================================================================================
A    ``signoff run -j 3 signoff/mme_slice.toml --only power`` at commit 9bb742b, with no
     ``[power]`` table (whole run)
B    the same with ``[power]`` giving ``from_ns = 1265.875`` and ``to_ns = 5648.201``, the
     second tile's first beat and the last beat as the power testbench printed them (the bench
     of that commit had no ``FIGURE full_from_ns``)
C    ``tests/power/idle_power.tcl`` with ``POWER_LEVEL=mme_slice`` on ``8_eco.odb`` and
     ``8_eco.spef``, with ``u_slice_0``'s activity from the RTL run over B's window, matched by
     name (the method of ``make idle-power`` before this run)
D    the same with ``u_slice_0``'s activity from a run of the bench on the slice's netlist
     (written by ``tests/gate/write_netlist.tcl``, cell models from ``tests/gate/cell_models.py``)
     over the same window
E    ``signoff run -j 3 signoff/mme_slice.toml --only power,ir`` at commit b8b9660, whose
     ``[power]`` table names ``full_from_ns`` and ``full_to_ns``
===  =====================================================================================

Results
=======

Power of ``u_slice_0`` at TT (0.70 V, 25 C) in mW, by the report's groups.

===  ====================  ==========  =======  =========  =============  =======  ======
run  window (ns)           activity    clock    registers  combinational  leakage  total
===  ====================  ==========  =======  =========  =============  =======  ======
A    0 to 6,303.9          netlist     3.433    3.078      2.803          0.122    9.314
B    1,265.9 to 5,648.2    netlist     3.853    3.517      3.212          0.122    10.583
C    1,265.9 to 5,648.2    RTL names   3.848    3.640      8.914          0.121    16.403
D    1,265.9 to 5,648.2    netlist     3.848    3.519      3.215          0.122    10.582
E    1,269 to 5,658        netlist     3.846    3.511      3.207          0.122    10.564
===  ====================  ==========  =======  =========  =============  =======  ======

The leakage column is part of the three groups before it. Sign-off's lines for run E::

   PASS  power        3 of 3 items passed, 1758 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 1269 to 5658 ns of the run's 6313.87
   PASS  ir           2 of 2 items passed, 1823 s
   drop/VDD 0.26986 % (at most 0.3), 1.89 mV at clkbuf_0_u_pe_array/g_row[3].row_clk (30.24, 89.91)
   drop/VSS 0.29043 % (at most 0.3), 2.03 mV at clkload30 (23.49, 3.78)

Run E's window differs from B's because the bench of commit b8b9660 runs ``clk`` at 1.068 ns
and prints whole nanoseconds, rounded inward.

Cause
=====

Two effects separate the figures, and they multiply.

The window accounts for a factor of 1.14 (A against B). The full-load window holds 4,108 of the
run's 5,914 cycles. The rest (reset, power-up, register set-up, the first tile's fill, the last
tile's drain and the closing reads) draws 6.4 mW on average, so the whole-run figure understates
full load.

The activity accounts for a factor of 1.55 (C against D). Both runs use the same script, database,
parasitics and corner, so only the activity differs. The RTL's names match 3,926 of the slice's
31,360 driven nets and 2,100 of its 4,698 registers. The timer propagates activity through the
other 27,434 nets, assuming that every gate's inputs switch independently. Through the PE
multipliers and accumulators, and the lane's floating-point adders, the propagated rates add up
along XOR and carry chains. 2,521 of the 22,920 logic nets that are not buffers, inverters or
clock gates get more than one transition a cycle, which a run without cell delays cannot give,
and an ``XOR2`` gets 4.8. The netlist run's busiest logic net makes 0.64 transitions a cycle.
Clock power agrees to 0.01% and register power to 3.4%. Combinational power is 2.77 times the
netlist run's. The table below gives each unit's power from a per-instance report of the same
two annotations, whose totals lie within 0.2% of the table above.

======================  =======  ==========  ==========  =====
unit                    cells    run C (mW)  run D (mW)  ratio
======================  =======  ==========  ==========  =====
``u_pe_array``          16,752   10.961      5.837       1.88
``u_dequant_lane``      10,058   0.877       0.355       2.47
``u_partial_buffer``    419      0.162       0.031       5.20
``u_drain``             1,067    0.110       0.042       2.63
other units             922      0.648       0.644       1.01
clock tree, ports       102,241  3.675       3.674       1.00
======================  =======  ==========  ==========  =====

The cell counts include fillers and taps, which draw nothing. The 176 tie cells' nets, which the
RTL does not name, take the timer's default input activity in run C. Setting them to 0 changed
the total by 0.001 mW, so they are not a cause.

Run D equals sign-off's run B within 0.01% in total and 0.13% in each group, so the project's
script and sign-off's check agree once both use the netlist's activity. The figure of ``make
idle-power`` was the wrong one. Sign-off's figure of run A was right for what it averaged, but that
was the whole run, not full load. With both effects, the slice's 16.40 mW of run C is 1.76 times
run A's 9.31 mW, which matches the 1.72 between run 11's 151.87 mW and release 1.0's signing run,
88.2 mW.

Fix
===

* Both levels' sign-off configurations give ``[power]`` the window ``from_ns = "full_from_ns"``
  and ``to_ns = "full_to_ns"``, which the workload run prints. At the top the table joins the
  grid stage's feed points in ``signoff/padang_mme.power.toml`` key by key, so the generated file
  and its generator are unchanged.
* ``make idle-power`` runs the bench on netlists written from the two databases, with the cell
  models of the gate-level runs, and takes the workload's window from the same ``FIGURE`` lines.
  Every driven net of each level then has simulated activity, and the power script fails when one
  has none. Given run C's RTL activity, it stops::

     FAIL rtl/u_slice_0: 27434 of 31360 driven nets without activity in .../workload_u_slice_0.act

Top and engine
==============

The top's new layout reached its ECO stage during this run, in the same clean clone (commit
1dbb1e8, whose top and slice sources equal those of commit efb3a36). Its runs were made in a
scratch clone at commit efb3a36 holding copies of both levels' stage files.

===  =====================================================================================
run  command
===  =====================================================================================
F    ``signoff run -j 4 signoff/padang_mme.toml --only power,ir``, with the slice's whole
     sign-off run of that clean clone (SIGNOFF PASS, power 10.564 mW, ``VSS`` 0.290%) beside
     it, so that each slice counts with its own run
G    ``tests/power/run_idle_power.sh`` with ``POWER_REQUIRE_TREE=1`` and ``THREADS=2`` on both
     levels' ``8_eco.odb`` and ``8_eco.spef`` (what ``make idle-power`` runs)
===  =====================================================================================

A first try of run F, with only run E beside it, counted the slices at nothing, because a run
of ``power`` and ``ir`` alone does not read the slice's GDS and the top cannot match it to the
slice (``note: the power of mme_slice is only what Liberty and power.macro_mw state``). Its
``VDD`` figure, which no slice feeds, equals run F's. Sign-off's lines for run F::

   PASS  power        4 of 4 items passed, 1472 s
           note: activity is counted from 1269 to 5658 ns of the run's 6313.87
           note: each mme_slice counts with the 10.56 mW of its own run
   PASS  ir           3 of 3 items passed, 1638 s
   drop/VDD_SW 0.57571 % (at most 2.1), 4.03 mV at u_slice_4 (32.4, 59.991)
   drop/VDD 1.0537 % (at most 2.1), 7.38 mV at input6472 (10.503, 122.85)
   drop/VSS 1.2964 % (at most 2.1), 9.07 mV at input6409 (9.747, 124.2)
   figures: power_mw=100.08

The last lines of run G::

   slices             0.437/   30.740     0.011/   28.117     0.949/   25.716     1.397/   84.572    1.65%
   top                1.234/    4.926     0.285/    5.148     0.032/    5.496     1.551/   15.570    9.96%
   engine             1.670/   35.666     0.296/   33.266     0.981/   31.211     2.948/  100.142    2.94%
   PASS idle_power: 2.94% of full load, limit 15%, clock tree: slice tree, top tree

The two methods now give the same full load in mW at TT.

==============  ========================  ============================
level           sign-off (runs E and F)   ``make idle-power`` (run G)
==============  ========================  ============================
one slice       10.564                    10.565 (``u_slice_0``)
eight slices    84.513 (8 x 10.564)       84.572
top's own       15.566                    15.570
engine          100.078                   100.142
==============  ========================  ============================

The slices differ from one another by at most 0.2%, which is why the sum of eight differs from
eight times ``u_slice_0``. Full load is 100.1 mW against the 151.87 mW of run 11, and the idle
ratio rises from release 1.1's 2.05% to 2.94% because full load falls. It stays within the
plan's 8%. Building the bench on both netlists took about 25 minutes at four threads, against
about 11 for the RTL. Two earlier passes of the script on the clock tree database of the clean
clone's earlier top layout (commit 9bb742b), the second without rebuilding the bench, gave
100.29 mW and 3.22%.

Drop at full load
=================

At full load every grid meets its share, as the table below shows.

==========  =============  ==============  ================================
net         slice grid     top grid        sum against 2.4% at full load
==========  =============  ==============  ================================
``VDD``     (no slice)     1.054%          1.054%
``VDD_SW``  0.270%         0.576%          0.846%
``VSS``     0.290%         1.296%          1.586%
==========  =============  ==============  ================================

The slice's share is 0.3% and the top's 2.1%. The slice's own ``VDD`` is the top's ``VDD_SW``.
The slice's ``VSS`` uses 97% of its share, the
least margin of any grid. Scaled by run A's power, the same slice layout would read 0.256% over
the whole run. Release 1.1's signing run (run 23) had read 0.973%, 1.169% and 0.508% at the top
over the whole run on its own layout.

Not run
=======

* The top's whole sign-off run. Runs F and G are the power and drop checks alone.
* Glitch power. Sign-off's activity and the project's come from runs without cell delays, and
  neither counts glitches in the arithmetic.
