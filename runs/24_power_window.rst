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
judged the slice's power and drop at full load.

Run
===

The database is the slice's ECO stage (``8_eco.odb`` with its ``8_eco.spef``) from a clean clone
at commit 9bb742b (``make THREADS=6 slice-gds slice-views``). The top's new layout had not
reached its ECO stage. Every command ran in a scratch clone whose ``build/mme_slice`` held
copies of that stage's files.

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
script and sign-off's check agree once both use the netlist's activity. The figure of ``make idle-power`` was the wrong
one. Sign-off's figure of run A was right for what it averaged, but that was the whole run, not
full load. With both effects, the slice's 16.40 mW of run C is 1.76 times run A's 9.31 mW, which
matches the 1.72 between run 11's 151.87 mW and release 1.0's signing run, 88.2 mW.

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

Engine
======

The new ``tests/power/run_idle_power.sh`` ran twice end to end (``POWER_REQUIRE_TREE=1``,
``THREADS=4``), the second time without rebuilding the bench. The slice was the ECO database
above with its SPEF. The top's ECO database did not exist yet, so the top was the clock tree
database of the same clean clone's earlier top layout (commit 9bb742b), with placement estimates
and the five delay-buffer nets renamed as the ECO stage renames them. The bench build on both
netlists took 25 minutes at four threads. Its last lines::

   slices             0.437/   30.740     0.011/   28.117     0.949/   25.721     1.397/   84.578    1.65%
   top                1.303/    4.924     0.284/    5.136     0.244/    5.656     1.832/   15.717   11.66%
   engine             1.740/   35.664     0.296/   33.253     1.193/   31.377     3.229/  100.294    3.22%
   PASS idle_power: 3.22% of full load, limit 15%, clock tree: slice tree, top tree

The eight slices read 10.562 to 10.584 mW at full load, and ``u_slice_0`` 10.565 mW against
run E's 10.564 mW. Full load is therefore about 100 mW for the engine, against the 151.87 mW of
run 11. The top's 15.7 mW rests on an unrouted database and is an estimate. Idle power rises from
2.05% to 3.22% of full load because full load falls, and stays within the plan's 8%.

Drop at full load
=================

The slice's grid drops 0.290% on ``VSS`` and 0.270% on ``VDD`` at full load (run E), against its
0.3% share. Scaled by run A's power, the same layout would read 0.256% over the whole run. The
slice meets its share with 3% of it to spare.

The top's drop at full load was not measured, because its new layout was not ready. Release 1.1's
signing run (run 23) read ``VDD`` 0.973%, ``VSS`` 1.169% and ``VDD_SW`` 0.508% over the whole run,
at 88.29 mW (the top's own 13.8 mW). Drop is linear in current, so the engine figures above
(slices 84.6 mW, the top 15.7 mW, 1.14 times each) put it at about 1.11% on ``VDD``, 1.33% on
``VSS`` and 0.58% on ``VDD_SW``, against 2.1%. Even if nothing outside the window drew any power
(a factor of 5,914 / 4,108 = 1.44), ``VSS`` would read 1.68% and ``VDD`` 1.40%. These are
estimates on an earlier layout, and the top's sign-off run with the window decides them.

Not run
=======

* The top's ``power`` and ``ir`` checks with the window, and ``make idle-power`` on the top's ECO
  database with its SPEF. Both need the top's new layout.
* Glitch power. Sign-off's activity and the project's come from runs without cell delays, and
  neither counts glitches in the arithmetic.
