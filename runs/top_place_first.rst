Top: first placement, elastic-buffer routing trial and grid estimate
====================================================================

``make sce-place``, ``make sce-ebuf-trial`` and ``make sce-ir-estimate`` at commit 7e06ae8, 8 threads, on the partition's abstract from its first placement (``make sce-part-abstract``, one corner a session, from an SDC without ``set_driving_cell``). Placement took 277 s after synthesis and floorplan.

Elastic-buffer routing trial
----------------------------

The plan turns the four ``fakeram_256x64`` macros to fit a strip about 20 um tall. The trial places one macro in a small die, connects all its signal pins and routes them on M2 to M7 with the top's grid::

    fakeram_256x64 MY: 139 signal pins, 0 without an access point, 0 unrouted, 0 router violations
    fakeram_256x64 R90: 139 signal pins, 139 without an access point, 0 unrouted, 0 router violations

Turned, the macro's M4 pins face north or south and lie behind its own M1 to M4 obstruction, so the router finds no access point on any of them (``DRT-0073``). R270, MXR90 and MYR90 fail the same way. The macros therefore stand upright, one at the west end and one centred above each channel, clear of every spine, and the strip is 157 rows (42.39 um) tall. The die is 400 x 245.7 um.

Results
-------

From ``build/sce/reports/3_place_summary.txt`` and the floorplan log::

    [INFO FLW-0824] strip: 10816 um2 at 54% needs 101 rows, the SRAMs 157; 157 rows (42.39 um) above the 203.04 um partitions; die 400.000 x 245.700 um
    cells 18328 (LVT 5901, RVT 10257, SLVT 2170: 11.8% SLVT), taps 9611, 559 cells in channels and margins
    strip 16955 um2: cells 2613, taps 61, macros 2809 um2, utilization 32.3%
    worst max slack at slow: 12.4 ps, tns 0.0 ps

The worst setup endpoints are the register port's read-data register (+12.4 ps), fed from the four partitions' read buffers. In an earlier run on the same RTL the replay fraction stage (remainder times reciprocal and the saturation, about 20 gates) missed by 1.4 ps; it now shows +20 ps or more, so it is the next RTL path to split if the tree takes margin. The worst hold path at the fast corner is the scan input of a partition's ``fab_clk`` reset register, at -9.0 ps with ideal clocks; hold is repaired after the tree. The 559 cells in the channels and margins are the frame-store port buffers.

Utilization misses its target: 32.3% of the strip against 54%, because the strip must be as tall as an upright macro. Shrinking the strip is not possible with these macros, and no logic is added to fill it.

Grid estimate
-------------

The top's grid has M5 straps every 2.16 um, M6 every 4.32 um, M7 straps landing on the partitions' M6 pins, and M8 and M9 at 2 um width. Bumps are 16 um pads on M9 at a 50 um pitch, VDD and VSS alternating, with three source points on each strap under a pad. OpenROAD's static analysis at 297 mW (65 mW for each partition from the bank estimates and its cell count, and the top's cells at the tool's default activity, not the power virus) gives::

    VDD worst drop 13.00 mV, 2.06% of 0.63 V
    VSS worst drop 12.20 mV, 1.94% of 0.63 V

Both rails are over the top's 1.9% share. The worst node is among the top's own cells in the strip. These figures are estimates: the power is not the workload's, and SRAM power is the specification's estimate.

Open
----

- Strip utilization 32.3% against 54%.
- Grid drop over its share on both rails at an estimated power.
- The M5 spine pins of partitions 1 to 3 fall 0.016 um off the top's M5 tracks on the 100 um pitch, a risk for detailed routing.
- Synthesis merged the four per-partition ``fab_clk`` reset registers into one (the top's ``fab_clk`` scan chain holds one flip-flop), so one register drives the reset of all four partitions across the die. Its timing passes at placement; keeping the four copies needs a keep attribute in synthesis.
