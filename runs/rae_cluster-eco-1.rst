rae_cluster-eco-1: the ECO on the cluster's routed database
===========================================================

The ECO stage was run on the routed cluster of run make-signoff-1
(5_2_route.odb of that clone, commit 7605916) in a folder of its own, with
the flow scripts of commit d22234a and then of later commits as noted.
Its repairs on the extracted parasitics were the same in every try:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - slew and capacitance
     - 174 violations, 41 cells resized and 228 buffers inserted
   * - setup, sizing and threshold swaps
     - WNS -208.8 to -17.3 ps by the repair's own estimate, 352 cells resized (252 threshold swaps)
   * - hold, 4 ps margin
     - 1,416 buffers, 1,257 with the platform's delay cells allowed; hold WNS -38.3 to +4.0 ps

The repairs touched 3,647 nets (3,884 without the delay cells), most of
them at the hub, whose fence was already at 58%.

Incremental route
-----------------

The incremental global route of those nets did not end:

1. With five rounds asked for, it ran for about 70 minutes on one thread
   and was stopped.
2. With the layers' adjustment lowered from 0.16 to 0.05 for the ECO, it
   ran for 14 minutes and was stopped. A debugger on the process showed
   the maze router at round 28 with a search window of 295 gcells
   (``mazeRouteMSMD`` iter 28, expand 295), growing each round. The rounds
   asked for at the end of the incremental route are not the ones that it
   runs.

The cluster's flow therefore takes its routed database to the final stage
without the ECO. The engine's ECO, with 108 nets, routes incrementally
(run rae_engine-eco-1).

Full route
----------

A third try removes every signal wire after the repairs and routes the
whole design again, globally (30 rounds, congestion allowed) and in
detail (20 rounds), as the route stage does (``ECO_REROUTE=full``). The
global route ended without overflow after 24 minutes:

.. code-block:: text

   Total         10398254       1338500           12.87%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 892421 um

Its detailed route began as a full route does (52,394 violations after
the first round) at 12 GB, and was stopped in that round, since beside the
engine's post-route repair and the cluster's route of run
rae_cluster-route-5 the machine was out of memory. The full-route ECO at
the cluster is therefore not yet proved; it costs about 25 minutes of
global route and the detailed route of the whole design.
