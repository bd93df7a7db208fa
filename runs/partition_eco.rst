Partition: timing and slew ECO on the routed database
=====================================================

The first routed pass of ``sce_part`` left two misses at sign-off, both on long routed wires that repair before routing had only estimated:

- setup at the slow corner in ``func``, -13.5 ps on 11 endpoints from ``u_blur.pair_first`` to ``u_blur.g_total[1].total[23]``;
- 17 pins over the 320 ps slew limit at the slow corner in both modes (worst ``output829/A``, 354.6 ps).

We fixed them with an ECO stage between ``route`` and ``final`` (``make sce_part-eco``, ``flow/scripts/eco_rcx.tcl`` and ``flow/scripts/eco.tcl``). The frozen RTL and every earlier stage are unchanged, and ``final`` now builds 6_final.odb, its GDS, netlist and SPEF from the ECO database. The run used 4 threads on a copy of the routed build.

The stage
---------

- The routed database is extracted with the flow's own RC rules in a session of its own, and the SPEF is read for the slow and the fast corner. The kit has one set of rules, so both corners read the same file.
- The constraints are read again after ``set ::clock_tree_built 1``, as in the tree stage.
- The guides of the routed database are loaded into the global router and incremental global routing is started. Every net that repair changes is then estimated on its own global route, while all other nets keep their extracted parasitics.
- Clock nets and the buffers driving them are held (dont_touch), because clock-pin slew at the typical corner is 59.8 ps against sign-off's 60.
- ``repair_design -slew_margin 5``, ``repair_timing -setup -setup_margin 5``, ``repair_timing -hold -hold_margin 2``.
- Unchanged cells are locked for ``detailed_placement``, so only new and resized cells move. Every net on a new, resized or reconnected cell loses its wires, the global router reroutes the changed nets, and ``detailed_route`` runs with the flow's settings. Filler goes back in after routing, as in the flow.
- The written database is extracted once more, and the figures before repair, after repair (estimated) and after routing (extracted) go to ``reports/5_4_eco.rpt``.

From the stage's report and log::

    routed, slow: setup WNS -13.5 ps, TNS -70.3 ps; hold WNS 13.6 ps, TNS 0.0 ps
    routed: 17 slew, 0 capacitance violations
    [INFO RSZ-0038] Inserted 13 buffers in 8 nets.
    [INFO RSZ-0051] Resized 6 instances: 3 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0043] Swapped pins on 1 instances.
    [INFO RSZ-0033] No hold violations found.
    repaired, estimated, slow: setup WNS 6.9 ps, TNS 0.0 ps; hold WNS 13.6 ps, TNS 0.0 ps
    cells added 13, resized 5, reconnected 21, removed 0; 45 nets rerouted
    after the ECO, slow: setup WNS 3.6 ps, TNS 0.0 ps; hold WNS 13.0 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 190.0 ps, TNS 0.0 ps; hold WNS 5.0 ps, TNS 0.0 ps
    after the ECO: 0 slew, 0 capacitance violations

The worst setup slack fell from 6.9 ps on global-route estimates to 3.6 ps once extracted, so the 5 ps margin was needed.

Problems on the way
-------------------

- **Extraction rewrites the wires.** The first version extracted in the ECO session itself. ``extract_parasitics`` rewrites every net's wire (``_02056_`` went from 52 wire entries to 11), and the detailed router then read the block as full of shorts to VSS and spacing errors: 695,429 markers after its first batch and 1.78 million by the end of its first iteration, against 212 after the first batch on an unchanged copy of the routed database. One such session was killed by the kernel at 22 GB. Extraction of the routed database now runs in ``eco_rcx.tcl``, and the ECO session extracts only after it has written its database.
- **Rerouting in place costs a full sweep.** Even with only 45 nets changed, the router finds about a thousand markers (spacing, end-of-line and shorts on M1 to M5). An unchanged copy of the routed database already gave 212 after the first batch, against 454 with the ECO, so most of them come from reading the existing wires back rather than from the new ones. A probe of one 15 x 10 um window of the unchanged database found eight, all on one net's own M4 wire. The router cleared them in four iterations (1,146, 398, 363 and 0), which took 54 minutes of the stage's 60 at 4 threads and 19 GB. Iterations 0 and 1 sweep the whole block, at about 21 minutes each.
- **Guides stay.** A trial cleared the guides of the untouched nets, to keep track assignment off them, and also put the filler back before routing. Its first iteration ended with about as many markers (1,275), and from the fourth iteration on it stayed at 349, nearly all metal spacing on M1 and M2. The likely cause is that the router cannot reroute a net without guides, but the filler change was not tried alone. The run hit its 75-minute limit. The stage now keeps every guide and places filler after routing, and that run converged.

