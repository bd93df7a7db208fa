# Pyroxenite-SCE

Pyroxenite-SCE is the depth scatter compensation engine of an indirect time-of-flight camera SoC. Each live I/Q sample is bilinearly splatted into a 16x12 grid in one of eight depth bins, each bin's layer is blurred in blanking with a separable 7-tap kernel, and every replayed sample has the sum of the eight blurred layers at its position subtracted from it. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as a top level `sce` with four copies of the hardened partition `sce_part`, with 36 SRAMs.

<img src="runs/sce_part_placed.png" width="150" alt="placed partition">

The placed partition (94 x 203 um): eight banks in two columns, the pass-through at mid-height, spine pins on the north edge.

**Status: not signed off.** Both levels are placed from the full RTL at 909 ps. The partition has also been taken through its clock tree and global routing (-0.1 ps after global route, no overflow). Detailed routing, GDS and the full `signoff run` are not done yet.

## Targets and results

| Item | Target | Measured | Source |
|---|---|---|---|
| Live throughput | 550 Msample/s | 550.06 | bench run `workload`, commit 7e06ae8 |
| Replay throughput | 550 Msample/s | 550.06 | bench run `workload` |
| Replay-to-output latency | at most 18 cycles | 16 (17 at three lanes) | bench run `latency`; `make lanes3` |
| Setup slack at placement, slow corner | no worse than -45 ps | partition +77.3 ps, top +12.4 ps (ideal clocks) | runs/partition_place_first.rst, runs/top_place_first.rst |
| Utilization | partition 52%, top 54% | partition 47.0%, top strip 32.3% at placement | same runs; the top misses, see below |
| SLVT share | at most 35% per level | partition 20.7%, top 11.8% | same runs |
| Channels | at most 12 um | 6 um | floorplan |
| Port budgets | live 410, replay 455, out 365, fab bus 500 ps, register port 2.0 ns | in the SDCs; early sign-off passes both levels | CI |
| Static IR at power-virus power | partition 0.5%, top 1.9% | estimates only: partition 0.69% / 0.78%, top 2.06% / 1.94% | runs/; not at power-virus power |
| Cells | partition 24,000, top 12,000 | partition 38,170, top 17,182 (synthesis) | runs/synthesis_first.rst |

Open items are listed in `signoff/pending`. The main ones:

- Partition and top are 59% and 43% over their planned cell counts. The arithmetic that the specification fixes makes most of it; three MAC lanes would save 12% of the partition but miss the 550 Msample/s replay goal, so the design keeps four.
- The elastic-buffer SRAMs cannot be turned (a routing trial reached none of their pins), so the top's strip is 42.39 um tall and its utilization is far below 54%.
- The early IR estimates exceed the partition's 0.5% share and, on VSS, the top's 1.9%.
- The locked cell limits are twice the specification's sizes.

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` holds the project's SRAM models |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench and the full-size model test |
| `constraints/` | SDC of each level in `func` and `shift` |
| `flow/` | OpenROAD-flow-scripts configurations, make fragments and hook scripts |
| `scripts/` | CI driver and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface note, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs of the floorplan check |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, and Python 3. The layout pictures also need ImageMagick's `convert`.

## Use

- `make ci` is the test command: lint, the model test, the bench and mutants of both levels, the partition flow through placement, the top's synthesis, the early sign-off of both levels and the floorplan check with its bad cases. `.ci/run` installs the packages and calls it. It took 16 minutes on a clean clone with an empty HOME.
- `make bench` runs the sign-off lock, design, bench and mutant checks of both levels.
- `make sce_part-place`, `make sce-place` run the flows through placement, and `make sce_part-cts`, `make sce_part-grt` take the partition on through its clock tree and global routing; each stage is redone when the content of its inputs changes.
- `make lanes3` and `make lanes3-synth` build the three-lane variant in a copy.
