Integration notes
=================

These notes are for the team that places Pyroxenite-SCE in the SoC. The block is not signed off yet. Both levels have been routed to GDS (runs/), the partition has passed sign-off, and its LEF and Liberty are built from its routed ECO database. The top's netlist, SPEF and GDS come from its own final stage, but its LEF and Liberty are not built yet.

Outline and pins
----------------

- The block is 400 x 261.63 um. The four partitions fill the south 203 um on a 100 um pitch, and the top's strip of 58.32 um runs along the north edge. At the frozen partition height of 194.4 um the block becomes 400 x 252.99 um.
- Stream and register ports are on the north edge. ``fsbus_in_*`` enters on the west edge and ``fsbus_out_*`` leaves on the east edge, at the height of the partitions' pass-through, in matching order.
- Signals route on M2 to M7. M8 and M9 carry only power, so the SoC's signal routing may cross the block on M8 and above only where its own power plan allows.

Clocks and resets
-----------------

- ``core_clk`` (1.1 GHz), ``fab_clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz) are asynchronous to each other. Every crossing inside the block is synchronised, so no timing relation between them is needed outside.
- The three resets are asynchronous at the pins and are synchronised inside. Their minimum low times are in the interface note.
- ``test_mode`` must be tied low in functional operation. In scan shift all three clocks run at 10 ns from their own pins.

Power
-----

- Supply enters only from M9 bumps on a 50 um pitch, VDD and VSS alternating, over the block. Each partition sits at the same phase of the bump grid.
- The static drop limit is 3% of 0.63 V at 1.25 times power-virus power, shared as 1.9% for the top and 0.5% for each partition at power-virus power. The routed partition drops 0.17% and the routed top 1.24% at estimated power (runs/).
- SRAM power is the specification's estimate: 1.875 mW for each of the 32 banks and 1.125 mW for each elastic-buffer macro under the power virus.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, with ``BUFx2_ASAP7_75t_R`` drivers and 4 fF loads. They are in constraints/sce_func.sdc and constraints/sce_shift.sdc.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay
   * - live stream
     - ``core_clk``
     - 410 ps
   * - replay stream
     - ``core_clk``
     - 455 ps
   * - corrected stream
     - ``core_clk``
     - 365 ps
   * - register port
     - ``cfg_clk``
     - 2.0 ns
   * - frame-store bus
     - ``fab_clk``
     - 500 ps
   * - scan ports
     - each chain's clock, in ``shift``
     - 3.0 ns

The frame-store bus has no register in the top, so its budgets count from the top's four ``fab_clk`` registers. The clock tree places them 60 ps after the mean clock arrival at the partitions' registers at the slow corner, which gives the bus inputs their hold time at ``u_part0`` without buffers at the west edge. A driver that meets the 0 ps minimum input delay against that reference therefore meets hold.

In ``shift`` the reset pins are bounded only at the registers that they reach. Through the synchroniser bypass they also reach ``live_tready``, ``replay_tready`` and ``reg_ack`` through gates, and these outputs are not observed during scan shift.

Scan
----

There are 25 chains: four ``core_clk`` chains and one ``fab_clk`` chain in each partition, three ``core_clk`` chains, one ``fab_clk`` chain and one ``cfg_clk`` chain in the top. The interface note gives the port bits. The scan flip-flops output the inverse of the bit they hold.
