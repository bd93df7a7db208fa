Pyroxenite-SCE interface
========================

Pyroxenite-SCE is seen from outside through three AXI4-Stream ports on ``core_clk``, a four-phase register port on ``cfg_clk``, the frame-store pass-through on ``fab_clk``, and the scan ports. This note gives what a testbench needs to check the block from its ports. The arithmetic behind the corrected samples is defined in the specification (section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - processing clock, 1.1 GHz
   * - ``fab_clk``
     - in
     - 1
     -
     - frame-store bus clock, 1.0 GHz, asynchronous to ``core_clk``
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous
   * - ``core_rst_n``, ``fab_rst_n``, ``cfg_rst_n``
     - in
     - 1 each
     - asynchronous
     - active-low resets, one for each clock domain
   * - ``live_tvalid``, ``live_tready``
     - in, out
     - 1, 1
     - ``core_clk``
     - live stream handshake
   * - ``live_tdata``
     - in
     - 48
     - ``core_clk``
     - live sample (format below)
   * - ``live_tuser``, ``live_tlast``
     - in
     - 1, 1
     - ``core_clk``
     - first sample of a sub-frame, last sample of a line
   * - ``replay_tvalid``, ``replay_tready``
     - in, out
     - 1, 1
     - ``core_clk``
     - replay stream handshake
   * - ``replay_tdata``
     - in
     - 48
     - ``core_clk``
     - replayed sample (format below)
   * - ``replay_tuser``, ``replay_tlast``
     - in
     - 1, 1
     - ``core_clk``
     - carried to the output with the sample
   * - ``out_tvalid``, ``out_tready``
     - out, in
     - 1, 1
     - ``core_clk``
     - corrected stream handshake
   * - ``out_tdata``
     - out
     - 32
     - ``core_clk``
     - corrected I in [15:0], Q in [31:16]
   * - ``out_tuser``, ``out_tlast``
     - out
     - 1, 1
     - ``core_clk``
     - copied from the replayed sample
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - ``cfg_clk``
     - four-phase request and acknowledge
   * - ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 16, 32
     - ``cfg_clk``
     - write flag, register index, write data
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``fsbus_in_data``, ``fsbus_in_ctrl``
     - in
     - 256, 16
     - ``fab_clk``
     - frame-store write bus, west edge
   * - ``fsbus_out_data``, ``fsbus_out_ctrl``
     - out
     - 256, 16
     - ``fab_clk``
     - the same bus four cycles later, east edge
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - scan shift enable, test mode (reset synchronisers bypassed)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 25, 25
     - each chain's clock
     - scan chains

Sample formats
--------------

.. list-table::
   :header-rows: 1

   * - Bits of ``live_tdata`` and ``replay_tdata``
     - Field
   * - [15:0]
     - I, two's complement
   * - [31:16]
     - Q, two's complement
   * - [43:32]
     - coarse range from the previous depth frame, unsigned
   * - [47:44]
     - flags; bit 44 (flag 0) marks a live sample that is not splatted

``out_tdata`` holds the corrected I in [15:0] and Q in [31:16], each saturated to 16 bits. Flags 1 to 3 are not used.

Stream ports
------------

All three stream ports follow AXI4-Stream: a transfer takes place on a rising edge of ``core_clk`` at which ``tvalid`` and ``tready`` are both high. ``out_tvalid`` never falls and ``out_tdata``, ``out_tuser`` and ``out_tlast`` never change while a sample waits for ``out_tready``, except when ``core_rst_n`` is asserted. The block does not require ``tvalid`` to stay high on its inputs. While ``out_tvalid`` is low, ``out_tdata``, ``out_tuser`` and ``out_tlast`` keep the values of the last sample sent. A core reset sets them to zero.

- ``live_tready`` is high whenever ``CTRL.ENABLE`` is set, the core domain is out of reset, the clear after reset has finished, and the elastic buffer has room. The buffer holds 1,024 samples and accepts one sample in every cycle until it is full.
- The splat unit takes one sample from the buffer every two cycles, so 550 Msample/s are sustained at 1.1 GHz. It stops at the end of each live sub-frame and resumes once the blur, the buffer swap and the clear of the new splat buffer are done.
- ``replay_tready`` is high for at most one cycle in every two with four MAC lanes, and one in every three with three, whether or not ``replay_tvalid`` is high, so a source that waits for ``tready`` before raising ``tvalid`` can lose a cycle. It is low while the replay port is closed (see Sub-frame sequence), while ``CTRL.ENABLE`` is clear, and while 16 accepted replayed samples have not yet been sent. Every accepted replayed sample gives exactly one output sample, in order.
- With ``out_tready`` held high, the first output sample of a replayed sample appears at most 18 cycles after its transfer (16 with four lanes, 17 with three). The count starts at the cycle of the handshake and ends at the cycle in which ``out_tvalid`` is high with that sample.

Sub-frame sequence
------------------

Both streams count samples in raster order from the programmed size: a sub-frame has ``16 * CELL_W`` samples per line and ``12 * CELL_H`` lines. ``tlast`` is not used for counting, and ``tuser`` is read only after a core reset (see Resets).

- The live port splats sub-frame *n* into the splat buffer. When its last sample has been splatted, the slice pipeline is empty and the replay port is closed, the block blurs the splat buffer, exchanges the two buffers, sets ``STATUS.LAYERS_VALID`` and clears the new splat buffer. Live samples wait in the elastic buffer meanwhile.
- The replay port opens at each buffer swap and closes after one full replayed sub-frame. A replayed sub-frame is therefore always corrected with the layers of the live sub-frame splatted before the last swap.
- After a core reset ``STATUS.LAYERS_VALID`` is clear and the replay port is open. Samples replayed before the first swap are passed unchanged (a zero estimate). If a replayed sub-frame has started when the first live sub-frame ends, the first swap waits for that replayed sub-frame to end. If none has started, the replay port is closed at that point and opens at the first swap.
- The block needs a blanking interval after each live sub-frame, long enough for the blur, the swap and the clear, before the elastic buffer (1,024 samples) is full. The specification gives the cycle count.

Resets
------

Each reset is asynchronous at its pin and clears only its own domain. Its minimum length is given in the table. While a domain is in reset, no port of that domain accepts a transfer.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Effect
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles, and 3 ``cfg_clk`` cycles plus 2 ns (17 ns at the nominal clocks)
     - Drops every sample in flight, the elastic buffer and the output queue, resets every register of the register map, and clears all eight banks of every partition. ``live_tready`` and ``replay_tready`` fall in the cycle in which the pin falls. ``out_tvalid`` falls at the second rising edge of ``core_clk`` after the pin falls. A register access that has not been acknowledged is served after the reset (see Register port). The stream ports stay closed after the reset until the bank clear is done (about 135 cycles) and ``CTRL.ENABLE`` is set again.
   * - ``fab_rst_n``
     - 4 ``fab_clk`` cycles
     - Forces the control bits of the pass-through to zero. ``fsbus_out_ctrl`` is zero from the third rising edge of ``fab_clk`` after the pin falls. The data bits are not reset and keep moving.
   * - ``cfg_rst_n``
     - 4 ``cfg_clk`` cycles
     - ``reg_ack`` falls in the cycle in which the pin falls and stays low during the reset. From the first rising edge of ``cfg_clk`` after the pin falls the port takes no request and ``reg_rdata`` is zero. A request that is high at that edge is not served after the reset (see Register port). After the pin rises, the first rising edge of ``cfg_clk`` at which it is sampled high is edge 1, and the port can take a request from edge 3. The pin must stay high for at least 3 such edges before it falls again, since the port cannot tell a reset that comes sooner from the one before it. Registers keep their values.

After a core reset each stream port accepts samples up to the next one with ``tuser`` high, without counting them. Live samples before it are dropped. Replayed samples before it are passed unchanged, in order. The sample with ``tuser`` high is the first of a sub-frame on that port. This lets the block resume at the next sub-frame when the sources are not reset with it.

After ``fab_rst_n`` rises, the first rising edge of ``fab_clk`` at which the pin is sampled high is edge 1. The control bits of the words presented at edges 1 to 4 are dropped (they leave as zero), and the word presented at edge 5 is the first one passed.

With ``test_mode`` high the synchronisers are bypassed and each domain is held in reset directly by its pin. ``test_mode`` is held low in functional operation.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``. Every register-port pin is sampled or launched at rising edges of ``cfg_clk``, and each input may settle up to 2.0 ns after the edge that launches it. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is high. It then lowers ``reg_req``, and ``reg_ack`` falls at the first edge that samples ``reg_req`` low. The next request may start once ``reg_ack`` is low. ``reg_ack`` rises once for each request, and only while that request is high and not yet acknowledged. ``reg_rdata`` is valid while ``reg_ack`` is high. It changes only as ``reg_ack`` rises, so it keeps the result of the last access (zero after a write) until the next acknowledge. An access takes about 4 ``cfg_clk`` cycles and 4 ``core_clk`` cycles from the rise of ``reg_req`` to the rise of ``reg_ack``.

- A write to an address that is not in the map, or to a read-only register, is acknowledged and has no effect. A read of such an address returns zero.
- A request that has not been acknowledged when a core reset starts is served after that reset ends. A write that was pending then can therefore be performed twice, and a read returns the register's value after the reset. Every register write is idempotent. An acknowledge that was given before the reset stays high until ``reg_req`` falls, with its ``reg_rdata``. An access that the core domain finished just before the reset can still be acknowledged up to 3 ``cfg_clk`` cycles after the pin falls. A write acknowledged so is undone by the reset, and a read carries the value from before it, so software programs the registers again after every core reset.
- During a cfg reset ``reg_ack`` is low, and from the first rising edge of ``cfg_clk`` after the pin falls the port takes no request and loads no result. An access that had already been passed to the core domain is finished there but not acknowledged. A request that is high at that first edge is not served after the reset, whether it had been acknowledged, was in progress or had not yet been taken. The port takes the next request only once it has sampled ``reg_req`` low at a rising edge of ``cfg_clk`` since that edge. After a cfg reset the host therefore keeps ``reg_req`` low for at least one ``cfg_clk`` cycle and then repeats any access that was not acknowledged before the reset. A request raised after ``reg_req`` was sampled low, during the reset or after it, is served once the port leaves reset. The port has no earlier edge to compare with at power-up, so the host holds ``reg_req`` low until the first cfg reset has ended.
- ``CELL_SIZE`` is in effect once its write is acknowledged. Each stream port counts and weights a whole sub-frame at the size in effect when it takes the first sample of that sub-frame (on the live port, when the splat unit takes it from the elastic buffer). A write during a sub-frame therefore applies from the next sub-frame of each port, and the sub-frame in flight still ends where its source's ends.
- The other configuration registers (``EST_SHIFT``, thresholds and blur registers) take effect in the cycle after the write reaches the core domain. A write while ``STATUS.IDLE`` is clear changes the result for an unspecified part of the sub-frame in flight, so software writes them, and ``CELL_SIZE``, only while the block is idle. ``CTRL`` and the read-only registers may be accessed at any time.
- A bank read while ``STATUS.IDLE`` is clear returns zero and does not disturb the engine. While a bank read is in progress the stream ports hold ``tready`` low for at most 16 ``core_clk`` cycles.

Register map
------------

``reg_addr`` is the index of a 32-bit register. Unused bits read as zero.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Bits
     - Reset
   * - 0x0000
     - ``CTRL``
     - RW
     - [0] ``ENABLE``: the stream ports may accept samples
     - 0x0
   * - 0x0001
     - ``STATUS``
     - RO
     - [0] ``IDLE``, [1] ``LAYERS_VALID``, [2] ``SPLAT_BUFFER``, [3] ``LIVE_BUSY``, [4] ``REPLAY_OPEN``, [5] ``BLUR_BUSY``
     - see below
   * - 0x0002
     - ``CELL_SIZE``
     - RW
     - [6:0] ``CELL_W``, [14:8] ``CELL_H``, cell size in pixels, 2 to 127 (a write of 0 or 1 stores 2)
     - 0x5050
   * - 0x0003
     - ``EST_SHIFT``
     - RW
     - [4:0] right shift of the summed estimate
     - 0x8
   * - 0x0004 + *k* - 1
     - ``THRESHOLD``\ *k*, *k* = 1 to 7
     - RW
     - [11:0] range threshold of bin *k*
     - 512 *k*
   * - 0x0010 + 4 *b*
     - ``BLUR_COEF_LO``\ [*b*], *b* = 0 to 7
     - RW
     - [11:0] c0, [27:16] c1
     - c0 = 1638, c1 = 989
   * - 0x0011 + 4 *b*
     - ``BLUR_COEF_HI``\ [*b*]
     - RW
     - [11:0] c2, [27:16] c3
     - c2 = 222, c3 = 18
   * - 0x0012 + 4 *b*
     - ``BLUR_SHIFT``\ [*b*]
     - RW
     - [3:0] output shift of bin *b*
     - 12
   * - 0x0030 + *b*
     - ``WEIGHT_TOTAL``\ [*b*]
     - RO
     - [31:0] sum of the weight fields of bin *b* at its last blur. During a blur a read returns the old or the new total.
     - 0
   * - 0x2000 to 0x3FFF
     - ``BANK``
     - RO
     - index bits [12:11] partition, [10] buffer, [9:8] parity, [7:1] word, [0] half (0: bits 31:0 of the word, 1: bits 63:32)
     - bank contents

``STATUS`` bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Meaning
     - After reset
   * - 0
     - ``IDLE``
     - no live or replayed sub-frame in progress, elastic buffer, pipelines and output queue empty, no blur, swap or clear running
     - 0 until the bank clear is done, then 1
   * - 1
     - ``LAYERS_VALID``
     - the slice buffer holds blurred layers
     - 0
   * - 2
     - ``SPLAT_BUFFER``
     - physical buffer (0 or 1) that is the splat buffer
     - 0
   * - 3
     - ``LIVE_BUSY``
     - a live sub-frame is in progress or waits for its blur, clear from the start of its blur
     - 0
   * - 4
     - ``REPLAY_OPEN``
     - the replay port is open
     - 1
   * - 5
     - ``BLUR_BUSY``
     - blur, swap or clear of the new splat buffer is running
     - 0

Bank words: bits [23:0] hold the I accumulator, [47:24] the Q accumulator (both two's complement) and [63:48] the weight sum in eighths of a sample. A bank word of partition *p*, buffer *f*, parity *r* and word *a* holds the node with column ``2 * (a mod 8) + (r mod 2)`` and row ``2 * ((a mod 48) div 8) + (r div 2)`` of bin ``2 * p + (a div 48)``. Words 96 to 127 are cleared and never used.

Frame-store pass-through
------------------------

``fsbus_out_data`` and ``fsbus_out_ctrl`` repeat ``fsbus_in_data`` and ``fsbus_in_ctrl`` four ``fab_clk`` cycles later: a word sampled at rising edge *n* is on the outputs after edge *n* + 3, so a receiver clocked by ``fab_clk`` samples it at edge *n* + 4. The bus has no handshake and is never stalled. Only ``fab_rst_n`` affects it (see Resets).

Scan
----

``scan_en`` selects shift in every scan flip-flop and opens every clock gate. Chains never mix clocks. ``scan_in[4k+3:4k]`` and ``scan_out[4k+3:4k]`` are the ``core_clk`` chains of partition *k*, bits 16 to 19 the ``fab_clk`` chains of partitions 0 to 3, bits 20 to 22 the ``core_clk`` chains of the top, bit 23 its ``fab_clk`` chain and bit 24 its ``cfg_clk`` chain. Each chain shifts on the rising edge of its own clock, and the scan flip-flops output the inverse of the bit they hold, so each chain inverts once per flip-flop. The reset synchronisers are not scanned.
