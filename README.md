# Pyroxenite-SCE

Pyroxenite-SCE is the depth scatter compensation engine of an indirect time-of-flight camera SoC. Each live I/Q sample is bilinearly splatted into a 16x12 grid in one of eight depth bins, each bin's layer is blurred in blanking with a separable 7-tap kernel, and every replayed sample has the sum of the eight blurred layers at its position subtracted from it. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as a top level `sce` with four copies of the hardened partition `sce_part`, with 36 SRAMs.

<img src="runs/sce_routed.png" width="400" alt="routed top, M3 and M4">

The routed top (400 x 261.63 um, M3 green and M4 blue): four partitions along the south edge, the strip with the elastic-buffer SRAMs and a routing band along the north edge. The partition alone is in runs/sce_part_routed.png.

**Status: not signed off.** The partition `sce_part` has passed `signoff run` in full (SIGNOFF PASS, commit 572a18a, after an ECO stage on its routed database). The top `sce` has been routed to GDS on the partition's views, through two ECO rounds, and through `signoff run` in full at commit 0127814 (runs/top_route_second.rst): 28 checks pass, DRC, LVS, IR, equivalence, gate simulation, mutants and levels among them, and the run fails on one hold endpoint by 2.6 ps. The figures below come from those runs unless a row says otherwise. Utilization misses its target at both levels, and the open items are listed below and in `signoff/pending`.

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
| Setup slack, slow corner | 0 | partition +3.6 ps, top +5.9 ps (sign-off, routed) | runs/partition_eco.rst, runs/top_route_second.rst |
| Hold slack | 0 | partition +6.1 ps; top -2.6 ps on one endpoint at the fast corner (sign-off, routed) | same |
| Utilization | partition 52%, top 54% (within 2 points) | partition 49.6%, top strip 25.6% (routed) | `make layout-checks-sce_part`, `make layout-checks-sce` |
| SLVT share | at most 35% per level | partition 21.9%, top 7.6% (routed) | same |
| Channels | at most 12 um | 6 um (3 um at the die edges), routed | `make layout-checks-sce` |
| Port skew and clock slew | sign-off's limits | both levels pass | sign-off `clocks` |
| Static IR at power-virus power | partition 0.5%, top 1.9% | partition 0.17% at 56.8 mW, top 1.26% (7.96 mV) at 250.3 mW, both estimates | sign-off `ir`; runs/ir_sce_part_VDD.png, runs/ir_sce_part_VSS.png, runs/ir_sce_VDD.png, runs/ir_sce_VSS.png |
| Coverage | 90% of lines and branches | partition 100% / 100%, top 100% / 100% (two reasoned exclusions) | sign-off `coverage`, in CI |
| Scan shift | every chain | 5 partition chains and 25 top chains pass on the routed netlists | `make scan-shift` |
| Flat timing | both levels, both modes, slow and fast | setup passes (+3.6 ps, func slow); hold -9.3 ps at fast on partition-to-top partial-sum paths | `make flat-timing` |
| Cells | partition 24,000, top 12,000 | partition 43,871, top 23,052 (routed) | sign-off `size` |

The IR and power figures rest on typical-only SRAM views and the specification's estimated SRAM power, so they are estimates. Open items are listed in `signoff/pending`. The main ones:

- Top: one hold endpoint misses by 2.6 ps at the fast corner (`live_tvalid` to `u_live.input_valid`), left by the ECO that buffered that register's clock pin for clock slew.
- Flat timing finds hold misses of up to 9.3 ps on the partial-sum paths from `u_part3` into the top's spine registers, which the top's run on the partition's views does not see.
- Utilization: the partition's core is 49.6% full against 52%, which the frozen outline corrects once it is built. The top's strip is 25.6% full against 54%, because the elastic-buffer SRAMs cannot be turned and need a routing band below them.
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

- `make ci` is the test command: lint, the model test, the four-state reset simulation and its bad cases, the bench, mutants and coverage of both levels, the partition flow through placement, the top's synthesis on views of the placed partition, the early sign-off of both levels and the floorplan check with its bad cases. `.ci/run` installs the packages and calls it. It took about 22 minutes on a clean clone of commit 0127814 with an empty HOME, beside flow runs.
- `make bench` runs the sign-off lock, design, bench, mutant and coverage checks of both levels.
- `make sce_part-final` takes the partition to GDS and `make sce-final` the top, each through an ECO stage on its routed database (`sce_part-eco`, `sce-eco`); `make sce-part-abstract` writes the partition's LEF and Liberty (one session a corner) from its routed database. Each stage is redone when the content of its inputs changes.
- `make signoff` rebuilds every level to GDS, runs `signoff run` on both and then the project's own checks (`scan-shift`, `reset-x`, `layout-checks`, `flat-timing`, `ir-maps` and their bad cases). It takes hours and runs outside CI. Its steps have been run one by one on the databases of this pass, but it has not yet run to the end in one go.
- `make lanes3` and `make lanes3-synth` build the three-lane variant in a copy.
