Top: second routing, on the signed-off partition
================================================

The top was taken from synthesis to GDS on the views of the partition's ECO database (commit 572a18a, SIGNOFF PASS), at 8 threads. Four faults stood between the tree and a routable database. Each was found in a scratch session on the tree's database, then fixed in the flow, and the top was rerun from the tree.

Partition trunks on M2
----------------------

The tree builds each partition clock's trunk from buffers in a row just above the partitions, and balances the top's tree against the partitions' clock pins on placement estimates. A scratch session global-routed the tree's database and compared the estimates with global-route parasitics::

    placement fab_clk parts: u_part0/fab_clk=239.3 u_part1/fab_clk=239.0 u_part2/fab_clk=239.1 u_part3/fab_clk=238.6 spine mean 398.0 (4)
    grt fab_clk parts: u_part0/fab_clk=274.2 u_part1/fab_clk=275.1 u_part2/fab_clk=245.2 u_part3/fab_clk=242.6 spine mean 410.1 (4)
    [INFO GRT-0237] Net fab_clk_part_trunk global route wire length: 207.48um
    	Layer M2   : 108.87um

The trunk row lay 1 um above the partitions, in global-route tiles that the partitions' blockages share, and the router put 109 um of the western half of the ``fab_clk`` trunk on M2 (46 ohm/um against 19 on M5). With the row moved up by 4 and by 8 um in the same session, no trunk used M2, the partitions' ``fab_clk`` pins came within 4 to 17 ps of the estimate, and no frame-store input of ``u_part0`` missed hold. The row now lies 5 um above the partitions.

Frame-store inputs and the west margin
--------------------------------------

The frame-store bus has no register in the top. Its 272 inputs enter at the west edge between y = 92.8 and 110.2 um and go through port buffers in the 3 um margin to ``u_part0``, whose pass-through stage at the fast corner wants them 55 ps after its clock pin. The top's four ``fab_clk`` registers set the bus budgets' reference. Balanced to the partitions' mean register arrival, the tree's hold repair put 189 buffers into that margin, beside 272 port buffers and 590 tap cells. Repair at global route added about 100 more there, and the global route after it overflowed (1,673, all in the margin at the bus):

.. list-table::
   :header-rows: 1

   * - ``fab_clk`` reference (slow corner)
     - Hold buffers in the margin after the tree
     - Worst bus-input hold at global route, fast corner
   * - partitions' registers + 12.7 ps
     - 189
     - +7.6 ps
   * - + 36 ps (offset 30 ps)
     - none
     - -4.2 ps (bus inputs held out of repair)
   * - + 60 ps (offset 60 ps)
     - none
     - +0.5 ps (worst of the whole design)

The tree now delays the top's ``fab_clk`` registers to 60 ps after the partitions' registers, and repair at global route leaves the bus inputs' nets alone. The bus outputs, whose hold slack at the fast corner was over 90 ps, carry the cost.

Incremental global route after repair
-------------------------------------

The flow's repair on global routes reroutes the changed nets incrementally. After 475 hold and 71 setup buffers this reroute ran on one thread for over 12 minutes in two trials (over 25 minutes in the second routing attempt of the previous record). The repair now runs in a hook of its own (``SKIP_INCREMENTAL_REPAIR``), and the design is then routed again in full with the flow's router settings, which takes about 10 s. A second, setup-only round with an incremental reroute was tried in a scratch session on the global routes read back from the database. On the database with -54 ps the router could not restore the guides of four nets (``GRT-0304``) and stopped with congestion (``GRT-0116``). On the final global-route database the same round took 50 s and reached +0.07 ps on estimates (from -16.2 ps as read back). It is not part of the flow, because the ECO stage repairs setup on the routed database.

Register port read path
-----------------------

The full reroute moved the register port's read multiplexer to -54 ps (``u_regport.access_addr[10]`` to ``u_regport.reg_rdata[6]``). The path report showed its launch clock at 697 ps and its capture clock at 561 ps: the tree builder does not balance gated branches against each other, and the read data registers behind ``u_read_gate`` were clocked 136 ps before the address registers behind ``u_capture_gate``. The tree hook now adds buffers at the read gate's clock pin until both groups arrive together (three buffers, 692.1 against 678.9 ps at the tree). Setup at global route improved to -18.9 ps and, with the ``fab_clk`` change, to -12.9 ps.

Shift-mode reset bound
----------------------

In shift mode the reset pins reach ``live_tready``, ``replay_tready`` and ``reg_ack`` through the synchroniser bypass and gates, and the 0.9 ns reset bound could never hold against ``reg_ack``'s 2.0 ns output budget (-1.215 ns in the first sign-off). A scratch session listed every endpoint of the reset pins in shift mode: 11 distributed reset flip-flops, 6 synchroniser clear pins and those three outputs. The bound now names the register endpoints. The outputs carry no shift data.

Routing and ECO
---------------

Global route ended with no overflow, setup -12.9 ps (TNS -125.3 ps) and hold +0.5 ps at the fast corner, after 341 cells of repair. Detailed routing took 2,289 s and ended with no violations. The ECO stage (``flow/scripts/sce_eco.tcl``, as in the partition) then ran on the routed database. Its first version repaired slew, setup and hold, from ``reports/5_4_eco.rpt``::

    routed, slow: setup WNS -14.5 ps, TNS -47.2 ps; hold WNS 2.8 ps, TNS 0.0 ps
    routed, fast: setup WNS 246.9 ps, TNS 0.0 ps; hold WNS -1.1 ps, TNS -1.4 ps
    routed: 44 slew, 0 capacitance violations
    cells added 20, resized 0, reconnected 83, removed 0; 177 nets rerouted
    after the ECO, slow: setup WNS 5.8 ps, TNS 0.0 ps; hold WNS 19.1 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 247.0 ps, TNS 0.0 ps; hold WNS 3.5 ps, TNS 0.0 ps
    after the ECO: 0 slew, 0 capacitance violations

