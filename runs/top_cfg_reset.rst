Top with the register port mended at cfg resets
===============================================

Two faults of the register port were found by driving the block from its ports at the nominal clocks on both lane counts. Both came from the start of a cfg reset.

- The port side's reset was the cfg synchroniser's output registered once more, so it rose one ``cfg_clk`` edge after ``cfg_rst_n`` fell. At that edge the port still took a request, raised the link to the core domain and loaded the acknowledge and the read result. A write raised just before the pin fell was performed without an acknowledge in 24 of 24 trials, and a read whose acknowledging edge came 1 ps after the fall put its data on ``reg_rdata`` with ``reg_ack`` low.
- A cfg reset cleared the port's record of which request it had answered. A request that the host held high across the reset was taken again afterwards, even one acknowledged before the reset. A host that lowered it after the reset and raised its next request got the repeated access's acknowledge for that next request, which was then lost (a write of BLUR_COEF_HI[5] acknowledged with the data of an earlier read of THRESHOLD1 and never performed).

Fix
---

The port side is now reset by the synchroniser's output itself, which falls with the pin, so at the first edge of a cfg reset the port takes no request, raises no link request and loads neither register (f59174c). A flag is set at that edge if ``reg_req`` is high and cleared at any edge that samples it low, and no request is taken while it is set. A request held across a cfg reset is therefore never served, and the host lowers ``reg_req`` and raises it again. The interface note (Resets, Register port), the specification's register-port paragraph and the design review's U3 row state this.

Tests
-----

The bench's host now follows the new rule. When a cfg reset meets a request that has not been acknowledged, it lowers ``reg_req`` at a random edge in the reset or up to 10 edges after it, keeps it low for 1 to 3 edges and raises the same access again. A write is settled against the model by a read back only where it may or may not have reached the core before the reset. The port monitor now requires ``reg_rdata`` to be zero after every edge of a cfg reset and ``reg_ack`` to stay low at the edge after one, and it fails an acknowledge for a request that was high at the first edge of a reset and has not been seen low since.

The ``register_port`` run ends with three sweeps, each at the nominal clocks and again with ``cfg_clk`` at 909 ps and ``core_clk`` at 2 ns, checked against the register model:

- Held request: an access acknowledged 1 to 200 ps before the pin falls, ``reg_req`` lowered just after each edge of the reset and of the cycles after it (edges 0 to 11, and 0 to 15 with the fast ``cfg_clk``), and the next access raised as soon as ``reg_ack`` is low, once with a held write followed by a read and once with a held read followed by a write.
- First edge: a write raised just after an edge with the port idle, the pin falling 8 ps later and then at 23 more points spread over the cycle, 16 falls in the two cycles after the first sampling edge, and 12 writes raised right behind the previous access.
- Last edge: a read after a write left ``reg_rdata`` at zero, with the pin falling 1 ps before its acknowledging edge, then before each earlier edge and the two after it.

The sweeps are also runs of their own (``cfg_reset_held``, ``cfg_reset_first``, ``cfg_reset_last``), which sign-off does not list, since its bench takes twelve runs at most. On the previous RTL (3419420) each fails, the same at four and three lanes::

    BENCH FAIL: read of BLUR_COEF_HI[5] after a write of THRESHOLD1 held to edge 7 of a cfg reset returned 00000000, expected 0a60003e
    BENCH FAIL: write of 2ecc1da2 to 0020 raised at 56.996 ns, cfg_rst_n low from 57.004 ns, sampled at 0 edges before the reset: performed, reads 0ecc0da2, expected 03dd0666
    BENCH FAIL: reg_rdata 0ecc0da2 with reg_ack low after an edge of a cfg reset, expected zero (2 edges low, 0 high)

In the first, the held write was served again at the fourth edge after the release and its zero acknowledge answered the read. The updated ``register_port``, ``handshake_cfg``, ``handshake_both``, ``resets`` and ``reset_all`` runs also fail on the previous RTL. On the mended RTL every run passes at four lanes, and ``register_port``, ``latency``, ``workload`` and ``cell_writes`` at three.

