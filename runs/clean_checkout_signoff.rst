Clean-checkout sign-off at d23f64c and 5603ad7
==============================================

We cloned commit d23f64c into an empty folder and ran ``make signoff THREADS=8`` there, with an empty HOME and only PATH, LANG, FLOW_HOME and PYTHON_EXE in the environment. It ran to the end in 5 h 13 min (03:27 to 08:40). Every step passed except ``layout-checks``, which fails on the top's strip utilization, a miss that ``signoff/pending`` lists::

    FAIL utilization: 25.4% of the strip (cells 3034.2, taps 79.7, macros 2809.0 um2; fill and decap 16985.0 um2 not counted), target 54% within 2 points
    make signoff: failed: layout-checks

For part of the run, a rebuild of the top at the same commit ran beside it in the working build folder at 8 threads (from 04:40 to 06:31), as did the partition's release and record runs at 4 cores. Two routing runs at a time stayed within the 48 GB, and no step was lost.

Stages
------

.. list-table::
   :header-rows: 1

   * - Step
     - Partition (s)
     - Top (s)
   * - synthesis
     - 108
     - 69
   * - floorplan
     - 98
     - 164
   * - placement
     - 402
     - 283
   * - clock tree
     - 124
     - 183
   * - global route
     - 337
     - 207
   * - detailed route
     - 3,225
     - 2,078
   * - ECO (both rounds)
     - 2,593
     - 2,829
   * - SLVT stage
     - 48
     -
   * - final report and GDS
     - 186
     - 275
   * - partition views for the top
     -
     - 420
   * - ``signoff run``
     - about 1,100
     - about 2,100
   * - own checks and their bad cases
     -
     - about 1,900

Both levels came out exactly as the working build folder had them. The partition's databases from detailed route to ``6_final.odb`` are byte-identical to the ones that its earlier sign-off runs judged, and its GDS has the same geometry (KLayout's layout comparison); only the write time in the stream differs. The top's databases from ``5_route.odb`` to ``6_final.odb`` are byte-identical to the rebuild beside it, and both ECO rounds printed the same figures as the build at ace723b, which ran them by their recipes' commands at 6 threads::

    after the ECO, slow: setup WNS 13.1 ps, TNS 0.0 ps; hold WNS 14.3 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 235.3 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    after the ECO: 0 slew, 0 capacitance violations

The views that the run wrote from the partition's database matched the committed ones (sign-off's ``rebuilt`` check).

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - ``signoff run``
     - SIGNOFF PASS, 29 checks (the clone had no lock folder beside it, so ``lock`` had nothing to compare)
     - SIGNOFF OPEN, 30 checks passed, ``goals`` open on the die area (101,196 um2 against 89,400)
   * - setup at SS, hold at FF
     - +5.5 ps, +6.9 ps
     - +9.1 ps, +6.0 ps
   * - power at the power virus, static IR
     - 65.86 mW, 1.35 mV (0.21%)
     - 286.81 mW, 9.57 mV (1.52%)
   * - ``record``
     - passed
     - passed
   * - scan shift
     - 5 chains pass
     - 25 chains pass
   * - four-state reset
     - passes
     - passes
   * - utilization, SLVT
     - 51.8%, 21.9%
     - strip 25.4% (fails, listed), 7.7%
   * - channels
     -
     - 3.02, 5.98, 5.98, 6.03 and 2.98 um
   * - flat timing, worst of SS and FF
     -
     - ``func`` setup +9.1 ps, hold +6.5 ps; ``shift`` +520.9 ps, +6.5 ps
   * - engine IR at 1.25 times, VDD / VSS
     -
     - 13.65 mV in ``u_part0`` / 12.21 mV in ``u_part1``, against 19 mV

The boundary offsets at SS are still +66.3, +48.0, +52.3 and +59.0 ps on ``core_clk`` for ``u_part0`` to ``u_part3``, against the review's 40 ps. Every own bad case failed as it should (scan shift, reset, layout figures, tree checks, engine IR, ``fab_clk`` latency, pin table and view arcs).

