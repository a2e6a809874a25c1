rae_cluster-place-1: hub misses 1 GHz after placement
=====================================================

The cluster (commit 53be27a) was placed on the engine's abstract with ``make
cluster-place THREADS=6``, in 687 s of placement. No engine timing view existed
yet, so only the spine was timed.

.. code-block:: text

   worst slack max -1154.00    (first run, scan swap after the fences)
   worst slack max -1023.00    (scan swap before the fences)
   tns max -597 ns
   worst slack min 24.91

In the first run the scan swap re-created about 8,500 hub flops after the hub's
fence had been made, so they were placed outside it and repair added 11,640
buffers. With the swap moved ahead of the fences, repair added 3,007 buffers.

Every failing endpoint is in the hub. The worst path runs from the network
input's FIFO read pointer through the occupancy decode, the request, output 0's
arbiter and grant, and the select fanout to the 18:1 data multiplexer and the
output register: 10 gates (632 ps), 15 repair buffers (785 ps) and 552 ps of
wire across the 217 um wide hub. Arbitration and the wide data multiplexer
share one cycle, so placement settings cannot close it. The hub is therefore
being split into a grant stage and a data stage, which adds one cycle to each
direction (outbound 4, inbound 5, still within five).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (um)
     - 798.2 x 318.6
   * - Channels (um)
     - 5.288
   * - Spine band utilization (%)
     - 17.7
   * - Hub fence fill (%)
     - 54.0
   * - Worst own drop estimate at spine cells (mV)
     - 30.6 (VDD), 27.0 (VSS)

Not checked: flat paths to and from the engines, congestion on the final
placement, and scan_en slew (up to about 1.3 ns on SE pins, not repaired). The
flow's own drop estimate at the spine cells is 4.4% against the cluster's 2%
share, because the band's M5 straps are 10.8 um apart.
