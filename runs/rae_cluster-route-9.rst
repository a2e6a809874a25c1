rae_cluster-route-9: the cluster with the new engine tree, the clock trim and strong ECO buffers
===============================================================================================

Run
---

The cluster's tree, route, ECO and final stages and its GDS, THREADS=6,
on a copy of the working tree of commit a2a7f12 (the ECO's slew repair
without BUFx2 to BUFx4), from the synthesis, floorplan, grid and
placement of run rae_cluster-route-8, with the engine of run
rae_engine-backend-7 (its views, abstract and clock report). Then
`signoff run signoff/rae_cluster.toml -j 4 --only
placement,electrical,parasitics,corners,slack,clocks,levels,routing,constrained,sdc,exceptions`
on its results: DRC, LVS, the bench and the other checks were not run.

Clock
-----

.. list-table::
   :header-rows: 1

   * - At SS
     - engine pins
     - spine registers (min / mean / max)
     - offset from the engine's 234.0 ps
   * - tree stage (estimate)
     - 375.5 to 386.6 ps
     - 611.5 / 628.6 / 645.1 ps
     - +14.6 ps
   * - routed and extracted, before the trim
     - 327.8 to 333.0 ps
     - 514.4 / 607.0 / 631.4 ps
     - +42.6 ps
   * - after the trim (estimate before the reroute)
     - 327.3 to 332.6 ps
     - 548.3 / 568.0 / 589.4 ps
     - +4.1 ps
   * - final
     - 323.2 to 333.3 ps
     - 552.3 / 573.3 / 598.2 ps
     - +12.4 ps

The spine's delay chain moves in steps of about 17 to 43 ps, one delay
buffer driving the whole spine tree, so the trim ends within one step of
its target; the reroute after it added 8 ps to the offset. With the
engine's latest flop at 249.0 ps, the flops of both levels end by about
582 ps at SS and the spine's registers by 598.2 ps, under the 600 ps cap
by the flow's report.

Timing and electrical
---------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - flow's final report
     - sign-off
   * - setup at SS
     - -48.6 ps, TNS -0.50 ns
     - -56.5 ps on 41 of 19,546 endpoints, all at the engines'
       core_cmd_valid inputs
   * - hold at FF
     - -22.3 ps
     - -16.1 ps on 8 (net_in_flit into u_net_port.in_flit_q), both modes
   * - hold at TT
     - -12.9 ps
     - -7.3 ps on 3, the same registers
   * - slew at SS
     - 53 pins
     - 53 pins in both modes, worst 439.2 ps
       (u_hub.g_output[7].u_output.out_data_n[42] QN)
   * - detailed-route violations after the ECO
     - 0
     - routing passes

Against run rae_cluster-route-8 (make-signoff-3's engine, ECO with
BUFx2): slew 94 -> 53 pins; none of the ECO's own BUFx2 buffers remains
among them. 40 of the 53 are hub output registers driving inbound link
nets of 200 to 320 um without a repeater (run rae_cluster-place-6 plans
repeaters for them), 3 are the ECO's load_slew buffers and the rest
gates of the same hub outputs.

The engines' core inputs: the engine met its core_cmd_valid budget by
14.6 ps in the flow's timing of its own final database, and misses by
48.6 ps here: the path from the cluster port to the engine pin has no
register, and the cluster times it from its reference register, late,
against the engine pin's clock, early (5% derates on about 330 ps of
clock path with no common path credited), after the cluster's input
buffer and wire (18 ps) and the spine's offset (12 ps).

The network port's inputs: at FF in the flow's report the input delay's
reference register is clocked at 317.4 ps and u_net_port.in_flit_q[68]
at 398.3 ps, 81 ps later, so the input's three buffers (70 ps) fall
short. The ECO repairs hold before its full reroute, with a 4 ps margin,
and nothing repairs it after.

Sign-off's clock check passes 16 of its 17 items; the 17th is the
pending row of make-signoff-3's network-port skew, under which nothing
fails any more: the trim brought the network port's registers within the
50 ps of the port registers' mean. The levels check failed
only because this run's output folder held no sign-off run of the engine
GDS (the engine's own sign-off was run elsewhere, run
rae_engine-backend-7).

Result: the engine's new tree and the trim hold; the core inputs, the
network port's hold at FF and the inbound links' slew stay open.
