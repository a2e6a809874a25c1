Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-25 04:40 from build/rae_cluster/6_final.odb of run make-signoff-1 (saved 2026-12-25 02:07), with the detailed route, parasitics from 6_final.spef, at commit d22234a.

1 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  Cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   engine 0 out  engine to hub  79    19634    46    5     27    4     17    0     0         203        4        1       -199      128
   engine 0 in   hub to engine  83    18771    16    1     27    6     50    1     0         2          1        1       324       263
   engine 0 cfg  both           13    1945     48    17    10    5     14    5     0         14         2        1       329       122
   engine 1 out  engine to hub  79    2686     8     12    34    22    21    3     0         0          0        1       -97       10
   engine 1 in   hub to engine  83    2199     5     14    35    25    20    0     0         0          0        1       529       218
   engine 1 cfg  both           13    3371     54    13    8     2     19    3     0         25         4        1       194       266
   engine 2 out  engine to hub  79    9073     16    5     37    10    31    1     0         37         2        1       -50       38
   engine 2 in   hub to engine  83    791      13    21    40    26    1     0     0         0          0        1       516       177
   engine 2 cfg  both           13    6708     26    7     18    9     38    2     0         42         6        1       97        398
   engine 3 out  engine to hub  79    24672    46    5     26    5     19    0     0         273        4        1       -133      156
   engine 3 in   hub to engine  83    22837    8     2     30    6     54    0     0         21         2        1       325       289
   engine 3 cfg  both           13    7820     30    6     14    11    35    3     0         58         8        1       -56       496
   engine 4 out  engine to hub  79    17170    52    5     24    3     16    0     0         174        4        1       -209      129
   engine 4 in   hub to engine  83    18842    13    1     34    5     47    0     0         0          0        1       332       267
   engine 4 cfg  both           13    1136     45    24    6     8     11    6     0         1          1        1       408       136
   engine 5 out  engine to hub  79    5523     18    6     32    16    25    2     0         0          0        1       -121      31
   engine 5 in   hub to engine  83    2330     11    16    34    18    21    1     0         0          0        1       541       201
   engine 5 cfg  both           13    4254     43    17    11    6     20    3     0         35         5        1       147       267
   engine 6 out  engine to hub  79    10814    13    4     29    13    32    9     0         28         2        1       -56       45
   engine 6 in   hub to engine  83    1873     16    11    49    12    12    0     0         0          0        1       490       189
   engine 6 cfg  both           13    6989     25    8     18    12    36    2     0         48         6        1       39        414
   engine 7 out  engine to hub  79    24680    43    4     25    4     23    0     0         272        4        1       -161      156
   engine 7 in   hub to engine  83    23033    6     2     32    6     55    0     0         3          1        1       197       298
   engine 7 cfg  both           13    7764     30    6     13    10    37    3     0         58         8        1       -60       489
   network out   hub to port    85    24411    85    3     10    0     2     0     0         246        3        1       371       167
   network in    port to hub    80    24819    72    4     9     1     14    0     0         489        7        1       -94       177
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======

2 Notes
-------

The layer columns give each layer's share of the link's wire length. Nets shared between links, such as the cfg fanout trees, count in each. Stations are registers between the two ends. Repeaters are the buffers and inverters between the end pins or registers, as a total and as the most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through the receiving block's pins between the hub and the network port.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
