rae_cluster-route-1: global route across the engines
====================================================

The cluster of run rae_cluster-cts-1 (commit 94566cb) went to global routing
(``make cluster-route BUILD=build/c1 THREADS=6``). The route stage's first
global route did not converge, and the stage was stopped. A probe of two
rip-up rounds (``global_route -congestion_iterations 2 -allow_congestion``
on the routing range M2 to M7) gave its congestion map:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1587004        413986           26.09%             8 /  1 / 4074
   M3             2048150        300767           14.68%             1 /  8 / 12692
   M4             1540945        377012           24.47%             8 /  1 / 1871
   M5             1508670        127686            8.46%             1 /  4 / 1978
   M6              994587        211021           21.22%             5 /  1 / 993
   M7              941032         32553            3.46%             1 /  3 / 594
   Total          8620388       1463025           16.97%            24 / 18 / 22202

Sorted by place, the report's overflow was:

=============================================  ========
Where                                          Overflow
=============================================  ========
over the engines, vertical, zero capacity      10,788
over the engines, horizontal, zero capacity    2,751
spine band, horizontal                         4,188
spine band, vertical                           6
=============================================  ========

The vertical overflow over the engines lay in 163 columns, one net each,
running the engine's full height: nets that cross an engine, such as the
buffered core ports, routed on a blocked layer at capacity zero. M7, the one
layer that the cluster may use over the engines, was not offered there:
its resources were 941,032 for the die, where its tracks give about 3.2
million.

Diagnosis
---------

A test die of one engine and two nets across it (``tests/route/top_layer.sh``)
showed the cause. With the range M2 to M7, the global router takes the top
layer of its range as blocked over a macro whose abstract has obstructions
on the layers below:

.. code-block:: text

   M2 to M7:        m7_resources 52092 overflow 219 guides M5 47 M6 16
   M2 to M8 at 0:   m7_resources 261018 overflow 0 guides M5 4 M6 4 M7 2
   top_layer: PASS

With the obstructions taken out of the abstract, both ranges route without
overflow on M5, and the test fails, as it should on that input.

Fix
---

Every cluster stage that routes or estimates routes now names M8 as the
ceiling of its range (``set_routing_range`` in the shared setup): M8 joins
the range with an adjustment of 1.0, so it carries nothing, and M7 keeps its
tracks over the engines. The detailed router is held to M2 to M7 by its own
arguments. With the ceiling, the same probe gives M7 2,319,330 units of
resource for the die.
