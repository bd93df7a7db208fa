Partition: first placement
==========================

``make sce_part-place`` at commit 7e06ae8, 8 threads: synthesis 131 s, floorplan 96 s, placement 465 s. The same figures came out of the CI run of that commit.

Outline
-------

The plan's outline (94 x about 119 um) was sized for 24,000 cells. The scan netlist has 38,162 cells of 5,502 um2, so with the hold buffers of the bank inputs, 15% growth for the tree and repair and the taps, the 52% target gives a 91.8 x 198.7 um core. The partition is now 94 x 203.04 um. The banks stand in two columns at the west and east edges, pins facing the centre, the west column mirrored, with the pass-through pins at mid-height on both edges in matching order and the spine pins centred on the north edge. ``make check-floorplan`` passes on the placed database, and each of its eight bad cases in tests/cases fails on its own planted fault.

Results
-------

From ``build/sce_part/reports/3_place_summary.rpt``::

    die 94.00 x 203.04 um, core 18242.5 um2
    cells 39252 (5613.3 um2), taps 2415 (70.4 um2), macros 8 (2889.2 um2)
    scan flip-flops 4555
    utilization 47.0%
    SLVT 8115 cells, 20.7%
    slow: setup WNS 77.3 ps, TNS 0.0 ps; hold WNS 11.7 ps, TNS 0.0 ps (ideal clocks)
    fast: setup WNS 294.7 ps, TNS 0.0 ps; hold WNS -0.8 ps, TNS -1.3 ps (ideal clocks)

The worst setup path runs from the bank-readback index register through three placement buffers (fanout 49 and 65) and a five-level read mux into ``u_regs.cbus_rdata``. The blur's weight total follows at +82.5 ps, and the splat sum, the critical cycle that the hand-off names, is not among the worst paths. The four scan chains on ``core_clk`` hold 1,071, 1,071, 1,071 and 1,069 flip-flops and the ``fab_clk`` chain 273.

The early sign-off (``signoff run signoff/sce_part.toml --early build/sce_part/results/3_place.odb``) passes lock, placement (taps), exceptions, constrained and sdc in both modes.

Power grid estimate
-------------------

OpenROAD's static analysis of the placed grid, at the tool's own switching activity (153 mW of logic and 15 mW of banks, not the power virus), gives::

    VDD: worst static drop 4.35 mV, 0.69% of 0.63 V (the partition's share is 0.5%), estimate
    VSS: worst static drop 4.90 mV, 0.78% of 0.63 V (the partition's share is 0.5%), estimate

The grid is M1 rails with M5 straps of 0.12 um every 1.08 um and M6 straps of 0.288 um every 2.16 um. Wider M5 straps (0.216 um) gave about 0.44% in a trial, but M3 use then rose to 64% with one global-route overflow and 16% more wire, so the change waits for the power-virus power from the workload run. The bank powers are estimates.

Open
----

- The drop is over the partition's 0.5% share on both rails.
- A trial of the post-tree hook (not yet a make target) added 2,927 hold buffers and left setup at -0.3 ps on the clear unit's write data into ``u_bank0`` (about seven levels of bank write-data select and two hold buffers). Registering each bank's source select in the RTL removes it. The tree builder also balanced the register tree against the banks with 11 delay buffers; the bank clock pins are to be hung on the register tree.
- Hold is judged with ideal clocks only.
