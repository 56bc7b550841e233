==========================
Padang-MME design review
==========================

1 Scope
=======

The plan was reviewed against the requirements before design work. Concrete cases were worked
through the plan and its budgets were recomputed, and each finding below comes with its failing
case. The plan was then changed for every finding except D2. A second review of the changed plan found the three cases
S1 to S3, and the plan was changed for each. Later work that changes the architecture is reviewed
in the same way, and section 4 lists the change made after the first synthesis.

The last column names the run or test that covers each finding. Every item named there ran in
the signing run (``runs/20_signing_run.rst``), in which both levels end SIGNOFF PASS and every
project check passes. That run is one ``make signoff`` from a clean checkout of commit 3aaf3de
with an empty ``build/``. The bench runs are the twelve runs of the top-level
testbench (``tb/padang_mme_tb.sv``): ``test=workload``, ``test=idle``, ``test=depth``,
``test=outliers``, ``test=stalls`` with seeds 1 and 2, ``test=core_reset``, ``test=reg_reset``,
``test=sleep``, ``test=rail_drop``, ``test=credit`` and ``test=precision``. In the signing run all
twelve pass in the top's sign-off (``bench``) on the RTL, and the gate-level runs (``gatesim``)
pass on the final netlists of both levels. The same run's ``mutants`` check catches 27 of 30 drawn mutants and 19 of 20 in control logic at the top, and 29 of 30 and 18 of 20 in the slice.
Earlier runs that first covered a finding are named where they add to it.


