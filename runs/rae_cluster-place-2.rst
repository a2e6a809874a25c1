rae_cluster-place-2: two-stage hub placed
=========================================

The cluster at commit 433654b, with the hub split into a grant stage and a
data stage, was placed on the engine's abstract with ``make cluster-place
THREADS=6`` (914 s of placement). The placement script now ends with a setup
repair at SS once the cells are legal. The engine's timing view did not exist,
so only the spine was timed.

The spine synthesizes to 31,320 cells, against 33,914 before the change. The
hub fence was narrowed from 217 um to 181 um at 55% fill. Before the final
repair, 81 endpoints failed, worst -67 ps, on the router's credit path from the
network port at the east end across 300 um to the network output's arbiter.
The repair resized 31 cells and added 6 buffers.

.. code-block:: text

   worst slack max -2.40
   tns max -4.34
   worst slack min 27.84

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_cluster-place-1
     - rae_cluster-place-2
   * - Spine cells at synthesis
     - 33,914
     - 31,320
   * - WNS at SS (ps)
     - -1023
     - -2.4
   * - TNS at SS (ns)
     - -597
     - -0.004
   * - Hold, ideal clocks (ps)
     - +27
     - +27.8
   * - Spine band utilization (%)
     - 17.7
     - 14.9
   * - Own drop estimate at spine cells, VDD (mV)
     - 30.6
     - 12.0

The flow's own drop estimate (0.70 V supply, each engine taken as 60 mW, an
estimate) reads 12.0 mV at spine cells (1.7%) and 20.8 mV at the engines'
pins (3.0%), so the cluster's grid is over its 2.0% share at the engines.

Open after this run: scan_en reaches the hub's scan flops with up to 1.15 ns
of slew against the 320 ps limit, because repair_design leaves that net
unbuffered. The same net feeds the test enables of the hub's clock gates, and
the likely cause is that the repair treats it as part of the clock network.
Flat paths to and from the engines and congestion were not checked.
