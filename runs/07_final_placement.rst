==========================================
Run 07: both levels placed with all fixes
==========================================

Run
===

``make top-place`` at commit 4c0b06a (``THREADS`` = 6), after the slice's
rows were kept two rows off its north and south edges: the slice from its
floorplan to placement with the supply and constraint check at the end, its
three views, and the top from its floorplan to placement with its scan
chains. Timing as in run 03: SS, 5% OCV, 32 ps of setup uncertainty, ideal
clocks.

Figures
=======

The floorplan script's derivation::

   spine: 544 west pins need 29.8 um, 495 nets in the worst cut need 27.2 um, spine 36.18 um
   die: 276.048 x 273.780 um (aspect 1.008), slice 62.208 x 117.720 um, channel 8.208 um, bumps 5 x 5

The table gives each level's placed figures.

===========================  ==================  ==================
figure                       ``mme_slice``       ``padang_mme``
===========================  ==================  ==================
outline (um)                 62.208 x 117.720    276.048 x 273.780
setup WNS, TNS (ps)          +25.0, 0            +43.8, 0
cell area (um2)              4,199.7             5,676.9
utilization                  57.9%               (spine and channels)
instances                    30,759              46,177
of which taps and end caps   1,298               6,164
SLVT share                   24.1%               30.8%
slew, capacitance, fanout    no violation        no violation
supplies, constraints        checked, clean      not checked (run 06)
floorplan check              PASS                PASS
===========================  ==================  ==================

The whole engine comes to 46,177 + 8 x 30,759 = 292,249 instances as placed.
The slice's placement stage ran ``check_stage_integrity`` at its end: no
unconstrained endpoint, and VDD and VSS reach every instance.

The picture below is the placed slice of this run: the 6 x 8 PE grid above
the strip along the spine edge.

.. image:: mme_slice_place.png
