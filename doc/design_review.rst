Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show with a failing case. A second reading of the plan added cases S1 to S3, a review of the first routed pass, read from its records, pictures and constraints, added P1 to P8, the reviews of the strip plan after release 1.0 added T1 to T10, and a review of the repaired register port, from its specification, constraints and RTL with directed simulations, added U1 to U3. Each row gives the fix and the test or run that covers it. The strip plan was withdrawn after its attempt, so T1 to T10 describe that attempt and not the design on main.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A replayed sample has bin 2k data at edge 7 and bin 2k+1 data at edge 8, since both bins share one single-port bank. With separate lane-accumulate and four-lane-sum stages the latency was 18 cycles at 4 lanes and 19 at 3.
     - high
     - The second-bin cycle is in the latency table, lane accumulate and four-lane sum are one carry-save stage, and the output queue is bypassed when empty: 16 cycles at 4 lanes, 17 at 3.
     - bench run ``latency`` (figure ``replay_latency_cycles``), and ``make lanes3`` at three lanes
   * - R2
     - An output stall near the end of a sub-frame delays replay k-1 past the end of live k, so the blur would start while slice still uses the lanes. In the opposite order replay k would be corrected with the layers of k-1.
     - high
     - The blur waits for the last splat write and an empty slice pipeline. The replay port closes after each replayed sub-frame and reopens at the next swap.
     - bench run ``stall`` (long ``out_tready`` stall, replay ahead of live)
   * - R3
     - A core reset in mid-frame leaves partial sums in the splat buffer, and after power-up the first swap waits for a replay that waits for the swap.
     - high
     - All banks are cleared after every core reset before ``tready`` rises. ``LAYERS_VALID`` records whether the slice buffer holds layers, and the first swap does not wait for a replay while it is clear.
     - bench runs ``resets`` and ``first_swap``; gate simulation from random memory contents at sign-off
   * - R4
     - With the register file's clock gate closed, a held reset never reaches the registers.
     - high
     - Every clock-gate enable is ORed with its domain's distributed reset.
     - bench run ``registers`` (reset values after a reset with all gates idle), and the four-state reset simulation
   * - R5
     - With channels and margins counted as top area, 54% leaves a strip too low for a turned 256x64 macro.
     - high
     - The top's utilization is measured over the strip only. The routing trial showed that no pin of a turned macro can be reached, so the macros stand upright with a 16 um routing band below them, the strip is 58.32 um tall, and the utilization miss is recorded.
     - ``make sce-ebuf-trial`` and its run record, the top's placement report
   * - R6
     - Four turned elastic-buffer macros end to end cover the spine pins of one or two partitions.
     - high
     - The macros sit upright, one at the west end and one above each channel, clear of every spine.
     - the floorplan check in CI (keep-outs), the top's placement run
   * - R7
     - SRAM power at one access a cycle for every macro, plus the kit's placeholder tables, exceeds the top's IR share before any logic.
     - high
     - SRAM power is scaled by the access rate in an active sub-frame, the placeholder tables are removed from a run-time Liberty copy, and the split is 1.9% for the top and 0.5% for the partition.
     - sign-off ``power`` and ``ir`` at both levels, the workload run, an early grid estimate in runs/
   * - R8
     - At 80-pixel cells the sample at x = 1279 has its upper-left node in column 15, so two corners fall in one single-port bank or wrap.
     - high
     - The upper-left node is clamped to columns 0 to 14 and rows 0 to 10 and the fraction saturates.
     - bench run ``grid`` (frame corners and edges at odd and even cell sizes)
   * - R9
     - A 16-bit weight sum in weight units overflows after 256 full samples, and full-precision I sums need 37 bits.
     - medium
     - The weight sum is kept in eighths of a sample and each I/Q contribution is rounded at bit 13.
     - ``make model-test`` (a full 1280x960 sub-frame of full-scale samples), bench runs ``grid`` and ``cells`` (large sums at the bench's frame sizes)
   * - R10
     - A core reset just after an edge leaves ``tready`` high for two more edges, so samples are accepted and lost. Frame-store words after a fab reset are dropped without notice.
     - medium
     - ``tready`` and ``reg_ack`` are ANDed with the asynchronously cleared synchroniser output. The interface note states which frame-store words are dropped.
     - bench runs ``resets`` and ``reset_all``
   * - R11
     - ``scan_en`` held by case analysis in both modes is never timed.
     - medium
     - Only ``test_mode`` is held in ``shift``, and ``scan_en`` has a 3.0 ns input budget there.
     - sign-off timing in ``shift``, the scan shift simulation
   * - R12
     - Sizes from the first synthesis miss utilization once scan, hold buffers and repair are added.
     - medium
     - Each level is sized from its scan netlist with the hold buffers and a growth allowance, and corrected once after the first full pass.
     - the utilization script on the first routed database
   * - S1
     - After a reset, live sub-frame 0 ends while an older replayed sub-frame P is half done. The first swap does not wait, so the rest of P is corrected with layers 0, and every later sub-frame is paired with the next one's layers until the next reset.
     - high
     - Before the first swap, a replayed sub-frame in progress is finished uncorrected. If none has started, the replay port closes until the first swap.
     - bench run ``first_swap``
   * - S2
     - A core reset in mid-sub-frame with the sources not reset: the restarted sample count ends in the middle of the next sub-frame, and every later swap falls inside a sub-frame.
     - high
     - After a core reset each stream port ignores samples up to the next ``tuser`` (live dropped, replay passed unchanged), and counting starts there.
     - bench run ``resets`` (sources continue through the reset)
   * - S3
     - Sign-off gives every bank the average of its two roles (1.875 mW), but roles change only at a swap, so within a sub-frame each slice bank draws 3.0 mW and the local drop around it is understated.
     - medium
     - Every bank is signed off at 3.0 mW, the slice role, since a slice bank keeps that rate for a whole sub-frame.
     - sign-off ``power`` and ``ir`` of the partition at the frozen outline
   * - P1
     - The top's strip is 25.6% full against 54%. Upright 256x64 macros put a 42 um floor under it, and the four macros are spread over the whole 400 um.
     - high
     - Three further floorplans were tried (runs/top_floorplan_attempts.rst): turned macros with pin access designed in a hook, proved on one macro; upright macros without the routing band and clear of the middle, which did not clear global routing; and the full top with four turned macros together near the live port, which came within 151 overflowed tiles in global routing but did not clear them. The top stays on its best routed floorplan, upright with the band, and the utilization and die area stay in signoff/pending with that figure and its cause.
     - ``make sce-ebuf-trial``, ``make sce-ebuf-access-cases``, the floorplan runs in runs/, sign-off ``goals``
   * - P2
     - Flat timing fails hold by 9.3 ps on partial sums from ``u_part3`` and a register-bus read from ``u_part0``, which the top's run on the partition's views passes.
     - high
     - Two causes. The flat check read the top's SPEF again after the partitions', which cut 2,456 boundary nets back to their top halves; each SPEF is now read once and the check fails on any partially annotated net. The views' clock-to-output arcs were built from the late side (the upper end of each pin's capacitance range) and read hold about 7 ps better than flat timing; the views are now written with the ranges closed to their lower end. A third cause moved the port budgets. The top's run sees partitions and SRAMs as blocks, so its budgets count from the mean clock arrival of the top's own registers, while in the flat netlist the partitions' registers joined that mean (``core_clk`` at 626 ps against 541 ps at SS). Flat timing now reads the wires first and takes each reference among the top's registers only, with the sign-off helper's own measurement. On the first pass's databases the out_tready paths then meet setup at func slow (+3.6 ps, from -15.5), and the one hold miss left at func fast (-2.6 ps on ``live_tvalid``) is the top run's own, which P4 covers. On the top rebuilt at the frozen outline, flat hold still found spine-to-``u_part0`` paths up to 6.4 ps short at FF that the top's run on the views passed. The last cause was in the views: ``write_timing_model`` ignores the derates, so each setup and hold arc at a partition input held nominal clock and data delays, while flat timing derates the partition's own clock and data paths (hold arc of ``splat_weight[3]`` 121.7 ps at FF, against 141.8 ps for the partition alone with its derates). Each view is now written in two sessions a corner, the first measuring every input's setup and hold constraint with the derates and the second writing those values into the model's arcs. The top rebuilt on these views sees the boundary misses itself and repairs them, and flat timing passes setup and hold in both modes at both corners (runs/top_views_derated.rst).
     - ``make flat-timing`` and its cases ``flat_timing_top_spef_again`` and ``flat_timing_reference_no_top_register``; ``make view-arcs-cases``
   * - P3
     - The partition's registers are clocked 298 to 434 ps after its pin at SS (136 ps across all flip-flops), and the top's registers sit behind many delay stages to match, so long non-common clock paths under 5% OCV cost margin at every boundary.
     - medium
     - Targets at SS on the routed databases: partition flip-flops within 100 ps of each other with a mean of at most 350 ps, port-path flip-flops within 50 ps; the top's spine registers within 40 ps of the partitions' port registers. The partition at the frozen outline meets its targets (92.2 ps, 328.5 ps and 44.1 ps on its final database, against 136.3, 338.9 and 49.5 on the first pass; runs/partition_frozen_outline.rst). The first pass's top met its own (+15 to +39 ps). The top rebuilt on the new partition misses it (+72.5 ps at ``u_part0`` on its first build, +48.0 to +66.3 ps on all four after its rebuild on the derated views), since the delay at its root balances the mean of all spine groups and the groups spread over 35 ps (runs/top_frozen_outline.rst, runs/top_views_derated.rst). The tree stage now gives each spine group's broadcast registers buffers of their own until they lie within 10 ps of their own partition's port registers. On placement estimates the groups of the turned-SRAM floorplan read 21 ps late to 26 ps early before it and 21 ps late to 1 ps early after it. It added 18 and 55 clock buffers on two floorplans, and the hold buffers changed by +89 and -6 (runs/top_strip_floorplan.rst). The offsets on a routed top are still to be measured. The hold that these offsets cost at the boundaries is now repaired by the top itself, since its views carry the partition's derated clock paths (P2).
     - ``make layout-checks`` (clock tree figures)
   * - P4
     - Top hold -2.6 ps at FF on ``live_tvalid`` to ``u_live.input_valid``, left by the ECO's clock-pin buffer.
     - medium
     - The ECO's hold margin is 6 ps, above the 3.8 ps by which its estimates read better than sign-off, at both levels. The partition's ECO at the frozen outline then read +5.2 ps of hold at FF after extraction. The top rebuilt on that partition had to reroute every net in its ECO, which moved the elastic-buffer SRAMs' pin nets by up to 14 ps, beyond that margin (runs/top_frozen_outline.rst). A second ECO round now repairs the first round's extracted database and reroutes only the nets that it changes, with 16 ps more hold margin at those SRAMs' inputs, where the estimates read 14.3 to 14.5 ps better than extraction. The top rebuilt on the derated views then passes setup and hold in sign-off (runs/top_views_derated.rst).
     - sign-off ``slack`` at both levels
   * - P5
     - No map shows the engine's drop at 1.25 times power-virus power: each level has its own map at 1x, and the top lumps each partition at its centre.
     - high
     - ``make ir-engine`` adds the partition's own drop to the top's drop at each instance's supply pins and scales both by 1.25, and draws one map per rail with its worst point against 19 mV. On the rebuilt top's and the partition's sign-off runs the worst points are 13.65 mV on VDD (in ``u_part0``) and 12.21 mV on VSS, estimates resting on the specification's SRAM power, so no hot spot needed clearing.
     - ``make ir-engine`` and ``make ir-engine-cases``
   * - P6
     - The plan's cell sizes (24,000 and 12,000) are half of what four MAC lanes synthesize to.
     - low
     - The specification gives the measured sizes (about 38,000 and 17,000 synthesized, 44,000 and 23,000 routed). The sign-off cell ceilings, 48,000 and 24,000, cover both.
     - sign-off ``size`` at both levels
   * - P7
     - The frame-store budgets count from the top's ``fab_clk`` registers, clocked 60 ps after the partitions', but the integrator needs the latency at the registers that capture and launch the bus.
     - medium
     - The integration notes give the ``fab_clk`` latency at ``u_part0``'s capture and ``u_part3``'s launch registers at SS and FF, and the reason for the offset, measured on the routed top that the README's figures describe.
     - ``make fab-latency`` and its case
   * - P8
     - ``make signoff`` has never run in one go.
     - medium
     - It runs from a clean checkout at one commit, and the README's figures are taken from that run. Two earlier attempts were stopped, at 2f8bd73 when the top's ECO failed at that commit and at f08d45e after its partition ECO was lost to a stop meant for another run and to the out-of-memory killer with three routing runs on the machine. A clean checkout at d23f64c then ran ``make signoff`` to the end in 5 h 13 min at 8 threads. Both levels came out byte-identical to the build folder, the partition gave SIGNOFF PASS and the top SIGNOFF OPEN on its die-area goal, and the only failing step was the strip utilization, which the pending list holds (runs/clean_checkout_signoff.rst). A second clean run at 5603ad7, the release commit, gave the same databases and figures.
     - ``make signoff`` at d23f64c and at 5603ad7

