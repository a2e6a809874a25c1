make-signoff-13: both levels of the network port's credit mend, from a clean clone
==================================================================================

Question
--------

Run make-signoff-12 laid out the network port's credit mend (commit
a4bb878) but stopped in the cluster's ECO stage, before any cluster result.
Does one clean run of a commit that holds the mend finish both levels, sign
off at both, and keep what make-signoff-11 met, with the port budgets of
engines 0, 3 and 7 (-9.1, -7.3 and -1.4 ps at SS) and the clock skew
(102.8 ps at SS) no worse?

Run
---

``make signoff THREADS=12`` in a fresh clone of commit ccb794b (the RTL of
a4bb878 and the bench of 947c71f) with an empty build folder, started at
01:23. Nothing else ran on the machine during the layout stages, and
nothing was run by hand.

Engine
------

The engine's RTL and flow are those of make-signoff-11, and its layout
repeats it: the flow's final report gives setup +16.2 ps at SS and hold
-6.0 ps at FF (tile_id_q[0]), as in make-signoff-11 and make-signoff-12.
Stage times: synthesis 75 s, floorplan 12 s, pdn 48 s, placement 281 s,
tree 203 s, route 1,491 s, route repair 1,215 s, ECO 1,208 s, touch 838 s,
threshold swaps 103 s, final 87 s, then its abstract and three Liberty
views.

Sign-off of the engine, beside the cluster's flow: **SIGNOFF PASS
rae_engine**, 28 checks pass (bench 15 of 15 items, gate simulation 24 of
24, mutants with no survivor), in 898 s::

  figures: synth_cells=42583 die_area_um2=22827 cell_area_um2=6170.6 power_mw=55.9
  setup_slack_ns=0.004883 hold_slack_ns=0.00299 timed_endpoints=29442
  SIGNOFF PASS rae_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Cluster
-------

Synthesis 58 s, floorplan 8 s, pdn 265 s, placement 910 s, tree stage
907 s, route 2,878 s (detailed route clean), ECO 3,057 s, touch 3,300 s,
threshold swaps 177 s, final 162 s. Up to the detailed route the
cluster repeats make-signoff-12 figure for figure (after the tree stage
-40.8 ps at SS and +4.0 ps at FF; global route -50.3 ps at SS with no
overflow; before the ECO -125.4 ps at SS and -23.9 ps at FF).

