Top: east-west demand of the strip
==================================

Three floorplans of the top after the first pass moved the elastic-buffer SRAMs, and none cleared global routing (runs/top_floorplan_attempts.rst). This record counts what the strip must carry from east to west, so that the changes are chosen by the nets that they remove.

Method
------

``make sce-strip-demand SCE_DEMAND_DB=...`` (flow/scripts/sce_strip_demand.tcl) reads a placed or routed database of the top. For every net with a pin in the strip it takes the span of its pins, and counts the net at each 10 um of x that the span crosses. Each vertical line between a net's outermost pins is crossed at least once by any route, so the count is a lower bound on the wires there. Nets are sorted into bundles by the registers, ports and macro pins at their ends, with buffers looked through. Synthesis leaves the logic between registers without names, so a logic cell belongs to the unit of the registers that it feeds. A net that logic drives therefore counts under its receiving unit. The partial sums, for example, count as returns from a spine group's register to the first cell of the four-way add, and as the four-way add beyond it, wherever the placer put that cell. Nets driven by or driving a hold buffer form their own bundle.

The tracks are counted at the same x over the strip's height: M2, M4 and M6 tracks that no supply strap of their layer covers and no SRAM obstructs. The global router keeps 25% of every layer in reserve on this platform, and standard-cell pin access also takes M2 and M4, so the usable figure is an upper bound.

Fourth turned floorplan
-----------------------

The placement of run 4 in runs/top_floorplan_attempts.rst was rebuilt from commit 827ba6e with runs/top_turned_attempt.patch, on the views of release 1.0's routed partition (the run itself used views of the partition's clock-tree database at the same outline and pins). The four turned SRAMs stand together at the strip's north edge from x = 31 to 199 um, the strip has 112 rows (194.40 to 224.91 um), and only 13.5 um of rows lie under the SRAMs.

.. list-table::
   :header-rows: 1

   * - x (um)
     - 20
     - 70
     - 130
     - 190
     - 230
     - 280
     - 330
   * - broadcast
     - 24
     - 122
     - 202
     - 182
     - 212
     - 183
     - 153
   * - returns of u_part0
     - 0
     - 51
     - 33
     - 35
     - 58
     - 7
     - 0
   * - returns of u_part1
     - 0
     - 0
     - 2
     - 6
     - 56
     - 7
     - 0
   * - returns of u_part2
     - 0
     - 0
     - 0
     - 0
     - 4
     - 8
     - 1
   * - returns of u_part3
     - 0
     - 0
     - 0
     - 0
     - 0
     - 14
     - 75
   * - four-way add, correct and output
     - 0
     - 0
     - 0
     - 0
     - 8
     - 104
     - 129
   * - elastic buffer
     - 170
     - 253
     - 148
     - 32
     - 14
     - 3
     - 0
   * - live front end
     - 3
     - 1
     - 1
     - 50
     - 54
     - 67
     - 1
   * - replay front end
     - 0
     - 0
     - 0
     - 0
     - 106
     - 73
     - 3
   * - register port, file and sequencer
     - 0
     - 0
     - 0
     - 33
     - 43
     - 72
     - 46
   * - partition pins to their spine group
     - 0
     - 88
     - 71
     - 85
     - 7
     - 36
     - 3
   * - scan
     - 26
     - 15
     - 15
     - 6
     - 10
     - 10
     - 22
   * - resets
     - 0
     - 1
     - 2
     - 2
     - 6
     - 4
     - 3
   * - hold buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other
     - 0
     - 0
     - 0
     - 0
     - 34
     - 32
     - 34
   * - signal nets in all
     - 223
     - 531
     - 474
     - 431
     - 612
     - 620
     - 470
   * - free M2 tracks
     - 113
     - 51
     - 51
     - 51
     - 113
     - 113
     - 113
   * - free M4 tracks
     - 636
     - 287
     - 287
     - 287
     - 636
     - 636
     - 636
   * - free M6 tracks
     - 392
     - 392
     - 392
     - 392
     - 392
     - 392
     - 392
   * - free tracks in all
     - 1141
     - 730
     - 730
     - 730
     - 1141
     - 1141
     - 1141
   * - usable at the router's 25% reserve
     - 855
     - 547
     - 547
     - 547
     - 855
     - 855
     - 855

