==========================
Padang-MME integration
==========================

1 Views
=======

Padang-MME reaches the chip as one hard block, ``padang_mme``, with its eight ``mme_slice``
partitions placed inside it. The chip instantiates the top level only, and the slice views travel
with it so that the top can be timed or rebuilt from its parts. The design is described in the
Padang-MME Specification and the ports and registers in the Padang-MME Interface.

The views of release 1.0 were built by ``make handoff`` (``runs/21_handoff.rst``) from the
databases of the signing run (``runs/20_signing_run.rst``: one ``make signoff`` from a clean
checkout of commit 3aaf3de), in which both levels end SIGNOFF PASS and every project check
passes. Every measured figure below comes from those two runs unless it names another.

``make handoff`` runs after ``make signoff`` and writes the views under ``build/handoff/``, as
listed below.

==================  ==========================================================================
folder or file      contents
==================  ==========================================================================
``gds/``            ``padang_mme.gds`` with the slice layout merged in, ``mme_slice.gds``
``netlist/``        ``padang_mme.v``, with the slices as instances of ``mme_slice``, and
                    ``mme_slice.v``
``upf/``            ``padang_mme.upf``, the power intent of both domains (section 3)
``spef/``           ``padang_mme_{ss,tt,ff}.spef`` and ``mme_slice_{ss,tt,ff}.spef``, the
                    corners that sign-off extracted
``sdc/``            ``padang_mme_{func,shift,slices_off}.sdc`` and ``mme_slice_{func,shift}.sdc``,
                    written by the timer with propagated clocks
``lef/``            ``padang_mme.lef``, ``mme_slice.lef``
``lib/``            ``padang_mme_{ss,tt,ff}.lib`` (late) and ``padang_mme_{ss,tt,ff}_min.lib``
                    (early, from release 1.2 on; section 6.1), ``mme_slice_{ss,tt,ff}.lib``
``MANIFEST.csv``    size, SHA-256, commit and run of every file
==================  ==========================================================================

ASAP7 has one set of extraction rules, so the three SPEF files of a level hold one extraction.
The signing run's sign-off wrote byte-identical SS, TT and FF files at both levels, and the corners differ
only in their Liberty and the derates of section 6.1.

``make integration-check`` reads ``lef/padang_mme.lef`` and the top's Liberty back into a small
wrapper that instantiates the block, and times the block's ports against the budgets of section
4.2 at SS and FF. On the release views it timed 758 of the 797 port bits, with the worst
setup slack +63.3 ps at SS (``outlier_valid``) and the worst hold slack +40.9 ps at FF
(``result_data[45]``). The 37 others have no timed path in func mode, for the reasons that the check
lists. The check's wrapper derates the block's arcs early (section 6.1), as a chip should. ``lib/padang_mme_{ss,tt,ff}_arrival.csv`` beside each Liberty view gives the
mean clock arrival at the top's registers behind each clock pin, which the budgets count from
(section 4.1).

From release 1.2 on, the wrapper reads each corner's late view with ``read_liberty -max`` and its
early view with ``read_liberty -min``, and the check also compares the wrapper's early and late
arrival at every output, with its derates, against the block's own on the final database
(``make view-arcs-top``): no output may arrive later than the block's early arrival or earlier
than its late one. On release 1.2's views (run 27) it timed 758 of the 797 port bits, with the
worst setup slack +18.8 ps at SS (``weight_ready``), the worst hold slack +43.4 ps at FF
(``cfg_addr[12]``) and +54.8 ps at FF on an output (``result_data[82]``), and the wrapper's
early arrivals 6.83 ps or more before the block's (``reg_scan_out`` at FF).


2 Physical
==========

2.1 Outline
-----------

The outlines are given below and derived in the Padang-MME Specification, section 10.

===============  ======================  ===========  ======================
level            outline                 area         goal of the outline
===============  ======================  ===========  ======================
``padang_mme``   276.048 x 277.560 um    76,620 um2   at most 77,400 um2
``mme_slice``    62.208 x 117.720 um     7,323 um2    at most 7,400 um2
===============  ======================  ===========  ======================

Coordinates are in the block's frame, with the origin at the die's lower left corner. The north
row of slices (``u_slice_0`` to ``u_slice_3``, R0) stands at y = 158.760 um and the south row
(``u_slice_4`` to ``u_slice_7``, MX) at y = 1.080 um, both at x = 1.296, 71.712, 142.128 and
212.544 um. The spine runs from y = 118.800 to 158.760 um.

