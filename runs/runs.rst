Runs
====

The table below lists every flow run that decided something, newest last.
Timing is at the SS corner with 5% derates and the specification's
uncertainty. Before the clock tree, clocks are ideal and hold is indicative
only. Overflow and DRC count are blank where the run stopped before global or
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `rae_engine-synth-1`_
     - 98661b2
     - synthesis
     -
     -
     -
     -
     -
     - 44,061 cells
   * - `rae_engine-place-1`_
     - 98661b2
     - placement
     - 0
     - 0.000
     - +11.7
     -
     -
     - 24,012 um2 core, 50.9%
   * - `rae_cluster-place-1`_
     - 53be27a
     - placement
     - -1023
     - -597
     - +27
     -
     -
     - 798 x 319 um die, band 17.7%

   * - `rae_cluster-place-2`_
     - 433654b
     - placement
     - -2.4
     - -0.004
     - +27.8
     -
     -
     - 798 x 319 um die, band 14.9%

   * - `rae_engine-backend-1`_
     - c25043b
     - routed, GDS, sign-off
     - +5.9
     - 0.000
     - +4.9 (FF)
     - 0
     - 0
     - 24,011 um2 core, 50.1%

   * - `rae_cluster-place-3`_
     - 3215ab4
     - placement, engine view
     - -171.5
     - -23.7
     - +28.5
     -
     -
     - 798 x 319 um die

   * - `rae_engine-rtl-1`_
     - 02d7a6d
     - RTL comparison
     -
     -
     -
     -
     -
     - 11,137.7 um2 synthesized
   * - `rae_engine-backend-2`_
     - d9b3d5c
     - routed, GDS
     - -20.8
     - -0.041
     - +1.5 (FF)
     - 0
     - 0
     - 183 x 124.74 um, 54.2%
   * - `rae_cluster-place-4`_
     - d9b3d5c
     - placement, engine view
     - -84.8
     - -0.87
     -
     -
     -
     - 758 x 314 um die, band 15.7%
   * - `rae_engine-backend-3`_
     - d9b3d5c
     - routed, GDS, sign-off
     - -47.1 (sign-off)
     - -1.47 (flow)
     - +4.3 (FF)
     - 0
     - 0
     - 183 x 124.74 um, 54.2%
   * - `rae_cluster-cts-1`_
     - 94566cb
     - clock tree
     - -222.9
     - -41.2
     - -31.6 (FF)
     -
     -
     - 10,280 hold buffers
   * - `rae_cluster-route-1`_
     - addccda
     - global route, stopped
     -
     -
     -
     - 22,202 (probe)
     -
     - 758 x 314 um die
   * - `rae_cluster-place-5`_
     - 41bd115
     - placement, engine view
     - -222.9
     - -4.74
     -
     -
     -
     - 758 x 314 um die, band 15.9%
   * - `rae_cluster-cts-2`_
     - 41bd115
     - clock tree
     - -347.8
     - -22.2
     - +3.3 (FF)
     - 440 (probe, attempt 1)
     -
     - 4,762 hold buffers
   * - `rae_cluster-route-2`_
     - 41bd115
     - global route, stopped
     -
     -
     -
     - 1,836
     -
     - 758 x 314 um die
   * - `rae_cluster-cts-3`_
     - 02303af
     - clock tree
     - -293.0
     - -11.0
     - +3.3 (FF)
     -
     -
     - 5,406 hold buffers
   * - `rae_cluster-route-3`_
     - c3a144c
     - global route, repaired, rerouted
     - -365.9
     - -21.2
     - -27.5 (FF)
     - 0, then 304
     -
     - 729 hold buffers

   * - `rae_cluster-ir-1`_
     - e9ffabb
     - drop analysis on the tree database
     -
     -
     -
     -
     -
     - cells 18.1 to 8.3 mV

   * - `rae_cluster-route-4`_
     - b5cd5c2
     - global route, detailed route stopped in round 53
     - -235.6 (global route)
     - -5.9
     - -13.1 (FF)
     - 0
     - 1 (round 30 on)
     -

   * - `make-signoff-1`_
     - 7605916
     - both levels routed, GDS, sign-off verdicts (engine OPEN, cluster FAIL)
     - -69.3 (engine), -208.8 (cluster)
     - -3.58 (engine), -26.57 (cluster)
     - +6.8 (engine), -35.1 (cluster)
     - 0
     - 0 (engine), 29 (cluster)
     - engine 5,938.9 um2 cells, cluster 7,387.1 um2
   * - `rae_engine-eco-1`_
     - d22234a
     - ECO on the routed engine of make-signoff-1, final stage
     - -42.5
     - -1.02
     - +6.0 (FF)
     -
     - 0
     - 44 cells resized, 1 buffer
   * - `rae_cluster-eco-1`_
     - d22234a
     - ECO on the routed cluster of make-signoff-1, stopped in its route
     - -17.3 (repair's estimate)
     -
     - +4.0 (repair's estimate)
     - 0 (full global route)
     -
     - 1,257 hold buffers, 228 slew buffers
   * - `rae_engine-backend-4`_
     - fbe6c97
     - engine of the registered credits and configuration inputs, sign-off
     - +10.2
     - 0
     - +2.6 (FF)
     - 0
     - 0
     - 6,024 um2 cells, 54.6%
   * - `rae_cluster-route-5`_
     - 73f5f31
     - cluster of the current RTL, routed, final stage, sign-off
     - -166.1
     - -16.50
     - -27.6 (FF)
     - 0
     - 0
     - 515 hold buffers at the tree
   * - `make-signoff-2`_
     - e485c65
     - both levels from a clean checkout, GDS, sign-off verdicts (engine PASS, cluster OPEN)
     - +10.2 (engine), -207.0 (cluster)
     - 0.00 (engine), -14.53 (cluster)
     - +2.6 (engine), -24.0 (cluster)
     - 0
     - 0
     - engine 6,024.0 um2 cells, cluster 7,050.1 um2
   * - `rae_cluster-route-6`_
     - bc20c55
     - cluster tree with local end-block trees and balanced gates, routed; ECO with full reroute, final
     - -188.1 (routed), -242.0 (after the ECO)
     - -13.60 (routed), -21.08 (after the ECO)
     - -19.2 (FF, routed), -13.8 (after the ECO)
     - 0
     - 1 (route), 0 (ECO)
     - spine register spread 69.9 ps at SS (110.2 before)
   * - `rae_cluster-grt-1`_
     - bc20c55
     - global routes of route-6's tree database with layer settings
     - -61.03 (band cut)
     - -2.21
     -
     - 0
     -
     - long port links 21% on M2 (80% before)
   * - `rae_engine-backend-5`_
     - cf175f0
     - engine with balanced SRAM clocks and 40 ps hold budgets, final; not taken
     - -22.6
     - -0.08
     - -24.0 (FF)
     - 0
     - 0
     - engine sink spread 45 ps at the tree (94 before)
   * - `rae_engine-backend-6`_
     - f96c999
     - engine with the hold budgets, banks at a 45 ps lead, final, sign-off (FAIL)
     - -3.7
     - -0.02
     - -4.1 (FF)
     - 0
     - 0
     - 6,154.5 um2 cells; 2,758 hold buffers at the tree
   * - `rae_cluster-route-7`_
     - d31b050
     - reset stages, link layers, first repeaters, port beside the hub; routed, final, sign-off (OPEN)
     - -97.1
     - -4.95
     - -27.3 (FF)
     - 0
     - 147 (trunk rule)
     - spine register spread 32.0 ps at the tree
   * - `make-signoff-3`_
     - bc29e37
     - both levels from a clean checkout, GDS, sign-off verdicts (both FAIL); release 1.0
     - -6.3 (engine), -86.5 (cluster)
     - -0.04 (engine), -1.97 (cluster)
     - -3.2 (engine), -5.6 (cluster)
     - 0
     - 0
     - engine 6,142.7 um2 cells, cluster 7,095.1 um2
   * - `rae_cluster-route-8`_
     - 3e592eb
     - wide trunk, clock trim and second slew pass from route-7's placement; routed, ECO, final
     - -42.5
     - -0.60
     - -25.8 (FF)
     - 0
     - 0
     - spine registers 545.9 to 592.0 ps at SS; 94 slew pins
   * - `rae_engine-eco-2`_
     - 3e592eb
     - engine ECO at 25 ps setup margin with hold repair, on make-signoff-3's routed engine, final
     - -6.4
     - -0.04
     - -0.5 (FF)
     - 0
     - 0
     - worst setup path unchanged; engine flops spread 70.2 ps at SS
   * - `rae_cluster-eco-2`_
     - 3e592eb
     - ECO with the clock trimmed on extracted wires, on route-7's routed database, final
     - -16.2
     - -0.23
     - -36.3 (FF)
     - 0
     - 130 (trunk rule)
     - spine register spread 42.7 ps at SS (99.1 without the trim)

   * - `rae_engine-backend-7`_
     - f1d904d
     - displaced tree buffers beside their loads, M7 ceiling; from make-signoff-3's placement to GDS, sign-off (PASS but for the stale pending row)
     - +6.2
     - 0.00
     - +7.4 (FF)
     - 0
     - 0
     - 6,117.3 um2 cells; flops spread 34.2 ps at SS after routing (70.2 before)

   * - `make-signoff-4`_
     - cb69fc4
     - both levels from a clean checkout with the clock trim; engine as make-signoff-3 (OPEN); cluster stopped at the ECO's fill (DPL-0033)
     - -6.3 (engine)
     - -0.04 (engine)
     - -3.2 (engine)
     - 0
     -
     - engine identical to make-signoff-3's
   * - `rae_engine-backend-8`_
     - f1d904d
     - engine with a 525 ps core-input budget, from backend-7's placement to GDS, sign-off (FAIL)
     - -20.4
     - -0.41
     - +7.4 (FF)
     - 0
     - 0
     - not taken; ECO's route stopped once on DRT-1231
   * - `rae_cluster-route-9`_
     - a2a7f12
     - tree to GDS with backend-7's engine, clock trim, strong ECO buffers; timing and electrical sign-off (OPEN)
     - -56.5
     - -0.61
     - -16.1 (FF)
     - 0
     - 0
     - spine registers 552.3 to 598.2 ps at SS; 53 slew pins
   * - `rae_cluster-place-6`_
     - 4c7d471
     - inbound link repeaters; placement and a global-route probe, ideal clocks
     - -24.7
     - -0.25
     -
     - 0
     -
     - slew misses on the global route 7 -> 0

   * - `rae_cluster-eco-3`_
     - 4c7d471
     - ECO, final and GDS on make-signoff-4's routed cluster; timing and electrical sign-off (OPEN)
     - -53.7
     - -1.29
     - -9.8 (FF)
     - 0
     - 0
     - 19 slew pins; spine registers 538.1 to 607.8 ps at SS

   * - `make-signoff-5`_
     - 58b9cd7
     - clean run, both levels to GDS, sign-off and own checks; engine SIGNOFF PASS, cluster SIGNOFF OPEN (slack, electrical)
     - -45.7
     - -1.30
     - -18.9 (FF)
     - 0
     - 0
     - 18 slew pins; check-flat, check-clocks and check-trunk fail

   * - `rae_engine-backend-9`_
     - ae04d88
     - engine with 75 ps of core-input setup headroom in its hold repairs, from backend-7's placement to GDS; timing sign-off (PARTIAL, all pass)
     - +9.0
     - 0.000
     - +7.5 (FF)
     - 0
     - 0
     - core_cmd_valid arc 269.0 to 214.2 ps, core_ls_valid 218.3 to 227.1 ps

   * - `rae_engine-backend-10`_
     - ae04d88
     - backend-9's routed engine with 100 ps of core-input headroom, repair to GDS; timing sign-off (PARTIAL, all pass)
     - +9.8
     - 0.000
     - +4.4 (FF)
     - 0
     - 0
     - not taken: core_ls_valid arc 228.9 ps (hold buffers on its input)

   * - `rae_cluster-route-10`_
     - ae04d88
     - cluster with backend-9's engine, the ECO's hold mend and the inbound repeaters, placement to GDS; slack and electrical sign-off (OPEN)
     - -24.4
     - -0.18
     - +5.6 (FF)
     - 0
     - 0
     - core_ls_valid -2.9 ps; 24 slew pins at SS, 21 at FF

   * - `rae_cluster-route-11`_
     - e4a9bd9
     - cluster with the hub's pop select, the spine balanced at -15 ps and a 20% ECO slew margin, synthesis to GDS; slack and electrical sign-off (OPEN), flat checks
     - +2.6
     - 0.000
     - -0.7 (FF)
     - 0
     - 0
     - 3 slew pins at SS; flat -11.3 ps (core_ls_valid); skew 128.0 ps

   * - `rae_cluster-eco-4`_
     - e4a9bd9
     - ECO with a 20 ps hold mend and a 30% slew margin on route-11's routed database, to GDS; flow's report only
     - -469.0
     - -2.96
     - +2.8 (FF)
     - 0
     - 0
     - not taken: stacked mend cells on engine 3's core inputs; 23 slew misses

   * - `make-signoff-6`_
     - 1cb440c
     - clean run, both levels to GDS, sign-off and own checks; engine SIGNOFF PASS, cluster SIGNOFF OPEN (slack, electrical)
     - -24.4
     - -0.18
     - +5.6 (FF)
     - 0
     - 0
     - 24 slew pins at SS; check-flat, check-clocks and check-trunk fail

   * - `rae_engine-backend-11`_
     - 5a3596c
     - make-signoff-6's repaired engine, ECO with the core inputs' surplus hold delay taken off, to GDS; timing and electrical sign-off (PARTIAL, all pass)
     - +9.0
     - 0.000
     - +6.9 (FF)
     - 0
     - 0
     - taken: longest core-input setup arc 227.1 to 208.1 ps

   * - `rae_cluster-touch-1`_
     - 5a3596c
     - touch stage (second ECO round, incremental reroute) on make-signoff-6's cluster, final stage; slack and electrical sign-off
     - -3.0
     - -0.006
     - +5.5 (FF)
     - 0
     - 0
     - taken: slew pins 24/19/21 to 4/0/0 (SS/TT/FF); hub FIFO paths met

   * - `make-signoff-7`_
     - 7bf3716
     - clean run, both levels to GDS, sign-off and own checks; engine SIGNOFF PASS, cluster SIGNOFF OPEN (slack, electrical)
     - -21.9
     - -0.17
     - -1.9 (FF)
     - 0
     - 0
     - 44 slew pins at SS (the 60 um inbound rule's repeaters); check-flat and check-clocks fail

   * - `rae_cluster-route-12`_
     - 5a3596c
     - make-signoff-7's routed cluster, ECO and touch stage with rae_engine-backend-11's engine, to GDS; slack and electrical sign-off
     - +3.8
     - 0.000
     - +4.8 (FF)
     - 0
     - 730 (touch stage's detailed route)
     - setup and hold met in sign-off; 40 slew pins at SS on the held inbound nets; touch mend fault fixed (84ad178); touch route fell back to a full reroute (DRT-1231)

   * - `make-signoff-8`_
     - f715b34
     - clean run, stopped by hand at the engine's route repair
     -
     -
     -
     -
     -
     - stopped: the cluster ECO's clock trim of this commit leaves bypassed buffers with open outputs (found in rae_cluster-route-13)

   * - `rae_cluster-route-13`_
     - f715b34 + change
     - route-12's routed cluster, ECO with the hub's clock gates trimmed and the spine aimed at the engine's latency at the tap's drive; stopped in its detailed route (DRT-0222)
     -
     -
     -
     -
     -
     - taken: the trim (spine spread at SS 130.6 to 32.9 ps on the flow's report); fault: the engine's bypass_buffer replaced the cluster's

   * - `rae_engine-backend-12`_
     - f715b34 + change
     - rae_engine-backend-11's placement, outputs held 40 ps more, to GDS; timing and electrical sign-off (PARTIAL, all pass)
     - +6.1
     - 0.000
     - +5.2 (FF)
     - 0
     - 0
     - taken: link_out_flit[66] changes at 234.2 ps against 180.5 ps at FF

   * - `rae_cluster-route-14`_
     - 64fc926 (before its mend and DRT-1231 fixes)
     - route-12's routed cluster, ECO with the gates' trim and the spine aimed at flops_at_tap, touch, to GDS; slack and electrical sign-off; flat checks with two engines
     - -78.1
     - -0.144
     - +1.5 (FF)
     - 0
     - 484 (touch stage's detailed route)
     - taken: flat insertion met at every corner, skew at SS 151.9 to 108.9 ps; every electrical limit met; setup misses only behind four misplaced mend cells (fixed)

   * - `rae_cluster-touch-2`_
     - 05273ee
     - route-14's ECO result, touch stage with the clock trim; stopped by hand in its detailed route
     -
     -
     -
     -
     - 3,638 (first round of the third restart)
     - not taken: the touch's trim (three DRT-1231 stops on other pins, 3,524 violations in the incremental route's first round)

   * - `rae_engine-eco-3`_
     - cf80054 + change
     - make-signoff-9's engine route repair, ECO with the port buffer's cell at the outputs, final stage
     - -0.1
     - 0.000
     - +9.4 (FF, outputs)
     - 0
     - 0
     - taken: outputs' setup at SS +5.6 ps on average, hold at FF -1.2 ps at worst (10 fF model)

   * - `rae_engine-backend-13`_
     - 9a1995c + change
     - synthesis to final, sink flag off the grant path and port buffer cells at the outputs; no sign-off
     - +15.2
     - 0.000
     - +6.6 (FF)
     - 0
     - 373 (ECO's detailed route after DRT-1231)
     - taken: the flag's path (make-signoff-9: -0.1 ps); layout not clean, the ECO's route stalled after a DRT-1231 retry

   * - `make-signoff-9`_
     - cf80054
     - clean run, both levels to GDS, sign-off at both levels and own checks
     - -0.3 (engine -0.1)
     - 0.000
     - +5.9 (FF; engine +5.8)
     - 0
     - 891 (touch stage's detailed route)
     - open: setup 0.1 and 0.3 ps, flat skew at SS 116.1 ps, port budgets at SS; hold, electrical, insertion met; the touch's DRT-1231 retry left 891 violations

   * - `rae_cluster-touch-3`_
     - 3b18c22 + change
     - make-signoff-9's ECO result, touch stage with every wire routed again, final stage; slack, electrical and routing sign-off
     - -7.0
     - -0.007
     - -0.5 (FF)
     - 0
     - 0
     - taken: the touch's route ends clean (make-signoff-9: 891 violations); one setup and one hold endpoint miss

   * - `rae_engine-mend-1`_
     - aa026e8 + change
     - make-signoff-10's engine ECO result, threshold swaps on the routed database
     - +6.3
     - 0.000
     - +8.1 (FF)
     - 0
     - 0
     - taken: two swaps mend the setup miss (-3.3 ps); the slew miss of one 104-load net stays (339.6 ps at FF, limit 320)

   * - `rae_engine-touch-1`_
     - fa37e72
     - make-signoff-10's engine ECO result, touch round, swaps, final stage, views; sign-off
     - +12.4
     - 0.000
     - +8.7 (FF)
     - 0
     - 0
     - taken: every engine sign-off check passes (drc, lvs and slack in a second run after the GDS was streamed in place)

   * - `make-signoff-10`_
     - 636d6be to ee53995
     - both levels to GDS with the final engine of rae_engine-touch-1, sign-off at both levels and own checks (hand composition)
     - +15.1 (engine +12.4)
     - 0.000
     - +8.6 (FF; engine +8.7)
     - 0
     - 0
     - SIGNOFF PASS at both levels; own checks open: port budgets at SS, flat skew at SS 116.0 ps, two trunk nets under 95 % on M6 and M7

   * - `make-signoff-11`_
     - d49b043
     - clean run, both levels to GDS, sign-off at both levels and own checks
     - -1.3 in the flow, +8.7 in the sign-off (engine +4.9)
     - 0.000
     - +5.8 (FF; engine +3.0)
     - 0
     - 0
     - SIGNOFF PASS at both levels from one clean run; own checks open: port budgets at SS, flat skew at SS 102.8 ps

   * - `make-signoff-12`_
     - a4bb878, restarted at 947c71f
     - clean run, both levels to GDS, sign-off at both levels and own checks; the cluster not finished in the record
     - engine +16.2 in the flow, +4.9 in the sign-off; cluster -40.8 after the tree stage
     -
     - engine +3.0 (FF)
     -
     -
     - engine SIGNOFF PASS with the bench of the network port's mend; cluster layout and sign-off not finished

   * - `make-signoff-13`_
     - ccb794b
     - clean run, both levels to GDS, sign-off at both levels and own checks
     - +7.9 in the flow, +12.3 in the sign-off (engine +4.9)
     - 0.000
     - +6.1 (FF; engine +3.0)
     - 0
     - 0
     - SIGNOFF PASS at both levels from one clean run with the network port's credit mend; own checks open: port budgets at SS (engine 0 -20.8 ps, engine 7 -1.3 ps); flat skew met at SS (94.8 ps)

.. _rae_engine-synth-1: rae_engine-synth-1.rst
.. _rae_engine-place-1: rae_engine-place-1.rst
.. _rae_cluster-place-1: rae_cluster-place-1.rst
.. _rae_cluster-place-2: rae_cluster-place-2.rst
.. _rae_engine-backend-1: rae_engine-backend-1.rst
.. _rae_cluster-place-3: rae_cluster-place-3.rst
.. _rae_engine-rtl-1: rae_engine-rtl-1.rst
.. _rae_engine-backend-2: rae_engine-backend-2.rst
.. _rae_cluster-place-4: rae_cluster-place-4.rst
.. _rae_engine-backend-3: rae_engine-backend-3.rst
.. _rae_cluster-cts-1: rae_cluster-cts-1.rst
.. _rae_cluster-route-1: rae_cluster-route-1.rst
.. _rae_cluster-place-5: rae_cluster-place-5.rst
.. _rae_cluster-cts-2: rae_cluster-cts-2.rst
.. _rae_cluster-route-2: rae_cluster-route-2.rst
.. _rae_cluster-cts-3: rae_cluster-cts-3.rst
.. _rae_cluster-route-3: rae_cluster-route-3.rst
.. _rae_cluster-ir-1: rae_cluster-ir-1.rst
.. _rae_cluster-route-4: rae_cluster-route-4.rst
.. _make-signoff-1: make-signoff-1.rst
.. _rae_engine-eco-1: rae_engine-eco-1.rst
.. _rae_cluster-eco-1: rae_cluster-eco-1.rst
.. _rae_engine-backend-4: rae_engine-backend-4.rst
.. _rae_cluster-route-5: rae_cluster-route-5.rst
.. _make-signoff-2: make-signoff-2.rst
.. _rae_cluster-route-6: rae_cluster-route-6.rst
.. _rae_cluster-grt-1: rae_cluster-grt-1.rst
.. _rae_engine-backend-5: rae_engine-backend-5.rst
.. _rae_engine-backend-6: rae_engine-backend-6.rst
.. _rae_cluster-route-7: rae_cluster-route-7.rst
.. _rae_cluster-eco-2: rae_cluster-eco-2.rst
.. _rae_engine-eco-2: rae_engine-eco-2.rst
.. _make-signoff-3: make-signoff-3.rst
.. _rae_cluster-route-8: rae_cluster-route-8.rst
.. _rae_engine-backend-7: rae_engine-backend-7.rst
.. _make-signoff-4: make-signoff-4.rst
.. _rae_engine-backend-8: rae_engine-backend-8.rst
.. _rae_cluster-route-9: rae_cluster-route-9.rst
.. _rae_cluster-place-6: rae_cluster-place-6.rst
.. _rae_cluster-eco-3: rae_cluster-eco-3.rst
.. _rae_engine-backend-9: rae_engine-backend-9.rst
.. _rae_engine-backend-10: rae_engine-backend-10.rst
.. _make-signoff-5: make-signoff-5.rst
.. _rae_cluster-route-10: rae_cluster-route-10.rst
.. _rae_cluster-route-11: rae_cluster-route-11.rst
.. _rae_cluster-eco-4: rae_cluster-eco-4.rst
.. _make-signoff-6: make-signoff-6.rst
.. _rae_engine-backend-11: rae_engine-backend-11.rst
.. _rae_cluster-touch-1: rae_cluster-touch-1.rst
.. _make-signoff-7: make-signoff-7.rst
.. _rae_cluster-route-12: rae_cluster-route-12.rst
.. _make-signoff-8: make-signoff-8.rst
.. _rae_cluster-route-13: rae_cluster-route-13.rst
.. _rae_engine-backend-12: rae_engine-backend-12.rst
.. _rae_cluster-route-14: rae_cluster-route-14.rst
.. _rae_cluster-touch-2: rae_cluster-touch-2.rst
.. _rae_engine-eco-3: rae_engine-eco-3.rst
.. _rae_engine-backend-13: rae_engine-backend-13.rst
.. _make-signoff-9: make-signoff-9.rst
.. _rae_cluster-touch-3: rae_cluster-touch-3.rst
.. _rae_engine-mend-1: rae_engine-mend-1.rst
.. _rae_engine-touch-1: rae_engine-touch-1.rst
.. _make-signoff-10: make-signoff-10.rst
.. _make-signoff-11: make-signoff-11.rst
.. _make-signoff-12: make-signoff-12.rst
.. _make-signoff-13: make-signoff-13.rst
