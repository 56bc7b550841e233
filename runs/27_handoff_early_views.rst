=====================================================
Run 27: release 1.2's hand-off with early views
=====================================================

Purpose
=======

Run 26 signed off release 1.2 at both levels and left one project check failing: the hand-off's
read-back (``make integration-check``). The top's views carried one clock-to-output arc per
output, the late arrival, and the chip shell derated the whole block early by one factor. The
four data-port flags arrive early at 0.7864 (SS) and 0.7660 (FF) of their late arrival, the other
outputs at about 0.96, so no single factor served both: 0.745 and 0.725 put the shell's hold at FF
at -9.3 ps on ``result_data[82]``, and 0.840 and 0.845 took the flags' early arrival up to 47 ps
late. This run builds the views again with an early view per corner, on run 26's layout, and runs
the read-back on them.

What changed
============

Commit 2717fc2 changes hand-off and check files only; no design, constraint, flow stage or
sign-off file changes, so run 26's layout and sign-off reports stand.

* ``flow/scripts/handoff_model.tcl``: after ``write_timing_model`` writes a corner's late view,
  the same session sets every derate to 1.0, times the early and late arrival of every output by
  edge (``find_timing_paths``), and writes ``lib/padang_mme_CORNER_min.lib``: the late view with
  each output's ``cell_rise`` and ``cell_fall`` tables of its ``rising_edge`` arc moved by that
  output's early minus late arrival. It stops on an arc of another type on an output, on an
  output whose launching clock is not its arc's, and when the outputs moved are not the outputs
  timed.
* ``tests/integration/chip.sdc`` and ``chip_timing.tcl``: the shell reads the late view with
  ``read_liberty -max`` and the early view with ``read_liberty -min``; the engine-wide early
  derate is gone and the shell's 5% OCV applies to the block's arcs as to its own. The session
  also prints each output's early and late arrival.
* ``tests/integration/check_integration.py``: a new argument, ``--reference``, names the folder
  of ``make view-arcs-top``'s ``SS.csv`` and ``FF.csv`` (the block timed alone on its final
  database without derates). The check fails where the shell's early arrival at an output is
  later than the block's, where its late arrival is earlier, and where an output has an arrival
  on one side only.
* ``tests/timing/view_arcs.tcl``: for the top it only writes those arrivals (the top has no
  derate to judge any more); ``make view-arcs-top-bad`` is gone. For the slice it is unchanged.
* ``tests/integration/remove_port.py`` and the Makefile: ``make integration-check-early-bad``
  copies the views with each early view replaced by the late one, and must fail.
* ``flow/handoff_manifest.py``: the hand-off has 30 files.

Commands
========

In run 26's clone (``/work/release``), fast-forwarded to 2717fc2 with a clean tree, in run 26's
build, at ``THREADS`` = 6:

1. ``make view-arcs-top`` (11:17 UTC). The chain up to the top's ECO stage was found up to date
   by content.
2. ``make handoff`` (11:18 to 11:20 UTC). The 24 views that do not depend on the changed script
   were found up to date; the three model stages ran again, about 30 s each.
3. ``make integration-check``, ``make integration-check-bad`` and
   ``make integration-check-early-bad`` (about 10 s each).

Results
=======

``make view-arcs-top``::

    view_arcs padang_mme SS: PASS: 167 outputs with early and late arrival written to build/padang_mme/reports/view_arcs/SS.csv, smallest early/late 0.7864 at weight_ready (680.59 against 865.44 ps)
    view_arcs padang_mme FF: PASS: 167 outputs with early and late arrival written to build/padang_mme/reports/view_arcs/FF.csv, smallest early/late 0.7660 at weight_ready (398.61 against 520.36 ps)

Both CSV files are byte-identical to run 26's. ``make handoff``::

    handoff: early view with 334 tables of 167 outputs moved (183 outputs, 167 timed)
    handoff: 30 files in build/handoff/MANIFEST.csv, commit 2717fc2 (clean), mme_slice sign-off PASS, padang_mme sign-off PASS

The 16 outputs not timed are ``scan_out[15:0]``, gated to 0 in func mode. The three late views
have the same SHA-256 as run 26's (``padang_mme_ff.lib`` c43b5a51...). In the early view at FF,
``weight_ready``'s rise arc reads 400.64 ps at 5.76 fF against 508.52 ps in the late view.

``make integration-check``::

    Ports of padang_mme timed from its views in func mode (ps)
    corner  ports  timed  held  worst setup             at  worst hold            at  shell setup  shell hold
        ss    797    758    37         18.8   weight_ready        98.4  cfg_addr[12]         18.8        98.4
        ff    797    758    37        209.7  pwr_sleep_ack        43.4  cfg_addr[12]        209.7        43.4

    Output arrivals in the shell against the engine's own timing (ps; early: engine minus shell, late: shell minus engine; neither may be below 0)
    ss: 167 outputs, least early margin 9.83 at cfg_rdata[23], least late margin 28.84 at reg_scan_out
    ff: 167 outputs, least early margin 6.83 at reg_scan_out, least late margin 15.97 at reg_scan_out
    PASS integration_check

The worst hold slack on an output is +54.8 ps at FF (``result_data[82]``, -9.3 ps in run 26 with
the derate 0.725) and +138.9 ps at SS (``reg_scan_out``); ``weight_ready``'s hold at FF is
+134.7 ps.

``make integration-check-bad`` (``result_valid`` taken out) ends in 14 FAIL lines, starting with
the LEF and the four Liberty views missing the port. ``make integration-check-early-bad`` ends in
233 FAIL lines, every one an early arrival later than the block's, the first::

    FAIL integration_check: ss: the shell's early arrival at act_ready is 820.56 ps, later than the engine's 733.24 ps

and its least early margins are -148.93 ps at SS and -94.84 ps at FF (``weight_ready``). Its
port hold slacks are the same as the good views' or larger, since a later early arrival only
widens hold at the chip's registers: the arrival comparison is what finds it.

Not run
=======

* ``make signoff`` from a clean checkout and an empty build of this commit. The layout, sign-off
  reports and project checks are run 26's; the views are this run's.
* The early views read by a chip-level tool other than OpenSTA.
