Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-27 05:15 from build/rae_cluster/6_final.odb (saved 2026-12-27 04:22), with the detailed route, parasitics from 6_final.spef, at commit 7bf3716.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 76% of the links' 213.8 mm of wire is on M4 and M6, 10% on M2 and 14% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 188 ps (engine 7 out, bit link_out_flit[79]). The links between the hub and the network port meet setup, the worst by 36 ps (network in, bit hub_in_flit[715]). Hold is met on every link at SS, the least margin 27 ps (engine 1 out, bit link_out_flit[56]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    19133    11    7     63    2     17    0     0         238        4        48/11     1            4            199       180
   engine 0 in   hub to engine  83    18602    4     3     58    5     31    0     0         84         2        114/105   1            5            290       388
   engine 0 cfg  both           13    1859     21    9     31    12    25    3     0         13         2        79/24     1            n/a          593       109
   engine 1 out  engine to hub  79    1532     4     18    31    35    12    0     0         2          1        48/14     1            4            384       27
   engine 1 in   hub to engine  83    10127    10    20    13    4     12    41    0         31         2        181/30    1            5            204       253
   engine 1 cfg  both           13    3462     19    6     44    8     21    2     0         35         5        263/2     1            n/a          438       244
   engine 2 out  engine to hub  79    7771     12    5     38    5     39    0     0         67         2        47/2      1            4            340       63
   engine 2 in   hub to engine  83    678      11    29    34    25    1     0     0         0          0        27/5      1            5            502       260
   engine 2 cfg  both           13    7137     16    4     30    5     26    19    0         66         9        392/17    1            n/a          130       378
   engine 3 out  engine to hub  79    22882    9     5     63    2     21    0     0         285        4        50/9      1            4            193       191
   engine 3 in   hub to engine  83    19993    7     4     61    4     23    0     0         122        2        107/92    1            5            286       380
   engine 3 cfg  both           13    8629     15    3     29    8     29    16    0         79         9        112/110   1            n/a          86        504
   engine 4 out  engine to hub  79    16861    22    8     63    1     5     0     0         219        4        50/2      1            4            234       149
   engine 4 in   hub to engine  83    18683    5     2     48    5     39    0     0         83         1        113/107   1            5            303       375
   engine 4 cfg  both           13    1669     27    7     20    15    28    3     0         11         2        99/51     1            n/a          616       116
   engine 5 out  engine to hub  79    2173     9     12    41    21    17    1     0         9          1        46/18     1            4            379       57
   engine 5 in   hub to engine  83    1931     7     14    43    17    18    1     0         0          0        34/20     1            5            456       286
   engine 5 cfg  both           13    3685     15    14    40    10    19    2     0         35         4        266/53    1            n/a          385       258
   engine 6 out  engine to hub  79    8837     11    6     37    6     40    0     0         92         2        49/2      1            4            338       81
   engine 6 in   hub to engine  83    565      19    27    39    13    2     0     0         0          0        23/5      1            5            495       272
   engine 6 cfg  both           13    7634     16    5     33    8     20    18    0         73         10       392/66    1            n/a          85        395
   engine 7 out  engine to hub  79    24031    11    5     59    3     23    0     0         284        4        50/28     1            4            188       156
   engine 7 in   hub to engine  83    20938    8     4     57    6     26    0     0         125        2        120/101   1            5            318       359
   engine 7 cfg  both           13    8636     14    3     29    8     29    16    0         78         9        163/136   1            n/a          82        502
   network out   hub to port    85    1615     63    27    10    0     0     0     0         458        6        32/2      1            4            507       113
   network in    port to hub    80    2865     15    26    47    3     6     4     0         4          2        59/32     1            5            36        59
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

First um gives the worst and the median over the link's bits of the distance, pin to pin in x plus y, from the engine pin to the first repeater. A bit without a repeater is measured to the pin of the far block, and an input bit to the cell that drives the engine pin. Between the hub and the network port the distance starts at the driving register's output pin. The 82 bits that leave their block from a gate instead (hub_in_flit[719:708], hub_in_flit[703:640], hub_in_valid[8], hub_out_valid[8], link_up, network_count[7:6], network_count[3]) are measured from the gate's output pin.

Link cycles is one more than the stations on a bit. Path cycles counts the edges of the Zapatawren-RAE Specification, section 9.1, on the shortest register path in the netlist. An out row counts from the edge that loads the engine's link_out register to the edge that loads net_out, and an in row from the edge at which the router drives net_in to the edge that loads the engine's link_in register. The network rows give the most over the eight engines, and the cfg bundles carry no flits (n/a). The path is traced on the valid bit, because a flit's data registers load only on the head state and grant that its valid bit sets up. The trace does not enter scan inputs or clock gate enables, and takes the engine's link valid pins as registered, as its timing view shows.

A cfg bundle carries the tile id, generation, timeout tick and ready to the engine, and cfg_stale_drop back to the APB block. Bits tied off take no part in the slacks or distances. These are 56 engine input bits (cfg_tile_id[2:0], link_in_flit[67:64]) and 0 bits between the hub and the network port.

32 engine output pins have no load (link_out_flit[67:64]) and are not counted as bits. 64 engine input bits (link_in_flit[75:68]) are driven by the hub but have no check in the engine's timing view, so they are not read inside the engine and have no slack.
