=====================================================
Run 15: hand-off views of the signing run
=====================================================

Run
===

``make handoff THREADS=4`` was run in the signing run's build (commit
200f265's databases, ``runs/14_signing_run.rst``) after the checkout had
moved to commit d63487d, which adds the hand-off target and changes no
stage's inputs. It rebuilt no stage, checked each database, GDS, view and
SDC against the file that sign-off judged, and wrote the 27 views in
4 min 17 s. ``make integration-check`` then read the top's LEF and Liberty
into the chip shell (``tests/integration``).

The top's views carry its two sign-off misses (the top's sign-off ended
SIGNOFF FAIL), and ``MANIFEST.csv`` gives each file's sign-off verdict.

Views
=====

The files, with their size and the start of their SHA-256 from
``MANIFEST.csv``, are listed below.

.. table::

   =================================  ===========  ============
   file                               bytes        SHA-256
   =================================  ===========  ============
   gds/padang_mme.gds                 130,160,654  07caebfc8b9b
   gds/mme_slice.gds                  51,458,170   8c85258d4577
   netlist/padang_mme.v               10,946,408   db5be57be501
   netlist/mme_slice.v                8,123,881    7d9849d5a198
   upf/padang_mme.upf                 4,182        ce686e23cfb3
   spef/padang_mme_{ss,tt,ff}.spef    78,616,188   4c6c86285435
   spef/mme_slice_{ss,tt,ff}.spef     49,189,245   882c941574a7
   sdc/padang_mme_func.sdc            395,937      277d2ed3e563
   sdc/padang_mme_shift.sdc           370,438      db6312bc390d
   sdc/padang_mme_slices_off.sdc      504,753      054cc08b2f3f
   sdc/mme_slice_func.sdc             105,708      20a495e652a8
   sdc/mme_slice_shift.sdc            99,625       204ed9a5d181
   lef/padang_mme.lef                 2,980,833    93b75a7aef09
   lef/mme_slice.lef                  111,872      9e5546dfa8ee
   lib/padang_mme_ss.lib              525,099      e6688a66c58c
   lib/padang_mme_tt.lib              524,795      d9135f5983f4
   lib/padang_mme_ff.lib              524,539      ec7ed09344c2
   lib/mme_slice_ss.lib               204,540      dd4c461d9c20
   lib/mme_slice_tt.lib               204,132      ff92c02065e5
   lib/mme_slice_ff.lib               203,994      fb7b0cc1545d
   =================================  ===========  ============

The three SPEF files of a level are one extraction, as ASAP7 has one rule
set. Each top Liberty view was written in a session of its own corner,
without a driving cell on the clock ports. Beside it, the arrival file gives
the mean clock arrival at the top's registers behind each clock pin, which
the port budgets count from:

.. table::

   =========  ========  ========  ========
   clock      SS        TT        FF
   =========  ========  ========  ========
   clk        386.3 ps  295.5 ps  246.9 ps
   reg_clk    196.5 ps  156.6 ps  135.6 ps
   =========  ========  ========  ========

Sign-off's figures (400.5 ps for ``clk`` at SS) count from the clock source
through the BUFx2 that the specification puts at each input, which the chip
replaces with its own driver.

Integration check
=================

The chip shell times the block's 797 port bits in func mode against the
specification's budgets::

   corner  ports  timed  held  worst setup         at  worst hold           at
       ss    797    758    37         18.2  act_ready        90.9  cfg_addr[1]
       ff    797    758    37        256.6  act_ready        44.5  cfg_addr[1]
   PASS integration_check

The 37 bits without a timed path are ``scan_en`` (held at 0 in func), the
16 ``scan_out`` bits (gated to 0 while ``scan_en`` is low) and
``cfg_wdata[31:12]``, which reach no register. The check allows exactly
these, each with its reason.

``make integration-check-bad`` takes ``result_valid`` out of copies of the
LEF and the Liberty views and ended with make's error 2::

   FAIL integration_check: build/integration/bad_views/lef/padang_mme.lef: port result_valid of the specification is missing
   FAIL integration_check: ss: result_valid is an unconstrained endpoint
   FAIL integration_check: ss: result_valid starts or ends no timed setup path
   FAIL integration_check

Not run
=======

- The Liberty views are func-mode only, so shift-mode ports are not timed
  from them.
- The view's setup and hold arcs carry no OCV derate; the chip shell puts
  5% back on the clock-to-output arcs only.
- No chip-level tool other than OpenSTA read the views.
