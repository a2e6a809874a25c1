rae_engine-backend-9: hold repair with setup headroom at the core inputs
========================================================================

Question
--------

The engine met its 450 ps core-input budget by 14.6 ps at SS on the final
database of run rae_engine-backend-7, and the same inputs missed by 56.5
ps at sign-off in the cluster (run rae_cluster-route-9): about 72 ps are
lost between the levels (port buffer and wire, derates on the two clock
paths with no common path credited, clock offset; run
rae_engine-backend-8). A probe on backend-7's final database showed where
the engine's slack went: the hold repair had put two hold buffers ahead
of core_cmd_valid's input buffer and one after it, on the net that the
long write-enable paths share with the short hold paths. With those three
taken out, core_cmd_valid met its budget by 126.7 ps, and a hold repair
with the core inputs' setup budget raised to 525 ps only for its duration
restored every hold check (worst core-input hold +10.6 ps at FF) with
core_cmd_valid at +76.3 ps.

This run asks whether the flow can keep that headroom: every engine hold
repair runs with the core inputs' setup budget raised by
CORE_HOLD_HEADROOM = 75 ps (the budget is set back after it; setup repair
and sign-off keep 450 ps), and after routing, on extracted parasitics,
the hold buffers on every setup path from a core input with less than the
headroom are bypassed before the hold repair (flow/engine/corners.tcl).

Run
---

The flow of commit ae04d88, run from a copy of the working tree before it was committed, from
the placement of run rae_engine-backend-7 (the placement stage is the
same), through the tree, routing, repair, the ECO and the final stage,
THREADS=6, then `signoff run signoff/rae_engine.toml -j 4 --only timing`.

The first repair stage stopped with GRT-0703 ("No segment was found in the
routing that connects to the pin position"): it took the hold buffers out
by remove_buffers inside the global router's incremental session. The
buffers are now bypassed instead (their loads move to their input net)
and removed after the session. A second attempt that bypassed only the
hold buffers in each input's chain of single-load buffers found one and
left core_cmd_valid at +48.1 ps after its setup repair: the tree stage's
repair had put core_cmd_valid's hold buffers after its first gate and at
the flop, which its data bit shares. It was stopped by hand; the third
attempt, which bypasses every hold buffer on the failing setup paths, is
the run recorded here.

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_engine-backend-7
     - this run
   * - repair stage: hold buffers bypassed
     -
     - 25, on 17 setup paths under 75 ps
   * - repair stage: core inputs at SS before its hold repair / after
       (extracted, before the reroute)
     -
     - +48.1 / +80.3 ps
   * - final: core_cmd_valid / core_ls_valid setup at SS (flow)
     - +14.6 / about +65 ps
     - +73.5 / +58.5 ps
   * - view: setup arc at SS, core_cmd_valid rise
     - 269.0 ps
     - 214.2 ps
   * - view: setup arc at SS, core_ls_valid rise
     - 218.3 ps
     - 227.1 ps
   * - sign-off setup at SS / hold at FF
     - +6.2 / +7.4 ps
     - +9.0 / +7.5 ps (timing checks only, all pass)
   * - detailed route of the ECO
     - 0 violations
     - 0 violations

The headroom moved core_cmd_valid's arc by 54.8 ps, but core_ls_valid
lost 8.8 ps: its repair on extracted parasitics put three hold buffers on
its own input (hold8257, hold8258, hold8260, 118 ps at SS) while the path
still had the headroom, and the reroute and the ECO then took 25 ps more
of it (+83.8 ps or more at the repair, +58.5 ps on the final database).
In the cluster of run rae_cluster-route-9 a core input met setup with an
arc of about 212.5 ps, so this engine would leave core_ls_valid about 15
ps short there.

Result: taken as a step (commit ae04d88). The headroom has to
cover the loss from the repair stage to the final database as well as
the 72 ps between the levels.
