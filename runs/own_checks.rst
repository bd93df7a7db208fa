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

The flow faults were planted by hand and are not yet committed as cases, so only the floorplan check's failures are repeated on every landing.
