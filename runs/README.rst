Runs
====

Each row is one decisive run, made by ``make place-LEVEL`` through placement
or by ``make backend-clt_top`` through the top's GDS, with the stage scripts
as committed at the time. Timing is
at the slow corner (SS, 0.63 V, 100 C) with scan flops in place, ideal clocks,
30 ps of setup and 8 ps of hold uncertainty, 5% derates on cells and nets and
10% on the SRAM, whose only view is typical. Figures that pass through the SRAM
are therefore estimates. The constraints of these runs are provisional (see
each record) until the level's functional SDC is committed. Placement rows
have ideal clocks and no overflow or DRC count. The top's routed rows
(top-r1 on) have propagated clocks, and their WNS and TNS are at SS and
their hold at FF, on extracted wires from the routed partitions' views.
Their overflow counts the tracks over the global router's adjusted capacity
and their DRC count is the router's final check.

The cell count leaves out taps, endcaps and SRAMs. Area counts all three with
the cells, and utilization is that area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - cells
     - area (um2)
     - utilization
   * - way-p1
     - ``clt_way``
     - placement
     - +18.7
     - 0
     - +13.0
     - not routed
     - 3,536
     - 6,292.6
     - 51.9%
   * - way-p2
     - ``clt_way``
     - placement
     - -10.3
     - -202.2
     - +19.2
     - not routed
     - 3,504
     - 6,289.6
     - 51.7%
   * - way-p3
     - ``clt_way``
     - placement
     - +53.1
     - 0
     - +19.3
     - not routed
     - 3,456
     - 6,284.8
     - 51.7%
   * - way-p4
     - ``clt_way``
     - placement
     - +73.8
     - 0
     - +19.4
     - not routed
     - 3,527
     - 6,291.4
     - 51.8%
   * - front-p1
     - ``clt_front``
     - placement
     - +69.7
     - 0
     - +12.9
     - not routed
     - 5,937
     - 1,131.3
     - 53.8%
   * - front-p2
     - ``clt_front``
     - placement
     - +88.4
     - 0
     - +18.7
     - not routed
     - 5,809
     - 1,120.0
     - 49.5%
   * - front-p3
     - ``clt_front``
     - placement
     - +69.3
     - 0
     - +18.8
     - not routed
     - 5,899
     - 1,131.1
     - 50.0%
   * - top-p1
     - ``clt_top``
     - placement
     - -759.8
     - -107,873.0
     - +45.6
     - not routed
     - 47,895
     - 63,573.8
     - 57.0%
   * - top-p2
     - ``clt_top``
     - placement
     - -222.4
     - -6,220.5
     - +43.4
     - not routed
     - 28,134
     - 61,893.8
     - 55.5%
   * - top-p4
     - ``clt_top``
     - placement
     - -57.0
     - -116.6
     - +21.4
     - not routed
     - 27,598
     - 61,851.1
     - 55.4%
   * - top-p7
     - ``clt_top``
     - placement
     - -103.7
     - -3,369.8
     - +14.5
     - not routed
     - 28,720
     - 61,970.8
     - 55.5%
   * - top-p9
     - ``clt_top``
     - placement
     - +17.7
     - 0
     - +16.2
     - not routed
     - 28,643
     - 61,951.9
     - 55.5%
   * - top-p10
     - ``clt_top``
     - placement
     - -27.2
     - -202.6
     - +17.1
     - not routed
     - 31,826
     - 62,233.3
     - 55.8%
   * - top-p11
     - ``clt_top``
     - placement
     - +0.6
     - 0
     - +16.4
     - not routed
     - 31,866
     - 62,229.5
     - 55.8%
   * - top-p12
     - ``clt_top``
     - placement
     - -33.0
     - -115.2
     - +20.5
     - not routed
     - 35,173
     - 62,519.9
     - 56.0%
   * - top-r1
     - ``clt_top``
     - clock tree
     - -214.9
     - -10,619.3
     - +3.6
     - not routed
     - not kept
     - not kept
     - not kept
   * - top-r2
     - ``clt_top``
     - routed, 4,805 DRC
     - -176.0 (global route)
     - not extracted
     - not extracted
     - 1 edge
     - not kept
     - not kept
     - not kept
   * - top-r3
     - ``clt_top``
     - routed, 1 DRC
     - +17.1
     - 0
     - +8.4
     - 1 edge
     - not kept
     - not kept
     - not kept
   * - top-r5
     - ``clt_top``
     - routed, 0 DRC
     - +16.1
     - 0
     - +5.4
     - 7 tracks
     - 46,361
     - not kept
     - not kept
   * - top-r7
     - ``clt_top``
     - routed, 0 DRC
     - +6.3
     - 0
     - +7.5
     - 13 tracks
     - 46,821
     - not kept
     - not kept
   * - top-r8
     - ``clt_top``
     - ECO, 0 DRC
     - +19.9
     - 0
     - +10.0
     - 13 tracks
     - 46,972
     - 63,688.8
     - 57.1%
   * - top-r9
     - ``clt_top``
     - ECO, 0 DRC
     - +11.7
     - 0
     - +10.3
     - 10 tracks
     - 47,707
     - not kept
     - not kept
   * - top-c0
     - ``clt_top``
     - global route
     - +17.2
     - 0
     - +14.9
     - not kept
     - 47,009
     - 63,675.8
     - 57.1%
   * - top-c8
     - ``clt_top``
     - ECO, 0 DRC; sign-off slack, clocks and electrical pass
     - +19.4
     - 0
     - +15.5
     - 14 tracks
     - 38,782
     - 63,009.7
     - 56.5%
   * - top-g1
     - ``clt_top``
     - ECO, 0 DRC
     - +21.2
     - 0
     - +9.5
     - 7 tracks
     - not kept
     - not kept
     - not kept
   * - top-g2
     - ``clt_top``
     - ECO, 0 DRC; sign-off ir passes with the partitions' power
     - +34.1
     - 0
     - +11.7
     - not kept
     - not kept
     - not kept
     - not kept
   * - release
     - ``clt_top``
     - sign-off, SIGNOFF PASS (``make signoff`` at 297e482)
     - +19.9
     - 0
     - +12.6
     - 0
     - 38,649
     - 6,660.3
     - 56.4%
   * - eco1-t1
     - ``clt_top_eco1``
     - ECO to GDS, 0 DRC; sign-off of logic, timing and layout passes but for
       ``frozen`` (start database unreadable)
     - +20.0 (flow)
     - 0
     - +14.8 (flow)
     - 0
     - 38,977
     - not kept
     - not kept
   * - eco1-t2
     - ``clt_top_eco1``
     - ECO to GDS with the RTL fix, 0 DRC; cones reuse release gates
     - -73.6 (flow)
     - -326.0
     - +14.9 (flow)
     - 0
     - not kept
     - not kept
     - not kept
   * - eco1-t3
     - ``clt_top_eco1``
     - whole sign-off: 30 checks pass, ``record`` has no row yet
     - +17.4
     - 0
     - +15.0
     - 0
     - 38,778
     - 6,677.5
     - 56.6%
   * - release-1.1
     - ``clt_top_eco1``
     - sign-off, SIGNOFF PASS (``make signoff`` at 0966f37)
     - +17.4
     - 0
     - +15.0
     - 0
     - 38,778
     - 6,677.5
     - 56.6%
   * - way-r3
     - ``clt_way``
     - sign-off, SIGNOFF PASS
     - +43.1
     - 0
     - +12.0
     - 0
     - 3,871
     - 6,276.3
     - 70.8%
   * - front-r3
     - ``clt_front``
     - sign-off, SIGNOFF PASS
     - +49.5
     - 0
     - +12.0
     - 0
     - 8,114
     - 1,335.4
     - 55.7%
   * - metal-t1
     - ``clt_top_metal1``
     - metal-only fix to GDS, 0 DRC; ``frozen`` counts the open tie cell as
       removed, ``equiv`` fails as the release top's own
     - +31.2 (flow)
     - 0
     - +12.7 (flow)
     - not kept
     - not kept
     - not kept
     - not kept
   * - metal-t2
     - ``clt_top_metal1``
     - metal-only fix to GDS, 0 DRC, one net rerouted; sign-off lock,
       design, bench, equiv, frozen, placement, goals and slack pass
     - +29.0
     - 0
     - +14.5
     - not kept
     - 40,083
     - 6,933.4
     - 56.7%
   * - metal-t3
     - ``clt_top_metal1``
     - whole sign-off on the release 2.0 top: design checks pass, ``levels``
       and ``record`` fail (no partition runs in that folder, no row)
     - +33.7
     - 0
     - +12.6
     - 0
     - 40,006
     - 6,838.8
     - 56.6%
   * - metal2-t1
     - ``clt_top_metal2``
     - metal-only fix with two spare gates, router clean; the stage's check
       failed, since the router moved a via of ``net7600``
     - not reached
     - not reached
     - not reached
     - not kept
     - not kept
     - not kept
     - not kept
   * - metal2-t2
     - ``clt_top_metal2``
     - metal-only fix to GDS, 0 cells changed, 6 nets rerouted against the
       release; every sign-off group passes in ``--only`` runs
     - +23.5
     - 0
     - +14.7
     - 0
     - 40,103
     - 6,840.5
     - 56.6%
   * - metal2-t3
     - ``clt_top_metal2``
     - whole sign-off of metal2-t2 with ``--record``, SIGNOFF PASS
     - +23.5
     - 0
     - +14.7
     - 0
     - 40,103
     - 6,840.5
     - 56.6%
   * - metal3-t1
     - ``clt_top_metal3``
     - metal-only fix with a spare flop and clock gate of ``spare_9``; the
       stage's check failed, since the incremental global route took the
       wire off the ``scan_en`` branch that lost ENA
     - not reached
     - not reached
     - not reached
     - not kept
     - not kept
     - not kept
     - not kept
   * - metal3-t2
     - ``clt_top_metal3``
     - stage passed with ``spare_9``; in ``--only`` runs ``equiv`` left
       ``spare_8_flop1`` undecided and ``electrical`` found no buffer at
       ``mon_alarm``
     - +23.5
     - 0
     - +14.7
     - 0
     - not kept
     - not kept
     - not kept
   * - metal3-t3
     - ``clt_top_metal3``
     - metal-only fix with ``spare_8``'s flop, clock gate and NAND2 and the
       port's own buffer, 0 cells changed, 14 nets rerouted against the
       release; logic and timing pass in ``--only`` runs
     - +23.5
     - 0
     - +14.7
     - 0
     - not run
     - not run
     - not run
   * - metal3-t4
     - ``clt_top_metal3``
     - whole sign-off of metal3-t3 with ``--record``, SIGNOFF PASS
     - +23.5
     - 0
     - +14.7
     - 0
     - 40,103
     - 6,840.5
     - 56.6%
   * - release-2.0a
     - ``clt_top``
     - sign-off, SIGNOFF PASS (``make signoff`` at 945508f); layout check of
       the skew between levels fails at ``u_way3``
     - +33.7
     - 0
     - +12.6
     - 0
     - 40,006
     - 6,838.8
     - 56.6%
   * - release-2.0
     - ``clt_top``
     - sign-off, SIGNOFF PASS, every project step passes (``make signoff``
       at 7d99297 from an empty build folder; the same layouts as at 18c3616)
     - +23.5
     - 0
     - +14.7
     - 0
     - 40,103
     - 6,840.5
     - 56.6%
   * - release-2.0
     - ``clt_way``
     - sign-off, SIGNOFF PASS
     - +61.3
     - 0
     - +12.9
     - 0
     - 3,972
     - 673.8
     - 71.0%
   * - release-2.0
     - ``clt_front``
     - sign-off, SIGNOFF PASS
     - +34.6
     - 0
     - +10.9
     - 0
     - 8,204
     - 1,364.8
     - 56.9%
   * - eco2-s1
     - ``clt_top_eco2``
     - metal-only fix of ``apb_pready`` alone with ``spare_64`` (and revision 0x21), 7 nets routed, 0 cells changed, router clean; ``upd_ready`` left as it was
     - +23.5
     - 0
     - +14.7
     - 0
     - not run
     - not run
     - not run
   * - eco2-t1
     - ``clt_top_eco2``
     - whole sign-off of eco2-s1 without ``--record``; every group that it reached passed, stopped for eco2-s2
     - +23.5
     - 0
     - +14.7
     - 0
     - 40,103
     - 6,840.5
     - 56.6%
   * - eco2-p1
     - ``clt_top_eco2``
     - trial of ``upd_ready``'s gate on the core logic reset's nearest branch: -204.4 ps at the port
     - -204.4
     - -204.4
     - +14.7
     - 0
     - not kept
     - not kept
     - not kept
   * - eco2-p2
     - ``clt_top_eco2``
     - the same on the earliest branch within reach: -71.0 ps at the port
     - -71.0
     - -71.0
     - +14.7
     - 0
     - not kept
     - not kept
     - not kept
   * - eco2-p3
     - ``clt_top_eco2``
     - ``upd_ready`` on ``front_rst_n`` with ``spare_33``: +57.3 ps, but the router moved 65 other nets; the stage's check failed
     - +19.2
     - 0
     - +14.7
     - 0
     - not kept
     - not kept
     - not kept
   * - eco2-p5
     - ``clt_top_eco2``
     - the same with ``spare_37``: 1 other net moved (p4 with ``spare_34`` moved 66)
     - +16.9
     - 0
     - +14.7
     - 0
     - not kept
     - not kept
     - not kept
   * - eco2-s2
     - ``clt_top_eco2``
     - both ports gated, ``upd_ready`` with ``spare_38`` on ``front_rst_n``, 13 nets routed, 0 cells changed, no other net touched
     - +19.2
     - 0
     - +14.7
     - 0
     - not run
     - not run
     - not run
   * - eco2-t2
     - ``clt_top_eco2``
     - whole sign-off of eco2-s2 without ``--record``: 30 checks pass, record fails for want of a row
     - +23.5
     - 0
     - +14.7
     - 0
     - 40,103
     - 6,840.5
     - 56.6%
   * - release-2.1
     - ``clt_top_eco2``
     - sign-off, SIGNOFF PASS, every project step passes (``make signoff``
       at fc5cc4d from an empty build folder); ``clt_way``, ``clt_front`` and
       ``clt_top`` passed again, byte for byte as in the release-2.0 rows
     - +23.5
     - 0
     - +14.7
     - 0
     - 40,103
     - 6,840.5
     - 56.6%
   * - g-t1
     - ``clt_top``
     - first layout at 888 ps, release 2.0's RTL and flow with the SDC at 888 ps: partitions +50.0 / +10.3 (way) and +60.1 / +8.7 ps (front); worst class the update link
     - +7.1
     - 0
     - +11.0
     - 0
     - not kept
     - not kept
     - not kept
   * - g-t2
     - ``clt_top``
     - the fold, the spare stitch and the partitions' budgets at 888 ps; ``electrical`` fails on ``scan_en`` (343 ps of slew against 320)
     - +9.1
     - 0
     - +12.5
     - 0
     - not kept
     - not kept
     - not kept
   * - g-t3
     - ``clt_top``
     - ``scan_en`` tree at placement and the ECO's hold trim; hold repair put 98 buffers back
     - +5.5
     - 0
     - +10.0
     - 0
     - not kept
     - not kept
     - not kept
   * - g-t4
     - ``clt_top``
     - hold trim on partition inputs too, ECO hold repair on missed ends only; skew between levels fails (+36.4 ps at ``u_way2``)
     - +16.6
     - 0
     - +8.0
     - 0
     - not kept
     - not kept
     - not kept
   * - g-t5
     - ``clt_top``
     - port register leaves fed before the partitions; skew -11.5 to +14.7 ps; the release 3.0 layout
     - +3.8
     - 0
     - +10.7
     - 0
     - 41,576
     - not kept
     - not kept
   * - release-3.0
     - ``clt_way``
     - sign-off at 941 ps, SIGNOFF PASS (``make signoff`` at 919f24f from an empty build folder)
     - +69.3
     - 0
     - +10.3
     - 0
     - 3,984
     - 681.2
     - 71.1%
   * - release-3.0
     - ``clt_way_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +53.3
     - 0
     - +10.3
     - 0
     - 3,984
     - 681.2
     - 71.1%
   * - release-3.0
     - ``clt_front``
     - sign-off at 941 ps, SIGNOFF PASS
     - +58.2
     - 0
     - +13.2
     - 0
     - 8,665
     - 1,393.9
     - 58.1%
   * - release-3.0
     - ``clt_front_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +27.0
     - 0
     - +13.2
     - 0
     - 8,665
     - 1,393.9
     - 58.1%
   * - release-3.0
     - ``clt_top``
     - sign-off at 941 ps, SIGNOFF PASS; every project step passes
     - +56.8
     - 0
     - +10.7
     - 0
     - 41,576
     - 6,997.0
     - 56.7%
   * - release-3.0
     - ``clt_top_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +3.8
     - 0
     - +10.7
     - 0
     - 41,576
     - 6,997.0
     - 56.7%
   * - r4-t1
     - ``clt_top``
     - release 4.0's RTL on release 3.0's flow; ``electrical`` fails on ``scan_en`` (412 ps of slew against 320), setup misses at the stash compare
     - -1.0
     - -1.0
     - +8.2
     - 0
     - not kept
     - not kept
     - not kept
   * - r4-t2
     - ``clt_top``
     - ``scan_en`` branches measured in x and y, area priced lower in the ECO's setup repair; the flow's reading, not run through sign-off
     - -2.8
     - -18.1
     - not run
     - 0
     - not kept
     - not kept
     - not kept
   * - r4-t3
     - ``clt_top``
     - stash capture registers clocked later by one buffer (45 on 2 leaf nets); skew between levels fails (+43.8 ps at ``u_way1``), mutants 25 of 30
     - +7.0
     - 0
     - +9.8
     - 0
     - not kept
     - not kept
     - not kept
   * - r4-t4
     - ``clt_top``
     - partition feeds measured again on extracted wires (one delay buffer off ``u_way1``, ``u_way2`` and ``u_way3``); skew between levels +3.4 to +16.4 ps; the release 4.0 layout
     - +7.0
     - 0
     - +8.4
     - 0
     - 40,368
     - not kept
     - not kept
   * - r5-e1
     - ``clt_top``
     - release 4.0's routed database with the ECO's partition-pin sizing (revision 0x40, not released); partition clock pins 32.1 to 54.7 ps at TT
     - +9.7
     - 0
     - +10.3
     - 0
     - not kept
     - not kept
     - not kept
   * - r5-t1
     - ``clt_top``
     - release 5.0's RTL (revision 0x50), ECO sizing for slew only; skew between levels fails (+32.0 ps at ``u_way3``)
     - +14.1
     - 0
     - +8.0
     - 0
     - not kept
     - not kept
     - not kept
   * - r5-t2
     - ``clt_top``
     - ECO sizing also for a late partition without delay buffers (``u_way2``, ``u_way3``); skew between levels +2.2 to +19.0 ps; the release 5.0 layout
     - +13.7
     - 0
     - +7.7
     - 0
     - 40,189
     - 6,904.4
     - 56.7%
   * - release-4.0
     - ``clt_way``
     - sign-off at 941 ps, SIGNOFF PASS (``make signoff`` at 6cc2b1c from an empty build folder)
     - +69.3
     - 0
     - +10.3
     - 0
     - 3,984
     - 681.2
     - 71.1%
   * - release-4.0
     - ``clt_way_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +53.3
     - 0
     - +10.3
     - 0
     - 3,984
     - 681.2
     - 71.1%
   * - release-4.0
     - ``clt_front``
     - sign-off at 941 ps, SIGNOFF PASS
     - +58.2
     - 0
     - +13.2
     - 0
     - 8,665
     - 1,393.9
     - 58.1%
   * - release-4.0
     - ``clt_front_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +27.0
     - 0
     - +13.2
     - 0
     - 8,665
     - 1,393.9
     - 58.1%
   * - release-4.0
     - ``clt_top``
     - sign-off at 941 ps, SIGNOFF PASS; every project step passes
     - +60.0
     - 0
     - +8.4
     - 0
     - 40,368
     - 6,905.0
     - 56.7%
   * - release-4.0
     - ``clt_top_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +7.0
     - 0
     - +8.4
     - 0
     - 40,368
     - 6,905.0
     - 56.7%
   * - release-5.0
     - ``clt_way``
     - sign-off at 941 ps, SIGNOFF PASS (``make signoff`` at 6d9d95d from an empty build folder); layout as release 4.0
     - +69.3
     - 0
     - +10.3
     - 0
     - 3,984
     - 681.2
     - 71.1%
   * - release-5.0
     - ``clt_way_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +53.3
     - 0
     - +10.3
     - 0
     - 3,984
     - 681.2
     - 71.1%
   * - release-5.0
     - ``clt_front``
     - sign-off at 941 ps, SIGNOFF PASS; layout as release 4.0
     - +58.2
     - 0
     - +13.2
     - 0
     - 8,665
     - 1,393.9
     - 58.1%
   * - release-5.0
     - ``clt_front_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +27.0
     - 0
     - +13.2
     - 0
     - 8,665
     - 1,393.9
     - 58.1%
   * - release-5.0
     - ``clt_top``
     - sign-off at 941 ps, SIGNOFF PASS; every project step passes; layout of r5-t2
     - +66.7
     - 0
     - +7.7
     - 0
     - 40,189
     - 6,904.4
     - 56.7%
   * - release-5.0
     - ``clt_top_1125``
     - sign-off at 888 ps, SIGNOFF PASS, same layout
     - +13.7
     - 0
     - +7.7
     - 0
     - 40,189
     - 6,904.4
     - 56.7%

