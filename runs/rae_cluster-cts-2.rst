rae_cluster-cts-2: faster trunk, balance on the trunk's wire
============================================================

The tree of run rae_cluster-cts-1 put the engine clk pins at 505 ps at SS,
so the engines' flops, 212 ps further on (264 ps at the table SRAMs), sat
beyond the 600 ps insertion limit. On the placement of run
rae_cluster-place-5 the stage was run three times.

1. The flow of run rae_cluster-cts-1 with the stock trees' wiring rule off
   (``-apply_ndr none``; ``make BUILD=build/c2 THREADS=8``). A global route
   of three rounds on the result (``global_route -congestion_iterations 3
   -allow_congestion -resistance_aware``, 4 threads) gave an overflow of 440
   (M2 197, M4 155, M6 56) against 22,202 in run rae_cluster-route-1, and
   placed the trunk's legs on M6, the crossing of engine 4 on M7 and one leg
   on M4. Timed on those routes, the engine pins sat at 461 ps and the
   registers at 722 ps (the balance's estimate: 506 and 746 ps).
2. The same with the trunk's repeaters at most 200 um apart, the M5 to M7
   range for clock nets and the balance timed on the trunk's wire: the first
   delay buffer of the engines' chain, a BUFx4f driving both H-tree branch
   legs, moved the engine pins by 108 ps in one step, and the run was
   stopped.
3. As 2, with the trunk, branch and tap buffers in SLVT (BUFx16f_ASAP7_75t_SL)
   and a strong first buffer in each delay chain (``make BUILD=build/c3
   THREADS=6``, 591 s).

.. code-block:: text

   corner sinks       count   min_ps  mean_ps   max_ps spread_ps
   ss     engines         8    339.5    339.9    340.2      0.7
   ss     registers    8161    505.2    566.7    744.0    238.8
   ff     engines         8    231.7    232.1    232.5      0.7
   ff     registers    8161    326.5    359.1    518.1    191.6
   registers trail the engine pins by 226.8 ps at SS, +14.7 ps off the engine's 212.1 ps

   ss  setup wns   -347.8  tns   -22174.6  hold wns      6.7
   tt  setup wns     -7.6  tns      -14.5  hold wns      7.5
   ff  setup wns    125.0  tns        0.0  hold wns      3.3

Hold repair found 3,939 endpoints and mended them all with 4,762 buffers
(10,280 in run rae_cluster-cts-1, stopped at its limit). By block, on the
balance's wire model (SS):

.. code-block:: text

   u_apb          n   167 min  624.3 mean  644.9 max  728.9
   hub            n   952 min  493.2 mean  501.3 max  555.6
   hub_gated      n  6160 min  536.0 mean  560.1 max  587.0
   hub_flitclk    n   684 min  552.2 mean  567.1 max  593.6
   u_net_port     n   195 min  502.8 mean  511.6 max  561.3

The spine's spread has two causes: u_apb's clk registers at the band's west
end hang from the centre's tree, 360 um away, and come 85 ps after the hub;
and the hub's ungated registers come 60 ps before its gated ones, which
``-balance_levels`` did not change. Insertion at the engines' table SRAMs
is 340 + 264 = 604 ps on this estimate. Both are open: the next tree is to
feed u_apb from the trunk at the band's west end through a delay chain, and
give the ungated hub registers a chain of their own.

The worst setup path after the tree runs from net_cluster_up in the network
port to the head registers of the hub's input FIFO 8 (-347.8 ps), behind a
fanout tree across 300 um.
