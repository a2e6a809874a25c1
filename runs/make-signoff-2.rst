make-signoff-2: both levels from a clean checkout of the current RTL
====================================================================

``make signoff THREADS=8`` was run in a fresh clone of commit e485c65, with
an empty build folder, from start to end without a stop or a restart:
synthesis, floorplan, power grid, placement, clock tree, route and final
stage of the engine (with the ECO on its routed database), its views, then
the cluster on those views to GDS and its hand-off views, sign-off at both
levels (the engine's beside the cluster's flow, as the target runs them),
and the project's own checks.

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

The own checks ran after both sign-off runs, in the same clone. Their
results, as far as they had run when this record was written, are in the
table; a check that had not finished is named as such.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-flat
     - func SS: fails (204 checks); the remaining sessions: see below
