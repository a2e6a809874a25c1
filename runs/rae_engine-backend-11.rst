rae_engine-backend-11: surplus hold delay taken off the core inputs in the ECO
==============================================================================

Question
--------

In run rae_engine-backend-9 core_ls_valid ended with a setup arc of 227.1
ps in the SS view, about 15 ps more than the cluster leaves it, and with
58.5 ps of setup slack inside the engine against the 75 ps of headroom
that the cluster needs (Specification, engine port budgets). On that
run's final database its worst path (to u_ls_arbiter.partial_wdata[110])
passed five hold buffers, 186 ps at SS, and every hold path from the pin
still met by 29.8 ps at FF: the repairs had left more hold delay on the
shared input than its hold budget needs. Does taking that surplus off
restore the headroom, with hold still met?

Change
------

The ECO, on the engine's extracted layout and before its repairs, bypasses
each hold buffer on a setup path from a core input with less slack than
the headroom (CORE_HOLD_HEADROOM, 75 ps), worst path first and from the
pin inwards, where the hold through that buffer at FF, less the buffer's
own delay there, keeps CORE_HOLD_FLOOR = 15 ps (the hold margin of 10 ps
and 5 ps for the reroute of the joined nets). Timing is read again after
each bypass. The bypassed cells go after the incremental global route,
and only the changed nets are routed again (trim_core_hold_surplus in
flow/engine/corners.tcl, called from flow/common/eco.tcl).

Run
---

The working tree after commit 7bf3716 with the change, from the repaired
database (5_3_repair) of make-signoff-6's engine, whose final views repeat
run rae_engine-backend-9's byte for byte, through the ECO, the final
stage, the views and the abstract, THREADS=5. Then `signoff run
signoff/rae_engine.toml -j 3 --only timing,electrical`.

The ECO's log::

  core inputs: 2 surplus hold buffers bypassed of 3 on setup paths under 75 ps
    hold8260 bypassed: setup 58.6, hold 29.8, delay 12.0 at FF
    hold8277 kept: setup 73.4, hold 17.5, delay 12.1 at FF
    hold5631 bypassed: setup 73.4, hold 37.9, delay 14.7 at FF
  eco: 54 nets to route again

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_engine-backend-9
     - this run
   * - final: core_ls_valid setup at SS / hold at FF (flow, extracted)
     - +58.5 / +29.8 ps
     - +83.2 / +18.5 ps
   * - final: worst core input, setup at SS
     - +58.5 ps (core_ls_valid)
     - +78.3 ps (core_cmd_data[0] to u_cmd_queue.count_q[1])
   * - view: setup arc at SS, core_ls_valid / core_cmd_valid / worst core input
     - 227.1 / 214.2 / 227.1 ps
     - 203.3 / 207.0 / 208.1 ps (core_cmd_data[0])
   * - final: setup at SS / hold at FF (flow)
     - +12.3 / +2.9 ps
     - +12.3 / +2.6 ps
   * - ECO detailed route: violations
     - 0
     - 0
   * - sign-off, timing and electrical only: setup at SS / hold at FF
     - +9.0 / +7.5 ps (PASS)
     - +9.0 / +6.9 ps (PASS: slack, electrical, parasitics, corners)

Result
------

Every core input now keeps the 75 ps headroom inside the engine, and
core_ls_valid's arc in the SS view is 23.8 ps shorter, under the 212.5 ps
with which a core input met setup in the cluster of run
rae_cluster-route-9. Only the timing and electrical checks of sign-off
were run here; the full engine sign-off comes with the next clean run.
Taken (CORE_HOLD_FLOOR = 15 by default).
