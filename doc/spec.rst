Pyroxenite-SCE specification
============================

Pyroxenite-SCE removes lens and sensor scatter from the raw I/Q samples of an indirect time-of-flight camera. Each live sample is bilinearly splatted into a coarse 16x12 grid in one of eight depth bins. During blanking each bin's layer is blurred in place with a separable 7-tap kernel whose width follows the bin's range. Each replayed sample of the same sub-frame then reads all eight blurred layers at its position, and the sum, scaled by a programmable shift, is subtracted from it.

The block runs at 1.1 GHz (909 ps) at the slow corner of ASAP7 (SS, 0.63 V, 100 C). It is built as a top level ``sce`` with four copies of one hardened partition ``sce_part``, placed in one east-west row. What is seen at the ports and registers is specified in the interface note, and this note refers to its register and port names.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Contents
   * - top
     - ``sce``
     - 1
     - live and replay front ends, elastic buffer, coordinate and weight generation, bin select, broadcast, partial-sum adder, scale, subtract and saturate, output queue, register port and register file, sub-frame sequencer, reset synchronisers
   * - partition
     - ``sce_part``
     - ``u_part0`` to ``u_part3``, west to east
     - bins 2k and 2k+1, eight banks, splat unit, MAC lanes, blur sequencer, slice sum, coefficient registers and bank readback, one pass-through stage

Partition k owns bins 2k and 2k+1. The partition has no parameter that differs between copies, so the top decodes the bin and drives each partition's ``splat_valid`` and ``cbus_select`` on its own.

``MAC_LANES`` in ``sce_pkg`` sets the number of complex-by-real MAC lanes per partition. It is 4, and 3 is supported. With 3 lanes a slice takes 3 cycles per sample.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Use
   * - ``core_clk``
     - 909 ps
     - 27.3 ps
     - all processing and all SRAMs
   * - ``fab_clk``
     - 1000 ps
     - 30 ps
     - the pass-through stages and their reset
   * - ``cfg_clk``
     - 5.0 ns
     - 150 ps
     - register port handshake

Hold uncertainty is 8 ps on every clock. The three clocks are asynchronous to each other. Every level is timed with 5% on-chip variation on cells and wires. The top times each partition through its timing views, whose setup and hold arcs are measured on the partition with that derate, so that the top sees the partition's own clock and data paths as a flat run does.

The partition's registers are clocked well after its clock pins: on the routed partition the mean arrival at its registers at the slow corner is 328.5 ps after ``core_clk`` and 189.4 ps after ``fab_clk`` (``make layout-checks-sce_part``). The top's tree is built in two parts so that its own registers meet them. Its registers, clock gates and elastic-buffer macros get the tree builder's tree, with the macros on ungated leaves. Each partition clock gets a trunk of its own from the port (a buffer at the middle of the row, one above each pair of partitions and one beside each clock pin), so the four pins see equal wire. The top's own tree is then delayed at its root, one buffer at a time beside the port, until the mean arrival at its spine registers comes within 8 ps of the partition's pins plus a latency from the flow's settings, 327 ps on ``core_clk``. The delay is common to every top register and adds no skew among them. On ``fab_clk`` the setting is 164 ps and the top's four spine registers are aimed 60 ps later, which puts them about 27 ps after the partitions' registers. They only set the reference of the frame-store budgets, and the later reference keeps hold buffers for the bus inputs out of the 3 um west margin. Where the reference lies against the bus's capture registers in ``u_part0`` and launch registers in ``u_part3``, measured flat on the routed top, and the hold that flat timing leaves the bus inputs are given in the integration notes (section Timing budgets). The trunks run 5 um above the partitions, clear of the global-route tiles that the partitions' blockages share. The first ECO round swaps the buffers of the ``fab_clk`` trunk to their SLVT twins, which brings the four partition pins earlier together and keeps the hold buffers of the bus inputs few enough for the 3 um west margin. The register port's read gate gets buffers at its clock pin until its registers are clocked with the address registers that feed them, since the tree builder does not balance gated branches against each other. If the tree builder were given the partition pins as macro sinks, it would balance gated against ungated registers with long delay-buffer chains, and about 8,700 hold buffers followed.

