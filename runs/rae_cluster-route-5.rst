rae_cluster-route-5: the cluster of the registered credits, routed clean
========================================================================

The cluster of commit 73f5f31 (hub engine outputs that register the
engines' credits, scan chains that take one clock net at a time, the
engine's tap master, M8 straps at 5 um) was taken from synthesis through
its detailed route with the stage commands that ``make cluster-final``
runs, with THREADS=8, in build/c9. The engine of run rae_engine-backend-4
was not finished when it started, so placement, the clock tree and the
route read the engine's views of run make-signoff-1. The final stage, the
GDS, the hand-off views and the sign-off run read those of run
rae_engine-backend-4, whose abstract is the same file to the byte. No ECO
follows the route (CLUSTER_FINISH_FROM = 5_2_route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS at FF (ps)
     - make-signoff-1 (ps)
     - Other
   * - synthesis
     -
     -
     -
     -
     - 31,344 cells (31,299 before)
   * - placement
     - -226.9
     - -1.64
     -
     - -224.2
     - worst: APB to the cfg inputs of engines 3 and 7, on the old engine view
   * - clock tree
     - -142.9
     - -4.13
     - +4.0
     - -161.4
     - 515 hold buffers (5,176 before)
   * - global route
     - -87.7
     - -4.58
     - -18.5
     - -128.3
     - overflow 0
   * - detailed route, 20 rounds
     -
     -
     -
     -
     - 0 violations from round 19 (29 left before)
   * - final stage, extracted
     - -166.1
     - -16.50
     - -27.6
     - -208.8 (sign-off)
     - on the views of rae_engine-backend-4

The detailed route converged as it never had at this level:

.. code-block:: text

   37891 14046 13489 1543 423 211 151 143 104 95 40 30 30 22 8 8 2 1 0

The scan chains changed clock net 28 to 50 times each instead of about
1,500, and the tree's hold repair needed a tenth of its buffers, which
left the hub's fence room to route.

The credit paths no longer lead. The worst path now runs inside the hub,
from an input FIFO's head register through an output's arbitration and a
FIFO pop into the network input FIFO's count, and it is launched 153 ps
after it is captured: the hub's register trees spread 110 ps at SS, and a
head register's clock pin sees 95 ps of slew. The path's weak cells are
as the route left them (a head register driving 17.9 fF at 227 ps of
slew, a NOR2x1 into 17 loads), since no sizing follows the route. Hold
misses at the APB's request synchronizer's scan input and at the core
inputs of engines 1 and 5 (-22.6 ps), whose clock pins now see 290 to 304
ps at FF.

The routed clock is slower than the tree's estimate: the engine pins see
376 to 392 ps at SS against 305 to 311 at the tree, and the spine's
registers 574 to 685 ps, over the 600 ps limit. The scan-enable nets of
the hub's FIFO entries reach 702 ps of slew against 320.

The sign-off run on this layout had not finished when this record was
written.
