rae_cluster-route-2: clock nets on M5 to M7 overflow M6
=======================================================

The cluster of run rae_cluster-cts-2 (attempt 3) went to the route stage
with clock nets on M5 to M7, so that the trunk's horizontal legs would take
M6 (``make BUILD=build/c3 THREADS=8``). The global route ran its 30 rounds
in about 35 minutes and stopped:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1587005        379553           23.92%             2 /  0 / 29
   M4             1540945        324020           21.03%             2 /  0 / 26
   M5             1508670        163426           10.83%             1 /  0 / 7
   M6              994587        209423           21.06%             5 /  0 / 1759
   M7             2319330         58738            2.53%             1 /  0 / 15
   Total          9998687       1424109           14.24%            11 /  0 / 1836
   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 16%
   [ERROR GRT-0116] Global routing finished with congestion.

With M6 the only horizontal layer open to them, the register trees' leaf
nets filled it. The probe of run rae_cluster-cts-2 (attempt 1), with clock
nets on M4 to M7, had left M6 at 56 after three rounds, with the trunk's
legs on M6 but for one on M4.

The next route (run rae_cluster-route-3) puts clock nets back on M4 to M7
and lowers the cluster's layer adjustment to the 16% that the router named;
placement keeps its 25%.
