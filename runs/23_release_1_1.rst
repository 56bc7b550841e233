===========================================================
Run 23: release 1.1 from a clean clone (``make signoff-1.1``)
===========================================================

Purpose
=======

Release 1.1 adds the non-finite result flag ``ERROR[1]`` and the ``ID`` revision 0x02 as an ECO
on release 1.0's routed top (Padang-MME Specification, section 13). This run builds it once from
a clean clone: release 1.0's stages up to the routed top and the slices' sign-off run, then the
ECO, its sign-off and every project check on the ECO's database, netlist and extraction.

How it ran
==========

The clone was made at ``/work/release``, the folder of run 22, with ``build/`` linked to an empty
folder, on a machine other than run 22's (AMD EPYC, 15 cores, AVX2 and no AVX-512). The run
was started in two ``make`` commands in the same clone and build:

1. ``make -j3 THREADS=6 top-eco slice-signoff`` at commit 6fa89d3, from 00:22 UTC: release 1.0's
   stages up to the top's ECO round, and the slices' sign-off run. ``make THREADS=6 eco-synth``
   ran beside it from 02:00, at commit b3b9cee.
2. ``make -j3 signoff-1.1 THREADS=6 ECO_SIGNOFF_ARGS=--record`` after the first ended, at
   05:12 UTC, with the clone pulled to commit 446c9a3. At 05:29 the clone was pulled to commit
   318c249, which changed the goal on nets routed again and documents only, none of them an input
   of a stage that was running or had run. That session's stop ended it in the ECO's route.
3. The same command again at 06:22 UTC in the next session, at commit 805124f (records only),
   which ran the ECO stage from its start and the ECO's first sign-off.
4. ``make eco-gds THREADS=6`` at 08:23 UTC at commit b38b73d, which added the closure step to the
   ECO's rounds, then ``make -j3 signoff-1.1 THREADS=6 ECO_SIGNOFF_ARGS=--record`` at 08:37: the
   second sign-off, which passed, and ended at 09:38 UTC with no error in its log; its views
   then failed the integration check.
5. ``make eco-gds THREADS=6 && make -j3 signoff-1.1 THREADS=6 ECO_SIGNOFF_ARGS=--record`` at
   10:17 UTC at commit 4167633, which gave the closure step its criterion on output ports: the
   third sign-off, which signs release 1.1 off, ended at 11:45 UTC with no error in its log; then
   ``make handoff-1.1`` and ``make integration-check-1.1``. Beside it, ``make handoff`` of both
   releases and release 1.0's checks had run on the same build (below).

No file that a release 1.0 stage reads changed between these commits (``git diff`` of
``rtl/``, ``tb/``, ``model/``, ``constraints/``, ``upf/``, ``flow/`` but the new ECO scripts,
and the sign-off configurations of 1.0), so the second command found release 1.0's stages up to
date by their inputs' content and did not redo them.

Release 1.0's stages on this machine
====================================

The slices' sign-off run ended ``SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults``, with setup +38.8 ps and hold +2.1 ps. Runs 18 to 22
gave +39.4 ps and +2.2 ps, and runs 11 to 16 gave +38.8 ps and +2.1 ps, as did a rebuild of
commit fcae887 on another machine that is not recorded here. The same stage inputs thus give one
of two results, by machine.

The first 16 hex digits of the SHA-256 of each stage output, with run 22's, which used the same
folder:

===========================  ================  ================
output                       run 22            run 23
===========================  ================  ================
slice ``1_synth.v``          6b1678b6277fd2bb  6b1678b6277fd2bb
slice ``2_floorplan.odb``    000d6cd71c6b9ac5  000d6cd71c6b9ac5
slice ``5_place.odb``        9acc388aacc8c738  cd5ff4906f1ae066
slice ``8_eco.odb``          c8c1540f69e03f39  61be8fd1529c7e2a
top ``1_synth.v``            0eb8f176df33e3f0  0eb8f176df33e3f0
top ``2_floorplan.odb``      c6c74444c2f0ab18  c6c74444c2f0ab18
top ``5_place.odb``          4006192f0abf2a46  5c4cc8a07447651d
top ``6_cts.odb``            81c7ab53c2dba613  6f3d52157236bc6d
===========================  ================  ================

