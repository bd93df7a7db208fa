Runs
====

Every run that decided something, with the stage it reached. Slack is at the slow corner for setup and the fast corner for hold, with ideal clocks before the tree. Overflow and DRC count wait for routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - partition synthesis, 4 and 3 lanes
     - 7e06ae8
     - synthesis
     -
     -
     -
     -
     -
     - 38,170 and 33,624 cells
     - synthesis_first.rst
   * - partition placement
     - 7e06ae8
     - detailed placement
     - +77.3
     - 0
     - -0.8
     - not routed
     - not routed
     - 94 x 203.04 um, 47.0%
     - partition_place_first.rst
   * - top placement
     - 7e06ae8
     - detailed placement
     - +12.4
     - 0
     - -9.0
     - not routed
     - not routed
     - 400 x 245.7 um, strip 32.3%
     - top_place_first.rst
   * - elastic-buffer routing trial
     - 7e06ae8
     - detailed route of one macro
     -
     -
     -
     - 0
     - turned: no pin reached; upright: 0
     - one macro
     - top_place_first.rst
   * - partition clock tree and global routing
     - fa83e08
     - global route
     - -0.1
     - -0.1
     - +9.0
     - 0
     - not routed
     - 94 x 203.04 um, 49.5%
     - partition_cts_grt.rst
   * - partition routed to GDS, full sign-off
     - d54dbda
     - GDS, sign-off OPEN (slack, electrical)
     - -13.5
     - -79.0
     - +6.7 (sign-off, all modes and corners)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 203.04 um, 49.6%, 43,858 cells
     - partition_route_first.rst
   * - top clock tree on the routed partition's views
     - e879426
     - clock tree
     - -265.2 (flow-only scan_en path), -37.6 on the frame-store bus
     - -1,239.5
     - +9.6
     - not routed
     - not routed
     - 400 x 245.7 um
     - top_cts_first.rst
   * - top clock tree, scan_en without late budget
     - 067460a
     - clock tree, stopped in legalization (DPL-0036)
     - -68.9 after setup repair
     -
     - met at 10 ps margin with 8,719 buffers
     - not routed
     - not routed
     - 400 x 245.7 um
     - top_cts_first.rst
   * - top without the routing band under the SRAMs
     - c03606d, strip 42.39 um
     - global route, stopped with overflow after 30 extra iterations
     - +0.7 after the tree
     -
     - +9.2 after the tree
     - not cleared
     - not routed
     - 400 x 245.7 um
     - top_route_first.rst
   * - top, tree by hand, routed to GDS, full sign-off
     - c03606d
     - GDS, sign-off FAIL (name clash, slack, slew, clock slew)
     - -15.1
     - -76.4
     - -14.2 (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 400 x 261.63 um, 23,135 cells
     - top_route_first.rst
   * - top, second routing attempt with the name and clock-wire fixes
     - 4ad6fcf
     - global route, stopped in the incremental route after repair (over 25 minutes)
     - +0.7 after the tree
     - 0
     - -12.9 after the tree
     - cleared before repair
     - not routed
     - 400 x 261.63 um
     - top_route_first.rst
   * - partition ECO on the routed database, full sign-off
     - 572a18a
     - GDS, SIGNOFF PASS
     - +3.6
     - 0
     - +6.1 (sign-off, all modes and corners)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 203.04 um, 49.6%, 43,871 cells
     - partition_eco.rst
   * - top, repair at global route then a full reroute, tree balanced to the partitions' registers (scratch copy)
     - f108b65 without the fab_clk offset
     - global route, stopped with overflow after repair
     - -54.0 after the reroute
     - -862.0
     - +7.6 on the frame-store inputs
     - 1,673 after repair, all in the west margin
     - not routed
     - 400 x 261.63 um
     - top_route_second.rst
   * - top, second routing with the ECO stage, full sign-off
     - f108b65
     - GDS, sign-off FAIL (structure and crossings entries missing; clocks open)
     - +5.8
     - 0
     - +3.5 (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 400 x 261.63 um, 23,049 cells
     - top_route_second.rst
   * - top, ECO with clock-pin buffer and SLVT gated branches, full sign-off
     - 0127814
     - GDS, sign-off FAIL (one hold endpoint)
     - +5.9
     - 0
     - -2.6 (sign-off FF, one endpoint)
     - 0
     - 0 (router and sign-off drc)
     - 400 x 261.63 um, 23,052 cells
     - top_route_second.rst
   * - elastic-buffer trial, turned SRAM with designed pin access
     - 827ba6e
     - detailed route of one macro
     -
     -
     -
     - 0
     - 0 (turned and upright)
     - one macro
     - top_floorplan_attempts.rst
   * - top, upright SRAMs without the band, middle of the strip free (partition views from its tree)
     - ce5cbaa with the floorplan changes of the record
     - global route, stopped with overflow after 30 extra iterations
     - +0.6 after the tree
     -
     - +10.3 after the tree
     - 5,923 after 5 iterations, 16,103 after 30
     - not routed
     - 400 x 237.06 um, strip about 35%
     - top_floorplan_attempts.rst
   * - top, four turned SRAMs together (runs 1 to 5 and a final one)
     - 827ba6e with top_turned_attempt.patch
     - global route, ended with overflow
     - -34.9 after the tree
     - -704.9
     - +9.9 after the tree
     - 151 at the end (M6 107)
     - not routed
     - 400 x 224.91 um, 45.4% placed
     - top_floorplan_attempts.rst
   * - partition at its frozen outline, first ECO round
     - 3466053
     - GDS
     - -22.9 (ECO, extracted)
     - -34.9
     - +5.2 (ECO, extracted, FF)
     - 0
     - 0 (router)
     - 94 x 194.4 um
     - partition_frozen_outline.rst
   * - partition, second ECO round (three ways)
     - 3466053 and later edits
     - ECO routing, stopped (RSZ-0074, DRT-1231, 1,709 markers left)
     - +5.0 estimated
     - 0
     - +6.2 estimated
     - 0
     - not routed
     - 94 x 194.4 um
     - partition_frozen_outline.rst
   * - partition at its frozen outline, full sign-off, banks at 3.0 mW
     - 407fb22
     - GDS, sign-off FAIL (setup)
     - -22.9
     - -34.9
     - passes (sign-off, all modes and corners)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 194.4 um, 51.8%, 43,885 cells
     - partition_frozen_outline.rst
   * - partition at its frozen outline with the SLVT stage, full sign-off
     - 5b1cfaf
     - GDS, SIGNOFF PASS
     - +5.5
     - 0
     - +6.9 (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 194.4 um, 51.8%, 43,885 cells
     - partition_frozen_outline.rst
   * - partition, sign-off again with its own bench
     - a5e15e1
     - GDS, SIGNOFF PASS
     - +5.5
     - 0
     - +6.9 (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 194.4 um, 51.8%, 43,885 cells
     - partition_frozen_outline.rst
   * - top on the partition at its frozen outline, routed and extracted before its ECO
     - 2f8bd73
     - detailed route, before the ECO
     - -26.2
     - -34.5
     - -10.0 (flow estimate, FF)
     - 0
     - 0 (router)
     - 400 x 252.99 um
     - top_frozen_outline.rst
   * - top on the partition at its frozen outline, ECO that reroutes every net
     - b1d3e62
     - ECO and GDS; timing missed
     - -4.6
     - -4.6
     - -8.3 (flow extraction, FF)
     - 0
     - 0 (router)
     - 400 x 252.99 um
     - top_frozen_outline.rst
   * - top on the derated partition views, first ECO round (every net rerouted)
     - 345750a
     - ECO round 1; timing missed
     - -3.9
     - -3.9
     - -2.9 (flow extraction, FF)
     - 0
     - 0 (router)
     - 400 x 252.99 um
     - top_views_derated.rst
   * - top on the derated partition views, second ECO round (changed nets rerouted), full sign-off
     - ace723b
     - GDS, SIGNOFF OPEN (die-area goal)
     - +9.1
     - 0
     - +6.0 (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 400 x 252.99 um, strip 25.4%
     - top_views_derated.rst
   * - ``make signoff`` from a clean checkout, both levels from RTL, sign-off and own checks
     - d23f64c
     - GDS of both levels; partition SIGNOFF PASS, top SIGNOFF OPEN (die-area goal), ``layout-checks`` fails on the strip
     - +5.5 partition, +9.1 top
     - 0
     - +6.9 partition, +6.0 top (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 194.4 um at 51.8%; 400 x 252.99 um, strip 25.4%
     - clean_checkout_signoff.rst
   * - ``make signoff`` from a clean checkout of the release commit, and ``--release`` on both levels
     - 5603ad7
     - the same databases and figures; ``--release`` PASS on the partition, FAIL on the top's die-area goal; release 1.0 (doc/release_notes.rst)
     - +5.5 partition, +9.1 top
     - 0
     - +6.9 partition, +6.0 top (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 194.4 um at 51.8%; 400 x 252.99 um, strip 25.4%
     - clean_checkout_signoff.rst
   * - strip demand: run 4's turned floorplan placed again, and release 1.0 placed
     - 827ba6e with the patch; 355dde7
     - placement
     -
     -
     -
     - 531 nets against about 547 usable tracks under run 4's SRAMs
     -
     - strips of 112 and 216 rows
     - top_strip_demand.rst
   * - top with turned SRAMs in the stretches clear of the spines, candidates at 99 to 106 strip rows on the placed partition's pins, to global routing
     - 9bf74c7 to 48c8a96
     - global route, stopped on overflow
     - -11.2 to -30.5 after the tree (runs 5 to 8)
     - -86 to -776
     - +7.1 to +9.7 (FF, after the tree)
     - 14,657 horizontal and 3,527 vertical after 15 iterations at best, never converged
     - not routed
     - 400 x 222.48 um (88,992 um2) at 103 rows, strip 49.3% placed
     - top_strip_floorplan.rst
   * - strip demand of the ninth candidate; the attempt closed and main back on release 1.0's design
     - effb204; db8d2b5
     - tree
     - -24.0 after the tree
     -
     - +10.0 (FF, after the tree)
     - 672 to 800 nets against 632 free tracks at the two middle SRAMs
     - not routed
     - 400 x 222.48 um at 103 rows, strip 49.0% placed
     - top_strip_floorplan.rst
   * - partition with packed spine pins, to the ECO's reroute
     - c4d9ffd, 48b75fe, 79fd6af
     - ECO stopped on DRT-1231; in-session reroute ended at 2,199 violations; reroute in its own session stopped in its third iteration
     - -101.4 routed, -4.8 estimated after repair
     - -3,304.5 routed
     - +10.7 at SS, -12.2 at FF (routed)
     - 0 at global routing
     - 0 after detailed routing
     - core 49.2% placed
     - partition_packed_pins.rst
   * - ``make signoff`` from a clean checkout of main back on release 1.0's design, stopped after the partition; the overlapped target on that build
     - db8d2b5; abe7553
     - partition sign-off; the top to detailed routing
     - -22.9 partition after its ECO, +5.5 at sign-off
     - -34.9 after the ECO, 0 at sign-off
     - +6.9 partition (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - 94 x 194.4 um at 51.8%; the top's databases to detailed routing equal release 1.0's
     - clean_checkout_signoff.rst
   * - ``make signoff`` from a clean checkout of 5caad77, stopped when the top was built again; the steps after the top's flow on a kept build
     - 5caad77; 6833865
     - partition sign-off and the top's second ECO round (clean); top sign-off and own checks (kept build)
     - +5.5 partition, +9.1 top (sign-off SS)
     - 0 at sign-off
     - +6.9 partition, +6.0 top (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - release 1.0's outlines; top strip 25.4% (fails, listed)
     - clean_checkout_signoff.rst
   * - top with the register port on ``cfg_clk`` and the cell size kept per sub-frame, on ``views/``; the partition rebuilt beside it
     - fc43820 to 2f27808
     - partition sign-off; the top's second ECO round, failed with 54 routing violations
     - top -19.4 routed, +5.3 after the first ECO round; partition +5.5 at sign-off
     - -250.0 routed, 0 after the first round
     - top -15.9 routed, -3.7 after the first round (FF); partition +6.9 at sign-off
     - 0 at global routing, also in the first round's full global route
     - 0 after routing and the first round; 54 after the second round's full reroute
     - release 1.0's outlines
     - top_register_port.rst
   * - repaired top, second ECO round rebuffering extracted slew misses, port registers held to sign-off's reference
     - ccc5444 to 36b274b
     - sign-off of the top, flat timing and own checks
     - +5.3 (sign-off SS)
     - 0
     - +4.5 (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - release 1.0's outlines; top strip 26.0% (fails, listed)
     - top_register_port.rst
   * - top with the register port mended at cfg resets, from a clean clone; first ECO round before its fix
     - f59174c
     - first ECO round, stopped in its full global route
     - -8.5 repaired, estimated; -23.0 routed
     - -91.4 routed
     - -18.5 routed
     - 0 at global routing; 5,622 in the round's full global route
     - 0 after routing
     - release 1.0's outlines
     - top_cfg_reset.rst
   * - the same top, ECO rounds with late launch registers moved and the ``fab_clk`` partition trunk on SLVT
     - dbb4aff
     - second ECO round, failed on one routing violation
     - -10.5 after the first round (extracted), +5.7 after the second (estimated)
     - -20.6 after the first round
     - -5.8 after the first round, +6.1 after the second (estimated)
     - 0
     - 0 after the first round; 1 after the second round's full reroute
     - release 1.0's outlines
     - top_cfg_reset.rst
   * - the same top rebuilt from synthesis, second ECO round rerouting the nets around a violation in its own session
     - 4a6b3cc
     - second ECO round, failed on the same routing violation
     - -39.0 at global route, -23.0 routed, -10.5 after the first round, +5.7 after the second (estimated)
     - -20.6 after the first round
     - -5.8 after the first round, +6.1 after the second (estimated)
     - 0
     - 0 after routing and the first round; 1 after the second round, also after its full reroute
     - release 1.0's outlines
     - top_cfg_reset.rst
   * - the same, with the gap to the strap blocked during that reroute
     - 839ea51
     - second ECO round, stopped with the same violation
     - as at 4a6b3cc, first round byte-identical
     -
     -
     - 0
     - 1 after the blocked reroute
     - release 1.0's outlines
     - top_cfg_reset.rst
   * - the same, trial of the second round with the route repair in a session of its own, outside make
     - bb79baa
     - second ECO round, routed clean
     - -1.4 after the second round (extracted)
     - -2.4 after the second round
     - +6.1 after the second round
     - 0
     - 0 after the route repair session
     - release 1.0's outlines
     - top_cfg_reset.rst
   * - top with the Vt swap session, make on a kept build; the swap session wrote over the repaired database
     - 61210e4
     - second ECO round, sign-off failed on routing
     - +5.7 after the swaps (extracted)
     - 0
     - +6.1 after the swaps
     - 0
     - 1 in sign-off, the violation that the repair had cleared
     - release 1.0's outlines
     - top_cfg_reset.rst
   * - both levels by make from RTL on a clean clone, then sign-off and the own checks
     - 5d890e8, views b95ea7f
     - GDS, sign-off OPEN (goals) after one run failed on ``record``; partition SIGNOFF PASS
     - +5.7 (sign-off SS)
     - 0
     - +1.9 (sign-off FF)
     - 0
     - 0 (router and sign-off drc)
     - release 1.0's outlines, strip 26.5%
     - top_cfg_reset.rst
