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

The net runs from a front-end register through a hold buffer to a scan input in ``g_spine[0]``. ``repair_design`` builds the buffer tree of each net that it looks at from the net's global route, and the guides read back from the routed database placed the hold buffer's input in the gcell above the one the route reached. Routing every net globally again in the ECO's session moved the failure to another net (``_18796_/Y``), so the fault lies in that tree builder and not in stale guides. The ECO now estimates the nets that repair changes from placement, and the incremental global route only gives them their guides. Every other net keeps its extracted parasitics, as before. Repair then read::

    repaired, estimated, slow: setup WNS 6.6 ps, TNS 0.0 ps; hold WNS 16.2 ps, TNS 0.0 ps
    repaired, estimated, fast: setup WNS 226.5 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    cells added 94, resized 17, reconnected 101, removed 0; 3225 nets rerouted

The 3,225 nets include those of 1,888 cells beside changed ones. Detailed routing then stopped in its second optimization pass::

    [ERROR DRT-1231] Pin g_spine\[2\].u_spine.cbus_wdata\[20\]$_DFF_P_/SI does not have access point

The ECO now catches that error, reads the pin from the router's output, takes the wires off the nets of every cell within a row and 5 um of it (51 nets here), and routes again, up to four times. Each attempt costs a full incremental route of about 25 minutes on this top.

The second attempt passed the stuck pin but stopped with 384 violations, the same number from its third pass to its 64th::

    [ERROR FLW-0994] 384 routing violations left, see 5_4_eco_drc.rpt

Of those, 253 were spacing faults and shorts between a rail (VDD or VSS, mostly on M1 and M2) and a net of the clock tree, 69 of them on the root net of one ``u_outq`` entry's gated clock. The rule that reroutes the nets of cells beside changed ones had taken the wires off clock nets too, and the tree's nets, rerouted with their wider rule among wires that stay, could not be placed clear of the rails. Clock nets now keep their wires in both that rule and the retry. The next run still ended with 512 violations, 372 of them against the rails and again mostly on clock root nets (``u_outq``, ``u_correct`` and spine gated clocks). Those nets had been rerouted because the ECO swaps the clock buffers and gates of late port registers to their SLVT twins, and every net on a cell whose master changed lost its wires. A swap to another Vt of the same cell keeps its footprint and pins, so such cells now keep their place and their nets keep their wires.

With Vt swaps kept, the next run rerouted 2,837 nets (94 cells added, 101 reconnected, 17 swapped to another Vt, and the nets of 1,756 cells beside them). Its first routing attempt stopped at the same scan input, and the second had 1,072 violations left after its second pass when this record was written. The top has no ECO database on the partition at its frozen outline yet, so its sign-off, flat timing, the engine IR map and the hand-off views still come from the first pass.

Clean checkout
--------------

A clean clone at commit 2f8bd73, with an empty build folder and an empty HOME, ran ``make signoff THREADS=8`` alongside these runs. Its partition databases were identical to the build folder's at every stage we compared: placement, tree, global route, the routed database, and the routed SPEF apart from its date line. It was stopped at the top's ECO, which fails at that commit as described above, so ``make signoff`` has still not run to the end in one go.

Unchecked
---------

- Sign-off, flat timing, scan shift, the layout checks, the engine IR map and the ``fab_clk`` latency of the rebuilt top.
- Whether the retry on DRT-1231 settles on the first extra reroute in every case. Here the same pin stopped the first attempt of every run.