Record and release runs
-----------------------

On the clean run's build, from a second clone of the same commit with the lock folder beside it:

- ``signoff run signoff/sce_part.toml --record`` wrote ``runs/signoff.csv`` unchanged, since every recorded figure equals the committed one. The top's 18 figures in the clean run's report also equal the committed ones at the file's precision (setup 0.009066 ns, hold 0.00599 ns, 286.814 mW, 17,052 synthesized cells), so the file stands as the clean run's record. The top was not run again with ``--record``.
- ``signoff run signoff/sce_part.toml --release`` gave SIGNOFF PASS with 30 checks, ``lock`` included.
- ``signoff run signoff/sce.toml --release`` gave SIGNOFF FAIL with 30 checks passed and ``goals`` failed, since the release bars let no item stay open::

      fail die_area_um2: 1.012e+05 (at most 89400) [open: the rebuilt top's die is 400 x 252.99 um (101,196 um2) with upright SRAMs at the partition's frozen outline, against 89,400 um2, for the reason in utilization_sce]

Release run at 5603ad7
----------------------

Commits 8aa3883 and 5603ad7 change only documents and run records, so the release goes on 5603ad7 after a clean run of its own. We cloned it into an empty folder with the lock folder beside it and ran ``make signoff THREADS=8`` as before. It ran to the end in 5 h 10 min (09:30 to 14:40), and again the only failing step was ``layout-checks`` on the strip's 25.4%.

- The partition's databases from detailed route to ``6_final.odb`` and its netlist are byte-identical to the working build, whose partition is the one that the d23f64c run produced. Its SPEF differs only in the date line. The top's databases from ``5_route.odb`` to ``6_final.odb`` and its netlist are byte-identical to the rebuild at d23f64c, and both ECO rounds printed the same figures as above.
- ``signoff run`` gave SIGNOFF PASS on the partition with 30 checks, ``lock`` included this time, and SIGNOFF OPEN on the top with 30 passed and ``goals`` open on the die area. Every figure in both reports equals ``runs/signoff.csv`` (17 of the partition, 18 of the top).
- The own checks gave the same figures: scan shift through 5 and 25 chains, the reset simulation, flat timing at +9.1 / +6.5 ps in ``func`` and +520.9 / +6.5 ps in ``shift``, the engine's IR at 13.65 mV on VDD and 12.21 mV on VSS, the boundary offsets of +66.3, +48.0, +52.3 and +59.0 ps, and the ``fab_clk`` latencies (-15.8 and -9.1 ps at SS, +8.6 and +13.9 ps at FF). Every bad case failed as it should.
- From a second clone of 5603ad7 on that run's build, ``signoff run --release`` gave SIGNOFF PASS on the partition with 30 checks and SIGNOFF FAIL on the top, with 30 checks passed and ``goals`` failed on the die area alone.

Release 1.0 is 5603ad7. A clone of main carries no tags, so the release notes in doc/ record it, with the open items of the README and their reasons.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition (s)
     - Top (s)
   * - synthesis
     - 118
     - 80
   * - floorplan
     - 98
     - 193
   * - placement
     - 449
     - 252
   * - clock tree
     - 153
     - 187
   * - global route
     - 340
     - 194
   * - detailed route
     - 3,195
     - 2,091
   * - ECO (both rounds)
     - 2,466
     - 2,963
   * - final report and GDS
     - 187 (and 42 for the SLVT stage)
     - 221
   * - partition views for the top
     -
     - 449

The partition's release run at 4 cores and the top's at 6 ran beside the clean run, the first while the top was being built and the second beside the top's own checks.

Unchecked
---------

- No clean run on a commit after 5603ad7 has run to the end. The runs made since are in the sections below.
- The top was not run again with ``--record``; its figures in both clean runs equal the committed ones.

Main back on release 1.0's design (db8d2b5)
--------------------------------------------

