=====================================================
Run 13: hold buffers of both routed levels by cause
=====================================================

Run
===

The routed databases of run 12 (``build/mme_slice/8_eco.odb`` and
``build/padang_mme/8_eco.odb``, each with its ``8_eco.spef``) were read by
``flow/scripts/report_hold_buffers.tcl`` at the fast corner alone (FF, the
SPEF read into that corner only, SDC in its flow mode), with 4 threads.
The top reads the slice views of run 12. Commands::

   PROJECT_ROOT=$PWD STAGE_DESIGN=mme_slice STAGE_CORNERS=fast \
     REPORT_DB=build/mme_slice/8_eco.odb REPORT_SPEF=build/mme_slice/8_eco.spef \
     openroad -no_init -no_splash -exit -threads 4 flow/scripts/report_hold_buffers.tcl
   PROJECT_ROOT=$PWD STAGE_DESIGN=padang_mme STAGE_CORNERS=fast \
     SLICE_VIEWS=$PWD/build/mme_slice/views \
     REPORT_DB=build/padang_mme/8_eco.odb REPORT_SPEF=build/padang_mme/8_eco.spef \
     openroad -no_init -no_splash -exit -threads 4 flow/scripts/report_hold_buffers.tcl

The slice took 46 s and the top 2 min 46 s.

Method
======

``repair_timing`` names every hold buffer ``holdN``, also inside the
hierarchy (``u_dequant_lane/hold1767``). Every buffer-like cell was listed
by name prefix and master, and no other prefix holds hold buffers. Every
hold buffer is a BUFx2 in RVT. The counts agree with the stage logs.

.. table::

   ==========  ==============  ============  ===========  ===============
   level       hold buffers    CTS + route   area um2     share of core
   ==========  ==============  ============  ===========  ===============
   mme_slice   897             875 + 22      65.4         0.90%
   padang_mme  3,554           3,195 + 359   259.1        0.34%
   ==========  ==============  ============  ===========  ===============

On the slice the hold buffers take 0.90 of the 3.8 points by which
utilization rises from placement (58.1%) to the routed database (61.9%).

For each hold buffer the script takes the timer's worst min path through
its output. The class follows the path's ends: port (an input or output
port at either end), macro (a slice pin at the top), scan (a flop's SI pin
or a lockup latch) and functional (a D pin). The unit is the first level of
the endpoint's instance name. Skew is the capture register's late clock
latency less the launch register's early one, before CRPR, so it holds the
5% derates. The data path runs from the launch clock pin, so it holds the
clock-to-output delay. The bare path is the data path less the delays of
the hold cells on it. A forward walk from each hold buffer through buffers
lists the pins it reaches.

Slice
=====

The slice's hold buffers are given by class and unit in the table below,
with medians in ps at FF.

.. table::

   ================  ========  ====  =====  =====  =====  =====  ========
   class, unit       buffers   ends  skew   data   bare   slack  link um
   ================  ========  ====  =====  =====  =====  =====  ========
   scan, all         607       494   29.6   58.2   36.4   18.5   2.8
   ..u_dequant_lane  237       206   29.5   54.7   36.1   16.4   1.9
   ..u_pe_array      215       176   29.5   59.9   37.9   20.6   3.6
   ..u_partial_buf.  68        45    34.1   62.1   35.4   19.3   2.5
   ..u_operand_skew  45        34    29.3   61.4   36.5   17.0   2.6
   ..u_slice_output  22        19    24.6   52.0   34.2   16.6   2.2
   port              206       100   14.2   38.5   13.3   15.4   n/a
   functional        84        54    35.9   63.3   40.0   19.8   2.2
   ================  ========  ====  =====  =====  =====  =====  ========

Scan links take 68% of the slice's hold buffers. A buffered link is short
(2.8 um) and its bare path is a flop's clock-to-output and a short wire
(36.4 ps), while its capture flop is clocked 29.6 ps after its launch flop
(20.8 ps at the 10th percentile, 38.3 ps at the 90th). Of the 607 scan
buffers, 244 lie on links between units. Port paths are the slice's
inputs, with a min input delay of 0 ps from the mean clock arrival, and
take 206 buffers on 100 ends (``slice_reset`` alone has four).

Top
===

The top's hold buffers are given in the same form.

.. table::

   =========================  ========  ====  =====  =====  =====  =====  ========
   class, unit                buffers   ends  skew   data   bare   slack  link um
   =========================  ========  ====  =====  =====  =====  =====  ========
   port, all                  1,907     541   38.6   84.3   24.2   32.7   n/a
   scan, all                  1,426     977   42.7   61.6   36.6   19.0   1.2
   ..u_operand_distribution   606       403   44.6   61.8   36.7   17.3   1.1
   ..u_outlier_dot            348       263   41.3   55.2   35.8   19.5   1.4
   ..u_operand_input          217       181   38.3   52.9   36.9   18.7   1.0
   ..u_result_path            113       71    41.4   62.7   36.0   19.1   1.2
   ..u_scoreboard             57        19    50.8   82.9   38.3   22.8   1.9
   functional, all            179       158   45.3   61.1   45.7   17.8   3.5
   ..u_operand_distribution   171       154   44.9   60.6   45.7   17.8   3.4
   macro (u_result_path)      42        42    -13.6  24.8   13.1   30.7   66.0
   =========================  ========  ====  =====  =====  =====  =====  ========

