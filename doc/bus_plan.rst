Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-25 14:23 from build/rae_cluster/6_final.odb of run make-signoff-2 (saved 2026-12-25 12:41), with the detailed route, parasitics from 6_final.spef, at commit e485c65 with uncommitted changes.

1 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  Cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======
   engine 0 out  engine to hub  79    18635    50    9     23    6     12    0     0         172        3        1       314       119
   engine 0 in   hub to engine  83    18911    39    2     18    2     40    0     0         0          0        1       305       320
   engine 0 cfg  both           13    1646     57    18    0     1     17    6     0         9          2        1       584       123
   engine 1 out  engine to hub  79    1468     6     22    12    57    2     2     0         1          1        1       409       13
   engine 1 in   hub to engine  83    2681     6     11    41    23    18    1     0         0          0        1       488       182
   engine 1 cfg  both           13    4088     53    11    3     1     20    12    0         28         4        1       428       239
   engine 2 out  engine to hub  79    7235     19    5     35    10    31    0     0         4          2        1       278       60
   engine 2 in   hub to engine  83    1311     11    29    31    23    6     0     0         0          0        1       460       183
   engine 2 cfg  both           13    7081     29    7     16    4     29    16    0         49         6        1       177       470
   engine 3 out  engine to hub  79    23458    44    5     34    3     14    0     0         261        4        1       95        174
   engine 3 in   hub to engine  83    17290    9     1     31    4     55    0     0         0          0        1       388       276
   engine 3 cfg  both           13    8240     30    6     16    6     29    12    0         63         8        1       100       530
   engine 4 out  engine to hub  79    18793    59    7     19    2     13    0     0         225        3        1       309       138
   engine 4 in   hub to engine  83    24120    15    2     25    3     54    0     0         4          1        1       202       296
   engine 4 cfg  both           13    1153     53    24    6     2     11    5     0         4          2        1       595       112
   engine 5 out  engine to hub  79    1664     4     21    13    59    3     0     0         0          0        1       452       29
   engine 5 in   hub to engine  83    1583     9     10    51    9     21    0     0         0          0        1       596       177
   engine 5 cfg  both           13    4482     49    17    3     3     18    11    0         35         4        1       381       233
   engine 6 out  engine to hub  79    6228     15    4     36    8     35    0     0         2          2        1       278       55
   engine 6 in   hub to engine  83    745      9     20    42    22    7     0     0         0          0        1       459       163
   engine 6 cfg  both           13    7250     29    7     14    7     30    12    0         56         7        1       129       306
   engine 7 out  engine to hub  79    22309    47    4     31    3     15    0     0         249        4        1       138       163
   engine 7 in   hub to engine  83    20116    8     1     40    6     45    0     0         1          1        1       362       255
   engine 7 cfg  both           13    8151     30    6     17    5     31    12    0         63         8        1       96        482
   network out   hub to port    85    24988    86    3     10    0     1     0     0         243        3        1       338       140
   network in    port to hub    80    24816    73    4     14    1     8     0     0         491        7        1       -79       184
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ======  ========  =======

2 Notes
-------

The layer columns give each layer's share of the link's wire length. Nets shared between links, such as the cfg fanout trees, count in each. Stations are registers between the two ends. Repeaters are the buffers and inverters between the end pins or registers, as a total and as the most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through the receiving block's pins between the hub and the network port.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
