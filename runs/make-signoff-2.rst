make-signoff-2: both levels from a clean checkout of the current RTL
====================================================================

``make signoff THREADS=8`` was run in a fresh clone of commit e485c65, with
an empty build folder, from start to end without a stop or a restart:
synthesis, floorplan, power grid, placement, clock tree, route and final
stage of the engine (with the ECO on its routed database), its views, then
the cluster on those views to GDS and its hand-off views, sign-off at both
levels (the engine's beside the cluster's flow, as the target runs them),
and the project's own checks.

The target ended after 5 h 40 min (09:27 to 15:07 on 8 threads), with
the own checks' two misses as its only failed step:

.. code-block:: text

   own checks failed: check-flat check-clocks
   make signoff: failed: own-checks

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF PASS rae_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN rae_cluster (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

The engine's figures are those of run rae_engine-backend-4 to the last
digit (setup +10.2 ps at SS, hold +2.6 ps at FF, 6,024 um2 of cells, 55.8
mW): the engine's stages repeat exactly from the committed files at a fixed
thread count. Both runs were recorded (``--record``); runs/signoff.csv
takes the cluster's new figures.

The cluster's open checks all stand on rows of signoff/pending, and nothing
else failed. DRC (3,629 s), LVS, IR, levels, routing, grid, structure,
crossings, equivalence, the bench, coverage, mutants and gate simulation
pass.

.. code-block:: text

   fail setup/func/SS: -0.20698 ns (at least 0), u_reset_sync.rst_sync_n$_DFF_P_/QN
        to u_net_port.router_up$_SDFF_PN0_/D; 206 of 19506 endpoints miss, by 14.53 ns in all
   fail setup/func/TT: -0.050695 ns, same path; 27 of 19506 endpoints miss
   fail hold/func/FF: -0.024017 ns, u_apb.u_config.poll_clears[1]$_DFFE_PP_/QN
        to u_apb.u_config.tick_last[0]$_SDFFE_PN1P_/SI; 117 of 19487 endpoints miss
   fail hold/func/SS: -3.5e-05 ns, u_hub.g_input[7].held_kind[1] to held_kind[0] (scan input); 1 endpoint
   fail hold/shift/SS: -0.003638 ns, scan_in[34] to a hub FIFO entry's scan input; 2 endpoints
   fail slew/func/SS: 287 pins over; worst u_net_port.net_out_flit[65]$_DFF_P_/D 0.5598 ns (at most 0.32)
   fail slew/func/TT (clocks): 156.13 ps (at most 60), u_apb.u_config.tick_last[14]$_SDFFE_PN0P_/CLK;
        254 of 8309 pins over

Cluster stages
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - placement
     - -178.4
     -
     - 4_place in 1,066 s
   * - clock tree
     - -117.4
     - +4.1 (FF)
     - 497 hold buffers; spine registers at SS spread 127.9 ps on the final layout
   * - global route
     - -115.8
     - -12.4 (FF)
     - overflow 0
   * - detailed route
     -
     -
     - 0 violations at round 13: 37231 14053 12718 1542 430 320 182 154 72 22 14 9 9 0
   * - final stage, extracted
     - -207.0
     - -24.0 (FF)
     - TT setup -50.7

The worst setup path at SS is the spine's synchronous reset: from
u_reset_sync's last stage, through a chain of repair buffers (BUFx24, each
driving 85 to 115 pins, up to 190 ps a stage on the extracted wires), into
the registers of the network port and the hub. Its estimate at the global
route was within the -115.8 ps of that stage; the extracted wires of the
chain are the difference.

Own checks
----------

make's own checks ran after both sign-off runs, in the same clone, in the
order of the target (flat timing, clocks, bus plan, scan). The rest of the
list (four-state, SLVT share, static drop, route range) was also run
beside them on the same final layouts by the scripts' own commands, with
the settings of flow/checks.mk, while the cluster's scan flush ran; the
figures below are from those runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-flat
     - fails: func SS setup -207.0 ps (200 endpoints), hold -22.8 ps (112); func FF hold -42.2 ps
       (2,335); shift SS setup met, hold -21.9 ps (9); shift FF hold -42.2 ps (2,293). Port budgets:
       link_out_flit of engines 1, 2, 3, 5, 6 and 7 (worst engine 3, -68.2 ps), link_out_valid of
       engines 1, 3 and 5, link_in_credit of engines 1, 5 and 6, and engine 4's link_in_flit (616.2 ps,
       600 allowed) miss; every configuration port meets its budget
   * - check-clocks
     - fails at SS, TT and FF in both modes: at SS the spine's registers see 577.1 to 705.9 ps, the
       engines' 520.6 to 619.5 ps, all clk registers spread 185.3 ps (146.0 at TT, 125.1 at FF); in
       mode shift 6,844 registers behind the hub's clock gates have no clock in OpenSTA (known weakness)
   * - check-bus
     - table written (doc/bus_plan.rst, with BUS_RUN set, by the same script): every engine link meets
       setup (worst engine 3 outbound, +95 ps); the network port to hub link misses by 79 ps, 73% of its
       wire on M2
   * - check-scan
     - passes: the engine's 4 chains and the cluster's 37 (SCAN PASS: 37 chains, about 33 minutes of
       simulation for the cluster)
   * - check-fourstate
     - passes on the cluster's final netlist
   * - check-vt
     - SLVT 0.26% of the engine's cells, 0.30% of the cluster's
   * - check-ir
     - passes: the engine drops 3.51 mV on VDD (0.50%, share 1.0%); the cluster's cells 6.42 mV and its
       engines 11.26 mV on VDD (1.61%, share 2.0%), 11.68 mV on VSS (1.67%)
   * - check-route-range
     - passes: M2 to M7 alone overflows over the engine (219), the M8 ceiling routes it without overflow
   * - check-trunk
     - not in commit e485c65; scripts/trunk_rule.py, run on this layout afterwards, passes (10 nets,
       97.4 to 99.8% of each on M6 and M7)
