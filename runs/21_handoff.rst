=====================================================
Run 21: hand-off views of the signing run
=====================================================

Run
===

``make handoff THREADS=6`` was run in run 20's build after its
``make signoff``, with the build brought to commit d6f38b5, whose design,
constraint and flow files equal 3aaf3de's (``runs/20_signing_run.rst``).
It rebuilt no stage, checked each database, GDS, view and SDC against the
file that sign-off judged (19 inputs present, 10 matched against the
sign-off reports), and wrote the 27 views from 14:37 to 14:43 UTC.
``make integration-check`` then read the top's LEF and Liberty into the
chip shell (``tests/integration``), and ``make integration-check-bad`` ran
it on copies without ``result_valid``. ``MANIFEST.csv`` records SIGNOFF
PASS of sign-off 1.6d at both levels for every file, and commit d6f38b5
with a clean tree.

Views
=====

The files, with their size and the start of their SHA-256 from
``MANIFEST.csv``, are listed below; the last column compares them with
run 19's hand-off.

.. table::

   =================================  ===========  ============  ==========
   file                               bytes        SHA-256       run 19
   =================================  ===========  ============  ==========
   gds/padang_mme.gds                 127,554,938  d9d54f8ca1fa  differs
   gds/mme_slice.gds                  51,472,674   f30f5fc42dc4  differs
   netlist/padang_mme.v               10,836,448   228b22cd96e3  differs
   netlist/mme_slice.v                8,123,881    7d9849d5a198  same
   upf/padang_mme.upf                 4,182        ce686e23cfb3  same
   spef/padang_mme_{ss,tt,ff}.spef    74,486,075   160c9e29f92c  differs
   spef/mme_slice_{ss,tt,ff}.spef     49,194,843   f3238e4f644f  differs
   sdc/padang_mme_func.sdc            395,239      d43308df4cbc  differs
   sdc/padang_mme_shift.sdc           376,630      0b50770463bf  differs
   sdc/padang_mme_slices_off.sdc      499,819      b0bc532d1654  differs
   sdc/mme_slice_func.sdc             105,708      0e6d6e45f7dc  same
   sdc/mme_slice_shift.sdc            99,625       204ed9a5d181  same
   lef/padang_mme.lef                 2,980,833    93b75a7aef09  same
   lef/mme_slice.lef                  111,872      9e5546dfa8ee  same
   lib/padang_mme_ss.lib              524,638      446b95bd00f3  differs
   lib/padang_mme_tt.lib              524,395      09384d5be22c  differs
   lib/padang_mme_ff.lib              524,175      d009be8daa62  differs
   lib/mme_slice_ss.lib               204,542      a580b0e549f1  same
   lib/mme_slice_tt.lib               204,132      8ceb6e886e20  same
   lib/mme_slice_ff.lib               203,994      3d0220aec860  same
   =================================  ===========  ============  ==========

The slice's SPEF differs from run 19's in its date line (the first 2 MB
were compared), and its GDS first at byte 18, in the library's date
record; the rest of those two files was not compared. Sign-off extracts
one set of parasitics, so the three SPEF files of each level are the same
file. The top's files differ because the top was built again with the
new SDC (run 20). The mean clock arrival at the top's registers behind
each clock pin, which the port budgets count from, is given below from
the arrival files.

.. table::

   =========  ========  ========  ========
   clock      SS        TT        FF
   =========  ========  ========  ========
   clk        374.4 ps  285.2 ps  237.0 ps
   reg_clk    200.3 ps  160.2 ps  139.2 ps
   =========  ========  ========  ========

These are taken without a driving cell on the clock pins, so they stand
below sign-off's means (388.2 ps at SS and 243.5 ps at FF for clk), which
drive each pin through a BUFx2.

Integration check
=================

The chip shell times the block's 797 port bits in func mode against the
specification's budgets, with the engine's arcs derated early by 0.840 at
SS and 0.845 at FF (commit 3aacf2d)::

   corner  ports  timed  held  worst setup             at  worst hold               at
       ss    797    758    37         63.3  outlier_valid        96.0      cfg_addr[5]
       ff    797    758    37        258.7   weight_valid        40.9  result_data[45]
   PASS integration_check

The 37 bits without a timed path are the same as in runs 15 to 19:
``scan_en`` (held at 0 in func), ``scan_out[15:0]`` (gated to 0 while
``scan_en`` is low) and ``cfg_wdata[31:12]`` (reach no register). With
``result_valid`` taken out of the views, the check ended with make's error
2::

   FAIL integration_check: build/integration/bad_views/lef/padang_mme.lef: port result_valid of the specification is missing
   FAIL integration_check: ss: result_valid is an unconstrained endpoint
   FAIL integration_check

The views give one clock-to-output arc per output, the late arrival
(``runs/20_signing_run.rst``). ``make view-arcs-top`` (commit 9d51a33, in
the same build at ``THREADS`` = 6, every stage up to date) times the top's
final database on sign-off's extraction as the hand-off views are written,
without derates, and compares the smallest ratio of early to late arrival
at the engine's outputs with the chip shell's derate::

   view_arcs padang_mme SS: PASS: 167 outputs, smallest early/late 0.8895 at weight_ready (695.52 against 781.93 ps), bound 0.8450, the chip shell's derate 0.840
   view_arcs padang_mme FF: PASS: 167 outputs, smallest early/late 0.8969 at weight_ready (412.36 against 459.78 ps), bound 0.8520, the chip shell's derate 0.845

The medians are 0.947 at SS and 0.967 at FF. A session of the same kind
on run 19's database, with the clock pins driven (not committed), had
given 0.886 and 0.894, from which the derates were set.
``make view-arcs-top-bad``, which claims a derate of 0.95, failed as it
should::

   view_arcs padang_mme FF: FAIL: 167 outputs, smallest early/late 0.8969 at weight_ready (412.36 against 459.78 ps), bound 0.8520, the chip shell's derate 0.950

Scan enable
===========

``make scan-enable`` (run 20) read both final databases with sign-off's SS
extraction::

   scan enable: mme_slice at SS, 4837 endpoints from scan_en
   scan enable: tree delay 734.5 ps to u_drain/g_entry[3].sum[3]$_DFF_P_/SE
   scan enable: lead 661.9 ps before the clk edge, for u_drain/g_entry[3].sum[1]$_DFF_P_/SE
   scan enable: padang_mme at SS, 6085 endpoints from scan_en
   scan enable: tree delay 4244.8 ps to u_outlier_dot/u_input_buffer/spare_entry[226]$_DFF_P_/SE
   scan enable: lead 3992.0 ps before the clk edge, for u_outlier_dot/u_input_buffer/spare_entry[226]$_DFF_P_/SE

The tester drives ``scan_en`` a quarter period (2.5 ns) after a shift
edge, which leaves 7.5 ns before the next one.

Not run
=======

- The Liberty views are func-mode only, so shift-mode ports are not timed
  from them.
- No chip-level tool other than OpenSTA read the views.
- ``make view-arcs-top`` does not run at TT, which the chip shell does
  not time.