Each reset pin feeds a synchroniser in the top with asynchronous assertion and a two-stage synchronous release. Its output is registered once more in the top for each partition and once inside the partition, so every flip-flop outside the synchronisers sees a synchronous reset, registered except in the register port's ``cfg_clk`` side, which takes the cfg synchroniser's output directly (see below). ASAP7 has no scan flip-flop with an asynchronous reset, which is why the distributed resets are synchronous. The stream ``tready`` outputs and ``reg_ack`` are ANDed with the asynchronously cleared synchroniser output of their domain, so they fall with the reset pin and not two or three cycles later.

Every clock-gate enable is ORed with the distributed reset of its domain. A synchronous reset then reaches flip-flops behind an idle gate. Two gates of the register port are the exception, described below.

The register port's pins are registers on ``cfg_clk``. The port side takes a request, holds its write flag, address and data in ``cfg_clk`` registers, and passes it to the core domain over a four-phase link of its own: a link request synchronised onto ``core_clk``, and a done flag synchronised back. The acknowledge and the read result are ``cfg_clk`` registers loaded only when the link returns for the request that the port is waiting on. A cfg reset clears the port side and leaves the link alone, so an access that the core is still serving finishes and returns before the port passes on another. The port side is reset by the cfg synchroniser's output itself, which falls with the pin, so at the first ``cfg_clk`` edge of the reset the port already takes no request, raises no link request and loads neither the acknowledge nor the read result. At that edge a flag is set if ``reg_req`` is high, and it is cleared only at an edge that samples ``reg_req`` low. The port takes no request while it is set, because a request held across the reset may already have been served or acknowledged and the host may lower it at any time after the reset, and an acknowledge that came later would then answer the host's next request. A core reset clears the link, through a two-stage synchroniser onto ``cfg_clk``, and the port raises the link request again while it still waits. The gates of the held fields and of the core's read-result register are not opened by reset, since the core may still be taking the fields across a cfg reset, and a result whose done flag is crossing must outlast a core reset. The rules that a host sees are in the interface note (section Register port).

Minimum reset lengths follow from this structure. A core reset of 4 ``core_clk`` cycles gives every flip-flop at least 4 reset edges. The core side must also have seen the link request low before it leaves reset, 3 ``core_clk`` edges after the pin rises, or it would serve a request that the port has already dropped. The link's reset synchroniser clears the request at the third ``cfg_clk`` edge after the core reset reaches it, and the core side sees it low two ``core_clk`` edges after it arrives. Both crossings on that path are bounded at 900 ps, so the core reset must last 3 ``cfg_clk`` cycles plus 2 ns. Together with the 4 ``core_clk`` cycles this holds at every ratio of the clocks. A fab or cfg reset needs 4 cycles of its own clock.

With ``test_mode`` high the synchronisers pass their pins straight through, so the resets are controlled from the pins during scan test.

Modes
-----

``func`` runs the three clocks at their periods with ``test_mode`` and ``scan_en`` at 0. ``shift`` runs all three clocks at 10 ns from their own pins with ``test_mode`` at 1, and ``scan_en`` is a timed input, so its tree to every scan flip-flop and clock-gate test pin is built and timed.

Arithmetic
----------

Grid position
~~~~~~~~~~~~~

A sub-frame has ``W = 16 * CELL_W`` samples per line and ``H = 12 * CELL_H`` lines, in raster order. Sample (x, y) has a column node index and fraction found as follows, and the row node index and fraction the same way from y and ``CELL_H``.

- t = 2x + 1 - ``CELL_W`` (the sample centre relative to node 0, in half pixels).
- If t < 0: i = 0 and fx = 0.
- Otherwise i = t div (2 ``CELL_W``) and rem = t mod (2 ``CELL_W``). If i is 15 or more, i = 14 and fx = 256. Otherwise fx = floor(rem * 128 / ``CELL_W``), which lies in 0 to 255.

Nodes sit at cell centres. The upper-left node is clamped to columns 0 to 14 and rows 0 to 10, and the fraction saturates to 0 or 1.0 beyond the outer nodes. The four corners then always have four different x/y parities and no address leaves the grid.

The hardware forms fx by multiplying rem by a reciprocal of ``CELL_W`` computed when ``CELL_SIZE`` is written. The result equals the floor above for every rem and every cell size from 2 to 127. Each stream's coordinate counter keeps its own copy of the cell size and both reciprocals, taken at the end of each sub-frame and while it waits for the first sample of the next. A ``CELL_SIZE`` write during a sub-frame therefore applies from the next sub-frame of each stream, and the sub-frame in progress ends after the number of samples that its source sends.

Weights
~~~~~~~

