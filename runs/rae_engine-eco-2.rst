rae_engine-eco-2: the engine's ECO with a higher setup margin and hold repair
==============================================================================

The ECO stage was run on a copy of the engine's post-route repair of run
make-signoff-3 (5_3_repair.odb), THREADS=5, with ECO_SETUP_MARGIN=25
instead of 15 and the ECO's hold repair switched on at the engine's hold
margin of 10 ps (ECO_HOLD_MARGIN=10, which the engine's flow does not
set), then the final stage and the views. It was not signed off.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-3 (margin 15, no hold repair)
     - this run
   * - setup WNS at SS, repair's own estimate
     - +15.6 ps
     - +25.2 ps
   * - setup WNS at SS, final (extracted)
     - -6.3 ps, u_tracker.entry_age_q[27][0]
     - -6.4 ps, the same endpoint, the same arrival (1,135.7 ps)
   * - hold WNS at FF, final
     - -3.2 ps (u_target.atomic_compare[58])
     - -0.5 ps (tile_id_q[0]); 24 hold buffers for 35 endpoints
   * - cells resized
     - 44
     - 146

The worst setup path is not changed by either ECO: its data arrival is the
same to the tenth of a picosecond. It runs from u_atomic.middle_valid_q,
clocked at 216.7 ps, through a hold buffer of the tree stage (hold8251,
40 ps) into u_tracker.entry_age_q[27][0], whose clock arrives at 176.0 ps
at SS, 41 ps ahead of the launch. The engine's flops spread 70.2 ps at SS
on the final layout (196.6 to 266.8 ps) against 33.9 ps at the tree
stage: about 500 flops below one level-3 clock net, clknet_3_7_0_clk,
whose routed wire holds 24.1 fF against 5.2 fF on its twin, arrive about
40 ps after the rest.

A further try with buffer removal allowed in the ECO's setup repair was
stopped by the machine's memory guard during its detailed route (the
engine ECO's router reached 18.6 GB beside two cluster routes); its
repair removed no buffer.

Result: the ECO's margins do not reach this miss, which is set by the
engine's clock tree after routing; not taken into the flow.