2 Findings
==========

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - Back-to-back tiles at K = 1,024. The next tile's scale beats reach the lanes a few cycles
       after the last data beat, while the previous tile still drains for hundreds of cycles, so its
       outputs are scaled with the wrong scales. A depth or outlier-count write between tiles
       switches the outlier path while the previous tile's outlier beats are still unread, and the
       outlier port stays out of step for every later tile.
     - serious
     - Two scale sets per lane, selected by a tile bit that travels with the last-beat flag through
       the drain. Depth and outlier count are captured per tile into a descriptor at the first scale
       beat and carried to the outlier path and the lanes in a two-entry queue. Tile n+2 is not
       accepted before tile n has left, and a tile's last data beat waits for the previous tile's
       last rows.
     - Bench runs ``test=workload`` (back-to-back tiles with different random scales),
       ``test=outliers`` (counts 8, 0, 3, 8, 0, 3) and ``test=depth`` (depth changes between
       tiles).
   * - D2
     - Four scale beats per tile on the activation port make a tile occupy the ports for 1,028
       cycles at K = 1,024, so the engine reaches 512 x 1,024 / 1,028 = 510.0 MACs per cycle and
       not the stated 512.
     - serious as reported, not changed
     - No change. The required activation port carries the scales ahead of each tile, and a data
       beat of R INT4 tokens has no spare bit, so every design with this port is bound at
       64R x K / (K + 4). The engine adds no stall of its own at K of 1,024 and above. At the
       design's 6 rows (A1) the bound is 382.5 at K = 1,024 and 383.6 at K = 4,096, which is the
       specification's goal. The specification states the derivation (section 12).
     - Bench run ``test=workload``, which prints ``FIGURE macs_per_cycle`` and checks that the
       engine never stalls the operand ports in a sustained run at K = 1,024. The signing run's
       top sign-off reads 382.51 against the goal of 382.5 (``goals``).
   * - D3
     - With outlier beats sent token-major, one slice receives eight partials in a row against
       four credits. With a six-cycle credit loop each run of eight takes ten cycles, and with the
       credit taken at the dot pipeline's input a tile's partials take about 1,024 cycles. The
       shadows are not free in time, and the operand ports stall. It is worst at 12 rows.
     - serious
     - Outlier beat i serves token i/64 and channel (i/8) mod 8 of slice i mod 8, so each slice
       receives one partial every eight beats. The credit is taken where the partial leaves the
       outlier path, so four credits cover any loop shorter than 32 cycles.
     - Bench run ``test=workload``, with the outlier port always valid, which checks that the
       outlier port never causes an operand-port stall.
   * - D4
     - A drain that shifts one row per cycle offers eight sums a cycle to a lane that takes one,
       so seven of every eight sums are lost.
     - minor
     - The column shift and the drain row's shift into the lane both advance only when the lane
       accepts a sum.
     - Bench runs ``test=stalls`` with seeds 1 and 2 (random stalls on the outlier and result
       ports during the drain, every output compared with the model).
   * - D5
     - With only the PE rows, shadows, drain and lane gated, about 11,500 to 15,000 of about
       42,000 flops stay clocked at idle, which gives 15 to 18% of full load before the clock
       tree's balancing buffers, against a limit of 15%.
     - serious
     - Every register group is gated by its own valid or load, the top gates each slice's whole
       clock while it is idle, and the top keeps one row register per slice. Idle power is planned
       at 8% of full load or less.
     - Bench run ``test=idle`` for the activity, and the idle-power estimate from the first
       placement against the workload's power (``runs/05_idle_power.rst``): 2.54% of full load at
       TT with the clock tree estimated; again with the slice's built tree and the top's tree
       estimated (``tests/power``, commit ac88132): 1.60%. In the signing run, with both levels'
       trees built, on the final databases (``make idle-power``): 2.02% of full load at TT.
   * - D6
     - A PE row gated by its entering valid stops while the row's later PEs still hold the tile's
       last beats, so channels 1 to 7 lose their last beat in every tile. If the skew registers
       stop too, the last tile of a layer never drains and a sleep request is never acknowledged.
     - serious
     - A row's gate is enabled while any beat is inside the row (the OR of its entering valid and
       its delayed copies), and each beat's own valid qualifies accumulate, first and last.
     - Bench runs ``test=stalls`` with seeds 1 and 2 (bubbles on either operand port at random
       points), ``test=depth`` (tiles at K = 1, 2 and 7) and ``test=sleep`` (a sleep request in
       mid-tile, after which that tile completes as the last one before the acknowledge).
   * - D7
     - With the lane's gate closed during a gap in the outlier beats, ``rst_n`` leaves a half-built
       result row in the lane, so every later row of that slice is shifted by four channels. A
       slice powered up from random state has the same fault.
     - serious
     - Every gate enable is ORed with the local reset, and each reset is held for its re-timing
       depth plus two cycles.
     - Bench run ``test=core_reset`` (``rst_n`` with a row half built, then a tile checked against
       the model), and the sign-off gate-level runs from random starts and all ones on the final
       netlists of both levels in the signing run (``gatesim``, 24 of 24 items at each level), and the project's
       four-state run, in which no control output is unknown after reset (``make gate-sim``,
       pass).
   * - D8
     - A sleep request while ``result_ready`` is held low never turns isolation on. If the rail
       then drops, the fall of ``pwr_rail_ok`` is ignored and unpowered slice outputs reach the
       scoreboard unclamped. At a cold start the isolation flop holds a random value until the
       first clock edge.
     - serious
     - The clamp enable is the isolation flop ORed with the inverse of the synchronized
       ``pwr_rail_ok``. The isolation, clock stop and slice reset flops are non-scan flops with an
       asynchronous set from ``rst_n``. A rail fall in any powered state isolates, stops and resets
       the slices, flushes the top's data paths and sets an error flag. Power-up waits for
       ``pwr_rail_ok`` to stay high for 16 cycles. Every slice output, the scan outputs included,
       has a clamp.
     - Bench run ``test=rail_drop`` (rail drop in mid-tile with the result port stalled, cold start
       with the rail down), and the four-state isolation simulation (``make gate-sim``) on the
       final netlists of both levels in the signing run: pass, with 48 of 48 rows matching the model after the cold start and after the wake.
   * - D9
     - ``cfg_req`` is high when ``rst_n`` alone is asserted. If the ``clk`` side ignores the
       still-high request after its reset, ``cfg_ack`` never rises, ``cfg_req`` never falls, and the
       register port hangs until ``reg_rst_n``.
     - serious
     - An access open across a ``clk``-side reset is served after the reset and acknowledged. On
       ``reg_rst_n`` alone the ``clk`` side completes its half as the registered request falls and
       does not repeat the access. A new request rises only after ``cfg_ack`` has fallen. The
       request and its fields are registered in ``reg_clk`` before they cross, and an arming flop
       keeps a flag left high by a repeated access from acknowledging the next request. The
       interface specification tabulates the outcome at each handshake phase (section 5.6).
     - Bench run ``test=reg_reset`` (each reset alone at each handshake phase, and an access in
       the first cycle after each reset ends).
   * - D10
     - Ten ``VDD_SW`` bumps for eight slices of 9 to 10 mW give 7 to 8 mW per bump. With one
       source point per bump the switched rail drops about 5% at the workload's power, against the
       top's share, and the end slices read 1.3 to 1.9 times the middle ones.
     - serious
     - 20 um bump pads with sources on every M9 strap under each pad. Over the slices M8 and M9
       carry only ``VDD_SW`` and ``VSS``, and M7 lands on every slice M6 power pin. The straps are
       sized by a per-rail calculation (specification, section 10.6). The drop limit is split as
       0.3% for the slice grid and 2.1% for the top grid.
     - Sign-off ``ir`` at both levels in the signing run: the slice reads 0.254% on VSS and 0.236% on VDD_SW against its 0.3%
       share, the top 0.950% on VDD, 1.158% on VSS and 0.508% on VDD_SW against 2.1%. The top's grid is one piece per supply and feeds
       sign-off at every M9 strap under each bump (``signoff/padang_mme.power.toml``). Run 11's
       top had read 3.99% on VDD and 2.26% on VSS, which the channel rows within 20 um of the
       spine and the VSS crossings of the spine on M9 cured (``runs/12_top_routed_again.rst``).
   * - D11
     - A central 8:1 row multiplexer draws 512 to 768 row wires through one cut of the spine, which
       with the weight, activation, partial and control nets fills 70 to 95% of M4 and M6 in a
       36 um spine.
     - minor
     - The row multiplexer is a distributed AND-OR chain, so every cut carries 128 result wires,
       and at 6 rows the worst cut carries 495 nets against 1,319 tracks of a 36.18 um spine. The
       spine height is derived again from the first placement's congestion map and, since run 12,
       from the top's cell area (39.96 um).
     - The top's global route at the first placement (``runs/03_both_levels_placed.rst``): no
       overflow on M2 to M7, 26.8% of the tracks used, so the 36.18 um spine stood. The signing
       run's global route with the 39.96 um spine: no overflow, 22.2% of the resources used, and sign-off's ``routing`` and
       ``drc`` find no open, short or violation.
   * - D12
     - The result path, distribution, port registers, clamps, register file and port buffers come
       to about 10,900 cells before the outlier units, so the top's own logic would reach 17,000
       to 20,000 instances against its estimate of 15,500.
     - minor
     - One row register per slice in the top. The top's count is derived again from the first
       synthesis, without padding or cutting function.
     - The first synthesis's cell count by unit, recorded in ``runs/01_first_synthesis.rst``, and
       the placed count in ``runs/03_both_levels_placed.rst``. After the outlier and lane units
       were pipelined for the clock, the top synthesizes to 37,450 cells in the signing run, mostly the two exact
       dot-product units. That is above the plan's 15,500 and the specification's ceiling of
       31,000 cells, within the 1.5 times that the synthesized netlist may hold (sign-off's
       ``size`` in the signing run: 35,673 cells without buffers and ties, against at most 46,500), and is listed as open.