After the fourth strip attempt, main's RTL, constraints, flow scripts, sign-off configuration, views and tests carry 5603ad7's content again (db8d2b5). We cloned db8d2b5 into an empty folder with the lock folder beside it and started ``make signoff THREADS=8`` at 04:48, one step after another as before. For its first two hours CI and a partition reroute of the strip attempt ran beside it at a lower priority, and after them the stages still ran longer than at 5603ad7 (ECO 3,391 s against 2,466, SLVT stage 70 s against 42, final report and GDS 252 s against 187). At that pace the whole run would have taken an estimated 7 hours, more than a working session leaves, so we stopped it after the partition's sign-off, 3 h 31 min in. Up to there it rebuilt release 1.0:

- The partition's ECO printed release 1.0's figures::

      after the ECO, slow: setup WNS -22.9 ps, TNS -34.9 ps; hold WNS 8.5 ps, TNS 0.0 ps
      after the ECO, fast: setup WNS 177.0 ps, TNS 0.0 ps; hold WNS 5.2 ps, TNS 0.0 ps

- The four partition views built from its final database are byte-identical to the ones in ``views/``.
- ``signoff run`` gave SIGNOFF PASS on the partition with 30 checks, ``lock`` included, and its ``record`` check passed 19 of 19 items. Its 17 figures equal ``runs/signoff.csv`` at the file's precision (setup 0.005526 ns, hold 0.006886 ns, 65.86 mW, 38,020 synthesized cells).

.. list-table::
   :header-rows: 1

   * - Partition step
     - 5603ad7 (s)
     - db8d2b5 (s)
   * - synthesis
     - 118
     - 173
   * - floorplan
     - 98
     - 162
   * - placement
     - 449
     - 988
   * - clock tree
     - 153
     - 241
   * - global route
     - 340
     - 643
   * - detailed route
     - 3,195
     - 4,865
   * - ECO
     - 2,466
     - 3,391
   * - SLVT stage, final report and GDS
     - 229
     - 322
   * - partition views for the top
     - 449
     - 535

Sign-off with overlap
---------------------

Since abe7553, ``make signoff`` builds the top on the committed partition views from the start, beside the partition, and runs the own checks that read no sign-off run beside the top's sign-off. The partition's sign-off holds the committed views to the ones built from it, and in the run above they were byte-identical, so the top gets the same inputs either way.

We tried the new target on the stopped run's build, with the clone moved to abe7553. This is not a clean run: the partition's stages were kept by their hashes. The partition's sign-off ran again beside the top's flow and again gave SIGNOFF PASS with 30 checks in about 23 minutes. The top's databases from synthesis to detailed routing came out byte-identical to a rebuild of release 1.0's top made on this machine from commit 269c054, whose build inputs are 5603ad7's, on the views of its own rebuilt partition (``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_route.odb``). Its detailed route took 2,694 s against 2,091 at 5603ad7. The first ECO round (2,972 s) printed release 1.0's first-round figures (runs/top_views_derated.rst)::

    after the ECO, slow: setup WNS -3.9 ps, TNS -3.9 ps; hold WNS 8.7 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 221.1 ps, TNS 0.0 ps; hold WNS -2.9 ps, TNS -2.9 ps

The run was in the top's second ECO round when it was stopped for this landing, so the top's final database, its sign-off and the own checks were not reached.

Clean run at 5caad77
--------------------

We cloned 5caad77 into an empty folder with the lock folder beside it and started ``make signoff THREADS=8`` at 10:37, with an empty HOME and nothing else on the machine. The partition's flow and the top's flow on the committed views ran side by side as planned, and both came out as release 1.0:

- The partition's databases from synthesis to ``6_final.odb`` are byte-identical to those of the db8d2b5 run, and so are its four views and the committed ones in ``views/``. Its ECO printed release 1.0's figures (-22.9 / -34.9 ps at SS, hold +8.5 and +5.2 ps).
- ``signoff run`` gave SIGNOFF PASS on the partition with 30 checks, ``lock`` included, at 14:07. ``record`` passed 19 of 19 items, and its 17 figures equal ``runs/signoff.csv`` at the file's precision.
- The top's databases from ``1_synth.odb`` to ``5_route.odb`` are byte-identical to the rebuild of release 1.0's top at 269c054, and ``5_4_eco.odb`` to the first ECO round of the abe7553 test. Its second ECO round ended at 13:05 with release 1.0's final figures::

      after the ECO, slow: setup WNS 13.1 ps, TNS 0.0 ps; hold WNS 14.3 ps, TNS 0.0 ps
      after the ECO, fast: setup WNS 235.3 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps

