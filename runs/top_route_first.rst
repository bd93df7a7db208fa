Top: tree by hand, first routing and first sign-off run
=========================================================

The top was taken from synthesis to GDS on the routed partition's views (partition database of commit d54dbda), with the tree of commit c03606d, 7 threads to global route and 8 after. Synthesis, floorplan and placement took 91, 147 and 265 s, the tree 183 s, global route 248 s, detailed route 2,327 s and the final stages 280 s.

Clock tree
----------

The tree builder now sees only the top's registers, clock gates and the elastic-buffer SRAMs, which go on ungated leaves once the tree is built. Each partition clock gets a trunk of its own from the port, and the top's tree is delayed at its root until its spine registers meet the partitions' pins plus their mean register arrival (338 ps on ``core_clk``, 150 ps on ``fab_clk``, from the routed partition). From ``build/sce/logs/4_1_cts.log``::

    [INFO FLW-0941] core_clk: partition pins 285.4 ps + 338.0 ps = 623.4 ps; 1068 spine registers at 627.5 ps after 7 delay buffers at the root
    [INFO FLW-0941] fab_clk: partition pins 239.0 ps + 150.0 ps = 389.0 ps; 4 spine registers at 400.6 ps after 8 delay buffers at the root

Hold repair then needed 3,057 buffers against 8,719 with the builder's own balance, and legalized. Sign-off's port skew passed at every corner (``core_clk`` 36.3 ps against 45.5 ps at SS).

Strip and routing band
----------------------

Over an upright elastic-buffer SRAM only M6 runs east and west, and up to 940 nets cross the strip beside the SRAM above the middle channel. A 16 um band of full rows is now left below the SRAMs, and the strip is 216 rows (58.32 um), the die 400 x 261.63 um. The same netlist without the band (strip 42.39 um) was taken through the tree to global routing side by side: after 30 extra iterations the overflow was not cleared, the router dropped the non-default rules of both clock roots (``GRT-0273``) and kept going, and the run was stopped. With the band, global routing ended with no overflow and detailed routing with no violations.

First sign-off run
------------------

