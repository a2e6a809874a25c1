rae_cluster-place-5: placement with the M8 ceiling, placer's buffers removed
===========================================================================

The cluster was placed on the abstract and views of run rae_engine-backend-3
(``make BUILD=build/c2 THREADS=8 build/c2/rae_cluster/4_place.odb``, 876 s),
with the routing range of run rae_cluster-route-1's fix. The first attempt
kept the buffers of the timing-driven placer's trial repairs, as every run
before it had:

.. code-block:: text

   worst slack max -424.58
   tns max -6674.47
   max slew: 220 pins over the 320 ps limit, up to 1372.94 ps
   (u_hub.g_input[1].g_class[0].u_fifo.g_entry[0].data_n[52]$_DFF_P_/SE)

The 1,373 ps pins hung from one buffer (wire2643) in the north margin at
(376.2, 310.0) um, which drove 112 hub flops' scan enables 134 um away down
the channel between engines 1 and 2. The placer's trial buffers join no
fence's group, so it had put that buffer outside the hub's fence, and the
repair after placement, which found only 67 slew violations, left it there.
With the M8 ceiling or without it, the repair on the placer's output found
the same 31 violations (three sessions on the same database), so the
ceiling was not the cause.

The fix removes every buffer after global placement (``remove_buffers``:
13,853, synthesis's among them), and the repair buffers the nets again, with
the buffers that land in a fence put into its group:

.. code-block:: text

   [INFO RSZ-0034] Found 1241 slew violations.
   [INFO RSZ-0038] Inserted 3672 buffers in 1101 nets.
   worst slack max -222.88
   tns max -4742.42
   band utilization      15.9 %
   fence u_hub          58.1 % of 9383.5 um2
   max slew: 47 pins over the limit, up to 622 ps (hub scan enables)

.. list-table::
   :header-rows: 1

   * - Figure
     - placer's buffers kept
     - removed and repaired
   * - WNS at SS (ps)
     - -424.6
     - -222.9
   * - TNS at SS (ns)
     - -6.67
     - -4.74
   * - Pins over the slew limit
     - 220
     - 47

The worst paths are the configuration generation from u_apb at the band's
west end to engines 3 and 7 (-222.9 ps, about 700 um, into an engine input
whose own setup is 191 ps), and net_cluster_up from the network port to the
hub's input FIFO 8 (-149 ps). The run record of rae_cluster-cts-2 carries
this placement on.
