Partition with packed spine pins
================================

The demand table of the strip (runs/top_strip_demand.rst) asks for spine pins packed into the east part of each partition's north edge, so that a turned elastic-buffer SRAM fits in each stretch of the strip clear of the spines. ``flow/scripts/pins.tcl`` now takes every second free M5 track west of x = 90 um, and the floorplan check holds the spine's east end within 1 um of 90 um and its west end east of 50 um and of the west bank column (bad case ``tests/cases/floorplan_spine_centred.tcl``). The partition's RTL, outline and banks are as in release 1.0.

We rebuilt the partition with ``make sce_part-final`` in the working build folder from commit c4d9ffd's scripts, at 7 threads with the release 1.0 top rebuilding beside it, and the ECO again at 8 threads.

Placement and tree
------------------

::

    [INFO FLW-0934] 282 spine pins from x 54.35 to 89.96 um, 272 pass-through pairs from 88.46 to 105.90 um
    PASS pins: 282 spine pins north, 272 pass-through pairs west and east
    utilization 49.2%
    slow: setup WNS 66.9 ps, TNS 0.0 ps; hold WNS 11.8 ps, TNS 0.0 ps (ideal clocks)
    slow: setup WNS 16.0 ps, TNS 0.0 ps; hold WNS 24.9 ps, TNS 0.0 ps (propagated clocks)
    slow: setup WNS -26.4 ps, TNS -187.4 ps; hold WNS 8.2 ps, TNS 0.0 ps (global routes)

Global routing ended without overflow (M3 at 56% of its capacity, M6 at 10%). The worst endpoints after global routing and after detailed routing are the test enables of the MAC lanes' clock gates, fed from the ``scan_en`` pin, which now sits at the east end of the spine, about 26 um further from the lanes than in release 1.0::

    routed, slow: setup WNS -101.4 ps, TNS -3304.5 ps; hold WNS 10.7 ps, TNS 0.0 ps
    repaired, estimated, slow: setup WNS -4.8 ps, TNS -5.2 ps; hold WNS 24.2 ps, TNS 0.0 ps

The flow's functional constraints leave ``scan_en`` free with a 300 ps input budget, so that its buffer tree is built and repaired. Sign-off holds it at 0 in ``func`` and gives it 3.0 ns in ``shift``, so these paths limit the flow but not sign-off.

ECO
---

Detailed routing took 94 minutes and ended with 0 violations. The ECO's reroute then stopped in its third iteration on a flip-flop that it had not touched::

    [INFO FLW-0983] cells added 32, resized 21, reconnected 355, removed 3; 9398 nets rerouted
    [ERROR DRT-1231] Pin u_blur.g_hold\[0\].address\[4\]$_DFF_P_/SI does not have access point

The reroute of the nets beside each changed cell (a row and 2 um around it) did not reach this pin. ``flow/scripts/eco.tcl`` now catches the error, takes the wires off every signal net and routes the whole partition again from the kept guides. The rerun repeated the first one to the same iteration and the same pin, as the router is deterministic at a fixed thread count, and then went on::

    [WARNING FLW-0988] detailed routing stopped on a pin without access; 34717 nets are routed again from their guides

The rerun did not converge. From the eighth iteration on it held 2,200 markers, and it ended after 64 with 2,199, on M3 (1,070) and M2 (881), 1,068 of them against a supply net::

    [ERROR FLW-0984] 2199 routing violations left, see 5_4_eco_drc.rpt

The flow's own detailed route of the same placement had ended with none after seven iterations, and the ECO had changed 32 cells, so the router's state in the session where it had stopped is the likely cause, not the layout. From 79fd6af the ECO therefore only repairs, legalizes and updates the guides, takes every signal wire off and writes the database, and the whole partition is routed again in a session of its own (``flow/scripts/eco_route.tcl``), as the top's first ECO round is. That run started as the flow's own route had::

    [INFO FLW-0983] cells added 32, resized 21, reconnected 355, removed 3; 1022 nets changed
    [INFO FLW-0988] 44115 signal nets left for a full reroute from their guides
    iterations 0 and 1: 17,973 and 3,878 violations (the flow's own route: 18,111 and 3,800)

We stopped it in its third iteration, at a low priority beside the clean ``make signoff`` of main, to keep that run's memory safe, once the strip attempt was closed and main had gone back to release 1.0's pins (db8d2b5).

Not finished
------------

The partition with packed pins was not routed to the end, signed off or given views. ``views/`` holds release 1.0's partition views, which main uses again.