Under the SRAMs the strip keeps 730 free tracks, of which about 547 are usable, and at x = 70 um it must carry 531 nets: the elastic buffer's 253, 122 of the broadcast, 88 between ``u_part0``'s spine pins and its group and 51 of that partition's returns. This is the stretch where the run ended global routing with 151 overflowed tiles (107 on M6), so the count accounts for the overflow without any detour. East of the SRAMs the tracks are ample (1,141, about 855 usable) and the load peaks at 667.

Release 1.0
-----------

The same count on the released floorplan, placed from release 1.0's RTL and views (upright SRAMs at x = 0, 91.6, 191.6 and 291.6 um, each 16.72 um wide, strip 216 rows from 194.40 to 252.99 um):

.. list-table::
   :header-rows: 1

   * - x (um)
     - 20
     - 100
     - 150
     - 200
     - 260
     - 300
     - 340
   * - broadcast
     - 0
     - 172
     - 183
     - 178
     - 210
     - 186
     - 69
   * - returns of u_part0
     - 0
     - 37
     - 1
     - 10
     - 0
     - 0
     - 0
   * - returns of u_part1
     - 0
     - 0
     - 2
     - 10
     - 0
     - 0
     - 0
   * - returns of u_part2
     - 0
     - 0
     - 0
     - 39
     - 5
     - 6
     - 1
   * - returns of u_part3
     - 0
     - 0
     - 0
     - 37
     - 1
     - 25
     - 53
   * - four-way add, correct and output
     - 0
     - 0
     - 59
     - 83
     - 2
     - 0
     - 0
   * - elastic buffer
     - 106
     - 209
     - 175
     - 176
     - 125
     - 108
     - 0
   * - live front end
     - 0
     - 3
     - 1
     - 1
     - 111
     - 15
     - 0
   * - replay front end
     - 0
     - 0
     - 0
     - 1
     - 58
     - 21
     - 0
   * - register port, file and sequencer
     - 0
     - 0
     - 35
     - 35
     - 60
     - 78
     - 3
   * - partition pins to their spine group
     - 0
     - 64
     - 133
     - 30
     - 99
     - 62
     - 41
   * - scan
     - 0
     - 6
     - 20
     - 9
     - 21
     - 8
     - 14
   * - resets
     - 0
     - 0
     - 2
     - 1
     - 5
     - 4
     - 1
   * - hold buffers
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - signal nets in all
     - 106
     - 491
     - 611
     - 610
     - 697
     - 513
     - 182
   * - free M2 tracks
     - 217
     - 62
     - 217
     - 62
     - 217
     - 62
     - 217
   * - free M4 tracks
     - 1221
     - 345
     - 1221
     - 345
     - 1221
     - 345
     - 1221
   * - free M6 tracks
     - 747
     - 747
     - 747
     - 747
     - 747
     - 747
     - 747
   * - free tracks in all
     - 2185
     - 1154
     - 2185
     - 1154
     - 2185
     - 1154
     - 2185
   * - usable at the router's 25% reserve
     - 1638
     - 865
     - 1638
     - 865
     - 1638
     - 865
     - 1638

Beside an upright SRAM only M6 and the band's rows cross (1,154 free tracks), and the load there reaches 610 at x = 200 um, so the band of release 1.0 is what lets this floorplan route.

Release 1.0, routed
-------------------