With ax0 = 256 - fx, ax1 = fx, ay0 = 256 - fy and ay1 = fy, the weight of corner c is

    w[c] = (ax[c mod 2] * ay[c div 2] + 128) >> 8

with corner 0 at node (i, j), 1 at (i+1, j), 2 at (i, j+1) and 3 at (i+1, j+1). Weights are 9 bits, 1.0 is 256.

Bin select
~~~~~~~~~~

The bin of a sample is the number of thresholds k = 1 to 7 for which the range field is at least ``THRESHOLD``\ k, so ranges below ``THRESHOLD1`` go to bin 0. The thresholds need not be in order.

Banks and words
~~~~~~~~~~~~~~~

Node (n, m) of bin b is held by partition b div 2 in the bank of parity (n mod 2) + 2 (m mod 2), at word 48 (b mod 2) + 8 (m div 2) + (n div 2). Buffer 0 is banks 0 to 3 and buffer 1 banks 4 to 7, each with the four parities. One of the two buffers is the splat buffer and the other the slice buffer, as ``STATUS.SPLAT_BUFFER`` says.

A bank word is 64 bits: the I accumulator in [23:0] and the Q accumulator in [47:24], both two's complement, and the weight sum in [63:48], unsigned, in eighths of a sample.

Splat
~~~~~

A live sample with flag 0 clear adds to the word of each corner c:

- I field: (I * w[c] + 4096) >>> 13, in 24 bits
- Q field: (Q * w[c] + 4096) >>> 13, in 24 bits
- weight field: (w[c] + 16) >> 5, in 16 bits

Each field wraps modulo its width. A sample with flag 0 set is counted for its position and adds nothing. Each contribution lies in -1,024 to 1,024 and each weight contribution in 0 to 8. An 80x80 cell gathers at most the weight of 6,400 full samples, 1,638,400 weight units, and the rounding of the weights adds at most half a unit for each of the 25,600 samples that reach a node, 1,651,200 in all. The rounding of the contributions adds at most another half unit a sample. The I and Q sums therefore stay within 4 x 1,651,200 + 12,800 = 6,617,600 of zero, against 8,388,607 for 24 bits, and the weight sum within 1,651,200 / 32 + 12,800 = 64,400, against 65,535, so nothing wraps at the 1280x960 frame. A cell of more than 6,400 pixels is outside this bound and its sums can wrap.

Blur
~~~~

Each bin b has coefficients c0 to c3 (12 bits, unsigned) and a shift s (0 to 15). The kernel is (c3, c2, c1, c0, c1, c2, c3). The horizontal pass replaces each row of the I and Q fields, and then the vertical pass each column::

    out[k] = sat24((sum over t = -3 to 3 of c[|t|] * in[k + t]) >>> s)

where in[k + t] is zero outside the grid and sat24 clamps to -2^23 to 2^23 - 1. The weight fields are not blurred. While reading the words, the blur sums the weight fields of each bin's 192 cells into ``WEIGHT_TOTAL``.

Slice
~~~~~

A replayed sample has the position, fractions and weights w[c] of the rules above. Partition p reads, for each of its bins b = 2p and 2p+1, the word W[b][c] of each corner from the slice buffer, and forms

    P_I = (sum over b and c of W[b][c].I * w[c]) >>> 8

in 28 bits, and P_Q alike. The sum of eight products of a 24-bit field and a weight of at most 256 needs no more than 28 bits after the shift, so it never wraps. The top adds the four partial sums (30 bits), shifts the total right by ``EST_SHIFT``, subtracts it from the sample's I (and Q) and saturates to 16 bits:

    out_I = sat16(I - ((P0_I + P1_I + P2_I + P3_I) >>> EST_SHIFT))

All shifts are arithmetic and round towards minus infinity. Every replayed sample is corrected, whatever its flags. Before the first swap after a reset the slice buffer holds the zeros of the bank clear, so the estimate is zero and samples pass unchanged.

Pipeline
--------

Each partition works in two-cycle slots. In one slot each bank is accessed at most twice, by one pipeline.

Splat read-modify-write
~~~~~~~~~~~~~~~~~~~~~~~

The top takes one live sample from the elastic buffer every two cycles, computes its cell, fractions and weights, selects the bin and broadcasts the sample. Only the owning partition sees ``splat_valid``. The top issues splat requests only in the first cycle of its two-cycle slot, so they reach a partition an even number of cycles apart.

