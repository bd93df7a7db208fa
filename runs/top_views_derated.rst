Top on derated partition views, with a second ECO round
========================================================

Why the views read hold better than flat timing
-----------------------------------------------

On the top rebuilt at the frozen outline, flat timing failed a spine-to-partition hold path at FF that the top's own run on the partition's views passed:

.. list-table::
   :header-rows: 1

   * - Run
     - ``g_spine[0].u_spine.splat_weight[3]`` to ``u_part0``, hold at FF (ps)
   * - top on the views (sign-off's libraries, database and SPEF)
     - +11.5, hold arc of ``splat_weight[3]`` 121.7
   * - flat timing
     - -6.4, at ``u_part0/u_splat.request_weight[12]``
   * - partition alone, its own constraints and derates
     - hold requirement 141.8 after its clock pin

The partition alone needs the data 141.8 ps after its clock pin (200.5 ps of late-derated clock to the register, 63.7 ps of early-derated data, 5.0 ps of hold), as flat timing does. The view asks for 121.7 ps. A view written with the clock derates swapped was byte-identical to one written without, so ``write_timing_model`` ignores ``set_timing_derate``: each arc holds the nominal clock and data delays (128.9 ps), and the Liberty copies with capacitance ranges closed to their lower end took another 7 ps off the clock path. The top then applies its own derate only to its own cells, so every boundary check lost about 5% of the partition's clock and data path.

Fix
---

Each view is written in two sessions a corner. The first reads the kit's Liberty, the routed database, its SPEF and the partition's constraints without their port budgets, launches every input at its clock's edge at the clock pin, and measures the worst setup and hold constraint of each input and edge with the derates (``find_timing_paths`` one input at a time). The second writes the model as before and replaces each of its 1,784 check arcs with the measured value, and stops on an arc without a measurement, on a table, or on a value more than 150 ps from the model's. Against the earlier views, hold arcs at FF rose by 6 to 21 ps (median 16) and setup arcs by 5 to 50 ps. Views written again with the final script were byte-identical to the committed ones. The engine's hand-off views are written the same way.

On the old top's routed database, the top's run on the new views at FF read hold TNS -218.1 ps (WNS -8.6 ps), against -11.6 ps on four SRAM endpoints with the old views: the boundary misses that flat timing had found are now the top's own.

Rebuild
-------

We rebuilt the top from synthesis on the new views at 6 threads, with ``make signoff`` of the previous commit running beside it at 8 threads. Global routing ended without overflow at -4.9 ps of setup (SS) and +4.8 ps of hold (FF), and detailed routing took 44 minutes. The script that writes the views was then changed in its handling of a placed partition only, which changes the stage hashes, so the ECO rounds, the final stage and the hand-off were run by their make recipes' own commands on the routed database instead of by make. Views written again with the changed script were byte-identical to the ones the top was built on.

The first ECO round repaired the routed and extracted top and routed every signal net again::

    routed, slow: setup WNS -14.8 ps, TNS -33.7 ps; hold WNS 14.1 ps, TNS 0.0 ps
    routed, fast: setup WNS 217.6 ps, TNS 0.0 ps; hold WNS -4.7 ps, TNS -32.6 ps
    repaired, estimated, fast: setup WNS 217.6 ps, TNS 0.0 ps; hold WNS 6.1 ps, TNS 0.0 ps
    cells added 249, resized 0, reconnected 259, removed 0, swapped to another Vt 20; 937 nets changed, 24330 nets rerouted
    after the ECO, slow: setup WNS -3.9 ps, TNS -3.9 ps; hold WNS 8.7 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 221.1 ps, TNS 0.0 ps; hold WNS -2.9 ps, TNS -2.9 ps

The full reroute again moved a few endpoints past the margins (setup on ``u_regport.access_addr[12]`` to ``reg_rdata``, hold on ``g_spine[2].u_spine.splat_i[8]`` into ``u_part2``). The new second round reads the first round's database and its extracted SPEF, repairs, and reroutes only the nets that it changed, with the clock nets' wider rule taken off. Its partial route converged (541 violations after the first pass, 47, 17, then none), so the fallback to a full reroute was not needed. Its first run left the top at +9.3 ps of setup and +6.0 ps of hold, but sign-off then failed port skew (below). With the early port registers buffered, the second round read::

    cells added 44, resized 1, reconnected 47, removed 0, swapped to another Vt 2; 173 nets changed, 129 nets rerouted
    after the ECO, slow: setup WNS 13.1 ps, TNS 0.0 ps; hold WNS 14.3 ps, TNS 0.0 ps
    after the ECO, fast: setup WNS 235.3 ps, TNS 0.0 ps; hold WNS 6.0 ps, TNS 0.0 ps
    after the ECO: 0 slew, 0 capacitance violations

Two margins came from trials of the second round on the old top. The clock pin threshold is now 60 ps at SS, because a leaf wire's slew read only 5% less at TT than at SS (60.2 ps against 63.4 ps at ``u_live.product_i[5]``); the old 66 ps let sign-off's four TT misses through. The write data nets of the elastic-buffer SRAM ``g_ram[0]`` read hold 14.3 and 14.5 ps better in the ECO's estimates than after extraction, in the first round and in the trial, so those SRAMs' clock pins carry 16 ps more hold uncertainty while repair runs. A pin uncertainty replaces the clock's, and a first trial that set only the hold part left setup at those pins without its 27.3 ps, so repair skipped a -4.6 ps setup path; both parts are now set.

Sign-off
--------

The first sign-off run, on the database of the second round's first run, passed setup and hold but failed port skew::

    fail port_skew/func/SS/core_clk: 0.046875 ns (at most 0.04545), u_outq.out_data[14]$_SDFFE_PP0P_/CLK at 0.4792, mean 0.5261; 6 of 141 port registers over

The ECO had only moved late port registers (to SLVT clock buffers). Its second round now also gives every port register clocked over 25 ps before its own mean a clock buffer beside the pin. This script reads late arrivals over a set of port registers that also holds the scan ports' registers, and from its mean the six read only 26.4 to 27.8 ps early; exactly those six were buffered. ``signoff run --record`` on the result (24 minutes at 10 cores, 23 of them in DRC)::

    PASS  slack        42 of 42 items passed, 48 s
    PASS  clocks       22 of 22 items passed, 234 s
    PASS  ir           2 of 2 items passed, 491 s
    PASS  lvs          7 of 7 items passed, 524 s
    PASS  drc          3 of 3 items passed
    OPEN  goals        fail die_area_um2: 1.012e+05 (at most 89400) [open: ...]
    FAIL  record       0 of 3 items passed, 0 s
    SIGNOFF FAIL sce (not signed off): 29 passed; failed: record; open: goals; not applicable: frozen, antenna, faults

Setup is +9.1 ps at SS and hold +6.0 ps at FF in both modes. ``record`` failed only because the pending rows for the first pass's area and power had nothing left under them once the figures were recorded (die 101,196 um2, 286.8 mW with every bank at the specification's 3.0 mW, an estimate). With those rows and the four rows of the old misses removed, the run again (21 minutes at 12 cores) gave::

    PASS  drc          3 of 3 items passed, 1125 s
    OPEN  goals        3 of 4 items passed, 0 s
            fail die_area_um2: 1.012e+05 (at most 89400) [open: ...]
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN sce (not signed off): 30 passed; open: goals; not applicable: frozen, antenna, faults

