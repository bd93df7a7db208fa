The project's own checks on bad inputs
======================================

Each check that the project writes was seen to fail once on a bad input.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
     - Repeatable by
   * - floorplan check (``scripts/check_floorplan.tcl``)
     - eight planted faults: a bank turned the wrong way, a broken chain, a cell in a halo, a routing layer above M6, a pin on the wrong side, a plain flip-flop, a wrong setting, utilization over the bound
     - ``FAIL <item>:`` for the planted item in each case
     - ``make check-floorplan-cases`` in CI
   * - partition flow, constraint that matches nothing
     - an SDC line naming a missing port, in a scratch copy
     - ``STA-0366``, synthesis stops
     - not committed
   * - partition flow, unconstrained endpoint
     - an input delay removed, in a scratch copy
     - ``93 unconstrained endpoints``, synthesis stops
     - not committed
   * - partition flow, illegal macro
     - two banks placed on top of each other, in a scratch copy
     - ``illegal macro: u_bank4 overlaps u_bank0``, the floorplan stops
     - not committed
   * - partition flow, unconnected supply
     - the global connection of the cells removed, in a scratch copy
     - ``40965 supply pins unconnected``, the power-grid step stops
     - not committed
   * - top flow, the same four faults
     - planted in scratch copies
     - ``FLW-0811`` (a warning while an SDC is read), ``FLW-0813`` (unconstrained endpoint), ``FLW-0861`` (illegal macro, or an SRAM over a spine), ``FLW-0851`` and ``PSM-0069`` (supply)
     - not committed
   * - full-size model test (``make model-test``)
     - the specification's first bound on the splat sums (6,566,400), which left out the rounding of the weights
     - ``BENCH FAIL`` at a peak of 6,574,080; the bound is now 6,617,600
     - the test itself

   * - scan shift (``make scan-shift``)
     - one flop skipped in chain 2, the SI nets of chains 0 and 1 swapped, the test enable of the largest clock gate tied low
     - ``526 of 1072 bits wrong``, ``no length and phase match``, chains 0 to 3 fail
     - ``make scan-shift-cases``
   * - four-state reset (``make reset-x``)
     - the reset of the top's ``out_tvalid`` register removed; the partition's bank clear request left without reset
     - ``RESET-X FAIL out_tvalid is X``, ``RESET-X FAIL ctl_clear_done is X``
     - ``make reset-x-cases`` in CI
   * - layout figures and flat timing (``make layout-checks``, ``make flat-timing``)
     - cells added to 65% of the core, every cell swapped to SLVT, a partition moved 20 um, the clock port disconnected, a voltage file without its columns, 600 ps of setup uncertainty
     - ``FAIL <figure>:`` for the planted item in each case
     - ``make layout-checks-cases``

On the routed databases of commit 0127814 the scan shift passed all five chains of the partition and all 25 of the top, the layout figures failed only utilization at both levels (49.6% and 25.6%), and flat timing failed hold by 9.3 ps on the partial-sum paths (runs/top_route_second.rst). The scan, layout-figure and tree cases were run again on these databases, and each failed as it should. The scan case that closes a clock gate now counts flops through the clock buffers below the gate: on a routed database the gate drives buffers, and the case had stopped in its own setup.

The flow faults were planted by hand and are not yet committed as cases, so only the floorplan check's failures are repeated on every landing.