Sign-off
--------

``signoff run`` on a build-only copy of ``signoff/sce_part.toml`` pointed at the ECO build, with a ``[frozen]`` table on 5_route.odb. The first run (``--only timing,electrical,frozen``, 7 minutes) passed every timing item, and the second (equiv, structure, placement, grid, routing, antenna, power, ir, drc, lvs, gatesim, 23 minutes) passed every item, antenna being N/A on this kit. Before is the first routed pass, after is the ECO.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - setup, ``func``, SS / TT / FF (ps)
     - -13.5 (TNS -68.7) / +201.7 / +258.0
     - +3.6 / +213.7 / +258.0
   * - hold, ``func``, SS / TT / FF (ps)
     - +13.6 / +16.1 / +6.7
     - +13.0 / +16.1 / +6.1
   * - setup, ``shift``, SS / TT / FF (ps)
     - +5,771 / +5,995 / +6,107
     - +5,773 / +5,997 / +6,108
   * - hold, ``shift``, SS / TT / FF (ps)
     - +13.6 / +16.1 / +6.7
     - +13.0 / +16.1 / +6.1
   * - slew over 320 ps, both modes, SS
     - 17 pins (worst 354.6 ps)
     - 0 (worst 303.7 ps)
   * - clock-pin slew, TT (ps)
     - 59.8
     - 59.8
   * - port skew, ``core_clk``, SS (ps)
     - 34.8
     - 34.9
   * - cells added / resized / removed / moved
     -
     - 13 / 5 / 0 / 0
   * - nets rerouted (sign-off's count)
     -
     - 303
   * - routing: opens, shorts, rule violations
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - DRC deck, judged markers (42 of 210 windows)
     - 0
     - 0
   * - LVS, equivalence, gate simulation
     - pass
     - pass
   * - static IR drop, VDD / VSS
     - 0.175% / 0.170%
     - 0.175% / 0.170%
   * - placed cells, utilization
     - 43,858, 49.57%
     - 43,871, 49.59%

The frozen checks (ports, clock tree, logic, pins, pin order, outline) found no change, so the clock tree and the registers are as they were built. Sign-off counts 303 rerouted nets where the ECO destroyed the wires of 45, most likely because the router also rerouted untouched nets while it cleared its own markers.

Rebuilt in the repository's build
---------------------------------

The stage was then run by ``make sce_part-final`` in the repository's own build folder from the committed scripts (4 threads). Its report gave the same lines as above, and the views for the top were written from its database. ``make signoff-sce_part`` on that build, with the three pending rows of the first routed pass removed, gave::

    PASS  electrical   13 of 13 items passed, 257 s
    PASS  slack        36 of 36 items passed, 257 s
    PASS  mutants      2 of 2 items passed, 1396 s
    SIGNOFF PASS sce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

This is the partition's first SIGNOFF PASS. Its utilization of 49.6% still lies outside the specification's 52% within 2 points, which the project's own layout check reports (``utilization_sce_part`` in ``signoff/pending``).

Open
----

- Setup at the slow corner now has 3.6 ps of slack, and fast-corner hold 6.1 ps. The blur total path still carries 115 ps of wire behind ``place5451`` (31 fF). The ECO sized around it rather than buffering that wire.
- The ECO stage takes an hour at 4 threads, almost all of it in detailed routing, and needs 19 GB.
- The first sign-off of the copy left out the bench, coverage, mutants, ``rtl``, crossings, macros, size and lock checks. The full run on the repository's build above ran them all.
- The DRC deck ran on 42 of the die's 210 windows, as in the first routed pass.
- The ECO writes no check of its own. It stops on the tools' results (illegal placement, router markers left, unrouted nets, a database without guides), and none of those stops has been seen to fire.