Its full sign-off run passed 26 checks, among them DRC, LVS, routing, IR, equivalence, gate simulation, mutants and levels. structure and crossings failed on the configuration alone, since the top's netlist checks had never run before: 16 replay bits that correction does not read, and the top's crossings, had no entries. Both pass with the entries now in ``signoff/sce.toml``. Two clock items stayed open::

    fail port_skew/func/SS/core_clk: 0.052379 ns (at most 0.04545), u_correct.g_entry[7].entry[31]$_DFF_P_/CLK at 0.5946, mean 0.5422; 1 of 141 port registers over
    fail slew/func/TT: 62.355 ps (at most 60), u_live.input_valid$_SDFF_PP0_/CLK; 1 of 3236 pins over

The late port register is the first flip-flop of scan chain 22, on the gated branch of one correction-queue entry. The slow clock pin hangs on a leaf buffer with 14 sinks and 36 fF. The ECO stage now gives every register clock pin over 66 ps of slew at the slow corner a buffer of its own, and swaps the clock gate and buffers of each gated branch whose port registers lie over 35 ps after their mean to SLVT. Scan ports count as ports there, as in sign-off. Its second run (2,986 s, 4 router iterations) buffered one pin and swapped 15 cells on four branches::

    cells added 23, resized 15, reconnected 86, removed 0; 189 nets rerouted
    after the ECO, slow: setup WNS 5.9 ps, TNS 0.0 ps; hold WNS 6.1 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 247.1 ps, TNS 0.0 ps; hold WNS 1.2 ps, TNS 0.0 ps

The log line of the buffered pin prints the slew after the buffer (11.5 ps), not before it.

Sign-off after the clock ECO
----------------------------

``signoff run signoff/sce.toml`` on the second ECO's database, with the two clock rows taken out of ``signoff/pending``, gave SIGNOFF FAIL with 28 checks passed and one failed::

    PASS  clocks       22 of 22 items passed, 277 s
    FAIL  slack        40 of 42 items passed, 61 s
            fail hold/func/FF: -0.002606 ns (at least 0), live_tvalid to u_live.input_valid$_SDFF_PP0_/D; 1 of 8542 endpoints miss, by 0.002606 ns in all
            fail hold/shift/FF: -0.002606 ns (at least 0), live_tvalid to u_live.input_valid$_SDFF_PP0_/D; 1 of 11832 endpoints miss, by 0.002606 ns in all
    PASS  drc          3 of 3 items passed, 1619 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL sce (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off's drop figure is 7.96 mV (1.26%) at 250.3 mW of estimated power, against the top's 1.9%.

The new clock buffer delays ``u_live.input_valid``'s clock, so the live port's input now reaches it too early by 2.6 ps at the fast corner. The ECO's hold repair runs at a 2 ps margin on estimated parasitics, and the flow's own figure after the ECO was +1.2 ps, 3.8 ps above sign-off's. The miss stands in ``signoff/pending`` for the next ECO round, which should repair hold at a margin of about 5 ps.

Project checks on the same databases
------------------------------------

- Scan shift: 25 chains of the top and 5 of the partition pass (``SCAN PASS sce: 25 chains, 2151 cycles``). The top's netlist now holds three SDFHx2 flip-flops from repair, which the scan models lacked, so they were added.
- Layout figures: strip utilization 25.6% (target 54%), SLVT 7.6%, channels 3.02, 5.98, 5.98, 6.03 and 2.98 um.
- Flat timing, both netlists with their SPEF: setup passes in both modes at both corners (+3.6 ps at func slow, the partition's blur path). Hold fails by 8.0 ps at slow and 9.3 ps at fast in both modes, on the partial-sum paths from ``u_part3/u_lane_sum`` into ``g_spine[3].u_spine.psum_*_q`` and on one register-bus read path from ``u_part0``. The top's sign-off on the partition's views passes these paths, so the views read them a few picoseconds better than flat timing does.
- IR maps of the top from sign-off's voltage files: worst 7.83 mV (1.24%) on VDD at (50.0, 101.9) um and 6.98 mV (1.11%) on VSS, both above the partitions' centres (runs/ir_sce_VDD.png, runs/ir_sce_VSS.png).

.. list-table::
   :header-rows: 1

   * - Item
     - First routed top (c03606d)
     - This pass, first ECO
     - This pass, clock ECO
   * - setup, func SS (ps)
     - -15.1
     - +5.8
     - +5.9
   * - hold, FF (ps)
     - -14.2
     - +3.5
     - -2.6 on one endpoint
   * - slew misses
     - 7 at SS
     - 0
     - 0
   * - clock-pin slew at TT (ps)
     - 138.4
     - 62.4
     - passes
   * - port skew, core_clk SS (ps)
     - 36.3
     - 52.4
     - passes
   * - netlist checks, IR
     - not run
     - pass
     - pass
   * - flat timing, hold at fast (ps)
     - -14.2
     - not run
     - -9.3

Open
----

- The hold miss above and the flat-timing hold misses on the partial-sum paths. Both want a hold margin in the ECO's repair, and the partial-sum inputs of the spine registers a margin that covers the difference between the views and flat timing.
- ``make signoff`` has not run in one go. Its steps were run one by one on these databases.
- The frozen partition outline (94 x 194.4 um) is not built yet, so both levels still use the first pass's outlines.
