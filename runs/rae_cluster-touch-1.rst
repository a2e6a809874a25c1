rae_cluster-touch-1: a second ECO round on make-signoff-6's routed cluster
========================================================================

Question
--------

The cluster's ECO routes every signal wire again after its repairs, and
that reroute changes layers and lengths: nets that its slew repair left
inside the limits leave them afterwards (run rae_cluster-route-11: hub
output 0's out_data_n[16] went from 254 to 411.5 ps at SS), and hold at
the network port lost up to 19 ps of the mend's 10 ps. make-signoff-6's
cluster ended with slew over the limit at 24 pins at SS, 19 at TT and 21
at FF. Does a second round of the same repairs on the parasitics
extracted after that reroute, routing again only the nets that it
changes, close slew without losing setup or hold?

Change
------

The touch stage (5_5_touch, flow/cluster.mk) runs flow/common/eco.tcl
again on the ECO's result with ECO_FROM=5_4_eco, the incremental reroute,
no clock trim, the same 20% slew margin, hold margin 4 ps and a hold mend
to 4 ps. The final stage then takes 5_5_touch.

Run
---

The working tree after commit 7bf3716 with the change, on make-signoff-6's
5_4_eco.odb (commit 1cb440c's cluster, before the hub's pop select, with
make-signoff-6's engine), THREADS=4 beside other runs. Then the final
stage and `signoff run signoff/rae_cluster.toml -j 3 --only
slack,electrical`.

The stage's log::

  [INFO RSZ-0034] Found 171 slew violations.
  [INFO RSZ-0039] Resized 22 instances.
  [INFO RSZ-0038] Inserted 238 buffers in 151 nets.
  [INFO RSZ-0094] Found 58 endpoints with setup violations.
  [INFO RSZ-0051] Resized 62 instances: 9 up, 0 up match, 0 down, 53 VT
  [INFO RSZ-0032] Inserted 2 hold buffers.
  hold mend: 0 delay cells, 0 endpoints left under 4 ps
  eco: 43921 cells held in place, 329 legalized
  eco: 645 nets to route again
  [INFO DRT-0199]   Number of violations = 0.
  elapsed 3567 s

(171 slew violations counts the nets inside the 20% margin, not the
sign-off's limit.) The detailed route took 40 minutes of the hour, at
four threads beside two other runs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, slack and electrical)
     - make-signoff-6
     - this run
   * - setup at SS
     - -24.4 ps on 22 endpoints (17 hub FIFO registers, 5 core_ls_valid)
     - -3.0 ps on 4 endpoints, all core_ls_valid (g_engine[1] the worst)
   * - hold at FF
     - met
     - +5.5 ps
   * - slew over 320 ps: SS / TT / FF
     - 24 / 19 / 21 pins, worst 359.1 ps (FF)
     - 4 / 0 / 0 pins, worst 329.8 ps (SS)
   * - detailed route violations
     - 0
     - 0

The setup repair met the hub's FIFO paths by threshold swaps (53 cells)
on this cluster, which has the hub before its pop select. The four slew
pins left are two inbound link nets of hub output 5 (out_data_n[60] and
[51]), each a register's QN driving its engine pin and the next
register's scan input: the touch stage's repairs sized out_data_n[67]
and [45] up to SDFHx2, whose larger scan inputs loaded those nets, and no
slew repair came after.

Result
------

Taken as a stage of the cluster's flow. The slew and capacitance repair
now runs once more after the setup and hold repairs in the touch stage
(ECO_SLEW_AGAIN). Of sign-off, only slack and electrical were run here.
