Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-28 01:09 from build/rae_cluster/6_final.odb (saved 2026-12-28 00:12), with the detailed route, parasitics from 6_final.spef, at commit cf80054 with uncommitted changes.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 77% of the links' 210.0 mm of wire is on M4 and M6, 11% on M2 and 12% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 44 ps (engine 0 out, bit link_out_flit[71]). The links between the hub and the network port meet setup, the worst by 36 ps (network in, bit hub_out_credit[17]). Hold is met on every link at SS, the least margin 43 ps (network in, bit hub_in_flit[703]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    17964    19    9     61    2     9     0     0         241        4        46/29     1            4            44        269
   engine 0 in   hub to engine  83    19302    2     3     46    5     44    0     0         89         2        119/108   1            5            350       371
   engine 0 cfg  both           13    1869     18    11    29    14    29    0     0         13         2        79/25     1            n/a          615       192
   engine 1 out  engine to hub  79    1529     6     22    25    36    11    1     0         2          1        42/14     1            4            253       153
   engine 1 in   hub to engine  83    1876     7     9     46    14    22    2     0         0          0        36/20     1            5            487       269
   engine 1 cfg  both           13    3480     14    8     49    9     20    0     0         36         5        263/2     1            n/a          480       271
   engine 2 out  engine to hub  79    8134     11    5     40    7     37    0     0         87         2        50/2      1            4            216       207
   engine 2 in   hub to engine  83    745      17    20    44    13    5     0     0         0          0        40/7      1            5            530       237
   engine 2 cfg  both           13    7359     17    6     27    5     26    19    0         70         10       391/16    1            n/a          203       356
   engine 3 out  engine to hub  79    24208    10    5     59    2     22    0     0         339        5        49/19     1            4            49        305
   engine 3 in   hub to engine  83    22489    5     4     54    5     31    0     0         141        3        114/99    1            5            272       360
   engine 3 cfg  both           13    8671     13    4     33    9     26    15    0         80         10       112/110   1            n/a          162       464
   engine 4 out  engine to hub  79    16487    21    8     61    2     8     0     0         238        4        48/14     1            4            124       265
   engine 4 in   hub to engine  83    19094    3     3     48    5     41    0     0         85         2        119/108   1            5            376       353
   engine 4 cfg  both           13    1668     24    10    18    16    32    0     0         11         2        100/50    1            n/a          618       171
   engine 5 out  engine to hub  79    2673     12    11    34    19    24    1     0         7          1        48/27     1            4            199       161
   engine 5 in   hub to engine  83    2178     12    14    37    15    20    1     0         0          0        35/24     1            5            466       254
   engine 5 cfg  both           13    3703     14    16    42    10    17    0     0         36         4        273/53    1            n/a          428       238
   engine 6 out  engine to hub  79    8260     12    6     35    7     41    0     0         93         2        48/2      1            4            214       188
   engine 6 in   hub to engine  83    587      19    31    29    19    3     0     0         0          0        22/4      1            5            504       233
   engine 6 cfg  both           13    7627     14    5     27    9     28    17    0         75         10       392/65    1            n/a          162       317
   engine 7 out  engine to hub  79    23672    12    5     61    3     19    0     0         332        5        50/16     1            4            77        291
   engine 7 in   hub to engine  83    20977    5     5     56    6     28    0     0         124        2        120/96    1            5            330       364
   engine 7 cfg  both           13    8679     12    4     32    9     28    15    0         80         10       162/136   1            n/a          157       454
   network out   hub to port    85    1806     56    28    14    1     0     0     0         440        6        37/2      1            4            473       104
   network in    port to hub    80    3142     11    26    52    3     5     2     0         4          2        120/34    1            5            36        43
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======

3 Register stages
-----------------

Table 2 lists the registers that g_engine[0].u_engine's paths to and from the network port pass, as found in the netlist, one per edge. Names are those of the final netlist.

.. table:: Table 2. Register stages of g_engine[0].u_engine

   ========  ====  ==================================================
   Path      Edge  Register
   ========  ====  ==================================================
   outbound  0     g_engine[0].u_engine, link_out register
   outbound  1     u_hub.g_input[0].g_class[1].u_fifo.head_request[8]
   outbound  2     u_hub.g_output[8].u_output.selected[8]
   outbound  3     u_hub.g_output[8].u_output.out_valid
   outbound  4     u_net_port.net_out_valid
   inbound   0     router, driving net_in_valid
   inbound   1     u_net_port.in_valid_q
   inbound   2     u_hub.g_input[8].g_class[0].u_fifo.head_request[0]
   inbound   3     u_hub.g_output[0].u_output.selected[8]
   inbound   4     u_hub.g_output[0].u_output.out_valid
   inbound   5     g_engine[0].u_engine, link_in register
   ========  ====  ==================================================

4 Notes
-------

The layer columns give each layer's share of the link's wire length. Nets shared between links, such as the cfg fanout trees, count in each. Stations are registers between the two ends. Repeaters are the buffers and inverters between the end pins or registers, as a total and as the most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through the receiving block's pins between the hub and the network port.

First um gives the worst and the median over the link's bits of the distance, pin to pin in x plus y, from the engine pin to the first repeater. A bit without a repeater is measured to the pin of the far block, and an input bit to the cell that drives the engine pin. Between the hub and the network port the distance starts at the driving register's output pin. The 82 bits that leave their block from a gate instead (_21494_, hub_in_flit[719:708], hub_in_flit[703:640], hub_in_valid[8], hub_out_valid[8], network_count[7:6], network_count[3]) are measured from the gate's output pin.

Link cycles is one more than the stations on a bit. Path cycles counts the edges of the Zapatawren-RAE Specification, section 9.1, on the shortest register path in the netlist. An out row counts from the edge that loads the engine's link_out register to the edge that loads net_out, and an in row from the edge at which the router drives net_in to the edge that loads the engine's link_in register. The network rows give the most over the eight engines, and the cfg bundles carry no flits (n/a). The path is traced on the valid bit, because a flit's data registers load only on the head state and grant that its valid bit sets up. The trace does not enter scan inputs or clock gate enables, and takes the engine's link valid pins as registered, as its timing view shows.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks or distances. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