The four corners of a sample always have four parities, so each of the four splat-buffer banks sees one read and one write per sample. In the partition, with the request registered at edge 0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - 0
     - request registered
   * - 1
     - the SRAM takes the read address, formed from the request register; the products I*w and Q*w are registered in carry-save form
   * - 2
     - SRAM read data registered (bank data register); the rounded contributions and the weight eighths registered
   * - 3
     - sum registered in the bank's write-data register, with the write address: the bank data, or the sum of the previous request when it wrote the same word, plus the contribution
   * - 4
     - the SRAM takes the write

A request's read is at edge 1 and its write at edge 4, three cycles later. The next request's read is at edge 3, before the previous write lands, so when both address the same word the sum of the previous request is forwarded in place of the bank data. A request two slots earlier was written at its edge 4, which is this request's edge 0 at the latest, before this request reads at its edge 1, so one level of forwarding is enough. Back-to-back samples normally hit the same four cells (a line of 80 pixels stays in one cell pair), so forwarding is the normal path.

The critical cycle runs from the bank data register and the forwarding select, which is registered a cycle earlier from the address compare, through a 2:1 mux of 64 bits and three field adders (24, 24 and 16 bits) into the sum register. Reads land at odd edges and writes at even edges of the same bank, so the single port never takes both in one cycle.

Slice
~~~~~

Every replayed sample is broadcast to all four partitions. A partition reads its four slice-buffer banks for bin 2k in the first cycle and for bin 2k+1 in the second. A swizzle by the parity of the upper-left node brings the word of corner c to lane c, and lane c multiplies it by w[c]. The lane products of both bins are summed in carry-save form and resolved by one final adder. The replay-to-output latency is budgeted as follows.

.. list-table::
   :header-rows: 1

   * - Stage
     - 4 lanes
     - 3 lanes
   * - replay input register
     - 1
     - 1
   * - coordinate and weight generation
     - 2
     - 2
   * - broadcast register in the top, input register in the partition
     - 2
     - 2
   * - bank address, SRAM read, bank data register for bin 2k
     - 2
     - 2
   * - bin 2k+1, one cycle later in the same single-port bank
     - 1
     - 1
   * - third product cycle at 3 lanes
     - 0
     - 1
   * - multiply, carry-save sum of the lane products, final add
     - 3
     - 3
   * - partial-sum register in the partition, input register in the top
     - 2
     - 2
   * - four-way add, then scale, subtract and saturate
     - 2
     - 2
   * - output register, queue bypassed
     - 1
     - 1
   * - total
     - 16
     - 17

The limit is 18 cycles at either lane count.

Blur and swap
~~~~~~~~~~~~~

When a live sub-frame has been splatted and the slice pipeline is empty, each partition blurs both of its bins in the splat buffer in place, through a 16-word line buffer. The horizontal pass loads a row into the line buffer, and each lane then computes one output over seven cycles, one tap a cycle, writing it back to the bank. The vertical pass does the same column by column. Taps outside the grid are zero. With four lanes a row of 16 outputs takes 28 MAC cycles and a column of 12 takes 21, so the MAC work is 2 bins x (12 x 28 + 16 x 21) = 1,344 cycles. Loads and write-backs add to this. The blur of both bins takes at most 2,600 cycles at four lanes and 3,500 at three.

The top then swaps the buffers, sets ``LAYERS_VALID``, reopens the replay port and starts the clear of the new splat buffer, 128 writes per bank, in parallel. Live samples resume when the clear is done. Blanking after each live sub-frame must therefore be at least 2,800 cycles at four lanes for the elastic buffer not to fill. At 1280x960 and 60 depth frames per second the demodulator leaves far more.

Sub-frame sequence
~~~~~~~~~~~~~~~~~~

The top counts live samples as the splat unit takes them from the elastic buffer, and replayed samples as they are accepted. The sequencer holds:

- ``LAYERS_VALID``, cleared by reset and set at every swap;
- the replay port state, open or closed;
- whether a replayed sub-frame is in progress (its first sample accepted, its last not yet).

The blur starts when all of the following hold: the last sample of the live sub-frame has been issued and its writes have landed, every issued slice has returned its partial sums, and no replayed sub-frame is in progress. If ``LAYERS_VALID`` is set, the replay port must also be closed, that is, one full replayed sub-frame has been accepted since the last swap. If ``LAYERS_VALID`` is clear and the replay port is open with no sub-frame in progress, the port is closed first and the check is made again in the next cycle, so a sample accepted in that cycle starts a sub-frame that is then waited for. The replay port reopens at each swap.

