# Pyroxenite-SCE

Pyroxenite-SCE is the depth scatter compensation engine of an indirect time-of-flight camera SoC. Each live I/Q sample is bilinearly splatted into a 16x12 grid in one of eight depth bins, each bin's layer is blurred in blanking with a separable 7-tap kernel, and every replayed sample has the sum of the eight blurred layers at its position subtracted from it. It is built in ASAP7 at 1.1 GHz (SS, 0.63 V, 100 C) as a top level `sce` with four copies of the hardened partition `sce_part`, with 36 SRAMs.

<img src="runs/sce_routed.png" width="400" alt="routed top, M3 and M4">

The repaired top, routed on the partition at its frozen outline (400 x 252.99 um, commit 36b274b, M3 green and M4 blue): four partitions along the south edge, the strip with the elastic-buffer SRAMs and a routing band along the north edge. The partition alone is in runs/sce_part_routed.png.

**Status: not signed off.** `make signoff` ran to the end from a clean checkout of commit d23f64c in 5 h 13 min at 8 threads (runs/clean_checkout_signoff.rst), and the figures below that are not marked as the repaired top's come from that run. The partition `sce_part` at its frozen outline (94 x 194.4 um), with every bank at the specification's 3.0 mW, gives SIGNOFF PASS. Its timing views carry setup and hold arcs measured with the derates, since the timing model alone ignores them. The top `sce` is built on those views (die 400 x 252.99 um) through two ECO rounds, the second of which reroutes only the nets that it changes. It passes every check but the die-area goal: SIGNOFF OPEN, with the strip's utilization and the die area in `signoff/pending` after three further floorplans (runs/top_floorplan_attempts.rst). Flat timing across both levels passes setup and hold in both modes at both corners. A second clean run at commit 5603ad7 rebuilt both levels byte-identical to the first and gave the same figures, and release 1.0 is that commit (doc/release_notes.rst). That describes release 1.0. The top's RTL has changed since, as the next paragraph says.

**Register port repair.** After release 1.0 the top's register port moved its handshake to `cfg_clk`: the pins are registers there with their 2.0 ns budgets, each request is taken once and passed to the core domain over a link of its own, and a reset of either side can no longer repeat an acknowledge or give a stale one. Each stream port also keeps the cell size for a whole sub-frame, so a `CELL_SIZE` write in flight no longer stops the engine. The top built with that port (commit 36b274b) passes every check of its sign-off but the die-area goal, as release 1.0's did, and flat timing and the own checks pass but for the strip's utilization (runs/top_register_port.rst). The figures marked "repaired top" below come from that build, and the engine's views in `views/` are its own. It was built stage by stage on a kept build folder, not by one clean `make signoff`.

**Cfg reset at the register port.** The port was then mended once more (f59174c). A cfg reset now stops it at the first `cfg_clk` edge after `cfg_rst_n` falls, and a request that is still high at that edge is never served after the reset, so an acknowledge given before a reset can no longer answer the host's next request (doc/interface.rst, Register port). New bench sweeps fail on the previous RTL and pass now at four and three lanes. The top was rebuilt with it from synthesis, from a clean clone. Its routing was clean, and its first ECO round needed two new steps (dbb4aff) before it passed, but the second round left one M6 spacing violation between the bus input `fsbus_in_data[45]` and VSS at the die's west edge. That pin lies 63 nm below an M6 VSS strap, and a hold net of the round takes both M5 tracks by which its wire can leave the pin. Rerouting the nets around the fault cleared it in a session of its own, but never inside the round's session, where the router keeps its state between calls, so the ECO script now runs that reroute in a session of its own. A trial of the second round with it, outside make, routed clean, with setup at -1.4 ps on the extracted wires (a four-way add into `u_correct`) and hold at +6.1 ps. Make has not yet built the top with it, so this top has no final database or sign-off yet (runs/top_cfg_reset.rst). The RTL on main is therefore ahead of every layout figure in this README: the "repaired top" figures and the views in `views/` belong to 36b274b, whose register port lacks this mend.

