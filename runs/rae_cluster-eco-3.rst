rae_cluster-eco-3: the ECO and final stages on make-signoff-4's routed cluster
=============================================================================

Run
---

The cluster's ECO, final stage and GDS, THREADS=6, on a copy of the
working tree of commit 4c7d471 (the ECO's lock by location, its DRT-1231
fallback and its slew repair without BUFx2 to BUFx4), from the routed
database of run make-signoff-4 (5_2_route.odb) and that run's engine,
which is make-signoff-3's. Then `signoff run signoff/rae_cluster.toml -j 8
--only parasitics,slack,electrical` on the results.

The trim took the same steps as in make-signoff-4 (the spine's chain from
4 delay buffers to 2, after one step to 1 was undone), and the re-made
delay buffer was legalised this time: 4,241 cells were legalised, 39,159
held, and the fill and the detailed route (ending with no violation)
completed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow's final report
     - sign-off
   * - setup at SS
     - -50.8 ps, TNS -1.25 ns
     - -53.7 ps on 55 of 19,546 endpoints, at the engines' core_cmd_valid
       inputs
   * - hold at FF
     - -9.8 ps
     - -9.8 ps on 4 scan hops in the hub (u_hub.route_started[0] into
       u_hub.g_input[0].g_class[1].u_fifo.head_request[3] SI), both modes
   * - hold at TT
     - -1.3 ps
     - -1.3 ps on 1, the same hop
   * - slew at SS
     - 19 pins
     - 19 pins in both modes, worst 391.4 ps on hub output 3's registers
       (out_data_n)
   * - engine pins at SS
     - 323.3 to 331.8 ps
     -
   * - spine registers at SS (min / mean / max)
     - 538.1 / 565.6 / 607.8 ps, offset +19.9 ps from the engine's 217.6 ps
     -

Against make-signoff-3 (the same engine, no trim, ECO slew repair with
BUFx2): setup -86.5 -> -53.7 ps, slew 79 -> 19 pins, hold -5.6 ps on 3 ->
-9.8 ps on 4 scan hops. The network port's inputs meet hold here. The
slew misses left are the hub output registers on inbound links that the
placement now repeats (run rae_cluster-place-6), and the spine's latest
register at 607.8 ps lies over the 600 ps cap: this engine's flops reach
266.8 ps, against 249.0 ps in the engine of run rae_engine-backend-7.

Result: the ECO's fixes hold on a clean run's routed database; the core
inputs stay open as in run rae_cluster-route-9.