The run did not reach the top's sign-off. At 13:35 the partition's views stage (``sce abstract: done in 529 s``) removed the top's stage hashes as it started, as it must where the top is built on those views, and ``sce-final`` then found no synthesis hash and built the top again from synthesis::

    build/sce/lib/fakeram_256x64.lib.new: removed 7 power groups
    sce synth: done in 113 s
    sce floorplan: done in 270 s

The rebuilt ``1_synth.odb`` to ``4_cts.odb`` were byte-identical to the first ones again. Routing, both ECO rounds and the top's sign-off would have taken about three more hours, past the end of the working session, so we stopped the run at 14:29 in global routing. Since 6833865 the views stage removes the top's hashes only where the top is built on the views in ``build/``. ``make -n sce-part-abstract`` shows the change, with the hashes of synthesis, floorplan and placement in the removal list by default and only the stage's own hash with ``SCE_PART_VIEWS=views``.

.. list-table::
   :header-rows: 1

   * - Step
     - Partition (s)
     - Top (s)
   * - synthesis
     - 152
     - 102
   * - floorplan
     - 110
     - 230
   * - placement
     - 676
     - 390
   * - clock tree
     - 221
     - 280
   * - global route
     - 549
     - 334
   * - detailed route
     - 4,992
     - 3,163
   * - ECO
     - 3,583
     - 3,239 and 1,155
   * - SLVT stage
     - 69
     -
   * - final report and GDS
     - 260
     -
   * - partition views
     - 529
     -
   * - ``signoff run``
     - 1,428
     -

With the two flows side by side, the partition's detailed route and ECO took longer than in the db8d2b5 run (4,992 s against 4,865 and 3,583 against 3,391), while the top's whole flow fitted within the partition's. The top was ready at 13:05, an hour before the partition's sign-off ended.

The rest of the target on a kept build
--------------------------------------

To see the steps after the top's flow run for real before the next clean run, we moved the abe7553 test's clone to 5caad77 and ran ``make signoff THREADS=8`` on its build from 14:30. This is not a clean run. Every partition stage and the top's stages to the first ECO round were kept by their hashes, and the partition's views stage was kept too, so the fault above did not arise there. The target ran to the end in 64 minutes and failed only on the strip, as at release 1.0::

    SIGNOFF PASS sce_part: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN sce (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults
    make signoff: failed: layout-checks

- The top's second ECO round (1,049 s) ran beside the partition's sign-off, printed release 1.0's final figures and wrote a ``5_5_eco.odb`` byte-identical to the clean run's.
- The top's sign-off ran beside the own checks. Its ``record`` check passed 20 of 20 items, and its 18 figures equal ``runs/signoff.csv`` at the file's precision, as do the partition's 17.
- The own checks gave release 1.0's figures: scan shift through 5 and 25 chains, both reset simulations, flat timing at +9.1 / +6.5 ps in ``func`` and +520.9 / +6.5 ps in ``shift``, the boundary offsets of +66.3, +48.0, +52.3 and +59.0 ps at SS, the ``fab_clk`` latencies (-15.8 and -9.1 ps at SS, +8.6 and +13.9 ps at FF) and the engine's IR at 13.65 mV on VDD and 12.21 mV on VSS. Every bad case failed as it should.

Together the two runs cover every step of the overlapped target on 5caad77's inputs, but not in one clean run, so a clean ``make signoff`` of main that runs to the end is still to come. CI passed on clean clones with an empty HOME at 5caad77 (1,492 s) and at 6833865 (991 s).