**Strip at 54%.** A fourth attempt after release 1.0 changed the strip's east-west demand: the elastic buffer as a chain of its SRAMs, the partial sums and read data combined in the spine groups, the partition's spine pins packed to the east, and the SRAMs turned between the spines. Nine floorplan candidates went to global routing and none cleared it, because the two middle SRAMs still meet 672 to 800 nets against 632 free tracks (runs/top_strip_floorplan.rst, with the method in runs/top_strip_demand.rst). Main is therefore back on release 1.0's design, floorplan and pins, with the records of the attempt kept. There is no release 1.1 (doc/release_notes.rst). A clean `make signoff` of main has yet to run to the end. The one at 5caad77 rebuilt the partition and the top through its second ECO round with release 1.0's figures, then rebuilt the top from synthesis because the partition's views stage had outdated its stages, and was stopped. 6833865 fixes that, and the remaining steps, run on a kept build, gave release 1.0's figures (runs/clean_checkout_signoff.rst).

## Outlines

| Level | Die (um) | Core (um) | Basis |
|---|---|---|---|
| `sce_part` | 94 x 194.4 (18,273.6 um2) | 91.84 x 190.08, from (1.08, 2.16) | 9,046 um2 of cells, taps and banks on the first pass's routed database at 51.8% |
| `sce` | 400 x 252.99 with upright SRAMs at that partition height | four partitions on a 100 um pitch, strip 58.32 um tall | an upright elastic-buffer SRAM and a 16 um routing band below it; the 54% strip and the 89,400 um2 die goal are not reached (runs/top_floorplan_attempts.rst) |

## Targets and results

Figures of the partition, and those not marked otherwise, are from `make signoff` on a clean checkout of commit d23f64c, which rebuilt both levels from their RTL. Figures marked "repaired top" are from the top with the `cfg_clk` register port, built on `views/` through commit 36b274b (runs/top_register_port.rst).

