Integration notes
=================

These notes are for the team that places Pyroxenite-SCE in the SoC. The block is not signed off yet. The partition at its frozen outline passes sign-off. The top is built on the partition's views, which carry its derated setup and hold arcs, and meets timing in sign-off and in flat timing across both levels, but its strip and die miss the specification's utilization and die-area goals. ``make handoff`` builds the engine's LEF, Liberty, netlist, SPEF, SDC and GDS from the routed top, and the LEF and Liberty are kept in ``views/``, where sign-off holds them to the build. The figures below come from one build of commit 5d890e8 on a clean clone, in which make built both levels from their RTL (runs/top_cfg_reset.rst), and the engine's views in ``views/`` are that top's. Release 1.0 is commit 5603ad7. Since then the top's register port has its handshake on ``cfg_clk`` and is mended at cfg resets (interface note, Register port), and its stream ports keep the cell size for a whole sub-frame. The outline and pins are release 1.0's.

Outline and pins
----------------

- The block is 400 x 252.99 um: the four partitions fill the south 194.4 um on a 100 um pitch, and the top's strip of 58.32 um runs along the north edge. The first pass, on partitions of 203.04 um, was 400 x 261.63 um. The specification's die-area goal of 89,400 um2 is not met (runs/top_floorplan_attempts.rst).
- Stream and register ports are on the north edge. ``fsbus_in_*`` enters on the west edge and ``fsbus_out_*`` leaves on the east edge, at the height of the partitions' pass-through, in matching order.
- Signals route on M2 to M7. M8 and M9 carry only power, so the SoC's signal routing may cross the block on M8 and above only where its own power plan allows.

The pins as the LEF abstract of the rebuilt top has them (commit d23f64c), grouped by port:

.. include:: sce_pins.inc

Clocks and resets
-----------------

- ``core_clk`` (1.1 GHz), ``fab_clk`` (1.0 GHz) and ``cfg_clk`` (200 MHz) are asynchronous to each other. Every crossing inside the block is synchronised, and every register-port pin is timed on ``cfg_clk`` with the budget below, so no timing relation between the clocks is needed outside.
- The three resets are asynchronous at the pins and are synchronised inside. Their minimum low times are in the interface note.
- ``test_mode`` must be tied low in functional operation. In scan shift all three clocks run at 10 ns from their own pins.

Each port budget counts from the mean clock arrival at the top's own registers of its clock, which the block's trees put this long after the clock pin. An SoC that balances its own tree against the block allows for these latencies. They come from ``make flat-timing``, midway between early and late arrival.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - 3,360
     - 537.9
     - 306.6
   * - ``fab_clk``
     - 6
     - 392.2
     - 224.8
   * - ``cfg_clk``
     - 93
     - 141.2
     - 79.8

Power
-----

- Supply enters only from M9 bumps on a 50 um pitch, VDD and VSS alternating, over the block. Each partition sits at the same phase of the bump grid.
- At power-virus power the top's sign-off run reads 288.4 mW for the whole engine, 66.1 mW of it in each partition, so each rail carries about 458 mA at 0.63 V. The top's own grid drops 9.61 mV on VDD and 8.49 mV on VSS there, against 1.9%. This rests on the specification's SRAM power and is an estimate.
- The static drop limit is 3% of 0.63 V at 1.25 times power-virus power, shared as 1.9% for the top and 0.5% for each partition at power-virus power. ``make ir-engine`` adds each partition's own drop to the top's drop at its supply pins and scales both to 1.25 times, one map per rail. On the sign-off runs of both levels, with every bank at 3.0 mW, that gives 13.70 mV on VDD and 12.25 mV on VSS against 19 mV (runs/ir_engine_VDD.png, runs/ir_engine_VSS.png). The worst VDD point lies in ``u_part0`` near the south edge, where the top's grid contributes 12.01 mV and the partition's own 1.69 mV. Both figures rest on the specification's estimated SRAM power and are estimates.
- SRAM power is the specification's estimate: 3.0 mW for each of the 32 banks, the rate of a slice bank for a whole sub-frame, and 1.125 mW for each elastic-buffer macro under the power virus.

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