The die-area goal is the one open item of sign-off, with the strip's utilization beside it in signoff/pending (runs/top_floorplan_attempts.rst). The engine's LEF and Liberty from ``make handoff`` are kept in ``views/`` and pass ``rebuilt``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Top at b1d3e62 (old views)
     - Top at ace723b (derated views)
   * - flat timing, setup (func SS, shift SS)
     - -4.6, +513.9 ps
     - +9.1, +520.9 ps
   * - flat timing, hold (func FF, shift FF)
     - -8.3, -8.3 ps
     - +6.5, +6.5 ps
   * - flat hold, worst path into a partition at FF
     - -6.4 ps (spine to ``u_part0``)
     - +6.9 ps (``fsbus_in_data[214]`` into ``u_part0``)
   * - top's own sign-off, setup SS / hold FF
     - -4.6 / -8.3 ps
     - +9.1 / +6.0 ps
   * - clock slew at TT
     - 60.2 ps on four pins
     - passes (60 ps)
   * - strip utilization, SLVT
     - 25.5%, 8.3%
     - 25.4%, 7.7%
   * - boundary offsets at SS, ``u_part0`` to ``u_part3``
     - +72.5, +52.4, +28.3, +34.8 ps
     - +66.3, +48.0, +52.3, +59.0 ps
   * - scan shift
     - 25 chains pass
     - 25 chains pass
   * - engine IR at 1.25 times, VDD / VSS
     - 13.65 / 12.21 mV
     - 13.65 / 12.21 mV

Flat timing now passes setup and hold in both modes at both corners. The boundary offsets still miss the review's 40 ps target at every partition, because the top's root delay balances the mean of the spine groups; the top now repairs the hold that this costs, since it sees the partition's derated clock path in the views.

Clean checkout
--------------

A clean clone at f08d45e ran ``make signoff THREADS=8`` beside these runs. A stop meant for this work's ECO also matched its partition's extraction session, and a second attempt of its partition ECO was taken by the kernel's out-of-memory killer, with three routing runs of 13 to 19 GB on the 48 GB machine. It was stopped, so ``make signoff`` has still not run to the end in one go. Two routing runs side by side is the most that this machine holds at this size.

Unchecked
---------

- ``make signoff`` from a clean checkout at this commit, and the release.
- The stage hashes of this build: the ECO rounds, the final stage and the hand-off ran by their recipes' commands, so a clean run will redo them under make.
- Balancing each spine group against its own partition.
