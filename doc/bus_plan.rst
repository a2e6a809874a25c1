Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-24 06:47 from build/rerun/rae_cluster/4_place.odb (saved 2026-12-24 05:33), with the global route of this session, parasitics from the global route, ideal clocks, at commit e189e69 with uncommitted changes.

1 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  Cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   engine 0 out  engine to hub  79    19397    34    5     41    10    11    0     0         122        4        1       22        117
   engine 0 in   hub to engine  83    22679    41    3     17    2     37    0     0         0          0        1       206       566
   engine 0 cfg  both           13    1717     58    9     5     27    0     0     0         9          1        1       296       46
   engine 1 out  engine to hub  79    4172     14    10    40    16    20    0     0         1          1        1       190       -26
   engine 1 in   hub to engine  83    3158     7     10    47    16    20    0     0         0          0        1       511       453
   engine 1 cfg  both           13    4163     60    7     10    21    2     0     0         37         5        1       119       274
   engine 2 out  engine to hub  79    8720     12    7     31    6     43    0     0         37         1        1       198       -14
   engine 2 in   hub to engine  83    1285     13    22    44    18    3     0     0         0          0        1       531       445
   engine 2 cfg  both           13    7769     54    6     11    15    13    0     0         69         8        1       -120      451
   engine 3 out  engine to hub  79    24114    38    5     37    3     17    0     0         244        4        1       54        128
   engine 3 in   hub to engine  83    23686    39    3     18    2     38    0     0         125        5        1       251       560
   engine 3 cfg  both           13    9574     49    5     15    17    14    0     0         88         11       1       -266      625
   engine 4 out  engine to hub  79    18844    47    3     33    9     8     0     0         163        5        1       88        124
   engine 4 in   hub to engine  83    19680    49    2     12    2     36    0     0         0          0        1       283       555
   engine 4 cfg  both           13    1709     55    7     8     29    0     0     0         9          1        1       296       46
   engine 5 out  engine to hub  79    3431     15    12    37    15    21    0     0         0          0        1       221       -28
   engine 5 in   hub to engine  83    3106     5     7     52    19    17    0     0         0          0        1       523       457
   engine 5 cfg  both           13    4141     60    7     11    21    2     0     0         37         5        1       118       245
   engine 6 out  engine to hub  79    8229     7     6     32    9     46    0     0         43         1        1       262       -11
   engine 6 in   hub to engine  83    1385     7     14    48    22    9     0     0         0          0        1       414       444
   engine 6 cfg  both           13    7774     53    6     12    16    13    0     0         71         9        1       -124      428
   engine 7 out  engine to hub  79    24132    25    6     33    5     31    0     0         171        5        1       -40       149
   engine 7 in   hub to engine  83    24199    45    4     19    3     29    0     0         136        5        1       252       573
   engine 7 cfg  both           13    9476     51    5     15    17    13    0     0         87         11       1       -263      595
   network out   hub to port    89    28348    74    7     18    0     0     0     0         176        3        1       290       272
   network in    port to hub    80    26808    57    5     23    2     13    0     0         323        8        1       -118      338
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======

2 Notes
-------

The layer columns give each layer's share of the link's wire length. Nets shared between links, such as the cfg fanout trees, count in each. Stations are registers between the two ends. Repeaters are the buffers and inverters between the end pins or registers, as a total and as the most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through the receiving block's pins between the hub and the network port.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 4 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
