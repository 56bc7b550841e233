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
   of a stage that was running or had run.

No file that a release 1.0 stage reads changed between the two commits (``git diff`` of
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

Where the run stopped
=====================

The ECO stage cleared the wires and started the whole-top detailed route at 12 threads at about
05:25 UTC. Its first pass ended with 15,485 violations (the route stage's ended with 15,259), and
at 06:05 the second pass was at 70% with 8,422. The run was stopped during that route, so this
record has no figure after the ECO's edits. What was not run:

* the rest of the ECO stage: the detailed route, the fill, the extraction and the stage's slack
  after the edits;
* the ECO rounds of release 1.0 on the ECO's database, its GDS and its sign-off run;
* the project checks on the ECO's database, netlist and extraction: floorplan, SLVT share, idle
  power, scan shift through every chain, the four-state reset and isolation runs, flat timing and
  skew, and ``make view-arcs``;
* ``make handoff-1.1`` and ``make integration-check-1.1``;
* release 1.0's top sign-off run on this build.

What ran on release 1.1's sources outside this build: ``signoff run
signoff/padang_mme_1_1.toml --only lock,design,bench,coverage,mutants`` on commit 7e00bd8, in the
project's working build, passed every group it ran: the lock compared, the twelve bench runs on
the patched RTL (16 items), lines and branches 100%, mutants 90.0% (27 of 30) over all and 95.0%
(19 of 20) on control, with the flag's run as an extra bench in the last two. The survivors are
those of release 1.0 (a slice clock gate's activity term, a PE row gate's enable and one
isolation clamp held at 1, and the ``~credit`` term of a slice's busy flag held at 0). CI on a
clean clone of commit 7e00bd8, with an empty HOME, passed in 19 min 57 s with this run's route
beside it, the flag's run among its tests, and on commit 705b794 in 24 min 35 s with the ECO's
route beside it.
