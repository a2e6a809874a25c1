rae_cluster-touch-3: the touch stage with every wire routed again
=================================================================

Question
--------

In make-signoff-9 the touch stage's incremental detailed route stopped
three times on a hub flop's scan enable pin without an access point
(DRT-1231), and after the third retry, which takes that net's wire off
and routes again in the same session, the router ended at 891
violations. The ECO's full reroute before it, on a global route of its
own, never met DRT-1231 and ended clean. Does the touch stage route clean
if it also routes every signal wire again, and what does that cost in
time and slack?

Change
------

flow/cluster.mk: ECO_REROUTE=full in CLUSTER_TOUCH_SETTINGS (it was
incremental). The repairs are the same.

Run
---

The touch stage and the final stage at THREADS=10 and 12 on a copy of
make-signoff-9's ECO result (5_4_eco.odb), with that run's engine. Then
``signoff run --only slack,electrical,routing -j 8`` in a checkout of
commit 9a1995c (the run's RTL) with the pending rows of the current
commit.

The repairs matched make-signoff-9's touch stage (36 slew buffers, 6 hold
buffers, 11 mend cells, 63 cells legalized). The full route met no
DRT-1231: 37,982 violations after its first round, 13,825 after the
second, and 0 at the end, in 42 minutes; the stage took 3,349 s against
2,581 s for the incremental one.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-9 (incremental)
     - this run (full)
   * - router violations after the touch stage
     - 891
     - 0
   * - sign-off setup at SS
     - -0.3 ps, 1 endpoint (core_cmd_valid[1])
     - -7.0 ps, 1 endpoint (hub input 0's read_pointer[0])
   * - sign-off hold at FF
     - +5.9 ps
     - -0.5 ps, 1 endpoint (net_in_flit[63] to the network port)
   * - sign-off electrical, routing
     - pass, pass
     - pass, pass

The sign-off's misses::

  fail hold/func/FF: -0.000452 ns (at least 0), net_in_flit[63] to u_net_port.in_flit_q[63]$_DFF_P_/D
  fail setup/func/SS: -0.007025 ns (at least 0), u_hub.g_input[1].g_class[1].u_fifo.head_request[7]$_SDFF_PN0_/QN
  to u_hub.g_input[0].g_class[1].u_fifo.read_pointer[0]$_SDFF_PN1_/D

Result: the full route ends clean where the incremental one could not,
at the price of 13 minutes and of the slack that a second full reroute
moves after the repairs (one setup and one hold endpoint, by 7.0 and
0.5 ps). Taken into the flow, so that the next clean run ends on a
clean route; DRC, LVS and the flat checks were not run on this layout.
