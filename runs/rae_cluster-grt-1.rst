rae_cluster-grt-1: layers of the long spine links at global route
=================================================================

The bus plan of run make-signoff-2 found the link from the network port to
the hub 79 ps short, with 73% of its 24.8 mm of wire on M2, and the hub to
port link 86% on M2. M2 has 46 ohm/um in the platform's layer table, M4 20
and M6 12. The global router's resistance-aware layer assignment was
already on (GLOBAL_ROUTE_ARGS = -resistance_aware).

Each trial routed the clock-tree database of run rae_cluster-route-6
globally with the route stage's settings and one change, THREADS=2 or 3,
and measured the guides of the 109 nets longer than 60 um that touch the
network port.

.. list-table::
   :header-rows: 1

   * - Trial
     - M2 share
     - M4 share
     - Overflow
     - WNS at SS, global route (ps)
   * - route-6's global route, no change
     - 
     - 
     - 0
     - -59.1
   * - -critical_nets_percentage 10
     - 80%
     - 10%
     - 0
     - -59.12
   * - -critical_nets_percentage 30
     - 79%
     - 10%
     - 0
     - -59.96
   * - M2 0.60 and M3 0.45 everywhere
     - not reached
     - 
     - still in overflow rounds after 19 of 30 extra rounds, stopped
     - 
   * - M2 0.75 and M3 0.55 everywhere
     - not reached
     - 
     - still in overflow rounds, stopped
     - 
   * - M2 0.85 and M3 0.5 in the band between the end blocks and the hub
     - 21%
     - 64%
     - 0
     - -61.03

The critical-net setting leaves the layers as they were. A cut of M2 and M3
over the whole die runs into the pin access of the packed blocks. A cut
over the band between the blocks, where the cells are repeaters and clock
buffers, moved the long links up without overflow. The worst slack at
global route, which on this database is the spine's old reset chain, moved
by 1.9 ps. The layer shares of the first trial's baseline were not
measured, since the no-change route of run rae_cluster-route-6 left no
per-net guide file; the bus plan's 73% and 86% on M2 were measured after
the detailed route.

Change: flow/cluster/setup.tcl (plan_link_layers) applies the band cut in
every cluster session that opens a routed or routing stage, with
LINK_M2_ADJUSTMENT = 0.85 and LINK_M3_ADJUSTMENT = 0.5 in flow/cluster.mk.
Its effect on the routed links is measured by the next routed run.
