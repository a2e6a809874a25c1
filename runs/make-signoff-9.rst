make-signoff-9: a clean run of commit cf80054
=============================================

Question
--------

Commit cf80054 repairs the network port (a one-edge outage of
net_router_up let a flit of a cut packet reach the router), the tracker
(a request held behind an older one to its block had no entry and no
age, and a PUT_ACK taken one cycle before the expiry tick was lost) and
the packetizer (length fields of PUT_ACK and atomic request heads). Do
both levels, built and signed off from a clean checkout with these
repairs and every flow change since make-signoff-7 (the hub's clock gate
trim, the spine aimed at the engine's flops, the mend cells at their
pins, the touch stage, the ECO's repairs on held link nets), sign off?

Run
---

``make signoff THREADS=12`` in a fresh clone of cf80054 with an empty
build folder, from 19:59 to 02:19 (an earlier start at THREADS=8 was stopped by
hand after the engine's synthesis, to give the run more threads).

Engine
------

Synthesis gave 42,723 cells. Placement 260 s, tree stage 183 s, route
1,293 s, route repair 1,279 s, ECO 688 s (no DRT-1231), final stage 87 s,
views 26 to 29 s each. Utilization 55.3%. The flow's final report: setup
-0.1 ps at SS (u_tracker.sink_gone_q), hold -2.9 ps at FF
(tile_id_q[0]).

Sign-off (``--record``): **SIGNOFF FAIL**, 24 checks pass (DRC, LVS, IR
0.64%, equivalence, clocks, electrical, crossings, power among them);
failed:

- slack: setup at SS misses by 0.1 ps on one endpoint::

    fail setup/func/SS: -0.000139 ns (at least 0), u_atomic.middle_valid_q$_SDFF_PP0_/QN
    to u_tracker.sink_gone_q$_SDFFE_PP0P_/D; 1 of 14399 endpoints miss

  Hold +5.8 ps at FF. The path runs from the atomic unit through the
  local-store arbiter's grant into the tracker's sink retire, which holds
  a tick off its entry, and on through the expiry into the flag. Commit
  1e6b707 takes the flag from the tick alone (run rae_engine-backend-13).
- bench, gate simulation, coverage and mutants: the registers run::

    ERROR: engine 4 took no command within 200 cycles of being enabled again

  The check waited for the bench's whole queue of 37 commands to drain,
  which the rule (Interface Specification, section 5.4, rule C4) does
  not bound; on the previous RTL it drained 35 in 184 cycles with another
  random draw, and 7 of 12 seeds failed the same check on either RTL.
  Commit d231aa2 checks the first command within the reload bound (24
  cycles) and the drain within TIMEOUT.

Cluster
-------

Synthesis 52 s, placement 834 s (186 first repeaters, 431 inbound
repeaters on 332 link nets), tree stage 857 s, route 2,741 s (0
violations), ECO 3,815 s, touch stage 2,581 s, final stage 180 s.

The ECO trimmed 29, 16, 21 and 11 of the hub's 89 clock gates in four
rounds (573.8 to 616.6 ps at first, 571.5 to 594.0 ps at the end,
against the ungated registers' 585.2 ps), trimmed the west end block
by 8 and the east by 7 delay buffers, put 365 slew buffers on 214 nets,
resized 103 cells for setup (96 threshold swaps), added 23 hold buffers
(RSZ-0064) and 291 mend cells, and its full detailed route ended with 0
violations. Its result, extracted: setup +6.9 ps at SS, hold -11.4 ps at
FF.

The touch stage added 36 slew buffers, 6 hold buffers and 11 mend cells,
legalized 63 cells and routed 96 nets again. Its incremental detailed
route stopped three times on a pin without an access point, each time
the scan enable pin of a hub flop::

  [ERROR DRT-1231] Pin u_hub.g_input\[4\].g_class\[0\].u_fifo.g_entry\[0\].data_n\[70\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_hub.g_input\[8\].g_class\[1\].u_fifo.g_entry\[3\].data_n\[53\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_hub.g_output\[6\].u_output.out_data_n\[9\]$_DFF_P_/SE does not have access point

After each stop the stage took the wire of that pin's net off and ran
the route again in the same session. The third route ran to its end and
stood at 891 violations (shorts, spacing and end-of-line on M2 to M6),
so the fallback to a full route on a new global route was never reached.
Two of the three flops have only their original neighbours; the third
abuts a BUFx24 slew buffer of the ECO. The flow's final report: setup
+6.9 ps at SS, hold +2.4 ps at FF, utilization 80.5% of the core.

Sign-off of the cluster (``--record``): **SIGNOFF FAIL**, 23 checks pass
(DRC in 3,399 s on 487 of the die's 2,432 windows, LVS, routing, IR 1.74%,
electrical with every slew, capacitance and fanout limit met at every
corner, equivalence, crossings, power among them). Failed or open:

- slack (open): setup at SS misses by 0.3 ps on one endpoint::

    fail setup/func/SS: -0.000342 ns (at least 0), core_cmd_valid[1] to
    g_engine[1].u_engine/core_cmd_valid; 1 of 19546 endpoints miss

  Hold is met at every corner in both modes (+5.9 ps at FF).
- levels: the engine's report says FAIL.
- bench, gate simulation, coverage and mutants: the same registers run
  as the engine's.

The sign-off's routing check reads no router violation, while the
router's own report after the touch stage counts 891; its DRC deck
passes on the windows that it ran, with 762,022 markers in the 18 rules
that stock blocks break too, which it does not judge.

Bench of the current commit on this run's netlists
--------------------------------------------------

``signoff run --only bench,gatesim,coverage,mutants`` at both levels in a
checkout of commit 9a1995c (the same RTL, with the corrected registers
check and the new cases) on this run's build: bench, gate simulation
(synthesized and final netlists, three random starts and all ones),
coverage and mutants pass at both levels.

Own checks
----------

- check-flat: **fail**. Func SS: setup -2.5 ps on 20 endpoints (12 engine
  core inputs, the worst core_cmd_valid[1] into engine 1's command queue;
  8 link and configuration inputs at -0.1 ps), hold met (+19.4 ps). Port
  budgets at SS: link_out_flit of engine 0 (-14.4 ps) and engine 3 (-22.6
  ps) and engine 3's link_out_valid (-5.9 ps). Func FF, shift SS and
  shift FF pass, hold +5.8 ps at FF. Excerpt in make-signoff-9-flat.txt.
- check-clocks: **fail** at SS, skew 116.1 ps over all clk registers
  (469.1 to 585.3 ps; the spine 43.1 ps, each engine 81.0 to 81.1 ps),
  insertion met (585.3 ps); TT and FF pass (skew 75.1 and 66.5 ps,
  insertion 459.5 and 404.9 ps). Shift SS fails the same way.

- check-trunk: **fail** on one net::

    clknet_tap_1                     clkbuf_tap_1                       55.6   93.9%  93.9% on M6 and M7, at least 95%
    12 trunk nets, 1 failed

- check-bus (the engine links meet setup at SS by 44 ps at worst, the
  network links by 36 ps, hold by 43 ps; doc/bus_plan.rst), check-scan
  (4 chains of the engine, 37 of the cluster), check-fourstate, check-vt
  (SLVT 0.35% of the engine's cells, 0.56% of the cluster's), check-ir
  (cluster 1.61% on VDD and 1.67% on VSS against its 2.0% share, engine
  0.50% and 0.45% against 1.0%) and check-route-range pass.
  check-reset-offsets passes on the RTL and on the final netlists. The
  run ended at 02:19 with ``make signoff: failed: cluster-signoff
  engine-signoff own-checks``.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-7 (7bf3716)
     - this run (cf80054)
   * - engine sign-off setup at SS
     - +9.0 ps
     - -0.1 ps (1 endpoint)
   * - engine sign-off hold at FF
     - +7.5 ps
     - +5.8 ps
   * - cluster sign-off setup at SS
     - -21.9 ps (18 endpoints)
     - -0.3 ps (1 endpoint)
   * - cluster sign-off hold at FF
     - -1.9 ps (2 endpoints)
     - +5.9 ps
   * - cluster slew, capacitance and fanout
     - 44 pins over at SS
     - met
   * - flat setup at SS
     - -17.7 ps (67)
     - -2.5 ps (20)
   * - flat hold, SS and FF
     - -9.9 and -2.9 ps
     - +19.4 and +5.8 ps
   * - flat clock skew at SS
     - 151.9 ps
     - 116.1 ps
   * - flat clock insertion at SS
     - 623.1 ps
     - 585.3 ps
   * - cluster's final detailed-route violations
     - 0
     - 891 (touch stage, after three DRT-1231 retries)

Result
------

The repaired RTL meets timing at both levels but for 0.1 ps in the
engine and 0.3 ps in the cluster, and hold everywhere; the flat clock
skew at SS and the engine port budgets at SS are still open. The touch
stage's retry after DRT-1231, which takes one net's wire off and routes
again in the same session, left 891 violations; the same retry left 373
in the engine's ECO of run rae_engine-backend-13. Neither level signs
off.
