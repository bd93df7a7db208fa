Top on the partition at its frozen outline
==========================================

We rebuilt the top on the partition's views at 94 x 194.4 um, with the upright elastic-buffer SRAMs and the 16 um routing band of the first pass (die 400 x 252.99 um), at 8 threads. Synthesis to global routing took 15 minutes and detailed routing 40. The partition's flow at the same commit, rebuilt from a clean checkout, gave databases identical to the ones in the build folder up to the routed database and its SPEF (only the SPEF's date line differed), so the partition's stages repeat exactly at a pinned thread count.

Global routing ended with no overflow, and setup read -14.1 ps at SS on global routes. The routed and extracted top read worse::

    routed, slow: setup WNS -26.2 ps, TNS -34.5 ps; hold WNS 5.3 ps, TNS 0.0 ps
    routed, fast: setup WNS 226.5 ps, TNS 0.0 ps; hold WNS -10.0 ps, TNS -31.8 ps
    routed: 2 slew, 0 capacitance violations

ECO
---

The ECO stage failed twice before it repaired anything::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_live.input_data\[36\]$_DFF_P_/QN' and net '_02541_' at grid (57855, 249375): found route to 1 pins, expected 2

The net runs from a front-end register through a hold buffer to a scan input in ``g_spine[0]``. ``repair_design`` builds the buffer tree of each net that it looks at from the net's global route, and the net's guides end one gcell short of the hold buffer's input. Routing every net globally again in the ECO's session moved the failure to another net (``_18796_/Y``), so stale guides are not the whole cause. We did not find the rest. The ECO now estimates the nets that repair changes from placement, and the incremental global route only gives them their guides. Every other net keeps its extracted parasitics, as before. Repair then read::

    repaired, estimated, slow: setup WNS 6.6 ps, TNS 0.0 ps; hold WNS 16.2 ps, TNS 0.0 ps
    repaired, estimated, fast: setup WNS 226.5 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    cells added 94, resized 17, reconnected 101, removed 0; 3225 nets rerouted

The 3,225 nets include those of 1,888 cells beside changed ones. Detailed routing then stopped in its second optimization pass::

    [ERROR DRT-1231] Pin g_spine\[2\].u_spine.cbus_wdata\[20\]$_DFF_P_/SI does not have access point

We first let the ECO catch that error, take the wires off the nets of every cell within a row and 5 um of the pin, and route again. The second attempt passed the pin but stopped with 384 violations, the same number from its third pass to its 64th::

    [ERROR FLW-0994] 384 routing violations left, see 5_4_eco_drc.rpt

Of those, 253 were spacing faults and shorts between a rail (VDD or VSS, mostly on M1 and M2) and a clock root net with the tree's wider rule (``CTS_NDR_20``), 69 of them on the gated-clock roots of ``u_outq``'s entries. Two more runs kept clock nets out of the neighbour reroute and treated a swap to another Vt (the ECO swaps the clock buffers and gates of late port registers to SLVT) as no change, and both stalled the same way, at 512 and 510 violations with the same rails and clock roots. We did not find why the router left them, since the same nets routed clean in the route stage.

The route stage had routed the same top clean from its guides in 40 minutes, so the ECO now takes the wires off every signal net and routes the whole top again from its guides, changed nets on their new ones. The DRT-1231 retry and the neighbour rule went with that change, since no wire is left to block a pin. The ECO's repair is unchanged, and 375 changed nets among 24,680 were routed.

That ECO took 33 minutes and routed clean (5,640 violations after the router's first pass, 24 after its fourth, none at the end), but the wires that every net got anew moved the slack by more than the repair margins::

    after the ECO, slow: setup WNS -4.6 ps, TNS -4.6 ps; hold WNS 13.6 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 227.9 ps, TNS 0.0 ps; hold WNS -8.3 ps, TNS -11.6 ps
    after the ECO: 0 slew, 0 capacitance violations

.. list-table::
   :header-rows: 1

   * - Check
     - Path
     - Slack (ps)
   * - setup, SS
     - ``u_live.u_ebuf.read_slot[1]`` to ``g_ram[3]``'s write data input ``wd_in[5]``
     - -4.6
   * - hold, FF
     - ``u_live.input_data[6]`` to the data input of ``g_ram[0]``
     - -8.3
   * - hold, FF
     - ``u_live.input_data[29]`` to ``g_ram[0]``
     - -3.0
   * - hold, FF
     - ``u_live.input_data[2]`` to ``g_ram[0]``
     - -0.3

Every miss is at an elastic-buffer SRAM's pins, whose nets the new wires lengthened or shortened. Repair estimated them at +6.6 ps of setup and +6.0 ps of hold, so the full reroute cost up to 14 ps on these nets. A second ECO on the routed database, which changes only these few nets and reroutes them alone, is the next step; it has not been written yet.

Checks on the rebuilt top
-------------------------

``make flat-timing`` on the final databases of both levels (10 minutes)::

    FAIL setup: func slow: WNS -4.6 ps, TNS -4.6 ps
    PASS hold: func slow: WNS 13.6 ps, TNS 0.0 ps
    PASS setup: func fast: WNS 226.3 ps, TNS 0.0 ps
    FAIL hold: func fast: WNS -8.3 ps, TNS -78.4 ps
    PASS setup: shift slow: WNS 513.9 ps, TNS 0.0 ps
    FAIL hold: shift fast: WNS -8.3 ps, TNS -78.4 ps

Setup agrees with the top's own figures, so the port budget reference now matches. Hold does not. Besides the SRAM pins, flat timing finds spine-to-partition paths into ``u_part0`` short by up to 6.4 ps at FF (``g_spine[0].u_spine.splat_weight[3]`` to ``u_part0/u_splat.request_weight[12]``), which the top's run on the partition's views passes. The frame-store inputs into ``u_part0`` keep only 0.5 ps of hold at FF in flat timing, against 13.8 ps in the top's own run, so ``u_part0``'s view reads hold about 13 ps better than flat timing there. Every path across a boundary has at least 169 ps of setup.

``make layout-checks-sce`` shows why ``u_part0`` is exposed. Its registers are clocked 72.5 ps after the spine registers that feed it at SS, against the review's target of 40 ps, and ``u_part1``'s 52.4 ps after theirs::

      slow, ps               clock     clock pin partition  port regs  top regs  offset
      u_part0                core_clk      246.8     331.4      578.2     505.7   +72.5
      u_part1                core_clk      242.2     331.4      573.6     521.3   +52.4
      u_part2                core_clk      238.1     331.4      569.5     541.2   +28.3
      u_part3                core_clk      235.8     331.4      567.2     532.4   +34.8

The top's delay at its root balances the mean of all four spine groups against the partitions, but the spine groups themselves spread over 35 ps, and ``g_spine[0]`` is the earliest. The strip is 25.5% full (cells 3,052 um2, macros 2,809 um2), SLVT is 8.3% and the channels are 6 um.

Sign-off
--------

``make signoff-sce`` on that database at b1d3e62 (38 minutes, most of it DRC)::

    FAIL  slack        39 of 42 items passed, 49 s
            fail setup/func/SS: -0.004575 ns (at least 0), u_live.u_ebuf.read_slot[1]$_SDFFE_PP0P_/QN to u_live.u_ebuf.g_ram[3].u_ram.u_ram/wd_in[5]; 1 of 8547 endpoints miss
            fail hold/func/FF: -0.008273 ns (at least 0), u_live.input_data[6]$_DFF_P_/QN to u_live.u_ebuf.g_ram[0].u_ram.u_ram/wd_in[6]; 4 of 8542 endpoints miss
    FAIL  clocks       20 of 22 items passed, 324 s
            fail slew/func/TT: 60.214 ps (at most 60), u_live.product_i[5]$_DFF_P_/CLK; 4 of 3236 pins over
    PASS  drc          3 of 3 items passed, 1598 s
    FAIL  record       17 of 20 items passed, 0 s
    SIGNOFF FAIL sce (not signed off): 26 passed; failed: slack, clocks, record; open: goals; not applicable: frozen, antenna, rebuilt, faults

DRC, LVS, routing, the grid, IR, power, equivalence, gate simulation, crossings, the bench, coverage and mutants passed. Sign-off agrees with the flow's extraction on the four hold endpoints and the one setup endpoint. The full reroute also lengthened the leaf wires of four ``u_live`` registers past the 60 ps clock slew limit at TT. ``record`` fails because runs/signoff.csv still holds the first pass's area and power: the die is now 101,196 um2 and the power 286.7 mW with every bank at the specification's 3.0 mW (an estimate). Each miss is in signoff/pending.

Clean checkout
--------------

A clean clone at commit 2f8bd73, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8`` alongside these runs. Its partition databases were identical to the build folder's at every stage we compared: placement, tree, global route, the routed database, and the routed SPEF apart from its date line. It was stopped at the top's ECO, which fails at that commit as described above, so ``make signoff`` has still not run to the end in one go.

Unchecked
---------

- Scan shift, the engine IR map, the ``fab_clk`` latency and the hand-off views of the rebuilt top, whose database still misses setup, hold and clock slew.
- Balancing each spine group against its own partition, which the offsets above call for.
- Why the incremental routes stalled beside the clock roots.
