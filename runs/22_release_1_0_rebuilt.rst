=============================================
Run 22: release 1.0 rebuilt from a clean clone
=============================================

Purpose
=======

Release 1.0 must still rebuild once release 1.1's files are in the
repository, and a rebuild of commit fcae887 on another machine gave stage
outputs whose SHA-256 sums differ from run 20's. This run rebuilt 1.0 once
more on this machine, from a clean clone in a folder whose path differs in
length from run 20's, and compared the stage outputs.

Run
===

``make -j3 signoff THREADS=6`` ran on a clean clone of fcae887 with an empty
``build/``, beside the locked limits, from 20:03 to 23:27 UTC (3 h 24 min 40 s)
and exited 0. Both levels end SIGNOFF PASS, and every project check passed::

   SIGNOFF PASS mme_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS padang_mme: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS: 19 passed, 0 failed        (scan shift, 17 top chains and 2 slice chains)
   PASS flat_timing
   PASS idle_power: 2.02% of full load, limit 15%, clock tree: slice tree, top tree

Every figure equals run 20's: slice setup +39.4 ps and hold +2.2 ps,
4,488.2 um2; top setup +21.6 ps and hold +3.0 ps, 6,173.1 um2, 382.51 MACs
per cycle; flat timing +26.9 ps setup at SS, +3.0 ps hold at FF, skew 93.3 and
67.1 ps; SLVT shares 26.10%, 2.53% and 22.62%. The summaries of the top's
placement, tree, global route and route stages and of the slice's ECO stage
are the same line for line.

Stage outputs
=============

The first 16 hex digits of each output's SHA-256 are listed below for run 20,
this run and the rebuild on the other machine.

===========================  ================  ================  ================
output                       run 20            run 22            other machine
===========================  ================  ================  ================
slice ``1_synth.v``          e7a532b46d44ee93  6b1678b6277fd2bb  e5f63a3b97c30d34
slice ``2_floorplan.odb``    dcda07ebe7a2f181  000d6cd71c6b9ac5  4f15756e219bbf05
slice ``5_place.odb``        e1e4691c7c0409db  9acc388aacc8c738  76a964d7bc1d0a57
slice ``8_eco.odb``          2bf7cc9209760d2b  c8c1540f69e03f39  d779557f8cdeec62
top ``1_synth.v``            c737061605d11fb7  0eb8f176df33e3f0  3c6a3911962e15eb
top ``2_floorplan.odb``      fb12d9cc7f786305  c6c74444c2f0ab18  9075a7b8371d0102
top ``5_place.odb``          89679f0f4b02b090  4006192f0abf2a46  6caafd5ed7297dda
top ``6_cts.odb``            283f2ac5ee24d851  81c7ab53c2dba613  c2002505d962ccbe
top ``8_eco.odb``            7aa2f4b6f4c92667  e9356f087be686ad  82152835d8af7727
===========================  ================  ================  ================

The first output that differs is ``1_synth.v`` at both levels, in all three
builds. Yosys writes the absolute path of each source file into the ``src``
attribute of every cell and wire, and the databases keep the module paths, so
every stage output carries the folder of the clone. With the folder's name
replaced, this run's ``1_synth.v`` equals run 20's at both levels. Runs 19 and
20 used folders of the same length, so their databases can be compared byte for
byte after the same replacement: they are equal at every stage but the slice's
placement and tree stages (236 bytes differ in ``5_place.odb``), and equal
again from the slice's route stage on. On this machine the clone's folder
changes the bytes of every output and none of the results.

The other machine's folder is not known, so its sums cannot be compared in
the same way, and no other output of that build is at hand. Its table gives
figures from the top's tree stage on (1,975 hold cells against 1,703), and
those differ. Whether its netlists differ beyond the source paths was not
found. Runs 18 and 19 saw the same kind of difference after a machine was
replaced, with the same stage inputs; the cause has not been traced. No 1.0
setting was changed for it.