The frame-store bus has no register in the top, so its budgets count from the mean clock arrival at the top's six ``fab_clk`` registers (the four partition reset stages ``part_fab_rst_n`` in the spine groups and the two stages of ``u_fab_reset_sync``), which carry no bus data. The partition's registers are clocked 328.5 ps after ``core_clk`` and 189.4 ps after ``fab_clk`` at SS, on average. The flow aims the top's ``fab_clk`` registers about 27 ps after the partitions' registers, because balanced to them the first routed pass put about 190 hold buffers for the bus inputs into the 3 um west margin, and global routing then overflowed there. Where they came is in the table below.

The registers that really capture and launch the bus are the first pass-through stage in ``u_part0`` and the last in ``u_part3``. Their ``fab_clk`` latency, from ``make fab-latency`` on the top and the partition (flat, both netlists and SPEF), in ps from the ``fab_clk`` pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - Registers
     - Count
     - Earliest
     - Mean
     - Latest
     - Mean against the reference
   * - SS
     - ``u_part0`` capture (``fsbus_in_*``)
     - 272
     - 332.2
     - 367.9
     - 403.7
     - -24.3
   * - SS
     - ``u_part3`` launch (``fsbus_out_*``)
     - 272
     - 332.9
     - 368.7
     - 404.6
     - -23.5
   * - SS
     - top reference registers
     - 6
     - 325.6
     - 392.2
     - 460.1
     - 0
   * - FF
     - ``u_part0`` capture
     - 272
     - 214.6
     - 243.2
     - 270.9
     - +18.4
   * - FF
     - ``u_part3`` launch
     - 272
     - 215.4
     - 244.0
     - 271.9
     - +19.3
   * - FF
     - top reference registers
     - 6
     - 185.7
     - 224.8
     - 264.3
     - 0

The mean is midway between the early and late arrival, as the constraints count it. At SS the bus registers are clocked about 24 ps before the reference, so an SoC that times the bus against its own view of the capture registers sees that much less setup margin on the inputs and that much more on the outputs. At FF they are clocked 18 to 19 ps after it, which costs the inputs that much hold margin against the 0 ps minimum input delay. Flat timing leaves every path at least 3.6 ps of hold at FF.

In ``shift`` the reset pins are bounded only at the registers that they reach. Through the synchroniser bypass they also reach ``live_tready``, ``replay_tready`` and ``reg_ack`` through gates, and these outputs are not observed during scan shift.

Scan
----

There are 25 chains: four ``core_clk`` chains and one ``fab_clk`` chain in each partition, three ``core_clk`` chains, one ``fab_clk`` chain and one ``cfg_clk`` chain in the top. The scan flip-flops output the inverse of the bit they hold, so a chain with an odd number of flip-flops inverts. ``scan_en`` selects shift and opens every clock gate, and ``test_mode`` must be high. The lengths are those that ``make scan-shift`` traced and shifted through.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` and ``scan_out`` bits
     - Level
     - Clock
     - Flip-flops per chain
   * - 4k to 4k + 3, for partition k
     - ``u_part0`` to ``u_part3``
     - ``core_clk``
     - 1,071, 1,071, 1,071 and 1,069
   * - 16 to 19
     - ``u_part0`` to ``u_part3``
     - ``fab_clk``
     - 273
   * - 20 to 22
     - top
     - ``core_clk``
     - 1,120, 1,120 and 1,118
   * - 23
     - top
     - ``fab_clk``
     - 4
   * - 24
     - top
     - ``cfg_clk``
     - 91

Open items
----------

- The top's strip is 26.5% full against the specification's 54%, and the die is 101,196 um2 against its goal of 89,400 um2. Upright elastic-buffer SRAMs need a 42 um strip with a 16 um routing band, and none of three further floorplans cleared global routing (runs/top_floorplan_attempts.rst).
- The partitions' port registers are clocked 37 to 59 ps after the spine registers that feed them at SS, against the design review's target of 40 ps. The top repairs the hold that this costs, and each spine group is still to be balanced against its own partition.
- SRAM timing rests on typical-only views with a 10% derate, and SRAM power on the specification's estimates, so the power and IR figures are estimates.
- Release 1.0 (commit 5603ad7) carries these items open, as the release notes record. ``signoff run --release`` passes on the partition and fails on the top on its die-area goal alone.
