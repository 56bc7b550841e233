=========================
Padang-MME specification
=========================

1 Function
==========

Padang-MME is a matrix engine that computes GEMM tiles on INT4 activations and INT4 weights, with a
per-token activation scale, a per-channel weight scale and an FP16 side path for up to eight input
channels that carry activation outliers. It is built in ASAP7 for a core clock of 937.5 MHz
(period 1066.7 ps). Every state element is a flip-flop. The only latches are the kit's clock-gate
cells and the scan lockup latches.

The engine has two levels. The top level ``padang_mme`` is always on. It instantiates eight copies of
the hardened partition ``mme_slice``, which all sit on the externally switched rail ``VDD_SW``.
Slice s owns output channels 8s to 8s+7, so one tile covers ``PE_ROWS`` tokens by 64 output channels.

For output (t, ch) of a tile with depth K, the engine computes the integer sum

.. math::

   S = \sum_{k=0}^{K-1} a_{t,k} \, w_{ch,k}

and returns

.. math::

   r = \mathrm{BF16}\big(\mathrm{FP32}(\mathrm{FP32}(S \cdot s_a[t] \cdot s_w[ch]) + p_{t,ch})\big)

where s_a and s_w are the FP16 activation and weight scales and p is the FP32 outlier partial of
the same output. Section 4 gives every rounding step.

``PE_ROWS`` (R below) sets the size. The requirements accept any value from 6 to 12, with the
throughput in proportion to it. It is a parameter of the package ``padang_pkg``, which the top
takes as a local parameter and the slices as their default, since a hardened slice is instantiated
without a parameter override. A top of another size is made by setting the package, and an
override of the top's ``PE_ROWS`` does not elaborate. The activation port is 4R
bits wide, a tile is R tokens by 64 channels, and the peak rate is 64R MACs per cycle. The formulas
in this document are given in R.

R is 6. The first synthesis gave 356 cells a PE and about 6,300 cells for the lane whatever the row
count, so that a placed slice comes to about 37,000 instances at 8 rows and about 30,000 at 6 rows,
with its taps and repair buffers. Six rows, the lowest count accepted, is nearest the plan's 22,000
instances. Every figure in this document is therefore given for R = 6. The activation port is 24
bits wide, a tile is 6 tokens by 64 channels, and the array performs 384 MACs in every data cycle.
The slice is hardened at R = 6 only.

A change to the RTL needs a reason from a report, a review finding or a failing test, named in its
commit message and in the run record that follows it. The releases and their commits are listed in
section 13.

The sizes are listed below. The synthesis ceilings are the locked limits.

=====================  ======  =============  =============================  ======================
level                  copies  plan, placed   first synthesis                synthesis cell ceiling
=====================  ======  =============  =============================  ======================
``mme_slice``          8       22,000         27,993 cells at R = 6          44,000
``padang_mme`` (own)   1       15,500         about 25,400 cells at R = 8    31,000
whole engine                   191,500
=====================  ======  =============  =============================  ======================

The top's own logic is above the plan's estimate mostly because of the two exact dot-product units,
which form each four-term sum exactly in an 83-bit word before one rounding. It stays under the
ceiling, and nothing was padded or cut to reach a size.


2 Units and pipeline
====================

2.1 Slice units
---------------

The slice units are listed from the spine edge inward.

``slice_input``
   Registers every operand, scale and partial input at its pin. It also re-times the synchronous
   slice reset through a pin flop into four local copies.

``operand_skew``
   Delays token r by r cycles and channel c by c cycles. The flags of a beat (valid, first, last and
   the tile bit) travel with the activation of each row.

``pe_array``
   Holds R x 8 ``mme_pe``. Each PE multiplies a signed INT4 activation by a signed INT4 weight and
   adds the product into a 20-bit accumulator in the same cycle. A first-beat flag loads the product
   in place of adding, so a tile needs no clear cycle. On the last beat the next accumulator value
   is copied into a shadow register, and the next tile starts in the following cycle. The beat's own
   valid qualifies accumulate, first and last. Operands move from PE to PE through registers, so no
   array net is longer than one PE pitch.

``drain``
   Moves the shadow sums to the lane (section 2.3).

``dequant_lane``
   Scales each drained sum, adds the outlier partial of the same output and rounds to BF16
   (section 2.4). It is pipelined to about seven stages, the last two of which are the FP32 adder,
   and rounds to BF16 on the write into its single 128-bit row register, which collects the eight
   results of one token (channels 0 to 7). A sum for channel 0 is accepted only once the previous
   row has left, which costs no throughput because a slice receives one partial every eight
   cycles.

``partial_buffer``
   Holds four FP32 partials (section 2.5).

``slice_output``
   Holds one finished row and sends it to the top with the row credit (section 2.6).

2.2 Top units
-------------

The top units are listed along the spine from west to east.

``operand_input``
   Registers the activation and weight ports at the west edge, each behind a two-entry buffer. Each
   ready is a flop gated by the core reset and the rail-loss flush, so no beat is taken at the edge
   at which ``rst_n`` is asserted or in the flush cycle. It joins an activation beat with a weight
   beat and issues the pair only when both are present. Otherwise it issues a bubble, so the array
   has no global stall net. It captures the tile descriptor (section 3.2) and applies the tile rules
   of section 2.7.

``operand_distribution``
   Carries the 256-bit weight bus and the broadcast activations east in one register stage per slice
   column, with balancing stages, so that every slice receives a beat in the same cycle, four cycles
   after ``operand_input`` issues it.

``outlier_dot``
   Holds the outlier port's input buffer, the descriptor queue of outlier counts, the beat counter,
   the two FP16 four-term dot-product units, the final FP32 add, a three-entry partial queue and one
   credit counter per slice. Unit A takes pairs 0 to 3 and unit B pairs 4 to 7. Each unit has about
   seven stages, which stall together, ahead of the two-stage adder for A + B. A partial enters the
   adder only if the queue can take it together with everything already inside the adder, so no
   partial is lost while a slice has no credit. The pipeline produces one partial per cycle and
   sends it on a registered partial bus (one valid per slice and 32 data bits), spending the
   slice's credit as it is loaded. Beats are taken only for the tile at the head of the descriptor
   queue, so the port moves to the next tile's beats only after the last beat of the tile it is
   serving, with one idle cycle at each tile boundary. ``outlier_ready`` and the beat accept are
   gated by the core reset and the rail-loss flush, as in ``operand_input``.

``scoreboard``
   Tracks at most two tiles in flight, counts the rows received from each slice for each tile, and
   holds the head row (t, s). It releases rows in tile order. It keeps one drained flag for each
   tile parity, set once every slice has sent all R rows of that parity's tile to the top's row
   registers. Both flags start set.

``result_path``
   Holds one row register per slice next to that slice's pins, the registered one-hot head select,
   the row multiplexer and the result output register with its skid buffer at the east edge. The
   multiplexer is a distributed AND-OR chain along the spine, so every cut of the spine carries 128
   result wires. ``result_valid`` and the row transfer are gated by the core reset and the rail-loss
   flush, as in ``operand_input``.

