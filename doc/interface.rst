==========================
Padang-MME interface
==========================

1 Ports
=======

The engine has four data ports (activations, weights, outlier pairs and results), a register port,
three power control signals and the scan ports. The operand ports face the operand buffers on the
west edge, results leave on the east edge, and the register port, power control and scan are on the
south edge. Every port of an interface carries its prefix, and no other port does. Widths and
counts that follow from the number of PE rows are given for ``PE_ROWS`` = 6, the value of the
design, which the package ``padang_pkg`` sets for the top and the slices alike.

1.1 West edge
-------------

The west edge holds the core clock and reset and the three input ports, as listed below.

===================  =====  ======  ========  ====================================================
name                 dir    width   clock     meaning
===================  =====  ======  ========  ====================================================
``clk``              in     1                 core clock, 937.5 MHz
``rst_n``            in     1       async     core reset, active low, released through a
                                              synchronizer
``act_valid``        in     1       clk       an activation beat is offered
``act_ready``        out    1       clk       the engine takes the activation beat (registered)
``act_data``         in     24      clk       scale or data beat, token r in bits [4r+3:4r]
``weight_valid``     in     1       clk       a weight beat is offered
``weight_ready``     out    1       clk       the engine takes the weight beat (registered)
``weight_data``      in     256     clk       scale or data beat, slice s in bits [32s+31:32s]
``outlier_valid``    in     1       clk       an outlier beat is offered
``outlier_ready``    out    1       clk       the engine takes the outlier beat (registered)
``outlier_data``     in     256     clk       pair j in bits [32j+31:32j], FP16 activation low,
                                              FP16 weight high
===================  =====  ======  ========  ====================================================

1.2 East edge
-------------

The east edge holds the result port, as listed below.

===================  =====  ======  ========  ====================================================
name                 dir    width   clock     meaning
===================  =====  ======  ========  ====================================================
``result_valid``     out    1       clk       a result row is offered (registered)
``result_ready``     in     1       clk       the receiver takes the row
``result_data``      out    128     clk       BF16 of channel 8s+c in bits [16c+15:16c]
===================  =====  ======  ========  ====================================================

1.3 South edge
--------------

The south edge holds the register port, power control and scan, as listed below.

===================  =====  ======  ========  ====================================================
name                 dir    width   clock     meaning
===================  =====  ======  ========  ====================================================
``reg_clk``          in     1                 register clock, 200 MHz, asynchronous to ``clk``
``reg_rst_n``        in     1       async     register port reset, active low
``cfg_req``          in     1       reg_clk   request level of the four-phase handshake
``cfg_write``        in     1       reg_clk   1 for a write, 0 for a read
``cfg_addr``         in     16      reg_clk   byte address
``cfg_wdata``        in     32      reg_clk   write data
``cfg_ack``          out    1       reg_clk   acknowledge level
``cfg_rdata``        out    32      reg_clk   read data, valid while ``cfg_ack`` is high after a read
``pwr_sleep_req``    in     1       async     request to power the slices down
``pwr_rail_ok``      in     1       async     ``VDD_SW`` is within its range
``pwr_sleep_ack``    out    1       clk       the slices are off and isolated (registered)
``scan_en``          in     1       clk       scan shift enable, 0 in functional use
``scan_in``          in     16      clk       core scan chain inputs
``scan_out``         out    16      clk       core scan chain outputs, 0 while ``scan_en`` is low
``reg_scan_in``      in     1       reg_clk   register clock chain input
``reg_scan_out``     out    1       reg_clk   register clock chain output, not held at 0 outside
                                              shift
===================  =====  ======  ========  ====================================================

1.4 Port timing
---------------

The port delays below are counted from the mean clock arrival at the engine's registers. Each ready
flag has the budget of its port's data.

======================================  ==============  ====================
ports                                   clock           input and output delay
======================================  ==============  ====================
``act_*``, ``weight_*``                 ``clk``         480 ps
``outlier_*``                           ``clk``         430 ps
``result_*``                            ``clk``         530 ps
``cfg_*``                               ``reg_clk``     2.0 ns
======================================  ==============  ====================


2 Data transfers
================

2.1 Valid and ready
-------------------

The data ports follow these rules.

* A transfer happens on a rising edge of ``clk`` at which valid and ready are both high.
* Once valid is high, it stays high with the data unchanged until the transfer. The engine keeps
  this rule on the result port, except on ``rst_n`` and on a rail loss (sections 5.5 and 5.7).
