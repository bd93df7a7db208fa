Release notes
=============

Each release names the commit that it was built from, what that commit's clean run signed off, and what stays open. A release is made only on a commit whose ``make signoff`` ran to the end from a clean checkout, and every figure below comes from that run. The repository carries no tags, so this document is the record of the releases.

Release 1.0
-----------

.. list-table::
   :widths: 30 70

   * - Commit
     - 5603ad7
   * - Date
     - 2026-12-26
   * - Clean run
     - ``make signoff THREADS=8`` from a clean checkout of 5603ad7, with an empty HOME and the locked limits beside it, in 5 h 10 min (runs/clean_checkout_signoff.rst, section "Release run at 5603ad7")
   * - ``sce_part``
     - SIGNOFF PASS, 30 checks with the lock. ``signoff run --release`` gives SIGNOFF PASS.
   * - ``sce``
     - SIGNOFF OPEN: 30 checks pass and the die-area goal is open (101,196 um2 against 89,400). ``signoff run --release`` gives SIGNOFF FAIL on that goal alone.
   * - Own checks
     - scan shift through the partition's 5 chains and the top's 25, the four-state reset simulation, flat timing across both levels, the engine's IR map at 1.25 times power-virus power and the ``fab_clk`` latencies pass. ``layout-checks`` fails on the top's strip utilization alone.

The databases of that run are byte-identical to those of the earlier clean run at d23f64c. The commits between d23f64c and 5603ad7 change only documents and run records.

Figures of the release:

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Release 1.0
   * - Setup slack at SS
     - 0
     - partition +5.5 ps, top +9.1 ps
   * - Hold slack at FF
     - 0
     - partition +6.9 ps, top +6.0 ps
   * - Flat timing, worst of SS and FF
     - 0
     - ``func`` setup +9.1 ps, hold +6.5 ps; ``shift`` +520.9 ps, +6.5 ps
   * - Utilization
     - partition 52%, top 54%, within 2 points
     - partition 51.8%, top strip 25.4%
   * - Die area
     - partition 18,274 um2, top 89,400 um2
     - partition 18,273.6 um2 (94 x 194.4 um), top 101,196 um2 (400 x 252.99 um)
   * - Static IR of the engine at 1.25 times power-virus power, estimate
     - 19 mV a rail
     - 13.65 mV VDD, 12.21 mV VSS
   * - Replay-to-output latency
     - at most 18 cycles
     - 16 cycles, 17 at three lanes
   * - Throughput, live and replay
     - 550 Msample/s
     - 550.06 Msample/s each

Open items of release 1.0:

- The top's strip is 25.4% full against 54%, and the die misses its 89,400 um2 goal. Upright elastic-buffer SRAMs need a 42 um strip with a 16 um routing band, and none of three further floorplans cleared global routing (runs/top_floorplan_attempts.rst). Both items are in ``signoff/pending``.
- The partitions' port registers are clocked 48 to 66 ps after the spine registers that feed them at SS, against the 40 ps of the design review's P3. The top repairs the hold that this costs, but each spine group is not yet balanced against its own partition.
- The partition's mutant draws pass at 28 of 30 and 19 of 20. The partition's own bench kills one survivor (the inverted reset value of ``ctl_blur_done``), and the other three change no partition output that the specification defines. Sign-off counts that bench for mutants and coverage, but not at a release.
- SRAM timing rests on typical-only views with a 10% derate and SRAM power on the specification's estimates, so every power and IR figure is an estimate.

Release 1.1
-----------

There is no release 1.1. It was to bring the top's strip to 54% and its die within the 89,400 um2 goal, with both levels signed off. The attempt changed the strip's east-west demand as the demand table asked (runs/top_strip_demand.rst): the elastic buffer as a chain of its SRAMs, the partial sums and read data combined in the spine groups, the partition's spine pins packed to the east, and the SRAMs turned between the spines. None of nine floorplan candidates cleared global routing. On the ninth, 672 to 800 nets cross each of the two middle SRAMs against 632 free tracks, and the broadcast, the returns and the chain alone take 414 to 572 of them (runs/top_strip_floorplan.rst).

Main went back to release 1.0's design, floorplan and pins at db8d2b5. Its RTL, constraints, sign-off configuration, views and tests equal 5603ad7's, and so do its flow scripts apart from the order of the sign-off steps. The Makefile adds the demand table's target, from abe7553 on ``make signoff`` overlaps the top's flow with the partition's and the own checks with the top's sign-off, and from 6833865 on the partition's views stage outdates the top's stages only where the top is built on those views. A clean ``make signoff`` of main has not yet run to the end. The one at 5caad77 rebuilt the partition byte-identical to the db8d2b5 run, with release 1.0's figures and views, and signed it off, and built the top through its second ECO round with release 1.0's figures. The partition's views stage then outdated the top's stages, and the top was being built again from synthesis when the run was stopped. The steps after the top's flow then ran to the end on a kept build of 5caad77 and gave release 1.0's figures at both levels and in every own check (runs/clean_checkout_signoff.rst). Release 1.0 stays the current release, and its open items above stand, the strip and the die area among them.

After release 1.0
-----------------

Main has changed the top's RTL since release 1.0, so it is not a release. The register port's handshake is on ``cfg_clk``, with its pins registered there against their 2.0 ns budgets, and it takes each request once and passes it to the core domain over a link of its own. A reset of either side can no longer repeat an acknowledge, give one that belongs to an earlier access, or acknowledge a read with zero. Each stream port keeps the cell size for a whole sub-frame, so a ``CELL_SIZE`` write in flight no longer stops the engine or leaves a port out of step with its source. The core reset's minimum is now 4 ``core_clk`` cycles, and 3 ``cfg_clk`` cycles plus 2 ns. The bench covers each fault, and every run passes at four and three lanes.

The register port was then mended at cfg resets. A cfg reset stops the port at the first ``cfg_clk`` edge after ``cfg_rst_n`` falls, so no request is taken and no result loaded there, and a request that is still high at that edge is not served after the reset, so an acknowledge given before the reset cannot answer the host's next request. The host lowers ``reg_req`` after a cfg reset and repeats an access that was not acknowledged, and ``cfg_rst_n`` stays high for at least 3 ``cfg_clk`` edges between two resets (interface note, Resets and Register port). The bench's register-port run covers both faults at four and three lanes.

Make rebuilt both levels of commit 5d890e8 from their RTL on a clean clone. The partition came out byte-identical to its views and gives SIGNOFF PASS. The top's sign-off is open only on the die-area goal, as release 1.0's was, with +5.7 ps of setup at SS and +1.9 ps of hold at FF, and flat timing and the own checks pass but for the strip's utilization (runs/top_cfg_reset.rst). The build ran the steps of ``make signoff`` as separate targets, so release 1.0 stays the current release.
