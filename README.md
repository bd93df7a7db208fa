# Pyroxenite-SCE

Pyroxenite-SCE is the depth scatter compensation engine of an indirect time-of-flight camera SoC. Each live I/Q sample is bilinearly splatted into a 16x12 grid in one of eight depth bins, each bin's layer is blurred in blanking with a separable 7-tap kernel, and every replayed sample has the sum of the eight blurred layers at its position subtracted from it. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as a top level `sce` with four copies of the hardened partition `sce_part`, with 36 SRAMs.

<img src="runs/sce_routed.png" width="400" alt="routed top, M3 and M4">

The top, routed on the partition at its frozen outline (400 x 252.99 um, commit 5d890e8, M3 green and M4 blue): four partitions along the south edge, the strip with the elastic-buffer SRAMs and a routing band along the north edge. The partition alone is in runs/sce_part_routed.png.

**Status: not signed off.** The partition `sce_part` at its frozen outline (94 x 194.4 um), with every bank at the specification's 3.0 mW, gives SIGNOFF PASS. Its timing views carry setup and hold arcs measured with the derates, since the timing model alone ignores them. The top `sce` is built on those views (die 400 x 252.99 um) through two ECO rounds. The second reroutes only the nets that it changes, reroutes the nets around a violation that is left in a session of its own, and swaps the cells of a setup miss on its extracted wires to their SLVT twins. The top passes every check but the die-area goal: SIGNOFF OPEN, with the strip's utilization and the die area in `signoff/pending`. Flat timing across both levels passes setup and hold in both modes at both corners, and every own check passes but the strip's utilization.

The figures below come from one build of commit 5d890e8 on a clean clone with an empty HOME, in which make built both levels from their RTL. The partition's views came out byte-identical to those in `views/`, and the engine's views in `views/` are that top's (b95ea7f). The build ran the targets of `make signoff` one after another, two of them side by side, rather than that one command (runs/top_cfg_reset.rst).

**Since release 1.0.** Release 1.0 is commit 5603ad7 (doc/release_notes.rst), and main is not a release. Its top has the register port's handshake on `cfg_clk`, with the pins registered there against their 2.0 ns budgets. The port takes each request once and passes it to the core domain over a link of its own. A cfg reset stops it at the first `cfg_clk` edge after `cfg_rst_n` falls, and a request that is still high at that edge is not served after the reset (interface note, Register port). Each stream port keeps the cell size for a whole sub-frame.

**Strip at 54%.** A fourth attempt after release 1.0 changed the strip's east-west demand: the elastic buffer as a chain of its SRAMs, the partial sums and read data combined in the spine groups, the partition's spine pins packed to the east, and the SRAMs turned between the spines. Nine floorplan candidates went to global routing and none cleared it, because the two middle SRAMs still meet 672 to 800 nets against 632 free tracks (runs/top_strip_floorplan.rst, with the method in runs/top_strip_demand.rst). Main is therefore back on release 1.0's design, floorplan and pins, with the records of the attempt kept. There is no release 1.1 (doc/release_notes.rst).

## Outlines

| Level | Die (um) | Core (um) | Basis |
|---|---|---|---|
| `sce_part` | 94 x 194.4 (18,273.6 um2) | 91.84 x 190.08, from (1.08, 2.16) | 9,046 um2 of cells, taps and banks on the first pass's routed database at 51.8% |
| `sce` | 400 x 252.99 with upright SRAMs at that partition height | four partitions on a 100 um pitch, strip 58.32 um tall | an upright elastic-buffer SRAM and a 16 um routing band below it; the 54% strip and the 89,400 um2 die goal are not reached (runs/top_floorplan_attempts.rst) |

## Targets and results

Figures are from the build of commit 5d890e8 above (runs/top_cfg_reset.rst).

