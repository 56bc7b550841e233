=====================================================
Run 17: hand-off views of the second signing run
=====================================================

Run
===

``make handoff`` was run in the signing run's build after ``make signoff``
(commit 9cac833, ``runs/16_signing_run.rst``). It rebuilt no stage, checked
each database, GDS, view and SDC against the file that sign-off judged, and
wrote the 27 views in 4 min 55 s. ``make integration-check`` then read the
top's LEF and Liberty into the chip shell (``tests/integration``), and
``make integration-check-bad`` ran it on copies without ``result_valid``.
Both levels' sign-off ended SIGNOFF PASS, which ``MANIFEST.csv`` records
for every file.

Views
=====

The files, with their size and the start of their SHA-256 from
``MANIFEST.csv``, are listed below.

.. table::

   =================================  ===========  ============
   file                               bytes        SHA-256
   =================================  ===========  ============
   gds/padang_mme.gds                 130,457,408  7e960451b800
   gds/mme_slice.gds                  51,458,170   d07e17fe0eb2
   netlist/padang_mme.v               10,974,501   65c9c16e78ff
   netlist/mme_slice.v                8,123,881    7d9849d5a198
   upf/padang_mme.upf                 4,182        ce686e23cfb3
   spef/padang_mme_{ss,tt,ff}.spef    79,070,591   5b14d6a1cdf4
   spef/mme_slice_{ss,tt,ff}.spef     49,189,245   964b6257eec9
   sdc/padang_mme_func.sdc            385,543      44507729e4f6
   sdc/padang_mme_shift.sdc           370,438      db6312bc390d
   sdc/padang_mme_slices_off.sdc      505,655      9c3882ff95fa
   sdc/mme_slice_func.sdc             105,708      20a495e652a8
   sdc/mme_slice_shift.sdc            99,625       204ed9a5d181
   lef/padang_mme.lef                 2,980,833    93b75a7aef09
   lef/mme_slice.lef                  111,872      9e5546dfa8ee
   lib/padang_mme_ss.lib              525,011      774225f8d188
   lib/padang_mme_tt.lib              524,733      1cb316bbc59a
   lib/padang_mme_ff.lib              524,486      8da40ab6cf81
   lib/mme_slice_ss.lib               204,540      dd4c461d9c20
   lib/mme_slice_tt.lib               204,132      ff92c02065e5
   lib/mme_slice_ff.lib               203,994      fb7b0cc1545d
   =================================  ===========  ============

The slice's LEF, Liberty views and netlist equal run 15's byte for byte. The mean
clock arrival at the top's registers behind each clock pin, which the port
budgets count from, is given below from the arrival files.

.. table::

   =========  ========  ========  ========
   clock      SS        TT        FF
   =========  ========  ========  ========
   clk        389.2 ps  297.9 ps  249.0 ps
   reg_clk    196.0 ps  156.2 ps  135.2 ps
   =========  ========  ========  ========

Integration check
=================

The chip shell times the block's 797 port bits in func mode against the
specification's budgets::

   corner  ports  timed  held  worst setup            at  worst hold                at
       ss    797    758    37         13.7  weight_ready        81.1  weight_data[107]
       ff    797    758    37        258.3  weight_ready        42.6  weight_data[114]
   PASS integration_check

The 37 bits without a timed path are the same as in run 15. With
``result_valid`` taken out of the views, the check ended with make's error
2::

   FAIL integration_check: build/integration/bad_views/lef/padang_mme.lef: port result_valid of the specification is missing
   FAIL integration_check: ss: result_valid is an unconstrained endpoint
   FAIL integration_check

Scan enable
===========

``make scan-enable`` read both final databases with sign-off's SS
extraction::

   scan enable: mme_slice at SS, 4837 endpoints from scan_en
   scan enable: tree delay 734.2 ps to u_drain/g_entry[3].sum[3]$_DFF_P_/SE
   scan enable: lead 661.7 ps before the clk edge, for u_drain/g_entry[3].sum[1]$_DFF_P_/SE
   scan enable: padang_mme at SS, 6085 endpoints from scan_en
   scan enable: tree delay 4105.3 ps to u_outlier_dot/u_input_buffer/spare_entry[55]$_DFF_P_/SE
   scan enable: lead 3837.4 ps before the clk edge, for u_outlier_dot/u_input_buffer/spare_entry[55]$_DFF_P_/SE

The top's figure counts the slices' own trees through their Liberty setup
arcs. The tester drives ``scan_en`` a quarter period (2.5 ns) after a shift
edge, which leaves 7.5 ns before the next one.

Not run
=======

- The Liberty views are func-mode only, so shift-mode ports are not timed
  from them.
- No chip-level tool other than OpenSTA read the views.
- The views carry the flat-timing hold miss of run 16, which no view shows.