Rows g-t1 to g-t5 are the closure at 888 ps (run record "Release 3.0:
closing at 888 ps"). Their slack is the sign-off command's at 888 ps
(``--only slack,clocks,electrical`` on ``clt_top_1125``), their cell count
that of the final DEF without taps and fill.

Rows r4-t1 to r4-t4 are release 4.0's top (run record "Release 4.0:
ECC_INJECT across the core reset"), judged in the same way, except r4-t2,
whose slack is the flow's own reading after its ECO. Rows r5-e1 to r5-t2
are release 5.0's top (run record "Release 5.0: the partitions' clock
pins"), judged in the same way, r5-t2 also by a whole grade sign-off.

The two sign-off rows give the sign-off command's own area and utilization,
whose core is smaller than the flow's (8,925 um2 against 12,118 um2 for the
way), so their utilization reads higher than the flow's rows above.
The metal-only trial's row metal-t2 gives the sign-off's area, cell count
and slack too, from its ``placement`` and ``slack`` groups (run record
"Metal-only trial: revision 0x21"), and so do the second trial's rows
metal2-t2 and metal2-t3 (run record "Metal-only trial 2: revision 0x22 and a
held alarm") and the third trial's rows metal3-t2 to metal3-t4 (run record
"Metal-only trial 3: revision 0x23 and a registered alarm").