The first output that differs is the slice's placement database. Its bytes are not repeatable
even on one machine: the slice's placement command, run again on this machine from this run's
``4_pdn.odb`` in a clone whose folder has a name of the same length, wrote a database that
differs from this run's in 236 bytes once the folder's name is replaced, the same count as
between runs 19 and 20. The two databases were read with OpenROAD and listed: every one of the
60,782 instances has the same name, master, location and orientation, and every net the same
pins. The bytes that differ are object numbers: two port buffers created in the other order,
for example. So the placement's content is equal and the order in which its objects were made is
not. Whether that order, or the machine, gives the two results above was not found; runs 19 and
20, on one machine, had equal databases again from the slice's route stage on.

Release 1.0's top on this machine
=================================

The top's tree stage added 1,975 hold cells, as the rebuild of fcae887 on the other machine
named above did, against run 20's 1,703. The top's stages compare with run 20's as follows:

==========================================  ================  ================
figure                                      run 20            run 23
==========================================  ================  ================
placement, setup at SS; cell area           +64.3 ps          +71.4 ps; 5,714.0 um2
clock tree stage: hold cells                1,703             1,975
clock tree stage: setup at SS, hold at FF   +2.8, +8.0 ps     +2.9, +9.3 ps
global route overflow; route stage hold    0; 258            0; 163
detailed route: passes; violations          11; 0             12; 0
route stage: cell area                      6,173.1 um2       6,210.8 um2
==========================================  ================  ================

The top's route stage took 2 h 42 min, from 02:19 to 05:01 UTC, and its detailed route 2 h 17 min
at six threads, with the first pass alone 37 minutes (15,259 violations after it, then 2,420,
1,939, 111 and 9 on the way to 0).

Release 1.0's top ECO round on this machine ended at setup +4.3 ps at SS and hold +5.0 ps at FF in
the flow's own timing, after 14,000 SLVT cells became LVT, 19 launch clock buffers were slowed for
hold and two cells were swapped for setup (run 20: +18.9 ps, one setup swap), as the other machine's
rebuild did. The slices' and the top's 1.0 sign-off runs were not made in this build: the top's
1.0 sign-off is not a step of ``make signoff-1.1``, and the slices' run above is the one that
release 1.1 uses.

The ECO
=======

``make signoff-1.1`` started at 05:12 UTC at commit 446c9a3. The patched RTL's synthesis (made at
02:00) was up to date. The comparison found three modules whose synthesis differs: the register
port, the top and the FP32 adder, which proves equal. Its report leaves 59 wires unproven. The
ECO stage (``flow/scripts/eco_function.tcl``) then printed::

   eco function: before, setup 6.3 ps, hold 5.0 ps
   eco function: 3 modules compared, 59 wires unproven
   eco function: changed next state: u_register_port/read_hold\[0\]$_DFF_P_/D
   eco function: changed next state: u_register_port/read_hold\[1\]$_DFF_P_/D
   eco function: new register: u_register_port/nonfinite_flag$_SDFF_PP0_ (DFFHQNx1_ASAP7_75t_R)
   eco function: 70 gates copied from the patched synthesis
   eco function: 71 cells placed, farthest 7.14 um from its target
   eco function: u_register_port/nonfinite_flag$_SDFF_PP0_ clocked from clknet_leaf_10_clk_regs, as u_outlier_dot/accepted\[1\]$_SDFF_PP0_
   eco function: u_register_port/nonfinite_flag$_SDFF_PP0_ joins the scan chain ahead of u_outlier_dot/accepted\[1\]$_SDFF_PP0_
   eco function: 171 nets with a new or changed pin
   eco function: 45261 nets cleared for the detailed route

The fifteen gates that it removed are the fifteen that the sign-off configuration lists under
``[frozen]``: ``u_power_sequencer/_102_`` and ``u_register_port/_802_`` to ``_807_`` and
``_868_`` to ``_875_``. The new flop's clock leaf and chain differ from the trial on run 22's
database, where it was clocked from ``clknet_leaf_3_clk_regs`` ahead of
``u_slice_clock_control/g_slice[2].hold[3]``: both are found by query, from the database at hand.

The number of signal nets cleared, 45,261, is above the goal of 45,100 that the configuration
held when the run started, which came from the 44,870 nets of run 22's database. The plan routes
every signal net again, and this machine's release 1.0 top has 391 more, so the goal was set to
45,400 (commit 318c249) before the ECO's sign-off run.