``register_port``
   Holds the ``reg_clk`` half of the handshake, the register file in the ``clk`` domain and three
   two-flop synchronizers: the request into ``clk``, the acknowledge flag into ``reg_clk`` and the
   ``reg_clk`` side's synchronized flag back into ``clk``. The request and its write flag, address
   and data are registered in ``reg_clk`` before they cross (section 5).

``power_sequencer`` and ``isolation_clamps``
   Are described in section 8.

2.3 Drain
---------

Each column of the array has a shift chain of shadow registers, row 0 nearest the lane, and the
drain has one row of eight drain registers D[0] to D[7]. The lane takes its sum from D[0]. Each
accepted sum shifts D one place toward channel 0. When an accept empties D, D reloads from the
row 0 shadows and every column shifts one row toward row 0 in the same cycle. Both shifts advance
only when the lane accepts a sum, so no sum is lost when the lane waits. Sums therefore reach the
lane in the order (token 0, channels 0 to 7), (token 1, channels 0 to 7) and so on.

A tile's drain starts only after its last flag has left PE(R-1, 7), so the column shifts always move
complete rows. The tile bit of the drained tile travels with the sums.

2.4 Scale sets
--------------

The lane keeps two scale sets, each with R activation scales and eight weight scales. The scale
beats of successive tiles write the two sets alternately, selected by the tile bit (``op_tile``),
which toggles every tile. The lane reads the set named by the tile bit that travels with each
drained sum. The next tile's scale beats therefore never overwrite the scales of a tile that is
still draining. Tile n+2, which writes tile n's set again, is not accepted before tile n has left
the engine (section 2.7), so its scale beats always find the set free.

2.5 Partial credits
-------------------

Each slice has a four-entry partial buffer. ``outlier_dot`` starts with four credits for each slice,
spends one when a partial for that slice leaves its pipeline, and gets one back for each
``partial_credit`` pulse. The slice sends that pulse when its lane consumes a partial. The outlier
beat order (section 3.3) gives each slice one partial every eight beats, so four credits cover any
credit loop shorter than 32 cycles.

2.6 Row credits
---------------

Each slice starts with one row credit, which stands for the top's single row register for that
slice. The slice sends a finished row (a one-cycle ``row_valid`` pulse with ``row_data``) only while
it holds the credit, and spends the credit with it. The top returns the credit with a one-cycle
``row_credit`` pulse when the row leaves its row register. The head visits each slice once every
eight rows, so one register per slice and a credit loop shorter than eight cycles keep the result
port busy.

2.7 Tile rules
--------------

A tile begins when either operand port takes its first scale beat, and the other port then takes
that tile's beats without a second admission. A tile is in flight from then until its last result
row has been transferred at the result port. Two rules fix the flow of tiles.

1. At most two tiles are in flight. A first scale beat that begins a tile is taken only while the
   sequencer accepts tiles (state ON in the cycle before the beat, no rail-loss error) and fewer
   than two tiles are in flight, counting a tile begun at one port whose joined first beat has not
   yet left the buffers.
2. A tile's last data beat is not issued into the array until every slice has sent its last result
   row of the previous tile to the top. ``operand_input`` holds the last data beat of a tile until
   the scoreboard's drained flag of the other tile parity is set. This frees the shadows and the
   previous tile's scale set in time.

A tile begun before a sleep request therefore always completes, and the two ports can never frame
one tile with different depths. The scoreboard counts a tile as done one cycle after the transfer
of its last row at the result port, not at the grant, and ``TILES`` and ``STATUS[1:0]`` follow
that count.

With K of 1,024 and above, neither rule stalls the operand ports (section 12).

2.8 Slice clock
---------------

The top gates each slice's whole clock. The clock of slice s runs while the slice rail is powered
and any of these holds:

* the slice reset is asserted,
* the slice reports ``busy`` (after its clamp),
* a beat is in any distribution stage,
* a partial for slice s is in flight,
* a row credit for slice s is in flight,
* fewer than four cycles have passed since the last of these.

A slice reports ``busy`` while its re-timed reset is asserted or being released, while any beat,
sum, partial or row is inside it, while its row credit is spent, and while it sends a
``partial_credit`` or ``row_valid`` pulse. The clock therefore runs until the slice has captured a
returned credit, and through the release of its re-timed reset.

2.9 Slice interface
-------------------

Every signal between the top and a slice is registered on both sides of the slice edge. The slice
ports are listed below.

==================  =====  ======  ==========================================================
port                dir    width   meaning
==================  =====  ======  ==========================================================
``clk``             in     1       gated slice clock from the top
``slice_reset``     in     1       synchronous, active high, re-timed in the slice
``scan_en``         in     1       scan enable, also the clock gates' test enable
``scan_in``         in     2       scan chain inputs
``scan_out``        out    2       scan chain outputs
``op_valid``        in     1       a beat in this cycle
``op_scale``        in     1       1 for a scale beat, 0 for a data beat
``op_index``        in     2       scale beat number b
``op_first``        in     1       first data beat of the tile
``op_last``         in     1       last data beat of the tile
``op_tile``         in     1       tile bit, selects the lane's scale set
``op_act``          in     4R      activation beat (scales or activations)
``op_weight``       in     32      this slice's lane of the weight beat
``partial_valid``   in     1       one outlier partial for this slice
``partial_data``    in     32      FP32 partial
``partial_credit``  out    1       pulse, a partial buffer entry was freed
``row_valid``       out    1       pulse, a finished row is on ``row_data``
``row_data``        out    128     BF16 of channel c in bits [16c+15:16c]
``row_credit``      in     1       pulse, the top's row register for this slice was emptied
``busy``            out    1       the slice holds work or owes a credit
==================  =====  ======  ==========================================================


3 Tile framing
==============

3.1 Operand beats
-----------------

A tile occupies both operand ports with four scale beats followed by K data beats, where K is the
programmed depth (1 to 4,096). The activation and weight ports are independent valid/ready ports,
and a beat is joined when both ports have one. The contents of each beat are given below.

==========================  ===============================================================
beat                        contents
==========================  ===============================================================
activation scale beats      the four beats, concatenated as {beat 3, beat 2, beat 1, beat 0}
                            (16R bits), hold the FP16 scale of token t in bits [16t+15:16t]
weight scale beat b         in slice s's lane [32s+31:32s], FP16 scale of channel 8s+2b in the
                            low half and of channel 8s+2b+1 in the high half
activation data beat k      activation k of token r in bits [4r+3:4r]
weight data beat k          weight k of channel 8s+c in bits [32s+4c+3:32s+4c]
==========================  ===============================================================

At R = 8 this places tokens 2b and 2b+1 in beat b. At R = 6 each activation beat has 24 bits, and
a scale can straddle two beats, as listed below.

=======  ===============================================
token    bits of its FP16 scale
=======  ===============================================
0        beat 0 [15:0]
1        beat 0 [23:16] (low byte), beat 1 [7:0] (high byte)
2        beat 1 [23:8]
3        beat 2 [15:0]
4        beat 2 [23:16] (low byte), beat 3 [7:0] (high byte)
5        beat 3 [23:8]
=======  ===============================================

3.2 Descriptor
--------------

