Runs
====

Each row is a run that decided something. Timing is setup at SS (0.63 V,
100 C) with 5% OCV and 28 ps of uncertainty, and hold at FF, in the
functional mode. Runs before the clock tree use ideal clocks, so their hold
figures are not meaningful and are left out. Area is the placed
utilization as the floorplan check computes it (cells without fill, decap
and tap, plus macros, over the core). A dash means the stage did not produce
the figure.

.. list-table::
   :header-rows: 1
   :widths: 18 10 12 9 10 9 9 7 16

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``synth-trial``
     - all
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 28,093 / 18,162 / 12,965 cells
   * - ``place-slc-1``
     - ``rsv_slc``
     - placement
     - 0
     - 0
     - -
     - 0
     - -
     - 47.8% (8 chains of 1,056)
   * - ``place-slc-2``
     - ``rsv_slc``
     - placement
     - 0
     - 0
     - -
     - 0
     - -
     - 47.8%, 32,893 cells
   * - ``place-sch-1``
     - ``rsv_sch``
     - placement
     - -36.3
     - -5,382
     - -
     - 0
     - -
     - 52.0%, 23,873 cells
   * - ``cts-slc-1``
     - ``rsv_slc``
     - clock tree (failed)
     - -
     - -
     - -19.2
     - -
     - -
     - 7,246 hold buffers, stopped
   * - ``cts-slc-2``
     - ``rsv_slc``
     - clock tree (failed)
     - -42.1
     - -273
     - 0.0
     - -
     - -
     - 7,246 hold buffers, stopped
   * - ``cts-slc-3``
     - ``rsv_slc``
     - clock tree
     - +2.8
     - 0
     - +8.8
     - -
     - -
     - 9,381 hold buffers, 44,142 cells
   * - ``route-sch-1``
     - ``rsv_sch``
     - GDS
     - -6.7
     - -68
     - 0 violations
     - 0
     - 0 (router)
     - flow's own extraction
   * - ``signoff-sch-1``
     - ``rsv_sch``
     - sign-off run on ``route-sch-1``
     - -7.1
     - -87
     - met
     - 0
     - 0 judged
     - slack, electrical, gatesim and rtl fail
   * - ``route-slc-1``
     - ``rsv_slc``
     - detailed route (failed)
     - -
     - -
     - -
     - 0
     - -
     - DRT-0255 at the mirrored bank's pins
   * - ``place-top-outline``
     - ``rsv_top``
     - placement on outline views
     - -35
     - -3,328
     - -
     - 47 (strip 0)
     - -
     - estimate only
   * - ``place-top-1``
     - ``rsv_top``
     - placement on placed partition views
     - -47.9
     - -4,742
     - -
     - 692 (strip), 1,437 (die)
     - -
     - 70%, 173,955 cells in all (estimate)
   * - ``route-top-early``
     - ``rsv_top``
     - global route (stopped)
     - -3,746
     - -
     - -4,121
     - 6,347 after 10 passes
     - -
     - placed views, 30 um strip, no insertion delay
   * - ``cts-sch-2``
     - ``rsv_sch``
     - clock tree
     - -56.2
     - -746
     - 9.9
     - -
     - -
     - rst_port_n to wr_valid, req_ready into the queues
   * - ``route-sch-2``
     - ``rsv_sch``
     - GDS
     - +11.6
     - 0
     - 0 violations
     - 0
     - 0 (router)
     - flow's own extraction; 58.0%
   * - ``signoff-sch-2``
     - ``rsv_sch``
     - sign-off run on ``route-sch-2``
     - +11.1
     - 0
     - +2.6
     - 0
     - 0 judged
     - every check passes; only the stale pending rows failed
   * - ``signoff-sch-3``
     - ``rsv_sch``
     - sign-off run on ``route-sch-2``
     - +11.1
     - 0
     - +2.6
     - 0
     - 0 judged
     - SIGNOFF PASS; 58.7% by sign-off's count
   * - ``cts-slc-4``
     - ``rsv_slc``
     - clock tree
     - +26.4
     - 0
     - +9.3
     - -
     - -
     - 9,355 hold buffers (+10.2% area)
   * - ``route-slc-2``
     - ``rsv_slc``
     - detailed route (stopped)
     - -
     - -
     - -
     - 0
     - 706 after 9 iterations
     - no planar access to the bank pins
   * - ``route-slc-3``
     - ``rsv_slc``
     - GDS
     - +29.2
     - 0
     - 0 violations
     - 0
     - 0 (router)
     - flow's own extraction; 57.4%, 45,015 cells
   * - ``place-top-2``
     - ``rsv_top``
     - placement on 4_cts views
     - -13.0
     - -13
     - -
     - -
     - -
     - 40 um strip, die 253.584 x 375.84 um
   * - ``cts-top-1``
     - ``rsv_top``
     - clock tree
     - -27.1
     - -
     - -114.5
     - -
     - -
     - decoder into the response queue; hold on the top's scan paths
   * - ``route-top-1``
     - ``rsv_top``
     - global route (stopped)
     - -27.1
     - -
     - -114.5
     - 43 after 30 passes
     - -
     - incremental route after repair stopped on GRT-0116
   * - ``signoff-slc-1``
     - ``rsv_slc``
     - sign-off (failed)
     - +21.5
     - 0
     - +3.9
     - -
     - 0
     - twelve unread tag inputs not yet listed
   * - ``signoff-slc-2``
     - ``rsv_slc``
     - sign-off, SIGNOFF PASS
     - +21.5
     - 0
     - +3.9
     - -
     - 0
     - 57.9% (sign-off's count), IR drop 0.70%
   * - ``route-top-2``
     - ``rsv_top``
     - global route (stopped)
     - -36.0
     - -
     - -91.0
     - 0
     - -
     - routed partition views; hold repair at global routing stopped
   * - ``cts-top-3``
     - ``rsv_top``
     - clock tree (failed)
     - -55.5
     - -56.5
     - -68.5
     - -
     - -
     - decoder stage; RSZ-0060 after 9,720 hold buffers
   * - ``route-top-3``
     - ``rsv_top``
     - GDS
     - -126.0
     - -
     - -136.4
     - 0
     - 0
     - 31,618 cells, 11,757 hold buffers; figures at global routing
   * - ``signoff-top-1``
     - ``rsv_top``
     - sign-off (failed)
     - -54.7
     - -3,041
     - -122.9
     - -
     - 0
     - slack, clocks, electrical, IR drop, RTL comparison, levels; structure
       and crossings listed since
   * - ``signoff-sch-4``
     - ``rsv_sch``
     - sign-off, SIGNOFF PASS
     - +11.1
     - 0
     - +2.6
     - -
     - 0
     - rerun on the same database after the decoder change
   * - ``route-slc-4``
     - ``rsv_slc``
     - GDS
     - +14.9
     - 0
     - +2.5
     - 0
     - 0 (router)
     - 52.3%, 35,957 cells, 687 hold buffers
   * - ``route-sch-3``
     - ``rsv_sch``
     - GDS, timing ECO
     - -5.7, +0.5 after ECO
     - -12.6, 0
     - +6.8
     - 0
     - 0 (router)
     - 57.0%, 26,403 cells, 2,002 hold buffers
   * - ``signoff-sch-5``
     - ``rsv_sch``
     - sign-off (stopped)
     - -
     - -
     - -
     - 0
     - 8,145
     - patches dropped by the ECO's extraction
   * - ``signoff-sch-6``
     - ``rsv_sch``
     - sign-off on route-sch-3
     - -
     - -
     - -
     - 0
     - 0
     - slew 0.324 ns at FF on 11 pins
   * - ``signoff-slc-3``
     - ``rsv_slc``
     - sign-off on route-slc-4
     - +8.2
     - 0
     - +4.0
     - 0
     - 0
     - SIGNOFF PASS; 52.7% by sign-off's count
   * - ``signoff-sch-7``
     - ``rsv_sch``
     - sign-off on route-sch-3
     - +2.8
     - 0
     - +5.3
     - 0
     - 0
     - slew 0.3215 ns at FF on 10 pins, all else passes
   * - ``route-sch-4``
     - ``rsv_sch``
     - GDS, timing ECO
     - +18.2
     - 0
     - +7.5
     - 0
     - 0 (router)
     - 57.1%, 26,510 cells, 2,087 hold cells (7.9%)
   * - ``signoff-sch-9``
     - ``rsv_sch``
     - sign-off on route-sch-4
     - +17.6
     - 0
     - +4.5
     - 0
     - 0
     - SIGNOFF PASS
   * - ``cts-top-4``
     - ``rsv_top``
     - clock tree (trial)
     - -20.9
     - -
     - -34.0
     - -
     - -
     - 8,329 hold buffers (23% of instances)
   * - ``cts-top-5``
     - ``rsv_top``
     - clock tree (trial)
     - -28.2
     - -
     - -50.6
     - -
     - -
     - 3,260 hold buffers (10.4% of instances)
   * - ``cts-top-6``
     - ``rsv_top``
     - clock tree (trial)
     - -28.0
     - -
     - -7.7
     - -
     - -
     - 3,122 hold buffers (10.0% of instances)
   * - ``cts-top-7``
     - ``rsv_top``
     - clock tree on final views, stopped at global routing
     - -53.6
     - -
     - -7.3
     - -
     - -
     - flow's repair after global routing read -233 ps of hold
   * - ``route-top-4``
     - ``rsv_top``
     - GDS, timing ECO
     - -272.95 (global routes), -405.2 after the ECO
     - -
     - -232.94 (global routes), -304.8 routed
     - 0
     - 0 (router)
     - 24,409 cells, 3,346 hold buffers (13.7%)

   * - ``signoff-top-2``
     - ``rsv_top``
     - sign-off with --only on route-top-4
     - -230.9
     - -
     - -140.5
     - 0
     - not run
     - RTL comparison, grid and routing pass; IR 3.18%
   * - ``cts-top-8``
     - ``rsv_top``
     - clock tree by region (trial)
     - -39.1
     - -
     - +1.3
     - -
     - -
     - 2,624 hold buffers; registers 606 to 668 ps at SS
   * - ``cts-top-9a``
     - ``rsv_top``
     - clock tree by region, ICGx4 at the middle (trial)
     - -14.5
     - -
     - -1.7
     - -
     - -
     - 2,421 hold buffers
   * - ``cts-top-9b``
     - ``rsv_top``
     - and leaf clusters of 16 in 25 um (trial)
     - -8.5
     - -
     - -4.2
     - -
     - -
     - 626 hold buffers; clock slew 65 ps at register pins
   * - ``grt-top-10``
     - ``rsv_top``
     - global routing with the flow's repair (trial, stopped)
     - -141.5 (global routes)
     - -
     - -58.7 (global routes)
     - 0
     - -
     - registers spread to 519 to 684 ps at SS on the global routes
   * - ``grt-top-11``
     - ``rsv_top``
     - global routing with the balance again (trial, stopped)
     - -
     - -
     - -
     - 0
     - -
     - balance converged, repair stopped on EST-0104
   * - ``route-top-5``
     - ``rsv_top``
     - GDS, timing ECO
     - +7.9 (global routes), -6.7 after the ECO
     - -
     - +6.1 (global routes), -54.7 routed
     - 0
     - 0 (router)
     - 23,511 cells, 2,969 hold cells (12.6%)
   * - ``signoff-top-3``
     - ``rsv_top``
     - sign-off with --only on route-top-5
     - +2.0
     - -
     - -6.8
     - 0
     - not run
     - RTL, routing, grid, levels pass; skew 71.1 ps; IR 3.18%
   * - ``signoff-top-4``
     - ``rsv_top``
     - full sign-off on route-top-5
     - +2.0
     - -
     - -6.8
     - 0
     - pass
     - DRC, LVS, benches, mutants pass; open ir, slack, clocks, electrical
   * - ``respin-slc-7``
     - ``rsv_slc``
     - revision B respin, sign-off
     - +9.4
     - -
     - +5.0
     - 0
     - pass
     - XOR through M1 empty; every check but record passes
   * - ``respin-sch-4``
     - ``rsv_sch``
     - revision B respin, sign-off
     - +17.4
     - -
     - +4.3
     - 0
     - pass
     - XOR through M1 empty; every check but record passes
   * - ``route-top-6``
     - ``rsv_top``
     - GDS, timing ECO
     - -3.7 (global routes), -29.5 after the ECO
     - -
     - +8.6 (global routes), -74.9 routed
     - 0
     - 0 (router)
     - 24,778 cells, 3,736 hold cells (15.1%)
   * - ``signoff-top-5``
     - ``rsv_top``
     - full sign-off on route-top-6
     - -23.5
     - -
     - -1.4
     - 0
     - M7.W.2 (71 straps)
     - clocks and IR pass (skew 39.9 ps, drop 1.52% / 1.27%); open slack, electrical
   * - ``signoff-slc-b-2``
     - ``rsv_slc``
     - revision B sign-off with --record
     - +9.4
     - -
     - +5.0
     - 0
     - pass
     - SIGNOFF PASS
   * - ``signoff-sch-b-2``
     - ``rsv_sch``
     - revision B sign-off with --record
     - +17.4
     - -
     - +4.3
     - 0
     - pass
     - SIGNOFF PASS
   * - ``route-slc-5``
     - ``rsv_slc``
     - GDS, timing ECO, rebuilt from committed files
     - +14.9
     - 0
     - -
     - 0
     - 0 (router)
     - 52.3%, 35,957 cells; same figures as route-slc-4
   * - ``route-sch-5``
     - ``rsv_sch``
     - GDS, timing ECO, rebuilt from committed files
     - +18.2
     - 0
     - -
     - 0
     - 0 (router)
     - 57.1%, 26,510 cells; same figures as route-sch-4
   * - ``signoff-sch-10``
     - ``rsv_sch``
     - sign-off on route-sch-5 with --record
     - +17.6
     - -
     - +4.5
     - 0
     - pass
     - SIGNOFF PASS
   * - ``signoff-slc-4``
     - ``rsv_slc``
     - sign-off on route-slc-5 with --record
     - +8.2
     - -
     - +4.0
     - 0
     - pass
     - SIGNOFF PASS
   * - ``respin-sch-5``
     - ``rsv_sch``
     - revision B respin of route-sch-5
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 0 router violations
   * - ``respin-slc-8``
     - ``rsv_slc``
     - revision B respin of route-slc-5
     - -
     - -
     - -
     - 0
     - 0 (router)
     - 0 router violations
   * - ``signoff-sch-b-3``
     - ``rsv_sch``
     - revision B sign-off with --record
     - +17.6
     - -
     - +4.5
     - 0
     - pass
     - SIGNOFF PASS
   * - ``signoff-slc-b-3``
     - ``rsv_slc``
     - revision B sign-off with --record
     - +8.2
     - -
     - +4.0
     - 0
     - pass
     - SIGNOFF PASS
   * - ``trial-top-7a``
     - ``rsv_top``
     - clock tree, on placed partition views
     - -
     - -
     - -
     - -
     - -
     - no guide: a placed view's clk pin carries the whole clock net (1,361 fF)
   * - ``trial-top-7b``
     - ``rsv_top``
     - clock tree, on clock-tree partition views
     - +14.7
     - -
     - +5.3
     - -
     - -
     - taps within 18 ps; 10 hold buffers
   * - ``route-top-7``
     - ``rsv_top``
     - GDS, timing ECO (12 threads, 55 minutes)
     - +7.5 (global routes), +32.8 routed
     - -
     - +9.1 (global routes)
     - 0
     - 0 (router)
     - 24,190 cells, 325 hold buffers at global routing
   * - ``signoff-top-6``
     - ``rsv_top``
     - full sign-off on route-top-7 with --record
     - +14.2
     - -
     - -3.7
     - 0
     - pass
     - clocks, IR (1.65% / 1.32%), LVS, electrical pass; FAIL on two stale pending rows
   * - ``route-top-8``
     - ``rsv_top``
     - global routing (stopped)
     - -12.4
     - -
     - +8.1
     - 0
     - -
     - 12 ps more hold uncertainty at slices and landing registers; HB4xp67 on L2 inputs
   * - ``route-top-9``
     - ``rsv_top``
     - global routing; detailed routing killed for memory
     - -12.4 (global routes)
     - -
     - +6.5 (global routes)
     - 0
     - -
     - 12 ps at the slices, 4 ps at the landing registers; 382 hold buffers
   * - ``signoff-top-7``
     - ``rsv_top``
     - full sign-off on route-top-7, pending rows renewed
     - +14.2
     - -
     - -3.7
     - 0
     - pass
     - SIGNOFF OPEN (slack), on views without pin slew limits
   * - ``respin-top-3``
     - ``rsv_top``
     - revision B database and GDS of route-top-7
     - -
     - -
     - -
     - -
     - -
     - base XOR of the two top GDS through M1 empty
   * - ``signoff-top-b-2``
     - ``rsv_top``
     - revision B sign-off of route-top-7 with --record
     - +14.2
     - -
     - -5.3
     - 0
     - pass
     - SIGNOFF FAIL on slack alone (its pending row came after); frozen, levels pass
   * - ``route-top-10``
     - ``rsv_top``
     - GDS, timing ECO, on views with pin slew limits
     - -8.5 (global routes), +19.3 routed
     - -
     - +2.2 (global routes)
     - 0
     - 0 (router)
     - 27,656 cells, 3,615 hold cells (13.1%), spares 1.93%
   * - ``signoff-top-8``
     - ``rsv_top``
     - full sign-off on route-top-10 with --record
     - -0.1
     - -
     - -7.7
     - 0
     - pass
     - SIGNOFF OPEN (slack, electrical: 13 scan-enable pins up to 0.479 ns)
   * - ``respin-top-4``
     - ``rsv_top``
     - revision B database and GDS of route-top-10
     - -
     - -
     - -
     - -
     - -
     - base XOR of the two top GDS through M1 empty
   * - ``signoff-top-b-3``
     - ``rsv_top``
     - revision B sign-off of route-top-10 with --record
     - -0.1
     - -
     - -9.3
     - 0
     - pass
     - SIGNOFF OPEN (slack, electrical); frozen and levels pass
   * - ``route-top-11``
     - ``rsv_top``
     - route-top-10 with the top's timing ECO after detailed routing
     - +13.1 (ECO's reading)
     - -
     - +5.7 (ECO's reading)
     - 0
     - 0 (router)
     - 27,827 cells, 3,786 hold cells (13.6%), 171 of them the ECO's; spares 1.92%
   * - ``signoff-top-9``
     - ``rsv_top``
     - full sign-off on route-top-11 with --record
     - +7.2
     - -
     - +5.7
     - 0
     - pass
     - SIGNOFF PASS (29 checks); port-register skew 42.6 ps
   * - ``respin-top-5``
     - ``rsv_top``
     - revision B database and GDS of route-top-11
     - -
     - -
     - -
     - -
     - -
     - base XOR of the two top GDS through M1 empty (after the stale klayout.lyt was made again)
   * - ``signoff-top-b-4``
     - ``rsv_top``
     - revision B sign-off of route-top-11 with --record
     - +7.2
     - -
     - +5.1
     - 0
     - pass
     - SIGNOFF PASS (30 checks); frozen and levels pass
   * - ``flat-top-11``
     - all
     - flat timing on route-top-11, route-slc-5, route-sch-5
     - -14.6
     - -160.4
     - -3.0
     - -
     - -
     - FAIL: port budgets count from a reference 17 to 24 ps later than sign-off's; shift mode passes
   * - ``route-top-12``
     - ``rsv_top``
     - route-top-10 with the ECO stage and the late slice taps' pads off
     - +11.4 (ECO's reading)
     - -
     - +3.9 (ECO's reading, both corners)
     - 0
     - 0 (router)
     - 27,719 cells, 3,682 hold cells (13.3%), 67 of them the ECO's; spares 1.92%
   * - ``signoff-top-10``
     - ``rsv_top``
     - full sign-off on route-top-12 with --record
     - +6.3
     - -
     - +3.9
     - 0
     - pass
     - SIGNOFF PASS (29 checks); port-register skew 43.7 ps
   * - ``respin-top-6``
     - ``rsv_top``
     - revision B database and GDS of route-top-12
     - -
     - -
     - -
     - -
     - -
     - base XOR of the two top GDS through M1 empty
   * - ``signoff-top-b-5``
     - ``rsv_top``
     - revision B sign-off of route-top-12 with --record
     - +6.7
     - -
     - +3.9
     - 0
     - pass
     - SIGNOFF PASS (30 checks); frozen and levels pass
   * - ``flat-top-12``
     - all
     - flat timing on route-top-12, route-slc-5, route-sch-5
     - -11.6
     - -27.5
     - -1.9 (SS)
     - -
     - -
     - FAIL: scan_in into u_slc3's first scan flops in the functional mode; u_slc2's read-ahead into the write mux at SS
   * - ``route-top-13``
     - ``rsv_top``
     - route-top-10 with the ECO stage and its partition margins (RSV_ECO_PARTITION_MARGINS=1); a trial
     - +13.3 (ECO's reading)
     - -
     - +0.6 (ECO's reading)
     - 0
     - 0 (router)
     - 237 ECO delay cells, 170 on paths from a partition; 14 scan-input buffers to SLVT
   * - ``signoff-top-quick-13``
     - ``rsv_top``
     - sign-off's slack, electrical and clocks groups on route-top-13
     - +6.3
     - -
     - +3.4
     - -
     - -
     - 3 groups pass (SIGNOFF PARTIAL); the rest not run
   * - ``flat-top-13``
     - all
     - flat timing on route-top-13, route-slc-5, route-sch-5
     - -8.0
     - -19.4
     - +3.8 (FF)
     - -
     - -
     - FAIL: setup on five scan inputs into u_slc3; hold passes in both modes
   * - ``release-slc``
     - ``rsv_slc``
     - make signoff on a clean clone of 4960d45: flow, sign-off
     - +8.2
     - -
     - +4.0
     - 0
     - pass
     - SIGNOFF PASS (26 checks, lock N/A); figures equal signoff-slc-4
   * - ``release-sch``
     - ``rsv_sch``
     - make signoff on a clean clone of 4960d45: flow, sign-off
     - +17.6
     - -
     - +4.5
     - 0
     - pass
     - SIGNOFF PASS (25 checks, lock N/A); figures equal signoff-sch-10
   * - ``release-top``
     - ``rsv_top``
     - make signoff on a clean clone of 4960d45: flow with the ECO stage, sign-off
     - +6.3
     - -
     - +3.9
     - 0
     - pass
     - SIGNOFF PASS (28 checks, lock N/A); figures equal signoff-top-10
   * - ``release-slc-b``
     - ``rsv_slc``
     - revision B respin and sign-off in the release clone
     - +9.4
     - -
     - +5.0
     - 0
     - pass
     - SIGNOFF PASS (28 checks); figures equal signoff-slc-b-3
   * - ``release-sch-b``
     - ``rsv_sch``
     - revision B respin and sign-off in the release clone
     - +17.4
     - -
     - +4.3
     - 0
     - pass
     - SIGNOFF PASS (27 checks); figures equal signoff-sch-b-3
   * - ``release-top-b``
     - ``rsv_top``
     - revision B database and sign-off in the release clone
     - +6.7
     - -
     - +3.9
     - 0
     - pass
     - SIGNOFF PASS (29 checks, lock N/A); figures equal signoff-top-b-5
   * - ``release-flat``
     - all
     - flat timing on the release build
     - -11.6
     - -
     - -1.9 (SS)
     - -
     - -
     - FAIL, as flat-top-12; base XOR empty, scan, targets and IR sum pass
   * - ``route-top-14``
     - ``rsv_top``
     - make signoff on a clean clone of 4b44218: the top's flow with the ECO stage, partition margins on and the scan feeds at BUFx12f SLVT
     - +13.2 (ECO's reading)
     - -
     - +3.7 (ECO's reading)
     - 0
     - 0 (router)
     - 237 ECO delay cells, 170 on paths from a partition; 171 scan-feed buffers to BUFx12f SLVT
   * - ``clean-slc``
     - ``rsv_slc``
     - make signoff on a clean clone of 4b44218: flow, sign-off
     - +8.2
     - -
     - +4.0
     - 0
     - pass
     - SIGNOFF PASS (26 checks, lock N/A); figures equal signoff-slc-4
   * - ``clean-sch``
     - ``rsv_sch``
     - make signoff on a clean clone of 4b44218: flow, sign-off
     - +17.6
     - -
     - +4.5
     - 0
     - pass
     - SIGNOFF PASS (25 checks, lock N/A); figures equal signoff-sch-10
   * - ``clean-top``
     - ``rsv_top``
     - sign-off of route-top-14 in the same make signoff
     - +5.7
     - -
     - +3.7
     - 0
     - pass
     - SIGNOFF PASS (28 checks, lock N/A); 27,889 placed cells
   * - ``clean-slc-b``
     - ``rsv_slc``
     - revision B respin and sign-off in the same make signoff
     - +9.4
     - -
     - +5.0
     - 0
     - pass
     - SIGNOFF PASS (28 checks); figures equal signoff-slc-b-3
   * - ``clean-sch-b``
     - ``rsv_sch``
     - revision B respin and sign-off in the same make signoff
     - +17.4
     - -
     - +4.3
     - 0
     - pass
     - SIGNOFF PASS (27 checks); figures equal signoff-sch-b-3
   * - ``clean-top-b``
     - ``rsv_top``
     - revision B database of route-top-14 and its sign-off in the same make signoff
     - +5.7
     - -
     - +3.7
     - 0
     - pass
     - SIGNOFF PASS (29 checks, lock N/A)
   * - ``clean-flat``
     - all
     - flat timing on route-top-14, route-slc-5, route-sch-5 in the same make signoff
     - +6.5
     - 0
     - +3.7 (FF)
     - -
     - -
     - PASS in both modes at both corners; base XOR empty, scan, targets, IR sum and every bad-input test pass
   * - ``route-slc-6``
     - ``rsv_slc``
     - route-slc-5 from its fill stage with the fixed post-route swap step (margin in ps, nets renamed before extraction)
     - +14.9 (flow's reading)
     - -
     - +2.5 (flow's reading)
     - 0
     - 0 (router)
     - 440 nets renamed, 0 cells to SLVT for setup, 1 for slew; hold cells 1.9% as route-slc-5
   * - ``route-sch-6``
     - ``rsv_sch``
     - route-sch-5 from its fill stage with the fixed post-route swap step
     - +18.2 (flow's reading)
     - -
     - +7.5 (flow's reading)
     - 0
     - 0 (router)
     - 225 nets renamed, 0 cells to SLVT for setup, 1 for slew; hold cells 7.9% as route-sch-5
   * - ``signoff-slc-5``
     - ``rsv_slc``
     - full sign-off of route-slc-6
     - +8.2
     - -
     - +4.0
     - 0
     - pass
     - SIGNOFF PASS (27 checks); figures equal signoff-slc-4
   * - ``signoff-sch-11``
     - ``rsv_sch``
     - full sign-off of route-sch-6
     - +17.6
     - -
     - +4.5
     - 0
     - pass
     - SIGNOFF PASS (26 checks); figures equal signoff-sch-10
   * - ``route-top-15``
     - ``rsv_top``
     - the top from synthesis on views with earliest and latest arcs, ECO without partition margins and with tap lateness measured in the run
     - +14.3 (ECO's reading)
     - -
     - -2.4 (ECO's reading, u_sch/wr_credit[7])
     - 0
     - 0 (router)
     - 27,588 cells, 3,574 hold cells (13.0%); 249 ECO delay cells, none on paths from a partition; 3 pad stages off
   * - ``view-check-15``
     - all
     - view check on route-top-15 and its views, both modes, SS and FF
     - +17.1 (slice pins, view minus flat)
     - -
     - +57.7 (SS, view minus flat)
     - -
     - -
     - FAIL: pin slack property misses the views' earliest arcs; lumped clock pin capacitance about 10 ps optimistic for hold out of a slice
   * - ``route-slc-7``, ``route-sch-7``
     - partitions
     - make signoff on a clean clone of a3347ef: both partitions from the RTL
     - -
     - -
     - -
     - 0
     - 0 (router)
     - same databases as route-slc-6 and route-sch-6 (same ECO log lines and sign-off figures)
   * - ``try-slc``, ``try-sch``
     - partitions
     - sign-off of route-slc-7 and route-sch-7 in that make signoff
     - +8.2 / +17.6
     - -
     - +4.0 / +4.5
     - 0
     - pass
     - SIGNOFF PASS (26 and 25 checks, lock N/A)
   * - ``try-slc-b``, ``try-sch-b``
     - partitions
     - revision B respins and sign-off in that make signoff
     - +9.4 / +17.4
     - -
     - +5.0 / +4.3
     - 0
     - pass
     - SIGNOFF PASS (28 and 27 checks); figures equal clean-slc-b and clean-sch-b
   * - ``route-top-16``
     - ``rsv_top``
     - the top in that make signoff, on the bounded views, with the ECO keeping 20 ps of setup (a4fd203, pulled into the clone during global placement)
     - +14.3 (ECO's reading)
     - -
     - +1.7 (ECO's reading)
     - 0
     - 0 (router)
     - 27,593 cells, 3,579 hold cells (13.0%); 254 ECO delay cells, none on paths from a partition; 167 scan-feed buffers to BUFx12f SLVT; 3 pad stages off
   * - ``try-top``
     - ``rsv_top``
     - sign-off of route-top-16 in that make signoff
     - +14.3
     - -
     - +3.3
     - 0
     - pass
     - SIGNOFF PASS (28 checks, lock N/A); port skew 45.0 ps, clock slew 35.1 ps, IR 1.65%
   * - ``try-top-2``, ``try-top-b``
     - ``rsv_top``
     - after the stop: the top finished again from its routed database, and sign-off of both revisions
     - +14.3
     - -
     - +3.3
     - 0
     - pass
     - SIGNOFF PASS (29 and 30 checks, lock N/A)
   * - ``try-flat``
     - all
     - flat timing of revision A after the stop
     - +12.8
     - 0
     - +3.0 (SS), +4.4 (FF)
     - -
     - -
     - PASS in both modes at both corners
   * - ``try-flat-b``
     - all
     - flat timing of revision B (route-top-16's respin with the respun partitions), after the make signoff was stopped
     - +9.6
     - 0
     - +1.5 (SS), +5.4 (FF)
     - -
     - -
     - PASS in both modes at both corners
   * - ``try-view-b``
     - all
     - view check of revision B, same build
     - +17.2 (slice pins, view minus flat)
     - -
     - +57.9 (SS, view minus flat)
     - -
     - -
     - FAIL, as view-check-15
   * - ``route-slc-8``, ``route-sch-8``
     - partitions
     - make signoff on a clean clone of 22a2f93: a BUFx16f at each clock pin after the tree
     - +21.4 / +16.7 (ECO's reading)
     - -
     - +2.1 / +6.1 (ECO's reading)
     - 0
     - 0 (router)
     - clock pin lump 2.34 fF (18.0 without); revision B respins did not converge (SCH 4 misses after 9 attempts); stopped, buffer taken out
   * - ``route-slc-9``, ``route-sch-9``
     - partitions
     - make signoff on a clean clone of d2d1b7e: both partitions from the RTL
     - +14.9 / +18.2 (ECO's reading)
     - -
     - +2.5 / +7.5 (ECO's reading)
     - 0
     - 0 (router)
     - same 6_final.v as the trial of 67acbbb; hold cells 1.9% (slice), 7.9% (SCH) as route-slc-5 and route-sch-5; views with capacitance ranges
   * - ``try2-slc``, ``try2-sch``, ``try2-slc-b``, ``try2-sch-b``
     - partitions
     - sign-off of route-slc-9, route-sch-9 and their revision B respins in that make signoff
     - +8.2 / +17.6 / +9.4 / +17.4
     - -
     - +4.0 / +4.5 / +5.0 / +4.3
     - 0
     - pass
     - SIGNOFF PASS at all four; respins converged in 3 and 5 attempts
   * - ``route-top-17``
     - ``rsv_top``
     - the top in that make signoff, on views with capacitance ranges
     - +10.8 (ECO's reading)
     - -
     - -28.9 (ECO's reading, u_sch/wr_credit)
     - 0
     - stopped (DRT-1231 in the ECO's detailed routing)
     - 646 ECO delay cells planned, 26 on paths from a partition; 4 wr_credit hold misses with no delay cell that keeps 20 ps of setup; 7 pad stages off; no final database
   * - ``view-check-17``
     - all
     - view check outside make signoff on route-top-17's routed database before its hold cells
     - +24.2 (SCH pins, view minus flat)
     - -
     - +18.4 (SCH pins, SS)
     - -
     - -
     - FAIL; engine ports and slice scan_in pins failed as well, not traced
   * - ``route-slc-10``, ``route-sch-10``
     - partitions
     - make signoff of 547aad5 on a new machine, sign-off in both revisions
     - +8.2 / +17.6 / +9.4 / +17.4
     - -
     - +4.0 / +4.5 / +5.0 / +4.3
     - 0
     - pass
     - SIGNOFF PASS at all four, figures as in try2-*; respins converged (SCH 14, 8, 3, 1, 0; slice 16, 5, 0)
   * - ``route-top-18``
     - ``rsv_top``
     - the top in that make signoff, with BUFx12f drivers at SCH's wr_credit pins; sign-off in both revisions
     - -11.1 / -9.1 (revision B), scan_in[28] to u_slc3/scan_in[1]
     - -18.2 / -15.6
     - +3.2 (wr_credit[3])
     - 0
     - 0 (ECO routed at the first attempt)
     - SIGNOFF FAIL in both revisions (slack, port skew 57.7 ps); crossings pass; 99 ECO delay cells, 5 pad stages off (slc2 2, slc3 3)
   * - ``route-slc-11``, ``route-sch-11``
     - partitions
     - make signoff of a36907c on a new machine; sign-off in both revisions
     - +8.2 / +17.6 / +9.4 / +17.4
     - -
     - +4.0 / +4.5 / +5.0 / +4.3
     - 0
     - pass
     - SIGNOFF PASS at all four, figures as in route-slc-10 and route-sch-10
   * - ``route-top-19``
     - ``rsv_top``
     - that make signoff: the ECO caps tap pad removal by the setup into the slice and pads early port-register leaves
     - +0.8
     - 0
     - -0.25 (u_slc3/ret_data[3])
     - 0
     - 0 (router)
     - sign-off of revision A: slack FAIL on hold only, clocks PASS; 33 leaves padded, 1 pad stage off (slc2); make signoff stopped
   * - ``route-top-20``
     - ``rsv_top``
     - 7ec3e02: a second hold round (3 ps) on the rerouted wires
     - +0.8
     - 0
     - -5.97 (u_slc3/ret_data[228])
     - 0
     - 0 (router)
     - sign-off --only timing: slack FAIL, clocks PASS; a BUFx2 at the slice pin sharpened its slew and the view's hold requirement grew
   * - ``route-top-21``
     - ``rsv_top``
     - f703239 in a second folder: HB4xp67 only at slice pins in the second round; sign-off in both revisions
     - +0.8 / +0.8
     - 0
     - +4.1 / +2.4 (revision B)
     - 0
     - 0 (router)
     - SIGNOFF PASS in both revisions (29 and 30 checks), port skew 45.5 ps; 11 second-round cells (HB4xp67 at 4 slice pins); flat timing FAIL -20.7 ps on input port paths; view check FAIL
   * - ``route-top-22``
     - ``rsv_top``
     - 3ff9997's ECO in a second folder on the database of route-top-21 up to detailed routing
     - -
     - -
     - -
     - 0
     - -
     - cut off by the machine's shutdown in the ECO's detailed routing; its readings up to there equal route-top-23's
   * - ``route-slc-12``, ``route-sch-12``
     - partitions
     - make signoff of 3ff9997 on a clean clone on a new machine; sign-off in both revisions
     - +8.2 / +17.6 / +9.4 / +17.4
     - -
     - +4.0 / +4.5 / +5.0 / +4.3
     - 0
     - pass
     - SIGNOFF PASS at all four, every figure of runs/signoff.csv unchanged
   * - ``route-top-23``
     - ``rsv_top``
     - that make signoff: taps lose pad stages until the engine's mean is no later than the top's; sign-off in both revisions
     - +1.0 / +1.0
     - 0
     - +3.7 / +2.1 (revision B)
     - 0
     - 0 (router)
     - SIGNOFF PASS in both revisions, port skew 45.1 ps; 4 pad stages off (slc1 1, slc2 2, slc3 1), engine's mean +1.3 ps (SS) on the final wires; flat timing PASS in both revisions (+2.6 / +1.7 ps at SS); view check FAIL

Records
-------

- ``trial_synthesis.rst``: first cell counts and the choice of ``IQ_DEPTH``.
- ``throughput_4x.rst``: the read-ahead slot turnover and the 4-sample figure.
- ``short_reset.rst``: port outputs reopening after a reset of two cycles.
- ``partition_placement.rst``: first placements of the slice and SCH, and the
  slice's scan chains.
- ``slice_clock_tree_hold.rst``: the slice's clock tree stopped on hold
  buffers.
- ``sch_route.rst``: SCH routed to GDS, and its first sign-off run.
- ``slice_route_pin_access.rst``: the slice's detailed routing stopped at the
  mirrored bank's pins.
- ``top_outline_placement.rst``: top placements on outline views of the
  partitions.
- ``top_placement.rst``: the top placed on the partitions' placed views.
- ``top_route_early.rst``: the top's clock tree on placed views, and the
  west strip's overflow that widened it to 40 um.
- ``sch_fixes_after_signoff.rst``: the causes of SCH's four sign-off misses
  and their fixes.
- ``sch_signoff_pass.rst``: SCH rebuilt, routed and signed off.
- ``top_route_strip.rst``: the top's clock tree on clock-tree views and its
  global routing on the 40 um strip.
- ``slice_signoff.rst``: the slice's two sign-off runs and its figures.
- ``top_decoder_stage.rst``: the decoder's response stage, which takes the
  command pins' decode out of the response queue's control.
- ``top_clock_tree.rst``: the top on routed partition views, and the clock
  tree's spread that sets its hold and skew.
- ``top_route.rst``: the top routed to GDS, its first sign-off run and the
  own checks on it.
- ``scan_reorder.rst``: scan chains cut again after the tree, by clock
  leaf.
- ``top_clock_own_tree.rst``: the top's own clock spine, the landing taps and
  the leaf balance.
- ``partition_closure.rst``: both partitions rebuilt, the timing ECO and
  their sign-off runs.
- ``top_route_4.rst``: the top on the final partitions, its global-route
  timing and its partial sign-off run.
- ``top_ir_drop.rst``: the top's grid stopped short of the rows' halo and
  the static drop it caused.
- ``top_rtl_comparison.rst``: the top's unpartnered reset copies in the RTL
  comparison.
- ``sch_route_4.rst``: SCH rebuilt with a slew margin, and signed off.
- ``top_clock_regions.rst``: the top's clock tree by region, its trials at
  the tree and at global routing.
- ``top_route_5.rst``: the top on the regional tree, routed, and its
  partial sign-off run.
- ``respin_revision_b.rst``: the spacing misses next to held nets, the
  respins that complete and revision B's sign-off of both partitions.
- ``top_grid_partition_nodes.rst``: the top's grid sized on the slices'
  supply nodes, from drop trials on ``route-top-5``'s database.
- ``top_route_6.rst``: the top with split leaves and the resized grid, and
  its full sign-off run.
- ``top_gate_taps.rst``: the clock gates made taps of the spine, with
  two-stage branches.
- ``top_route_7.rst``: the partitions rebuilt and signed off again, the top
  on the gate taps, its sign-off runs and the hold trials.
- ``top_route_11.rst``: the top's timing ECO on the routed database, its
  sign-off pass, the slices' routed clock arrivals behind flat timing, and
  the late slice taps' pads taken off in ``route-top-12``.
- ``release_1_0.rst``: ``make signoff`` on a clean clone of the release
  commit, what ran by hand in it and why, and the verdicts.
- ``top_route_13.rst``: why the partitions' views read their edges better
  than flat timing, and the top ECO with partition margins
  (``route-top-13``).
- ``clean_signoff_4b44218.rst``: one ``make signoff`` on a clean clone of
  ``4b44218``, with the margins on and the scan feeds upsized
  (``route-top-14``): sign-off passes at every level in both revisions and
  flat timing passes.
- ``view_bounds.rst``: views with earliest and latest arcs and checks from
  the worse capture clock, the top's ECO without margins, the view check
  and why it still fails (``route-top-15``).
- ``release_1_1_attempt.rst``: ``make signoff`` on a clean clone toward
  release 1.1, and its verdicts.
- ``view_capacitance.rst``: the view check's pin slack without CRPR, the
  views' capacitance ranges, the clock pin buffer taken out again, and
  ``make signoff`` on a clean clone of ``d2d1b7e``.
- ``credit_drivers_547aad5.rst``: fixed drivers at SCH's ``wr_credit``
  pins, the narrowed crossing entry, SCH's new CI steps and ``make
  signoff`` of ``547aad5`` (``route-top-18``), whose top fails on the
  slice taps that its ECO shortened.
- ``port_skew_f703239.rst``: the top's ECO keeps the slice taps that the
  setup into the slice cannot spare, pads early port-register leaves and
  runs a second hold round (``route-top-19`` to ``route-top-21``).
- ``engine_mean_3ff9997.rst``: slice taps lose pad stages until the
  engine's mean clock arrival is no later than the top's, and one ``make
  signoff`` on a clean clone of ``3ff9997`` (``route-top-23``).

Layout pictures of the placed levels are ``rsv_top_placed.png``,
``rsv_slc_placed.png`` and ``rsv_sch_placed.png``, and of the routed
partitions and the top ``rsv_slc_routed.png``, ``rsv_sch_routed.png`` and
``rsv_top_routed.png`` (the top's from ``route-top-23``, the flow's own
picture of the final routing).
``rsv_top_clocks.png`` shows the top's clock nets of ``route-top-16``.
