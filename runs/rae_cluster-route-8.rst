rae_cluster-route-8: wide trunk, clock trim and a second slew pass
===================================================================

The cluster's tree, route, ECO and final stages were run by hand with the
stage commands of the flow (THREADS=6) from the placement of run
rae_cluster-route-7, with three changes: the trunk, branches and taps at
the kit's next legal width on M6 and M7 (CTS_TRUNK_WIDTH=0.16, spacing
0.144 um), the ECO's clock trim of commit 3e592eb, and a second slew
repair in the ECO on placement-estimated wires (ECO_SLEW_PASS, not
committed to the flow). The tree and route stages read the engine views of
rae_engine-backend-4; before the ECO they were replaced by those of
make-signoff-3 (same abstract, byte for byte; the views with the hold
budgets). Its first route and first ECO were stopped by the machine's
memory guard beside the clean run and were started again from the saved
stage. It was not signed off, and its DRC was not run.

.. list-table::
   :header-rows: 1

   * - Figure (flow reports, SS unless named)
     - make-signoff-3 (default-width trunk, no trim)
     - this run
   * - engine pins, tree stage's estimate
     - 376.2 ps
     - 297.4 ps
   * - engine pins, final extraction
     - 330.5 ps
     - 335.6 ps
   * - spine registers, final
     - 508.4 to 648.5 ps (spread 140.1)
     - 545.9 to 592.0 ps (spread 46.1)
   * - spine registers past the engine pins
     - 274.7 ps (+57.1 on the engine's latency)
     - 231.8 ps (+14.2)
   * - setup WNS / TNS after the ECO
     - -86.1 ps / -1.94 ns
     - -42.5 ps / -0.60 ns
   * - hold WNS at FF after the ECO
     - -5.6 ps
     - -25.8 ps (network port inputs, in_flit_q)
   * - ECO hold buffers
     - 180
     - 49 (67 endpoints)
   * - pins over the slew limit
     - 79
     - 94
   * - detailed-route violations
     - 0
     - 0 (route and ECO)

Findings:

- The wide trunk routes without a violation, but it does not lower the
  extracted insertion to the engine pins (335.6 against 330.5 ps): the
  tree stage's estimate at that width (297.4 ps) was 38 ps short, while
  at the default width it was 46 ps long. The trunk's delay is mostly in
  its buffers, not in its wire. CTS_TRUNK_WIDTH stays at the default.
- The trim again brings the spine to within 15 ps of the engines' own
  latency, the latest register under 600 ps and the spread under 100 ps
  at SS, and halves the setup miss; the worst setup endpoints are still
  the engines' core_cmd_valid inputs (-42.5 ps), whose budgets count from
  the port registers' mean.
- The network port's registers, now at the hub's arrival instead of 77 ps
  ahead of it, miss hold at FF on their net_in inputs by up to 25.8 ps
  after the reroute; the ECO's hold repair had seen 67 endpoints before it.
- The second slew pass found only 4 violations on placement-estimated
  wires, while 94 pins exceed the limit after the reroute, worst again
  behind a BUFx2 of the ECO's slew repair (wire19132, 456.9 ps). The
  placement estimate does not see these nets' routed wire either; the
  pass is not kept.
