Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-25 16:35 from /var/cache/rae-ms2/rae_cluster/6_final.odb of run make-signoff-2 (saved 2026-12-25 12:41), with the detailed route, parasitics from 6_final.spef, at commit 2e5c5f1 with uncommitted changes.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In the layout of run make-signoff-2 49% of the links' 251.0 mm of wire is on M4 and M6, 41% on M2 and 10% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 95 ps (engine 3 out, bit link_out_flit[75]). The network in link misses setup at SS by 79 ps (bit hub_in_valid[8]), and a station there would break the limit, so the path must close within its cycle. Hold is met on every link at SS, the least margin 13 ps (engine 1 out, bit link_out_flit[78]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    18635    50    9     23    6     12    0     0         172        3        78/64     1            4            314       119
   engine 0 in   hub to engine  83    18911    39    2     18    2     40    0     0         0          0        240/225   1            5            305       320
   engine 0 cfg  both           13    1646     57    18    0     1     17    6     0         9          2        81/24     1            n/a          584       123
   engine 1 out  engine to hub  79    1468     6     22    12    57    2     2     0         1          1        47/15     1            4            409       13
   engine 1 in   hub to engine  83    2681     6     11    41    23    18    1     0         0          0        51/20     1            5            488       182
   engine 1 cfg  both           13    4088     53    11    3     1     20    12    0         28         4        270/2     1            n/a          428       239
   engine 2 out  engine to hub  79    7235     19    5     35    10    31    0     0         4          2        131/75    1            4            278       60
   engine 2 in   hub to engine  83    1311     11    29    31    23    6     0     0         0          0        31/9      1            5            460       183
   engine 2 cfg  both           13    7081     29    7     16    4     29    16    0         49         6        394/16    1            n/a          177       470
   engine 3 out  engine to hub  79    23458    44    5     34    3     14    0     0         261        4        78/31     1            4            95        174
   engine 3 in   hub to engine  83    17290    9     1     31    4     55    0     0         0          0        298/197   1            5            388       276
   engine 3 cfg  both           13    8240     30    6     16    6     29    12    0         63         8        360/81    1            n/a          100       530
   engine 4 out  engine to hub  79    18793    59    7     19    2     13    0     0         225        3        78/18     1            4            309       138
   engine 4 in   hub to engine  83    24120    15    2     25    3     54    0     0         4          1        344/298   1            5            202       296
   engine 4 cfg  both           13    1153     53    24    6     2     11    5     0         4          2        100/92    1            n/a          595       112
   engine 5 out  engine to hub  79    1664     4     21    13    59    3     0     0         0          0        41/20     1            4            452       29
   engine 5 in   hub to engine  83    1583     9     10    51    9     21    0     0         0          0        28/18     1            5            596       177
   engine 5 cfg  both           13    4482     49    17    3     3     18    11    0         35         4        266/53    1            n/a          381       233
   engine 6 out  engine to hub  79    6228     15    4     36    8     35    0     0         2          2        123/68    1            4            278       55
   engine 6 in   hub to engine  83    745      9     20    42    22    7     0     0         0          0        69/5      1            5            459       163
   engine 6 cfg  both           13    7250     29    7     14    7     30    12    0         56         7        395/60    1            n/a          129       306
   engine 7 out  engine to hub  79    22309    47    4     31    3     15    0     0         249        4        78/35     1            4            138       163
   engine 7 in   hub to engine  83    20116    8     1     40    6     45    0     0         1          1        272/242   1            5            362       255
   engine 7 cfg  both           13    8151     30    6     17    5     31    12    0         63         8        412/82    1            n/a          96        482
   network out   hub to port    85    24988    86    3     10    0     1     0     0         243        3        96/16     1            4            338       140
   network in    port to hub    80    24816    73    4     14    1     8     0     0         491        7        118/24    1            5            -79       184
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======

3 Register stages
-----------------

Table 2 lists the registers that g_engine[0].u_engine's paths to and from the network port pass, as found in the netlist, one per edge. Names are those of the final netlist.

.. table:: Table 2. Register stages of g_engine[0].u_engine

   ========  ====  ==================================================
   Path      Edge  Register
   ========  ====  ==================================================
   outbound  0     g_engine[0].u_engine, link_out register
   outbound  1     u_hub.g_input[0].g_class[0].u_fifo.head_request[8]
   outbound  2     u_hub.g_output[8].u_output.selected[0]
   outbound  3     u_hub.g_output[8].u_output.out_valid
   outbound  4     u_net_port.net_out_valid
   inbound   0     router, driving net_in_valid
   inbound   1     u_net_port.in_valid_q
   inbound   2     u_hub.g_input[8].g_class[1].u_fifo.head_request[0]
   inbound   3     u_hub.g_output[0].u_output.selected[17]
   inbound   4     u_hub.g_output[0].u_output.out_valid
   inbound   5     g_engine[0].u_engine, link_in register
   ========  ====  ==================================================

4 Notes
-------

The layer columns give each layer's share of the link's wire length. Nets shared between links, such as the cfg fanout trees, count in each. Stations are registers between the two ends. Repeaters are the buffers and inverters between the end pins or registers, as a total and as the most on one bit. Slacks are the worst at SS over the paths through the engine pins, or through the receiving block's pins between the hub and the network port.

First um gives the worst and the median over the link's bits of the distance, pin to pin in x plus y, from the engine pin to the first repeater. A bit without a repeater is measured to the pin of the far block, and an input bit to the cell that drives the engine pin. Between the hub and the network port the distance starts at the driving register's output pin. The 78 bits that leave their block from a gate instead (hub_in_flit[719:708], hub_in_flit[703:640], hub_in_valid[8], link_up) are measured from the gate's output pin.

Link cycles is one more than the stations on a bit. Path cycles counts the edges of the Zapatawren-RAE Specification, section 9.1, on the shortest register path in the netlist. An out row counts from the edge that loads the engine's link_out register to the edge that loads net_out, and an in row from the edge at which the router drives net_in to the edge that loads the engine's link_in register. The network rows give the most over the eight engines, and the cfg bundles carry no flits (n/a). The path is traced on the valid bit, because a flit's data registers load only on the head state and grant that its valid bit sets up. The trace does not enter scan inputs or clock gate enables, and takes the engine's link valid pins as registered, as its timing view shows.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks or distances. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
