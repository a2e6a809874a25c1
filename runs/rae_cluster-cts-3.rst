rae_cluster-cts-3: APB registers from column 0's tap, ungated registers delayed
===============================================================================

The tree of run rae_cluster-cts-2 left two causes of the spine's 239 ps
spread, and both were taken up on the same placement (run
rae_cluster-place-5; ``make BUILD=build/c4 THREADS=6``, 841 s):

- The 167 clk registers of u_apb come off the register tree before it is
  built, like the engine pins. After the trunk they hang from one strong
  buffer at their centre, fed from column 0's tap (80 um east of them)
  through a chain of delay buffers that grows until their mean arrival
  reaches the other registers' mean.
- The stock tree's top has two pins, the tree of the hub's 89 clock gates
  and the tree of the ungated registers. The ungated tree gets a delay chain
  up to the mean of the gated registers, and the engines are balanced again.

.. code-block:: text

   balance step  0: engines 308.2 ps, registers 535.4 ps, offset +7.1 ps, chains 0 and 0
   ungated step  0: 503.9 ps against 543.7 ps, offset -39.9 ps, 0 delay buffers
   ungated step  2: 545.2 ps against 543.1 ps, offset +2.1 ps, 2 delay buffers
   balance kept at offset +13.0 ps, one delay buffer apart
   west step  0: 406.2 ps against 543.4 ps, offset -137.3 ps, 0 delay buffers
   west step  8: 544.0 ps against 543.4 ps, offset +0.6 ps, 8 delay buffers

After legalization and hold repair (5,406 buffers, every endpoint mended):

.. code-block:: text

   corner sinks       count   min_ps  mean_ps   max_ps spread_ps
   ss     engines         8    305.3    307.3    311.6      6.4
   ss     registers    8161    512.5    549.0    647.6    135.1
   ff     engines         8    212.5    214.0    216.7      4.2
   ff     registers    8161    322.5    345.7    442.4    119.9
   registers trail the engine pins by 241.7 ps at SS, +29.6 ps off the engine's 212.1 ps

   ss  setup wns   -293.0  tns   -11010.8  hold wns      6.7
   tt  setup wns     33.7  tns        0.0  hold wns      7.9
   ff  setup wns    196.2  tns        0.0  hold wns      3.3

.. list-table::
   :header-rows: 1

   * - Figure at SS, balance's wire model
     - rae_cluster-cts-2
     - rae_cluster-cts-3
   * - Engine pins, mean (ps)
     - 339.9
     - 307.3
   * - Spine registers, min to max (ps)
     - 505.2 to 744.0
     - 512.5 to 647.6
   * - Spine spread (ps)
     - 238.8
     - 135.1
   * - Setup WNS / TNS
     - -347.8 ps / -22.2 ns
     - -293.0 ps / -11.0 ns
   * - Hold buffers
     - 4,762
     - 5,406

The spread is still over the 100 ps limit and the latest registers over
600 ps on this estimate; the figures on the routed layout are in the flat
clock report. The balance's last step, the first strong buffer of the
engines' chain, moves the engines by 33 ps, so the offset was kept at
+13 ps, against a tolerance of 8 ps. The option ``-balance_levels`` of the
tree builder, tried in run rae_cluster-cts-2, is obsolete in this OpenROAD
(CTS-0132) and was dropped. The worst setup path is unchanged: engine 3's
link_in_credit[0] through the hub's output 3 arbitration into the head
registers of input FIFO 8.