After a core reset both ports discard the position count until a sample with ``tuser`` high arrives. Live samples before it are dropped after the elastic buffer. Replayed samples before it go through the slice pipeline with a zero estimate, so order is kept.

Elastic buffer
~~~~~~~~~~~~~~

The live port writes into four ``fakeram_256x64`` macros, interleaved by entry index (entry e in macro e mod 4 at address e div 4). An entry holds ``tdata``, ``tuser`` and ``tlast`` (50 bits). The splat side reads one entry every two cycles. A write that meets a read on the same macro waits in a staging queue of four flip-flop entries, and the staging queue writes its oldest entry when that macro is free. Reads are served from the macros only, so an entry is read no earlier than the cycle after it is written. Since writes move to the next macro every cycle and reads every two cycles, a write meets a read on at most one of every two reads, and the staging queue never holds more than two entries. ``live_tready`` is registered. It is computed from the count of entries held (staging queue included) and the transfer in the same cycle, so the buffer fills to exactly 1,024 entries and never more.

Output queue and credits
~~~~~~~~~~~~~~~~~~~~~~~~

A corrected sample goes straight to the output register when the queue is empty and the register is free or being emptied, and into a 16-entry queue otherwise. The replay port holds one credit for each queue place: a credit is taken when a replayed sample is accepted and returned when a sample leaves the output register. A sample accepted with a credit always finds a place, so ``out_tready`` can stall the output for any time without stalling the SRAM pipeline. Sixteen places cover the 8 to 9 samples in flight over the 16- or 17-cycle latency with a margin for the credit return path.

Partition interface
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``splat_valid``
     - in
     - 1
     - splat request for this partition
   * - ``splat_bin``
     - in
     - 1
     - local bin (0 for bin 2k, 1 for 2k+1)
   * - ``splat_x``, ``splat_y``
     - in
     - 4, 4
     - upper-left node, column 0 to 14 and row 0 to 10
   * - ``splat_weight``
     - in
     - 36
     - w[c] in bits [9c+8:9c]
   * - ``splat_i``, ``splat_q``
     - in
     - 16, 16
     - sample I and Q
   * - ``slice_valid``
     - in
     - 1
     - slice request, to every partition
   * - ``slice_x``, ``slice_y``, ``slice_weight``
     - in
     - 4, 4, 36
     - as for splat
   * - ``psum_valid``
     - out
     - 1
     - partial sums valid, a fixed number of cycles after ``slice_valid``
   * - ``psum_i``, ``psum_q``
     - out
     - 28, 28
     - partial sums
   * - ``ctl_buffer``
     - in
     - 1
     - physical buffer that is the splat buffer
   * - ``ctl_blur_start``, ``ctl_clear_start``
     - in
     - 1, 1
     - one-cycle pulses: blur both bins of the splat buffer, clear the splat buffer
   * - ``ctl_blur_done``, ``ctl_clear_done``
     - out
     - 1, 1
     - one-cycle pulses when that work is finished
   * - ``ctl_idle``
     - out
     - 1
     - no request in flight and no blur or clear running; low during reset and the clear after it
   * - ``cbus_select``, ``cbus_valid``, ``cbus_write``
     - in
     - 1, 1, 1
     - register access to this partition
   * - ``cbus_addr``, ``cbus_wdata``
     - in
     - 13, 32
     - local index and write data
   * - ``cbus_rvalid``, ``cbus_rdata``
     - out
     - 1, 32
     - one-cycle completion pulse of every access, with read data (zero for writes)
   * - ``fsbus_in_data``, ``fsbus_in_ctrl``
     - in
     - 256, 16
     - pass-through input, west edge
   * - ``fsbus_out_data``, ``fsbus_out_ctrl``
     - out
     - 256, 16
     - pass-through output, east edge, one register stage later
   * - ``core_clk``, ``fab_clk``, ``core_rst_n``, ``fab_rst_n``
     - in
     - 1 each
     - clocks and the synchronised, active-low resets from the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 5, 5
     - scan enable, chains 0 to 3 on ``core_clk`` and chain 4 on ``fab_clk``

After its reset the partition clears all eight banks (128 writes each, in parallel) and raises ``ctl_idle``. The top keeps the stream ports closed until every partition is idle. Between partitions the rules are:

- splat requests arrive an even number of cycles apart, at least two;
- slice requests arrive at least two cycles apart with four lanes and three with three;
- ``ctl_blur_start`` comes only with no request in flight, and no request comes until ``ctl_blur_done``;
- ``ctl_clear_start`` comes at least one cycle after ``ctl_buffer`` changes, and splat requests wait for ``ctl_clear_done``; slice requests may run during the clear, since they use the other buffer;
- a bank read on the register bus comes only while no request, blur or clear is in flight.

The partition's local register index: 0x000 + 4l ``BLUR_COEF_LO``, 0x001 + 4l ``BLUR_COEF_HI``, 0x002 + 4l ``BLUR_SHIFT`` for local bin l, 0x008 + l ``WEIGHT_TOTAL``, and 0x1000 + bits [10:0] of the top's ``BANK`` index for bank words.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The top registers every spine signal in a register group above each partition's spine and registers the partial sums there, so spine wires are short. The partition's budgets are set from that: inputs on ``core_clk`` arrive 300 ps after the clock and outputs must leave 300 ps before it. On the pass-through, partition 0 is fed straight from the top's west port, whose budget is 500 ps, and partition 3 drives the east port, which must leave 500 ps before the clock. With port buffers and about 10 um of wire in the top, the partition takes 600 ps for ``fsbus_in_*`` and 550 ps for ``fsbus_out_*``. Partitions 1 to 3 are fed from the previous partition's register across a 6 um channel, which is far inside this.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - Use
   * - ``fakeram7_128x64``
     - 8 per partition, 32 in all
     - ``sce_bank_ram``
     - banks
   * - ``fakeram_256x64``
     - 4
     - ``sce_ebuf_ram``
     - elastic buffer

The kit has no behavioural model of ``fakeram7_128x64`` and its model of ``fakeram_256x64`` ORs written data into the word, so the project has its own models of both. A read returns the word as it was before a write in the same cycle. The SRAM Liberty is typical only, so SRAM timing carries a 10% derate. The SRAM data output has 218 ps clock-to-output at the typical corner and the inputs need 50 ps of setup and 50 ps of hold, so every SRAM output is registered at once and every input comes from a register through no more than the address and source mux.