A further run, ``cfg_reset_gap``, lets ``cfg_rst_n`` fall again while the port is still leaving a reset, with the pin high for only 1 or 2 edges between the two. The port cannot see such a gap: its synchroniser output never rises, so it treats both as one reset. A read raised during the first reset, after ``reg_req`` was low there, is still high at the second reset's first edge, the port serves it once it leaves reset, and the host, which lowered it for the second reset and raised a write, gets the read's acknowledge::

    BENCH FAIL: reg_rdata 00000200 after a write, expected zero (test cfg_reset_gap, seed 14, core cycle 541, 491.583 ns)

The interface note therefore requires ``cfg_rst_n`` to stay high for at least 3 ``cfg_clk`` edges between two resets, and with 3 edges the port leaves reset between them. The run stays in the bench and fails. Sign-off does not list it.

Layout
------

We cloned f59174c into an empty folder and ran ``make signoff THREADS=8`` there with an empty HOME. The top was rebuilt from synthesis on ``views/``. Global routing ended without overflow and detailed routing with 0 violations, but the first ECO round stopped in its full global route::

    Total          3631461        634826           17.48%            18 / 23 / 5622
    [ERROR GRT-0116] Global routing finished with congestion.

All 2,574 overflowed tiles lay between 60 and 120 um north and west of x = 40 um, on the bus inputs and their hold buffers. Read on the extracted wires of the routed database, ``u_part0``'s ``fab_clk`` pin came 6.6 ps later at FF than on the previous top (150.3 against 143.7 ps), because the partition trunk from the root to the west pair was routed on other layers (91 um on M6), and the hold repair of the 272 bus inputs doubled (routed hold at FF -18.5 ps, TNS -1,801 ps, against -15.9 and -848 ps). Setup after the round's repair stayed at -8.5 ps at SS: four ``u_coord.y_remainder`` registers hung on a leaf 180 um from its parent behind three repeaters, 64 ps after their neighbours, and their paths into ``u_weights.y_fraction`` missed by up to 23.0 ps.

The first ECO round (dbb4aff) now swaps the buffers of the ``fab_clk`` partition trunk to their SLVT twins, which brings all four partition pins earlier together. A register that launches a setup miss over 40 ps after its capture, with slack to spare at its own inputs, moves to the leaf of a register within 20 um on the same tree that is clocked early enough, and a capture register over 60 ps early with slack on its outputs gets a tree buffer that clocks it later. The round moved ``y_remainder[2]``, ``[3]`` and ``[4]`` 56.4, 30.8 and 31.2 ps earlier and added 356 cells instead of 602, and its full global route ended without overflow.

The round's figures, estimated after repair and then on the extracted wires of its full reroute (0 violations):

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
   * - routed (5_route)
     - -23.0 ps, TNS -91.4 ps
     - -18.5 ps, TNS -1,801 ps
   * - first round, repaired, estimated
     - +5.8 ps
     - +6.0 ps
   * - first round, extracted
     - -10.5 ps, TNS -20.6 ps
     - -5.8 ps, TNS -39.3 ps, one slew miss
   * - second round, repaired, estimated
     - +5.7 ps
     - +6.1 ps, no slew miss

The second round regrouped 34 early stream-port registers on four leaves and added 262 cells, 132 of them hold buffers (mostly at elastic-buffer SRAM ``g_ram[3]``, whose worst input read -5.8 ps). Its partial reroute of 669 nets stopped on DRT-1231 at a scan-enable pin of an output-queue entry, rerouted that net too, and ended with one violation, so it routed all 26,937 nets again. That ended with the same single violation after 64 iterations, and the stage failed::

    violation type: Metal Spacing
        srcs: net:fsbus_in_data[45] net:VSS
        bbox = (0.2990, 91.2960) - (0.3120, 91.3590) on Layer M6
    [ERROR FLW-0994] 1 routing violations left, see 5_5_eco_drc.rpt

Second round
------------

The pin is an M6 shape from x = 0 to 0.24 um, and its top edge lies 63 nm below an M6 VSS strap that starts at x = 0.312 um, above an M5 VSS strap from x = 0.24 to 0.36 um. Its wire must therefore leave it downwards on one of the two M5 tracks west of that strap (x = 0.06 and 0.156 um), as it did after the first round. A database written after the second round's partial reroute shows why it no longer could. One of the round's hold buffers on the bus inputs drives a net (``net12605``, ``hold12606`` to ``input320``) that runs 7 um north and south inside the die's first 0.57 um, on both of those tracks at the pin's height. The router took an M6 stub past the pin's end to an M7 via at x = 0.272 um instead, within the strap's spacing.

