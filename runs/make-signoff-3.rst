make-signoff-3: both levels from a clean checkout of commit bc29e37 (release 1.0)
===================================================================================

``make signoff THREADS=8`` was run in a fresh clone of commit bc29e37, with
an empty build folder, from start to end without a stop or a restart: the
engine to GDS with the ECO on its routed database, its views, the cluster
on those views to GDS (the ECO with full reroute as its last routing
stage) and its hand-off views, sign-off at both levels with ``--record``,
and the project's own checks. The target started at 21:45 and the
cluster's sign-off ended at 02:40 (8 threads; other runs shared the
machine). This run is release 1.0; ``signoff run --release`` was run on
its results at both levels (below).

It is the first clean run with the reset stages, the engine's hold
budgets and balanced SRAM clocks, the link layers and first repeaters, the
network port beside the hub and the legal trunk rule. The clock trim of
commit 3e592eb came later and is not in it.

Sign-off verdicts
-----------------

.. code-block:: text

   SIGNOFF FAIL rae_engine (not signed off): 26 passed; failed: electrical; open: slack;
   not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL rae_cluster (not signed off): 23 passed; failed: routing, drc, levels;
   open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Three of the failures are pending rows under which nothing failed any
more: the engine's electrical row (slew now passes at every corner), and
the cluster's routing and DRC rows (the trunk rule of commit d31b050 routes
without a violation, and DRC passes on the deck's 487 windows). The
cluster's levels check fails because the engine is not signed off. The
rows were taken out, or rewritten, after this run.

.. code-block:: text

   engine  fail setup/func/SS: -0.006344 ns, u_atomic.middle_valid_q$_SDFF_PP0_/QN to
           u_tracker.entry_age_q[27][0]$_SDFFCE_PN0P_/D; 16 of 14379 endpoints miss, by 0.03753 ns in all
   engine  fail hold/func/FF and hold/shift/FF: -0.003155 ns, u_target.low_q[58]$_DFFE_PP_/QN to
           u_target.atomic_compare[58]$_DFFE_PP_/D; 1 endpoint
   cluster fail setup/func/SS: -0.086544 ns, core_cmd_valid[1] to g_engine[1].u_engine/core_cmd_valid;
           93 of 19546 endpoints miss, by 1.974 ns in all
   cluster fail hold/func/FF and hold/shift/FF: -0.005617 ns, u_hub.g_output[1].u_output.selected[4]
           to last_grant[7] (scan input); 3 endpoints
   cluster fail slew/func/SS and slew/shift/SS: 79 pins over; worst load_slew19502/A 0.4714 ns (at most 0.32)
   cluster fail port_skew/func/SS/clk: 0.086637 ns (at most 0.05), u_net_port.in_flit_q[27]$_DFF_P_/CLK
           at 0.4768, mean 0.5635; 164 of 164 port registers over

Figures recorded (runs/signoff.csv): engine 42,130 cells synthesized,
6,142.7 um2 of cells, 384,630 um of wire, 55.9 mW; cluster 31,385 cells
synthesized, 7,095.1 um2 of cells, 719,440 um of wire, 456.1 mW.

Engine stages
-------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - clock tree
     - -14.8
     - -7.1
     - 2,669 hold buffers; flops 214.1 to 248.0 ps at SS, banks 180.1, tables 223.2
   * - global route
     - -8.2
     - +6.0
     -
   * - detailed route, extracted
     - -29.5
     - +3.0
     -
   * - before the ECO (post-route repair)
     - -13.3
     - -3.1
     -
   * - final
     - -6.3
     - -3.2
     - flops 196.6 to 266.8 ps at SS (spread 70.2), banks 168.9, tables 212.4; 55.2% utilization

