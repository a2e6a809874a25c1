rae_cluster-cts-1: trunk, H-tree and balanced register tree
===========================================================

The cluster's clock tree of commit 94566cb was built on the placement of run
rae_cluster-place-4 (``make cluster-cts BUILD=build/c1 THREADS=6``). The
clock enters at the southwest corner; buffers in the south margin and at the
band's west end carry it across engine 4, five repeaters take it east to the
centre, and an H-tree splits it to four column taps that feed the engines'
clk pins. The spine's registers keep the stock tree, whose top hangs from the
centre through a delay chain.

A trial on the older placement showed the stock tree's sink clustering at
fault for the spread: it joined hub flops at x = 486 um to a leaf buffer at
x = 776 um, 150 ps late. Without clustering the spread fell from 195 to
113 ps there.

.. code-block:: text

   corner sinks       count   min_ps  mean_ps   max_ps spread_ps
   ss     engines         8    500.5    505.1    509.7      9.2
   ss     registers    8161    680.2    713.6    827.6    147.4
   ff     engines         8    354.7    359.0    363.4      8.7
   ff     registers    8161    459.4    477.3    588.2    128.9
   registers trail the engine pins by 208.5 ps at SS, -3.0 ps off the engine's 211.5 ps

The insertion to the engine pins is about 505 ps at SS on the flow's M5
estimate of the clock wires, so the engines' flops sit at about 717 ps,
beyond the 600 ps limit, unless the routed trunk on M6 and M7 with its
double-width rule is faster than the estimate. Hold repair found 7,415
endpoints, most of them scan hops between flops of different branches and
the core inputs of the engines, which at FF arrive about 14 ps ahead of the
engines' mean, since the spine's tree scales less from SS to FF than the
engine's. It inserted 10,280 buffers and stopped at its limit (RSZ-0064):

.. code-block:: text

   ss  setup wns   -222.9  tns   -41218.2  hold wns     10.6
   ff  setup wns    202.4  tns        0.0  hold wns    -31.6

Setup is repaired at the global route, where the long links get their layers.