The depth and the outlier count are captured into a tile descriptor in the cycle in which either
operand port takes the tile's first scale beat. ``operand_input`` keeps one descriptor for each
tile parity and frames both ports' beats of the tile with its depth. The outlier count travels to
``outlier_dot`` through a two-entry queue when the joined first scale beat leaves the buffers, one
or two cycles later, and the lanes select the tile's scale set by its tile bit. A write to ``DEPTH``
or ``OUTLIERS`` therefore applies to every tile whose first scale beat is taken in a later cycle
than the write, and never to a tile already begun.

3.3 Outlier beats
-----------------

A tile with an outlier count n above 0 takes 64R = 384 beats on the outlier port, one for each
output.
Beat i serves token i/64 and channel (i/8) mod 8 of slice i mod 8, which is output channel
8(i mod 8) + (i/8) mod 8. This order gives each slice one partial every eight beats, in the order in
which its lane consumes them. Pair j occupies bits [32j+31:32j], with the FP16 activation in the low
half and the FP16 weight in the high half. Pairs j at or above n are ignored, whatever their bits.
A tile with n = 0 takes no outlier beat, and each of its partials is +0.

3.4 Result rows
---------------

A tile gives 8R = 48 result rows in token-major order. Row (t, s) holds token t and channels 8s to 8s+7,
with channel 8s+c in bits [16c+15:16c], and rows leave in the order t = 0 to R-1 and, within each
token, s = 0 to 7.


4 Number formats and rounding
=============================

4.1 Formats
-----------

The engine uses the formats below. Every rounding step named in section 4.2 rounds to nearest with
ties to even, and no other step rounds.

=========  ==============================================================
format     definition
=========  ==============================================================
INT4       signed two's complement, -8 to 7
sum        20-bit signed two's complement
FP16       IEEE 754 binary16, 1 sign, 5 exponent and 10 fraction bits
FP32       IEEE 754 binary32
BF16       the upper 16 bits of the binary32 format, 1/8/7
=========  ==============================================================

The magnitude of a sum is at most 4,096 x 64 = 2^18, so 20 bits hold every sum.

4.2 Arithmetic
--------------

The outlier partial of output (t, ch) is formed from the pairs j = 0 to 7 of its beat and the
tile's outlier count n.

1. Each product a_j x w_j of two FP16 values is exact in FP32 (22 significant bits, exponent
   -48 to +32). Pairs at or above n are absent.
2. A is the FP32 rounding of the exact sum of the products of pairs 0 to 3, and B that of pairs
   4 to 7. An empty sum is +0.
3. The partial is the FP32 rounding of A + B.

The lane result for the same output is formed from its sum S and the tile's scales.

1. p = s_a[t] x s_w[ch] is exact in FP32.
2. x is the FP32 rounding of S x p, with S converted exactly.
3. y is the FP32 rounding of x + partial.
4. The result is the BF16 rounding of y, which rounds the 32-bit pattern to its upper 16 bits. A
   carry into the exponent is correct, and infinity stays infinity.

4.3 Special values
------------------

Subnormal FP16 inputs are taken at their exact value. Infinities and NaN in the FP16 inputs that
are used (scales and the pairs below the outlier count) follow these rules, in every unit:

* any NaN operand gives NaN,
* infinity times zero gives NaN,
* (+infinity) + (-infinity) gives NaN,
* infinity times a finite non-zero value gives infinity with the product's sign,
* infinity plus a finite value gives that infinity.

A sum S of 0 therefore gives x = +0 unless p is infinity or NaN, in which case x is NaN. Every NaN
that the engine produces is the canonical quiet NaN, 0x7FC00000 in FP32 and 0x7FC0 in BF16.

Every zero result of a multiply, an add or a rounding is +0 (0x00000000 in FP32, 0x0000 in BF16),
whatever the signs of the operands. This differs from IEEE 754, which gives -0 in some of these
cases, and is intended.

4.4 Range
---------

No FP32 or BF16 result can be subnormal. Every FP16 value is a whole multiple of 2^-24, so every
exact product is a multiple of 2^-48. Sums of such values, and their roundings to FP32, stay
multiples of 2^-48, so the smallest non-zero magnitude of any result is 2^-48, far above the
smallest normal magnitude of 2^-126. No flush rule is needed.

No result can overflow from finite inputs. The largest scaled sum is 2^18 x 65,504^2, about
1.1 x 10^15, and the largest partial is 8 x 65,504^2, about 3.4 x 10^10, both far below the FP32
and BF16 maximum of about 3.4 x 10^38. No overflow rule is needed.


5 Clocks
========

The design has two clocks. Each constraint file names them ``clk`` and ``reg_clk`` in every mode,
with the periods below.

=============  =============  ===================  ==========  ==========================
clock          port           func, slices_off     shift       relation
=============  =============  ===================  ==========  ==========================
``clk``        ``clk``        1066.7 ps            10 ns
``reg_clk``    ``reg_clk``    5 ns                 10 ns       asynchronous to ``clk``
=============  =============  ===================  ==========  ==========================

The uncertainty is 32 ps for setup and 8 ps for hold on both clocks in every mode. Setup is signed
off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF. The core clock equals the
LPDDR5X-7500 CK rate, so the operand buffers hand beats over without a clock crossing.

Clock gating is explicit, through a wrapper around the kit's ICG cell, whose test enable is
``scan_en``. Every register group is gated by its own valid or load. A PE row's gate is enabled
while any beat is inside the row, which is the OR of the row's entering valid and its delayed
copies, so a row never freezes with a beat in it. The shadow and drain registers are gated by drain
activity, and the lane by lane valid. The top gates each slice's whole clock (section 2.8). Every
gate enable is ORed with the local reset, so that a synchronous reset reaches flops behind closed
gates.