2.2 Pins
--------

The block has 797 signal pins, all on the die edge, and none on the north edge. They were read
from the routed top of run 12 with an OpenROAD session. The signing run rebuilt the same floorplan
and pins (the project's floorplan check found 0 of 797 ports off their side), and sign-off's LVS
found every port's label on its pin. They are summarized below by edge, layer and bus. Positions are pin centres, along the edge.

=======  =====  ======  ====================  ============================================================
edge     layer  pitch   span (um)             ports
=======  =====  ======  ====================  ============================================================
west     M4     0.096   y 124.908 to 157.740  ``weight_data`` (256) with ``weight_ready``,
                                              ``weight_valid`` and ``clk`` among them, then from 149.676
                                              ``rst_n``, ``outlier_valid``, ``outlier_ready`` and 82 bits
                                              of ``outlier_data``
west     M6     0.128   y 132.240 to 157.712  174 bits of ``outlier_data`` up to 154.384, then
                                              ``act_valid``, ``act_ready`` and ``act_data`` (24)
east     M6     0.128   y 128.784 to 145.296  ``result_data`` (128), with ``result_valid`` and
                                              ``result_ready`` at its south end
south    M5     0.096   x 63.756 to 71.436    ``scan_en``, ``scan_in`` (16), ``scan_out`` (16),
                                              ``pwr_rail_ok``, ``pwr_sleep_req``, ``pwr_sleep_ack``
south    M5     0.096   x 134.124 to 139.404  ``cfg_req``, ``cfg_write``, ``cfg_addr`` (16), ``cfg_wdata``
                                              (32)
south    M5     0.096   x 204.588 to 208.044  ``cfg_ack``, ``cfg_rdata`` (32), ``reg_clk``, ``reg_rst_n``,
                                              ``reg_scan_in``, ``reg_scan_out``
=======  =====  ======  ====================  ============================================================

This gives 544 pins on the west edge (344 on M4 and 200 on M6), 130 on the east edge and 123 on
the south edge, where the three groups stand at the mouths of the south row's three channels.
The pin shapes are 0.084 x 0.024 um on M4, 0.069 x 0.032 um on M6 and 0.024 x 0.084 um on M5.
The pin placer chose the order of the bits within each bus, which is not monotonic (for example,
``weight_data[203]`` is the lowest weight pin and ``weight_data[0]`` the highest), so the chip
takes each bit's position from the LEF.

2.3 Bumps and supplies
----------------------

The block expects a full-area array of 25 bumps at a 45 um pitch, centred on the die's vertical
centre line and on the spine's centre line. The grid script writes the map to
``build/padang_mme/bumps.csv``, and the map is given below by bump centre.

===========  ==========  ==========  ==========  ==========  ==========
y \\ x (um)  48.024      93.024      138.024     183.024     228.024
===========  ==========  ==========  ==========  ==========  ==========
228.780      VDD_SW      VSS         VDD_SW      VSS         VDD_SW
183.780      VSS         VDD_SW      VSS         VDD_SW      VSS
138.780      VDD         VSS         VDD         VSS         VDD
93.780       VSS         VDD_SW      VSS         VDD_SW      VSS
48.780       VDD_SW      VSS         VDD_SW      VSS         VDD_SW
===========  ==========  ==========  ==========  ==========  ==========

Each bump is taken as a 20 um pad over three or four M9 straps of its own net. The block draws no
V9 or Pad shape, so the chip's bump structure lands on those straps. The IR analysis feeds each
net at the straps under its pads (``signoff/padang_mme.power.toml``, generated by the grid
script).

The drop is judged at full load, the power of the workload run's sustained GEMM from the clock
edge that takes the second tile's first beat to the one that takes the last beat (the bench's
``FIGURE full_from_ns`` and ``full_to_ns``). Sign-off's power check takes that power at TT from a
simulation of the final netlist, and ``make idle-power`` takes its full load the same way. The
reset, the power-up, the first tile and the last drain lie outside the window, so full load is
about 14% above the average of the whole run. The supply nets are listed below with the power of
the signing run, whose check averaged the whole run. The currents are that power divided
by 0.70 V.

