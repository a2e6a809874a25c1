make-signoff-5: a clean run of commit 58b9cd7
=============================================

`make signoff THREADS=8` from a clean clone of commit 58b9cd7 with an
empty build folder, 11:37 to 17:19, beside hand runs of the engine and
the cluster (runs rae_engine-backend-9 and -10 among them).
Commit 58b9cd7 holds the engine's tree fix (commit f1d904d), the ECO's
strong slew buffers (a2a7f12), its lock by location and its retry of the
detailed route (4c7d471), the inbound link repeaters at placement (4c7d471)
and the own checks beside the cluster's sign-off (58b9cd7).

Engine
------

Synthesis to views in 76 minutes. Sign-off (`--record`): **SIGNOFF PASS**,
28 checks pass; setup +6.2 ps at SS, hold +7.4 ps at FF, the figures of
run rae_engine-backend-7 to the last digit.

Cluster
-------

Placement put 271 first repeaters within 50 um of the engine pins and 433
inbound repeaters on 332 link nets, at most 120 um apart (845 s). The tree
stage (996 s) left the spine's registers 262.3 ps behind the engine pins
at SS on its estimate, 28.3 ps off the engine's 234.0 ps; the detailed
route took 3,862 s. The ECO (4,387 s) trimmed the clock on the extracted
route:

.. list-table::
   :header-rows: 1

   * - At SS, extracted route
     - engine pins (mean)
     - spine registers (min / mean / max)
     - offset from the engine's 234.0 ps
   * - before the trim
     - 330.7 ps
     - 520.9 / 624.3 / 656.5 ps
     - +59.5 ps
   * - after the trim (estimate before the reroute)
     - 330.3 ps
     - 539.8 / 565.5 / 593.7 ps
     - +1.2 ps
   * - final database (flow's report)
     - 338.2 ps
     - 548.5 / 574.1 / 601.3 ps
     - +1.9 ps

Its repairs put in 131 slew buffers in 96 nets, resized 189 cells and
added 40 hold buffers (hold repair stopped with RSZ-0064). Sign-off
(`--record`): **SIGNOFF OPEN**, 27 checks pass (DRC in 3,463 s, LVS, IR,
routing, clocks, levels, bench, mutants, coverage, gate simulation among
them); open:

- slack: setup -45.7 ps at SS on 64 of 19,546 endpoints, all at the
  engines' core_cmd_valid inputs; hold -18.9 ps at FF on 30 and -7.1 ps at
  TT on 5, net_in_flit into u_net_port.in_flit_q, in both modes;
- electrical: slew over the 320 ps limit at SS at 18 pins in both modes,
  worst 339.8 ps at u_hub.g_output[4].u_output.out_data_n[56] D: three
  hub output registers' D pins and 15 loads of one net in hub input 2's
  FIFOs, 0.1 to 19.8 ps over. The hub output registers' link nets, 40 of
  the 53 misses of run rae_cluster-route-9, no longer miss.

Own checks
----------

The own checks ran beside the cluster's sign-off for the first time
(commit 58b9cd7).

- check-flat: **fail**. Func SS: setup -54.8 ps on 1,369 endpoints
  (1,313 engine core inputs, 56 spine registers at -39.6 ps), hold -3.3
  ps on 2 spine registers behind cluster ports. Func FF: hold -12.8 ps on
  7 (5 scan hops at -10.2 ps, 1 spine register, 1 behind a cluster port).
  Shift: SS passes, FF hold -10.2 ps on 5 scan hops. Every net with a load
  is annotated and every register clocked. Port budgets: at SS the hub
  needs link_out_flit of engines 1 and 5 held 53.9 and 57.5 ps after
  their copy's mean, against 48 ps (-5.9 and -9.5 ps); at FF the link,
  credit and stale-drop outputs of all eight engines change 21.6 to 44.9
  ps after the flat mean (margins -3.1 to -26.5 ps). The flat excerpt is
  runs/make-signoff-5-flat.txt.
- check-clocks: **fail** at SS in both modes: the spine's registers reach
  601.3 ps (limit 600) and all clk registers spread 117.1 ps (limit 100),
  73.0 ps of it inside each engine with its SRAM clock pins. TT (477.3
  ps, 78.7 ps) and FF (415.7 ps, 64.0 ps) pass.
- check-trunk: **fail**: clknet_trunk_centre_1 has 95.0% of its 180.8 um
  on M6 and M7, rounded, under the 95% that the check asks; the rule and
  the other 11 trunk nets pass.
- check-bus: pass; doc/bus_plan.rst is regenerated from this run (every
  engine link meets setup at SS, the worst by 162 ps; the network links
  by 20 ps; hold met on every link, the least margin 45 ps).
- check-scan (4 engine chains, 37 cluster chains), check-fourstate,
  check-vt (SLVT 0.37% engine, 0.67% cluster), check-ir (engine 0.50% of
  its 1.0% share, cluster 1.67% of its 2.0%) and check-route-range: pass.
- check-reset-offsets: pass on the RTL and on the final netlists of both
  levels (staggered release -4 to +4 cycles, all engines and one at a
  time).

Result
------

`make signoff` ended with "make signoff: failed: own-checks"; the
cluster's sign-off, OPEN under its pending rows, does not fail the step.

The engine signs off from a clean checkout. The cluster's open items are
down to slack and electrical (from five in release 1.0). Its setup miss
at the core inputs is the class that the engine's core-input headroom
(commit ae04d88, runs rae_engine-backend-9 and -10) works on, and its
hold miss at the network port the one that the ECO's hold mend (commit
ae04d88) works on.
