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
