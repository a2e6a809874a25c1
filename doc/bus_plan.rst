Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-25 08:22 from build/rae_cluster/6_final.odb of run rae_cluster-route-5 (saved 2026-12-25 08:01), with the detailed route, parasitics from 6_final.spef, at commit 140b895.

1 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  Cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   engine 0 out  engine to hub  79    17848    46    6     30    4     13    0     0         174        3        1       268       94
   engine 0 in   hub to engine  83    19133    25    1     20    5     49    0     0         1          1        1       374       268
   engine 0 cfg  both           13    2004     62    11    3     6     14    5     0         14         2        1       591       127
   engine 1 out  engine to hub  79    1419     4     16    15    59    3     2     0         0          0        1       389       26
   engine 1 in   hub to engine  83    2868     5     11    36    20    26    1     0         0          0        1       534       189
   engine 1 cfg  both           13    3620     48    11    12    5     20    3     0         29         4        1       423       236
   engine 2 out  engine to hub  79    7904     9     5     34    14    37    0     0         10         2        1       198       85
   engine 2 in   hub to engine  83    1196     11    25    32    23    7     1     0         0          0        1       481       167
   engine 2 cfg  both           13    5755     34    4     19    4     36    2     0         45         6        1       280       388
   engine 3 out  engine to hub  79    23403    44    5     29    4     19    0     0         261        5        1       118       201
   engine 3 in   hub to engine  83    17381    19    2     26    4     49    0     0         0          0        1       373       274
   engine 3 cfg  both           13    7429     34    5     21    7     29    3     0         67         8        1       153       488
   engine 4 out  engine to hub  79    18584    58    7     23    2     10    0     0         224        3        1       261       185
   engine 4 in   hub to engine  83    24630    16    2     28    4     51    0     0         3          1        1       101       258
   engine 4 cfg  both           13    1804     60    18    6     5     7     4     0         9          2        1       618       119
   engine 5 out  engine to hub  79    2100     4     19    20    51    6     0     0         0          0        1       404       64
   engine 5 in   hub to engine  83    1578     8     11    51    11    19    0     0         0          0        1       630       144
   engine 5 cfg  both           13    3792     52    15    6     5     19    3     0         33         5        1       389       244
   engine 6 out  engine to hub  79    7007     11    5     38    12    34    0     0         2          2        1       253       78
   engine 6 in   hub to engine  83    1343     9     9     52    20    10    0     0         0          0        1       485       162
   engine 6 cfg  both           13    6231     31    4     15    8     37    4     0         53         6        1       216       345
   engine 7 out  engine to hub  79    21977    46    4     32    3     16    0     0         243        4        1       76        164
   engine 7 in   hub to engine  83    19546    12    2     34    4     48    0     0         3          1        1       408       281
   engine 7 cfg  both           13    7358     33    5     20    6     33    3     0         67         8        1       147       488
   network out   hub to port    85    25102    88    3     7     0     1     0     0         240        3        1       368       183
   network in    port to hub    80    24835    73    4     15    1     7     0     0         489        7        1       -20       196
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======

2 Notes
-------

The layer columns give each layer's share of the link's wire length. Nets shared between links, such as the cfg fanout trees, count in each. Stations are registers between the two ends. Repeaters are the buffers and inverters between the end pins or registers, as a total and as the most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through the receiving block's pins between the hub and the network port.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
