Partition at its frozen outline
===============================

``make sce_part-final`` at 8 threads, from commit d51c57b on (the outline) to the second ECO round. The partition is now 94 x 194.4 um with a 91.84 x 190.08 um core. The banks stand as before in two columns of four, with 34.56 um between the second and third bank of each column for the pass-through. Synthesis to placement took 6 minutes, the tree 2, global routing 6 and detailed routing 52 (0 violations after 5 iterations).

Clock tree
----------

The first pass clocked the partition's flip-flops from 297.9 to 434.2 ps after its pin at SS, and the top's registers then sat behind long delay chains to meet that. The targets for the tree, at SS on the routed database, are now: all flip-flops within 100 ps of each other, a mean insertion of at most 350 ps, and port-path flip-flops within 50 ps. ``-balance_levels`` and smaller sink clusters (12 sinks, 30 um) were tried on the tree's database first. The former built the same tree, and the latter widened the spread to 135.5 ps, so the tree is the flow's own at the new outline. The tail of the spread is six flip-flops on scattered gated branches (``u_blur.pair_bin``, ``u_blur.g_hold[0]``, two ``read_issued`` flags) behind the long-leaf buffers of the tree hook.

.. list-table:: ``core_clk`` and ``fab_clk`` insertion at SS, routed (``make layout-checks-sce_part``), ps
   :header-rows: 1

   * - Group
     - First pass (203.04 um)
     - Frozen outline
   * - ``core_clk``, all flip-flops: min, mean, max, spread
     - 297.9, 338.9, 434.2, 136.3
     - 301.5, 328.5, 393.7, 92.2
   * - ``core_clk``, port-path flip-flops
     - 304.0, 329.7, 353.5, 49.5
     - 307.6, 331.4, 351.7, 44.1
   * - ``fab_clk``, all flip-flops
     - 161.1, 172.6, 194.2, 33.2
     - 142.2, 189.4, 199.7, 57.5

The frozen-outline figures are from the final database. The routed database before the ECO read 326.6 ps of mean insertion, which the top's ``SCE_PART_LATENCY`` was set from.

ECO
---

The first round stopped ten minutes into its detailed routing::

    [ERROR DRT-1231] Pin u_slice.operand_weight\[30\]$_DFF_P_/SE does not have access point

A hold buffer placed beside that flip-flop had taken the last access point of a pin whose net kept its wires. The ECO now also reroutes the nets of every cell within a row and 2 um of a changed one (5,006 cells beside 175 added cells). It then routed clean (11,538 markers after the first iteration, 0 after the sixth), but read worse setup than it had estimated::

    repaired, estimated, slow: setup WNS 6.3 ps, TNS 0.0 ps; hold WNS 9.3 ps, TNS 0.0 ps
    after the ECO, slow: setup WNS -22.9 ps, TNS -34.9 ps; hold WNS 8.5 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 177.0 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps

The worst path runs from ``u_slice.operand_parity[0]`` through two place buffers with 60 and 92 loads into ``g_lane[0].u_lane.operand_i_data[11]``, whose select net was among the rerouted ones.

A second round on the first round's database and its SPEF was tried three ways, and none routed:

- With the guides that the first round left, repair stopped at once::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'wire11605/Y' and net 'net11604' at grid (47595, 144495): found route to 2 pins, expected 3

- A fresh global route before it routes nothing, since the global router takes every net with wires as done (``Minimum degree: 2147483647``).
- With placement estimates for the changed nets, repair met setup on estimates (+5.0 ps, 10 cells added), but the detailed router stopped on the same pin as before (``DRT-1231 ... u_slice.operand_weight\[30\]$_DFF_P_/SE``), with the neighbours' nets rerouted and with only the 31 changed nets. Rerouting the 40 nets around that pin and running the router again left 1,709 markers that 64 iterations did not move.

The second round is therefore not in the flow. That scan-enable pin loses its access to wires that the first round laid beside it, which remains to be fixed in the first round itself.

Sign-off before the SLVT stage
------------------------------

