Partition: clock tree and global routing
========================================

``make sce_part-cts`` and ``make sce_part-grt`` at commit fa83e08 with the ``post_cts.tcl`` of commit 86fc077, 6 threads. The changed settings reran synthesis, floorplan and placement first (124 s, 102 s and 498 s), and the placed database came out as before (+77.3 ps, 39,252 cells). The tree step took 160 s and global routing 613 s, most of it in pin access and the flow's repair after routing. Detailed routing was not started.

Clock tree
----------

The tree is built from BUFx12 (LVT) alone, with clock wires estimated on M5 (19 ohm/um) in place of the platform's 51 ohm/um. The tree builder splits ``core_clk`` into a tree for its 48 clock gates and one for the 43 ungated registers, and balances the two with 32 delay buffers, 8 of them ahead of the ungated registers. The eight banks' clock pins are taken off before the tree is built, so they get no macro tree, and are hung on the register tree afterwards. A bank may only go on a net that ``core_clk`` reaches through buffers alone, never behind a clock gate, which would stop the bank's clock whenever its enable is low.

The first attempt hung each bank on the nearest leaf that drives ungated registers. Those 43 registers have only four leaves, up to 160 um from a bank, and four banks shared one leaf. The bare wire from ``clkbuf_2_1_0_core_clk_regs`` to ``u_bank0.u_ram/clk`` alone took 293 ps at the fast corner, the bank clock arrived at 708 ps at the slow corner against 316 ps for the earliest register, and hold repair stopped at -228 ps (``RSZ-0064``) after 6,990 buffers. The hook now takes the nearest ungated leaf that drives registers or clock gates, which puts every bank 7 to 53 um from its driver. From ``build/sce_part/reports/4_cts_summary.rpt``::

    clock tree buffers 659, dummy loads 409
    cells added by setup repair 1, hold buffers 3213
    slow: setup WNS 0.4 ps, TNS 0.0 ps; hold WNS 16.5 ps, TNS 0.0 ps (propagated clocks)
    fast: setup WNS 277.0 ps, TNS 0.0 ps; hold WNS 9.6 ps, TNS 0.0 ps (propagated clocks)

At the slow corner the insertion delay of ``core_clk`` runs from 237.2 ps (``u_bank6.u_ram/clk``) to 438.1 ps, a skew of 200.9 ps. The registers alone span about 316 to 438 ps, since the first attempt built the same tree and there the earliest register was at 316.2 ps. The banks read arrive at 237 ps (``u_bank6``) and 298 to 299 ps (``u_bank0``, ``u_bank2``), ahead of the earliest register, which helps hold at their inputs and costs setup on their write data. ``fab_clk`` runs from 190.9 to 246.2 ps, a skew of 55.4 ps. The constraints are read again after the tree, so the port budgets count from the registers' mean arrival, and ``check_setup`` is clean.

Global routing
--------------

Routing on M2 to M6 ends without overflow (an intermediate pass had an overflow of one, in ``congestion-5.rpt``). From ``build/sce_part/logs/5_1_grt.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              415339        149675           36.04%             0 /  0 /  0
    M3              456086        245567           53.84%             0 /  0 /  0
    M4              382083         96274           25.20%             0 /  0 /  0
    M5              323886        127151           39.26%             0 /  0 /  0
    M6              247410         14112            5.70%             0 /  0 /  0
    Total          1824804        632779           34.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 437856 um

On the routes, the flow's repair found 229 setup misses (worst -102.7 ps, on bank write data) and 336 hold misses, and added 3 buffers, 70 resized cells and 501 hold buffers. From ``build/sce_part/reports/5_global_route_summary.rpt``, with parasitics estimated from the global routes::

    slow: setup WNS -0.1 ps, TNS -0.1 ps; hold WNS 13.8 ps, TNS 0.0 ps (global routes)
    fast: setup WNS 275.8 ps, TNS 0.0 ps; hold WNS 9.0 ps, TNS 0.0 ps (global routes)

The one failing endpoint is ``u_bank0.u_ram/wd_in[27]``, from ``u_clear.clear_buffer`` through about nine levels of the bank's write-data select. This is the path that the placement record named. Its launch register is clocked at 395 ps and the bank at 298 ps, so the bank's early clock takes 97 ps from it. The path is set by the RTL, and registering each bank's source select removes it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
     - Global route
   * - Clocks
     - ideal
     - propagated
     - propagated
   * - Setup WNS, slow (ps)
     - +77.3
     - +0.4
     - -0.1
   * - Setup TNS, slow (ps)
     - 0
     - 0
     - -0.1
   * - Hold WNS, slow (ps)
     - +11.7
     - +16.5
     - +13.8
   * - Hold WNS, fast (ps)
     - -0.8
     - +9.6
     - +9.0
   * - Cells (no taps or banks)
     - 39,252
     - 43,534
     - 44,069
   * - Hold buffers
     - 0
     - 3,213
     - 3,714
   * - Utilization
     - 47.0%
     - 49.3%
     - 49.5%
   * - ``core_clk`` insertion delay, slow (ps)
     -
     - 237 to 438
     -
   * - Overflow
     -
     -
     - 0

Open
----

- Setup misses by 0.1 ps at the slow corner on ``u_clear.clear_buffer`` to ``u_bank0.u_ram/wd_in[27]``, a path set by the RTL.
- The hold buffers did not halve. A trial with the stock tree before this run needed 2,927, and this tree needs 3,213 plus 501 after routing. The likely cause is the 122 ps spread between the gated and ungated registers, which was not analysed further.
- The register skew of about 122 ps at the slow corner is well over sign-off's 30 ps around the mean for registers on port paths. It is not yet known how many port registers lie outside that window.
- ``scan_en_buffered`` is a single BUFx2 at the port driving 4,604 scan-enable pins, with a slew of 99.5 ns against the limit of 320 ps. The resizer leaves it alone because the pin is under case analysis. This fails Liberty's slew limit and would fail shift-mode timing. It comes from the scan stitch at placement and needs a buffer tree before the clock tree is built.
- The flow's repair after routing warned of 28 nets with a single pin (``RSZ-0104``). These nets were not traced.
- Timing uses estimated parasitics only. Shift mode was not timed, and sign-off was not run on either database.
