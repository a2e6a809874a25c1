rae_cluster-route-4: first global route straight to the detailed router
=======================================================================

The tree of run rae_cluster-cts-3 was routed with the repairs after global
routing left out (``ROUTE_AFTER_REPAIR=none``, commit b5cd5c2, ``make
BUILD=build/c7 THREADS=8 cluster-final``), since both ways of routing the
repairs' changes had failed in run rae_cluster-route-3. The global route
gave the same result as the first route of that run, without overflow, in
10 minutes 43 seconds:

.. code-block:: text

   Total         10966225       1336153           12.18%             0 /  0 /  0
   ss  setup wns   -235.6  tns    -5935.3  hold wns      2.3
   tt  setup wns    106.0  tns        0.0  hold wns     -0.5
   ff  setup wns    218.6  tns        0.0  hold wns    -13.1

The detailed router then worked through the hub slowly. The first rounds
took 22, 23 and 13 minutes on eight threads, and from round 16 on the last
violations sat in a few tiles that one thread worked on alone:

.. list-table::
   :header-rows: 1

   * - Round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 8
     - 12
     - 16
     - 30
   * - Violations
     - 52,637
     - 26,653
     - 25,994
     - 7,790
     - 4,128
     - 864
     - 174
     - 54
     - 1

Most of the violations in the early rounds were end-of-line keep-outs and
shorts on M2 to M4 at the hub, whose fence is filled to 58%. From round 30
on one violation stayed. The stubborn-tile rounds that follow took up to
four minutes each, and round 53 then ran for over an hour at 90% on four
threads, so the run was stopped without a routed database. The
cluster's detailed route now stops after 20 rounds
(``CLUSTER_DRT_END_ITER``), and whatever is left there is a DRC miss.

The worst path is the one of run rae_cluster-route-3. Engine 3's
link_in_credit leaves the engine 367 ps after its clock pin, crosses about
200 um to the hub through four repeaters (190 ps), passes output 3's
arbitration and the hub's pop logic, and goes back across the hub through
another four repeaters to the head registers of input FIFO 8. Closing it
needs a change in the RTL, such as registering the engines' credits at the
hub, and is open.
