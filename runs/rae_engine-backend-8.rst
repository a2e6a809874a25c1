rae_engine-backend-8: the engine with a 525 ps setup budget at its core inputs
==============================================================================

Question
--------

On the routed cluster the engines' core inputs miss setup by far more
than the engine's own slack there predicts. In run rae_cluster-route-9 the
engine of run rae_engine-backend-7 met its 450 ps core_cmd_valid budget by
14.6 ps in the flow's timing of its final database, and the same input missed by 48.6 ps in the cluster (56.5 ps at
sign-off): 63 ps are lost between the levels. The path from the cluster
port to the engine pin has no register, and the cluster times it from
its reference register, late, against the engine pin's clock, early,
with no common path credited for an input delay with a reference pin:

- the cluster's input buffer and wire to the engine pin, about 18 ps;
- the 5% derates on the clock path to the engine pin, about 40 ps at SS
  (289.3 ps early against 328.7 to 343.9 ps late in run
  rae_cluster-route-8);
- the spine's offset from the engines' latency after the ECO's trim, 12 to
  14 ps at SS.

This run asks whether the engine can carry that loss itself: its core
inputs' setup budget goes from 450 to 525 ps (450 + 18 + 40 + 14,
rounded up); the hold budget stays at -40 ps.

Run
---

A copy of the flow of commit f1d904d with that one line changed in the
engine's constraints, from the placement of run rae_engine-backend-7
(placed with the 450 ps budget), through the tree, routing, repair, the
ECO and the final stage, THREADS=4 to 6, then `signoff run
signoff/rae_engine.toml -j 4`.

The ECO's detailed route stopped on a scan flop's SE pin without an
access point (DRT-1231), on a net that the ECO had not touched. Its second
attempt, with the DRT-1231 fallback of the ECO (every signal wire taken
off and routed again on its guide), completed.

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_engine-backend-7 (450 ps)
     - this run (525 ps)
   * - core inputs at the tree stage, SS setup (estimate)
     - +119.2 ps
     - +55.0 ps
   * - ECO's input: setup at SS
     - -0.0 ps
     - -15.4 ps (u_packetizer.rsp_flit[35])
   * - sign-off setup at SS
     - +6.2 ps
     - -20.4 ps on 38 endpoints, core_ls_valid into
       u_ls_arbiter.partial_wdata[19]
   * - sign-off hold at FF
     - +7.4 ps
     - +7.4 ps
   * - flops' spread at SS
     - 34.2 ps
     - 35.4 ps

The worst path starts at core_ls_valid, passes two hold buffers at the
pin (hold6847, hold6848, 71 ps with the input buffer), a net of 79 loads
and an AO21 at 144 ps, and a third hold buffer at the flop. The hold
repair puts the delay that the -40 ps hold budget asks for on the shared
input, where it also delays the long paths.

Result: not taken. At 525 ps the engine misses by 20.4 ps, which would
leave the cluster's core inputs about 10 ps short. The core inputs' window
(450 ps outside, -40 ps hold, the derates on both sides) leaves too little
for hold delay on the shared inputs; the budget stays at 450 ps.
