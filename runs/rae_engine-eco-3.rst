rae_engine-eco-3: the port buffer's cell at the engine's output pins
====================================================================

Question
--------

The hold repair puts its buffers between an output's port buffer and the
pin. In the flat session of run rae_cluster-route-14 with run
rae_engine-backend-12's engine, an RVT BUFx2 hold buffer behind the LVT
port buffer drove link_out_flit of engines 0, 3 and 7, which the cluster
then needed up to 45.6 ps earlier at SS. Does the ECO lose hold if the pin
driver and the port buffer trade cells, so that the LVT cell drives the
pin?

Change
------

flow/engine/corners.tcl, strengthen_port_drivers: for each output that
matches ECO_PORT_DRIVERS (link_* and cfg_*), where only single-load
buffers stand between the port buffer (output*) and the pin, the port
buffer's cell and the pin driver's cell are swapped. flow/common/eco.tcl
calls it after the hold repairs, and the ECO's legalization and
incremental route take in the changed cells.

Run
---

The ECO stage, at THREADS=3, on a copy of the engine's post-route repair
of run make-signoff-9 (commit cf80054), then its final stage. No views or
sign-off. The ECO changed 77 of the 84 link and configuration outputs, in
each case one hold buffer (BUFx2, RVT) behind the port buffer (BUFx2,
LVT); 3,666 cells were legalized, 358 nets routed again, and the detailed
route ended with 0 violations in 25.8 minutes.

The outputs with the 10 fF of the sign-off's port model, both final
layouts with their own extracted parasitics (OpenROAD, one corner a
session):

.. list-table::
   :header-rows: 1

   * - Figure, 84 link and configuration outputs
     - make-signoff-9
     - this run
   * - worst setup slack at SS
     - +82.7 ps
     - +89.3 ps
   * - mean change of setup slack at SS
     -
     - +5.6 ps
   * - worst hold slack at FF
     - +10.6 ps
     - +9.4 ps
   * - flow's final setup WNS at SS
     - -0.1 ps (u_tracker.sink_gone_q)
     - -0.1 ps (the same)

Result: the swap costs at most 1.2 ps of hold at FF and gives the outputs
5.6 ps of setup on average in the engine's own view. The flat reading of
the cluster's needs was not made with this engine. Taken into the flow
with run rae_engine-backend-13.