The register port registers ``cfg_req``, ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` in
``reg_clk`` before they cross. The write flag, address and data are captured in the edge that
raises the registered request, and they stay unchanged until the next request. The only paths
between the two clocks are then these:

* the registered request into its two-flop synchronizer in ``clk``,
* the captured write flag, address and data, which the ``clk`` side reads without a synchronizer
  because they are stable from before the synchronized request rises,
* the ``clk`` side's acknowledge flag into its two-flop synchronizer in ``reg_clk``,
* the ``reg_clk`` side's synchronized flag into a third two-flop synchronizer in ``clk``, which the
  core reset sets and which every access waits to read low,
* the read-hold register, which is loaded at the ``clk`` edge at which the flag rises and which
  ``reg_clk`` loads into ``cfg_rdata`` only at the rise of ``cfg_ack``, at least two ``reg_clk``
  cycles later. Because an access waits for the returned flag, the register is not loaded again
  until ``reg_clk`` has seen the flag low, so it is steady whenever ``reg_clk`` may load it.

These paths and the asynchronous inputs (``rst_n``, ``reg_rst_n``, ``pwr_sleep_req`` and
``pwr_rail_ok``) each carry a maximum delay of 1.0 ns and no hold check.


6 Resets
========

6.1 Reset sources
-----------------

The engine has two reset inputs, and the power sequencer adds a third reset for the slices. The
table below says what each of them resets when it is asserted alone.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset
     - resets
     - leaves untouched
   * - ``rst_n``
     - The whole ``clk`` domain, which is every top unit, the register file and the ``clk`` half
       of the register port, and the slices through the power sequencer.
     - The ``reg_clk`` half of the register port.
   * - ``reg_rst_n``
     - The ``reg_clk`` half of the register port.
     - The ``clk`` domain, the register file and every tile in flight.
   * - slice reset (power sequencer)
     - The eight slices.
     - The top, the register file and the register port.

Both inputs are asserted asynchronously and released through a two-stage reset synchronizer in
their own clock domain. ASAP7 has no scan flop with an asynchronous reset, so every other flop uses a
synchronous reset, and datapath flops have none. Each reset must be held low for at least four
cycles of its own clock (the two synchronizer stages plus two), with that clock running. The slice
reset is held for eight cycles by the sequencer (section 8.2).

6.2 Core reset alone
--------------------

From the moment ``rst_n`` is asserted and while it is low, every ``clk`` domain output holds its
reset value: ``act_ready``, ``weight_ready``, ``outlier_ready`` and ``result_valid`` are low and
``pwr_sleep_ack`` is high. The reset synchronizer's asynchronous set asserts the core reset at once,
and these four flags are ANDed with its inverse and ``pwr_sleep_ack`` is ORed with it, so they take
their reset values before the next edge of ``clk``, and no transfer happens at that edge.
The isolation, slice clock stop and slice reset flops read 1 from the first instant, because they
have an asynchronous set from ``rst_n``. Every tile in flight is lost and every register returns to
its reset value. When the reset ends, the sequencer starts in its off state and powers the slices
up (section 8.2), which resets the slices. The outcome for a register access that meets this reset
is given in the interface specification.

6.3 Register reset alone
------------------------

``reg_rst_n`` resets only the ``reg_clk`` half of the register port. The registered request, the
captured write flag, address and data, the acknowledge synchronizer, ``cfg_ack`` and ``cfg_rdata``
return to 0 at the first ``reg_clk`` edge in reset, and the port's arming flop is set. A
requester that holds ``cfg_req`` across the reset therefore has its access performed again after
the reset and acknowledged. Tiles continue,
and the registers keep their values. The requester is expected to share this reset and to drop
``cfg_req``.

6.4 Slice reset
---------------

The slice reset is asserted in the sequencer's off and sleep states, during the first eight cycles
of a power-up, and on a rail loss. It reaches each slice through two re-timing flops. The slice
clock keeps running while it is asserted and through its release (section 2.8).


7 Modes
=======

The design is timed in the modes below. The slice level has the modes ``func`` and ``shift``.

================  ==============  ================================================================
mode              level           conditions
================  ==============  ================================================================
``func``          top and slice   slices powered, ``scan_en`` held at 0
``shift``         top and slice   slices powered, ``scan_en`` held at 1 by case analysis, 10 ns
                                  clocks
``slices_off``    top             isolation held on and slice clocks stopped by case analysis
================  ==============  ================================================================


8 Power intent and sequencing
=============================

8.1 Domains and isolation
-------------------------

The top and the isolation clamps are in ``PD_TOP`` on ``VDD``, which is always on. The slices are in
``PD_SLICE`` on ``VDD_SW``, which the board switches. ``VSS`` is shared. Both rails have the same
nominal voltage, so no level shifters are needed, and the die has no power switch. The UPF defines
the two domains, their supplies and power states, and an isolation strategy that names the clamps
instantiated in the RTL.

Every slice output, the scan outputs included, passes through a clamp built from a kit AND gate in
the spine next to the slice's pins. While isolation is on, every clamped output reads 0, which is
idle for every slice output (valid low, credits low, ``busy`` low, data 0). The isolation enable is
the sequencer's isolation flop ORed with the inverse of the synchronized ``pwr_rail_ok``. The clamps
are instantiated in ``isolation_clamps`` as one group per slice (``u_row_valid_clamp``,
``u_row_data_clamp``, ``u_partial_credit_clamp``, ``u_busy_clamp`` and ``u_scan_out_clamp``), and
the UPF's isolation strategy lists every clamp cell of these groups with the slice output it holds,
the two ``scan_out`` bits of each slice included.

8.2 Sequencer states
--------------------

The sequencer runs in the ``clk`` domain on ``pwr_sleep_req`` and ``pwr_rail_ok``, each through a
two-flop synchronizer. Its states and their codes in ``POWER[2:0]`` are given below.

==========  ====  ===  ==========  ===========  =========  ======================================  ==========
state       code  iso  slice clk   slice reset  sleep ack  exit condition                          next state
==========  ====  ===  ==========  ===========  =========  ======================================  ==========
OFF         0     1    stopped     1            1          rail_ok high with sleep_req low for 16  CLOCK_ON
                                                           consecutive cycles
CLOCK_ON    1     1    running     1            1          8 cycles                                RESET_OFF
RESET_OFF   2     1    running     0            1          8 cycles                                ON
ON          3     0    running     0            0          sleep_req high                          DRAIN
DRAIN       4     0    running     0            0          engine idle for 4 consecutive cycles    SLEEP
SLEEP       5     1    stopped     1            1          rail_ok high with sleep_req low for 16  CLOCK_ON
                                                           consecutive cycles
==========  ====  ===  ==========  ===========  =========  ======================================  ==========

Rail_ok and sleep_req in this table are the synchronized inputs. The engine is idle when both
operand buffers are empty with both ports at a tile start, no tile is in flight, no beat is in the
distribution stages, ``outlier_dot`` holds nothing and has every credit back, and no slice reports
``busy`` after its clamp. The sequencer starts in OFF after ``rst_n``. ``pwr_sleep_ack`` is the
isolation flop delayed by one cycle, so it rises only after isolation, clock stop and slice reset
are in place, and it falls one cycle after isolation is released, in the second cycle of ON. It
is ORed with the core reset, so it reads 1 from the moment ``rst_n`` is asserted.

The codes 6 and 7 are never entered. If one were, isolation would stay on, the data ports would
stay closed, a rail fall would set no flag, and the sequencer would leave for CLOCK_ON after the
settle count, as from OFF. Unlike OFF, these codes do not set the slice clock stop and slice reset
flops, and CLOCK_ON then applies the slice reset for its eight cycles as usual.

The operand ports accept a new tile only in ON and in the first cycle of DRAIN. A tile already begun
completes in DRAIN, together with every tile in flight, so a sleep request is acknowledged only
after every accepted tile has left the result port. DRAIN waits for four idle cycles in a row,
because a beat or a returned credit reaches a slice's registered ``busy`` about two cycles after it
leaves the top's own flags, so a single idle cycle can be a gap. A sleep request withdrawn in DRAIN
does not end the drain. The sequencer still reaches SLEEP and then wakes through the settle count.
The register port stays usable in every state.

8.3 Rail fall after sleep
-------------------------

After ``pwr_sleep_ack`` rises, the board may drop ``VDD_SW``. A fall of ``pwr_rail_ok`` in SLEEP
(or in OFF) is expected and sets no flag. The board must drop ``pwr_rail_ok`` at least three ``clk``
cycles before ``VDD_SW`` leaves its range, which covers the two synchronizer stages and the edge on
which isolation takes effect.

8.4 Rail loss
-------------

A fall of the synchronized ``pwr_rail_ok`` in CLOCK_ON, RESET_OFF, ON or DRAIN is a rail loss.
Isolation is on in the same cycle, because the clamp enable contains the inverse of the synchronized
rail flag. On the next edge the sequencer stops the slice clocks, asserts the slice reset, sets
``ERROR[0]`` and goes to OFF. This first OFF cycle is the flush cycle: ``result_valid`` and every
ready are low in it, and every top data path returns to its reset value at its end.
``pwr_sleep_ack`` rises one cycle after the state becomes OFF. The flush covers the operand buffers
and beat counters, the distribution valids, the outlier pipeline, its beat index and its credits
(back to four), the descriptor queue, the scoreboard, the row registers, the row credits, and the
result output and skid registers. A beat taken at an input port in the cycle in which a rail loss
is seen is dropped by the flush with the rest of its tile. A row transferred at the result port in
that cycle has left, and a tile whose last row it is counts in ``TILES``.

The operand ports, the outlier port and the result port stay closed (ready low, valid low) until
software clears ``ERROR[0]`` and the sequencer has again reached ON. Every port then restarts at a
tile boundary. The operand ports expect a first scale beat, the outlier port expects beat 0 of the
next tile with an outlier count above 0, and the next result row is row (0, 0) of the next tile.
Every tile that had not left the result port is lost and must be sent again. The register file,
``TILES`` included, keeps its values.


9 Scan
======

Scan uses the kit's SDFH flops, swapped in by script after synthesis and stitched by placement. The
kit's scan flop has only an inverted output, so the chains invert between some stages, and the
shift simulation allows for it.

The sixteen core chains each run from ``scan_in[i]`` through a segment of top flops, a lockup latch,
chain i mod 2 of slice i/2, and through that slice's ``scan_out`` clamp back to ``scan_out[i]``. Each slice therefore holds two chains,
``scan_in[1:0]`` to ``scan_out[1:0]``. Each top segment ends with a transparent-low lockup latch
(DLLx1) on the top clock before it enters the slice, and each slice ends each of its chains with a
DLLx1 on its own clock near its last flop. The slice clocks are gated apart from the top clock and
arrive at a different latency, and a latch that is transparent while the clock is low holds the
last flop's value for half a cycle after the edge, so the next flop on the other clock captures the
old value. This is the usual use of a lockup latch (see "lockup latch hold issue" and "where latches
are used in ASIC design ?").

The ``reg_clk`` flops form one chain from ``reg_scan_in`` to ``reg_scan_out``. The reset
synchronizers, the clock-crossing synchronizers and the power sequencer's state, including its three
flops with an asynchronous set, are on no chain, so shifting cannot change the power state. No chain
ends on a synchronizer's first stage.

Shift runs at 100 MHz with ``scan_en`` high, which also opens every clock gate through its test
enable. The slices must be powered to shift.

Outside shift ``scan_out`` reads 0. ``reg_scan_out`` has no gate: the RTL ties it to 0, and in the
netlist it carries the last flop of the register chain. After each slice's ``scan_out`` clamp, a
second kit AND gate per bit (``u_scan_out_gate`` in the same group) passes the chain only while
``scan_en`` is high. The last flop of each slice chain is a datapath flop without reset, so without
the gate ``scan_out`` would be unknown after reset, and the functional modes would time a path from
the slice's lockup latch to a port that no tester samples there.


10 Floorplan
============

The floorplan scripts derive every size in this section from the synthesized netlist and, at the
top, from the slice macro's size. The figures below are the first placement's estimate at R = 6,
and each later run replaces them with its own.

10.1 Slice outline
------------------

The slice outline is sized so that the placed slice, with its scan flops, clock tree and repair
buffers, sits at the required 58% utilization. Its core area is the synthesized cell area times a
placement growth factor of 1.07, taken from the placement in run 02, divided by 0.58. Its
height over width is 1.88, so that four slices and three channels across the die match two slice
rows and the spine down it. The width is rounded up to a multiple of 16 sites (0.864 um) and the
height to a multiple of four rows (1.08 um). The rows stop two rows (0.54 um) short of the
north and south edges, so that the outermost rails keep their vias to the straps.

Above a strip along the spine edge, which holds the input registers, the weight skew, the drain
row, the lane and the output row, the PE array is placed as a regular grid of fences, row 0 next to
the strip, so that every operand and shadow hop is one PE pitch. Each fence is its tile less a gap
of 8 sites and 2 rows, which takes the activation skew and the row clock gates. The strip's height is the
area of the cells outside the PEs, at the same growth and utilization, over the slice width.

The slice figures of the placement recorded in run 03 are given below.

================================  ===============================  =================================
item                              figure                           derived from
================================  ===============================  =================================
synthesized slice cell area       3,919 um2                        placement flow's synthesis
slice rows (core)                 62.208 x 116.640 um              area x 1.07 / 0.58, aspect 1.88
slice outline                     62.208 x 117.720 um              rows and two rows at each edge
strip along the spine edge        49.68 um high                    cells outside the PEs
PE grid                           6 x 8, pitch 7.776 x 11.070 um   outline above the strip
PE fence                          7.344 x 10.530 um                tile less 8 sites and 2 rows
================================  ===============================  =================================

10.2 Spine, channels and die
----------------------------

The top's floorplan reads the slice macro's size and derives the channels, the spine and the die
from it. The die holds two rows of four slices around a horizontal spine.

* The channel between slices is the planned 8 um snapped to 0.432 um, the common grid of the sites
  (0.054 um) and the M5 tracks (0.048 um), so that the pins of mirrored slices stay on the top's
  tracks. This gives 8.208 um, within the 10 um allowed.
* The spine is at least 36 um high and at least as high as the west pins and the worst horizontal
  cut need, rounded up to whole row pairs (0.54 um). Together with the channels' bands (section
  10.3) its rows must also hold the top's cells as routed at 55%, taken as the synthesized cell
  area plus a quarter (the first routed top grew from 5,104 to 6,324 um2).
* The die is the four slices and three channels wide and the two slices and the spine high, with a
  margin of three 0.432 um columns at each side and four rows at the top and bottom for the pins.

The west edge holds 544 pins (26 activation, 258 weight, 258 outlier, ``clk`` and ``rst_n``). At a
two-track pitch on M4 (96 nm) and M6 (128 nm) the edge holds 18.2 pins per um, so these pins need
29.8 um. The worst cut lies near the west end. It carries the weight bus (256), the broadcast beat
(24 activation bits and 7 flags), the partial bus (32), the result chain (128) and the clock and
handshake wires of the eight slices (48), which is 495 nets. With half of the M4 and M6 tracks kept
for the spine's own wiring, the cut needs 27.2 um. The cell area needs 39.7 um: 5,104 um2 x 1.25 /
0.55 = 11,600 um2 of rows, less the six bands' 881 um2, across the 273.5 um row width, plus the
two halo rows. The cell area therefore sets the spine, which is 39.96 um after rounding, and the
cut uses about 34% of its M4 and M6 tracks.

With the slice outline of section 10.1, these rules give the figures below.

================================  =============================  ===============================
item                              figure                         derived from
================================  =============================  ===============================
channel between slices            8.208 um                       8 um on the 0.432 um grid
spine height                      39.96 um                       cell area, whole row pairs
die width                         276.048 um                     4 x 62.208 + 3 x 8.208 + 2.592
die height                        277.560 um                     2 x 117.720 + 39.96 + 2.16
================================  =============================  ===============================

The die is near square (width over height 0.995). The spine height is derived again from the first
placement's congestion map.

The outline joins the specification's goals at the RTL freeze: at most 7,400 um2 for the slice
and 77,400 um2 for the top, which is the outline that the 58% slice utilization gives with 1%
spare. Because the floorplan scripts derive the outline from the cell area, a change of cell area
moves it, and both levels must stay within these goals. The outlines above are 7,323 um2 and
76,620 um2.

10.3 Placement
--------------

Slices are indexed 0 to 3 from west to east in the north row and 4 to 7 in the south row. The
north row is placed R0, so that its south edge, which holds every signal pin, faces the spine. The
south row is mirrored (MX). Inside a slice, every signal pin lies on the spine edge with the clock
at its middle. The top's rows exist only in the spine and in a band of each channel within 20 um
of the spine, a site row and eight sites clear of the slice edges, and the top's per-slice
registers and clamps sit next to that slice's pins. The rest of each channel carries wires only,
because the always-on rail reaches a channel through one M7 and one M9 strap. On the first routed
top, with cells down to the channel mouths, the middle south channel dropped 4.0% on ``VDD``.

The clock enters at the west end on the spine's centre line. The operand ports and ``rst_n`` enter
at the spine's west end, and the results leave at its east end (130 pins). The register port,
power control and scan ports (123 pins) are on the south edge, at the mouths of the south row's
three channels. Their buffers stand at the end of the channel's band, up to 100 um from the pins. Scan and power control
take the west channel (36 pins), the request half of the register port the middle one (50 pins),
and its answer with the ``reg_clk`` pins the east one (37 pins). Each channel holds about 80 pins
at a two-track pitch on M5.

10.4 Routing layers
-------------------

The slices route on M1 to M6 and carry their own power grid up to M6, with their power pins on M6.
The top routes signals on M1 to M7 in the spine and the channels, and only on M7 over the slices.
M8 and M9 carry the power mesh.

10.5 Bump map
-------------

A full-area bump array at a 45 um pitch is centred on the die's vertical centre line, with one row
on the spine's centre line. The power grid script places as many rows and columns as fit
symmetrically with each 20 um pad inside the die. On the die of section 10.2 these are 5 x 5 = 25
bumps, at 0, 45 and 90 um either side of both centre lines, which leaves a band of about 40 um
along each die edge without bumps. The bumps alternate power and ``VSS`` in a checkerboard that
continues across the spine, as shown below for the north half and the spine row. The south half
mirrors the north.

=============  =============  =============  ================  =============  =============
row            x = -90 um     x = -45 um     x = 0             x = +45 um     x = +90 um
=============  =============  =============  ================  =============  =============
+90 um         VDD_SW (s. 0)  VSS            VDD_SW (channel)  VSS            VDD_SW (s. 3)
+45 um         VSS            VDD_SW (s. 1)  VSS               VDD_SW (s. 2)  VSS
0 (spine)      VDD            VSS            VDD               VSS            VDD
=============  =============  =============  ================  =============  =============

This gives ``VDD_SW`` 10 bumps for 8 slices, ``VDD`` 3 bumps over the spine and ``VSS`` 12 bumps.
The bump at x = 0 lies over the channel between slices 1 and 2 (5 and 6) and is shared by them.
The end slices 0, 3, 4 and 7 share no channel bump and are the worst case for drop. The sources of
the IR analysis are the points on every M9 strap of the bump's net under its 20 um pad. The power
grid script writes the bump list with the number of such straps under each pad, and it stops if a
bump has none.

10.6 Power straps
-----------------

The straps that the power grid scripts place are listed below. Pitches are per rail, and each
layer's ``VDD`` (or ``VDD_SW``) and ``VSS`` straps alternate within the pitch.

=================================  =====  =========  ============================================
grid                               layer  width      pitch per rail
=================================  =====  =========  ============================================
slice, both rails                  M1,M2  kit rails  0.54 um, following the rows
slice, both rails                  M5     0.120 um   5.4 um
slice, both rails (pins)           M6     0.288 um   5.4 um
top over the slices                M7     0.544 um   5.4 um, crossing every slice M6 pin
(``VDD_SW`` and ``VSS``)           M8     1.6 um     5.2 um, 1.0 um spacing
                                   M9     1.6 um     5.2 um, 1.0 um spacing
top over the spine and channels    M1,M2  kit rails  0.54 um, following the rows
(``VDD`` and ``VSS``)              M5     0.120 um   5.4 um
                                   M6     0.288 um   5.4 um
                                   M7     0.544 um   the slice pitch divided evenly, near 5.4 um
                                   M8     1.6 um     5.2 um, 1.0 um spacing
                                   M9     1.6 um     the slice pitch divided evenly, near 5.2 um
=================================  =====  =========  ============================================

Over the spine and channels, M7 and M9 take the pitch nearest their nominal one that divides the
slice pitch (slice width plus channel), and each channel's pair of straps is centred in it. Every
channel then holds one ``VDD`` and one ``VSS`` strap of each layer, which the channel's M8 needs in
order to connect. At the six-row slice pitch of 62.208 + 8.208 = 70.416 um this pitch is 5.868 um
(twelve to a slice pitch) on both layers. The slice grid takes each slice's outline with no halo, and the
spine's grid stops short of every slice, so ``VDD`` never meets ``VDD_SW``.

The straps were sized one rail at a time from a first-order calculation, which was made at the
plan's first estimate before the first synthesis (slices of 51.5 x 97 um on a 230 um die, drawing
10 mW each). Its inputs are these.

* The plan's first estimate of a slice at the workload is 9 to 10 mW, about 2 W/mm2. The
  calculation takes 10 mW, which at the typical corner's 0.7 V, where the drop is judged, is
  14.3 mA per slice, or 2.86 uA per um2.
* The drop limit is 3% at 1.25 times the peak workload's power. The workload is the peak, and drop
  is linear in current, so the limit is 3% / 1.25 = 2.4% at the workload's power. That power is
  the workload run's full load, from the second tile's first beat to the last beat, with activity
  from a simulation of the final netlist; sign-off's ``[power]`` window at both levels and
  ``make idle-power`` take the same window. The slice grid
  (from its M6 pins to its cells) gets 0.3%, which is 2.1 mV, and the top grid (from the bumps to
  the slice pins and to the spine's cells) gets 2.1%, which is 14.7 mV. Both shares are in the
  locked limits.
* Layer resistances are the kit's, taken per square at minimum width: M1 1.27, M2 0.83, M5 0.46,
  M6 0.38 ohm. M7, M8 and M9 are taken at 0.4 ohm, the figure that sign-off reads for M9. Vias are
  taken as one cut each unless stated (V2 to V4 at 17.2, 17.2 and 11.8 ohm, V5 11.8, V6 and V7 8.2,
  V8 6.3 ohm).

A strap of resistance r per um that feeds a band of current i per um, fed at both ends of a span
L, drops r i L^2 / 8 at its middle. The calculation gives the drops below for each rail of the
slice grid (``VDD_SW`` and ``VSS`` alike), with M5 taken every 2.7 um per rail.

================================  ==================================  ============  ==========
level of the slice grid           strap                               span          drop
================================  ==================================  ============  ==========
M1 and M2 follow-pin rails        kit rails, 0.54 um pitch            2.7 um        0.04 mV
vias M2 to M5, one stack a cross  single cuts                                       0.19 mV
M5                                0.12 um every 2.7 um per rail       5.4 um        0.11 mV
V5, one cut a cross                                                                 0.49 mV
M6 (the slice's power pins)       0.288 um every 5.4 um per rail      5.4 um        0.07 mV
total                                                                               0.91 mV
================================  ==================================  ============  ==========

This is about 0.9 mV against the 2.1 mV share. The slice's grid script places M5 at the kit's
stock pitch of 5.4 um per rail instead. At that pitch the via stacks and the follow-pin rails carry
twice the current each and the estimated drop comes close to the share, so the slice's IR run
decides the M5 pitch before the top's mesh is fixed.

Over the slices, the M8 and M9 straps of 1.6 um every 5.2 um per rail act as a sheet of
0.4 x 5.2 / 1.6 = 1.3 ohm per square in each direction. A finite-difference solution of that sheet
over the north half of the plan's die, with the pads held at the bump's voltage and each slice
drawing 14.3 mA, gives the drops below. The vias from M9 down to the slice pins add about 0.8 mV
(153 crossings a slice with two V6 cuts each, and the V7 cuts under the M8 straps).

==================  ===========  ===========  ===========  ===========
slice               M8 and M9    M7 and vias  total        share used
==================  ===========  ===========  ===========  ===========
0, 3, 4, 7 (ends)   4.6 mV       0.8 mV       5.4 mV       37%
1, 2, 5, 6          2.2 mV       0.8 mV       3.0 mV       20%
==================  ===========  ===========  ===========  ===========

The end slices read about twice the middle ones and use about 0.8% of the 2.1% share. The margin
is kept because the slice power is an estimate made before synthesis and the calculation leaves out
the pads' via arrays. The straps are not narrowed before the IR run.

Over the spine, M8 and M9 carry ``VDD`` and ``VSS`` with the same straps. The plan gives no power
figure for the top, so the spine is taken at the slices' density until the first placement's power
is known. Current then flows along the spine between ``VDD`` bumps 90 um apart, and the spine drops
about 1.3 x 2.86 uA x 90^2 / 8 = 3.8 mV, plus about 0.9 mV in its own cell grid, which is within
the share. ``VSS`` has 12 bumps for the current of both rails, so it drops less than ``VDD_SW``.

The spine's own ``VSS`` bumps stand 90 um apart, at x = -45 and +45 um, so four ``VSS`` straps of
each slice column cross the spine on M9 beside the four ``VDD_SW`` ones, with a via to each of the
spine's M8 ``VSS`` straps that they pass. The slices' ``VSS`` bumps then feed the spine's ends too.
The channels hold cells only within 20 um of the spine (section 10.3), because the always-on rail
reaches a channel through a single M7 and M9 strap pair.

The six-row slice is larger than the plan's (62.208 x 117.720 um against 51.5 x 97 um), so the
figures above were checked by the sign-off IR runs, which feed each rail at the M9 straps under its
bumps. The slice's grid drops 0.254% against its 0.3% share (run 11). On the top of run 12 the
drops are 0.94% on ``VDD``, 1.19% on ``VSS`` and 0.51% on ``VDD_SW`` against the 2.1% share. Run 11,
with cells down to the channel mouths and no ``VSS`` crossing of the spine, read 3.99% on ``VDD``
and 2.26% on ``VSS``.


10.7 Clock trees
----------------

Each slice's registers lie about 180 ps (SS) behind its ``clk`` pin, which its timing view gives as
the clock tree path. The top's tree must therefore reach the slices' clock gates about 180 ps
before it reaches the top's own registers, and it is built in three parts.

1. The tree builder builds the top's tree from the ``clk`` pin to every top register and clock
   gate, with the slices' clock gates taken off the clock while it works.
2. A buffer at the ``clk`` pin then feeds a tree of the slices' gates alone: two BUFx12f repeaters
   along the spine to the die's centre and one BUFx12f between each pair of slice columns, each
   driving the four gates of its two columns. Every slice gate is then equally far from the pin.
3. BUFx12f (RVT) buffers go in one at a time between the pin's buffer and the top's tree until the
   top's registers lie no more than 10 ps before the slices' at SS. Each of the top's own clock
   gates is then moved, within 30 um, to the ungated net whose arrival puts its registers nearest
   the top's mean. A lockup latch within 25 um of a leaf buffer that clocks flops joins that leaf
   net. The other latches stand in groups within 30 um of each other, each group behind a BUFx4f
   of its own at the group's centre. Each such buffer takes the ungated net, at most 200 um from
   it, whose arrival puts its latches nearest the top's mean at SS: nets are tried and timed up
   to four times before the gates move and four times after, and the best tried net stays.

Before step 3, the leaves of each of the top's gated trees are bounded by distance, because the
tree builder splits a gated net's registers by the halves of its H-tree and not by where they
stand. A register more than 20 um from the median of its leaf's registers joins the leaf of the
same gate whose registers are nearest, if that is less than half as far. A register more than
40 um from its leaf's median that finds no such leaf gets a copy of its leaf buffer beside it, on
the same input net. Each leaf buffer then moves to the median of its registers. The stage
reports the estimated clock-pin slew at TT against the 60 ps that sign-off allows.

The figures of each run are in its record.

11 Timing budgets
=================

11.1 Cycle
----------

One ``clk`` cycle of 1066.7 ps less 32 ps of uncertainty leaves 1034.7 ps. A path derated by 5%
for OCV then fits 1034.7 / 1.05 = 985 ps. The design works to about 950 ps for clock-to-output,
logic, wire and setup, which leaves 35 ps for the late and early derates on the uncommon part of the
launch and capture clock branches, enough for 350 ps of uncommon branch. The RTL is pipelined for
that figure, at most about 25 simple gate levels a stage.

11.2 Top ports
--------------

Every top port budget counts from the mean clock arrival at the top's registers, and each ready
flag has the budget of its port's data. The time left inside the top follows from the port delay,
as listed below.

==========================================  ===========  ============  ============
port                                        port delay   left inside   after 5% OCV
==========================================  ===========  ============  ============
``act_*`` and ``weight_*`` inputs           480 ps       554.7 ps      528 ps
``act_ready``, ``weight_ready``             480 ps       554.7 ps      528 ps
``outlier_*`` inputs, ``outlier_ready``     430 ps       604.7 ps      576 ps
``result_*`` outputs, ``result_ready``      530 ps       504.7 ps      481 ps
``cfg_*`` (on ``reg_clk``, 5 ns)            2.0 ns       2968 ps       2827 ps
==========================================  ===========  ============  ============

Each input is registered at the west edge, and each output leaves a register at its edge, so each of
these paths is a pin, a short wire and a flop. The ready and valid outputs also pass the gate that
closes them in reset and in the flush cycle (section 6.2). ``result_ready`` is the tightest, because
it reaches the skid buffer's control directly.

11.3 Slice ports
----------------

Every slice port is registered on both sides of the slice edge, so a path across the edge is one
flop-to-flop wire with at most a clamp on it. The budget of such a path is shared between the two
levels, which are timed apart.

1. Of the 1034.7 ps after uncertainty, up to 100 ps is the difference between the mean clock
   arrival at the top's registers and at a slice's registers, the skew allowed across the
   hierarchy. It is given to the top's side.
2. The top's side also holds the clock-to-output of its flop, the clamp on slice outputs, and the
   spine wire from its per-slice register to the slice's edge, up to one slice width away. It gets
   500 ps.
3. The slice's side holds one flop and a wire of a few microns at its own pin. It keeps the rest,
   1034.7 - 100 - 500 = 434.7 ps before derates, or about 414 ps of path at 5% OCV.

The slice's constraints therefore set an input delay of 600 ps (maximum) and 0 ps (minimum) on
every data input, and an output delay of 600 ps (maximum) and 0 ps (minimum) on every output, both
counted from the mean clock arrival at the slice's registers. The one exception is ``scan_out``,
whose maximum output delay is 300 ps. Each chain leaves the slice through a lockup latch that opens
at the falling edge, and the top passes ``scan_out`` through its clamp and its scan gate straight
to its own port; with ``scan_en`` low the gate holds the port at 0, so the path is timed in shift
only.
The minimum of 0 ps asks each slice flop to hold against a launch at its own clock, and the hold
across the edge is confirmed by flat timing of both levels.


12 Throughput bound
===================

At K of 1,024 a tile occupies the operand ports for K + 4 = 1,028 cycles, because the activation
scales travel on the activation port ahead of each tile and a data beat of R INT4 tokens has no
spare bit. The array performs 64R MACs in every cycle that carries a data beat, and the engine adds
no stall of its own at K of 1,024 and above, so the sustained rate is

.. math::

   64R \times \frac{K}{K + 4}

At R = 6 the array performs 384 MACs in every data cycle, and the bound is
384 x 1,024 / 1,028 = 382.5 MACs per cycle at K = 1,024 and 384 x 4,096 / 4,100 = 383.6 at
K = 4,096. No framing with in-band scales can do better. Reaching 64R would need the scales off the
data beats, on a sideband or on the outlier port, which the required ports do not have. The
workload run reports ``FIGURE macs_per_cycle``, and on the current RTL it prints 382.51.

The specification's goal is at least 382.5 MACs per cycle, this bound at R = 6. An earlier goal
of 510 was the same bound at 8 rows (512 x 1,024 / 1,028) and was corrected, because the
requirements scale the throughput with the number of rows and the first synthesis set R to 6
(section 1).

In each tile of 1,028 port cycles, the outlier path needs 64R = 384 cycles (one beat per output)
and the result port 8R = 48 cycles (one row per token and slice), so neither limits the rate. The
tile rules of section 2.7 do not stall either. Rule 2 waits for the previous tile's last rows,
which leave about 384 cycles after that tile's last data beat at the outlier path's rate, well
before the next tile's last data beat 1,028 cycles later. Below K of 1,024 the engine is not
required to reach the bound. At small K the outlier path's 384 cycles per tile, and the drain
behind them, set the rate.


13 Releases
===========

The releases differ as listed below. ``rtl/``, ``tb/`` and ``model/`` hold the latest release, and
each release's layout is built from its own commit.

=======  ===================================================================================
release  change
=======  ===================================================================================
1.0      the engine as specified here, with ``ID`` revision 0x01
1.1      the non-finite result flag ``ERROR[1]`` and ``ID`` revision 0x02 (interface
         specification, sections 3.2 and 5.9), laid out as a functional ECO on 1.0's routed
         top, with 1.0's slices
1.2      six mends of the always-on top: every ready and ``result_valid`` closed from the
         assertion of ``rst_n`` and in the flush cycle, ``pwr_sleep_ack`` high from that
         assertion, the ``ERROR[0]`` clear in the write's own cycle, the settle count on both
         power inputs (section 8.2), the register port's returned flag and arming (section 5),
         and ``PE_ROWS`` taken by the slices from the top's package; the top laid out again
         from its sources, with the slices' layout unchanged and ``ID`` revision 0x02
=======  ===================================================================================

Release 1.1's ECO scripts (``flow/scripts/eco_function.tcl``, ``eco_netlist.tcl``,
``eco_compare.tcl``, ``eco_modules.py``), its patches in ``eco/`` and its sign-off configuration
(``signoff/padang_mme_1_1.toml``) stay in the tree for the record and are neither built nor run;
they apply to release 1.0's sources and run at the commit that the README names for release 1.1.

13.1 Non-finite flag
--------------------

The flag of release 1.1 is one flop in ``register_port``, reset by the core reset and clocked by the ungated core
clock. Its next state is

.. math::

   f' = (v \wedge n) \vee (f \wedge \neg c)

where v is ``result_valid`` (the result output register's valid flop, closed in reset and in the
flush cycle), n is 1 when any of the eight lanes of the result output register holds an exponent of
all ones, and c is a write access to ``ERROR`` with bit 1 set. The eight lane detectors read 64
exponent bits of the output register at the east edge of the spine. They read neither
``result_ready`` nor the skid buffer, so no gate is added to the ``result_ready`` to
``u_result_path/done`` path, the top's worst setup path in release 1.0. The output register is
loaded from the row registers through the result chain or from the skid buffer, both fed from behind
the isolation clamps, and ``v`` is low whenever the slices are off, so the flag sees no signal of
the switched domain. The read multiplexer's bits 0 and 1 change: bit 0 loses the ``ID`` term, and
bit 1 gains the ``ID`` term and the flag.

13.2 Closure step
-----------------

The top's ECO stage ends with a closure step that times the database as sign-off does: sign-off's
own extraction of it (``signoff run --only parasitics``), one corner and one mode a session, and
the parasitics read before the SDC, so that the port budgets take the same reference register as
sign-off's. At SS, each endpoint under 3 ps of setup gets faster flavours of the same size on the
combinational cells of its worst path (no register, no wire and no cell position changes). The
``clk`` output ports must also keep 10 ps over a capture at the mean clock arrival of the top's
registers, which is how the hand-off's chip shell times them: their slack, less the budget
reference register's late clock arrival over that mean. The worst hold at FF must then stay at 0 ps
or more in every mode, or the stage fails. The GDS follows.

The flow's own rounds time a session that holds two corners and reads the SDC before the
parasitics, where the port budgets' reference register is chosen on clock arrivals without wires
and can be another register than sign-off's, whose clock may arrive over 10 ps earlier.
