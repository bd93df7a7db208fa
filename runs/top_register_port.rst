Top with the register port on cfg_clk
======================================

Five faults of the top level were found by driving the block from its ports at the nominal clocks on both lane counts. Four were in the register port. Its acknowledge was a level that crossed back from the core domain with no record on ``cfg_clk`` of which request it answered, so a reset of either side let a repeated or stale acknowledge reach ``reg_ack``, a read acknowledged inside a core reset carried zero, and the write flag, address and data were captured 1.82 ns after ``reg_req``, inside their 2.0 ns input budget. The fifth was in the raster counters: ``CELL_SIZE`` written during a sub-frame changed the ends that ``sce_coord`` compared with, so the sub-frame in flight never ended, or ended at a count of neither size.

Fix
---

- The register port's pins are registers on ``cfg_clk`` and get their 2.0 ns budgets there. The port side takes a request once, holds its fields in ``cfg_clk`` registers and passes it to the core domain over a four-phase link of its own. ``reg_ack`` and ``reg_rdata`` are ``cfg_clk`` registers loaded only when the link returns for the request that the port waits on.
- A cfg reset clears the port side only. A core reset clears the link through a synchroniser onto ``cfg_clk``, and the port raises the link request again. The core's read-result register is not cleared by reset.
- Each stream port's coordinate counter keeps its own copy of the cell size and both reciprocals for a whole sub-frame.

The crossings are the link request, the held fields, the done flag, the core reset into the link's synchroniser and the read result, each bounded at 900 ps in the constraints and listed in the sign-off configuration.

Tests
-----

The bench's register driver now launches from the rising edge of ``cfg_clk`` within the input budget, and its port monitor holds every acknowledge to a raised request not yet answered and ``reg_rdata`` to its last result. New runs reset the core, the cfg side and both at every phase of an access, at the nominal clocks and with ``cfg_clk`` at 909 ps and ``core_clk`` at 2 ns, let the fields settle at the edge of the budget, and write ``CELL_SIZE`` in flight on both ports. On the previous RTL (1585710), at four lanes:

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - First failure on the previous RTL
   * - acknowledge repeated after a core reset
     - ``register_port`` seed 11
     - ``reg_ack fell while reg_req was high`` at 522.9 ns
   * - read acknowledged in a core reset
     - ``handshake_core`` seed 13
     - ``read of 0008 returned 00000000, expected 000001b8`` at 1,236.0 ns
   * - stale acknowledge after a cfg reset
     - ``handshake_cfg`` seed 14
     - ``reg_ack rose with reg_req low`` at 8,401.6 ns
   * - fields at the edge of the budget
     - ``input_budget`` seed 16
     - ``read of 002c returned 0f84042f, expected 03dd0666`` at 2,011.6 ns
   * - ``CELL_SIZE`` in flight
     - ``cell_writes`` seed 17
     - output 1,160 wrong at 9,525.8 ns

These first failures were read with a copy of the bench without its new ``reg_rdata`` rule, which on the previous RTL fires first in every run. With the rule, every new run fails within 1.1 us. On the repaired RTL every run passes at four and three lanes, sign-off's bench, mutant and coverage checks pass (100% of lines and branches), and ``make lanes3`` passes with the new runs. The bench holds twelve runs, so the second ``random`` seed gave its place to ``register_port``.

A review of the repair from its specification, constraints and RTL, with directed simulations, found three more faults (design review U1 to U3). The core reset's minimum became 4 ``core_clk`` cycles, and 3 ``cfg_clk`` cycles plus 2 ns, to cover the two crossing bounds on the way from a core reset to the core's view of the link request. The interface note states the two others: an acknowledge can still come up to 3 ``cfg_clk`` cycles into a core reset for an access finished before it, and a request sampled at the first ``cfg_clk`` edge after ``cfg_rst_n`` falls can be performed without an acknowledge. The second is open, with its repair described in the design review.

Layout
------

