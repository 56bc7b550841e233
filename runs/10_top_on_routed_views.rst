================================================
Run 10: the top on the routed slice's views
================================================

Run
===

``make top-cts`` at commit 4c733db (``THREADS`` = 6): the top from
floorplan to clock tree on the views that run 09 wrote from the routed
slice, with the joined supply grid (commit ac88132) and the ECO round's
flavour recovery enabled for the top.

Placement
=========

Setup at SS reads -160.7 ps (TNS -1,339 ps), against +43.8 ps on the placed
slice's views in run 07. Every violating endpoint is a core ``scan_out``
port, fed from a slice's lockup latch, which opens at the falling edge::

   Startpoint: u_slice_7 (falling edge-triggered flip-flop clocked by clk)
   Endpoint: scan_out[14] (output port clocked by clk)
      0.0    0.0  533.3 v u_slice_7/clk (mme_slice)
   136.2  669.5 v u_slice_7/scan_out[0] (mme_slice)
                 -160.7   slack (VIOLATED)

The path leaves half a period after the edge and the functional modes give
the scan ports a quarter period of outside delay, so 267 ps remain for the
latch, the clamp and the wire to the pin. In shift the period is 10 ns. The
budget of the scan outputs in the functional modes is a setting of the
project's configuration and SDC, not a requirement, and is to be set from
the tester's strobe in shift only.

Clock tree
==========

The tree builder balanced the top's registers against the slices' insertion
delay from their views (147 to 149 ps at SS behind each slice's clock
gate)::

   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 233 delay buffers
   cts: before repair, setup -274.8 ps, hold -137.7 ps
   [INFO RSZ-0046] Found 3965 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11855 hold buffers.
   [ERROR DPL-0036] Detailed placement failed.

The stage stopped: the 11,855 hold buffers did not fit. The hold misses lie
on the paths between the top and the slices, whose arcs now carry the
slices' tree, so the top's clock gates for the slices and the top's own
registers are not aligned with the slice registers.

Next
====

The slice clock gates are to be fed from near the root of the top's tree
and the top's registers balanced to the slice registers' arrival (slice
clock pin plus the view's tree path), measured flat, before any hold repair.
The top was not routed, streamed or signed off in this run.
