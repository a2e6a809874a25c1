Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-26 22:03 from build/rae_cluster/6_final.odb (saved 2026-12-26 21:18), with the detailed route, parasitics from 6_final.spef, at commit 1cb440c with uncommitted changes.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 77% of the links' 212.5 mm of wire is on M4 and M6, 10% on M2 and 12% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 150 ps (engine 3 out, bit link_out_flit[72]). The links between the hub and the network port meet setup, the worst by 0 ps (network in, bit hub_out_credit[17]). Hold is met on every link at SS, the least margin 48 ps (engine 1 out, bit link_out_flit[2]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    18130    17    8     59    2     13    0     0         237        3        35/2      1            4            279       180
   engine 0 in   hub to engine  83    18495    5     3     54    4     34    0     0         83         1        115/106   1            5            340       378
   engine 0 cfg  both           13    1979     18    10    35    16    18    3     0         13         2        78/24     1            n/a          604       122
   engine 1 out  engine to hub  79    1447     4     21    19    46    9     0     0         2          1        25/16     1            4            370       48
   engine 1 in   hub to engine  83    3642     17    7     43    8     26    0     0         2          1        84/25     1            5            452       262
   engine 1 cfg  both           13    3525     20    7     43    8     20    2     0         34         5        264/2     1            n/a          457       267
   engine 2 out  engine to hub  79    7308     6     6     47    6     35    0     0         65         1        49/2      1            4            309       96
   engine 2 in   hub to engine  83    709      11    22    43    23    1     0     0         0          0        25/5      1            5            515       231
   engine 2 cfg  both           13    7477     15    4     31    5     28    18    0         65         9        392/15    1            n/a          177       386
   engine 3 out  engine to hub  79    23421    9     5     58    3     25    0     0         285        4        49/17     1            4            150       192
   engine 3 in   hub to engine  83    22223    5     5     60    5     26    0     0         136        3        118/98    1            5            298       378
   engine 3 cfg  both           13    8771     12    4     33    9     27    15    0         78         9        112/110   1            n/a          139       474
   engine 4 out  engine to hub  79    16657    18    8     64    2     8     0     0         214        3        50/2      1            4            287       156
   engine 4 in   hub to engine  83    18352    4     3     53    4     35    0     0         83         1        111/105   1            5            315       390
   engine 4 cfg  both           13    1692     25    10    24    17    21    3     0         10         2        99/51     1            n/a          649       133
   engine 5 out  engine to hub  79    2149     7     13    28    26    24    2     0         1          1        42/24     1            4            373       60
   engine 5 in   hub to engine  83    4739     15    7     38    13    27    1     0         6          1        88/36     1            5            427       280
   engine 5 cfg  both           13    3865     18    15    38    10    18    2     0         35         4        271/53    1            n/a          403       269
   engine 6 out  engine to hub  79    7650     8     6     40    8     38    0     0         66         1        49/2      1            4            293       90
   engine 6 in   hub to engine  83    1186     19    21    33    17    10    0     0         0          0        53/5      1            5            480       247
   engine 6 cfg  both           13    7990     13    4     29    9     28    18    0         73         10       392/64    1            n/a          140       409
   engine 7 out  engine to hub  79    23596    12    5     54    4     25    0     0         283        4        47/15     1            4            175       183
   engine 7 in   hub to engine  83    22908    6     5     55    7     28    0     0         133        3        119/100   1            5            260       365
   engine 7 cfg  both           13    8808     11    4     32    9     29    15    0         78         9        162/136   1            n/a          131       472
   network out   hub to port    85    1421     67    25    8     0     0     0     0         456        6        27/2      1            4            517       114
   network in    port to hub    80    2790     17    23    44    4     11    1     0         7          2        127/25    1            5            0         53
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