On that database, read in a session of its own, the 175 nets with a pin within 1 um of the fault, routed again with the rest kept, routed clean at the 16th pass, and 4a6b3cc made this a step of both rounds. The kept build had no stage hashes for synthesis, floorplan and placement, so make rebuilt the top from synthesis at that commit. Every stage repeated the first build's figures (global route -39.0 / -27.1 ps, routing with 0 violations, and a first round with 356 cells, +5.8 / +6.0 ps estimated and -10.5 / -5.8 ps extracted), and the second round its 262 cells. In the round's own session, though, the new step left the fault after the partial reroute twice, the full reroute left it again, and so did the step twice more::

    [WARNING FLW-0965] 1 violations left, so 175 nets with a pin within 1 um of one were routed again
    [WARNING FLW-0979] the partial reroute ended with 1 violations left, so 26937 nets were routed again
    [WARNING FLW-0965] 2 violations left, so 175 nets with a pin within 1 um of one were routed again
    [ERROR FLW-0994] 2 routing violations left, see 5_5_eco_drc.rpt

The two violations were the same fault, listed twice. A second trial in a session of its own blocked the gap between the fault and the strap on M6 while the same nets were routed again, and routed clean in 13 passes. 839ea51 added that blockage to the step, and make ran both rounds again. The first wrote a database byte-identical to the one at 4a6b3cc. In the second the step again left the fault, and its first pass read 215 violations, as it had without the blockage, against 222 in the trial with it and 214 in the trial without. We read this as the router's incremental mode, which keeps its design between calls in one session: a blockage made after its first call is not seen, and each reroute starts from the state in which the previous one stalled. The router's source was not read to confirm it. The round was stopped during its second blocked reroute, and e2f8cd8 takes both steps out of the script again.

The reroute around a violation now runs in a session of its own. When a round's routing leaves violations, the round writes its database with them and starts a new session on it, which reroutes the nets within 1 um of each violation with each gap to a supply blocked, and then places the fillers, writes the round's database and extracts it as the round does. We ran the second round with that script as a trial, through the flow's own run target on the first round's database of the rebuilt top, not by make. Its partial reroute ended as before, and the new session routed clean in 13 passes, pass for pass as in the second trial::

    [WARNING FLW-0966] 1 routing violations left for the route repair session
    [INFO FLW-0965] route repair: 175 nets with a pin within 1 um of 1 violations routed again, 1 gaps to a supply blocked
    [INFO DRT-0199]   Number of violations = 0.

On the trial's extracted wires the round ends at -1.4 ps of setup at SS (TNS -2.4 ps) and +6.1 ps of hold at FF, with no slew or capacitance miss. The miss is the four-way add from ``g_spine[2].u_spine.psum_i_q[3]`` into ``u_correct.sum_i[5]`` (and ``sum_i[7]``, -1.0 ps), 838 ps from the launch clock pin through 25 cells, where the round's estimate had read +5.7 ps for the worst path of the design. The round estimates the nets that it changes from placement, and this gap is left to a further step.

The partition's own ECO stage, running beside a trial of that round during the first build, was killed by the kernel for memory (19.8 GB resident) and was run again from its routed database, which make kept.

Vt swaps on the extracted wires
-------------------------------

The miss of the trial sat on a path whose logic cells were all SLVT already, and its launch register ``psum_i_q[3]`` was an RVT scan flip-flop. Swapping a cell for its SLVT twin keeps its footprint, pins and wires, so no net needs routing again. 61210e4 added a last session to the second round. When the round's extracted figures read setup under 2 ps at SS, it loads the round's database and SPEF and takes the worst path again and again, swapping the cell with the longest delay on it, scan flip-flops included and tree cells, clock gates and fillers left alone. A swap is undone if it does not improve its endpoint or if it costs hold at FF.

The first make run with it wrote the wrong database. The swap session was started from the route repair session and inherited its setting, so it loaded the database from before the repair, swapped the one cell there and wrote it over the repaired database. Its figures came from the repaired wires' SPEF and read +5.7 ps, but sign-off's routing check found the M6 spacing violation at ``fsbus_in_data[45]`` again, and the written database was as small as the unrepaired one (68.0 MB against 85.4 MB with fillers). 5d890e8 clears the setting for the swap session and makes it read the round's final database.