3 Second review
===============

The cases of the second review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The rail is lost in mid-tile. The top is flushed in part, but the operand, outlier and result
       ports each stop at a different beat of the tile, so after power-up they resume out of step
       with each other and every later tile is misframed.
     - serious
     - The rail loss flushes every port's state. The data ports stay closed until software clears
       ``ERROR[0]``, and every port then restarts at a tile boundary.
     - Bench run ``test=rail_drop``.
   * - S2
     - A row credit is returned to a slice whose gated clock has just stopped because the slice
       looked idle. The slice never captures the credit, cannot send its next row, and the next
       tile hangs.
     - serious
     - A slice's clock runs while a credit is owed to it and until the slice has captured it, and
       through the release of its re-timed reset.
     - Bench run ``test=credit``.
   * - S3
     - After a normal sleep is acknowledged the board drops the switched rail, and the fall of
       ``pwr_rail_ok`` sets the rail-loss flag. Every normal sleep then reports a power error and
       keeps the data ports closed until software clears it.
     - serious
     - A fall of ``pwr_rail_ok`` after the sleep acknowledge (in SLEEP, or in OFF) is expected and
       sets no flag.
     - Bench run ``test=sleep``.


4 Architecture changes
======================

The change of the architecture made after the first synthesis is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - id
     - change and failing case
     - severity
     - consequence
     - covered by
   * - A1
     - ``PE_ROWS`` from 8 to 6. The first synthesis (``runs/01_first_synthesis.rst``) gave 356
       cells a PE, so a placed slice would reach about 37,000 instances at 8 rows and about 30,000
       at 6, against the plan's 22,000. Six rows is the lowest count the requirements accept. No
       failing case was found.
     - none
     - ``act_data`` is 24 bits, a tile is 6 tokens by 64 channels with 384 outlier beats and 48
       result rows, and the array performs 384 MACs in every data cycle, which bounds the rate at
       382.5 MACs per cycle at K = 1,024. The requirements scale the throughput with the rows, and
       the specification's goal is 382.5 at R = 6. The four activation
       scale beats hold the token scales concatenated, so a scale can straddle two beats. The top
       instantiates the slice without a parameter override.
     - Bench run ``test=workload`` in the signing run's top sign-off, which prints
       ``FIGURE macs_per_cycle`` 382.51 against the goal of 382.5.