| Item | Target | Measured | Source |
|---|---|---|---|
| Live throughput | 550 Msample/s | 550.06 | bench run `workload` |
| Replay throughput | 550 Msample/s | 550.06 | bench run `workload` |
| Replay-to-output latency | at most 18 cycles | 16 (17 at three lanes) | bench run `latency`; `make lanes3` |
| Setup slack, slow corner | 0 | partition +5.5 ps; repaired top +5.3 ps | sign-off `slack` |
| Hold slack | 0 | partition +6.9 ps at FF; repaired top +4.5 ps at FF | sign-off `slack` |
| Utilization | partition 52%, top 54% (within 2 points) | partition 51.8%; repaired top's strip 26.0% | `make layout-checks-sce_part`, `make layout-checks-sce` |
| SLVT share | at most 35% per level | partition 21.9%; repaired top 8.0% | same |
| Die area goal | partition 18,274 um2, top 89,400 um2 | partition 18,273.6 um2; top 101,196 um2 | sign-off `goals` |
| Channels | at most 12 um | 6 um (3 um at the die edges) | `make layout-checks-sce` |
| Clock tree, partition at SS | flip-flops within 100 ps, mean at most 350 ps, port-path flip-flops within 50 ps | 92.2, 328.5 and 44.1 ps | `make layout-checks-sce_part` |
| Static IR at power-virus power | partition 0.5%, top 1.9% | partition 0.21% (1.35 mV) at 65.9 mW; repaired top 1.50% (9.46 mV) at 283.9 mW (banks at 3.0 mW), estimates | sign-off `ir` |
| Static IR of the engine at 1.25 times power-virus power | 19 mV on each rail | repaired top: 13.51 mV VDD (in `u_part0`, 11.82 mV of it the top's), 12.08 mV VSS, on the sign-off runs of both levels, banks at 3.0 mW, estimates | `make ir-engine`; runs/ir_engine_VDD.png, runs/ir_engine_VSS.png |
| Coverage | 90% of lines and branches | 100% / 100% at both levels | sign-off `coverage`, in CI |
| Scan shift | every chain | 5 partition chains and all 25 chains of the repaired top pass | `make scan-shift` |
| Flat timing | both levels, both modes, slow and fast | repaired top: setup +5.3 ps and hold +5.8 ps in `func`, +522.8 and +5.8 ps in `shift`, worst of SS and FF | `make flat-timing` |
| Cells | ceilings of 48,000 and 24,000, times 1.5 | partition 43,885; repaired top 16,572 logic cells, buffers and ties aside, 23,901 placed | sign-off `size` |

The IR and power figures rest on typical-only SRAM views and the specification's estimated SRAM power, so they are estimates. The main open items:

- The top's strip cannot reach 54% and its die the 89,400 um2 goal. Upright SRAMs need a 42 um strip with a 16 um routing band, and none of four further attempts cleared global routing, the last with turned SRAMs, a chained elastic buffer and combined returns (runs/top_floorplan_attempts.rst, runs/top_strip_floorplan.rst).
- The partitions' port registers are clocked 48 to 66 ps after the spine registers that feed them at SS, against the review's target of 40 ps, since the top's root delay balances the mean of the four spine groups. The top repairs the hold that this costs, because the partition's views carry its derated clock paths, but each spine group is still to be balanced against its own partition.
- The partition's mutant draw passes at 28 of 30 and 19 of 20. A bench of the partition alone (`tb/sce_part_tb.sv`) catches the inverted reset value of `ctl_blur_done`. The other three survivors change no partition output that the specification defines: a clock gate held open on a bank's data register and on the register-read stage, and a bit of the blur's read mask. Sign-off counts that bench for mutants and coverage, but not at a release.
- The top with the port mended at cfg resets is not laid out to the end. Its second ECO round left one routing violation at a bus input pin. The route repair session that now clears it has run only in a trial outside make, which also left setup 1.4 ps short on the extracted wires (runs/top_cfg_reset.rst). Until it is, main's RTL has no layout, sign-off or views of its own, and the figures marked "repaired top" are those of 36b274b, which was itself built stage by stage on a kept build folder (runs/top_register_port.rst).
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

- `make ci` is the test command: lint, the model test, the four-state reset simulation and its bad cases, the bench, mutants and coverage of both levels, the partition flow through placement, the top's synthesis on views of the placed partition, the early sign-off of both levels and the floorplan check with its bad cases. `.ci/run` installs the packages and calls it. It took 24 minutes (1,421 s) on a clean clone of commit 4a6b3cc with an empty HOME, beside a layout run on 8 cores.
- `make bench` runs the sign-off lock, design, bench, mutant and coverage checks of both levels.
- `make sce_part-final` takes the partition to GDS and `make sce-final` the top, each through ECO stages on its routed database (`sce_part-eco`; `sce-eco`, which reroutes every net, and `sce-eco2`, which reroutes only the nets that it changes); `make sce-part-abstract` writes the partition's LEF and Liberty from its routed database, each corner in two sessions (one measures the derated setup and hold arcs, the other writes the model with them), and the copies in `views/` are held to them by sign-off's `rebuilt` check. Each stage is redone when the content of its inputs changes. `make view-arcs-cases` shows the arc patch stopping on two bad views.
- `make handoff` writes the engine's LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC and GDS from the routed top into `build/handoff`, `make handoff-pins` writes the pin table of the integration notes from that LEF, and `make fab-latency` reports the `fab_clk` latency at the frame-store bus's first and last registers. `make handoff-views` copies the engine's LEF and Liberty into `views/`, where sign-off's `rebuilt` check holds them to a fresh `make handoff`.
- `make signoff` rebuilds every level to GDS, runs `signoff run` on both and then the project's own checks (`scan-shift`, `reset-x`, `layout-checks`, `flat-timing`, `ir-maps`, `ir-engine`, `fab-latency` and their bad cases). It takes hours and runs outside CI. The top is built on the committed partition views beside the partition, whose sign-off holds those views to the ones built from it, and the own checks that read no sign-off run go beside the top's sign-off. Before that overlap it ran to the end, one step after another, from a clean checkout of d23f64c in 5 h 13 min, and again from one of 5603ad7 for the release; in both the only failing step was `layout-checks`, on the top's strip utilization, which `signoff/pending` holds. With the overlap it has not yet run to the end from a clean checkout (runs/clean_checkout_signoff.rst).
- `make lanes3` and `make lanes3-synth` build the three-lane variant in a copy.
- `make sce-strip-demand SCE_DEMAND_DB=... SCE_DEMAND_OUT=...` counts the nets that cross each 10 um of the top's strip by bundle, against the free east-west tracks, on a placed or routed database of the top.
