Spine bus plan
==============

Written by scripts/bus_plan.tcl on 2026-12-28 10:18 from build/rae_cluster/6_final.odb (saved 2026-12-28 09:30), with the detailed route, parasitics from 6_final.spef, at commit ee53995 with uncommitted changes.

1 Plan
------

Each link between an engine and the hub is a single cycle of 1000 ps. The engine's constraints give every link_* port 600 ps outside the engine, for the spine's wire to or from a hub register, and leave 370 ps inside for the engine's pin register and output buffer after the 30 ps setup uncertainty. The links run east and west along the spine band on its horizontal layers. M4 and M6 were planned for them because they are wider than M2 (24 and 32 nm against 18 nm), while M5 carries the engine pins and M7 is kept for the routes that cross the engines. In this layout 79% of the links' 212.4 mm of wire is on M4 and M6, 10% on M2 and 12% on the vertical layers.

No link has a station. In the netlist a flit takes 4 edges from an engine's link_out register to net_out and 5 from net_in to an engine's link_in register, the same for every engine, against a limit of 5 each way. A station adds an edge to its path and two to its credit loop. The outbound path has 1 edge to spare, and the inbound path has none to spare. No station is needed, because the repeated wire of every engine link meets setup at SS within its cycle, the worst by 46 ps (engine 7 out, bit link_out_flit[68]). The links between the hub and the network port meet setup, the worst by 29 ps (network in, bit hub_in_flit[708]). Hold is met on every link at SS, the least margin 55 ps (network in, bit hub_in_flit[660]).

2 Links
-------

Table 1 gives every spine link: the outbound link, the inbound link and the cfg bundle of each engine, and both directions between the hub and the network port.

.. table:: Table 1. Spine links

   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   Link          Direction      Bits  Wire um  M2 %  M3 %  M4 %  M5 %  M6 %  M7 %  Stations  Repeaters  Per bit  First um  Link cycles  Path cycles  Setup ps  Hold ps
   ============  =============  ====  =======  ====  ====  ====  ====  ====  ====  ========  =========  =======  ========  ===========  ===========  ========  =======
   engine 0 out  engine to hub  79    18855    10    7     61    3     19    0     0         238        4        49/6      1            4            81        271
   engine 0 in   hub to engine  83    18470    5     3     57    4     31    0     0         83         1        114/106   1            5            361       341
   engine 0 cfg  both           13    1546     31    13    18    11    23    3     0         10         2        88/39     1            n/a          608       169
   engine 1 out  engine to hub  79    1509     5     22    19    44    9     1     0         2          1        24/15     1            4            254       149
   engine 1 in   hub to engine  83    1947     6     12    51    15    16    0     0         0          0        35/21     1            5            489       237
   engine 1 cfg  both           13    3585     19    11    39    6     22    2     0         34         5        263/3     1            n/a          447       245
   engine 2 out  engine to hub  79    7852     12    5     34    6     43    0     0         64         1        50/2      1            4            224       177
   engine 2 in   hub to engine  83    620      15    23    43    17    1     0     0         0          0        23/5      1            5            518       239
   engine 2 cfg  both           13    7273     16    5     29    5     26    19    0         68         10       393/18    1            n/a          206       444
   engine 3 out  engine to hub  79    24008    10    4     57    3     26    0     0         288        4        50/25     1            4            51        289
   engine 3 in   hub to engine  83    22572    6     4     57    5     28    0     0         146        3        119/99    1            5            248       352
   engine 3 cfg  both           13    8656     15    4     24    8     33    16    0         79         9        162/110   1            n/a          180       453
   engine 4 out  engine to hub  79    16489    20    8     62    2     8     0     0         214        4        50/2      1            4            68        253
   engine 4 in   hub to engine  83    19458    2     3     57    5     33    0     0         99         2        121/105   1            5            350       355
   engine 4 cfg  both           13    1531     36    11    13    13    23    4     0         10         2        97/55     1            n/a          602       179
   engine 5 out  engine to hub  79    3452     8     11    41    11    29    0     0         21         1        51/24     1            4            214       165
   engine 5 in   hub to engine  83    1790     15    11    40    16    18    0     0         0          0        33/22     1            5            502       240
   engine 5 cfg  both           13    3702     18    14    38    8     20    2     0         34         4        265/53    1            n/a          456       274
   engine 6 out  engine to hub  79    8025     10    7     37    6     41    0     0         74         2        51/2      1            4            228       174
   engine 6 in   hub to engine  83    795      13    29    34    15    8     0     0         0          0        24/5      1            5            510       235
   engine 6 cfg  both           13    7528     17    5     26    7     26    19    0         72         10       393/60    1            n/a          179       392
   engine 7 out  engine to hub  79    23667    12    5     55    3     25    0     0         285        4        49/24     1            4            46        299
   engine 7 in   hub to engine  83    23437    5     4     52    6     32    0     0         145        3        120/102   1            5            273       330
   engine 7 cfg  both           13    8688     14    4     27    8     31    16    0         78         9        163/111   1            n/a          166       470
   network out   hub to port    85    1739     60    27    13    0     0     0     0         412        6        30/2      1            4            531       94
   network in    port to hub    80    3113     18    25    47    4     6     1     0         7          2        58/31     1            5            29        55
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
