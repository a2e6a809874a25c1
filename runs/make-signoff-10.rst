make-signoff-10: both levels with the tracker's ageing from the request's departure
===================================================================================

Question
--------

Commit 636d6be changes the tracker: an entry does not age while its
request waits in the packetizer and starts its age again when the
request's head leaves link_out, so that a tag is never reused while a
response to the request as sent can still arrive. Do both levels, laid
out again with this RTL and the flow changes since make-signoff-9 (the
ECO's retries in a session of their own, the touch stage's hold mend at
7 ps), sign off?

Run
---

One build folder, empty at the start, in a clone of the repository:

1. ``make -j2 build/rae_engine/5_3_repair.odb build/rae_cluster/1_synth.v
   THREADS=12`` at commit 636d6be, then ``make signoff THREADS=12`` at
   aa026e8, whose inputs for those stages are the same (content stamps
   unchanged). An earlier start at 45b239e stopped in the engine's ECO on
   a top-level ``return`` in eco.tcl after a clean route (mended in
   aa026e8).
2. The engine's sign-off at aa026e8 failed (below). Its mend, run
   rae_engine-touch-1 (a touch round and threshold swaps), was built in a
   copy of the engine's build folder at commit fa37e72 while the cluster
   was placed and routed, and passed every engine check.
3. When the cluster's touch stage had ended (08:50), the make was stopped,
   the clone taken to commit 696c56a, the files of rae_engine-touch-1's
   engine stages (5_5_touch to the views) copied into the build folder,
   and the cluster's threshold swaps run with
   ``make -o build/rae_engine/6_final.odb -o build/rae_cluster/5_5_touch.odb``.
   The cluster's stages up to the touch stage therefore come from the
   engine views of aa026e8's ECO, which differ from the final engine's by
   at most 0.1 ps (run rae_engine-touch-1); make alone would have built
   the cluster again from its floorplan.
4. ``make -o ... signoff THREADS=12`` at commit ee53995 (the same ``-o``
   options, passed to the sub-makes through MAKEFLAGS): the engine's GDS
   streamed in place, the cluster's final stage, GDS and views, sign-off at
   both levels and the own checks.

This is not a clean run: a clean ``make signoff`` of the last commit would
place and route the cluster on the final engine's views.

Engine
------

Synthesis gave 42,420 cells. Placement 291 s, tree stage 219 s, route
1,516 s, route repair 1,422 s, ECO 844 s (clean first route, no
DRT-1231), final 117 s.

Sign-off of aa026e8's engine: **SIGNOFF FAIL**, 26 checks pass (DRC, LVS,
bench, gate simulation, mutants, coverage, IR among them)::

  fail slew/func/TT: 8 pins over; worst u_tracker.u_completions._1021_/B 0.3226 ns (at most 0.32)
  fail slew/func/FF: 24 pins over; worst u_tracker.u_completions._1021_/B 0.3426 ns (at most 0.32)
  fail setup/func/SS: -0.003287 ns (at least 0), u_local_store.u_bank0.u_ram/rd_out[38]
  to u_atomic.result[11]$_DFFE_PP_/D; 4 of 14417 endpoints miss

The ECO's setup repair had reached +15.0 ps on its estimate; its
legalization of 3,649 cells and the reroute of 301 nets took the rest.
The slew net has 104 loads and an RVT BUFx24 driver. Runs
rae_engine-mend-1 and rae_engine-touch-1 mend both; the final engine is
rae_engine-touch-1's (touch stage 1,651 s at five threads, no swap
needed after it).

Sign-off of the final engine (rae_engine-touch-1's stages in this build
folder): **SIGNOFF PASS rae_engine**, 28 checks pass::

  figures: synth_cells=42420 die_area_um2=22827 power_mw=55.952
  setup_slack_ns=0.012433 hold_slack_ns=0.008658 timed_endpoints=29430
  SIGNOFF PASS rae_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutation check passed with one survivor noted, the age restart of
entry 33 stuck at 0 (``u_tracker.g_state[33].restart``), which no bench
case tells apart.

Cluster
-------

Synthesis 63 s, pdn 350 s, placement 940 s, tree stage 921 s, route
3,068 s, ECO 3,559 s (367 hold and mend cells, 4,706 cells legalized, a
full reroute, clean), touch 3,714 s (38 buffers, 12 mend cells, 66 cells
legalized, a full reroute, clean), threshold swaps 197 s (one cell),
final 147 s.

.. list-table::
   :header-rows: 1

   * - Flow's figure at SS / FF
     - setup WNS
     - hold WNS (FF)
   * - before the ECO
     - -86.6 ps
     - -29.6 ps
   * - before the touch stage
     - -7.1 ps
     - -2.6 ps
   * - after the threshold swaps (final)
     - +15.1 ps
     - +6.7 ps

Sign-off of the cluster: **SIGNOFF PASS rae_cluster**, 29 checks pass
(slack 30 of 30 items, electrical, DRC, LVS, routing, IR and levels among
them)::

  figures: synth_cells=32134 die_area_um2=2.3836e+05 power_mw=457.07
  setup_slack_ns=0.015128 hold_slack_ns=0.008578 timed_endpoints=42772
  SIGNOFF PASS rae_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutation check passed with one survivor noted, bit 2 of the constant in
the network port's ``hub_in_count[c] < INPUT_DEPTH - 1`` inverted, which no
bench case tells apart.

Own checks
----------

``make own-checks`` could not be used as it stands here, because its
per-check sub-makes do not see the ``-o`` options and began to build the
cluster again (stopped). Each check was run with ``make -o ... check-NAME``
instead. The results are as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-flat
     - FAIL at func SS on port budgets only: setup +12.4 ps and hold
       +24.5 ps with no failing endpoint; link_out_flit of engines 3, 4
       and 7 is needed -7.5, -11.9 and -16.6 ps earlier than the engine's
       370 ps share allows. func FF, shift SS and shift FF pass.
   * - check-clocks
     - FAIL at SS: all clk registers spread 116.0 ps (limit 100), each
       engine 75.7 ps and the spine 40.9 ps; insertion 583.0 ps is met.
       TT and FF pass.
   * - check-trunk
     - FAIL: clknet_tap_1 has 92.9 % and clknet_trunk_centre_1 94.2 % of
       their length on M6 and M7 (at least 95 %); ten nets pass.
   * - check-scan
     - PASS, 37 chains
   * - check-vt
     - PASS, SLVT 0.33 % of the engine's cells and 0.58 % of the
       cluster's (limit 28 %)
   * - check-ir, check-bus, check-fourstate, check-reset-offsets,
       check-route-range
     - PASS

Result
------

Both levels pass the sign-off command on this composition. The open
items are the own checks above, listed as pending, and the composition
itself: the cluster was placed and routed on the views of an engine one
touch stage older than the one signed off. The surviving mutants need
better bench cases.
