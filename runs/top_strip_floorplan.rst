Top: turned SRAMs in the stretches clear of the spines
======================================================

The partition's spine pins now lie in the east part of its north edge (x 54.34 to 89.98 um of the partition), so the strip has four stretches clear of every spine: 57.4 um at the die's west end and 64.4 um above each channel. Each holds one elastic-buffer SRAM turned R90 (44.2 um with its halos), the first flush with the west edge, with every pin centre on an M5 track. The strip is sized from the top's cell area. We built the candidates below from synthesis to global routing at 4 threads, two at a time, and judged each at global routing: no overflow, and setup after the tree no worse than -45 ps at SS. None passed global routing.

Partition views
---------------

The partition's views from its placement carry its LEF with the new pins, but their Liberty times its registers on the unbuffered clock net of a placed block (``core_clk`` 29 to 1,948 ps after the pin at SS). Hold arcs at FF reach 1,129 ps (median 350 ps, against 103 to 140 ps on the routed partition), and clock-to-output reaches 1,887 ps at SS. The first candidate, on those views as delivered, did not get through global placement::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

Every later candidate uses the placement LEF with the Liberty of the routed partition of release 1.0 (views/), whose pin names are the same. Boundary timing is therefore an estimate until the partition is routed again.

Netlists
--------

Runs 2 and 3 use the RTL of this repository, with the central elastic buffer and the four-way add. The later runs use a working copy of the chained elastic buffer and of the returns combined in ``g_spine[1]`` and ``g_spine[2]``, copied into the run's folder and not committed. The flow scripts found every group of both netlists by query (``u_live.u_ebuf.g_ram[k].u_ram.u_ram`` and ``u_live.u_ebuf.g_ram[k].u_macro.u_ram.u_ram``).

Candidates
----------

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist, floorplan
     - Strip rows, die
     - Placed strip
     - After the tree: setup / hold (ps), hold buffers
     - Global routing (overflow after n iterations)
   * - 1
     - release RTL, placement views
     - 100, 400 x 221.67 um
     - not placed
     - not reached
     - not reached
   * - 2
     - release RTL, regions of registers and cones, channels open
     - 100, 400 x 221.67 um (88,668 um2)
     - 50.4%
     - -211.9 / +0.5, 2,791 (203.5 um2)
     - H 86,375, V 696 (25), stopped
   * - 3
     - as 2, spine groups balanced
     - 100
     - 50.4%
     - as 2, no group early
     - not run
   * - 4
     - chained buffer, channels without rows
     - 99, 400 x 221.40 um (88,560 um2)
     - 50.9%
     - -184.7 / -20.9, 3,545 (258.4 um2)
     - H 96,528, V 934 (15), stopped
   * - 5, 6
     - register file with the live front end, regions off after placement; 6 without the balancing
     - 103, 400 x 222.48 um (88,992 um2)
     - 49.3%
     - -30.5 / +9.7, 3,657 (266.6 um2); run 6 -30.5 / +9.7, 3,568 (260.1 um2)
     - H 47,669, 22,120, 14,657 and V 909, 2,231, 3,527 (5, 10, 15), stopped
   * - 7
     - as 5 at 106 rows
     - 106, 400 x 223.29 um (89,316 um2)
     - 48.0%
     - -11.2 / +7.1, 3,368 (245.5 um2)
     - H 41,787, 29,718 (5, 10), stopped
   * - 8
     - SRAMs at the west ends of their stretches, the two-way add beside the middle one, each SRAM's registers under its pins
     - 103
     - 49.1%
     - -29.3 / +7.8, 2,547 (185.7 um2)
     - H 32,457, 35,080 and V 11,657, 5,525 (5, 10), stopped
   * - 9
     - as 5, with each SRAM's registers under its pins and the corrected stream east of the middle SRAM
     - 103
     - 49.0%
     - -24.0 / +10.0, 2,958 (215.6 um2)
     - H 23,674, 23,129, 20,650, 14,435, 15,443 and V 2,445, 1,409, 13,295, 4,090, 8,648 (5 to 25), stopped