5 Release 1.1
=============

The plan for release 1.1 (Padang-MME Specification, section 13), its RTL patch and its ECO
scripts were reviewed in the same way, with cases worked through them and a simulation of the
patched register port alone. The findings are listed below. Runs 22 and 23 are named in
``runs/``: run 22 rebuilt release 1.0 from a clean clone, and run 23 is ``make signoff-1.1``
from a clean clone, whose third sign-off run of the ECO (commit 4167633) ended SIGNOFF PASS
with every project check passed and the integration check passed on its views.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - The plan had no bench patch. Case ``mixed`` has 30 of 192 result rows with a non-finite
       lane, so the two ``test=stalls`` runs would read ``ERROR`` = 0x2 where 1.0's bench expects
       0, and three runs would read ``ID`` = 0x504D0602 against 0x504D0601. The gate-level bench
       also expects 0x504D0601.
     - serious
     - The bench patch expects the new ``ID`` and, after each case, ``ERROR[1]`` from the case's
       expected rows, and models the flag cycle by cycle where a run reads ``ERROR`` mid-case.
       The run ``test=nonfinite`` checks every outcome of the interface's section 5.9. The gate
       bench takes the ``ID`` value as an argument.
     - Bench, coverage and mutants of the 1.1 configuration (``signoff --only``, see
       ``runs/23_release_1_1.rst``); ``make bench-extra`` in CI.
       Run 23's four-state reset and isolation runs on the ECO's netlist with ``ID`` 0x504D0602:
       passed.
   * - E2
     - Detailed routing is not incremental. A trial that kept the other wires re-routed the whole
       top (174,296 vertical and 127,690 horizontal wires in track assignment) and stopped after
       15 minutes with DRT-1231 on the scan enable pin of an untouched flop at the west edge.
       The removed gates' input nets were not in the list of nets to route again.
     - serious
     - The detailed router of this OpenROAD finds every pin's access points again on a routed
       database, so the ECO clears every signal wire and routes the top again from its guides,
       which the incremental global route keeps for the untouched nets. Every cell stays where it
       is, and the goal on nets routed again allows the whole top.
     - Run 23's ECO stage routed clean in ten passes (15,485 violations after the first), and
       its sign-off passed ``routing``, ``drc``, ``lvs`` and ``frozen``, with
       ``nets_rerouted`` 24,507.
   * - E3
     - No make target signed off 1.1, and the project's scripts read 1.0's netlists by default,
       so the shift, four-state and flat timing runs would never see the new flop.
     - medium
     - ``make signoff-1.1`` runs the ECO's sign-off and ``make eco-checks``, which gives each
       script the ECO's netlist, database and extraction in folders of their own.
     - Run 23: ``make signoff-1.1`` ran the sign-off and every check on the ECO; all passed.
   * - E4
     - The frozen table kept only pins and outline, and the configuration had no goals, while the
       plan says that every existing cell stays and that goals bound the ECO.
     - medium
     - ``keep`` holds ports, pins, pin order, outline and placement, with the fifteen removed
       gates listed, and three goals bound cells added (80), cells moved (0) and nets routed
       again (45,400, the whole top's signal nets as two machines built 1.0's final top).
       A trial on an edited copy of 1.0's database showed that fill is not counted and that an
       unused entry fails the check.
     - Run 23's ``frozen`` (0 changes to ports, pins, pin order, outline and placement) and
       ``goals`` (71 cells added, 0 moved, 24,507 nets routed again): passed.
   * - E5
     - The new flop joins a core chain, which then holds one more flop and shifts out the
       complement of what it shifted out in 1.0. The chain table in the integration notes gives
       1.0's lengths and polarities.
     - medium
     - The integration notes give release 1.1's chain from the ECO's netlist.
     - Run 23's scan shift on the ECO's netlist: 17 chains passed; core 13 holds 2,686 flops
       with even parity. The integration notes' section 7 gives it.
   * - E6
     - The copy rebuilds every net between the changed register inputs and the registers and
       ports behind them, even where the layout holds the same logic: the decode of address
       0x0018, the write access term and a buffer of ``rst`` among the 70 gates, each adding a
       load to a net of 1.0.
     - low
     - None. A copy that stops at the wires whose names both netlists share is not sound (E8),
       and 1.0's synthesis named none of these. The duplicates are recorded.
     - Run 23's ECO log: 70 gates copied, as in the unrouted trial; sign-off's ``cells_added``
       is 71 with the flop.
   * - E7
     - A change that only rewires an input of an instance whose module is unchanged would be
       missed, since the top's proof keeps register pins alone and that module is not compared.
     - low
     - None for this release, which does not rewire so. Sign-off's equivalence check compares the
       whole ECO netlist with the patched synthesis and would fail on it.
     - Run 23's ``equiv`` check against the patched synthesis: passed. No test rewires an
       unchanged module's input, so the miss itself was not shown.
   * - E8
     - A first version of the copy reused any layout net that carried the name of a patched
       synthesis net. ``read_value[0]`` names the read multiplexer's bit 0 in both netlists, with
       1.0's logic in the layout, so ``read_hold[0]`` stayed on 1.0's cone and the ECO's netlist
       was not the patched RTL's; a trial's sign-off failed ``equiv`` on that register.
     - serious
     - The copy stops only at ports and register outputs. The comparison gives no verdict on a
       wire whose name a register pin absorbs, so a shared name proves nothing.
     - Run 23's ``equiv`` check against the patched synthesis: passed, with the same fifteen
       gates removed as in the unrouted trial.

   * - E9
     - The ECO's rounds (release 1.0's ``eco.tcl`` and ``eco_hold.tcl``) time the flow's session,
       which reads the SDC before the parasitics and holds two corners, so the port budgets'
       reference register is chosen on clock arrivals without wires. Run 23's first sign-off of
       the ECO failed ``slack`` on the output ``weight_ready``: -0.46 ps at SS in func and
       -0.08 ps in slices_off, against the clock pin of
       ``u_outlier_dot/u_input_buffer/spare_entry[109]``, where the rounds had read +12.0 ps
       against another register's. Flat timing on that netlist read -6.0 ps.
     - serious
     - A closure step ends the rounds (``flow/scripts/eco_closure.tcl``, Padang-MME
       Specification, section 13.2): sign-off's own extraction, one corner and mode a session,
       the parasitics read before the SDC, flavour swaps of the same size on the worst path's
       combinational cells below 3 ps of setup, and a hold floor of 0 ps at FF in every mode.
       It reproduced sign-off's -0.46 ps before its one swap. ``make eco-closure-bad`` sets
       the floor to 10 ps and fails.
     - Run 23's second sign-off of the ECO and its flat timing (``runs/23_release_1_1.rst``).
   * - E10
     - Sign-off counts an output budget from the late clock arrival of the register nearest the
       mean arrival, the hand-off's chip shell from the mean arrival itself, 28.3 ps earlier at SS
       on the ECO. Run 23's second sign-off passed with ``act_ready`` at +7.5 ps, and
       ``make integration-check-1.1`` on its views read ``act_ready`` at -27.4 ps and
       ``weight_ready`` at -20.1 ps. Release 1.0's outputs had the margin (+11.7 ps in the shell
       on run 23's build).
     - serious
     - The closure step also holds the ``clk`` outputs 10 ps over the shell's reference: their
       slack less the reference register's late arrival over the mean. A trial on the second
       database made five cells faster and the shell passed at +7.0 ps.
     - Run 23's third sign-off (``act_ready`` +42.0 ps) and ``make integration-check-1.1`` on
       its views: passed, +7.0 ps at SS on ``act_ready`` (``runs/23_release_1_1.rst``).

