rae_cluster-route-3: global route without overflow, repair, detailed route
==========================================================================

The tree of run rae_cluster-cts-3 went to the route stage with clock nets on
M4 to M7 and the cluster's 16% layer adjustment (``make BUILD=build/c4
THREADS=8``). The global route converged in 10 minutes 38 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1757138        371496           21.14%             0 /  0 /  0
   M4             1718201        324038           18.86%             0 /  0 /  0
   M6             1131339        223212           19.73%             0 /  0 /  0
   M7             2454361         34768            1.42%             0 /  0 /  0
   Total         10966225       1336153           12.18%             0 /  0 /  0

   ss  setup wns   -235.6  tns    -5935.3  hold wns      2.3
   tt  setup wns    106.0  tns        0.0  hold wns     -0.5
   ff  setup wns    218.6  tns        0.0  hold wns    -13.1

The repair on global-route parasitics swapped 150 cells to SLVT and resized
36 (setup WNS -235.6 to -20.8 ps, 8 endpoints) and mended hold with 729
buffers. The incremental global route of those changes then ran on one
thread for over 70 minutes and disabled the trunk centre's wiring rule on
the way (GRT-0273), and was stopped. The route stage now routes the whole
design again after the repairs where ``ROUTE_AFTER_REPAIR=full``, as the
cluster does; the engine keeps the incremental route.

The same tree, rerouted that way (``make BUILD=build/c5 THREADS=8``), gave
the same first route. Without the incremental router the setup repair timed
its new nets on placement estimates and reached +0.06 ps.

The second global route, after the repairs, did not converge in 30 rounds
and disabled the trunk centre's wiring rule on the way (GRT-0273):

.. code-block:: text

   M2             1757146        395864           22.53%             4 /  0 / 90
   M4             1718201        352113           20.49%             4 /  0 / 73
   M6             1131339        190142           16.81%             4 /  0 / 135
   Total         10966233       1463417           13.34%            13 /  3 / 304
   [ERROR GRT-0116] Global routing finished with congestion.

The 729 hold buffers and the repair's buffers, legalized into the hub's
fence at 58%, overfill the horizontal layers there. The stage now lets the
second route end with its overflow (``make BUILD=build/c6 THREADS=8
CLUSTER_FINISH_FROM=5_2_route``). That run showed two faults:

- Timed on the second route, the repairs had not held: without the
  incremental router they timed their changed nets on placement estimates,
  and the design came out worse than before them.

  .. code-block:: text

     ss  setup wns   -365.9  tns   -21239.7  hold wns     -3.2
     tt  setup wns   -129.4  tns     -708.1  hold wns    -11.7
     ff  setup wns     -1.2  tns       -1.2  hold wns    -27.5

- The detailed route stopped at once:

  .. code-block:: text

     [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

  The detailed router now takes M2 to M7 from set_routing_layers, set
  once global routing is done. A detailed route of the saved global route
  (5_1_grt.odb) was started with the fix and had not finished when this
  record was written.

The repair after global routing needs the incremental router's parasitics,
and the incremental route of the cluster needs to be made faster or
smaller (fewer hold buffers at the hub, whose fence is at 58%) before the
cluster can reach its detailed route with its timing repaired.