The ECO's route and rounds
==========================

The first session's stop ended the run during the ECO stage's detailed route. The next session
found the clone and its build as they were, pulled the clone to commit 805124f (records only) and
started the same command again at 06:22 UTC: ``make -j3 signoff-1.1 THREADS=6
ECO_SIGNOFF_ARGS=--record``. Every stage before the ECO stage was up to date by its inputs'
content; the ECO stage, which had written no output, ran again from its start and printed the
same lines as above, up to ``45261 nets cleared``.

The whole-top detailed route at 12 threads took ten passes, from 15,485 violations after the
first to 2,509, 1,851, 168, 27, 16, 13, 13, 10 and 0, in about 70 minutes (06:26 to 07:36 UTC).
The stage then printed ``eco function: after, setup 6.7 ps, hold 5.0 ps`` (the flow's timing at SS
and FF, against +6.3 ps and +5.0 ps before the edits). Release 1.0's rounds on it changed nothing:
259 SLVT cells were tried for LVT and the first batch was undone; no pin over its slew limit; no
endpoint under 5 ps of hold or 0 ps of setup in the flow's timing.

The first sign-off of the ECO
=============================

The GDS followed at 07:41 and the ECO's sign-off run at -j 12. It ended ``SIGNOFF FAIL
padang_mme_1_1 (not signed off): 29 passed; failed: slack``::

   fail output_setup/func/SS: -0.000456 ns (at least 0), u_core_reset_sync/u_stage_two/QN to weight_ready; 1 of 167 endpoints miss
   fail output_setup/slices_off/SS: -7.9e-05 ns (at least 0), u_core_reset_sync/u_stage_two/QN to weight_ready; 1 of 167 endpoints miss

Every other group passed, ``frozen``, ``goals``, ``equiv``, ``routing``, ``drc`` and ``lvs``
among them. The project checks that ``make signoff-1.1`` runs after it passed on that netlist
(floorplan, SLVT share, idle power, scan shift, four-state reset and isolation) but flat timing,
which read ``weight_ready`` at -6.0 ps at SS in func and -0.1 ps in slices_off. Its
``--record`` had written the failing run's figures to the clone's ``runs/signoff.csv``; they were
taken out again before the second run.

The cause: the output budget's reference register comes from ``at_mean_arrival`` when the SDC is
read. Sign-off reads the parasitics first and holds one corner, and took the clock pin of
``u_outlier_dot/u_input_buffer/spare_entry[109]``. Release 1.0's rounds read the SDC before the
parasitics in a session of two corners, and took ``u_operand_distribution/g_copy[5].copy_common[14]``,
whose clock arrives 12.5 ps later, so they read the same path at +12.0 ps. The path's arrival,
976.38 ps, is the same in both. In release 1.0's top this output had enough margin for the
difference not to show; the ECO's new route cost it more than that.

The closure step
================

Commit b38b73d added a closure step at the end of the ECO's rounds (``flow/scripts/eco_closure.tcl``,
Padang-MME Specification, section 13.2): sign-off's own extraction of the rounds' database
(``signoff run --only parasitics``, in ``build/eco/padang_mme/extraction``), then one corner and
mode a session with the parasitics read before the SDC. On run 23's database it reproduced
sign-off's -0.4563 ps to the hundredth, and printed::

   eco closure: func at SS, before, setup -0.5 ps
   eco closure: round 1, 1 endpoints under 3.0 ps of setup
   eco closure: wire2574 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L, weight_ready -0.46 to 15.18 ps
   eco closure: func at SS, 1 cells made faster, setup 7.5 ps
   eco closure: slices_off at SS, 0 cells made faster, setup 7.9 ps
   eco closure: shift at SS, 0 cells made faster, setup 732.3 ps
   eco closure: func at FF, hold 5.0 ps
   eco closure: slices_off at FF, hold 5.0 ps
   eco closure: shift at FF, hold 8.7 ps

``make eco-closure-bad``, the hold step with a floor of 10 ps, failed as it must (``eco closure:
FAIL: hold below 10.0 ps in func at FF``). The shift figure of the setup step (+732.3 ps) is not
sign-off's (+336.0 ps), so the step is not a stand-in for sign-off in shift mode; only func and
slices_off bind there.