Port paths take 54% of the top's hold buffers, all from input ports with a
min input delay of 0 ps: ``outlier_data`` into ``u_outlier_dot`` (960),
``weight_data`` (830) and ``act_data`` (114) into ``u_operand_input``, and
``result_ready`` (3). Most carry four hold buffers (1,324 buffers on
four-buffer paths), and the forward walk from them meets a gate's A2 pin
955 times before an entry register. Their median slack of 32.7 ps is well above the 10 ps margin.
Scan links take 40%, with the capture flop 42.7 ps after the launch
(32.9 ps at the 10th percentile), and 941 of the 1,426 cross units.

Hold margin
===========

The slack each buffered path would have without its hold cells (its slack
less their delays) shows how many buffers serve only the 10 ps repair
margin above the 8 ps hold uncertainty.

.. table::

   ===================  =========  ==========
   slack without (ps)   mme_slice  padang_mme
   ===================  =========  ==========
   below -30            4          685
   -30 to -10           233        1,607
   -10 to 0             411        517
   0 and above          249        745
   ===================  =========  ==========

On the slice 249 buffers (28%) lie on paths that meet hold at FF without
any hold cell, 230 of them on scan links; 411 more lie on paths short by
less than 10 ps. On the top 745 (21%) meet hold without, 521 of them on
scan links, and 1,751 of the 1,907 port buffers lie on paths short by more
than 10 ps.

Worst hold paths
================

From the same sessions at FF:

- Slice: ``u_dequant_lane/stage_five_partial[8]$_DFF_P_`` to
  ``u_partial_buffer/read_pointer[1]$_SDFFE_PP0P_/SI``, slack +5.2 ps.
  The capture flop's clock passes the eight ``delaybuf`` cells ahead of the
  ungated registers (136.7 ps), the launch flop's the stage gate (109.8 ps).
- Top (clk): ``u_operand_distribution/spine_1_weight[29]$_DFF_P_`` to
  ``u_outlier_dot/u_unit_b/product_shift[4]$_DFF_P_/SI``, slack +3.1 ps.
- Top (reg_clk): ``u_register_port/captured_wdata[7]$_SDFF_PP0_`` to
  ``u_register_port/request_held$_SDFF_PP0_``, slack +15.2 ps.

Causes and what follows
=======================

No single cause that the flow could remove accounts for most of the
buffers, and none was changed for this census.

- The top's port buffers (54%) follow from the specification's port
  budgets, which give every data input a minimum delay of 0 ps from the
  mean clock arrival, while the entry registers are clocked after that
  mean. They are needed. The budgets are locked limits, and clocking the
  entry registers earlier would spend the 53.3 ps port-register window
  that sign-off holds them to.
- The scan links (68% of the slice's buffers, 40% of the top's) are short
  and follow placement order, so the chains are not stitched against the
  placement. Their buffers come from clock skew between neighbouring flops
  (29.6 ps median on the slice, 42.7 ps on the top). On the slice's worst
  hold path a gated branch launches into the ungated one, whose registers
  the tree delays behind eight ``delaybuf`` cells to match the gated
  branches; how many links are of that kind was not counted. A chain order that keeps each gate's
  registers together would remove part of them. It is not done, and it is
  listed in the README as an open improvement.
- The 10 ps repair margin above the 8 ps uncertainty accounts for 249
  slice and 745 top buffers on paths that meet hold without them. The
  margin stays, because the final hold slack is only +2.1 ps on the slice
  and +3.1 ps on the top at FF, and flat timing reads hold inside a slice
  a few picoseconds worse than the slice alone.

On the signing run
==================

The census was run again on the final databases of the signing run
(``runs/14_signing_run.rst``, commit 200f265), whose top has the bounded
leaves of its gated trees. The slice's database is the same as run 12's, and
so are its figures. The top's classes are compared below.

.. table::

   ===========  ======  =======
   class        run 12  run 14
   ===========  ======  =======
   port         1,907   1,733
   scan         1,426   1,469
   functional   179     238
   macro        42      48
   total        3,554   3,488
   ===========  ======  =======

The top's tree stage inserted 3,048 hold buffers (3,195 on run 12) and its
route 440 (359). The worst hold path at FF in the same session runs from
``u_outlier_dot/u_unit_b/fine_negative`` to ``partial_negative``, +1.2 ps,
which is also sign-off's worst.

Not measured
============

- The skew of every scan link and entry register, buffered or not, so the
  tables show only where hold repair acted. Whether the chain order itself
  favours late capture flops was not measured.
- The split of skew between the tree and the 5% derates, since CRPR was
  not taken out per path.
- The bare path is an estimate: it keeps the wire the hold cells added and
  the load they present, and the worst path through a buffer may differ
  from the path the repair saw, which used placement or global-route
  estimates with both corners loaded.
- Slew and setup effects of the hold buffers, and the slow corner.
- The repair was not run again with another margin or budget.