Clock gates (``sce_clock_gate``, the kit's ``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``) and synchronisers (``sce_sync`` for data, ``sce_reset_sync`` for resets) are wrappers too.

Floorplan
---------

The die is 400 um wide. The four partitions sit on a 100 um pitch (94 um wide with a 6 um channel), 3 um from each side edge, in one row along the south edge, so every partition sees the same phase of the 50 um bump grid. The top's strip runs along the north edge.

- Partition: the eight banks stand in two columns of four at the west and east edges, pins facing the centre (the west column mirrored). Each column holds two parities of each buffer, so splat and slice traffic spread over both sides. The splat unit, MAC lanes and blur sequencer sit in the centre. The pass-through crosses at mid-height between the second and third bank of each column, with its register stage in the centre, and its pins are on the west and east edges in matching order. Spine pins are centred on the north edge. Signals route on M2 to M6.
- Top: the strip holds the four elastic-buffer macros, upright, clear of every partition's spine pins: one at the die's west end and one centred above each of the three channels, with a 16 um routing band below them. Turned, a macro's M4 pins face north or south behind its own M1 to M4 obstruction, and the router reaches them only through access designed in a hook (an access point on each pin with an edge via, and detailed routing with ``-no_pin_access``), which routes clean on one macro. With four turned macros the full top did not clear global routing, and neither did upright macros without the band (runs/top_floorplan_attempts.rst), so the strip is as tall as an upright macro and the band. Stream and register ports are on the north edge and the frame-store bus on the west and east edges. Signals route on M2 to M7. A strip at 54% was tried once more after release 1.0, with turned macros between spine pins packed to the east, the elastic buffer as a chain and the returns combined on the way. It did not clear global routing either, because every stretch between spine groups must still carry about 680 east-west nets past a macro against about 630 free tracks (runs/top_strip_floorplan.rst), so the design stays as described here.
- M8 and M9 carry only power.

Sizes
~~~~~

Each level is sized from its scan netlist, with the SRAM hold buffers and an allowance for tree and repair growth, and corrected once after the first full pass.

The plan's first cell estimates (partition about 24,000, top about 12,000, 108,000 in all) are corrected to the sizes measured with ``MAC_LANES`` at 4, which the 550 Msample/s replay rate needs: the partition has about 38,000 cells synthesized and 44,000 routed, the top about 17,000 and 23,000, so the engine has about 200,000 routed cells. The sign-off cell ceilings of 48,000 and 24,000, which its size check multiplies by 1.5, cover both levels.

- Partition: the banks take 8 x 16.72 x 21.6 = 2,889 um2. The plan's first estimate was 24,000 cells of about 0.10 um2 and a core of about 94 x 119 um. The first scan netlist has 38,162 cells of 5,502 um2 (the eight 24x12 lane multipliers, the eight 16x9 splat multipliers and 4,555 flip-flops make most of it), so the first full pass was sized at 94 x 203.04 um with about 2,900 hold buffers and 15% growth. Its routed ECO database held 43,871 cells, and cells, taps and banks of 9,046 um2. The outline was then frozen at 94 x 194.4 um, whose 91.84 x 190.08 um core holds that area at 51.8%. The pass-through gap between the second and third banks is 34.56 um at that height.
- Top: the plan gave about 12,000 cells of 0.10 um2 with 15% growth (1,380 um2) and the four elastic-buffer macros 4 x 16.72 x 42.0 = 2,809 um2, which at 54% is a strip 400 um wide and about 20 um tall, enough for turned macros. Turned macros could not be routed in the full top, so the strip must hold an upright macro of 42.0 um. Over an upright macro only M6 runs east and west, and up to 940 nets cross the strip beside the macro above the middle channel, so a band of 16 um of full rows is left below the macros for them (about 38 horizontal tracks a micron on M2, M4 and M6, with a fifth in reserve). Without the band, global routing of the top did not clear its overflow. The strip is therefore 216 rows, 58.32 um. The top's netlist has about 17,000 cells, and the strip is under a third full, a miss of the 54% target that follows from the macro height and the band and is recorded in runs/. The die is 400 x 261.63 um over the first pass's partitions of 203.04 um, and 400 x 252.99 um over the frozen 194.4 um. The channels and side margins hold only port buffers and repeaters and are not counted.

SRAM access rates
~~~~~~~~~~~~~~~~~

A slice bank is read twice per two-cycle slot, 1.0 access per cycle. A splat bank sees one read and one write for the quarter of the samples that its partition owns, 0.25 per cycle. The roles change only at a swap, so for a whole sub-frame, which is the steady state for the grid, each slice bank runs at 1.0 access per cycle and draws 3.0 mW. Sign-off gives every bank that slice figure, 3.0 mW, and not the 0.625-per-cycle average over the two roles (1.875 mW), which would understate the drop around the slice banks. An elastic-buffer macro sees one write and one read per sample over four macros, 0.25 per cycle, 1.125 mW of the 4.5 mW estimate. These powers are estimates.

Power virus
~~~~~~~~~~~

The power-virus load is the testbench's ``workload`` run, and power is taken in a window inside its third replayed sub-frame, with the third live sub-frame splatting beside it (13,065 to 15,792 ns of the run).

- Both streams run at full rate: the bench measures 550.06 Msample/s on the live and on the replay port in that window, one sample every two cycles each, with ``out_tready`` always high.
- I and Q are uniformly random 16-bit values, and the coarse range is uniformly random over 12 bits against the reset thresholds (512 x k). Of the 1,500 live samples in the window, the bins get 206, 198, 190, 201, 179, 178, 178 and 170, and 177 carry flag bit 0, which keeps them out of the splat. The run fails if a bin gets under half of an even share.
- The frame-store bus toggles every data and control bit in every ``fab_clk`` cycle, 2,727 of 2,727 cycles in the window. The run fails on any cycle without a full toggle.

IR budget
~~~~~~~~~

The limit is 3% of 0.63 V (19 mV) at 1.25 times power-virus power. Static drop is linear in current, so sign-off at the power virus itself allows 2.4%, shared as 1.9% for the top (bumps to the partitions' M6 pins and to the top's own cells) and 0.5% for the partition (M6 pins to M1 rails).

Test
----

Every flip-flop except the reset synchronisers' is a scan flip-flop. Synthesis maps to ``DFFHQNx1``, and a script swaps each for ``SDFHx1`` after synthesis. Chains never mix clocks. Register groups with an enable are behind ``sce_clock_gate``: the line buffer, the MAC lanes, the splat and slice pipelines, the register files and the elastic-buffer staging. The pass-through is not gated.
