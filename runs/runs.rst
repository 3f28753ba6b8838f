Runs
====

One row per run that decided something. Figures are at the SS corner for setup and the FF corner for hold, in ps unless marked. The record of each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_first_synthesis.rst`` (7 banks)
     - bb70e64
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 18,884 with macros
   * - ``02_first_placement.rst``
     - 9786faf
     - global placement
     - -350.6
     - -96.5 ns
     - -15.5, ideal clocks
     - RUDY 167% worst, 5.67% of bins over 100%
     - not routed
     - 8,310 cells and taps, 12,016 macros
   * - ``03_rtl_timing_at_placement.rst``
     - 7448ccb
     - global placement (CI)
     - -39.4
     - -0.31 ns
     - not judged, ideal clocks
     - RUDY 136% worst, 3.03% of bins over 100%
     - not routed
     - 7,889 cells and taps, 12,016 macros
   * - ``04_backend_trial.rst``
     - earlier snapshot
     - repair after global route (stopped)
     - -41.6 after the tree
     - -3.47 ns after the tree
     - +13.1 (FF), +16.2 (SS)
     - 0 gcells
     - not routed in detail
     - 79,639 standard cells
   * - ``05_first_full_pass.rst``
     - c043da6 (RTL f6719dd)
     - GDS and the whole sign-off
     - -267.2, extracted
     - -18.0 ns
     - -11.5 (FF), -0.3 (SS)
     - 0 gcells
     - 5 routing violations, DRC deck clean, LVS clean
     - 8,573 cells, 12,016 macros
   * - ``06_match_loop_closure.rst``
     - 0c8343c, views and sign-off 0dcdf59 (RTL 94aab6b)
     - GDS, the whole sign-off and the release run (SIGNOFF FAIL, 27 checks passing), release 1.0
     - -105.6, extracted
     - -2.1 ns
     - -6.9 (FF), +9.9 (SS)
     - 0 gcells
     - no routing violation, DRC deck clean, LVS clean
     - 8,714 cells, 12,016 macros
   * - ``07_eco.rst``
     - ECO stage 523e6bb on run 06's routed database (07a swaps only, 07b edits and a new detailed route, 07c 07b's routes and the committed swap stage), release 1.1
     - the ECO stage, GDS and the whole sign-off (07b: SIGNOFF OPEN, 26 checks passing; open: hold on input ports, electrical, clocks)
     - +10.4, extracted (07c)
     - 0
     - +1.4 (FF), +15.7 (SS); sign-off -9.8 at FF on input ports
     - 0 gcells
     - no routing violation after the ECO's detailed route, DRC on 75 of 374 windows and LVS pass
     - 8,725 cells (07b), 12,016 macros
   * - ``08_eco_order.rst`` (08a)
     - swap stage 429095f on run 07b's ECO routes
     - the swap stage, fill and sign-off's slack, clocks and electrical checks
     - +11.2, extracted
     - 0
     - -4.3 (FF) on the flow's timing in sign-off's order; sign-off -5.6 at FF on 4 input-port endpoints
     - 0 gcells
     - run 07b's routes, unchanged
     - 8,725 cells, 12,016 macros
   * - ``08_eco_order.rst`` (08b)
     - ECO stage 8212470 on run 06's routed database
     - the ECO stage, fill and sign-off's slack, clocks and electrical checks (electrical passes; hold and port skew open)
     - +6.6, extracted
     - 0
     - -26.2 (FF), +5.5 (SS); sign-off -26.2 at FF on 20 endpoints
     - 0 gcells
     - no routing violation after the ECO's detailed route
     - 8,738 cells (own count of standard-cell area; 73,365 cells), 12,016 macros
   * - ``08_eco_order.rst`` (08c)
     - ECO stage eb2df9a on run 06's routed database, release 1.2
     - the ECO stage, GDS and the whole sign-off (SIGNOFF FAIL, 28 checks passing; failed: clocks, clock-pin slew at TT on 9 pins)
     - +9.4, extracted
     - 0
     - +0.5 (FF), +5.4 (SS); sign-off's hold items pass
     - 0 gcells
     - no routing violation after the ECO's detailed route, DRC on 75 of 374 windows and LVS pass
     - 8,737 cells, 12,016 macros
   * - ``09_clock_leaf.rst`` (09a)
     - ECO stage 6e585bd on run 06's routed database, release 1.3
     - the ECO stage, GDS and the whole sign-off (SIGNOFF PASS, 29 checks passing)
     - +13.0, extracted
     - 0
     - +1.4 (FF, sign-off), +9.9 (SS); every hold item passes
     - 0 gcells
     - no routing violation after the ECO's detailed route, DRC on 75 of 374 windows and LVS pass
     - 8,738 cells, 12,016 macros
   * - ``09_clock_leaf.rst`` (09c)
     - 906be38, one ``make signoff ROUTE_MISSED_TIMING=1`` in a clean clone
     - synthesis to GDS, the whole sign-off (SIGNOFF PASS, 29 checks passing) and the own checks (pass)
     - +13.0, extracted
     - 0
     - +1.4 (FF, sign-off), +9.9 (SS); every hold item passes
     - 0 gcells
     - no routing violation after the ECO's detailed route, DRC on 75 of 374 windows and LVS pass
     - 8,738 cells, 12,016 macros
   * - ``10_clock_targets.rst``
     - 740000c, ``make finish views ROUTE_MISSED_TIMING=1`` (release 1.3 rebuilt), then ``make clock-targets`` at 12894ef and after
     - GDS and views (byte for byte ``release/``); group spread 40.0 ps and match loop skew 140.2 ps at SS, both missed
     - +13.0, extracted
     - 0
     - +2.2 (FF, final report), +9.9 (SS)
     - 0 gcells
     - not run (no sign-off run)
     - 8,738 cells, 12,016 macros
   * - ``11_route_repair.rst``
     - c3fe739 to the ECO's detailed route, 550dce2 from its swaps (comment-only change between); make in one build folder, no flag
     - synthesis to GDS and views (release 1.4), the whole sign-off (SIGNOFF PASS, 29 checks passing) and the own checks (pass), then ``make signoff`` at def7a23 in the same folder (SIGNOFF PASS, 30 with the record check; own checks pass); group spread 40.9 ps and match loop skew 139.3 ps at SS, both missed
     - +14.1, extracted (+3.5 on global routes after their repair, -14.6 extracted before the ECO)
     - 0
     - +1.9 (FF, sign-off), +15.1 (SS); every hold item passes
     - 0 gcells
     - 0 routing violations after 10 iterations, and after 15 in the ECO's route; DRC on 75 of 374 windows and LVS pass
     - 8,739 cells, 12,016 macros