* A source raises valid without waiting for ready. The engine's ready outputs come from flops and
  never depend on valid in the same cycle. Every ready and ``result_valid`` are also forced low from
  the moment ``rst_n`` is asserted and throughout the flush cycle of a rail loss (section 5.5), so
  no transfer happens in reset or at the end of the flush cycle.
* Ready may fall in any cycle, with or without a transfer.
* No data port accepts a transfer while the logic behind it is in reset, while the slices are not
  powered up, or while ``ERROR[0]`` is set.

2.2 Tiles
---------

A tile is framed by count. Both operand ports carry four scale beats and then K data beats, where K
is ``DEPTH[11:0]`` + 1. The four activation scale beats, concatenated as {beat 3, beat 2, beat 1,
beat 0} (96 bits), hold the FP16 scale of token t in bits [16t+15:16t], so a scale can straddle two
beats. The outlier port carries 384 beats for a tile whose outlier count is above 0 and none for a
count of 0. The result port gives 48 rows per tile in token-major order. The contents of every
beat and row are given in the specification, section 3.

A tile begins when either operand port takes its first scale beat. The depth and outlier count
are captured in that cycle, and the other port then takes the same tile's beats with that depth.

The activation and weight ports are independent. The engine buffers two beats on each and joins
them in pairs, so one port can run two beats ahead of the other before its ready falls. The outlier
port is also independent of the operand ports. A source must offer each port's beats without
waiting for a transfer on another port, because the engine takes each port's beats at its own pace:

* the outlier port takes a tile's beats only after that tile's first scale beat has been accepted,
  and it stops once every slice's partial buffer and the pipeline behind it are full, until the
  tile's sums drain,
* the operand ports hold a tile's last data beat until the previous tile's last rows have left every
  slice, which needs that tile's outlier beats,
* the operand ports take no first scale beat while two tiles are in flight, which needs the result
  port to take rows.

2.3 Throughput
--------------

When all three input ports always offer beats and ``result_ready`` stays high, the engine keeps
``act_ready`` and ``weight_ready`` high in every cycle of a sustained run at K of 1,024 and above.
A tile then takes K + 4 cycles, which gives 384 x K / (K + 4) MACs per cycle, 382.5 at K = 1,024
and 383.6 at K = 4,096 (specification, section 12).


3 Register port
===============

3.1 Handshake
-------------

The register port uses a four-phase handshake on ``reg_clk``.

