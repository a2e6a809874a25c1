rae_engine-backend-2: engine outline for 54% utilization
========================================================

The engine outline was reduced from 193 x 126.9 um to 183 x 124.74 um
(side logic columns 29 um, south strip 23 um, centre column 56 um), for the
54% utilization of the specification on the routed layout. The post-route
repair now keeps a 10% slew margin. The run used the synthesis script before
the fix of run rae_engine-rtl-1 (``make engine BUILD=build/e54 THREADS=8``).

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_engine-backend-1
     - rae_engine-backend-2
   * - Utilization, routed, fill left out
     - 50.1%
     - 54.2%
   * - Setup WNS at SS, flow extraction (ps)
     - +5.9 (sign-off)
     - -20.8 (TNS -41 ps, 3 endpoints)
   * - Hold WNS at FF (ps)
     - +4.9 (sign-off)
     - +1.5
   * - Slew violations at SS
     - 10
     - 0
   * - Clock spread of the flops at SS (ps)
     - 30.6
     - 53.0

The three failing endpoints (``u_tracker.write_line[2]``, ``[4]`` and
``u_atomic.result[60]``) were at -20.8 and -0.5 ps after the full reroute
that follows the post-route repair, where the repair had left +5 ps. The
layout was used as the cluster's abstract in run rae_cluster-place-4 and then
replaced by run rae_engine-backend-3.