Three more builds stopped before the tree: one in the tree stage on a script fault, one in detailed placement, whose region under the west SRAM reached past the die's edge, and one in global placement (GPL-0305) with regions over all the rows under the SRAMs. Each fault is fixed in the scripts.

Causes and fixes
----------------

Placement first. With the channels open, global placement put 618 logic cells and 262 of its buffers in their rows, some 190 um from the strip, among them ``u_regfile.y_recip``, and placement read -115 ps into ``u_replay.u_weights.y_fraction``. The channels now lose their rows after tap insertion. Global placement takes every region as a fence, so each region holds its registers and the logic of their input cones, and is taken off after placement: with the regions left on, the clock tree's buffers stayed outside them, a leaf buffer of the live front end drove 47.6 fF, and run 4 read clock skews of 158 to 206 ps on its worst paths. From run 5 on setup after the tree is within the 45 ps, at ``g_spine[0].u_spine.psum_q_q`` to ``u_correct.sum_q`` (-30.5 ps, 76 ps of skew between the return registers' and the total register's gated branches).

Global routing overflowed in every run, horizontally, under the SRAMs above the channels (x 80 to 160 and 200 to 260 um, y 195 to 215 um). Under and over a turned SRAM only M2, M4 and M6 run east-west. The nets that cross a cut of the strip at the second and third SRAMs, counted on each run's tree database:

.. list-table::
   :header-rows: 1

   * - Run
     - x = 125 um
     - x = 225 um
     - Largest groups
   * - 2, release RTL
     - 812
     - 741
     - the central buffer's SRAM data and address
   * - 4, chained buffer
     - 802
     - 807
     - read data of SRAMs 2 and 3 to the live front end (45 and 45), register file 180
   * - 5
     - 671
     - 729
     - live broadcast 98, SRAM 0 and 3 registers pulled away (46 and 46), corrected stream 34
   * - 8
     - 717
     - 681
     - live broadcast 82, register file 114, returns of ``u_part0`` 50, write bus 42, ORed read data 39

Each run took out the largest avoidable group of the one before: the register file joined the live front end, the read-data OR gates of the chain left its region (in run 4 they had pulled the read data of SRAMs 2 and 3 west as two bundles), each SRAM's registers went under its pins, and the corrected stream left the middle SRAM's west side. In run 8 the chain carries one ORed read bundle (39 nets at x = 125 um) and one write bus (42), as planned. The total still stayed near 700 nets, made of the live broadcast (82), the register file's outputs and writes (114), the returns of ``u_part0`` (50), the slice broadcast (36) and many smaller groups, which is more than the rows under an SRAM and M6 over it carry. Three more rows (run 7, 106 rows, the most that the die-area goal allows) did not change the overflow's course. Moving the SRAMs to the west ends of their stretches (run 8) made it worse, so the repository keeps them in the middle (run 9). Run 9 halved the overflow of run 5 after 5 iterations, but after 25 it still held about 24,000, moving between horizontal and vertical, so it was stopped too.

Clocks per spine group
----------------------

At the tree, on placement estimates, every spine group's broadcast registers read 21 ps late to 26 ps early against their partition's port registers (331 ps after its pin), far inside the 40 ps. The 48 to 66 ps of release 1.0 were read on the routed top. The balancing buffers only groups more than 10 ps early.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Offsets before (ps)
     - Offsets after (ps)
     - Clock buffers added
     - Hold buffers before / after
     - Standard cells before / after (um2)
   * - runs 5 and 6
     - +14.1, -21.3, +5.5, -11.5
     - -10.1, -21.3, +5.5, -11.5
     - 18
     - 3,568 (260.1 um2) / 3,657 (266.6 um2)
     - 3,104.8 / 3,115.6
   * - run 8
     - +22.5, -15.0, +26.4, +20.8
     - -2.1, -15.0, +1.4, -3.5
     - 55
     - 2,553 (186.1 um2) / 2,547 (185.7 um2)
     - 3,008.9 / 3,021.3

