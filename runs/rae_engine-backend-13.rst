rae_engine-backend-13: the sink's timeout flag off the local-store grant, and the port buffer's cell at the outputs
===================================================================================================================

Question
--------

The engine's sign-off in run make-signoff-9 missed setup at SS by 0.1 ps
on one endpoint::

  fail setup/func/SS: -0.000139 ns (at least 0), u_atomic.middle_valid_q$_SDFF_PP0_/QN
  to u_tracker.sink_gone_q$_SDFFE_PP0P_/D; 1 of 14399 endpoints miss

The path runs from the atomic unit through the local-store arbiter's grant
(write_gnt) into the tracker's sink retire, which holds a tick off its
entry, and on through the entry's expiry into the flag that ends the
sink's work (sink_gone_q). Does the engine close with that flag taken
from the entry's tick alone, and with the port buffer's cell at the
output pins (run rae_engine-eco-3)?

Change
------

- rtl/rae_tracker.sv: sink_gone_q is set from the entry's tick at age 2
  (due), held off only while the sink looks up a one-flit response, and
  no longer from the expiry, which the sink's retire and fail hold off.
  A retire or fail comes only in the sink states that end in idle or
  drop, where the flag is not read, and the next head clears it, so the
  outputs are unchanged. The bench, coverage and mutants pass at both
  levels on this RTL (signoff --only design,bench,coverage,mutants).
- Makefile, flow/engine/corners.tcl, flow/common/eco.tcl: the engine's
  ECO swaps the port buffer's and the pin driver's cells at the link and
  configuration outputs (ENGINE_PORT_DRIVERS).

Run
---

``make engine`` at THREADS=4 from synthesis, on a copy of the working
tree after commit 9a1995c with the change, beside the clean run
make-signoff-9. Synthesis gave 43,431 cells. Route 2,930 s, route repair
3,450 s. The ECO changed all 84 link and configuration outputs.

The ECO's incremental detailed route stopped at once on a pin without an
access point::

  [ERROR DRT-1231] Pin u_packetizer.put_buffer_q\[3\]\[65\]$_DFFE_PP_/SE does not have access point

The stage took that net's wire off and ran the route again. It started at
843 violations and stood at 373 from its 16th round to its 64th, a mix
of shorts (197) and spacing, end-of-line and cut-spacing violations on
M1 to M6 over the whole block, so the layout is not clean. A second try
of the ECO with every wire routed again (ECO_REROUTE=full) stopped in
its setup repair with a segmentation fault (rsz::SwapPinsMove::swapPins
in grt::GlobalRouter::addDirtyNet, since that mode starts no incremental
global route). No sign-off was run.

The flow's final report on the stalled layout, against make-signoff-9's
engine (both extracted):

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-9
     - this run
   * - setup WNS at SS
     - -0.1 ps (u_tracker.sink_gone_q)
     - +15.2 ps (tile_id_q[5])
   * - hold WNS at FF
     - -2.9 ps (tile_id_q[0])
     - +6.6 ps
   * - detailed-route violations after the ECO
     - 0
     - 373

Result: with the flag off the grant path, the worst setup path of the
engine moves to +15.2 ps in the flow's own view. The change is taken into
the flow. The layout stands on a detailed route that the DRT-1231 retry
left with 373 violations, so the engine at this commit has no clean
layout and no sign-off; the same stall ended the cluster's touch stage
of make-signoff-9 at 891 violations.
