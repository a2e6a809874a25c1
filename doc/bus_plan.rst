Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-26 16:24 from build/rae_cluster/6_final.odb (saved 2026-12-26 15:47), with the detailed route, parasitics from 6_final.spef, at commit 58b9cd7 with uncommitted changes.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 77% of the links' 209.3 mm of wire is on M4 and M6, 10% on M2 and 12% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 162 ps (engine 3 out, bit link_out_flit[71]). The links between the hub and the network port meet setup, the worst by 20 ps (network in, bit hub_in_flit[709]). Hold is met on every link at SS, the least margin 45 ps (engine 5 out, bit link_out_flit[33]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    18622    15    9     59    4     12    0     0         237        3        36/2      1            4            260       171
   engine 0 in   hub to engine  83    18674    3     3     59    4     31    0     0         83         1        114/106   1            5            326       379
   engine 0 cfg  both           13    1823     22    8     37    9     18    6     0         13         2        77/26     1            n/a          611       130
   engine 1 out  engine to hub  79    1573     6     22    20    42    8     3     0         2          1        26/14     1            4            323       48
   engine 1 in   hub to engine  83    3680     14    6     39    13    28    0     0         0          0        75/27     1            5            433       251
   engine 1 cfg  both           13    3443     19    6     41    7     24    3     0         31         4        262/2     1            n/a          470       252
   engine 2 out  engine to hub  79    7176     11    4     40    5     39    0     0         65         1        48/2      1            4            294       76
   engine 2 in   hub to engine  83    577      17    31    32    20    0     0     0         0          0        25/4      1            5            516       232
   engine 2 cfg  both           13    7139     19    4     28    4     25    19    0         63         9        393/16    1            n/a          202       430
   engine 3 out  engine to hub  79    23677    10    5     61    2     21    0     0         282        4        50/21     1            4            162       195
   engine 3 in   hub to engine  83    21939    6     5     60    5     25    0     0         135        3        119/95    1            5            294       365
   engine 3 cfg  both           13    8706     14    3     29    8     29    17    0         75         9        112/110   1            n/a          158       510
   engine 4 out  engine to hub  79    16945    18    9     62    2     9     0     0         215        3        50/2      1            4            232       146
   engine 4 in   hub to engine  83    18303    4     3     60    4     29    0     0         83         1        112/105   1            5            307       363
   engine 4 cfg  both           13    1737     31    8     25    11    19    6     0         12         2        100/48    1            n/a          636       140
   engine 5 out  engine to hub  79    1916     6     17    30    31    16    1     0         2          1        35/21     1            4            384       45
   engine 5 in   hub to engine  83    2355     14    12    34    20    20    1     0         0          0        37/25     1            5            452       284
   engine 5 cfg  both           13    3863     17    12    36    10    22    3     0         35         4        271/53    1            n/a          432       240
   engine 6 out  engine to hub  79    7602     9     6     45    6     34    0     0         65         2        48/2      1            4            286       84
   engine 6 in   hub to engine  83    1096     34    21    30    11    4     0     0         0          0        79/6      1            5            418       245
   engine 6 cfg  both           13    7672     16    3     28    8     26    19    0         71         10       394/64    1            n/a          168       372
   engine 7 out  engine to hub  79    23141    11    5     58    3     23    0     0         279        4        47/15     1            4            190       194
   engine 7 in   hub to engine  83    23041    7     5     50    6     32    0     0         141        3        119/98    1            5            280       342
   engine 7 cfg  both           13    8655     14    3     31    8     28    17    0         76         9        163/136   1            n/a          154       469
   network out   hub to port    85    1510     65    27    8     0     0     0     0         431        6        27/2      1            4            523       84
   network in    port to hub    80    2672     17    21    45    3     14    1     0         4          2        131/26    1            5            20        64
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

First um gives the worst and the median over the link's bits of the distance, pin to pin in x plus y, from the engine pin to the first repeater. A bit without a repeater is measured to the pin of the far block, and an input bit to the cell that drives the engine pin. Between the hub and the network port the distance starts at the driving register's output pin. The 80 bits that leave their block from a gate instead (hub_in_flit[719:708], hub_in_flit[703:640], hub_in_valid[8], hub_out_valid[8], link_up, network_count[7]) are measured from the gate's output pin.

Link cycles is one more than the stations on a bit. Path cycles counts the edges of the Zapatawren-RAE Specification, section 9.1, on the shortest register path in the netlist. An out row counts from the edge that loads the engine's link_out register to the edge that loads net_out, and an in row from the edge at which the router drives net_in to the edge that loads the engine's link_in register. The network rows give the most over the eight engines, and the cfg bundles carry no flits (n/a). The path is traced on the valid bit, because a flit's data registers load only on the head state and grant that its valid bit sets up. The trace does not enter scan inputs or clock gate enables, and takes the engine's link valid pins as registered, as its timing view shows.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks or distances. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
