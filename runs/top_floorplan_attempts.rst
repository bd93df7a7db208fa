Top: floorplan attempts for the strip's 54%
============================================

The top's strip holds about 3,080 um2 of routed cells, 80 um2 of taps and the four elastic-buffer SRAMs (4 x 16.72 x 42.0 = 2,809 um2). At 54% that is a strip about 27 um tall, and the die goal of 89,400 um2 allows at most 223.5 um over the 194.4 um partitions. An upright SRAM alone is 42 um tall, so the target needs turned SRAMs or a strip that is not set by them. The first pass stood the SRAMs upright with a 16 um routing band below them: strip 58.32 um, 25.6% on the routed database. These are the attempts made since, each judged at global routing or earlier.

Turned SRAM, one macro
----------------------

``make sce-ebuf-trial`` routes one ``fakeram_256x64`` with every signal pin on a net, in the orientation under trial, on the top's layers and grid. The first trial (runs/top_place_first.rst) found no access point on any turned pin::

    fakeram_256x64 R90: 139 signal pins, 139 without an access point, 0 unrouted, 0 router violations

Turned, the 24 nm M4 pin squares face south. M4 runs east-west only, and the router's own VIA45 has a 46 nm M4 pad along the track, which overhangs the pin into the macro's M1 to M4 obstruction. The access is now designed in a hook (flow/scripts/sce_ebuf_access.py, an ``openroad -python`` session, since the Tcl binding for access points rejects its arguments): standard-cell pin access runs with the SRAM's signal pins disconnected, and each SRAM pin then gets one access point on the pin with an edge via whose 24 x 84 nm M4 pad runs across M4, flush with the pin's inner edge, and detailed routing runs with ``-no_pin_access``. Every pin centre must lie on an M5 track. Access points placed one track outside the pin first left every net with ``1 pin not visited`` (DRT-0206). With the edge via, and with the trial's ports moved off the SRAM's north side (their nets over it crowded M5 and M6 against the supply straps)::

    fakeram_256x64 R90: 139 signal pins facing south, 0 without an access point, 0 unrouted, 0 router violations
    fakeram_256x64 MY: 139 signal pins facing east, 0 without an access point, 0 unrouted, 0 router violations

``make sce-ebuf-access-cases`` makes the hook stop on an SRAM moved 24 nm off its tracks and on an M5 strap over a landing. The turned SRAM's M4 pads lie outside the kit's abstract of the macro, which has no GDS, so DRC of the pads was not run on this trial.

No band, middle of the strip free
---------------------------------

The band was left because up to 940 nets cross the strip beside the SRAM above the middle channel. This attempt kept the SRAMs upright but moved them clear of the middle: one at each end of the die, pins facing inward, and one above each outer channel. The strip was then set by the SRAM alone, 157 rows (42.39 um), the die 400 x 237.06 um (94,828 um2) and the strip's estimate 35%. It was built on views of the partition's clock-tree database at the frozen outline. The tree met timing (setup +0.6 ps, hold +10.3 ps) with 3,259 hold buffers, but global routing did not converge::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 30/30
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The congestion reports show 5,923 overflowed tiles after 5 iterations and 16,103 after 30. Placement packed most of the logic into the 180 um between the outer SRAMs (runs/top_attempt_noband_placed.png), and the overflow lies on the strip beside the SRAMs above channels 1 and 3, where only M6 runs east-west, and over the partitions, where the router pushed the detours. Moving the SRAMs off the middle only moved the crossing to the outer channels. The run was dropped, and the band stays for upright SRAMs.

.. image:: top_attempt_noband_placed.png
   :width: 600

Full top with turned SRAMs
--------------------------

The turned floorplan was then built for the whole top, on the same partition views, from commit 827ba6e with the changes in runs/top_turned_attempt.patch (``git apply`` on that commit). A turned SRAM with its halos needs 44.2 um of the strip's length, and the stretches clear of the partitions' spine pins are 28, 60, 60, 60 and 32 um long, so four cannot all stand clear of the spines. They stand together at the north edge above the spines of ``u_part0`` and ``u_part1`` (x 31 to 199 um), with full rows under them for the spine nets, the live port and its front end west of them, and the floorplan check now allows an SRAM over a spine only where the rows under its halo give each covered spine pin a track. The access hook runs at the end of the global-route stage, after standard-cell pin access with the SRAM pins set aside, and detailed routing gets ``-no_pin_access``.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Strip rows, die height (um)
     - Placed utilization
     - Setup / hold after the tree (ps)
     - Global-route overflow
   * - 1
     - SRAMs at x 0 to 168, live port east of them
     - 100, 221.67
     - 50.7%
     - not reached
     - 829 (trial route of the placement)
   * - 3
     - SRAMs at x 31 to 199, live port west
     - 106, 223.29
     - 47.9%
     - -0.3 / +10.0
     - 768 after 5 iterations, 1,411 after 25; stopped
   * - 4
     - as 3
     - 112, 224.91
     - 45.4%
     - -34.9 / +9.9
     - 100, 52, 39, 32, 65, then cycling; 151 at the end
   * - 5
     - two pairs, live port between them
     - 112, 224.91
     - 45.4%
     - -70.5 / -90.1
     - 244, 103, cycling; stopped

Run 2 repeated run 1 at 106 rows and stopped in global routing on ``DRT-0073`` at a turned SRAM pin, because the flow's global route runs the router's pin access first; the hook now sets the SRAM pins aside for it. The run that went to the end (run 4's floorplan) finished with::

    Total ... 4 / 3 / 151
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

with 107 of the 151 on M6, 29 on M4 and 9 on M2, mostly in the strip at x 50 to 75 um, under the SRAMs. Over a turned SRAM only M5 to M7 are free, and the 13.5 um of rows under the four SRAMs carry the spine nets of two partitions, the SRAMs' own 556 pins and the east-west traffic of the west end. The worst path after the tree ran from ``g_spine[0].psum_q_q`` to ``u_correct.sum_q`` (-34.9 ps), across the SRAMs. At 112 rows the die is 89,964 um2, already 564 um2 over the goal, and its placed utilization 45.4%. No run reached detailed routing.

Outcome
-------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Strip utilization
     - Die (um2)
     - Result
   * - upright SRAMs with a 16 um band (first pass)
     - 25.6% routed
     - 104,649
     - routed, signed off but one hold endpoint
   * - turned SRAM, one macro
     - not applicable
     - not applicable
     - routes clean with the designed access
   * - upright, no band, middle free
     - about 35% estimated
     - 94,828
     - global routing did not converge (16,103)
   * - four turned SRAMs together
     - 45.4% placed
     - 89,964
     - global routing did not converge (151)

The top therefore stays on its upright floorplan with the band, and its utilization and die area stay in signoff/pending. The limit is the strip's east-west capacity past the SRAMs: upright, only M6 crosses them; turned, they take the rows that the two western spines and the live front end need. A turned floorplan needs more east-west tracks under the SRAMs than 13.5 um of rows give, or fewer nets there, and neither more rows (the die goal) nor another arrangement of the SRAMs (run 5) gave that.
