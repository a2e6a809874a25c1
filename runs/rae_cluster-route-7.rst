rae_cluster-route-7: reset stages, double-width trunk, link layers and the network port beside the hub
=====================================================================================================

Run make-signoff-2 missed setup at SS by 207.0 ps on the spine's reset
(one synchronizer driving about 935 registers through a chain of repair
buffers), and its bus plan found the port-to-hub link on M2 and the first
repeater of the engine links up to 131 um from the engine pins. The
cluster was built again from its synthesis with the changes below, on the
engine of run rae_engine-backend-4 (the last signed-off engine), with the
stage commands that make runs, THREADS=8.

- Reset stages (commit f01bf98): one rae_reset_stage register per block,
  the synchronizer in the hub's fence. Synthesis keeps all 20 stage
  registers; the spine is 31,415 cells.
- Trunk rule (commit 0487e3a): the clock_trunk rule is double width and
  double spacing on M2 to M7; before, create_ndr had read the values as
  layer ranges and left the rule at single width.
- Link layers (commit 15c3d64): M2 and M3 keep 15% and 50% of their
  capacity over the band outside the blocks (run rae_cluster-grt-1).
- First repeaters (commit 4f2253c): a repeater beside every engine link
  output whose load lies beyond 50 um (348 nets), and the electrical repair
  again after the placement's setup repair.
- Network port beside the hub (commit e96ce81), from the second attempt
  below.

Three placements were made. The first two kept the network port at the
east edge; the third put it beside the hub.

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed WNS / TNS at SS (ps / ns)
     - Tree WNS / TNS at SS (ps / ns)
     - Tree WNS at TT (ps)
     - Worst paths at the tree
   * - 1: reset stages, trunk rule
     - -177.8 / -19.15
     - -241.0 / -40.00
     - +13.4
     - net port into the hub's network FIFO head, and its credit into every hub input
   * - 2: and first repeaters, repair after the setup repair
     - -141.7 / -3.23
     - -207.7 / -11.51
     - +58.6
     - the same, 594 ps from the port's register to the hub's first gate
   * - 3: and the port beside the hub
     - -156.8 / -1.24
     - -70.4 / -1.16
     - +79.7
     - cfg_tile_id from the APB block to engines 3 and 7 (the network port paths gone)

For comparison, run rae_cluster-route-6 stood at -65.6 ps and -5.51 ns at
its tree, whose worst paths were the reset chain. In the first placement
the setup repair's buffer removal left a 44.6 fF net unrepeated between
the port and the hub (421 ps of slew); the repair after it cured that
net, but the path kept 594 ps from the port's register to the hub with
logic at both ends. The port's pin paths are plain register inputs and
outputs with 450 ps of budget inside, so the third placement moved the
long wire to them.

At the third tree the spine's registers spread 32.0 ps at SS (47.3 ps in
rae_cluster-route-6), the engine pins see 303.9 to 314.1 ps in the
placement model, and the tree's electrical report is empty.

The third placement went through the route (20 rounds, 58 minutes) and
the final stage from the routed database, without the ECO, and was signed
off with `signoff run signoff/rae_cluster.toml -j 8` in a checkout of commit
d31b050 whose build folder held this layout and the engine of run
rae_engine-backend-4 (no --record). The project's own checks ran on the
same layouts.

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_cluster-route-7
     - rae_cluster-route-6 (routed)
     - make-signoff-2
   * - global route WNS at SS, overflow
     - -49.6 ps, 0
     - -59.1 ps, 0
     -
   * - detailed route violations after 20 rounds
     - 147 (143 RECTONLY on the trunk nets)
     - 1
     - 0
   * - sign-off setup at SS
     - -97.1 ps on 109 endpoints, -4.95 ns
     -
     - -207.0 ps on 206, -14.53 ns
   * - sign-off hold at FF
     - -27.3 ps on 194 endpoints
     -
     - -24.0 ps on 117
   * - sign-off slew at SS
     - 63 pins over, worst 432.1 ps
     -
     - 287 pins over, worst 559.8 ps
   * - flat clocks at SS: latest register, skew over all
     - 602.9 ps, 136.0 ps
     - 671.2 ps, 145.5 ps
     - 705.9 ps, 185.3 ps
   * - flat clocks at TT and FF
     - pass (474.1 and 418.8 ps, skew 90.7 and 80.7 ps)
     - pass
     - fail
   * - flat hold at FF, mode func
     - -27.8 ps on 1,730 endpoints (1,715 engine core inputs)
     - -11.2 ps on 71 (all engine core inputs)
     - -42.2 ps on 2,335
   * - port-to-hub link: wire, M2 share, setup at SS
     - 2.7 mm, 19%, -39 ps
     -
     - 24.8 mm, 73%, -79 ps