``signoff run signoff/sce.toml`` on that database: SIGNOFF FAIL. DRC, LVS, routing, grid, placement, corners, bench, coverage, mutants and the constraint checks passed. The failures and their causes:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
     - Fix in the next run
   * - gatesim, equiv, rtl, structure, crossings, power, ir
     - not run, ``Cannot add cell `\core_clk_part_east' because a signal with the same name was already created``
     - the trunk and delay buffers had the names of the nets they drive
     - buffers take a ``_buffer`` suffix
   * - parasitics
     - 27 of 25,015 nets without parasitics
     - the same name clash in the SPEF name map
     - as above
   * - slack, setup func SS
     - -15.1 ps, 19 endpoints (``u_regport.access_addr[15]`` to ``u_regport.reg_rdata[12]``)
     - routed wires against global-route estimates (-0.6 ps there)
     - ECO on the routed top (tried as a margin, see below)
   * - slack, hold func FF
     - -14.2 ps, 151 endpoints, mostly scan paths between tree branches
     - routed clock wires moved the skew by about 22 ps
     - ECO on the routed top (tried as a margin, see below)
   * - slack, output setup shift
     - -1.215 ns, ``cfg_rst_n`` to ``reg_ack``
     - through the synchroniser bypass the reset reaches ``reg_ack`` through gates, and the 900 ps reset bound lies under the port's 2.0 ns output budget
     - none yet: a wider bound breaks the specification's 0.9 ns limit on ``set_max_delay`` (see below)
   * - clocks, slew TT
     - 138.4 ps at ``g_spine[0].u_spine.part_fab_rst_n``, 8 pins over 60 ps
     - long leaves of the top's sparse ``fab_clk`` tree
     - ``repair_clock_nets -max_wire_length 60`` before the trunks are built, as in the partition
   * - electrical, slew SS and FF
     - 7 pins over 320 ps at SS (worst ``place6322/A``, 348.5 ps), 10 at FF
     - long routed nets
     - ECO on the routed top
   * - electrical, port buffers
     - ``scan_in[24]``, ``scan_out[20]``, ``scan_out[21]``, ``scan_out[24]`` unbuffered
     - the ports were buffered before the top's chains were stitched
     - the stitch adds a buffer beside each bare chain port
   * - levels
     - open
     - the partition's own run is open
     - partition ECO

The project's scan shift of the top failed to build for the same name clash (Verilator: ``Instance has the same name as variable: 'fab_clk_part_west'``).

Figures of this run: 23,135 placed cells in the top, 3,106 um2 of cells, 294,515 um of wire, 0 router and 0 DRC violations, clock latency 514.6 ps at SS, port skew 65.8 ps in shift (limit 500) and 36.3 ps in func.

Runs after the first sign-off
-----------------------------

Three changes were tried on the same netlist, and none reached routing:

- ``repair_clock_nets -max_wire_length 60`` placed after the partition trunks strung buffers along them. The partition pins moved from 285 ps to 808 ps, the root delay stopped at its limit of 24 buffers with the spine registers 188 ps early, hold repair inserted 8,700 buffers and legalization failed (``DPL-0036`` on 2,027 cells). The repair now runs before the trunks exist, and that tree balanced as before (partition pins 285.3 ps, spine registers 629.6 ps after 6 delay buffers).
- Repair margins of 20 ps setup, 25 ps hold and 20% slew, to cover the losses seen after routing, met timing after the tree (setup +20.1 ps, hold +24.5 ps at the fast corner) with 6,650 hold buffers, but global routing then overflowed::

      [ERROR GRT-0116] Global routing finished with congestion.
      Total          3618102        572409           15.82%            14 / 23 / 4901

  The margins were taken back to 0 and 10 ps. The remaining misses are left to an ECO on the routed database, which does not exist for the top yet.
- A bound of 5 ns on ``cfg_rst_n`` to ``reg_ack`` in the shift constraints failed sign-off's sdc check in CI (``limits/shift: set_max_delay: 5 (at most 0.9)``) and was removed. The miss stays open.

Flat timing and layout figures
------------------------------

``make flat-timing`` on the first routed top and the routed partition (both netlists and SPEF in sta, 1,179 s)::

    FAIL setup: func slow: WNS -15.1 ps, TNS -351.1 ps
    PASS hold: func slow: WNS 2.0 ps, TNS 0.0 ps
    FAIL hold: func fast: WNS -14.2 ps, TNS -645.3 ps
    PASS setup: shift slow: WNS 127.9 ps, TNS 0.0 ps
    FAIL hold: shift fast: WNS -14.2 ps, TNS -645.3 ps

The worst paths are the top's own, as in sign-off. The top's SPEF carried the name clash above, so 27 clock nets were read without their wires. ``make layout-checks-sce`` on the same database::

    FAIL utilization: 25.5% of the strip (cells 3063.1, taps 79.7, macros 2809.0 um2; fill and decap 16956.1 um2 not counted), target 54% within 2 points
    PASS slvt: 1661 of 23135 cells, 7.2%, limit 35%
    PASS channels: west to east 3.02, 5.98, 5.98, 6.03, 2.98 um, limit 12.0 um

At the slow corner the partitions' port registers are clocked 15 to 82 ps after the top's spine registers (``u_part0`` on ``core_clk`` the most). The tree was balanced on placement estimates, and the trunk nets were read without their wires, so these offsets are to be measured again on the next routed top.

Second routing attempt
----------------------

With the margins back at 0 and 10 ps, the clock-wire repair ahead of the trunks and the scan port buffers (commit 4ad6fcf), the top was run again from its floorplan, 8 threads:

- Placement: 10 scan ports buffered after stitching (``FLW-0885``).
- Tree: partition pins 285.3 ps, spine registers 629.3 ps after 6 delay buffers on ``core_clk`` (``fab_clk``: 239.0 and 398.0 ps). Hold repair inserted 2,919 buffers and stopped short of its margin (``RSZ-0064``), leaving -12.9 ps at the slow and -6.8 ps at the fast corner, on the scan-enable pin of ``u_regfile.x_recip[10]``. That check exists only in the flow, which leaves ``scan_en`` free in ``func``, while sign-off holds it at 0 there and times it with a 3.0 ns budget in ``shift``.
- Global route: the first pass cleared its overflow after 3 extra iterations. Repair then inserted 89 buffers for setup and 343 for hold (600 hold endpoints), and ``global_route -end_incremental`` ran on one thread for more than 25 minutes without ending. The run was stopped there.

So the fixes for the buffer names, the clock leaves and the scan ports have not been routed, and the figures above stay those of commit c03606d. The slow incremental route after repair was not diagnosed. The first run's repair at global route inserted only 6 hold buffers, so the hold misses that the tree now leaves behind are the first thing to look at.

A third run from the same placement without the clock-wire repair (the other fixes kept, in a scratch copy) met hold after the tree (+5.6 ps at the fast corner, 3,182 buffers), and global routing then found 553 hold misses, worst -14.0 ps, on the elastic-buffer SRAM inputs and on ``u_part0/fsbus_in_data[*]``. Repair put 676 hold buffers there, most of them in the 3 um margin between the west edge and the first partition, and the incremental route after it again ran on one thread far past the first run's 248 s for the whole stage. The buffer names explain the difference from the first run: with the trunk nets named like their buffers, the first run's parasitics left the trunk wires out, so the partitions' clock pins looked earlier than they were and the pass-through inputs looked safe for hold. Its sign-off and flat-timing hold figures at the frame-store inputs are optimistic for the same reason. The next tree must allow for the trunk wires at global route, or leave room for the hold buffers of the 272 frame-store inputs outside the 3 um margin.