The partition is unchanged. Rebuilt from its RTL on an empty build folder at 8 threads (2 h 40 min, with the top's flow beside it), its four views came out byte-identical to ``views/``, and its sign-off gave SIGNOFF PASS with 30 checks and ``record`` at 19 of 19. The bench's new register driver moved the power window to 13,080 to 15,807 ns, and the partition's power-virus power to 65.0 mW from 65.9 mW, within the record's 2%.

The top was built from synthesis on ``views/`` at 8 threads. A first run bounded the held fields by their capture registers' names, but synthesis names the data and write-flag registers after the outputs that they drive (``u_regport.cbus_wdata``, ``u_regport.cbus_write``), so those 33 paths were timed as synchronous between ``cfg_clk`` and ``core_clk`` and hold repair buffered them. We stopped it in its first ECO round. The bounds now start at the held registers and the read-result register, and a report of every path between the two clocks on the placed database showed only bounded paths and no hold check::

    u_regport.u_request_sync.stage1$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  868.30   94.43  773.87 (MET)
    u_regport.cbus_wdata[11]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  870.16   78.37  791.79 (MET)
    === min cfg_clk -> core_clk
    No paths found.

The second run's global route ended without overflow and detailed routing without violations. In its first ECO round the incremental global route of the 3,446 changed nets stopped::

    [INFO FLW-0993] cells added 583, resized 0, reconnected 681, removed 0, swapped to another Vt 12; 3446 nets changed, 25093 nets rerouted
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

A full global route of the same repaired database, in a scratch session, ended with no overflow after three extra iterations. The first round reroutes every signal net in detail anyway, so it now takes its guides from a full global route (2f27808), and the round then completed. The second round added 54 cells, 48 hold buffers and 6 slew buffers, and its partial reroute of 158 nets stopped on a pin without access, so it fell back to rerouting all 25,512 nets. That reroute stalled at 54 violations from its eighth iteration on and the stage failed::

    [ERROR DRT-1231] Pin u_live.u_ebuf.stage_index\[1\]\[9\]$_DFFE_PP_/SE does not have access point
    [WARNING FLW-0979] the partial reroute ended with DRT-1231, so 25512 nets were routed again
    [INFO DRT-0199]   Number of violations = 54.
    [ERROR FLW-0994] 54 routing violations left, see 5_5_eco_drc.rpt

The 54 are 16 shorts, 15 cut-spacing, 11 metal-spacing, 9 recheck and 3 end-of-line violations, all between 175 and 250 um north, in the strip and along the partitions' north edge. Most of the metal-spacing ones are M3 wires against the rails, and the shorts are on M2, two of them on the write data of elastic-buffer SRAM ``g_ram[0]``. The first round's routed database has none of them. Read again in a scratch session up to its legalization, the second round puts most of its hold buffers within 10 um of the die's west end between 230 and 249 um north, beside ``g_ram[0]``, and its slew buffers (``BUFx4f`` to ``BUFx16f``) along the partitions' north edge at 197 to 200 um north, under the metal-spacing violations there. Those places are what the next run must change. The top therefore has no final database, sign-off, flat timing, hand-off views or own checks on its layout yet.

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.0 (d23f64c)
     - This top (fc43820 to 2f27808)
   * - global route, setup at SS / hold at FF
     - -4.9 / +4.8 ps
     - -15.3 (TNS -191.3) / -8.9 ps (TNS -205.3), no overflow
   * - routed, setup at SS / hold at FF
     - -14.8 / -4.7 ps
     - -19.4 (TNS -250.0) / -15.9 ps (TNS -848.3), 0 violations
   * - after the first ECO round
     - -3.9 / -2.9 ps
     - +5.3 / -3.7 ps (one endpoint), 24 slew misses
   * - after the second ECO round
     - +13.1 / +6.0 ps
     - +5.3 / +6.1 ps on estimates, 19 slew misses; full reroute left 54 violations

The 24 slew misses after the first round are at most 25.3 ps over the 320 ps limit: the scan-enable pins of output-queue entries in ``u_correct``, two spine clock-gate enables and three ``u_replay`` registers. The second round's repair left 19 on its estimates.

After the layout run, the early sign-off in CI failed the shift constraints on a bound that matched no path (the link's reset synchroniser, which in scan test takes ``core_rst_n`` through the bypass). The fix (9c37af3) changes only ``constraints/sce_shift.sdc``, which the flow reads only in its synthesis check, but it is an input of the synthesis stage, so make would have rebuilt the top from synthesis. Synthesis and floorplan, run again in a scratch clone of 9c37af3, gave ``1_synth.odb``, ``1_2_yosys.v`` and ``2_floorplan.odb`` byte-identical to the run's, so the stage hashes of synthesis to routing were written from the committed inputs by the flow's own hash command (the two that the scratch clone wrote matched), and make then kept those databases and ran the ECO rounds itself.

Unchecked
---------

- A second ECO round that routes clean, the final stage, sign-off, flat timing, hand-off views, scan shift, layout figures, ``fab_clk`` latencies and IR maps on the repaired design. The README, the integration notes and ``views/`` still give release 1.0's layout.
- The review's U3 (a request sampled at the first ``cfg_clk`` edge of a cfg reset) is stated, not repaired, and no bench run covers it.
- The bench is zero-delay, so the 900 ps crossing bounds on which the core reset's minimum rests are held by the constraints alone.
- The top's mutant draw on the repaired RTL passes at 27 of 30 and 15 of 20 (sign-off ``mutants``). Its survivors (8, 12 and 22 of the whole draw, 90, 94, 97, 101 and 109 of the control draw) have not yet been given better tests. Survivor 109 holds the register file's clock gate open, which changes no register, since every register there loads only on its own write or update.
