rae_cluster-place-6: repeaters on the inbound links, judged on the global route
===============================================================================

Cause
-----

On the routed cluster of run rae_cluster-route-9, 40 of the 53 pins over
the slew limit at SS are the QN outputs of the hub's output registers
(u_hub.g_output[3] and [7], out_data_n) and the scan inputs that hang on
the same nets: each register drives an engine's link_in_flit pin 200 to
320 um away with no repeater (u_hub.g_output[7].u_output.out_data_n[42]
at (435.9, 131.2) um drives g_engine[7]'s link_in_flit[42], 439 ps of
slew). The placement's repair, on the placement estimate, found nothing to
fix on them. The ECO's repair on the extracted route buffered the bits
that were over then (out_data_n[7] and [36] of output 7, among others),
but its full reroute lengthened other bits, which then broke the limit.

Change
------

place_inbound_repeaters (cluster setup, called by the placement after the
outbound first repeaters): every net from a driver to an engine's
link_in_* or link_out_credit pin that spans more than
LINK_INBOUND_SPAN_UM (120 um) gets repeaters (LINK_REPEATER_CELL,
BUFx4f) evenly on the straight line between driver and pin, at most 120
um apart, and the nets between them are kept from later buffering or
removal. The driver keeps its other loads, such as the next scan flop.

Probe
-----

The placement stage with this change, from the synthesis, floorplan and
grid of run rae_cluster-route-9 and the engine of run
rae_engine-backend-7 (THREADS=4); then a global route of the placed
database (the cluster's layers and link adjustments,
-resistance_aware), the estimate on the global routes, and the slew and
timing reports. The same probe on the placement of run
rae_cluster-route-9 serves as the reference. Clocks are ideal.

.. list-table::
   :header-rows: 1

   * - Figure
     - placement of rae_cluster-route-9
     - this run
   * - inbound repeaters
     - none
     - 433 on 332 nets
   * - slew over the limit at SS, global-route estimate
     - 7 pins, all on hub output registers of outputs 3 and 7 (worst 332.8
       ps)
     - 0
   * - setup at SS, ideal clocks, before any repair
     - -20.7 ps, TNS -0.15 ns
     - -24.7 ps, TNS -0.25 ns
   * - worst setup endpoints
     - hub input FIFOs' count and head_request registers
     - the same registers

The worst setup paths lie inside the hub in both, away from the links,
and move by placement noise.

Result: taken into the flow. Not yet routed.
