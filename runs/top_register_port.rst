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

The 54 are 16 shorts, 15 cut-spacing, 11 metal-spacing, 9 recheck and 3 end-of-line violations, all between 175 and 250 um north, in the strip and along the partitions' north edge. Most of the metal-spacing ones are M3 wires against the rails, and the shorts are on M2, two of them on the write data of elastic-buffer SRAM ``g_ram[0]``. The first round's routed database has none of them. Read again in a scratch session up to its legalization, the second round puts most of its hold buffers within 10 um of the die's west end between 230 and 249 um north, beside ``g_ram[0]``, and its slew buffers (``BUFx4f`` to ``BUFx16f``) along the partitions' north edge at 197 to 200 um north, under the metal-spacing violations there.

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
     - first try: +5.3 / +6.1 ps on estimates, 19 slew misses, full reroute left 54 violations; 36b274b: +5.3 / +5.8 ps, 0 violations, no slew miss
   * - sign-off, setup at SS / hold at FF
     - +9.1 / +6.0 ps
     - +5.3 / +4.5 ps, open only on the die area

The 24 slew misses after the first round are at most 25.3 ps over the 320 ps limit: the scan-enable pins of output-queue entries in ``u_correct``, two spine clock-gate enables and three ``u_replay`` registers. The second round's repair left 19 on its estimates.

Second ECO round
----------------

Three causes were read from the failed round's log and a scratch session on the first round's database:

- Slew. ``repair_design`` judges the placement estimate, and on the extracted wires the estimate misses the resistance of the kit's lower metals. The scan-enable net of 69 flip-flops in ``u_correct`` and ``u_replay`` (driven by a ``BUFx24``, 81 um of M2 to M4 in a 19 x 17 um box) read 120 ps at its far loads on the estimate and 333 ps extracted, and the long spine nets driven by ``BUFx2`` and a ``NAND2x1`` read 214 to 270 ps against 310 to 345 ps. The repair found 6 of the 24 misses.
- Hold. The first round's 16 ps of extra hold uncertainty at the elastic-buffer SRAMs covers the step from estimates to extracted wires on nets that the round reroutes. In the second round those inputs keep their extracted wires and read at least 7.1 ps, yet the uncertainty gave 48 of them hold buffers, most beside ``g_ram[0]``'s pins.
- Routing. The partial reroute stopped on DRT-1231 at a pin whose net it had not touched, and the fallback full reroute of every net could not clear the crowded strip.

The second round (ccc5444) now reads every standard-cell load within 5% of the limit on the extracted wires and rebuffers its net: a driver with over half the limit at its own pin gets a ``BUFx6f`` beside it, and a net of more than 16 loads is cut into groups behind buffers at their centres. The extra SRAM uncertainty is applied only at an SRAM with an input under the hold margin, and a partial reroute that stops on DRT-1231 reroutes that pin's net as well and tries again. That round added 20 cells (10 hold buffers, 10 slew buffers for 6 nets) and rerouted 231 nets to 0 violations in 15 minutes, with +5.3 ps setup at SS, +5.8 ps hold at FF and no slew miss. Its sign-off passed every check but one::

    FAIL  clocks       21 of 22 items passed, 520 s
            fail port_skew/func/SS/core_clk: 0.046957 ns (at most 0.04545), u_replay.sample_valid$_SDFF_PP0_/CLK at 0.5729, mean 0.5259; 17 of 141 port registers over

Sign-off counts the port registers from the mean latency of all the clock's registers, each taken midway between early and late arrival, through the constraints' own helper. The round took its mean over its own set of port registers, scan ports included, at the late arrival, 22 ps lower. By sign-off's measure the replay port's data registers lay up to 46.3 ps early and ``u_replay.sample_valid`` and ``ready_q`` 47.0 ps late, behind three repair buffers on their leaf's clock net. The round now reads the reference and each latency through that helper at the slow corner. Port registers of one leaf net more than 35 ps early share a new tree buffer on it, and those more than 35 ps late share one fed from their leaf buffer's input. That moved 34 early registers on four leaf nets and the 2 late ones, and its sign-off then missed hold by 0.7 ps at FF on three replay inputs (``replay_tlast`` to ``u_replay.sample_data[33]``), 5.7 ps worse than the round had left them. Sign-off times the stream inputs from the register nearest the mean at its one corner, and the ECO session from the one nearest it at both, so the registers that the stream inputs reach now carry 6 ps more hold uncertainty while the second round repairs. The round then added 78 cells (62 hold buffers) and rerouted 368 nets to 0 violations in 20 minutes, with +5.3 ps setup at SS, +5.6 ps hold at FF and no slew or capacitance miss. Its sign-off passed hold and the early registers (now 23 ps before the mean), but not the two late ones::

            fail port_skew/func/SS/core_clk: 0.048478 ns (at most 0.04545), u_replay.ready_q$_SDFF_PP0_/CLK at 0.5748, mean 0.5263; 2 of 141 port registers over

