First synthesis and the lane count
==================================

Both levels were synthesized at full size from commit 7e06ae8 with the flow's settings (slow corner, LVT, RVT and SLVT, ABC at 909 ps). The partition was also synthesized with ``MAC_LANES`` set to 3 in a copy of the package (``make lanes3-synth``), to choose the lane count as the plan asks.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Flip-flops
     - Planned
   * - ``sce_part``, 4 lanes
     - 38,170
     - 4,524
     - about 24,000
   * - ``sce_part``, 3 lanes
     - 33,624
     - 4,346
     - about 24,000
   * - ``sce`` without its partitions
     - 17,182
     - 3,212 and 6 synchroniser flip-flops
     - about 12,000

The counts include the eight banks and the buffers that ABC adds. Synthesized unit by unit, the partition's largest parts are the four MAC lanes (about 14,200 cells, two 24x12 multipliers each), the splat unit (7,900, with eight 16x9 multipliers), the blur with its 16-word line buffer (4,800) and the carry-save lane sum (3,800). The excess over the plan comes from the specified arithmetic, not from a unit that can be dropped.

Three lanes would come nearer the planned size (33,624 against 38,170 cells, 12% fewer), but they take a slice every three cycles and give 366.7 Msample/s on the replay port (``make lanes3``: latency 17 cycles, ``FIGURE replay_msps 366.70``). The specification's throughput goal is 550 Msample/s on both streams, so we keep four lanes and record both levels as over their planned sizes.

- Partition: 38,170 cells, 59% over the plan. The outline was resized from the scan netlist (see the partition placement record).
- Top: 17,182 cells, 43% over the plan.

Not run: a three-lane placement. The cell counts of the locked limits differ from these plans (pending row ``lock_cells``).