Setup after the tree read -23.0 ps before and -29.3 ps after on run 8's floorplan, and -30.5 ps both times on run 5's. On run 9's floorplan every group already lay between 9.9 ps late and 0.6 ps early, and the balancing added nothing. No run reached the end of global routing, so the counts after global routing and the offsets on global routes were not measured.

Demand of run 9
---------------

We counted the nets across each 10 um of run 9's strip on its tree database (``make sce-strip-demand``). Under each turned SRAM 632 east-west tracks are free: 42 on M2 and 236 on M4 in the rows beside it, and 354 on M6 over it. The bundle columns are taken at the stretch's worst bin.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Nets across the stretch
     - Broadcast
     - Returns
     - Elastic buffer
     - Live and replay front ends
     - Correct, control
     - Repair, scan, resets, local
   * - SRAM 0, x 0 to 40 um
     - 64 to 135
     - 0
     - 0
     - 121
     - 0
     - 0
     - 14
   * - SRAM 1, x 100 to 140 um
     - 672 to 749
     - 166
     - 94
     - 154
     - 204
     - 100
     - 31
   * - SRAM 2, x 200 to 240 um
     - 676 to 800
     - 189
     - 183
     - 200
     - 21
     - 82
     - 125
   * - SRAM 3, x 300 to 340 um
     - 291 to 498
     - 174
     - 94
     - 170
     - 0
     - 45
     - 15

Every change of the plan is in this netlist. The broadcast stays whole (T5), each side's returns arrive as one bundle, and the chain carries one write and one read bundle. Still, the broadcast, the returns and the chain alone take 414 to 572 of the 632 tracks at the two middle SRAMs, ahead of the front ends, the corrected stream, control and repair. The four partitions share one pin placement, so the stretches clear of every spine lie at the same points of each partition's pitch, and two of the four SRAMs always stand where the traffic is heaviest. Three more rows (run 7, the die-area ceiling) add M2 and M4 tracks only beside the SRAMs and changed nothing.

Outcome
-------

The fourth attempt at the 54% strip is closed as missed. Its best figures, none of them routed:

.. list-table::
   :header-rows: 1

   * - Item
     - Best
     - Run
   * - Global-route overflow
     - 14,435 horizontal and 4,090 vertical after 20 iterations, never converged
     - 9
   * - Setup after the tree
     - -11.2 ps
     - 7 (106 rows)
   * - Hold buffers after the tree
     - 2,547 (185.7 um2), against 2,588 on release 1.0
     - 8
   * - Strip and die
     - 49.3% placed at 103 rows, 400 x 222.48 um (88,992 um2)
     - 5

The design goes back to release 1.0's floorplan, RTL and pins: rtl/, constraints/, flow/, the sign-off configuration and the tests carry 5603ad7's content again from db8d2b5 on, and only the demand table's script is kept. The attempt stays in the history: the specification at 2aacc2f, packed pins at c4d9ffd, the chained buffer and combined returns at 797cf49, the strip bench at 48ca19b, the floorplan from cda4e93 to effb204, and the partition's ECO at 48b75fe and 79fd6af. The strip bench passed its eight runs on the release RTL too, run once by hand on db8d2b5, and left main with the RTL that it was written for. ``signoff/pending`` keeps release 1.0's figures, since no candidate got as far as a routed figure.

Unchecked
---------

- Detailed routing, the access hook on a full top, and the ECO rounds with ``-no_pin_access``. The hook ran on run 2's floorplan only as far as its pin access, which took over 20 minutes on one thread. The one-SRAM trial and its two bad cases pass.
- The partition's routed Liberty with its new pins, and the chained RTL as committed.
- Per-layer overflow: every run was stopped before the router's final report.