From top-r9 on, and in the partitions' final stage, routed figures are
timed on OpenROAD's extraction of the stage's DEF, as at sign-off, with the
constraints read after the parasitics (``timing_correlation.rst``). Earlier
routed rows used the router's own extraction.

Correlation with sign-off
-------------------------

The last stage of each level (the ECO at the top, the final stage at the
partitions) against the sign-off command on the same layout. Setup is at
SS and hold at FF. The top's sign-off figures are from ``signoff run
signoff/clt_top.toml --only slack`` on top-r9. The partitions' are from
their whole runs way-r3 and front-r3, whose layouts the final stage rebuilt
unchanged.

.. list-table::
   :header-rows: 1

   * - level
     - check
     - flow (ps)
     - sign-off (ps)
     - difference (ps)
   * - ``clt_top``
     - func setup
     - +11.7
     - +14.6
     - -2.9
   * - ``clt_top``
     - func hold
     - +10.3
     - +10.3
     - 0.0
   * - ``clt_top``
     - shift setup
     - +669.4
     - +667.9
     - +1.5
   * - ``clt_top``
     - shift hold
     - +10.3
     - +10.3
     - 0.0
   * - ``clt_way``
     - func setup
     - +42.7
     - +43.1
     - -0.4
   * - ``clt_way``
     - func hold
     - +12.0
     - +12.0
     - 0.0
   * - ``clt_way``
     - shift setup
     - +2,760.9
     - +2,781.6
     - -20.7 (an output port)
   * - ``clt_way``
     - shift hold
     - +12.0
     - +12.0
     - 0.0
   * - ``clt_front``
     - func setup
     - +49.9
     - +49.5
     - +0.4
   * - ``clt_front``
     - func hold
     - +12.0
     - +12.0
     - +0.1
   * - ``clt_front``
     - shift setup
     - +2,767.9
     - +2,767.5
     - +0.4
   * - ``clt_front``
     - shift hold
     - +12.0
     - +12.0
     - +0.1