The review found no fault in the patched register port against the interface's section 5.9 (a
simulation of the module alone: a set, a held beat, a clear with the beat on offer, each reset
alone), in the flag's four-state behaviour with ``result_valid`` low, or in the new scan link,
which stays on one leaf of the ungated ``clk`` tree. The specification's statement that the output
register loads only from the row registers was corrected: it also loads from the skid buffer. The
review did not check setup, slew and capacitance on the new wires, hold after the new route, or
drop; run 23's sign-off covered them, and its first run found E9.

6 Release 1.2
=============

Release 1.2 mends six defects of the always-on top, found by simulating release 1.1's RTL with the
two clocks' edges never on the same picosecond. Each is listed below with the test that fails on
release 1.1's top and passes on the mend. ``make bench-extra-bad`` runs the extra bench runs on the
top with the defects planted again (``tests/cases/premend_top.patch``) and must fail. The mend
itself was reviewed by a simulation of the register port alone over rst_n's offset and length,
the requester's hold and the ``reg_clk`` phase, which found G7.

.. list-table::
   :header-rows: 1
   :widths: 5 33 10 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - G1
     - ``rst_n`` falls mid-cycle with a beat and a row on offer: ``outlier_ready``,
       ``result_valid`` and ``pwr_sleep_ack`` keep their values until the next edge, and a beat
       and a row are transferred in reset.
     - serious
     - Both flags are gated by the reset and the flush, and so are the accept and consume terms
       behind them; ``pwr_sleep_ack`` is its flop ORed with the reset.
     - Extra bench run ``reset_ports``, and port checks from the fall of ``rst_n`` in every run.
   * - G2
     - In the flush cycle of a rail loss, ``outlier_ready`` and ``result_valid`` stay high and a
       beat or a row is transferred after the loss.
     - serious
     - As G1.
     - Extra bench run ``flush_ports``, and port checks through the flush cycle in every run.
   * - G3
     - A rail loss seen in the cycle of a write that clears ``ERROR[0]`` is lost, since the clear
       is registered and acts one cycle later.
     - serious
     - The clear acts in the write's own cycle, and the loss wins over it there.
     - Extra bench run ``error_clear``, which sweeps the loss over the cycles around the write.
   * - G4
     - The settle count counts ``pwr_rail_ok`` alone, so a short low pulse of ``pwr_sleep_req``
       in SLEEP powers the slices up and down.
     - moderate
     - The count needs both synchronized inputs at their power-up levels.
     - Extra bench run ``settle``.
   * - G5
     - After ``rst_n`` meets an open handshake, ``cfg_ack`` rises at an edge that samples
       ``cfg_req`` low, and ``read_hold`` is reloaded within 1 ns of the ``reg_clk`` edge that
       loads ``cfg_rdata`` from it.
     - serious
     - ``cfg_ack`` rises only at an edge that samples ``cfg_req`` high, and the ``reg_clk``
       side's flag returns into ``clk`` through a third synchronizer that each access waits on.
     - Extra bench runs ``stale_ack`` and ``read_hold``; the register port's reset sweep.
   * - G6
     - The top's ``PE_ROWS`` does not reach the slices, which keep 6 rows at any other value.
     - moderate
     - Both levels take ``PE_ROWS`` from the package ``padang_pkg``. An override on the slice
       instances, the first mend, broke every run with the slice's netlist in the top's bench
       and sign-off's rule that a hardened block has no override (run 25).
     - ``make bench-rows12`` in CI: 96 rows at 12 PE rows.
   * - G7
     - With the first mend of G5, an access repeated after ``rst_n`` in the last ``reg_clk``
       cycle of a request still acknowledged the next request, which armed on a low flag in its
       first cycle while the repeated flag was in the synchronizer: 956 wrong ``ID`` reads in
       27,375 cases of the register port's reset sweep.
     - serious
     - A request arms on a low flag from its second ``reg_clk`` cycle on. The sweep then gave none.
     - The register port's reset sweep (commit 3c35a57's message); extra bench run ``stale_ack``.
   * - G8
     - The lockup latches far from every leaf hang behind a buffer of their own on the nearest
       leaf net, about 150 um away, and arrive 40 ps after every register, so flat timing reads
       a clock spread of 118.8 ps at SS against 100 ps.
     - serious
     - Closed. Each latch group's buffer now takes the ungated net whose timed arrival puts its
       latches nearest the top registers' mean at SS, before and after the clock gates move
       (``flow/scripts/top_slice_clocks.tcl``, commits 0a214ac and 5eaaf42). Flat timing reads
       79.9 ps at SS and 65.6 ps at FF, with no lockup latch among the twenty earliest or latest
       pins. Hanging the buffer one level above the leaf (99abed8) had read 100.2 ps.
     - Flat timing of runs 25 and 26.
   * - G9
     - The four data-port flags, each a flop ANDed with the negated clear, reach the outputs
       early at 0.7864 (SS) and 0.7660 (FF) of their late arrival, the other outputs at about
       0.96. The views carry the late arrival alone, and a chip derates it early by one factor:
       0.745 and 0.725 cover the flags, and the chip shell's hold at FF is then -9.3 ps at
       ``result_data[82]``; release 1.0's 0.840 and 0.845 pass the shell (+30.3 ps) and put the
       flags' early arrival up to 47 ps late.
     - serious
     - Closed. The hand-off has an early view for each corner beside the late one, with each
       output's clock-to-output tables moved by its early minus late arrival
       (``flow/scripts/handoff_model.tcl``), and the chip shell reads it with
       ``read_liberty -min`` under its 5% OCV, with no derate of its own on the block.
       ``make integration-check`` also fails where the shell sees an output later than the
       block's early arrival or earlier than its late one on the final database: on run 26's
       layout it passes (hold +54.8 ps at FF on ``result_data[82]``, setup +18.8 ps at SS), and
       ``make integration-check-early-bad``, whose early views are the late ones, fails. The
       clear path of the four flags is unchanged.
     - ``make view-arcs-top``, ``make handoff``, ``make integration-check`` and
       ``make integration-check-early-bad`` of run 27; run 26 for the figures that opened it.

