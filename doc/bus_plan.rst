Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-30 06:17 from build/rae_cluster/6_final.odb (saved 2026-12-30 06:10), with the detailed route, parasitics from 6_final.spef, at commit ccb794b.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 78% of the links' 215.4 mm of wire is on M4 and M6, 10% on M2 and 12% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 73 ps (engine 0 out, bit link_out_flit[74]). The links between the hub and the network port meet setup, the worst by 39 ps (network in, bit hub_in_flit[712]). Hold is met on every link at SS, the least margin 55 ps (network in, bit hub_in_flit[700]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    19798    11    7     62    3     17    0     0         240        4        39/16     1            4            73        274
   engine 0 in   hub to engine  83    18985    3     4     56    5     33    0     0         83         1        120/107   1            5            346       382
   engine 0 cfg  both           13    1804     23    11    26    13    24    3     0         12         2        78/25     1            n/a          617       193
   engine 1 out  engine to hub  79    1408     4     22    24    41    7     1     0         2          1        29/14     1            4            282       150
   engine 1 in   hub to engine  83    2095     11    13    44    15    16    1     0         0          0        51/22     1            5            492       264
   engine 1 cfg  both           13    3473     18    6     36    8     29    2     0         33         5        262/2     1            n/a          477       302
   engine 2 out  engine to hub  79    8809     8     5     42    5     41    0     0         96         2        46/2      1            4            207       186
   engine 2 in   hub to engine  83    599      15    31    31    23    0     0     0         0          0        23/4      1            5            469       244
   engine 2 cfg  both           13    7382     18    3     25    6     31    18    0         65         9        395/17    1            n/a          193       386
   engine 3 out  engine to hub  79    23322    10    5     59    2     24    0     0         286        4        49/22     1            4            100       310
   engine 3 in   hub to engine  83    23198    5     4     54    5     33    0     0         153        3        119/102   1            5            287       374
   engine 3 cfg  both           13    8687     14    3     29    9     29    16    0         78         9        112/110   1            n/a          141       443
   engine 4 out  engine to hub  79    16407    19    8     66    2     6     0     0         213        4        49/2      1            4            130       265
   engine 4 in   hub to engine  83    19376    3     3     58    5     31    0     0         99         2        119/105   1            5            363       337
   engine 4 cfg  both           13    1602     30    9     14    17    27    3     0         10         2        99/61     1            n/a          616       185
   engine 5 out  engine to hub  79    4955     16    7     33    6     33    6     0         44         5        50/16     1            4            128       168
   engine 5 in   hub to engine  83    2083     10    11    44    12    22    0     0         0          0        49/22     1            5            505       262
   engine 5 cfg  both           13    3785     14    14    33    10    27    2     0         35         4        267/53    1            n/a          423       327
   engine 6 out  engine to hub  79    8711     10    6     39    7     39    0     0         98         2        42/2      1            4            224       190
   engine 6 in   hub to engine  83    972      14    26    31    21    8     1     0         0          0        33/5      1            5            507       248
   engine 6 cfg  both           13    7774     16    5     22    8     31    18    0         73         10       396/64    1            n/a          148       347
   engine 7 out  engine to hub  79    23767    9     5     58    3     25    0     0         282        4        49/26     1            4            94        312
   engine 7 in   hub to engine  83    21060    9     5     56    6     24    0     0         124        3        120/97    1            5            309       355
   engine 7 cfg  both           13    8639     14    3     27    9     31    16    0         77         9        162/136   1            n/a          132       450
   network out   hub to port    85    1621     60    31    9     0     0     0     0         363        5        36/2      1            4            514       107
   network in    port to hub    80    2950     20    21    46    4     8     2     0         5          2        81/32     1            5            39        55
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