On the release layout the top's ECO stage read +20.0 ps of setup at SS and
+13.2 ps of hold at FF, and the release run's sign-off +19.9 and +12.6 ps.

Records:

- ``clt_way_place.rst``: the way's outline and SRAM pairs, the scan enable
  path of way-p2 and its buffer tree in way-p4.
- ``clt_front_place.rst``: the front's outline from its header pins, and the
  port buffers in the area.
- ``partition_checks.rst``: the placement checks and the equivalence proof,
  each seen to fail on a bad input.
- ``clt_top_place.rst``: the top's units placed in regions by the data flow,
  its scan chains and ports, and the placement checks. Its timing rests on
  views of the placed partitions and is an estimate.
- ``clt_top_route.rst``: the top's clock trees, routing and ECO (top-r1 to
  top-r8), with the skew between levels.
- ``clt_top_signoff.rst``: the whole sign-off of top-r8.
- ``timing_correlation.rst``: the flow's reading against sign-off's, what
  differed (the port budgets' reference register, the extractor, the SPEF
  read for each scene) and the fix, with top-r9.
- ``clt_top_clock.rst``: the top's clock tree and hold repair (top-c0 to
  top-c8): scan chains by clock-gate subtree and leaf, the result FIFO's
  clock-gate enables, the partitions' feed, and the hold buffers that stay.