The sign-off, from its two parts (the first run stopped after gatesim,
see below), gives these verdicts: PASS for lock, size, placement,
structure, design, crossings, grid, macros, equiv, rtl, parasitics,
corners, bench, coverage, power, gatesim, lvs, ir, exceptions,
constrained and sdc; OPEN for slack, electrical and clocks (at SS the
network port's 164 port registers sit up to 67.4 ps from their mean,
against 50 ps, under the local tree that was built for the port at the east
edge); FAIL for routing (147 violations on the trunk's nets, from its
illegal rule) and for drc (138 width and bend markers of M4 to M7, all on
the trunk's wires, in 487 of the die's 2,432 windows). The second part
also failed levels and goals, since a run with --only judged neither the
engine's GDS nor the bench figures; those two checks passed in
make-signoff-2 and were not judged on this layout. The worst setup
paths are inside the hub, from a FIFO's head registers through the output
arbitration back into the FIFO heads of inputs 6 and 2 (-97.1 ps). No path
from the reset synchronizer or a reset stage is among the failing
endpoints, at any corner (design review R23). Hold misses are scan hops at
the network input FIFO (-51.2 ps at SS, its SI pins behind the network
port's out_flit registers), spine registers and, in the flat timing, the
engines' core inputs under the engine of rae_engine-backend-4, whose core
inputs carry no hold budget of their own. No hold repair follows the
route in this run; the cluster's ECO is the stage that adds hold buffers.

The double-width trunk rule of commit 0487e3a was illegal in the kit's
width table (147 violations after the route), so the trunk's rule is now
double spacing at the default width (commit d31b050). The wide trunk had
brought the engine pins to 323.9 to 341.0 ps at SS in the final layout,
against 383 to 402 ps in rae_cluster-route-6 at single width, and the
latest register to 602.9 ps; a legal wide trunk needs 0.16 um on M6 and M7,
which has not been tried. check-trunk fails on this layout for the rule's
width and on 6 of 12 nets for their share on M6 and M7.

The ECO with a full reroute was started on a copy of the routed database
beside the sign-off; its result is in the closing section.

The picture doc/images/rae_cluster_route7.png is this run's final layout,
drawn by flow/cluster/image.tcl (make's $(CLUSTER)/reports/final.png rule)
and scaled to 1000 pixels with convert.

The first sign-off run in that checkout was killed by the kernel's
out-of-memory killer after its gatesim check (the sign-off's own process
at 8.5 GB, beside the ECO's detailed route and an engine sign-off), so it
gave no verdict. The checks it had not reached were run again with
--only, beside the ECO alone.

The ECO with a full reroute ran on a copy of the routed database (THREADS=6,
78 minutes) and the final stage was run from it. By the flow's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - routed database
     - after the ECO
   * - setup at SS
     - -97.1 ps, -4.94 ns
     - -28.1 ps, -0.24 ns
   * - hold at SS / TT / FF
     - -50.3 / -32.6 / -27.3 ps
     - -14.7 / +0.3 / -0.4 ps
   * - repairs
     -
     - 193 slew buffers on 141 nets, 227 cells resized, 964 hold buffers
   * - detailed route violations
     - 147
     - 127 (the trunk rule)

Unlike run rae_cluster-route-6, the ECO now helps, since no slew buffer
goes into a reset chain. The cluster's final stage takes the ECO from
commit 6e2459c (CLUSTER_FINISH_FROM = 5_4_eco). The ECO's
layout was not signed off.
