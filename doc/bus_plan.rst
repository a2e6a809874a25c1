Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-26 03:10 from build/rae_cluster/6_final.odb (saved 2026-12-26 01:33), with the detailed route, parasitics from 6_final.spef, at commit bc29e37 with uncommitted changes.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 78% of the links' 209.1 mm of wire is on M4 and M6, 10% on M2 and 12% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 185 ps (engine 7 in, bit link_in_flit[21]). The links between the hub and the network port meet setup, the worst by 15 ps (network in, bit hub_out_credit[17]). Hold is met on every link at SS, the least margin 2 ps (engine 1 out, bit link_out_flit[32]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    18221    17    8     57    4     14    0     0         237        3        33/2      1            4            314       112
   engine 0 in   hub to engine  83    17971    6     2     46    3     43    0     0         3          1        234/211   1            5            242       394
   engine 0 cfg  both           13    1837     31    25    37    1     5     0     0         9          1        79/16     1            n/a          618       151
   engine 1 out  engine to hub  79    2109     9     31    26    21    12    2     0         64         2        48/13     1            4            429       2
   engine 1 in   hub to engine  83    2126     5     15    45    15    18    1     0         0          0        35/22     1            5            403       336
   engine 1 cfg  both           13    3277     20    14    56    2     8     0     0         22         3        263/91    1            n/a          477       264
   engine 2 out  engine to hub  79    7187     13    5     46    4     31    0     0         65         1        49/2      1            4            338       17
   engine 2 in   hub to engine  83    699      15    23    33    28    1     0     0         0          0        24/5      1            5            394       293
   engine 2 cfg  both           13    7529     13    11    41    11    24    0     0         47         6        392/72    1            n/a          258       438
   engine 3 out  engine to hub  79    23834    10    6     66    2     16    0     0         285        5        50/16     1            4            210       124
   engine 3 in   hub to engine  83    21505    3     2     36    6     54    0     0         22         1        316/250   1            5            217       418
   engine 3 cfg  both           13    8143     10    10    44    12    23    0     0         60         9        261/185   1            n/a          152       468
   engine 4 out  engine to hub  79    16319    23    7     62    2     6     0     0         210        3        50/2      1            4            304       107
   engine 4 in   hub to engine  83    21025    4     2     34    6     54    0     0         6          1        306/238   1            5            211       373
   engine 4 cfg  both           13    1130     50    34    11    5     0     0     0         2          1        99/93     1            n/a          641       145
   engine 5 out  engine to hub  79    2283     10    14    30    26    20    0     0         3          1        41/25     1            4            428       6
   engine 5 in   hub to engine  83    2091     9     15    41    17    18    1     0         0          0        35/23     1            5            417       326
   engine 5 cfg  both           13    4097     17    21    49    4     9     0     0         30         4        271/50    1            n/a          426       251
   engine 6 out  engine to hub  79    7889     11    8     45    8     28    0     0         63         2        55/2      1            4            339       37
   engine 6 in   hub to engine  83    1062     23    15    32    13    17    0     0         0          0        80/5      1            5            338       290
   engine 6 cfg  both           13    7611     9     10    40    13    27    0     0         50         6        392/30    1            n/a          255       355
   engine 7 out  engine to hub  79    23685    10    6     61    3     19    0     0         283        4        49/16     1            4            220       127
   engine 7 in   hub to engine  83    22715    5     2     34    6     52    0     0         23         1        323/257   1            5            185       402
   engine 7 cfg  both           13    8123     10    10    42    12    25    0     0         60         9        219/163   1            n/a          155       470
   network out   hub to port    85    1417     69    21    10    0     0     0     0         379        5        20/2      1            4            438       207
   network in    port to hub    80    2710     15    22    50    4     9     0     0         2          1        138/25    1            5            15        24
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

First um gives the worst and the median over the link's bits of the distance, pin to pin in x plus y, from the engine pin to the first repeater. A bit without a repeater is measured to the pin of the far block, and an input bit to the cell that drives the engine pin. Between the hub and the network port the distance starts at the driving register's output pin. The 79 bits that leave their block from a gate instead (hub_in_flit[719:708], hub_in_flit[703:640], hub_in_valid[8], hub_out_valid[8], link_up) are measured from the gate's output pin.

Link cycles is one more than the stations on a bit. Path cycles counts the edges of the Zapatawren-RAE Specification, section 9.1, on the shortest register path in the netlist. An out row counts from the edge that loads the engine's link_out register to the edge that loads net_out, and an in row from the edge at which the router drives net_in to the edge that loads the engine's link_in register. The network rows give the most over the eight engines, and the cfg bundles carry no flits (n/a). The path is traced on the valid bit, because a flit's data registers load only on the head state and grant that its valid bit sets up. The trace does not enter scan inputs or clock gate enables, and takes the engine's link valid pins as registered, as its timing view shows.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks or distances. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