1. The requester raises ``cfg_req`` with ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` valid in
   the same cycle, and holds them until ``cfg_ack`` rises.
2. The engine performs the access in the ``clk`` domain and raises ``cfg_ack``. On a read,
   ``cfg_rdata`` is valid from the cycle in which ``cfg_ack`` rises and holds while ``cfg_ack`` is
   high.
3. The requester drops ``cfg_req``.
4. The engine drops ``cfg_ack``. A new request may rise only after ``cfg_ack`` has fallen.

The engine registers ``cfg_req`` in ``reg_clk`` and captures the address, write flag and data in
the edge that raises the registered request, which is the ``reg_clk`` edge that first sees
``cfg_req`` high. The registered request passes a two-flop synchronizer into ``clk``, where the
access is performed in one cycle, and the ``clk`` side's acknowledge flag passes a two-flop
synchronizer back. The access is performed in the ``clk`` cycle that ends at the third rising edge
of ``clk`` after the ``reg_clk`` edge that registers the request, or at the fourth when the
synchronizer's first flop misses that edge. ``cfg_ack`` therefore rises about four ``reg_clk``
cycles after ``cfg_req``.
A read copies the register into a read-hold register in the ``clk`` domain, and ``cfg_rdata`` is
loaded from it in the ``reg_clk`` edge that raises ``cfg_ack``. ``cfg_rdata`` changes only when a
read is acknowledged, so it keeps the last read's data through a write, and it is 0 after
``reg_rst_n``. ``cfg_ack`` rises only at a ``reg_clk`` edge that samples ``cfg_req`` high, and only
for a request that has seen the synchronized flag low from its second ``reg_clk`` cycle on, so a
flag left high by an earlier access cannot acknowledge a new request.

The ``reg_clk`` side's synchronized flag also returns into ``clk`` through a third two-flop
synchronizer, which ``rst_n`` sets, and the ``clk`` side performs an access only while the returned
flag reads low, that is, once the ``reg_clk`` side has seen the previous flag low. The read-hold
register is therefore never reloaded while ``reg_clk`` may load ``cfg_rdata`` from it. A request
rises only after ``cfg_ack`` has fallen, and by then the returned flag of a normal handshake is
already low, so the timing above holds. The wait matters only after ``rst_n`` has cleared a flag
that the ``reg_clk`` side has not yet seen fall (section 5.6). The register port works in every
power state.

3.2 Register map
----------------

The registers live in the ``clk`` domain at the byte addresses below. The decode uses all 16
address bits. Reads of any other address return 0, and writes to them are ignored, as are writes
to read-only registers.

=========  ============  ======  ============  ===========================================
address    name          access  reset         fields
=========  ============  ======  ============  ===========================================
0x0000     ``ID``        RO      0x504D0602    [31:16] 0x504D, [15:8] ``PE_ROWS``, [7:0] 0x02
0x0004     ``DEPTH``     RW      0x000003FF    [11:0] K - 1
0x0008     ``OUTLIERS``  RW      0x00000008    [3:0] outlier count
0x000C     ``STATUS``    RO      0x00000000    [1:0] tiles in flight, [2] operand ports open,
                                               [3] result port valid
0x0010     ``TILES``     RO      0x00000000    [31:0] completed tiles
0x0014     ``POWER``     RO      0x000001C0    [2:0] state, [4] rail_ok, [5] sleep_req,
                                               [6] isolation on, [7] slice clocks stopped,
                                               [8] slice reset asserted
0x0018     ``ERROR``     RW1C    0x00000000    [0] rail lost, [1] non-finite result
=========  ============  ======  ============  ===========================================

Unlisted bits read 0 and ignore writes. The fields behave as follows.

``ID``
   Reads 0x504D0602 with ``PE_ROWS`` = 6. Bits [7:0] hold the revision: 0x01 in release 1.0,
   0x02 in release 1.1, which adds ``ERROR[1]``.

``DEPTH``
   Holds K - 1, so K runs from 1 to 4,096. The reset value gives K = 1,024.

``OUTLIERS``
   Holds the number of outlier pairs in use, 0 to 8. A write whose bits [3:0] exceed 8 stores 8.

``STATUS``
   Bits [1:0] count the tiles in flight (0 to 2). A tile is counted from the cycle after its
   joined first scale beat leaves the operand buffers, one or two cycles after a port takes it,
   until one cycle after its last row is transferred at the result port. A tile lost to a rail
   loss is counted until the end of the flush cycle. Bit 2 is 1 while the data ports are open, in
   the power states ON and DRAIN with ``ERROR[0]`` clear. Bit 3 is ``result_valid``.

``TILES``
   Counts tiles whose last result row has left the result port, and wraps at 2^32. Only ``rst_n``
   clears it.

``POWER``
   Bits [2:0] hold the sequencer state (0 OFF, 1 CLOCK_ON, 2 RESET_OFF, 3 ON, 4 DRAIN, 5 SLEEP).
   Bits 4 and 5 are the synchronized ``pwr_rail_ok`` and ``pwr_sleep_req``. Bit 6 is the clamp
   enable, which includes the inverse of the synchronized rail flag. Its value during and right
   after reset is 0x1C0, with bits 4 and 5 following the pins two cycles later.

``ERROR``
   Bit 0 is set by a rail loss (section 5.5), and bit 1 by a result beat that holds an infinity or
   a NaN (section 5.9). Writing 1 to a bit clears it at the end of the ``clk`` cycle in which the
   write is performed. Each bit is cleared by its own write bit, and writing 0 has no effect.
   Release 1.0 has no bit 1 and reads it as 0.

A read returns the values of the ``clk`` cycle in which the access is performed.


4 Power control
===============

``pwr_sleep_req`` and ``pwr_rail_ok`` are asynchronous and each passes a two-flop synchronizer.
``pwr_sleep_ack`` is 1 while the slices are off and isolated, and it is 1 from the moment ``rst_n``
is asserted.

The board follows these rules.

* It raises ``pwr_sleep_req`` to power the slices down and holds it until ``pwr_sleep_ack`` rises.
* It may drop ``VDD_SW`` once ``pwr_sleep_ack`` is high. ``pwr_rail_ok`` falls at least three
  ``clk`` cycles before ``VDD_SW`` leaves its range, both after a sleep acknowledge and on an
  unplanned loss.
* It drops ``pwr_sleep_req`` to power the slices up, and raises ``pwr_rail_ok`` once ``VDD_SW`` is
  within its range. The engine powers up after 16 consecutive cycles of ``pwr_rail_ok`` high with
  ``pwr_sleep_req`` low, and ``pwr_sleep_ack`` falls about 17 cycles later.

When ``pwr_rail_ok`` is high and ``pwr_sleep_req`` low before ``rst_n`` rises, ``pwr_sleep_ack``
falls, and ``act_ready`` and ``weight_ready`` first rise, exactly 37 rising edges of ``clk`` after
the rise of ``rst_n`` (2 reset synchronizer stages, 2 input synchronizer stages, 16 settle cycles,
8 cycles in CLOCK_ON, 8 in RESET_OFF and 1 for the registered outputs), counting the first edge
that meets the setup time of the reset synchronizer as edge 1.

The power sequence itself is given in the specification, section 8.


5 Outcomes where requests meet
==============================

This section gives the outcome wherever two requests can meet on one register, one port or one
resource, and says where the order is free.

5.1 Register write during a tile
--------------------------------

A write to ``DEPTH`` or ``OUTLIERS`` takes effect in the ``clk`` cycle in which it is performed. It
applies to every tile whose first scale beat is accepted in a later cycle, and never to a tile
already accepted. A first scale beat accepted in the same cycle as the write uses the old value.
The tiles in flight keep the depth and count captured with their first scale beat, in every unit.

Because the write is performed a few cycles after ``cfg_req`` rises, the order
between a write and a first scale beat offered at about the same time is free. Software that needs
a setting for a given tile writes it and waits for ``cfg_ack`` before offering that tile's first
scale beat.

A write to ``ERROR`` during a tile changes nothing but the flags that it clears, and only a clear
of ``ERROR[0]`` acts on the data ports. Reads never change state, so a read during a tile is always
free.

5.2 Depth or outlier count change between tiles
-----------------------------------------------

Each tile keeps its own depth and outlier count, so successive tiles may differ in both. The
outlier port serves the tiles in order. It takes 384 beats for each tile with a count above 0,
takes the first beat of the next such tile only after the last beat of the one before, and skips
tiles with a count of 0. A change of the count from 8 to 0 and back to 8 therefore moves the outlier
port from one tile with outliers to the next, and a tile with a count of 0 reads no outlier beat,
whatever the outlier source offers. The results of every tile are those of its own descriptor.

5.3 Two tiles in flight
-----------------------

Tile n+1's scale beats may arrive while tile n is still draining. They write the other scale set,
so tile n's results use tile n's scales. Tile n+2's first scale beat waits until tile n has left the
result port, and tile n+1's last data beat waits until every slice has sent tile n's last row. A
source sees both rules only as ready held low.

5.4 Sleep request
-----------------

The outcome of a sleep request depends on when its synchronized level is first seen, as listed
below. The synchronizer adds two to three ``clk`` cycles, and the order between the pin and a first
scale beat in those cycles is free.

======================================  =====================================================
sleep request seen                      outcome
======================================  =====================================================
in ON, between tiles                    No new first scale beat is accepted. The tiles in
                                        flight complete and leave the result port, then the
                                        slices are isolated, stopped and reset, and
                                        ``pwr_sleep_ack`` rises.
in ON, in mid-tile                      The tile already begun is accepted to its last beat,
                                        with its outlier beats, and completes with every tile
                                        in flight. No further tile is accepted. Then as above.
in the same cycle as a first scale      The beat is accepted if the sequencer was in ON in the
beat                                    cycle before, so up to the first cycle of DRAIN, and its
                                        tile then completes before the acknowledge.
with ``result_ready`` held low          The drain waits for the rows to leave. The acknowledge
                                        follows only after the receiver has taken them.
during a power-up (CLOCK_ON,            The power-up completes, the sequencer enters ON and at
RESET_OFF)                              once DRAIN, and the slices power down again with no tile.
withdrawn in DRAIN                      The drain completes and ``pwr_sleep_ack`` rises. The
                                        slices then power up again after the settle count.
in OFF or SLEEP                         Nothing changes. The slices stay off while it is high.
======================================  =====================================================

While the slices are off, the operand and outlier ports hold ready low, the result port holds valid
low, and the register port is served.

5.5 Rail drop
-------------

The outcome of a fall of ``pwr_rail_ok`` depends on the state in which the synchronized fall is
seen, as listed below.

=======================  ====================================================================
state                    outcome
=======================  ====================================================================
ON or DRAIN              Rail loss. Isolation is on in the same cycle. At the next edge the
                         slice clocks stop, the slice reset is asserted, ``ERROR[0]`` is set
                         and the state becomes OFF. This first OFF cycle is the flush cycle:
                         ``result_valid`` and every ready are low in it, and every top data
                         path returns to its reset value at its end. A row on offer is
                         withdrawn without a transfer, and every tile in flight is lost.
                         ``pwr_sleep_ack`` rises one cycle after the state becomes OFF.
CLOCK_ON or RESET_OFF    Rail loss, as above. No tile is in flight.
SLEEP                    Expected after a sleep acknowledge. No flag is set and no port changes.
OFF                      No flag is set and no port changes.
=======================  ====================================================================

A beat taken at an input port in the cycle in which a rail loss is seen is dropped by the flush
with the rest of its tile. A row transferred at the result port in that cycle has left, and a tile
whose last row it is counts in ``TILES``.

After a rail loss, every data port stays closed until ``ERROR[0]`` has been cleared and the
sequencer has powered the slices up and reached ON. The order of the two is free. Clearing
``ERROR[0]`` while the rail is still down leaves the ports closed until the power-up ends, and a
power-up that ends before the clear leaves them closed until the clear. Every port then restarts
at a tile boundary:

* the operand ports take the next beat as a first scale beat, so the source restarts its streams
  at the first tile that had not completed,
* the outlier port takes the next beat as beat 0 of the next tile with an outlier count above 0,
* the result port offers row (0, 0) of the next tile.

A source must drop any beat it was offering at the loss and resend whole tiles. ``TILES`` counts
only the tiles whose last row has left, so the first tile to resend is tile number ``TILES``,
counting from 0 at the last ``rst_n``.

If a rail loss is seen in the same ``clk`` cycle in which a write clears ``ERROR[0]``, the flag
stays set. A loss always leaves the flag set.

5.6 Resets and the register handshake
-------------------------------------

The outcome of each reset, asserted alone, at each phase of the register handshake is given below.
Under ``rst_n`` alone the requester keeps running, and the register file returns to its reset
values in every phase. Under ``reg_rst_n`` alone the requester is reset with it and drops
``cfg_req``, and the register file keeps its contents. "The flag" is the ``clk`` side's
acknowledge flag.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - phase
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - idle
     - No access is pending, and ``cfg_ack`` stays low.
     - ``cfg_ack`` and ``cfg_rdata`` read 0 from the first ``reg_clk`` edge in reset. Nothing
       happens in ``clk``.
   * - ``cfg_req`` high, not yet seen in ``clk``
     - The access is not performed before the reset. It is performed once after the reset, on the
       reset register file, and acknowledged normally.
     - The access is performed once if a ``reg_clk`` edge registered ``cfg_req`` before the reset
       took effect, and not at all otherwise. No acknowledge is given.
   * - access performed, flag high, ``cfg_ack`` low
     - The reset undoes the access. If the ``reg_clk`` side had already seen the flag, ``cfg_ack``
       rises for at least one cycle with that access's read data and then falls. If ``cfg_req`` is
       still high when the reset has ended and the ``reg_clk`` side has seen the flag low, the
       access is performed again (a write lands in the reset register file, a read returns reset
       values). It is acknowledged again if ``cfg_req`` is still high when its flag reaches
       ``reg_clk``.
     - The access was performed once. The registered request falls at the first ``reg_clk`` edge
       in reset, and the flag falls when ``clk`` sees it low. The access is not repeated and no
       acknowledge is given, so a read's data is lost.
   * - ``cfg_ack`` high, ``cfg_req`` high
     - ``cfg_ack`` falls within three ``reg_clk`` cycles of the flag clearing, even with
       ``cfg_req`` high. If ``cfg_req`` is still high when the reset has ended and the ``reg_clk``
       side has seen the flag low, the access is performed again, and ``cfg_ack`` rises again if
       ``cfg_req`` is still high when its flag reaches ``reg_clk``. Otherwise the handshake ends
       when ``cfg_ack`` falls.
     - ``cfg_ack`` and ``cfg_rdata`` are 0 from the first ``reg_clk`` edge in reset. The access was
       performed once, the flag falls as the registered request falls, and the access is not
       repeated.
   * - ``cfg_req`` low, flag still high
     - The flag clears and ``cfg_ack`` falls within three ``reg_clk`` cycles. The access was
       performed once and is not repeated.
     - ``cfg_ack`` is 0 from the first ``reg_clk`` edge in reset. The flag falls as normal. The
       access was performed once and is not repeated.
   * - flag low, ``cfg_ack`` still high
     - The handshake is not affected, and ``cfg_ack`` falls as normal.
     - ``cfg_ack`` is 0 from the first ``reg_clk`` edge in reset. Nothing happens in ``clk``.

A write that was performed before or during ``rst_n`` is undone by that reset, unless it is
performed again after it. ``reg_rst_n`` is held for at least four ``reg_clk`` cycles (20 ns), far
longer than the three ``clk`` cycles in which the ``clk`` side sees the registered request fall, so
no stale acknowledge can appear after ``reg_rst_n`` ends. The arming flop is set by ``reg_rst_n``,
so a requester that holds ``cfg_req`` across ``reg_rst_n`` alone has its access performed again
after the reset and acknowledged. When both resets are asserted together, the access is dropped
and the register file returns to its reset values.

5.7 Resets and the data ports
-----------------------------

``rst_n`` alone closes every data port while it is low and until the slices have been powered up
again. Every tile in flight is lost, a row on offer is withdrawn without a transfer, and the
registers return to their reset values. ``reg_rst_n`` alone changes nothing at the data ports, and
tiles in flight complete. The slice reset is internal and occurs only while the data ports are
closed.

5.8 First cycle after each reset
--------------------------------

An access in the first cycle after each reset ends is served as follows.

======================  ============================================================================
reset                   access in the first cycle after it ends
======================  ============================================================================
``rst_n``               A register request raised in the first ``reg_clk`` cycle is performed once
                        the ``clk`` side has left reset, on the reset values, and acknowledged
                        normally. An operand or outlier beat offered in the first ``clk`` cycle
                        waits with ready low while the sequencer powers the slices up (at least
                        16 settle cycles, 8 with the slice reset held and 8 after its release),
                        and is then accepted as the first scale beat of the first tile, or beat 0
                        of the first tile with outliers. ``result_valid`` is low until that tile's
                        first row.
``reg_rst_n``           A register request raised in the first ``reg_clk`` cycle is served normally.
                        The data ports are not affected.
slice reset release     The data ports open when the sequencer reaches ON, and the first beat is
                        accepted as a first scale beat.
``ERROR[0]`` clear      The data ports open within a few cycles of the clear if the sequencer is in
                        ON, and the first beat starts a new tile.
======================  ============================================================================

5.9 Non-finite result flag
--------------------------

``ERROR[1]`` records that the result port has offered a beat in which at least one of the eight
BF16 lanes has an exponent of all ones (bits [16c+14:16c+7] of ``result_data``), which is an
infinity or a NaN. It is set at the ``clk`` edge that ends any cycle in which ``result_valid`` is
high with such a beat, whatever ``result_ready`` is, and stays set until it is cleared. The flag
takes no part in the data transfers, and no port waits on it. The outcomes where it meets other
events are listed below.

=================================  =========================================================
event                              outcome
=================================  =========================================================
beat held for several cycles       The flag is set at the end of the first cycle of the
                                   offer. A clear performed while the beat is still offered
                                   leaves the flag set, since the beat sets it again.
non-finite beat and clear in the   The flag stays set. A read performed after that cycle
same cycle                         returns 1.
clear with no non-finite beat      A read performed in a later cycle returns 0.
``rst_n`` alone                    The flag clears while ``rst_n`` is low and reads 0 after
                                   it. The first beat after the reset is offered no earlier
                                   than the first tile's first row (section 5.8).
``reg_rst_n`` alone                The flag keeps its value. A read after the reset returns
                                   it.
first cycle after ``rst_n``        The flag reads 0, and ``result_valid`` is low.
first cycle after ``reg_rst_n``    The flag reads as before the reset.
slices powered off                 ``result_valid`` is low, so the flag cannot be set. It keeps
                                   its value through a sleep, a wake and a rail loss, and can
                                   be read and cleared in every power state.
rail loss with a beat on offer     The beat has set the flag at the end of each cycle in which
                                   it was offered before it was withdrawn.
only finite results                The flag stays 0, and ``ERROR`` reads as in release 1.0.
=================================  =========================================================

5.10 Free orders
----------------

The order is free, and the outcome is the same either way, in these cases:

* the arrival of activation, weight and outlier beats relative to each other, within the buffering
  of section 2.2,
* a read of any register relative to any data transfer (the value is that of the cycle in which
  the read is performed),
* ``result_ready`` relative to ``result_valid``,
* the clear of ``ERROR[0]`` relative to the power-up after a rail loss.
