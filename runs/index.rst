Runs
====

Each row is a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and 30 ps of setup uncertainty in ``func``; hold is
at the fast corner. Before the clock tree the clock is ideal, so hold figures
there are only a guide. Overflow needs global routing and DRC counts need
detailed routing; the DRC column counts the router's markers.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - ``queue_depth``
     - ``xbar_master``
     - ``872273e``
     - synthesis, four depths
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 2,797 at depth 16
   * - ``partition_place``
     - ``xbar_master``
     - ``bf381b9``
     - placement
     - +25.2
     - 0
     - -27.8 (ideal clock)
     - not routed
     - not routed
     - 3,847
   * - ``top_place`` (first)
     - ``basanite_xbar``
     - ``9db1e41``
     - placement, stopped in setup repair
     - -510.1 before repair
     - -944,190
     - -9.4 (ideal clock)
     - not routed
     - not routed
     - 14,380 before repair
   * - ``top_place``
     - ``basanite_xbar``
     - ``3006127``
     - placement
     - -70.9
     - -87,311
     - -9.4 (ideal clock)
     - not routed
     - not routed
     - 15,112
   * - ``top_place``, trial of a second pass on its database, slow corner only
     - ``basanite_xbar``
     - ``3006127``
     - placement, repaired outside the flow
     - -22.6
     - -555
     - not timed
     - not routed
     - not routed
     - not reported
   * - ``top_place``, second pass
     - ``basanite_xbar``
     - ``cb1f67c``
     - placement
     - -23.4
     - -482
     - -9.4 (ideal clock)
     - not routed
     - not routed
     - about 15,130
   * - ``top_scan``
     - ``basanite_xbar``
     - ``9ef5239``
     - scan stitching
     - -18.5
     - -188
     - -9.4 (ideal clock)
     - not routed
     - not routed
     - about 15,190
   * - ``partition_route``
     - ``xbar_master``
     - ``9ef5239``
     - clock tree
     - -0.8
     - -0.8
     - +3.9
     - not routed
     - not routed
     - 4,445
   * - ``partition_route``
     - ``xbar_master``
     - ``9ef5239``
     - global route
     - +5.4
     - 0
     - +4.0
     - 0
     - not routed
     - 4,461
   * - ``partition_route``
     - ``xbar_master``
     - ``28f9ac8``
     - GDS, extracted
     - +30.7
     - 0
     - -9.6
     - 0
     - 0 markers
     - 4,461 before fill
   * - ``partition_route``, hold repair on the routed layout
     - ``xbar_master``
     - ``28f9ac8``
     - detailed routing of the changes, stopped
     - not timed
     - not timed
     - +4.0 on the extracted layout, before routing
     - n/a
     - 268,897 at 30% of the first pass
     - not reported
   * - ``partition_route``, M5 straps at 4.32 um
     - ``xbar_master``
     - ``2ad4a51``
     - detailed routing, stopped halfway through the first pass
     - +3.7 at global route
     - 0
     - +3.8 at global route
     - 0
     - 2,065 at 30% of the first pass
     - not reported
   * - ``top_scan``, two stopped runs (ODB-0362, EST-0104)
     - ``basanite_xbar``
     - flow before ``0c05ea1``
     - scan stitching, stopped
     - -44.4 at placement
     - -13,165 at placement
     - +2.0 at placement (ideal clock)
     - not routed
     - not routed
     - not reported
   * - ``top_scan``, every port buffered
     - ``basanite_xbar``
     - ``0c05ea1``
     - scan stitching
     - -31.7
     - -809
     - +2.0 (ideal clock)
     - not routed
     - not routed
     - not reported
   * - ``top_cts``, three trials
     - ``basanite_xbar``
     - ``5ba91d8``
     - clock tree, stopped in setup repair
     - -260.8 before repair
     - -247,567
     - not reached
     - not routed
     - not routed
     - not reported
   * - ``partition_closing``, Vt-swap trial on the first pass's layout
     - ``xbar_master``
     - ``28f9ac8``
     - extracted routed layout, swaps by hand
     - +7.4 after the swaps
     - 0
     - +2.2 (from -9.6)
     - n/a
     - no routing changed
     - not reported
   * - ``partition_closing``, first tree stage, stopped (RSZ-3009)
     - ``xbar_master``
     - flow before ``181f12e``
     - clock tree, stopped in hold repair
     - not reached
     - not reached
     - -70.2 before repair
     - not routed
     - not routed
     - not reported
   * - ``partition_closing``, gate-level runs of the top's synthesized netlist
     - ``basanite_xbar``
     - ``706d07d``
     - synthesis, 12 of 12 gate-level runs pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not reported
   * - ``partition_closing``, first whole run
     - ``xbar_master``
     - ``181f12e``
     - GDS from a reordered database
     - +14.0
     - 0
     - +0.3
     - 0
     - 0 markers in the router, 11,285 in the read-back of sign-off
     - 4,547 before fill
   * - ``partition_closing``, SIGNOFF PASS
     - ``xbar_master``
     - ``181f12e``
     - GDS, extracted
     - +14.0 in the flow, +3.8 in sign-off
     - 0
     - +4.0 in sign-off
     - 0
     - 0 markers
     - 4,547 before fill
   * - ``top_cts``, second series, stopped in setup repair
     - ``basanite_xbar``
     - flow before ``b69a8bb``
     - clock tree, no progress line after 40 minutes of setup repair
     - -214.0 before repair
     - -175,872
     - not reached
     - not routed
     - not routed
     - not reported
   * - ``top_cts``, second series, stopped in hold repair
     - ``basanite_xbar``
     - flow before ``b69a8bb``
     - clock tree, no progress line after 20 minutes of hold repair
     - -214.0, setup repair left out
     - -175,872
     - -368.2 before repair
     - not routed
     - not routed
     - not reported
   * - ``top_cts``, second series, repair left to the layout
     - ``basanite_xbar``
     - flow before ``b69a8bb``
     - clock tree
     - -213.8
     - -175,813
     - -368.1
     - not routed
     - not routed
     - 15,609
   * - ``top_cts``, generated clocks set aside while balancing
     - ``basanite_xbar``
     - ``b69a8bb``
     - clock tree
     - -191.9
     - -158,029
     - -227.7
     - not routed
     - not routed
     - 15,609
   * - ``mutant_proofs``
     - ``xbar_master``
     - ``15b0e62``
     - RTL, formal proofs of two surviving mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_route``, half of M2 and 40% of M3 reserved, stopped
     - ``basanite_xbar``
     - flow before ``b69a8bb``
     - global route, overflow after 15 extra iterations
     - not reported
     - not reported
     - not reported
     - not cleared in 30 minutes
     - not routed
     - 15,609
   * - ``top_route``, 0.25 on every layer, by hand
     - ``basanite_xbar``
     - flow before ``b69a8bb``
     - global route only
     - not reported
     - not reported
     - not reported
     - 0 (19.95% used)
     - not routed
     - 15,609
   * - ``top_route``
     - ``basanite_xbar``
     - ``b69a8bb``
     - global route, no repair
     - -313.1
     - -320,304
     - -215.2
     - 0 (19.95% used)
     - not routed
     - 15,614
   * - ``top_cts``, lockup latches disabled during repair, stopped
     - ``basanite_xbar``
     - flow after ``b69a8bb``, not kept
     - clock tree, no progress line after 10 minutes of setup repair
     - -191.9 before repair
     - -157,997
     - not reached
     - not routed
     - not routed
     - not reported
   * - ``top_cts``, clock arrivals with one corner and with two, by hand
     - ``basanite_xbar``
     - flow before ``b69a8bb``, third tree run of the series
     - timing only; ``cfg_clk`` reads about 150 ps early with two corners
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_cts``, re-timing after one resize, by hand
     - ``basanite_xbar``
     - ``b69a8bb``
     - timing only; 24 to 30 s with the lockup latches, 12 ms without
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_cts``, repair of 1% of the endpoints, by hand, three clock settings
     - ``basanite_xbar``
     - ``b69a8bb``
     - about 100 s an iteration with propagated clocks, 12 s with ideal ones
     - -191.9 before repair
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_repair``, full timing with and without pessimism removal, by hand
     - ``basanite_xbar``
     - ``b69a8bb``
     - timing only; 75.0 s and 39.3 s a full timing at SS
     - -191.9 with, -220.8 without
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_repair``, each corner alone, by hand
     - ``basanite_xbar``
     - ``b69a8bb``
     - timing only, by endpoint kind
     - -191.9
     - -158,888
     - -80.1 (FF), -106.9 (SS, ``cfg_clk``)
     - n/a
     - n/a
     - n/a
   * - ``top_repair``, first bulk run
     - ``basanite_xbar``
     - flow before ``5f88c66``
     - tree with bulk repair; 13,587 hold cells, 17.1% SLVT
     - -190.5
     - -51,113
     - -227.7 (two corners, ``cfg_clk``)
     - n/a
     - n/a
     - 16,995.6
   * - ``top_repair``, first bulk run, global route, stopped in hold
     - ``basanite_xbar``
     - flow before ``5f88c66``
     - global route; setup rounds done, hold insertions about 1 s each
     - -371.5
     - -107,250
     - n/a
     - 0
     - n/a
     - n/a
   * - ``top_repair``, clock gates split to 16 registers, stopped
     - ``basanite_xbar``
     - trial, not kept
     - tree, first setup round
     - -233.7
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_route``, detailed route by hand on the ``b69a8bb`` global route
     - ``basanite_xbar``
     - ``b69a8bb``
     - detailed route, iteration 0 of 64 in 2 h 1 min (8 threads), stopped in iteration 1
     - n/a
     - n/a
     - n/a
     - 0
     - 55,219 after iteration 0, 23,114 at 80% of iteration 1
     - n/a
   * - ``top_repair``, second bulk run
     - ``basanite_xbar``
     - ``5f88c66``
     - tree with bulk repair; 13,569 hold cells, 17.1% SLVT
     - -185.7
     - -40,914
     - -81.7 (FF, one corner)
     - n/a
     - n/a
     - 16,993.8
   * - ``top_repair``, second bulk run, global route
     - ``basanite_xbar``
     - ``5f88c66``
     - global route with bulk repair; 124,764 cells, 16.9% SLVT
     - -404.1
     - -125,283
     - -237.1 (two corners, ``cfg_clk``)
     - 0
     - n/a
     - 17,680.4
   * - ``top_repair``, register clocks on globally routed wires, by hand
     - ``basanite_xbar``
     - ``5f88c66``
     - timing only, SS alone; clocks 74 ps later than the M5 estimate on average
     - -366.1 routed, -185.7 estimated
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_repair``, global placement at densities 0.62 and 0.40, by hand
     - ``basanite_xbar``
     - ``cadfdb4``
     - global placement only, ideal clocks, no repair
     - -485.5 at 0.62, -746.2 at 0.40
     - -845,104 at 0.62, -1,352,972 at 0.40
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_route_clock``, partition rebuilt from an empty build folder, SIGNOFF PASS
     - ``xbar_master``
     - ``9a620b8``
     - GDS, extracted; figures as recorded at ``181f12e``
     - +14.0 in the flow, +3.818 in sign-off
     - 0
     - +4.002 in sign-off
     - 0
     - 0 markers
     - 4,547 before fill
   * - ``top_route_clock``, routed-clock balance on the placed partition's views, by hand
     - ``basanite_xbar``
     - before ``2d5e74f``
     - tree and global route, no repair; register window 149 to 115 ps
     - n/a
     - n/a
     - n/a
     - not read
     - n/a
     - n/a
   * - ``top_route_clock``, first routed-clock balance, stopped
     - ``basanite_xbar``
     - ``2d5e74f``
     - global route with bulk repair, stopped in incremental routing; four partition pins 163 ps early
     - -300.2 after the setup rounds
     - n/a
     - n/a
     - not read
     - n/a
     - n/a
   * - ``top_route_clock``, second routed-clock balance, stopped
     - ``basanite_xbar``
     - ``bfad561``
     - global route, stopped in the setup rounds; partition pins padded to 996 ps
     - -281.1 after two rounds
     - n/a
     - n/a
     - not read
     - n/a
     - n/a
   * - ``top_route_clock``
     - ``basanite_xbar``
     - ``97f0d17``
     - global route with bulk repair; register window 35 ps; 123,514 cells, 17.1% SLVT
     - -301.0
     - -138,220
     - -176.0 (two corners, ``cfg_clk``)
     - 0
     - n/a
     - 17,547.6
   * - ``top_route_clock``, global placement with and without routability, by hand
     - ``basanite_xbar``
     - ``2d5e74f``
     - global placement and global route, ideal clocks, no repair
     - -588.0 routed timing-driven, -832.3 routed with routability
     - n/a
     - n/a
     - 0 both
     - n/a
     - n/a
   * - ``top_route_clock``, fast corner alone on a fresh global route, by hand
     - ``basanite_xbar``
     - ``97f0d17``
     - timing only; hold at 1,095 ``clk`` and 69 ``cfg_clk`` endpoints
     - +28.5 at FF
     - 0 at FF
     - -151.8 (FF alone)
     - not read
     - n/a
     - n/a
   * - ``top_route_clock``, slow corner alone on a fresh global route, by hand
     - ``basanite_xbar``
     - ``97f0d17``
     - timing only, on a route of its own; not compared with the stage's
     - -617.8
     - -1,007,199
     - -175.5 (SS alone)
     - not read
     - n/a
     - n/a
   * - ``top_route_clock``, fresh global route with both corners, stopped
     - ``basanite_xbar``
     - ``97f0d17``
     - global route only, still removing overflow after 27 extra iterations
     - n/a
     - n/a
     - n/a
     - not cleared
     - n/a
     - n/a
   * - ``top_first_pass``, tree and global route again
     - ``basanite_xbar``
     - ``503c5ea``
     - tree and global route, the recorded figures exactly
     - -301.0
     - -138,220
     - -176.0 (two corners)
     - 0
     - n/a
     - 17,547.6
   * - ``top_first_pass``, sizing rounds, by hand
     - ``basanite_xbar``
     - ``503c5ea``
     - timing only, placement parasitics, three rounds of size-up
     - -248.3 before, -243.5 after
     - -282,409 before, -294,645 after
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_first_pass``, ungated request-buffer heads, by hand
     - ``basanite_xbar``
     - ``503c5ea``
     - synthesis only; 1,136 registers with load multiplexers, 86,069 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 12,124.1 synthesized
   * - ``top_first_pass``, two-pass placement of the grant cone, by hand
     - ``basanite_xbar``
     - ``503c5ea``
     - placement, ideal clocks; a region for the same registers refused (GPL-0301)
     - -174.9 (-415.5 before repair)
     - -304,910
     - n/a
     - not routed
     - n/a
     - n/a
   * - ``top_first_pass``, grant cone on one tap, by hand
     - ``basanite_xbar``
     - ``503c5ea``
     - tree and global route; -229.0 after the rounds, then lost at the stage's end
     - -487.2
     - -680,150
     - -224.6 (two corners)
     - 0
     - n/a
     - n/a
   * - ``top_first_pass``, detailed route with six threads, stopped
     - ``basanite_xbar``
     - ``503c5ea``
     - detailed route, stopped 13 minutes into the second iteration
     - n/a
     - n/a
     - n/a
     - 0
     - 59,766 after the first iteration
     - n/a
   * - ``top_first_pass``
     - ``basanite_xbar``
     - ``d0b34ea``
     - detailed route, 402 hold swaps, fill, extraction, GDS
     - -368.8
     - -305,984
     - -172.8 (two corners, extracted)
     - 0
     - 0
     - 78,297.0, fill included (the rows above count cells without fill)
   * - ``top_first_pass``, whole sign-off run, no verdict in the session
     - ``basanite_xbar``
     - ``d0b34ea``
     - sign-off's own timing on the extracted layout; LVS, routing and timing audits not reported
     - -368.8
     - 295.1 ns over 2,634 endpoints
     - -116.0 (FF)
     - n/a
     - pass on 337 of 1,682 windows
     - n/a
   * - ``top_first_pass``, shared hold ECO on the routed top, failed
     - ``basanite_xbar``
     - ``de66bad``
     - hold ECO, stopped at a failing output port (``eco.tcl`` line 195)
     - -368.8
     - n/a
     - -350.4 (two corners, extracted)
     - 0
     - 0
     - n/a
   * - ``top_first_pass``, equivalence with the partitions' scan inputs as inserted, by hand
     - ``basanite_xbar``
     - ``d0b34ea``
     - ``--only equiv,rtl``; ERROR, ``[[inserted]]`` ports match no port of the final netlist
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_first_pass``, sign-off ``--only timing,layout``
     - ``basanite_xbar``
     - ``d0b34ea``
     - SIGNOFF FAIL on pending rows and slack; routing passes; IR maps and flat timing from it
     - -368.8
     - 295.1 ns over 2,634 endpoints
     - -116.0 (FF)
     - n/a
     - n/a
     - 17,548
   * - ``top_first_pass``, ``make signoff`` (both levels' whole runs and the own checks)
     - both
     - ``3c0456c``
     - partition SIGNOFF PASS in 1,102 s; top SIGNOFF FAIL in 7,675 s on pending rows that had to go, with size, slack, clocks, electrical, levels and record open; scan, reset, floorplan pass at both levels; targets fail at the top
     - -368.8
     - 295.1 ns over 2,634 endpoints
     - -116.0 (FF)
     - n/a
     - pass on 337 of 1,682 windows
     - 17,548 (top)
   * - ``top_first_pass``, top whole run again with the partition's report and ``--record``
     - ``basanite_xbar``
     - ``52e4dce``
     - SIGNOFF OPEN in 7,557 s: 25 checks pass, levels among them; size, slack, clocks and electrical open on their pending rows; ``runs/signoff.csv`` written
     - -368.8
     - 295.1 ns over 2,634 endpoints
     - -116.0 (FF)
     - n/a
     - pass on 337 of 1,682 windows
     - 17,548
   * - ``grant_masks``, trial build of the top
     - ``basanite_xbar``
     - ``4d7b72e``
     - synthesis to global route; global route stopped after 56 rounds of overflow removal (49, then 7 of a second 50), not converged
     - -61.0 after the tree (+0.1 after scan)
     - -2,393 after the tree
     - -270.1 (FF, before hold repair)
     - not cleared after 56 rounds
     - not routed
     - 17,696 after the tree
   * - ``top_first_pass``, equivalence with the partitions' scan inputs held at 0, by hand
     - ``basanite_xbar``
     - ``d0b34ea``
     - ``--only equiv,rtl``; both pass, 6 of 6 items each, so the two ``tool:`` rows go
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_first_pass``, targets on sign-off's SS SPEF, by hand
     - ``basanite_xbar``
     - ``d0b34ea``
     - ``checks/targets.tcl``; insertion 754.3 ps where placement estimates gave 843.2 ps, so the check now reads ``SIGNOFF_OUT``'s SPEF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_first_pass``, partition clock trim chosen
     - ``basanite_xbar``
     - ``d0b34ea``
     - ``flow/basanite_xbar/clock_trim.tcl`` on a copy of ``5_2_eco.odb``; 23 delay cells chosen, pins aimed at 497.4 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``top_first_pass``, partition clock trim applied, failed
     - ``basanite_xbar``
     - ``d0b34ea``
     - ``clock_trim_apply.tcl``; DRT-1231 at an untouched pin once, then killed for memory twice (28.7 and 33.6 GB)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``grant_masks``, bench, coverage and mutants on the changed RTL
     - ``basanite_xbar``
     - ``4d7b72e``
     - bench 16 of 16 with the figures unchanged; lines 100%, branches 99.4%; mutants pass with a new survivor in the offered-pair compare
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``grant_masks``, alias case (h) and mutants again
     - ``basanite_xbar``
     - ``724c7e6``
     - the survivor caught by alias (h); 29 of 30 caught in the all-modules draw, 20 of 20 controls
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``grant_masks``, mask equivalence
     - ``basanite_xbar``
     - ``f10d083``
     - random runs pass (8 seeds of 1,000,000 cycles) and fail on both planted faults; k-induction not decided in 60 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``grant_masks``, mask proof one task per master
     - ``basanite_xbar``
     - ``4d7b72e`` RTL, harness after ``e45af5c``
     - k-induction decided at the full size, 8 tasks in 397 s; both planted faults fail the base case
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``spine_plan``, trials 1 to 3
     - ``basanite_xbar``
     - ``4d7b72e`` RTL, flow before ``017402b``
     - placement stopped: GPL-0307 with timing-driven regions, then RSZ-3006 on a port buffer
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``spine_plan``, trial 4, centre band at 40%
     - ``basanite_xbar``
     - ``4d7b72e`` RTL, flow before ``017402b``
     - placement; the compares 36 ps worse than in trial 5
     - -261.6 (compares -179.9)
     - -19,463.2
     - 2.3 (ideal clock)
     - n/a
     - n/a
     - 16,526.4
   * - ``spine_plan``, trial 5, centre band at 50%
     - ``basanite_xbar``
     - ``017402b``
     - placement, scan, tree; global route not converged (see record)
     - -66.3 after scan; -253.3 after the tree
     - -25,432.5 after the tree
     - -342.1 after the tree, both corners loaded
     - see record
     - n/a
     - 17,954.4 after the tree
   * - ``spine_plan``, trial 6
     - ``basanite_xbar``
     - ``e45af5c``
     - placement and scan stitching
     - -0.0 after scan
     - -0.0 after scan
     - 21.6 at SS (ideal clock)
     - n/a
     - n/a
     - n/a
   * - bench, shortest core reset
     - ``basanite_xbar``
     - ``5f13959``
     - bench 16 of 16 with eight resets of three edges in ``core_reset``; by hand, two edges fail (6 mismatches) and one edge fails (14 errors and the W buffer assertion)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - scan stage with port buffers and ``cfg_clk`` order, on the free placement
     - ``basanite_xbar``
     - ``30239de``
     - 16 of 16 ``scan_in`` ports buffered, no direct ``cfg_clk`` to ``clk`` link (30 before); setup and hold unchanged; scan shift simulation passes on its netlist
     - +0.1
     - 0
     - 2.1 (ideal clock)
     - n/a
     - n/a
     - n/a
   * - top detailed-route stage on a planted marker
     - ``basanite_xbar``
     - ``30239de``
     - fails on a routed database with 11 markers, passes on a clean window (router replaced by a DRC check)
     - n/a
     - n/a
     - n/a
     - n/a
     - 11 / 0
     - n/a
   * - size check on the synthesized top
     - ``basanite_xbar``
     - ``592e8e4``
     - sign-off ``--only size`` passes, 93,957 cells against 188,000; its pending row removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - partition rebuilt from the sources on a new build cache
     - ``xbar_master``
     - ``9875464``
     - GDS in about 70 minutes at 10 threads; whole sign-off run SIGNOFF PASS (29 passed, 1,388 s at 4 threads); IR drop VDD 0.182%, VSS 0.194% at workload power
     - 14.0
     - 0
     - 0.3
     - 0
     - 0
     - n/a
   * - hand-off views and Liberty check of the partition
     - ``xbar_master``
     - ``5033cf1``
     - ``make xbar_master-views check-liberty-xbar_master check-liberty-fault``: every view written; views against flat timing within 8.6 ps (slow), 5.7 ps (typical), 4.1 ps (fast); the three planted faults found
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``alias_compare``, committed plan through ``make``
     - ``basanite_xbar``
     - ``9875464``
     - placement, scan, tree; global route stopped after 7 of 50 rounds in 20 minutes; 129,752 overflow before the rounds, hot spot at the alias compare
     - -69.3 after placement; -255.6 after the tree (SS alone)
     - -8,791.9 after the tree (SS alone)
     - -88 (FF alone) after 9,505 hold cells
     - 129,752 before rounds
     - n/a
     - n/a
   * - ``alias_compare``, trial 8a, routability-driven planned placement
     - ``basanite_xbar``
     - ``9875464`` and one flag
     - placement; the placer added no inflation, stopped
     - -87.8 after placement
     - -5,451.6
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``alias_compare``, trial 8b, centre band at 38%
     - ``basanite_xbar``
     - ``9875464`` and two settings
     - placement, scan, tree; overflow moved to the partition rows
     - -155.0 after placement
     - -10,099.9
     - n/a
     - 146,965 before rounds
     - n/a
     - n/a
   * - ``alias_compare``, compare on 14 line bits
     - ``basanite_xbar``
     - RTL of ``7ea9937``, scan and tree stages of ``9875464``
     - placement, scan, tree; global route stopped after 20 of 50 rounds in an hour
     - -43.0 after placement; +0.1 after scan; -327.2 after the tree (SS alone)
     - -1,072.0 after placement; -39,951.4 after the tree (SS alone)
     - -74.6 (SS alone) after 10,249 hold cells
     - 97,237 before rounds
     - n/a
     - n/a
   * - ``alias_compare``, trial 9, chains ordered by clock gate
     - ``basanite_xbar``
     - ``7ea9937``, scan stage run by hand
     - scan, tree and congestion from the 14-bit placement; hold cells 3,136 against 10,249
     - 0.0 after scan; -292.2 after the tree (both corners loaded)
     - -13,100.7 after the tree
     - -282.4 (FF, both corners loaded) before the hold cells
     - 100,890 before rounds
     - n/a
     - n/a
   * - size check on the top with the 14-bit compare
     - ``basanite_xbar``
     - ``7ea9937``
     - sign-off ``--only size`` passes, 79,282 cells against 188,000
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``alias_compare``, trial 10, configuration clock gate beside its enable's port
     - ``basanite_xbar``
     - ``b38e27f``, tree stage run by hand
     - tree and congestion from trial 9's scan database; trunk to the partition pins 333.7 ps, registers aim at 605.2 ps
     - -161.0 after the tree (SS alone)
     - -6,802.6 after the tree (SS alone)
     - -68.6 (FF alone), -59.6 (SS alone) after 3,100 hold cells
     - 100,940 before rounds
     - n/a
     - n/a
   * - ``alias_compare``, trial 10 through ``make``
     - ``basanite_xbar``
     - ``b38e27f``
     - scan and tree from the committed scripts; the same figures as trial 10
     - -167.8 after the tree (both corners loaded)
     - -6,962.7
     - -189.8 (FF, both corners loaded) before 3,100 hold cells
     - n/a
     - n/a
     - n/a
   * - ``alias_compare``, trial 11, configuration clock gate swapped to the tree's cell
     - ``basanite_xbar``
     - ``038e703``, tree stage run by hand
     - tree from trial 9's scan database; registers aim at 591.8 ps; ``cfgclk_en`` meets setup
     - -92.5 after the tree (SS alone)
     - -6,757.5 after the tree (SS alone)
     - -58.7 (FF alone), -59.5 (SS alone) after 3,259 hold cells
     - n/a
     - n/a
     - n/a
   * - ``alias_compare``, trial 11 through ``make``
     - ``basanite_xbar``
     - ``038e703``
     - tree from the committed scripts with the figures of trial 11; ``make basanite_xbar-congestion``
     - -99.1 after the tree (both corners loaded)
     - -6,781.5
     - -198.2 (FF, both corners loaded) before 3,259 hold cells
     - 101,016 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, centre band at 40%, shared partition inputs fed, by hand
     - ``basanite_xbar``
     - flow at ``85ecba8`` with the two changes
     - placement and one global route with no rounds; 0.15 on M3, 0.05 on M4 to M7
     - -54.4 after placement (40% alone)
     - -1,090.2 (40% alone)
     - n/a
     - 3,903 before rounds (36,213 without the feed, 52,068 at 50%)
     - n/a
     - n/a
   * - ``top_congestion``, first run through ``make``, core reset fed too
     - ``basanite_xbar``
     - working tree before the commit of this record
     - global route converged, 0 overflow after 22 rounds in 27 min; stopped in the stage's design repair
     - -144.2 after the tree (SS alone)
     - -9,288.9 after the tree (SS alone)
     - -104.1 (SS alone), -75.1 (FF alone) after 3,458 hold cells
     - 5,992 before rounds, 0 after
     - n/a
     - 15,075.9 after the tree
   * - ``top_congestion``, 320 ps slew limit on every pin, by hand
     - ``basanite_xbar``
     - scripts of ``2a01a01``
     - floorplan to tree; one corner a session
     - -106.4 after the tree (SS alone)
     - -8,231.4
     - -96.0 (SS), -74.9 (FF) after 3,613 hold cells
     - 6,431 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, alias masks in a region of their own at 40%, by hand
     - ``basanite_xbar``
     - trial, not kept
     - floorplan to tree; one corner a session
     - -76.3 after the tree (SS alone)
     - -2,190.3
     - -51.7 (SS), -67.7 (FF)
     - 22,333 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, alias masks in a region of their own at 30%, by hand
     - ``basanite_xbar``
     - trial, not kept
     - floorplan to tree; one corner a session
     - -84.6 after the tree (SS alone)
     - -3,840.8
     - -57.5 (SS), -81.6 (FF)
     - 10,841 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, centre band 30 um east of the middle, by hand
     - ``basanite_xbar``
     - scripts of ``d0cb2d5``
     - floorplan to tree; one corner a session
     - -52.3 after the tree (SS alone)
     - -6,812.6
     - -53.2 (SS), -62.7 (FF)
     - 4,973 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, centre band 30 um east, global-route stage, by hand
     - ``basanite_xbar``
     - scripts of ``d0cb2d5``; ``make`` at ``d0cb2d5`` gave the same figures in 2,724 s
     - global route converged, 0 overflow after 35 rounds in 37 min; routed clock registers 614.1 to 657.6 ps
     - -1,684.9 (both corners loaded, routed parasitics), on detoured nets
     - -811,082.5
     - -372.6 (FF), -250.2 (SS), both loaded, after 2,547 hold cells
     - 4,973 before rounds, 0 after
     - n/a
     - n/a
   * - ``top_congestion``, repeater chains moved onto their source-to-sink lines, by hand
     - ``basanite_xbar``
     - trial, not kept
     - one global route of the tree stage's database at ``038e703``, no rounds
     - n/a
     - n/a
     - n/a
     - 102,026 before rounds (101,016 without)
     - n/a
     - n/a
   * - ``top_congestion``, clock nets on M5 to M7 only, by hand
     - ``basanite_xbar``
     - trial, not kept
     - one global route of the tree stage's database at ``038e703``, no rounds, adjusted layers
     - n/a
     - n/a
     - n/a
     - 61,243 before rounds (57,458 on M4 to M7)
     - n/a
     - n/a
   * - ``top_congestion``, centre band at 35%, by hand
     - ``basanite_xbar``
     - trial, not kept
     - placement and one global route, no rounds
     - n/a
     - -2,106.0 after placement
     - n/a
     - 43,189 (0.25), 33,302 (adjusted layers)
     - n/a
     - n/a
   * - ``top_congestion``, centre and east bands joined at 35%, by hand
     - ``basanite_xbar``
     - trial, not kept
     - placement and one global route, no rounds
     - -68.6 after placement
     - -2,176.5
     - n/a
     - 62,986 (0.25), 41,941 (adjusted layers)
     - n/a
     - n/a
   * - ``top_congestion``, centre band at 40%, global route with 50 rounds, shared inputs not fed, by hand
     - ``basanite_xbar``
     - trial, not kept
     - global route of the placed top, stopped after 27 rounds in about 40 min
     - n/a
     - n/a
     - n/a
     - 36,213 before rounds, not converged
     - n/a
     - n/a
   * - ``top_congestion``, ``make basanite_xbar-grt`` at ``413b0aa``
     - ``basanite_xbar``
     - ``413b0aa``
     - global route converged; stopped after 50 min in the stage's design repair on routed parasitics, no progress line printed
     - -121.6 after the tree (SS alone)
     - -8,024.5
     - -104.1 (SS), -75.1 (FF) after the tree
     - 6,295 before rounds, 0 after
     - n/a
     - n/a
   * - ``top_congestion``, W buffers' read and slave multiplexers in the centre band, by hand
     - ``basanite_xbar``
     - trial of ``c4d240c`` without the reset branch
     - clock tree and a global route without rounds
     - -140.5 after the tree (core reset into partition 3)
     - -4,172.3
     - -102.4 (SS), -220.6 (FF) after the tree
     - 536 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, whole W buffers at the east end, by hand
     - ``basanite_xbar``
     - trial, not kept
     - clock tree and a global route without rounds
     - -92.6 after the tree
     - -6,804.2
     - -133.1 (SS), -229.8 (FF) after the tree
     - 7,708 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, east end at 40% against the east edge, by hand
     - ``basanite_xbar``
     - trial, not kept
     - clock tree and a global route without rounds
     - +0.1 after placement, -97.4 after the tree
     - -2,388.1
     - -79.8 (SS), -183.6 (FF) after the tree
     - 40 before rounds
     - n/a
     - n/a
   * - ``top_congestion``, ``make basanite_xbar-grt`` at ``c4d240c`` (W multiplexers in the centre, reset branch at the root)
     - ``basanite_xbar``
     - ``c4d240c``
     - global-route stage, setup and hold on routed parasitics
     - -47.2 after the tree; -86.7 after the global-route stage
     - -3,777.2; -1,846.9
     - -222.0 (FF), -86.3 (SS) after the global-route stage
     - 95 before rounds, 0 after 3 rounds (52 s)
     - n/a
     - n/a
   * - ``top_congestion``, ``make basanite_xbar-route`` at ``c4d240c``
     - ``basanite_xbar``
     - ``c4d240c``
     - detailed route, nine iterations in 2 h 8 min at 14 threads
     - n/a (not timed after the route)
     - n/a
     - n/a
     - 0 (global route)
     - 0 (54,915 after the first iteration)
     - n/a
   * - ``top_congestion``, ``make basanite_xbar-final`` at ``9d340f3`` (ECO stage of the ``c4d240c`` route)
     - ``basanite_xbar``
     - ``c4d240c`` route
     - ECO stage stopped at its 64th swap, on an input port buffer kept from repair (ODB-0368)
     - -174.0 (extracted, routed)
     - n/a
     - -134.9 (FF, extracted, routed), 528 endpoints below the 10 ps margin
     - 0 (global route)
     - 0
     - n/a
   * - ``top_congestion``, ECO with the port buffers' swaps allowed by a wrapper (``9d340f3``, taken out at ``bf18d9f``)
     - ``basanite_xbar``
     - ``9d340f3``
     - 313 swaps chosen; the step applying them stopped on the same port buffer (ODB-0368)
     - -174.0 (extracted, routed)
     - n/a
     - -124.7 (FF) after the chosen swaps
     - 0 (global route)
     - 0
     - n/a
   * - ``top_routed_clock``, ``make basanite_xbar-final`` at ``6939a46`` (ECO and final stages of the ``c4d240c`` route)
     - ``basanite_xbar``
     - ``6939a46``
     - final database and GDS; 1,398 setup and 313 hold swaps on the extracted routed layout
     - -97.8 (final, both corners loaded; -174.0 before the swaps)
     - -33,388.3
     - -124.6 (FF, ``cfg_clk`` paths with the corners mixed), -30.2 (SS)
     - 0 (global route)
     - 0
     - n/a; 1,979 pins over the 320 ps slew limit
   * - ``top_routed_clock``, ``make basanite_xbar-grt`` at ``c9852f7`` (column buffers, slew margin)
     - ``basanite_xbar``
     - ``c9852f7``
     - global route, converged without extra rounds in 825 s
     - -70.0 (tree stage), -42.7 (global-route parasitics)
     - -658.0 (global route)
     - -185.2 (FF, global route, corners mixed)
     - 0
     - n/a
     - n/a; 1 pin over the slew limit at global route (343 at ``c4d240c``)
   * - ``top_routed_clock``, ``make THREADS=14 basanite_xbar-route`` at ``e20a746`` (the global route of ``c9852f7``)
     - ``basanite_xbar``
     - ``c9852f7``
     - detailed route, eight iterations in 2 h 46 min at 14 threads, 36.4 GB peak (a CI run shared the machine for 13 min)
     - n/a (timed in the ECO stage)
     - n/a
     - n/a
     - 0 (global route)
     - 0 (63,947 after the first iteration)
     - n/a
   * - ``top_routed_clock``, ``make THREADS=14 basanite_xbar-final`` at ``99935bd`` (ECO and final stages of the ``c9852f7`` route)
     - ``basanite_xbar``
     - ``99935bd``
     - final database and GDS; 1,670 setup and 400 hold swaps on the extracted routed layout
     - -71.2 (final, both corners loaded; -111.3 before the swaps)
     - -9,855.9
     - -90.6 (FF, corners mixed), -75.6 (SS)
     - 0 (global route)
     - 0
     - n/a; 21 pins over the 320 ps slew limit
   * - ``top_routed_clock``, ``make SIGNOFF_THREADS=6 THREADS=2 signoff`` at ``99935bd``
     - ``basanite_xbar``
     - ``99935bd``
     - sign-off run, ``SIGNOFF FAIL``, 26 checks passed (DRC, LVS, IR and routing among them); failed ``slack``, ``clocks`` (clock slew at the entry lockup latches), ``electrical`` and ``record``; the partition passed again
     - -71.2 (SS, 461 endpoints)
     - -9,290
     - -51.6 (FF, 42 endpoints, ``cfg_`` inputs), -21.3 (shift, FF)
     - 0 (global route)
     - 0
     - 15,488
   * - ``top_lockups``, ``make THREADS=10 xbar_master-abstract`` from an empty build folder, flow files of ``826065f``
     - ``xbar_master``
     - ``826065f``
     - final database and views; detailed route 5,545 s at 10 threads, 0 markers; 133 hold swaps
     - +14.0 (final report, both corners)
     - 0
     - +0.3 (FF, final report)
     - 0
     - 0
     - 4,547.4
   * - ``top_lockups``, ``make signoff-run-xbar_master`` at ``3fc3617``
     - ``xbar_master``
     - ``3fc3617``
     - whole sign-off run, ``SIGNOFF PASS`` (29 checks), figures equal to ``runs/signoff.csv``
     - +3.8
     - 0
     - +4.0
     - 0
     - 0
     - 4,547.4
   * - ``top_lockups``, tree-stage probe of the scan stage at ``826065f`` and ``3fc3617``
     - ``basanite_xbar``
     - ``3fc3617``
     - tree stage in a probe folder with the placed partition's views; entry lockup clock slew 231.8 ps down to 42.1 ps
     - n/a
     - n/a
     - n/a
     - not routed
     - n/a
     - n/a
   * - ``top_lockups``, ``make THREADS=10 basanite_xbar-grt`` at ``1edbfbc``
     - ``basanite_xbar``
     - ``1edbfbc``
     - global-route stage stopped on ORD-2018 when ``cfg_clk`` was set aside with reference-pin budgets
     - -57.3 (tree stage)
     - -3,691.3 (tree stage)
     - -205.0 (FF, tree stage)
     - 0
     - n/a
     - n/a
   * - ``top_lockups``, ``make THREADS=12 basanite_xbar-grt`` at ``2ae562d``
     - ``basanite_xbar``
     - ``2ae562d``
     - global route, 0 overflow; configuration gate padded by the balance's 11.6 ps shift; 11 slew misses, 10 on ``cfg_clk``'s tree
     - -52.7
     - -1,358.8
     - -210.1 (FF, corners mixed)
     - 0
     - n/a
     - 15,496.1
   * - ``top_lockups``, ``make THREADS=14 basanite_xbar-route`` at ``2ae562d``
     - ``basanite_xbar``
     - ``2ae562d``
     - detailed route, stopped in its second iteration (70%, 29,753 markers) after 2 h 14 min; 62,200 markers after the first
     - n/a
     - n/a
     - n/a
     - 0 (global route)
     - 29,753 (stopped)
     - n/a
   * - ``top_cfg_clock``, ``make THREADS=10 xbar_master-abstract`` from an empty build folder, then ``make signoff-run-xbar_master`` with ``--record`` at ``0206e87``
     - ``xbar_master``
     - ``0206e87``
     - sign-off, SIGNOFF PASS (28 checks); ``runs/signoff.csv`` unchanged
     - +3.8
     - 0
     - +4.0 (FF)
     - 0
     - 0
     - 4,547.4
   * - ``top_cfg_clock``, tree stage at ``0206e87`` (hand-built upper levels of the configuration tree)
     - ``basanite_xbar``
     - ``0206e87``
     - tree stage; ``cfgclk_en`` missed the clock-gating check by 87.6 ps
     - -87.6
     - -3,761.6
     - -66.1 (FF)
     - not routed
     - n/a
     - 14,921.5
   * - ``top_cfg_clock``, tree stage of a working-tree change on ``b5e29c0`` (near and far leaves joined apart, the tree builder's delay buffers below the gate removed; not committed)
     - ``basanite_xbar``
     - ``b5e29c0`` and a change
     - tree stage; far configuration registers 313 ps after the near ones before padding
     - -57.3
     - -3,674.0
     - -110.4 (FF)
     - not routed
     - n/a
     - n/a
   * - ``top_cfg_clock``, tree stage of the same change with the sub-gates moved to their registers and every leaf padded to the latest (not committed)
     - ``basanite_xbar``
     - ``b5e29c0`` and a change
     - tree stage; the gate's branch at 595.6 ps raised every register's target, ``cfgclk_en`` missed by 124.5 ps
     - -124.5
     - -3,761.0
     - -34.9 (FF)
     - not routed
     - n/a
     - 14,901.5
   * - ``top_cfg_clock``, tree stage at ``2fc357a`` (repeated configuration tree)
     - ``basanite_xbar``
     - ``2fc357a``
     - tree stage; configuration registers 587.2 ps against the mean 581.1 ps at SS, 367.5 against 393.9 ps at FF
     - -57.3
     - -3,673.5
     - -145.8 (FF)
     - not routed
     - n/a
     - 14,914.3
   * - ``top_cfg_clock``, ``make THREADS=14 basanite_xbar-grt`` at ``2fc357a``
     - ``basanite_xbar``
     - ``2fc357a``
     - global route, 0 overflow; 1 slew miss (a data pin); worst ``cfg_clk`` tree slew 85.1 ps
     - -50.0
     - -1,041.4
     - -175.6 (FF, corners mixed)
     - 0
     - n/a
     - 15,533.6
   * - ``partition_hold_penalty``, ``make THREADS=14 basanite_xbar-route``, then ``make THREADS=14 basanite_xbar-final`` (ECO, final stage), from the global route of ``2fc357a``
     - ``basanite_xbar``
     - ``2fc357a``
     - final stage, flow's report with both corners loaded; detailed route to 0 markers in nine iterations (5 h 43 min)
     - -75.7
     - -11,282.7
     - -138.3 (FF, corners mixed)
     - 0
     - 0
     - 78,297.0, fill included (the rows above count cells without fill)
   * - ``partition_hold_penalty``, ``make -k check-hold-penalty`` on the top's sign-off parasitics (``--only parasitics``) and the partition's sign-off run at ``0206e87``
     - ``xbar_master`` in ``basanite_xbar``
     - ``2fc357a``
     - flat timing at FF: fails in both modes; largest penalty 25.4 ps in ``func``, at endpoints that stand by name next to the partition's inputs; 0.004 ps on the scan links
     - n/a
     - n/a
     - -14.2 (FF, flat, ``func``)
     - n/a
     - n/a
     - n/a