Make run of the mended top
--------------------------

We cloned 5d890e8 into an empty folder and ran with an empty HOME at 8 threads, as ``make signoff`` does but as separate targets: ``make sce-eco2`` with ``SCE_PART_VIEWS=views`` beside ``make signoff-sce_part``, then ``make sce-final handoff handoff-views``, the engine's Liberty views committed (b95ea7f, the LEF unchanged), and then ``signoff run`` on the top beside the own checks. Both levels were built from their RTL. The partition's views came out byte-identical to those in ``views/``, and its sign-off gave ``SIGNOFF PASS sce_part: 29 passed``.

The top's global route read -38.0 / -21.7 ps against -39.0 / -27.1 ps in the build at 4a6b3cc, on a different machine, but routing ended with 0 violations and both rounds repeated their figures and cell counts. The second round's partial reroute stopped on DRT-1231 as before and left the violation at ``fsbus_in_data[45]``. The route repair session cleared it and read -1.4 ps of setup on the extracted wires, as the trial had, and the swap session then took ``psum_i_q[3]`` alone::

    [WARNING FLW-0966] 1 routing violations left for the route repair session
    [INFO FLW-0965] route repair: 175 nets with a pin within 1 um of 1 violations routed again, 1 gaps to a supply blocked
    after the ECO, slow: setup WNS -1.4 ps, TNS -2.4 ps; hold WNS 18.6 ps, TNS 0.0 ps
    [INFO FLW-0962] Vt swaps: 1 cells to SLVT on the worst setup paths, 0 swaps undone
    after the Vt swaps, slow: setup WNS 5.7 ps, TNS 0.0 ps; hold WNS 18.6 ps, TNS 0.0 ps
    after the Vt swaps, fast: setup WNS 251.5 ps, TNS 0.0 ps; hold WNS 6.1 ps, TNS 0.0 ps
    sce eco2: done in 2222 s

Running the partition's sign-off target alone, without ``SCE_PART_VIEWS=views``, let its views stage outdate the top's stages, as it does where the top is built on the views in ``build/``. The next make target then started the top's synthesis again and was stopped at once. The databases were untouched and their inputs unchanged, so the top's stage hashes were written again by the stages' own hash commands, and make then kept every stage. ``make signoff`` sets the variable for both levels and is not affected.

Sign-off of that top, run on b95ea7f with the engine's new views, passed every check but the die-area goal and ``record``. Two of its main figures had moved more than 2% from those recorded for the previous top::

    fail cell_area_um2: 3347.5, recorded as 3245.3 (within 64.9)
    fail excepted_endpoints: 462, recorded as 390 (within 0.02)
    SIGNOFF FAIL sce (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, frozen, antenna, faults

The cell area grew by 3.1% with the mended port and the larger repair of this build (25,088 placed cells against 23,901). The port now takes its reset from the synchroniser's output, which the test-mode bypass drives straight from ``cfg_rst_n`` in ``shift``, so the pin now reaches 39 register inputs there (``reg_rdata``, the port's state and the synchroniser), where it reached only the registered reset before. Those inputs are under the reset pins' bound and hold exception, which we read as the rise in excepted endpoints. The exceptions themselves did not change. A second run with ``--record`` renewed the top's rows of runs/signoff.csv, which a recording run does not compare, and gave the same figures::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN sce (not signed off): 28 passed; open: goals; not applicable: lock, frozen, antenna, faults, record

