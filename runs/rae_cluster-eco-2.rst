rae_cluster-eco-2: the ECO with the clock balanced on extracted wires
=====================================================================

The ECO stage with the clock trim of flow/common/eco.tcl and
flow/cluster/setup.tcl (``trim_cluster_clock``, ``ECO_CLOCK_TRIM=1``) was
run on a copy of the routed database of run rae_cluster-route-7
(5_2_route.odb, the engine of rae_engine-backend-4), with the stage
commands of the flow at THREADS=6, followed by the final stage. The same
database went through the ECO without the trim in run rae_cluster-route-7
(the copy named there), which gives the figures to compare. The layout was
not signed off; its trunk still has the double-width rule of that run.

The trim, from the stage log:

.. code-block:: text

   balance step  0: engines 332.9 ps, registers 580.1 ps, offset +27.2 ps, chains 3 and 0
   balance step  1: engines 332.4 ps, registers 556.4 ps, offset +4.0 ps, chains 2 and 0
   west trim  0: 551.2 ps against 557.8 ps, offset -6.6 ps, 8 delay buffers
   east trim  0: 505.0 ps against 557.8 ps, offset -52.8 ps, 4 delay buffers
   east trim  3: 556.3 ps against 557.8 ps, offset -1.5 ps, 7 delay buffers

Flow reports of the final stage (extracted, SS unless named):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO without the trim
     - ECO with the trim
   * - setup WNS / TNS
     - -28.1 ps / -0.24 ns
     - -16.2 ps / -0.23 ns
   * - hold WNS at FF / SS
     - -0.4 / -14.7 ps
     - -36.3 / -5.6 ps
   * - spine registers, min to max
     - 503.8 to 602.9 ps (spread 99.1)
     - 540.6 to 583.3 ps (spread 42.7)
   * - network port registers, mean
     - 505.4 ps (hub 582.6)
     - 577.1 ps (hub 560.4)
   * - APB block's clk registers, mean
     - 551.7 ps
     - 544.5 ps
   * - spine registers past the engine pins
     - 247.2 ps (engine's own 212.0)
     - 227.4 ps
   * - hold buffers of the ECO
     - 964 (1,104 endpoints)
     - 2,161 (2,205 endpoints; stopped at its 5% budget)
   * - pins over the slew limit
     - 63
     - 65
   * - detailed-route violations left
     - 127
     - 130 (the trunk rule)

The trim takes the hub's registers 24 ps earlier, so that the port
registers' mean, to which every input budget is referred, moves earlier
too. With the engine of rae_engine-backend-4, which has no hold budget of
its own at its core inputs, the ECO's hold repair then spent its budget of
buffers on those inputs (the first miss was at engine 5's
core_ls_wdata[11], -27.6 ps) and left the network port's inputs at -36.3
ps at FF. The engines since carry 40 ps of hold at their core inputs
(Specification, section 11.3).

The 65 slew misses are behind buffers that the ECO's own slew repair
inserted: their nets have no extracted parasitics, so a BUFx2 was judged
to drive a long hub output link without wire, and reached 518 ps after
the reroute (``wire19289``, ``load_slew19288``).

Result: the trim is kept in the cluster's ECO (commit named in runs.rst).
The network port's registers are within 17 ps of the hub's and the spine's
spread within the 100 ps skew limit; hold at the ports and the ECO's own
slew buffers stay open.