Review of the strip plan after release 1.0
------------------------------------------

The plan for the top's strip after release 1.0 was reviewed twice before its RTL was written. A first reviewer read the plan with the requirements and the landed design and found T1 to T5. The specification's floorplan, top and test sections were then changed, and a second reviewer, given only the requirements and the changed specification, found T6 to T9. T10 came up when the RTL change was planned against the testbench. Each row gives the fix that the attempt made and the test or run that covered it there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Read a bank word of ``u_part0`` (0x0000_00F0), then a weight total of ``u_part1`` (0x0000_0F00). An OR of the spine groups' read registers returns 0x0000_0FF0, because each register is clock-gated, unreset and keeps its last value. The same happens after a core reset and in an elastic-buffer read chain from the second sample on.
     - high
     - A contributor to an OR drives zeros unless its own registered valid is set, and its register is reset. This holds for the register read data and for the elastic buffer's read data registers.
     - extra bench ``tb/sce_strip_tb.sv`` at 48ca19b: reads of every ordered pair of partitions with disjoint patterns, reads after each reset; bench runs ``workload`` and ``elastic`` at full live rate against the model
   * - T2
     - The live front end counts a read three cycles after it starts and guards the end of a sub-frame on one read in flight. One more stage in the read chain makes the guard read the previous sample's ``tlast``, so the first sample of sub-frame n+1 is splatted into sub-frame n, and a guard that waits instead halves the live rate.
     - high
     - The chain keeps the read timing: the macro's own read data register takes the place of the central one, and the ORed data reaches the front end three cycles after the read starts.
     - extra bench runs across sub-frame boundaries at full live rate against the model; the bench's 550 Msample/s figure
   * - T3
     - Two carry-propagate adds in series with about 173 um of wire, a path of the kind that missed by 34.9 ps in the fourth turned floorplan. Pair adds at the ``u_part0``/``u_part1`` boundary would also send ``u_part1``'s sums west and back.
     - medium
     - The pair adds sit in ``g_spine[1]`` and ``g_spine[2]``, and ``sce_correct`` between them. The two adds share the cycle of the former four-way add (T10), whose budget is stated in the specification.
     - timing of the top's candidates at placement and after the tree; bit-exact sums in every bench run against the model
   * - T4
     - Three lanes take 17 cycles today, so a narrowed broadcast (one cycle) and a combine stage (one more) would give 19 against 18.
     - medium
     - No cycle is added at all (T10).
     - bench run ``latency`` and ``make lanes3``
   * - T5
     - Splat and slice sharing one bus on alternate cycles: at three lanes a slice every 3 cycles changes phase, so slices could issue only every 4 cycles (275 Msample/s against 295), and at four lanes a stall can move the replay slot onto the splat phase.
     - medium
     - The broadcast is not narrowed.
     - nothing to test, the candidate was dropped
   * - T6
     - At release 1.0's 5,923 um2 the strip reads 51.7% at 106 rows, outside 54% within 2 points, and the specification gave 106 rows as the size.
     - medium
     - The die goal sets a ceiling of 106 rows (one empty row under the north edge makes the die 223.29 um). The row count is taken from the changed top's own area, which for release 1.0's area is 98 to 105 rows.
     - ``make layout-checks-sce`` (strip utilization) and sign-off ``goals`` on the new top
   * - T7
     - Counting only the entries in the SRAMs and write registers leaves out the live input register. From 1,022 entries held with nothing read, three transfers are accepted before ``live_tready`` falls, and the 1,025th overwrites entry 0 before it is read.
     - medium
     - The count rises with every transfer accepted at the port and falls when a read starts. A freed place is reused no earlier than two cycles after its read reached the macro.
     - extra bench run that fills the buffer at one sample a cycle and checks that exactly 1,024 are accepted; bench run ``elastic``
   * - T8
     - The pair-add cycle has no budget, and balancing a spine group up to 40 ps after a partition whose port registers lie 66 ps after it would start its launch registers up to 106 ps late, leaving about 739 ps for two adds and 150 um of wire.
     - medium
     - The budget is stated (about 840 ps of nominal delay). Only a group's broadcast registers are moved to their partition. Its return registers and the total register stay on the common tree.
     - timing after the tree and at global route on the top's candidates; sign-off ``slack``
   * - T9
     - The test section still listed the removed staging queue among the gated groups. A read data register gated on its own read keeps its word, so reading macro 0 (A) and then macro 1 (B) gives A OR B at the front end.
     - low
     - Each write register is gated on its own macro select, and a read data register that must return to zero is loaded every cycle or kept open in the cycle after its read.
     - full-rate live traffic against the model in the bench and the extra bench
   * - T10
     - The plan allowed one added cycle of latency for a register after the pair adds, but the testbench holds the design to the 16 and 17 cycles of the latency table.
     - medium
     - The pair adds and the two-way add stay in one cycle, and a register after them is not used. Pairs in carry-save form would be as wide as the two sums they carry, so they gain nothing in the demand table.
     - bench run ``latency`` and ``make lanes3``
   * - U1
     - Both resets fall while a ``CELL_SIZE`` write is in its divide, the core reset held 3 ``cfg_clk`` cycles. With 0.8 ns on the core reset's way into the link's synchroniser and on the link request's way into the core's, both within their 900 ps bounds, the core leaves reset still seeing the dropped request and performs the write again. A read then returns 0x1010 for 0x5050, at 6 of 9 ``core_clk`` phases.
     - medium
     - The core reset's minimum is 4 ``core_clk`` cycles, and 3 ``cfg_clk`` cycles plus 2 ns, derived in the specification from the two bounds. A core side that ignores the request after a reset until it has seen it low would remove the bound from the minimum, and is not in this pass.
     - bench runs ``register_port``, ``handshake_core`` and ``handshake_both`` at that minimum, at the nominal clocks and with ``cfg_clk`` at 909 ps and ``core_clk`` at 2 ns. The bench has no wire delays, so the bound itself rests on the constraints.
   * - U2
     - A write of ``CTRL`` is served, ``done`` is taken by the acknowledge synchroniser, and ``core_rst_n`` falls 0.1 ns later. The link's reset comes one ``cfg_clk`` edge after ``done``, so ``reg_ack`` rises inside the reset and the reset then clears ``CTRL``. The interface note said that a request not acknowledged when the reset starts is served after it.
     - medium
     - The interface note states that such an access can be acknowledged up to 3 ``cfg_clk`` cycles after the pin falls, that its write is undone by the reset, and that software programs the registers again after every core reset. Any handshake between two asynchronous clocks keeps such a window.
     - the bench's port monitor, which allows an acknowledge in a core reset only in its first 3 ``cfg_clk`` edges, in every run
   * - U3
     - The host raises a write of ``CTRL`` 1 ns after a ``cfg_clk`` edge and ``cfg_rst_n`` falls 2 ns later. At the next edge the port's registered reset is still low, so the port takes the request and passes it on. The host lowers ``reg_req`` in the reset, the core performs the write, and no acknowledge follows, although no port should accept a transfer while its logic is in reset.
     - low
     - The port side is reset by the cfg synchroniser's output itself, so at the first edge after the pin falls it takes no request, raises no link request and loads neither the acknowledge nor the read result. A request that is high at that edge is not taken until ``reg_req`` has been sampled low, so an acknowledge given before the reset cannot be repeated for the host's next request.
     - bench run ``register_port``, whose cfg-reset sweeps lower a held request at every edge of the reset and after it, and let the pin fall at every point of the cycle before a request is first sampled and 1 ps before a read's acknowledging edge, at the nominal clocks and with ``cfg_clk`` at 909 ps and ``core_clk`` at 2 ns, at four and three lanes

The attempt missed global routing in all nine of its floorplan candidates (runs/top_strip_floorplan.rst), so the plan was withdrawn and main carries release 1.0's design again. The fixes above were made and covered on the attempt's commits: the specification at 2aacc2f, the RTL at 797cf49 and the extra bench at 48ca19b, whose runs passed there. The extra bench left main with the RTL that it was written for. Its eight runs also pass on the release RTL, run once by hand. T6 and T8 were judged only at placement and after the tree, since no candidate was routed.
