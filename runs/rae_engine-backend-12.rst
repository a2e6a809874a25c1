rae_engine-backend-12: the engine's outputs hold 40 ps longer, and its clock report gives the flops' latency at the tap's drive
===============================================================================================================================

Question
--------

make-signoff-7's flat session failed the engine port budgets at FF on
all eight copies: the link, credit and stale-drop outputs changed 21.1
to 44.5 ps after their copy's mean clock, against the 48 ps that the
40 ps hold budget and the 8 ps hold uncertainty give (32 ports, margins
-3.5 to -26.9 ps). The engine's own timing of the same layout held
link_out_flit[66] 13.6 ps over its budget against its reference pin, so
the flat session reads these outputs 40.5 ps earlier than the engine
does (Specification, section 11.3). Does the engine meet its sign-off
with its link, credit and configuration outputs held for a further
40 ps, and by how much do they then hold?

Change
------

- constraints/rae_engine.sdc: output_hold_margin = 40 ps; the link and
  configuration outputs' minimum output delay is -(40 + 40) ps. The
  budget that the flat check holds the engine to stays 40 ps.
- flow/common/finish.tcl: the final clock report adds the flops' clock
  arrival with the clk port driven by the cluster's trunk buffer
  (flops_at_tap), for the cluster's balance (run rae_cluster-route-13).

Run
---

The working tree after commit f715b34 with the change, from the
placement of run rae_engine-backend-11 (the placement does not read the
outputs' minimum delay), through the tree stage, route, route repair,
ECO, final stage, views and GDS; the tree stage at THREADS=4, the rest
at 8. Then ``signoff run signoff/rae_engine.toml -j 4 --only
timing,electrical``, and the early sign-off's constraint checks on the
placement (lock, placement, exceptions, constrained, sdc: pass).

Hold buffers at the tree stage 1,156 (backend-11: 1,074), after the
global route 369 (328), at the route repair 139 (97); utilization 55.1%
(55.0%).

The engine's own timing of the final layout at FF, worst output holds
(required 206.2 ps: the reference pin's clock, 8 ps of uncertainty and
80 ps)::

  link_in_credit[0] (output)            206.24  221.56   15.32 (MET)
  link_out_flit[5] (output)             206.24  225.01   18.77 (MET)

link_out_flit[66] now changes at 234.2 ps against 180.5 ps before (the
reference's required time moved from 166.9 to 206.2 ps with the 40 ps);
the earliest output changes at 221.6 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_engine-backend-11
     - this run
   * - sign-off setup at SS
     - +9.0 ps
     - +6.1 ps
   * - sign-off hold at FF
     - +6.9 ps
     - +5.2 ps
   * - sign-off electrical, clocks, corners, constraints
     - pass
     - pass
   * - flops' mean at SS, clk driven by BUFx4 / by the tap's BUFx16f
     - 233.1 / 207.5 ps
     - 232.9 / 207.7 ps

Result
------

Taken. The engine signs off timing and electrical with the outputs held
80 ps after its reference pin. The flat port budgets with this engine
are in run `rae_cluster-route-14`_.

.. _rae_cluster-route-14: rae_cluster-route-14.rst