Cluster stages
--------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Other
   * - clock tree
     - -71.0
     - +4.0
     - 441 hold buffers; engines 376.2 ps and spine registers 604.0 to 653.7 ps at SS by the tree's estimate
   * - global route
     - -70.4
     - -20.3
     - overflow 0
   * - detailed route
     -
     -
     - 0 violations
   * - before the ECO, extracted
     - -105.9
     - -65.6
     -
   * - final (after the ECO's full reroute)
     - -86.1
     - -5.6
     - 180 hold buffers and 209 slew buffers in the ECO; engines 330.5 ps, spine registers 508.4 to 648.5 ps at SS; 0 route violations

At the final layout the spine's registers trail the engine pins by 274.7
ps at SS, 57.1 ps more than the engine's own latency of 217.6 ps, and the
network port's registers stand 86.6 ps ahead of the port registers' mean.
The tree stage balanced both on an estimate that times every clock wire as
the trunk's M6; the ECO's clock trim of commit 3e592eb rebalances on the
extracted wires (run rae_cluster-eco-2). The cluster's worst setup paths
are the engines' core inputs, whose budgets count from the port
registers' mean, the spine's late registers among them.

Release runs
------------

``signoff run signoff/NAME.toml --release -j 4`` was run at both levels in
a checkout of bc29e37 whose build folder named this run's results (the
engine from 23:40 to 00:03, the cluster from 01:38, beside this run's own
cluster sign-off):

.. code-block:: text

   SIGNOFF FAIL rae_engine (not signed off): 26 passed; failed: slack, electrical, record;
   not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL rae_cluster (not signed off): 23 passed; failed: routing, drc, slack, clocks,
   electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

Under the release bars the open items fail. The record check compares
with the figures committed before this run: the engine's wire length
(384,630 um against 368,940 um of rae_engine-backend-4) and the cluster's
setup slack (-86.5 ps against -207.0 ps of make-signoff-2).

Own checks
----------

``make own-checks`` ended at 04:02 with ``own checks failed: check-flat
check-clocks`` (target: ``make signoff: failed: cluster-signoff
engine-signoff own-checks``). The excerpt of the flat reports is
runs/make-signoff-3-flat.txt (scripts/flat_excerpt.py on this run's
check-flat reports).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-flat
     - FAIL: func SS setup -49.4 ps on 1,540 endpoints (1,379 engine core inputs), hold -35.1 ps on 399 spine registers from engine links; func FF hold -10.2 ps on 14; shift SS and FF hold -7.5 and -5.6 ps on 2 and 3 scan hops; every net with a load annotated
   * - check-clocks
     - FAIL at SS (latest sink 648.5 ps, skew 178.1 ps; 102.8 ps inside each engine) and TT (skew 115.7 ps), both modes; FF passes (432.0 ps, 92.8 ps)
   * - check-bus
     - writes doc/bus_plan.rst: every engine link and both network links meet setup at SS, the worst by 15 ps; hold met on every link, the least by 2 ps
   * - check-scan
     - PASS: 4 engine chains and 37 cluster chains shifted through the final netlists
   * - check-fourstate
     - PASS
   * - check-vt
     - SLVT 0.50% of the engine's cells and 0.75% of the cluster's (limit 28%)
   * - check-ir
     - PASS (engine 0.50% on VDD, 0.46% on VSS by the flow's own analysis)
   * - check-route-range
     - PASS
   * - check-trunk
     - PASS: 12 trunk nets, each with the rule and 95.7% to 99.7% of its length on M6 and M7
   * - check-reset-offsets
     - PASS on the RTL and, for the first time, on the final netlists of both levels (staggered release -4 to +4 cycles, all engines and one at a time; 84,056 cycles, 61 s in Verilator)

The bus plan table names "commit bc29e37 with uncommitted changes" and the
hand-off manifest "bc29e37-dirty": the uncommitted files of that checkout
were runs/signoff.csv, written by the sign-off's ``--record``, and
doc/bus_plan.rst, written by check-bus.

Hand-off
--------

``make handoff HANDOFF_RUN=make-signoff-3`` in the same checkout after the
target collected the 18 files of both levels with their manifest
(build/handoff/manifest.txt, not committed): netlists, the cluster's GDS,
SPEF per corner name, SDC per mode, LEF and Liberty at SS, TT and FF.