============  ============  =====  ===========  ========  ========  ===============================
net           domain        bumps  feed points  power     current   static drop       
============  ============  =====  ===========  ========  ========  ===============================
``VDD``       ``PD_TOP``    3      11           13.7 mW   19.6 mA   0.950% in the top's grid
``VDD_SW``    ``PD_SLICE``  10     38           74.5 mW   106.4 mA  0.508% in the top's grid,
                                                                    0.236% in the slice's
``VSS``       shared        12     46                     126.0 mA  1.158% in the top's grid,
                                                                    0.254% in the slice's
============  ============  =====  ===========  ========  ========  ===============================

The top's power of 88.22 mW counts each slice at the 9.31 mW of the slice's own run. Release
1.2's signing run judges the drop at full load (run 26): the engine draws 100.15 mW, of which
each slice 10.56 mW, and the top's grid drops 1.010% on ``VDD``, 0.576% on ``VDD_SW`` and 1.254%
on ``VSS``, the slice's 0.270% and 0.290%. The limits are
2.1% for the top's grid and 0.3% for the slice's, the shares of 3% at 1.25 times the peak
workload's power (Padang-MME Specification, section 10.6). The drops count from the M9 feed
points, so the bumps, the package and the board are the chip's to budget.

2.4 Routing layers
------------------

The block uses the layers below. The slice abstract obstructs M1 to M6 over its outline, with
its signal pins on M5 and its power pins on M1, M2 and M6.