The routed database of the same rebuild (``5_route.odb``, before the ECO rounds, which change a few hundred cells) adds the tree and the repair:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 20
     - 90
     - 140
     - 200
     - 260
     - 300
     - 340
   * - broadcast
     - 0
     - 173
     - 182
     - 178
     - 198
     - 186
     - 69
   * - returns of u_part0
     - 0
     - 33
     - 32
     - 4
     - 0
     - 0
     - 0
   * - returns of u_part1
     - 0
     - 0
     - 6
     - 2
     - 0
     - 0
     - 0
   * - returns of u_part2
     - 0
     - 0
     - 0
     - 40
     - 5
     - 6
     - 1
   * - returns of u_part3
     - 0
     - 0
     - 0
     - 36
     - 0
     - 22
     - 47
   * - four-way add, correct and output
     - 0
     - 0
     - 75
     - 84
     - 2
     - 0
     - 0
   * - elastic buffer
     - 70
     - 140
     - 191
     - 177
     - 122
     - 108
     - 0
   * - live front end
     - 0
     - 3
     - 0
     - 3
     - 111
     - 14
     - 0
   * - replay front end
     - 0
     - 0
     - 0
     - 0
     - 60
     - 21
     - 0
   * - register port, file and sequencer
     - 0
     - 0
     - 1
     - 35
     - 61
     - 78
     - 3
   * - partition pins to their spine group
     - 0
     - 65
     - 92
     - 30
     - 68
     - 63
     - 40
   * - scan
     - 0
     - 8
     - 20
     - 8
     - 22
     - 8
     - 15
   * - resets
     - 0
     - 0
     - 4
     - 1
     - 5
     - 4
     - 1
   * - hold buffers
     - 36
     - 113
     - 38
     - 19
     - 55
     - 4
     - 10
   * - other
     - 0
     - 0
     - 5
     - 0
     - 0
     - 0
     - 0
   * - signal nets in all
     - 106
     - 535
     - 646
     - 617
     - 709
     - 514
     - 186
   * - free M2 tracks
     - 217
     - 62
     - 217
     - 62
     - 217
     - 62
     - 217
   * - free M4 tracks
     - 1221
     - 345
     - 1221
     - 345
     - 1221
     - 345
     - 1221
   * - free M6 tracks
     - 747
     - 747
     - 747
     - 747
     - 747
     - 747
     - 747
   * - free tracks in all
     - 2185
     - 1154
     - 2185
     - 1154
     - 2185
     - 1154
     - 2185
   * - usable at the router's 25% reserve
     - 1638
     - 865
     - 1638
     - 865
     - 1638
     - 865
     - 1638

The routed top holds 22,396 standard cells of 3,053 um2, taps, fill and decap aside. Of them 2,924 are hold buffers (213 um2): 2,588 after the tree and 336 more from the repair at global route. Their nets cross the strip mostly at x = 40 to 140 um (113 at x = 90 um). Followed to the registers that they protect, the chains end at the output queue's entries (376 sink pins), the spine groups' registers (377, most of them ``rdata_q``, ``psum_*_q`` and ``splat_x``), ``u_correct`` (184), the SRAMs' data inputs (74) and logic (294). None ends at a partition pin. The elastic buffer's bundle falls from 231 placed to 191 routed, since repair moved some of its logic, and the broadcast stays at about 200 over the middle of the die.

What the table asks for
-----------------------

- Elastic buffer (row "elastic buffer"). It is the largest bundle wherever the SRAMs are: 253 nets at x = 70 um in run 4 and 231 at x = 110 um in release 1.0, because the buffer's logic sits in one place and reaches each SRAM with its own 139 pins. A chain with one write bus (entry, address and valid, about 60 nets), one read request (about 10) and one ORed read bus (50) carries about 120 past every stretch.
- Returns (rows "returns of" and "four-way add"). In run 4 the sums of ``u_part0`` and ``u_part1`` both cross x = 210 to 240 um (up to 117 nets) to reach a four-way add east of them, and in release 1.0 those of ``u_part2`` and ``u_part3`` cross x = 190 to 220 um (up to 102 at x = 210 um). Pair adds in ``g_spine[1]`` and ``g_spine[2]`` with the two-way add between them leave one bundle of about 60 on each stretch, and the ORed read data leaves one 33-bit bus.
- Spine pins (row "partition pins to their spine group"). Up to 141 nets join each partition's spine pins to its group. In run 4 these ran under the SRAMs for ``u_part0`` and ``u_part1``, where only 13.5 um of rows were left. Spine pins packed into the east part of each partition's north edge leave 57 um at the die's west end and 64 um above each channel clear of every spine, so each SRAM stands where no spine net has to pass under it.
- Broadcast (row "broadcast"). About 180 to 210 nets cross every stretch, one per bit for all four groups. It is not narrowed, for the reason in the design review (T5).
- Hold buffers (row "hold buffers"). The routed release holds 2,924, and up to 113 of their nets cross one stretch. A fifth of them protect the spine groups' registers, which sit 48 to 66 ps before the partitions' port registers, and each group is balanced against its own partition (design review P3). The count is taken again on the new top, before and after that balance.
- Scan (28 at most), resets (7) and clocks (79 routed) are small.

Not checked
-----------

- The count is a lower bound. It does not see detours, the tracks that standard-cell pins take, or vertical demand on M3, M5 and M7.
- The run-4 placement was rebuilt on other partition views than the run's own, so its worst path and overflow were not repeated here.
