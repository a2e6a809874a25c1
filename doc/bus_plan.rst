Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-28 20:42 from build/rae_cluster/6_final.odb (saved 2026-12-28 20:37), with the detailed route, parasitics from 6_final.spef, at commit d49b043 with uncommitted changes.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 78% of the links' 211.9 mm of wire is on M4 and M6, 10% on M2 and 11% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 74 ps (engine 3 out, bit link_out_flit[75]). The links between the hub and the network port meet setup, the worst by 32 ps (network in, bit hub_out_credit[17]). Hold is met on every link at SS, the least margin 46 ps (network in, bit hub_in_flit[703]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    18200    12    7     62    3     16    0     0         235        3        49/2      1            4            83        255
   engine 0 in   hub to engine  83    18634    5     3     54    4     34    0     0         83         1        116/106   1            5            354       376
   engine 0 cfg  both           13    1800     24    11    41    16    8     0     0         12         2        79/25     1            n/a          622       181
   engine 1 out  engine to hub  79    1702     6     25    26    40    4     1     0         2          1        48/17     1            4            276       150
   engine 1 in   hub to engine  83    2143     9     13    45    14    18    0     0         0          0        50/22     1            5            481       268
   engine 1 cfg  both           13    3435     20    6     42    10    22    0     0         33         5        262/2     1            n/a          458       228
   engine 2 out  engine to hub  79    8080     9     5     34    6     46    0     0         79         2        50/2      1            4            207       184
   engine 2 in   hub to engine  83    845      16    20    42    20    2     0     0         0          0        39/6      1            5            521       253
   engine 2 cfg  both           13    7415     17    3     31    6     25    18    0         65         9        396/18    1            n/a          191       394
   engine 3 out  engine to hub  79    24223    9     5     60    3     24    0     0         296        5        49/23     1            4            74        309
   engine 3 in   hub to engine  83    22775    7     4     57    5     27    0     0         146        3        119/99    1            5            269       375
   engine 3 cfg  both           13    8690     16    4     28    10    28    15    0         78         9        112/110   1            n/a          153       477
   engine 4 out  engine to hub  79    16411    18    7     67    1     6     0     0         215        4        50/2      1            4            154       269
   engine 4 in   hub to engine  83    18799    5     2     49    4     40    0     0         90         2        119/107   1            5            342       359
   engine 4 cfg  both           13    1601     31    9     32    20    8     0     0         10         2        100/59    1            n/a          616       179
   engine 5 out  engine to hub  79    3085     10    12    43    13    23    0     0         11         1        52/30     1            4            224       156
   engine 5 in   hub to engine  83    1781     12    14    48    13    13    0     0         0          0        34/20     1            5            499       254
   engine 5 cfg  both           13    3733     18    15    39    11    17    0     0         35         4        266/53    1            n/a          427       259
   engine 6 out  engine to hub  79    7908     11    6     41    6     37    0     0         78         2        49/2      1            4            254       186
   engine 6 in   hub to engine  83    754      11    23    46    19    1     0     0         0          0        26/4      1            5            499       255
   engine 6 cfg  both           13    7824     16    4     29    9     25    17    0         73         10       396/64    1            n/a          156       375
   engine 7 out  engine to hub  79    23459    11    4     59    3     23    0     0         285        5        48/22     1            4            89        297
   engine 7 in   hub to engine  83    23032    9     4     52    5     29    0     0         142        3        112/103   1            5            288       368
   engine 7 cfg  both           13    8645     15    3     30    9     28    15    0         77         9        162/136   1            n/a          145       446
   network out   hub to port    85    1789     58    27    14    1     1     0     0         372        5        32/2      1            4            532       86
   network in    port to hub    80    2891     20    28    44    2     5     1     0         8          2        53/30     1            5            32        46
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

First um gives the worst and the median over the link's bits of the distance, pin to pin in x plus y, from the engine pin to the first repeater. A bit without a repeater is measured to the pin of the far block, and an input bit to the cell that drives the engine pin. Between the hub and the network port the distance starts at the driving register's output pin. The 81 bits that leave their block from a gate instead (_21494_, hub_in_flit[719:708], hub_in_flit[703:640], hub_in_valid[8], hub_out_valid[8], network_count[7], network_count[3]) are measured from the gate's output pin.

Link cycles is one more than the stations on a bit. Path cycles counts the edges of the Zapatawren-RAE Specification, section 9.1, on the shortest register path in the netlist. An out row counts from the edge that loads the engine's link_out register to the edge that loads net_out, and an in row from the edge at which the router drives net_in to the edge that loads the engine's link_in register. The network rows give the most over the eight engines, and the cfg bundles carry no flits (n/a). The path is traced on the valid bit, because a flit's data registers load only on the head state and grant that its valid bit sets up. The trace does not enter scan inputs or clock gate enables, and takes the engine's link valid pins as registered, as its timing view shows.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks or distances. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