The clone was pulled to b38b73d and ``make eco-gds THREADS=6`` redid the rounds with the step
(08:23 to 08:36 UTC) and the GDS. Then ``make -j3 signoff-1.1 THREADS=6 ECO_SIGNOFF_ARGS=--record``
ran again at 08:37 and found every stage up to date.

The second sign-off
===================

The ECO's second sign-off run ended at 09:27 UTC with ``SIGNOFF PASS padang_mme_1_1: 30 passed``:
setup +7.5 ps at SS (``u_core_reset_sync/u_stage_two/QN`` to ``act_ready``), hold +5.0 ps at FF,
71 cells added, 15 removed, 1 resized, 0 moved and 24,507 nets routed again. Every project check
that ``make signoff-1.1`` runs passed on it, flat timing with func setup +2.0 ps at SS. Its
``--record`` rows were later taken out again (commit 4167633), since the database changed.

``make handoff`` (both releases, exit 0) then wrote its views, and ``make integration-check-1.1``
failed on them::

   FAIL integration_check: ss: setup slack of act_ready is -27.4 ps
   FAIL integration_check: ss: setup slack of weight_ready is -20.1 ps

The chip shell captures the outputs at the mean clock arrival of the top's registers. Sign-off's
budget counts from the late arrival of the register nearest that mean,
``u_outlier_dot/u_input_buffer/spare_entry[109]``, 28.3 ps later at SS (421.2 against 392.9 ps in
the closure step's session), and the view's arcs read about 7 ps slower than the paths. Release
1.0's outputs had the margin on this build (+11.7 ps in the shell); the ECO's new route took it.

Commit 4167633 gave the closure step a second criterion: the ``clk`` output ports keep 10 ps over
the shell's reference, their slack less that 28.3 ps. A trial on a copy of the second database
made five cells faster, and the shell, fed views written from the copy, passed at +7.0 ps on
``act_ready``, with hold at FF unchanged (+5.0, +5.0 and +8.7 ps in func, slices_off and shift).

The third sign-off: release 1.1
===============================

The clone was pulled to commit 4167633 at 10:17 UTC, and ``make eco-gds THREADS=6 && make -j3
signoff-1.1 THREADS=6 ECO_SIGNOFF_ARGS=--record`` redid the rounds, the GDS and the sign-off. The
closure step printed::

   eco closure: wire2574 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L, weight_ready -0.46 to 15.18 ps
   eco closure: func at SS, budget reference u_outlier_dot/u_input_buffer/spare_entry[109]$_DFF_P_/CLK, late arrival 421.2 ps, mean 392.9 ps, offset 28.3 ps
   eco closure: u_operand_input/_587_ AND2x2_ASAP7_75t_R to AND2x2_ASAP7_75t_L, act_ready 7.55 to 30.16 ps
   eco closure: place4846 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, act_ready 30.16 to 42.12 ps
   eco closure: u_operand_input/place5271 BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, weight_ready 15.02 to 26.68 ps
   eco closure: wire2574 BUFx16f_ASAP7_75t_L to BUFx16f_ASAP7_75t_SL, weight_ready 26.68 to 32.85 ps
   eco closure: place4959 BUFx3_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, weight_ready 32.85 to 42.39 ps
   eco closure: func at SS, 6 cells made faster, setup 14.6 ps
   eco closure: func at FF, hold 5.0 ps
   eco closure: slices_off at FF, hold 5.0 ps
   eco closure: shift at FF, hold 8.7 ps

(six swaps on five cells). The sign-off run, from 10:37 UTC beside a CI run, ended at 11:31::

   SIGNOFF PASS padang_mme_1_1: 30 passed; not applicable: antenna, rebuilt, faults, record

``record`` is not applicable on a configuration's first recorded run: it wrote 17 figures, now in
``runs/signoff.csv``. This is release 1.1's signing run. Its figures and the tool's own lines:

==============================  ==============================================================
figure                          run 23, third sign-off (commit 4167633)
==============================  ==============================================================
``cells_added``                 71 (at most 80): 70 gates and the flag's flop
``cells_removed``               15, the ``[frozen]`` except list
``cells_resized``               5, by the closure step
``cells_moved``                 0 (at most 0); ``frozen`` placement "0 changes"
``nets_rerouted``               24,507 (at most 45,400)
setup, before and after         +6.3 ps before the edits and +6.7 ps after the route in the
                                flow's timing; sign-off +14.2 ps at SS, ``act_data[7]`` to
                                ``u_operand_input/u_act_buffer/entry_1[7]/D`` in slices_off
                                (+14.6 ps in func); outputs +42.0 ps, ``act_ready``
                                (release 1.0 on this build: +14.3 ps)
hold                            +5.0 ps at FF, ``u_outlier_dot/u_unit_b/partial_carry[79]`` to
                                ``partial_save[81]/SI`` (release 1.0 on this build: +4.9 ps)
clock-pin slew at TT            52.8 ps, 0 of 6,044 pins over 60
port registers from the mean    35.8 ps at SS, 27.2 ps at TT, 22.8 ps at FF (limit 53.3)
slew, capacitance               286.7 ps at SS (limit 320); 20.50 fF (limit 23.04)
IR drop                         VDD 0.973%, VSS 1.169%, VDD_SW 0.508% (limit 2.1%)
routing, DRC, LVS               0 markers; 0 of 45,475 signal nets open
power                           88.29 mW on the workload; throughput 382.506 MACs per cycle
synthesized cells               37,413; cell area 6,215.6 um2; wire 359,108 um
bench, coverage, mutants        16 of 16 bench items; lines and branches 100%; mutants 90.0%
                                and 95.0% on control
==============================  ==============================================================

The project's checks on the ECO, in the same command:

===========================  ===================================================================
check                        result
===========================  ===================================================================
floorplan                    PASS: keep-outs, pin sides, slice pins, orientation, channels
                             8.208 um, chains (0 of 6,003 SDFH flops with an undriven SI), layers
SLVT share                   PASS: top 2.57%, engine 22.59%, slice 26.10% (limit 32%)
idle power                   PASS: 2.05% of full load (limit 15%), both trees built
view-arcs                    PASS: smallest early/late 0.9181 SS, 0.9350 TT, 0.9450 FF
scan shift                   PASS: 17 chains; core 13 has 2,686 flops with even parity (1.0:
                             2,685, odd), the others as in release 1.0
four-state reset, isolation  PASS x_reset and isolation, ``ID`` 0x504D0602
flat timing                  PASS: func setup +20.2 ps at SS, hold +4.1 ps at FF; shift +336.0,
                             +4.1 ps; slices_off +14.2, +5.0 ps; skew 80.9 ps at SS, 67.1 ps at FF
===========================  ===================================================================

The command's log has no error line; it ended at 11:45 UTC. ``make handoff-1.1 THREADS=6`` (exit 0)
then wrote release 1.1's views from this run, and ``make integration-check-1.1`` (exit 0) passed on
them: 758 of 797 port bits timed, worst setup +7.0 ps at SS on ``act_ready``, worst hold +39.8 ps at
FF. The ports without a timed path are release 1.0's (``scan_en``, ``scan_out``,
``cfg_wdata[31:12]``).