The worst setup endpoints before the ECO, the pop registers of hub input
8's request class, were late by the clock more than by their logic: at SS
the spine's 8,197 registers spread 127.1 ps (481.2 to 608.2 ps) before the
ECO's clock trim, and 27.4 ps (524.6 to 552.1 ps) after it, 212.4 ps behind
the engine pins (8.3 ps off the engine's own 204.1 ps). On the trimmed
clock the ECO's setup repair began at -125.6 ps and ended at +18.7 ps on
its estimate, with 137 cells resized (121 threshold swaps) and no buffer.

.. list-table::
   :header-rows: 1

   * - Flow's figure (ps)
     - make-signoff-11 setup at SS
     - make-signoff-13 setup at SS
     - make-signoff-11 hold at FF
     - make-signoff-13 hold at FF
   * - before the ECO
     - -61.3
     - -125.4
     - -27.9
     - -23.9
   * - before the touch stage
     - -14.0
     - -27.4
     - +1.5
     - +1.9
   * - after the threshold swaps (final)
     - -1.3
     - +7.9
     - +5.8
     - +6.1

Before the touch stage the worst endpoint was hub input 4's response-class
count[1] at -27.4 ps, the next four between -6.0 and -0.4 ps. The touch
stage's slew repair (57 buffers on 47 nets) took the setup repair's start
to -0.4 ps, and its repair ended at +2.9 ps on its estimate.

The flow's final report gives setup +7.9 ps at SS (core_cmd_valid of
engine 1, then engine 5 at +8.4 ps) and hold +6.1 ps at FF (the network
port's in_flit_q[8]).

Sign-off of the cluster: **SIGNOFF PASS rae_cluster**, 29 checks pass
(bench 16 of 16 items, gate simulation 24 of 24, slack 30 of 30, DRC, LVS,
routing, IR and levels among them)::

  figures: synth_cells=32139 die_area_um2=2.3836e+05 cell_area_um2=7287.1 power_mw=456.35
  setup_slack_ns=0.012292 hold_slack_ns=0.002261 timed_endpoints=42772
  SIGNOFF PASS rae_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both sign-offs ran the bench of 947c71f, with the link_drop case of
one-edge outages around a freed entry's credit, on this run's netlists.
The mutation check passed with the network port's room survivor noted, as
in make-signoff-11.

Own checks
----------

The own checks ran in their three streams beside the cluster's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-flat
     - FAIL at func SS on port budgets only ("FAIL (7 checks)"): setup
       +4.9 ps and hold +19.1 ps with no failing endpoint; link_out_flit
       of engine 0 is needed 20.8 ps and of engine 7 1.3 ps earlier than
       the engine's 370 ps share allows (make-signoff-11: engines 0, 3
       and 7 at -9.1, -7.3 and -1.4 ps; engine 3 now passes with
       +24.8 ps). func FF (hold +6.9 ps), shift SS (hold +18.4 ps) and
       shift FF (hold +6.9 ps) pass.
   * - check-clocks
     - PASS in both modes at SS, TT and FF: at SS all clk registers
       spread 94.8 ps (limit 100; make-signoff-11: 102.8 ps), each engine
       69.9 ps and the spine 39.8 ps, insertion 576.5 ps; TT 67.3 ps, FF
       59.7 ps
   * - check-trunk
     - PASS, 12 trunk and tap nets
   * - check-scan
     - PASS, 37 chains of the cluster and 4 of the engine
   * - check-vt
     - PASS, SLVT 0.58 % of the engine's cells and 0.75 % of the
       cluster's (limit 28 %)
   * - check-ir
     - PASS, 1.61 % on VDD and 1.67 % on VSS in the cluster, 0.50 % and
       0.45 % in the engine
   * - check-bus
     - PASS; every engine link meets setup at SS, the worst by 73 ps
       (engine 0 out), the network links by 39 ps, hold on every link
       by at least 55 ps (doc/bus_plan.rst, written by this run)
   * - check-fourstate, check-route-range
     - PASS
   * - check-reset-offsets
     - PASS on the RTL and on the final netlists

The make ended at 07:22, 5 h 59 min after its start, with ``make signoff:
failed: own-checks`` for check-flat alone.

Result
------

Both levels of the network port's credit mend pass the sign-off command
in one clean run of the committed files. Of what make-signoff-11 met, the
flow's and the sign-off's setup and hold, flat setup and hold in both
modes, the latency and throughput figures of the bench, insertion delay,
SLVT share and IR drop are met again. The clock skew across the hierarchy
is now met at SS (94.8 ps, from engine 1's earliest register at 481.7 ps
to the spine's latest at 576.5 ps; make-signoff-11: 483.4 to 586.2 ps).

The engine port budgets are not all better: engine 3 now passes and
engine 7 stays at -1.3 ps, but engine 0's link_out_flit is needed 20.8 ps
early against 9.1 ps in make-signoff-11. That figure is the cluster's
requirement at the engine's pin; the flat setup across both levels is
met (+4.9 ps at SS), so the miss is of the budget split between the
levels, not of the path. The failing bits are engine 0's destination
field, link_out_flit[68] to [71], [73] and [75] (349.2 to 366.5 ps
against 370 ps), and engine 7's class bit, link_out_flit[79] (368.7 ps);
these are six bits and one of the check's "7 checks". Why engine 0's
destination bits need more time at the hub in this layout than in
make-signoff-11 was not examined in this record.
