rae_engine-backend-10: a setup headroom of 100 ps at the core inputs
====================================================================

Question
--------

In run rae_engine-backend-9 (headroom 75 ps) core_ls_valid ended with a
setup arc of 227.1 ps in the SS view, 15 ps more than the cluster leaves
it: the repair stage met the headroom by its own timing, and the reroute
and the ECO took 25 ps more. Does a headroom of 100 ps (the 72 ps lost
between the levels and the 25 ps lost after the repair stage, rounded
up) keep what the cluster needs?

Run
---

The flow of commit ae04d88 with CORE_HOLD_HEADROOM=100 on make's command
line, from the routed database of run rae_engine-backend-9 (its tree stage
ran with 75 ps), through the repair stage, the ECO and the final stage,
THREADS=6, then `signoff run signoff/rae_engine.toml -j 4 --only timing`.

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_engine-backend-9 (75 ps)
     - this run (100 ps)
   * - repair stage: hold buffers bypassed
     - 25, on 17 setup paths
     - 138, on 139 setup paths
   * - repair stage: worst core input at SS after its hold repair
       (before the reroute)
     - +80.3 ps
     - +96.7 ps
   * - after the repair's reroute: core_ls_valid to partial_wdata[125]
     -
     - +56.1 ps
   * - final: worst core input at SS (flow)
     - +58.5 ps (core_ls_valid)
     - +55.7 ps (core_ls_valid)
   * - view: setup arc at SS, core_cmd_valid / core_ls_valid rise
     - 214.2 / 227.1 ps
     - 197.4 / 228.9 ps
   * - final: setup at SS / hold at FF (flow)
     - +12.3 / +2.9 ps
     - +9.8 / +1.5 ps
   * - sign-off (timing checks only, all pass): setup at SS / hold at FF
     - +9.0 / +7.5 ps
     - +9.8 / +4.4 ps

The repair stage's hold repair put three hold buffers on core_ls_valid's
own input (hold8266 and hold8269 ahead of its input buffer, hold8267
after it; 127 ps at SS on the final database) while the path still had
the headroom by the repair's timing, which times the new cells' nets
without parasitics (EST-0027). The reroute then left the path at +56.1
ps. A larger headroom does not keep the hold repair off the input that
the long paths share.

Result: not taken; the default stays 75 ps. Next: the inputs that drive
enables and state are held (dont_touch) from the pin to their first gate
during the repair stage's hold repair (flow/engine/corners.tcl,
CORE_HOLD_FANOUT, off by default). On this run's routed database, before
any reroute, that left the worst core input at +96.5 ps and core_ls_valid
at +111.6 ps with every hold check met, but the hold repair then put its
delay one buffer level further on (behind core_ls_valid's first fan-out
buffer), where the long paths still share it. Two attempts to take it to
GDS in this session were stopped by the machine's memory guard during the
repair stage's detailed route, beside two cluster runs; it has not run.