Release 1.0 on this build
=========================

The top's release 1.0 sign-off run was made in the same build, from 06:26 UTC beside the ECO's
route (``signoff run -j 6 signoff/padang_mme.toml``, at a lower priority): ``SIGNOFF PASS
padang_mme: 30 passed``, the record compared (19 of 19), setup +14.3 ps, hold +4.9 ps, clock-pin
slew 56.6 ps, port registers 36.2 ps from the mean, VSS drop 1.169%. These equal, to the digits
reported, the figures of the rebuild of commit fcae887 on another machine named above, so run 23's
machine gives that rebuild's results, not run 20's.

Release 1.0's project checks then ran in the same build (``make -k -j2 check-floorplan
check-floorplan-top vt-share idle-power scan-shift gate-sim flat-timing THREADS=6``, exit 0):
floorplan at both levels, SLVT share (top 2.51%, engine 22.59%), idle power 2.05%, scan shift of
19 chains, four-state reset and isolation, and flat timing (func setup +21.3 ps at SS, hold
+4.0 ps at FF, skew 80.6 and 67.4 ps), each passed. ``make handoff`` (exit 0) wrote both
releases' views, and ``make integration-check-1.0`` passed on release 1.0's: worst setup +11.7 ps
at SS on ``weight_ready`` (runs/21, on run 20's databases: +63.3 ps) and hold +39.3 ps at FF.
