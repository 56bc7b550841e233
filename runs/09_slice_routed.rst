=============================================
Run 09: the slice routed, streamed and viewed
=============================================

Run
===

``make slice-gds slice-views`` at commit fa0a4cd for the route and 4c733db for
the ECO round (``THREADS`` = 6), on the slice with its clock tree from run 08.
The route is the stage of run 08 with the fill fixed; the ECO round, the
stream and the three views are new.

Route
=====

Global route with repair left setup at +12.0 ps and hold at +5.9 ps on its
estimates, and the repair added 19 hold buffers. Detailed routing took the
same five passes as in run 08, about 85 minutes at 6 threads on a loaded
machine::

   [INFO DRT-0199]   Number of violations = 6651.
   [INFO DRT-0199]   Number of violations = 853.
   [INFO DRT-0199]   Number of violations = 509.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DPL-0001] Placed 98938 filler instances.

Signal wiring is 139,600 um, almost all of it on M2 (38,501 um) and M3
(72,056 um). M4 and M5 carry 22,080 and 7,867 um and M6 almost nothing.

First ECO round, stopped
========================

The first ECO script extracted in its own session, repaired hold on that
extraction (254 endpoints at -17.2 ps) and routed the changed nets again
after an incremental global route, which ended with congestion
(``GRT-0116``; run again with ``-allow_congestion``). Its detailed route then
counted 316,221 violations after 30% of the first pass and 501,325 after
60%, and it was stopped.

Read from the SPEF that the route stage wrote, the routed slice needs no
repair::

   setup 17.9 ps (SS)   hold 2.1 ps (FF)   no hold violation at FF

The in-session extraction of the stopped round had given +80.3 ps and
-17.2 ps on the same database. The ECO round was therefore rewritten to
change no wire (commit 4c733db).

ECO round
=========

The round reads the route's SPEF, removes cells that drive nothing and
places the fillers again. It removed 22 cells: the tie and buffer that the
RTL's tied-low scan outputs left on nets still named ``scan_out[0]`` and
``scan_out[1]`` (written out, those names joined the ties to the ports, and
the scan shift simulation saw chain 1 stuck at 0), and 18 inverters that
synthesis left unloaded in the PEs of the last row and column. Its report
(``8_eco.summary``), from the written SPEF read back::

   setup_wns_slow_ps        17.9
   hold_wns_fast_ps         2.1
   latency_clk_slow_mean_ps 179.3
   spread_clk_slow_ps       54.3
   latency_clk_fast_mean_ps 108.9
   spread_clk_fast_ps       38.7
   instances                32672
   utilization              0.6172

The stream (``flow/scripts/gds.sh``) found a layout for every cell. The
three views were written one corner a session from the ECO database and its
SPEF with propagated clocks; the slow view's clock-tree path is 147 to
149 ps.

Findings
========

The hold margin at FF is 2.1 ps, below the 4 to 6 ps by which flat timing
has been seen to read a block worse than alone. The flat timing run and
sign-off decide it.

Sign-off
========

``signoff run signoff/mme_slice.toml`` on the ECO database of commit 4c733db
ended SIGNOFF FAIL with 23 checks passed, among them lvs, equiv, gatesim,
slack, clocks, grid, ir and power. Its figures::

   setup_slack_ns  0.026874   hold_slack_ns  0.001931
   clock_latency_ns 0.219     clock_skew_ns  0.053
   power_mw        9.31       ir_drop_pct    0.246 (limit 0.3)
   utilisation_pct 62.25      wire_length_um 139,600

Four checks failed::

   FAIL electrical port_buffers: 4 ports meet logic with no buffer or pad
        between: op_valid, partial_valid, scan_out[0], scan_out[1]
   FAIL routing rules/Min_Area/M1: 18 ...
   FAIL drc rule/M1.A.1: 12 of 'Min. area of M1 : 504nm2'
   ERROR record: runs/signoff.csv has no row for mme_slice

The routing and drc markers lie at the stubs that the round left on the
nets of the 18 unloaded PE inverters it removed. The round now removes only
the cones of the stale scan-port nets (four cells, no wire left behind,
commit 2a62383); the slice's placement stage buffers no port yet. Each miss
stands in ``signoff/pending``.

Sign-off again
==============

After the ECO fix (commit 2a62383) the round removed four cells, and
``signoff run signoff/mme_slice.toml --record`` ended SIGNOFF FAIL with 25
checks passed, routing and drc among them, and electrical alone failed on
the same four ports. Slack, power and the other figures are unchanged; they
are written to ``runs/signoff.csv``.