``make signoff-sce_part`` at commit 407fb22 (4 jobs, 43 minutes beside the top's flow), with every bank at 3.0 mW::

    FAIL  slack        35 of 36 items passed, 211 s
            fail setup/func/SS: -0.022862 ns (at least 0), u_slice.operand_parity[0]$_DFF_P_/QN to g_lane[0].u_lane.operand_i_data[11]$_DFF_P_/D; 2 of 9729 endpoints miss, by 0.03487 ns in all
    PASS  ir           2 of 2 items passed, 1866 s
    PASS  drc          3 of 3 items passed, 2039 s
    SIGNOFF FAIL sce_part (not signed off): 28 passed; failed: slack, record; not applicable: frozen, antenna, levels, faults

Every other check passed: the die-area goal (18,274 um2), the partition views held to the build by ``rebuilt``, LVS, equivalence, gate simulation, crossings, clocks and mutants. The static drop is 1.35 mV (0.21%) at 65.9 mW, against 1.10 mV at 56.8 mW with the banks at 1.875 mW. ``record`` failed because runs/signoff.csv still held the first pass's figures. Hold passes in every mode and corner, so the ECO's 6 ps margin held.

The mutant draw passed with four survivors, which need better tests: two that hold a clock gate open (``scan_en`` inverted at a gate's test enable, and ``enable | reset`` stuck at 1 in ``sce_clock_gate``), which change power but no output, and two inverted constants in ``sce_blur`` (the reset value that feeds ``ctl_blur_done``, and a bit of ``read_mask``).

Own checks on that database: ``make layout-checks-sce_part`` gives 51.8% utilization (6,085.1 um2 of cells, 67.2 of taps and 2,889.2 of banks over a 17,449.3 um2 core, target 52% within 2 points) and 21.9% SLVT (9,597 of 43,885 cells), and ``make scan-shift-sce_part`` passes all 5 chains.

SLVT stage
----------

The two late paths need no new wires: their cells are swapped to SLVT twins, which keep footprint, pins and wires, in a stage of their own after the ECO (``sce_part-vt``, flow/scripts/eco_vt.tcl). Every path within 5 ps of zero at SS is taken, a round at a time, on the ECO's own SPEF. The first version took every cell on the paths as the timer lists them, which includes the launch clock path, and swapped 45 cells, among them ``clkbuf_0_core_clk`` and the delay buffers of the tree. Setup then read +28.7 ps, but the registers' mean insertion moved from 328.5 to 319.1 ps and the port-path spread from 44.1 to 58.6 ps, against the 327 ps that the top is balanced to and the tree's 50 ps target. Cells that drive a clock net are now left alone::

    routed ECO, slow: setup WNS -22.9 ps, TNS -34.9 ps; hold WNS 8.5 ps, TNS 0.0 ps
    routed ECO, fast: setup WNS 177.0 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps
    [INFO FLW-0970] round 1: 18 cells on 2 late paths swapped to SLVT
    after the swaps, slow: setup WNS 5.5 ps, TNS 0.0 ps; hold WNS 8.5 ps, TNS 0.0 ps
    after the swaps, fast: setup WNS 177.0 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps

The 18 cells are the place buffers of the 152-load select net and the logic of the two paths.

Sign-off after the SLVT stage
-----------------------------

``signoff run signoff/sce_part.toml --record`` at commit 5b1cfaf (14 jobs, 13 minutes)::

    PASS  slack        36 of 36 items passed, 92 s
    PASS  ir           2 of 2 items passed, 599 s
    PASS  mutants      2 of 2 items passed, 745 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS sce_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup is +5.5 ps at SS and hold +6.9 ps at FF, in both modes. The static drop is 1.35 mV on VDD and 1.31 mV on VSS (0.21%) at 65.9 mW, with every bank at 3.0 mW, against the partition's 0.5% share; it rests on the specification's estimated SRAM power and is an estimate. The die is 18,273.6 um2 against the goal of 18,274. The partition's views did not change with the swaps, so views/ holds them as they were. ``make layout-checks-sce_part`` on the final database: 51.8% utilization, 21.9% SLVT (9,615 of 43,885 cells), ``core_clk`` flip-flops from 301.5 to 393.7 ps at SS (mean 328.5, port-path spread 44.1 ps); ``make scan-shift-sce_part`` passes all 5 chains. The same four mutants survive. The run's figures are in runs/signoff.csv.

Sign-off again at a5e15e1
-------------------------

The same database was signed off again at commit a5e15e1, with the partition's own bench counted for mutants and coverage and the workload run's new power-window checks::

    PASS  mutants      2 of 2 items passed, 1312 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS sce_part: 30 passed; not applicable: frozen, antenna, levels, faults

The mutant draw now catches 28 of 30 and 19 of 20. The partition bench catches the inverted reset value of ``ctl_blur_done``. The other three survivors were each run through all twelve bench runs and compared with an unmutated run at every partition output, cycle by cycle, and none of those outputs differed where the specification defines them.
