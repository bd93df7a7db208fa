# Pyroxenite-SCE

Pyroxenite-SCE is the depth scatter compensation engine of an indirect time-of-flight camera SoC. Each live I/Q sample is bilinearly splatted into a 16x12 grid in one of eight depth bins, each bin's layer is blurred in blanking with a separable 7-tap kernel, and every replayed sample has the sum of the eight blurred layers at its position subtracted from it. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as a top level `sce` with four copies of the hardened partition `sce_part`, with 36 SRAMs.

<img src="runs/sce_routed.png" width="400" alt="routed top, M3 and M4">

The routed top (400 x 261.63 um, M3 green and M4 blue): four partitions along the south edge, the strip with the elastic-buffer SRAMs and a routing band along the north edge. The partition alone is in runs/sce_part_routed.png.

**Status: not signed off.** The partition figures come from commit d54dbda and the top's from commit c03606d, unless a row says otherwise. Both levels are routed to GDS and have been through `signoff run` in full. The partition is open on setup by 13.5 ps and 17 slew misses on routed nets, with IR, DRC, LVS, power and every function check passed. The top's run failed: its DRC, LVS, routing and constraint checks passed, but its clock-trunk buffers had the names of their nets, so the netlist checks, IR and the project's scan shift of the top could not run, and setup, hold and slew miss by small amounts after routing. The fixes of the tree hook are committed but not yet routed.

## RTL freeze

The RTL is frozen at this pass. Later changes need a reason from a report, a review or a failing test. The outlines that the utilization targets give on this pass are:

| Level | Die (um) | Core (um) | Core area (um2) | Basis |
|---|---|---|---|---|
| `sce_part` | 94 x 194.4 | 91.8 x 190.08, from (1.08, 2.16) | 17,449 | 9,043.3 um2 of cells, taps and banks on the routed database at 51.8% (routed at 94 x 203.04 um: 49.6%) |
| `sce` | 400 x 252.99 | four partitions on a 100 um pitch, strip 58.32 um tall | strip 23,328 | an upright elastic-buffer SRAM and a 16 um routing band below it, without which global routing did not clear its overflow, so the top's 54% is not reachable |

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| Live throughput | 550 Msample/s | 550.06 | bench run `workload` |
| Replay throughput | 550 Msample/s | 550.06 | bench run `workload` |
| Replay-to-output latency | at most 18 cycles | 16 (17 at three lanes) | bench run `latency`; `make lanes3` |
| Setup slack, slow corner | 0 | partition -13.5 ps, top -15.1 ps (sign-off, routed) | runs/partition_route_first.rst, runs/top_route_first.rst |
| Hold slack | 0 | partition +6.7 ps; top -14.2 ps at the fast corner (sign-off, routed) | same |
| Utilization | partition 52%, top 54% (within 2 points) | partition 49.6%, top strip 25.5% (routed) | `make layout-checks-sce_part`, `make layout-checks-sce` |
| SLVT share | at most 35% per level | partition 21.9%, top 7.2% (routed) | same |
| Channels | at most 12 um | 6 um (3 um at the die edges), routed | `make layout-checks-sce` |
| Port skew | sign-off's limits | top `core_clk` 36.3 ps against 45.5 ps at SS; partition passed | sign-off `clocks` |
| Static IR at power-virus power | partition 0.5%, top 1.9% | partition 0.17% (1.10 mV VDD, 1.07 mV VSS) at 56.7 mW, estimate; top not run (see above) | sign-off `ir`; runs/ir_sce_part_VDD.png, runs/ir_sce_part_VSS.png |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 100% / 100% (two reasoned exclusions) | sign-off `coverage`, in CI |
| Scan shift | every chain | partition 5 chains pass on the routed database; the top's did not build on its routed netlist | `make scan-shift` |
| Flat timing | both levels, both modes, slow and fast | setup -15.1 ps (func slow), hold -14.2 ps (fast, both modes); shift slow passes | `make flat-timing` on the top of commit c03606d |
| Cells | partition 24,000, top 12,000 | partition 43,858, top 23,135 (routed) | sign-off `size` |

The IR and power figures rest on typical-only SRAM views and the specification's estimated SRAM power, so they are estimates. Open items are listed in `signoff/pending`. The main ones:

- Partition: 13.5 ps of setup and 17 slew misses on long routed nets, for an ECO stage on the routed database, and 49.6% utilization against 52%.
- Top: the netlist checks and IR did not run (buffer names), setup -15.1 ps, hold -14.2 ps, 7 slew misses, clock slew 138.4 ps on the sparse `fab_clk` leaves, and a reset bypass path in shift mode that the specification's 0.9 ns bound on `set_max_delay` and the register port's 2.0 ns budget make impossible.
- The elastic-buffer SRAMs cannot be turned and need a routing band below them, so the top's strip is 58.32 um tall and its utilization is far below 54%.
- The locked cell limits are twice the specification's sizes.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the project's SRAM models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and the full-size model test |
| `constraints/` | SDC of each level in `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configurations, make fragments and hook scripts |
| `scripts/` | CI driver, the floorplan check, and the scan shift, reset, layout-figure, flat-timing and IR-map scripts |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface note, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs of the project's own checks |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout's Python module (`$PYTHON_EXE`) and Python 3. The layout pictures and IR maps also need ImageMagick's `convert`.

## Use

- `make ci` is the test command: lint, the model test, the four-state reset simulation and its bad cases, the bench, mutants and coverage of both levels, the partition flow through placement, the top's synthesis on views of the placed partition, the early sign-off of both levels and the floorplan check with its bad cases. `.ci/run` installs the packages and calls it. It took about 20 minutes on a clean clone of commit 4ad6fcf with an empty HOME, beside flow runs.
- `make bench` runs the sign-off lock, design, bench, mutant and coverage checks of both levels.
- `make sce_part-final` takes the partition to GDS and `make sce-final` the top; `make sce-part-abstract` writes the partition's LEF and Liberty (one session a corner) from its routed database. Each stage is redone when the content of its inputs changes.
- `make signoff` rebuilds every level to GDS, runs `signoff run` on both and then the project's own checks (`scan-shift`, `reset-x`, `layout-checks`, `flat-timing`, `ir-maps` and their bad cases). It takes hours and runs outside CI. It has not yet run to the end.
- `make lanes3` and `make lanes3-synth` build the three-lane variant in a copy.