- ``clt_top_grid.rst``: the top's power grid against the deck and the drop
  (top-g1, top-g2), with drop maps before and after.
- ``release_signoff.rst``: the release run, ``make signoff`` from a clean
  checkout, with every level's verdict and the project's scripts.
- ``clt_top_eco1.rst``: release 1.1's ECO (eco1-t1 to eco1-t3): how the
  changed logic is found, the cone placement and repair, the frozen table,
  timing before and after, and the scan chains.
- ``release11_signoff.rst``: the release 1.1 run, ``make signoff`` from a
  clean checkout, with the four configurations' verdicts and the project's
  scripts on both releases.
- ``release2_spares.rst``: release 2.0's spare step, the causes and fixes
  on the way to its sign-off, and release 1.1 against release 2.0.
- ``release20_signoff.rst``: the release 2.0 run, ``make signoff`` from a
  clean checkout, with every level's verdict and the project's steps.
- ``release21_signoff.rst``: the release 2.1 run, ``make signoff`` from a
  clean checkout, with the four verdicts, the project's steps on both tops
  and the fix's figures.
- ``clt_top_eco2.rst``: release 2.1's metal-only fix (eco2-s1 to eco2-t2):
  the ready gates, where ``upd_ready``'s gate can go, the stage's checks, the
  nets routed again and the slack of the changed paths.