==========  ======================================================================================
layer       use
==========  ======================================================================================
M1          cell rails, no signal wire
M2 to M6    signals of both levels (the top's clock from M4), and the power grid on M5 and M6
M7          top signals in the spine, in the channels and over the slices (66 um of signal wire), and power straps landing on every slice M6 power pin
M8, M9      the power mesh over the whole area, 1.6 um straps, ``VDD_SW`` and ``VSS`` over the
            slices and ``VDD`` and ``VSS`` over the spine
V9, Pad     not used
==========  ======================================================================================

The block thus covers M1 to M9 over its whole outline, and the chip routes no wire over it. It
reaches the block's signals at the pins and its supplies through the bumps alone.


3 Power domains and sequencing
==============================

3.1 Domains and isolation
-------------------------

The UPF defines the two domains below. ``VDD`` and ``VDD_SW`` have the same nominal voltage, and
both take 0.63, 0.70 and 0.77 V at the three corners.

============  =======================================  =================  =====================
domain        supply set                               contents           states
============  =======================================  =================  =====================
``PD_TOP``    ``SS_ALWAYS_ON``, ``VDD`` and ``VSS``    top logic, clamps  SLICES_ON, SLICES_OFF
``PD_SLICE``  ``SS_SWITCHED``, ``VDD_SW`` and ``VSS``  the eight slices   RUN, OFF
============  =======================================  =================  =====================

The isolation strategy ``ISO_SLICE_OUTPUTS`` names 1,064 clamp cells, 133 per slice, one for each
slice output bit (``row_valid``, ``partial_credit``, ``busy``, ``row_data`` and ``scan_out``). They
are AND2x2_ASAP7_75t_R instances of the RTL in ``PD_TOP``, which clamp to 0 under the active-high
``iso_enable``. The strategy names them with ``-instance``, so a tool that reads the UPF finds them
in place. The UPF has no level shifter, no power switch and no retention. ``VDD_SW`` is switched on
the board, not on the die.

The slice inputs are driven from ``PD_TOP`` without clamps. While the slices are off, the top holds
their clocks stopped and their reset asserted. Behaviour and leakage with ``VDD_SW`` off were not
analysed, because sign-off does not judge them. The project's four-state isolation simulation of
the signing run's final netlists passed, with 48 of 48 rows matching the model after the cold
start and after the wake.

3.2 Board sequence
------------------

The sequencer's states are given in the Padang-MME Specification, section 8.2, and the board's
rules in the Padang-MME Interface, section 4. ``VDD`` and ``clk`` must stay up through every step,
because the sequencer counts ``clk`` cycles. The register port is served in every state.

To power the slices down:

1. The board raises ``pwr_sleep_req`` and holds it high until ``pwr_sleep_ack`` rises.
2. Two or three ``clk`` cycles later the sequencer enters DRAIN. No new tile is accepted, and
   every tile in flight completes. This needs the outlier beats of those tiles and
   ``result_ready`` to take their rows.
3. After four idle cycles in a row the sequencer enters SLEEP. Isolation is turned on, the slice
   clocks are stopped and the slice reset is asserted. ``pwr_sleep_ack`` rises one cycle later.
4. The board may then switch ``VDD_SW`` off. It drops ``pwr_rail_ok`` at least three ``clk``
   cycles before ``VDD_SW`` leaves its range.

To power the slices up:

1. The board brings ``VDD_SW`` into range, raises ``pwr_rail_ok`` and drops ``pwr_sleep_req``.
2. Once both synchronized inputs have held these levels for 16 cycles, the sequencer restarts the
   slice clocks with the slice reset held (CLOCK_ON, 8 cycles).
3. It releases the slice reset (RESET_OFF, 8 cycles).
4. It turns isolation off and enters ON. ``pwr_sleep_ack`` falls in the second cycle of ON, about
   17 cycles after the settle count, and the data ports open.

After ``rst_n`` with the rail up and ``pwr_sleep_req`` low, the same power-up opens the data ports
37 ``clk`` edges after ``rst_n`` rises. A fall of ``pwr_rail_ok`` outside SLEEP and OFF is a rail
loss. The slices are isolated in the same cycle, every tile in flight is lost, ``ERROR[0]`` is set,
and the data ports stay closed until software clears it and the sequencer is back in ON
(Padang-MME Interface, section 5.5).


4 Clocks, port budgets and resets
=================================

4.1 Clocks
----------

The two clocks are asynchronous to each other, and their periods in each mode are given below.
Each clock pin drives one BUFx12f_ASAP7_75t_SL inside the block. Uncertainty is 32 ps for setup
and 8 ps for hold on both clocks in every mode, and it must cover the chip's clock jitter.

===========  ====================  =========  =====  ===============================
clock        pin                   func       shift  slices_off
===========  ====================  =========  =====  ===============================
``clk``      west, M4, y 138.780   1066.7 ps  10 ns  1066.7 ps, slice clocks stopped
``reg_clk``  south, M5, x 206.124  5 ns       10 ns  5 ns
===========  ====================  =========  =====  ===============================

Case analysis holds ``scan_en`` at 0 in func and slices_off and at 1 in shift. In slices_off it
also holds the clamps closed. The mean clock arrival at the top's registers, the reference of every
port budget, is listed below as sign-off measured it, from the clock source through the BUFx2
that the specification puts at every input port. The hand-off's arrival files count from the
clock pin itself, without that driver, as the chip sees the block: ``clk`` 374.4, 285.2 and
237.0 ps and ``reg_clk`` 200.3, 160.2 and 139.2 ps at SS, TT and FF (``runs/21_handoff.rst``).

===========  ========  ========  ========
clock        SS        TT        FF
===========  ========  ========  ========
``clk``      388.2 ps  294.4 ps  243.5 ps
``reg_clk``  249.2 ps  186.5 ps  155.3 ps
===========  ========  ========  ========

A chip clock tree that brings its own port registers to the same arrival sees the budgets of
section 4.2 unchanged. The top's port registers lay within 24.5 ps of the mean at SS and 20.9 ps
at FF. Against the 100 ps skew limit across the hierarchy, flat timing of both final netlists
found a clock spread of 93.3 ps at SS and 67.1 ps at FF.

4.2 Port budgets
----------------

The budgets below are the maximum input and output delays of ``constraints/padang_mme.sdc``,
counted from the mean clock arrival. Every minimum is 0. In every mode each input is driven by a
BUFx2_ASAP7_75t_R, and each output drives 4.0 fF. The derivation is in the Padang-MME
Specification, section 11.2.

=================================================  ===========  ==========  ========
ports                                              clock        func,       shift
                                                                slices_off
=================================================  ===========  ==========  ========
``act_*``, ``weight_*``, in and out                ``clk``      480 ps      480 ps
``outlier_*``, in and out                          ``clk``      430 ps      430 ps
``result_*``, in and out                           ``clk``      530 ps      530 ps
``pwr_sleep_ack`` out                              ``clk``      530 ps      530 ps
``scan_en``, ``scan_in`` in, ``scan_out`` out      ``clk``      266.7 ps    2.5 ns
``reg_scan_in`` in, ``reg_scan_out`` out           ``reg_clk``  1.25 ns     2.5 ns
``cfg_*``, in and out                              ``reg_clk``  2.0 ns      2.0 ns
=================================================  ===========  ==========  ========

The scan ports' delays are a quarter of the clock period, since the tester drives the inputs a
quarter period after the edge and samples the outputs a quarter period before the next one. In
func and slices_off, ``scan_en`` is held at 0 and the scan gates hold ``scan_out`` at 0.
``rst_n``, ``reg_rst_n``, ``pwr_sleep_req`` and ``pwr_rail_ok`` are asynchronous. Each has a
maximum delay of 1.0 ns from its pin to its synchronizer and no hold check, so it may change at any
point of the clock cycle.

4.3 Resets
----------

The two reset inputs are listed below. Each is asserted asynchronously and released through a
two-stage synchronizer, and its clock must run while it is held. What each resets is given in the
Padang-MME Specification, section 6.

=============  ===========  ===========================  ================================================
reset          clock        shortest assertion           after release
=============  ===========  ===========================  ================================================
``rst_n``      ``clk``      4 ``clk`` cycles             data ports open 37 edges later, with the rail up
``reg_rst_n``  ``reg_clk``  4 ``reg_clk`` cycles, 20 ns  register port served from the first cycle
=============  ===========  ===========================  ================================================

Either reset may be asserted alone or with the other. The outcome at the register port and the
data ports is given in the Padang-MME Interface, sections 5.6 to 5.8. The slice reset is internal.


5 Scan
======

The chains were traced from their ports through the routed databases of run 12, whose chains the
signing run rebuilt unchanged (its scan simulation shifted the same lengths), hold buffers
included, and are listed below with their flops in the top segment and in the slice. Core chain i
runs from ``scan_in[i]`` through a segment of top flops, a lockup latch, chain i mod 2 of slice i/2
and that slice's clamp and scan gate to ``scan_out[i]``.

================  ===================================  =====  =====  =====  ==================
chain             ports                                top    slice  total  ``scan_out`` gives
================  ===================================  =====  =====  =====  ==================
core 0            ``scan_in[0]``, ``scan_out[0]``      372    2,382  2,754  the bits shifted in
core 1            ``scan_in[1]``, ``scan_out[1]``      372    2,314  2,686  the bits shifted in
core 2, 4 to 14   ``scan_in[2k]``, k = 1 to 7          371    2,382  2,753  their complement
core 3, 5 to 15   ``scan_in[2k+1]``, k = 1 to 7        371    2,314  2,685  their complement
register          ``reg_scan_in``, ``reg_scan_out``    64     none   64     the bits shifted in
================  ===================================  =====  =====  =====  ==================

The kit's scan flop (SDFH) has only an inverted output, so a chain with an odd number of flops
shifts out the complement of what it shifted in. Slice chain 0 holds the flops of the slice's west
half and chain 1 those of its east half. The top holds 6,002 scan flops and each slice 4,696, so
the engine has 43,570. The reset synchronizers, the clock-crossing synchronizers and the power
sequencer's flops are on no chain (Padang-MME Specification, section 9).

Each core chain has two DLLx1 lockup latches, transparent while the clock is low. The top's
``scan_lockup_i`` ends the top segment on the top's ``clk`` tree, balanced to the top registers'
mean arrival (Padang-MME Specification, section 10.7), and the slice's
``scan_lockup_0`` or ``scan_lockup_1`` ends its chain on the slice clock. The register chain has
one clock and no lockup latch.

Shift runs at 100 MHz on both clocks with ``scan_en`` high, which also opens every clock gate,
the slices' included. The slices must be powered. The longest chain, core 0, needs 2,754 shift
cycles, or 27.54 us a load. In the signing run the top's shift mode met setup by 353.1 ps at SS and hold by
3.0 ps at FF, and the project's shift simulation passed through all 17 top chains and both slice
chains.

Sign-off times no change of ``scan_en``, because every signed mode holds it constant. The flow's
own mode repairs hold from it and leaves its setup untimed. ``make scan-enable`` reports the tree
at SS on sign-off's extraction (``runs/21_handoff.rst``). From the top's pin, ``scan_en`` reaches the
last scan flop 4.24 ns later, through a chain of fanout buffers, and must change at least 3.99 ns
before the ``clk`` edge that is to see it, setup and clock latency counted. A tester that drives it
2.5 ns after a shift edge at 100 MHz leaves 7.5 ns. In the slice alone the tree takes 734.5 ps.


6 Corners, estimates and open items
===================================

6.1 Corners
-----------

The views are made at the kit's three corners below, which ``flow/scripts/load.tcl`` loads. The
conditions are those that the kit's Liberty files and the slice's views state.

======  ================  ==============  ===============================================
corner  Liberty           conditions      use
======  ================  ==============  ===============================================
SS      PVT_0P63V_100C    0.63 V, 100 C   setup, with hold also checked
TT      PVT_0P7V_25C      0.70 V, 25 C    power, IR drop and clock-pin slew
FF      PVT_0P77V_0C      0.77 V, 0 C     hold, with setup also checked
======  ================  ==============  ===============================================

Both levels' constraints derate every cell and net delay by 5%, early and late, for OCV, on top of
the uncertainty of section 4.1. Sign-off timed every mode at every corner. The worst slacks of the
signing run are given below in ps.

=====================  ========  =======  ========  =======  ========  =======
level and mode         SS setup  SS hold  TT setup  TT hold  FF setup  FF hold
=====================  ========  =======  ========  =======  ========  =======
top, func              21.8      20.4     165.4     14.2     231.8     3.0
top, shift             353.1     20.4     563.1     14.2     675.9     3.0
top, slices_off        21.6      19.8     166.4     14.8     232.1     3.0
slice, func            39.4      29.5     79.4      15.2     103.3     2.2
slice, shift           4,506.1   29.5     4,546.1   15.2     4,569.9   2.2
=====================  ========  =======  ========  =======  ========  =======

The top is timed with the slices as their Liberty views. OpenSTA's ``write_timing_model``
writes one clock-to-output arc per output, from the late analysis, so a view gives the late
arrival for hold as well. The slice timed alone without derates gives an early arrival of at
least 0.9183 of the late one at SS, 0.9351 at TT and 0.9451 at FF (``make view-arcs``). The top's
SDC therefore derates the slices' cell arcs early by 0.870, 0.885 and 0.895, 0.95 times those
figures rounded down, in place of the 5% OCV; the late derate stays 1.05.

The top's views of releases 1.0 and 1.1 were made the same way, and a chip derated them early by
0.840 at SS and 0.845 at FF. Release 1.2's top has an early view beside each late one. On its
final database, read as the views are written, the engine's early arrival at its outputs is at
least 0.7864 of the late one at SS and 0.7660 at FF (``weight_ready``; median 0.942 and 0.962;
``make view-arcs-top``, run 26). The four flags ``weight_ready``, ``outlier_ready``,
``act_ready`` and ``result_valid`` are the lowest (0.79 to 0.87 at SS): each is its flop ANDed
with the negated clear (core reset or flush), so its early path starts at that flop and its late
path at the power sequencer's ``flush`` flop, through the clear's buffers (``weight_ready`` at
SS: 680.6 against 865.4 ps). One early factor for every arc cannot serve both those flags and
``result_data``, whose ratio is about 0.96: with 0.745 at SS and 0.725 at FF, which cover the
flags, the integration check's hold at FF fell to -9.3 ps at ``result_data[82]`` on run 26's
views, and with 0.840 and 0.845 the flags' early arrival was taken up to 47 ps late.

``lib/padang_mme_{ss,tt,ff}_min.lib`` is therefore the late view with each output's
clock-to-output tables moved by that output's early minus late arrival, edge by edge, timed
without derates in the session that writes the late view (``flow/scripts/handoff_model.tcl``).
Its transition tables, its setup and hold arcs and its clock tree arcs are the late view's. A
chip reads it as the block's library for the early (min) analysis, with its own OCV on top, and
the late view for the late (max) analysis; the integration check's wrapper does so with 5% each
way (``tests/integration/chip.sdc``).

Flat timing of both final netlists with their sign-off parasitics, one session a mode and corner,
cross-checks the views: setup +26.9 ps at SS and hold +3.0 ps at FF in func, +353.1 ps and +3.0 ps
in shift, and +21.6 ps and +3.0 ps in slices_off. Its worst hold path is sign-off's,
``u_result_path/skid_data[119]/SI``, and the worst path across the slice edge at FF has +5.96 ps
(``u_slice_3/u_slice_output/row[54]`` to ``u_result_path/g_row[3].row[54]``).

6.2 Estimates and omissions
---------------------------

These figures rest on estimates or leave something out:

* The parasitics are one extraction with the kit's single rule set, so no corner has its own RC.
* Sign-off times the top with the slices as their Liberty models, which the flow wrote from the
  slice's own extraction. Sign-off does not compare those models with the slice layout. Flat
  timing (section 6.1) is the project's cross-check.
* The slice's views' clock-to-output arcs are late arrivals only, and the top's SDC derates
  them early by single factors measured on the slice's final database by ``make view-arcs``,
  which ``make signoff`` runs. The top's early view takes each output's early arrival at the
  load of the session that writes it (the SDC's 4 fF) and keeps the late view's load
  dependence and transition times.
* Power comes from the workload run's simulated activity at TT over its full-load window (the
  second tile's first beat to the last beat), and every slice copy counts at the power of
  ``u_slice_0``. Glitch power is left out.
* The IR drop is static, at that full-load power, fed at modelled pads. It leaves out the bumps,
  the package and dynamic drop. Current density (electromigration) was not checked.

6.3 Pending
-----------

For release 1.0, no sign-off item or project check is pending: both levels end SIGNOFF PASS in
the signing run, and every project check of the same run passes. For release 1.2, nothing is
pending either: both levels end SIGNOFF PASS in run 26, and every project check passes on its
layout, the hand-off's read-back in run 27; run 28 built and checked all of it again from a clean
checkout of one commit, with the same figures. Hold is thin at FF: +3.0 ps on the top and
+2.2 ps on the slice, inside the 8 ps of hold uncertainty. The slices' early derate at the top is
measured on the slice's final database, so a new layout needs ``make view-arcs`` again, and
``make view-arcs-top``, ``make handoff`` and ``make integration-check`` after it.

6.4 Not run
-----------

The following has not been run:

* Shift-mode timing from the views. The Liberty views are written in func mode only.
* A chip-level tool other than OpenSTA reading the views.
* Dynamic IR drop, electromigration and the block's behaviour with ``VDD_SW`` off.


7 Releases
==========

This guide's figures are release 1.0's, except where a paragraph names run 26 (release 1.2):
the drop at full load in section 2.3, the early views and the engine's early and late arrival in
section 6.1, and run 27's read-back in section 1. Release 1.1 (``ID`` 0x504D0602) adds the non-finite result
flag ``ERROR[1]`` as an ECO on release 1.0's routed top, with the same ports, pins, outline, power
intent, clocks, port budgets and slices (runs 23, Padang-MME Specification, section 13).

================  ================================================================================
item              release 1.1
================  ================================================================================
``ERROR[1]``      non-finite result flag, RW1C: set when the result port offers a beat
                  (``result_valid`` high) in which any of the eight BF16 lanes has an exponent
                  of all ones (infinity or NaN), whatever ``result_ready`` is; cleared by
                  writing 1 to bit 1. A set wins over a clear in the same cycle, and a beat held
                  for several cycles sets it in each. ``rst_n`` clears it; ``reg_rst_n`` and the
                  slices' power states leave it as it is (Padang-MME Interface, section 5.9)
scan              the flag's flop is a scan flop on core chain 13 of release 1.1's top
================  ================================================================================

Software tells release 1.0 from the later ones by ``ID[7:0]``. A driver that wrote 0x3 to
``ERROR`` to clear bit 0 in release 1.0 now also clears the flag. Release 1.1 was signed off by
run 23, and its integration check passed on its views (+7.0 ps at SS on ``act_ready``).

Release 1.2 keeps release 1.1's ports, registers and ``ID`` and changes the behaviour that the
interface specification now states in its sections 2.1, 3.1, 4, 5.5 and 5.6: every data-port
flag is low from the assertion of ``rst_n`` and in the flush cycle of a rail loss,
``pwr_sleep_ack`` is high from the assertion of ``rst_n``, a rail loss in the cycle of an
``ERROR[0]`` clear leaves the flag set, the power-up waits for 16 cycles of both power inputs at
their levels, and the register port never acknowledges a request that it sampled low. Its top is
laid out again (runs 25 and 26) and signed off by run 26 (SIGNOFF PASS at both levels, every
project check passed). Its lockup latches hang on the net whose arrival puts them at the top
registers' mean (Padang-MME Specification, section 10.7). Its hand-off adds an early view for
each corner, which a chip reads for the early analysis in place of an early derate on the block
(section 6.1). The views were built by ``make handoff`` in run 27 on run 26's layout, and their
read-back into the chip shell passes (section 1). Run 28 built release 1.2 from a clean checkout of
commit 0f685d4, signed off both levels, ran every project check and built the views again, with
every figure as in runs 26 and 27 and every view equal apart from the time stamps of the GDS and
SPEF files.