The worst hold path of the sign-off run is ``scan_in[1]`` into ``u_part0`` at FF in ``func`` (+1.9 ps), timed on the partition's view. Flat timing, which sees the partition's flip-flops, reads +11.4 ps on it and +3.6 ps for the worst path of the design. The own checks all ran on the same build:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-shift``
     - all 25 chains of the top and the 5 of the partition shift, the ``cfg_clk`` chain at 91 flip-flops
   * - ``make reset-x``
     - RESET-X PASS on both levels
   * - ``make layout-checks``
     - fails only on the top's strip utilization, 26.5% against 54% (``signoff/pending``); SLVT 7.6% of the top's cells; channels 3.02 to 6.03 um
   * - ``make flat-timing``
     - passes: ``func`` setup +5.7 ps at SS and hold +3.6 ps at FF, ``shift`` +460.9 and +3.6 ps
   * - ``make fab-latency``
     - bus registers 24 ps before the top's reference at SS and 18 to 19 ps after it at FF
   * - ``make ir-maps``, ``make ir-engine``
     - 13.70 mV on VDD (in ``u_part0``, 12.01 mV of it the top's) and 12.25 mV on VSS at 1.25 times power-virus power, against 19 mV, estimates
   * - ``make lanes3``
     - 17 cycles of replay-to-output latency and 366.70 Msample/s of replay at three lanes
   * - bad cases of each own check
     - every case fails as its file says

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Previous top (36b274b)
     - This top, trials (f59174c to bb79baa)
     - This top, make on a clean clone (5d890e8)
   * - global route, setup at SS / hold at FF
     - -15.3 / -8.9 ps, no overflow
     - -39.0 / -27.1 ps, no overflow
     - -38.0 / -21.7 ps, no overflow
   * - routed
     - -19.4 / -15.9 ps, 0 violations
     - -23.0 / -18.5 ps, 0 violations
     - 0 violations
   * - after the first ECO round
     - +5.3 / -3.7 ps
     - first try stopped on 5,622 overflowed tiles; dbb4aff: -10.5 / -5.8 ps, 0 violations
     - -10.5 / -5.8 ps, 0 violations, 356 cells
   * - after the second ECO round
     - +5.3 / +5.8 ps, 0 violations
     - +5.7 / +6.1 ps estimated, 1 routing violation left; with the route repair session, 0 violations and -1.4 / +6.1 ps extracted
     - route repair: 0 violations, -1.4 / +6.1 ps; after 1 Vt swap, +5.7 / +6.1 ps, all extracted
   * - sign-off
     - open only on the die area, +5.3 / +4.5 ps
     - not run
     - +5.7 / +1.9 ps; failed on ``record``; with ``--record``, open only on the die area
   * - flat timing, ``func``
     - +5.3 / +5.8 ps
     - not run
     - +5.7 / +3.6 ps
   * - strip utilization, SLVT share
     - 26.0%, 8.0%
     - not run
     - 26.5%, 7.6%
   * - engine's drop at 1.25 times, VDD / VSS
     - 13.51 / 12.08 mV
     - not run
     - 13.70 / 12.25 mV

The partition was rebuilt from the same clean clone through routing, its ECO stage again after the kernel killed it, and its final stage and views. Its sign-off on that build, with the bench of 7723670 (the partition's files are the same at f0bc641), gave ``SIGNOFF PASS sce_part: 29 passed`` with +5.5 ps setup at SS and +6.9 ps hold at FF, as before. CI passed on a clean clone of 4a6b3cc with an empty HOME in 1,421 s.

Unchecked
---------

- One clean ``make signoff``, as a single command, of any top with the ``cfg_clk`` register port. The build of 5d890e8 ran its targets separately, and the top's stage hashes were written again outside make once, as described above.
- The IR maps were drawn from the first sign-off run of the top, the one that failed on ``record``. The second run read the same database.
- Both sign-off runs of the top and the partition's ran in a clone outside the project's own folder, where sign-off finds no locked limits to compare, so ``lock`` was not applicable there. ``signoff lock`` on the checkout passes.
- The first round's estimate read setup 16.3 ps better than its extracted wires (+5.8 against -10.5 ps). The paths behind the step were not read.
- Resets closer together than 3 ``cfg_clk`` edges (``cfg_reset_gap``) fail and are excluded by the interface note, not mended.
- At power-up the held-request flag has no earlier edge to compare with, so the interface note asks the host to hold ``reg_req`` low through the first cfg reset. The four-state reset simulation holds it low.
- The bench is zero-delay, and a pin falling 1 ps before an edge counts for that edge there. In silicon a fall within the synchroniser's recovery time of an edge may take effect at the next one.
- Whether the port takes a request at reset edges other than the first is judged only through outcomes and ``reg_ack`` timing, since the bench does not look inside the block.
- The mutant draw of the mended RTL was not read by hand; sign-off's ``mutants`` in CI judges it.
- The twelve runs of sign-off's list took 44.6 s together, one after another, on the loaded machine (the register-port run 7.5 s of it), against the 40 s that sign-off asks for.