| Item | Target | Measured | Source |
|---|---|---|---|
| Live throughput | 550 Msample/s | 550.06 | bench run `workload` |
| Replay throughput | 550 Msample/s | 550.06 | bench run `workload` |
| Replay-to-output latency | at most 18 cycles | 16 (17 at three lanes) | bench run `latency`; `make lanes3` |
| Setup slack, slow corner | 0 | partition +5.5 ps; top +5.7 ps | sign-off `slack` |
| Hold slack | 0 | partition +6.9 ps at FF; top +1.9 ps at FF | sign-off `slack` |
| Utilization | partition 52%, top 54% (within 2 points) | partition 51.8%; top's strip 26.5% | `make layout-checks-sce_part`, `make layout-checks-sce` |
| SLVT share | at most 35% per level | partition 21.9%; top 7.6% | same |
| Die area goal | partition 18,274 um2, top 89,400 um2 | partition 18,273.6 um2; top 101,196 um2 | sign-off `goals` |
| Channels | at most 12 um | 6 um (3 um at the die edges) | `make layout-checks-sce` |
| Clock tree, partition at SS | flip-flops within 100 ps, mean at most 350 ps, port-path flip-flops within 50 ps | 92.2, 328.5 and 44.1 ps | `make layout-checks-sce_part` |
| Static IR at power-virus power | partition 0.5%, top 1.9% | partition 0.21% (1.35 mV) at 66.1 mW; top 1.53% (9.61 mV) at 288.4 mW (banks at 3.0 mW), estimates | sign-off `ir` |
| Static IR of the engine at 1.25 times power-virus power | 19 mV on each rail | 13.70 mV VDD (in `u_part0`, 12.01 mV of it the top's), 12.25 mV VSS, on the sign-off runs of both levels, banks at 3.0 mW, estimates | `make ir-engine`; runs/ir_engine_VDD.png, runs/ir_engine_VSS.png |
| Coverage | 90% of lines and branches | 100% / 100% at both levels | sign-off `coverage`, in CI |
| Scan shift | every chain | 5 partition chains and all 25 chains of the top pass | `make scan-shift` |
| Flat timing | both levels, both modes, slow and fast | setup +5.7 ps and hold +3.6 ps in `func`, +460.9 and +3.6 ps in `shift`, worst of SS and FF | `make flat-timing` |
| Cells | ceilings of 48,000 and 24,000, times 1.5 | partition 43,885; top 16,509 logic cells, buffers and ties aside, 25,088 placed | sign-off `size` |

The IR and power figures rest on typical-only SRAM views and the specification's estimated SRAM power, so they are estimates. The main open items:

- The top's strip cannot reach 54% and its die the 89,400 um2 goal. Upright SRAMs need a 42 um strip with a 16 um routing band, and none of four further attempts cleared global routing, the last with turned SRAMs, a chained elastic buffer and combined returns (runs/top_floorplan_attempts.rst, runs/top_strip_floorplan.rst).
- The partitions' port registers are clocked 37 to 59 ps after the spine registers that feed them at SS, against the review's target of 40 ps, since the top's root delay balances the mean of the four spine groups. The top repairs the hold that this costs, because the partition's views carry its derated clock paths, but each spine group is still to be balanced against its own partition.
- The partition's mutant draw passes at 28 of 30 and 19 of 20. A bench of the partition alone (`tb/sce_part_tb.sv`) catches the inverted reset value of `ctl_blur_done`. The other three survivors change no partition output that the specification defines: a clock gate held open on a bank's data register and on the register-read stage, and a bit of the blur's read mask. Sign-off counts that bench for mutants and coverage, but not at a release.
- Two cfg resets closer together than 3 `cfg_clk` edges are seen by the port as one, and a request raised between them can be answered with the wrong acknowledge. The interface note excludes such resets, and the bench's `cfg_reset_gap` run, which sign-off does not list, fails on them. At power-up the host must hold `reg_req` low through the first cfg reset (interface note, Resets).
- Release 1.0 (commit 5603ad7, doc/release_notes.rst) carries these items open, and the release notes list them with their reasons. `signoff run --release` gives SIGNOFF PASS on the partition and fails on the top on the die-area goal alone.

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
| `views/` | the partition's LEF and Liberty that the top is built with, and the engine's, each written by make and held to the build by sign-off |
| `doc/` | specification, interface note, design review, integration notes, release notes |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | bad inputs of the project's own checks |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout's Python module (`$PYTHON_EXE`) and Python 3. The layout pictures and IR maps also need ImageMagick's `convert`.

## Use

- `make ci` is the test command: lint, the model test, the four-state reset simulation and its bad cases, the bench, mutants and coverage of both levels, the partition flow through placement, the top's synthesis on views of the placed partition, the early sign-off of both levels and the floorplan check with its bad cases. `.ci/run` installs the packages and calls it. It took 25 minutes (1,506 s) on a clean clone of commit 9a1a3b4 with an empty HOME, on an otherwise idle machine.
- `make bench` runs the sign-off lock, design, bench, mutant and coverage checks of both levels.
- `make sce_part-final` takes the partition to GDS and `make sce-final` the top, each through ECO stages on its routed database (`sce_part-eco`; `sce-eco`, which reroutes every net, and `sce-eco2`, which reroutes only the nets that it changes); `make sce-part-abstract` writes the partition's LEF and Liberty from its routed database, each corner in two sessions (one measures the derated setup and hold arcs, the other writes the model with them), and the copies in `views/` are held to them by sign-off's `rebuilt` check. Each stage is redone when the content of its inputs changes. `make view-arcs-cases` shows the arc patch stopping on two bad views.
- `make handoff` writes the engine's LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS from the routed top into `build/handoff`, `make handoff-pins` writes the pin table of the integration notes from that LEF, and `make fab-latency` reports the `fab_clk` latency at the frame-store bus's first and last registers. `make handoff-views` copies the engine's LEF and Liberty into `views/`, where sign-off's `rebuilt` check holds them to a fresh `make handoff`.
- `make signoff` rebuilds every level to GDS, runs `signoff run` on both and then the project's own checks (`scan-shift`, `reset-x`, `layout-checks`, `flat-timing`, `ir-maps`, `ir-engine`, `fab-latency` and their bad cases). It takes hours and runs outside CI. The top is built on the committed partition views beside the partition, whose sign-off holds those views to the ones built from it, and the own checks that read no sign-off run go beside the top's sign-off. Before that overlap it ran to the end, one step after another, from a clean checkout of d23f64c in 5 h 13 min, and again from one of 5603ad7 for the release; in both the only failing step was `layout-checks`, on the top's strip utilization, which `signoff/pending` holds. With the overlap it has not yet run to the end from a clean checkout (runs/clean_checkout_signoff.rst).
- `make lanes3` and `make lanes3-synth` build the three-lane variant in a copy.
- `make sce-strip-demand SCE_DEMAND_DB=... SCE_DEMAND_OUT=...` counts the nets that cross each 10 um of the top's strip by bundle, against the free east-west tracks, on a placed or routed database of the top.