- ``clt_top_metal1.rst``: the metal-only trial of revision 0x21 and its
  whole sign-off (commit f371924 rebuilds the three trials).
- ``clt_top_metal2.rst``: the second metal-only trial, revision 0x22 and
  ``mon_alarm`` held from a spare NOR2 and inverter of group ``spare_9``,
  with its whole sign-off.
- ``clt_top_metal3.rst``: the third metal-only trial, revision 0x23 and
  ``mon_alarm`` registered on ``pclk`` in a spare flop of group ``spare_8``
  behind its opened clock gate, with its whole sign-off.
- ``clt_way_signoff.rst``, ``clt_front_signoff.rst``: the partitions' whole
  sign-off runs, the last of each at the RTL freeze with SIGNOFF PASS.
- ``grade_closure.rst``: the closure at 888 ps (g-t1 to g-t5): the first
  layout at the grade, the ``scan_en`` tree, the hold trim of the routed top
  and the order of the clock feeds, with a table against release 2.0.
- ``release40_closure.rst``: release 4.0's repair of ECC_INJECT across the
  core reset and the top's new layout (r4-t1 to r4-t4): the ``scan_en``
  branch width, the stash capture clock, the partition feeds on extracted
  wires and the two new tests that the mutants check needed.
- ``release40_signoff.rst``: the release 4.0 run, ``make signoff`` from a
  clean checkout, with the six verdicts, the project's steps and a table
  against release 3.0.
- ``release50_closure.rst``: release 5.0's partition clock pins (r5-e1 to
  r5-t2): the fault at ``u_way1``, the ECO's sizing of the buffer at each
  partition's pin, the new layout check and the trials.
- ``release50_signoff.rst``: the release 5.0 run, ``make signoff`` from a
  clean checkout, with the six verdicts, the project's steps and a table
  against release 4.0.
- ``release30_signoff.rst``: the release 3.0 run, ``make signoff`` from a
  clean checkout, with the six verdicts, the project's steps and a table
  against release 2.0.
