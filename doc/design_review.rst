Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it and reported only faults that they could show with a failing case. A second reading of the plan added cases S1 to S3. Each row gives the fix now in the specification and the test or run that covers it.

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
     - IR sign-off is to be run for both buffer assignments with slice banks at 3.0 mW and splat banks at 0.75 mW. The locked power figure allows one value per macro, so this stays open until a sign-off run per assignment is set up.
     - open: listed in signoff/pending until the IR runs per assignment exist