Their new buffer had been fed from their leaf buffer's input and placed at the registers, so its long input wire loaded the trunk, and the pair came out 1.5 ps later than before. Fed one level higher but still placed at the registers, the same wire delayed the trunk's other leaves, and the round's own extracted timing showed elastic-buffer SRAM ``g_ram[2]`` at -0.4 ps of hold at FF, so that run was stopped before the final stage. A late group's buffer now takes the nearest net up the tree whose latency is at least 10 ps under the mean and stands beside that net's driver (36b274b). The round then added 78 cells (62 hold buffers) and rerouted 368 nets to 0 violations in 22 minutes, with +5.3 ps setup at SS, +5.8 ps hold at FF and no slew or capacitance miss.

Sign-off of that top gave ``SIGNOFF OPEN sce (not signed off): 29 passed; open: goals``, open only on the die-area goal as release 1.0 was, with setup +5.3 ps at SS, hold +4.5 ps at FF, 283.9 mW at power-virus power and 9.46 mV of drop on VDD (estimates). Flat timing passes both modes at both corners (setup +5.3 ps and hold +5.8 ps in ``func``, +522.8 and +5.8 ps in ``shift``), all 25 scan chains shift, and the engine's drop at 1.25 times is 13.51 mV on VDD and 12.08 mV on VSS against 19 mV. ``make layout-checks-sce`` fails only on the strip's utilization (26.0%), which ``signoff/pending`` holds. The engine's views in ``views/`` are this top's.

The second round's script changed only in code that the first round does not run, but it is an input of the first round's stage. A rerun of the first round by the committed script of an intermediate commit, in a folder of its own at 8 threads, gave ``5_4_eco.odb`` byte-identical and its SPEF identical but for its date, so the hashes of the ECO and final stages were written with the flow's own hash command. A second rerun of the first round was stopped because the script file was edited while OpenROAD was still reading it. It had already written its database, which was also byte-identical, and then failed in its closing report on the edited text. OpenROAD reads a script as it runs, so a script must not be edited while a run uses it. The last change to the second round (36b274b) had no rerun of the first round, and rests on the code reading that its edits lie in second-round code only.

After the layout run, the early sign-off in CI failed the shift constraints on a bound that matched no path (the link's reset synchroniser, which in scan test takes ``core_rst_n`` through the bypass). The fix (9c37af3) changes only ``constraints/sce_shift.sdc``, which the flow reads only in its synthesis check, but it is an input of the synthesis stage, so make would have rebuilt the top from synthesis. Synthesis and floorplan, run again in a scratch clone of 9c37af3, gave ``1_synth.odb``, ``1_2_yosys.v`` and ``2_floorplan.odb`` byte-identical to the run's, so the stage hashes of synthesis to routing were written from the committed inputs by the flow's own hash command (the two that the scratch clone wrote matched), and make then kept those databases and ran the ECO rounds itself.

Unchecked
---------

- One clean ``make signoff`` of the repaired top. Its stages ran one by one on a kept build folder.
- The review's U3 (a request sampled at the first ``cfg_clk`` edge of a cfg reset) is stated, not repaired, and no bench run covers it.
- The bench is zero-delay, so the 900 ps crossing bounds on which the core reset's minimum rests are held by the constraints alone.
- The top's mutant draw on the repaired RTL passes at 27 of 30 and 15 of 20 (sign-off ``mutants``). Its eight survivors (8, 12 and 22 of the whole draw, 90, 94, 97, 101 and 109 of the control draw) were read against the RTL and each was simulated by hand in a scratch copy over all twelve bench runs, with a hash of every output of ``sce`` at every edge of the three clocks. Every run passed, and the hashes equalled the unmodified RTL's, although each mutant changed its own net. By reading, none changes an output at four lanes: the line buffer's and the lanes' gates only add clock edges to registers that are overwritten or discarded before use (8, 12, 101), SRAM 1's read bit flips only in cycles in which its output is not captured (22), the clear writes all 128 words in another order (90), the blur's writable flag is always set at four lanes (94) and the tag's valid is already covered by it in the write enable (97), and the register file's gate only stays open (109). Survivor 94 fails 11 of the 12 runs in a three-lane build. No test was added, since none at the ports can tell these mutants apart at four lanes. This rests on reading and simulation, not on a proof.
