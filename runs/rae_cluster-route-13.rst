rae_cluster-route-13: the hub's clock gates trimmed on the extracted layout, spine to the engine's latency at the tap's drive
=============================================================================================================================

Question
--------

In make-signoff-7's flat clock session at SS the spine's registers
spread from 556.3 to 623.1 ps (66.8 ps) and stood 32 ps after the
engines' flops' mean, which left 151.9 ps of skew and 623.1 ps of
insertion across the hierarchy (limits 100 and 600 ps). Two causes were
read off that layout:

- The hub's 89 clock gates, balanced on the tree stage's estimate, came
  out between 561 and 618 ps (their registers' means, each gate's own
  registers within 5 ps) on the extracted layout; the latest were the
  gates that the estimate had given delay buffers, 29 to 45 ps past the
  573 ps mean of the ungated registers. The ECO's clock trim moved the
  spine as a whole and never the gates.
- The spine is balanced to the engine pins plus the engine's flops'
  mean latency from the engine's clock report, 233.1 ps at SS. That
  figure has the engine's clk port driven by a BUFx4, as its constraints
  model every input; in the cluster the pin is driven by a column tap,
  a BUFx16f in SLVT. With that driver the same engine's flops' mean is
  207.4 ps at SS (161.8 at TT, 136.6 at FF), and make-signoff-7's flat
  session read 208 to 210 ps from the engine pins to the flops' mean:
  the spine was aimed 25 ps late.

Does a trim of the gates on the extracted parasitics, with the spine
aimed at the engine's latency as the cluster drives it, bring the
spine's spread and offset inside the limits?

Change
------

- flow/cluster/setup.tcl, trim_gates: in the ECO's clock trim, before
  the spine's chain, each gate whose registers' mean lies more than half
  a delay buffer from the ungated registers' mean loses or gains the
  buffers in front of its clock pin that bring it nearest; four rounds,
  the delay of one buffer measured from the last round
  (CLUSTER_ECO_GATE_TRIM = 1).
- flow/common/finish.tcl and flow/engine/corners.tcl: the engine's final
  clock report adds the flops' arrival with the clk port driven by the
  cluster's trunk buffer (group flops_at_tap), and the cluster's balance
  reads that figure.

Run
---

The working tree after commit f715b34 with the change, on the routed
cluster of run rae_cluster-route-12 (make-signoff-7's route) with run
rae_engine-backend-11's engine, whose clock report was extended by the
new group in a session of its own (207.5 ps at SS). The ECO, touch and
final stages at THREADS=6.

The ECO's clock trim::

  gate trim round 0: 89 gates, 592.9 to 650.0 ps, ungated registers 601.3 ps, 15.0 ps a buffer
  gate trim round 0: 34 gates changed
  gate trim round 1: 89 gates, 579.5 to 621.0 ps, ungated registers 601.3 ps, 22.7 ps a buffer
  gate trim round 2: 89 gates, 586.8 to 617.1 ps, ungated registers 601.3 ps, 15.7 ps a buffer
  gate trim round 3: 89 gates, 592.2 to 617.1 ps, ungated registers 601.3 ps, 17.2 ps a buffer
  balance step  0: engines 329.7 ps, registers 599.8 ps, offset +54.6 ps, chains 5 and 0
  balance step  3: engines 329.3 ps, registers 545.2 ps, offset +0.4 ps, chains 2 and 0

The flow's clock report after the trim (the changed nets are timed
without wires until the reroute):

.. list-table::
   :header-rows: 1

   * - SS, ps
     - before the trim
     - after the trim
   * - spine registers, least to most
     - 524.0 to 654.6 (130.6)
     - 531.5 to 564.4 (32.9)
   * - spine registers' mean against the engine pins
     - 275.8 (68.3 past 207.5)
     - 215.9 (8.4 past 207.5, the 8 ps bias)

The ECO then stopped in its detailed route::

  [ERROR DRT-0222] Pin clkbuf_delay_regs_2/Y is not visited by any guide
  [ERROR DRT-0222] Pin clkbuf_gate84_0/Y is not visited by any guide
  ... (45 pins)
  Error: eco.tcl, 273 DRT-0222

Every pin named is the output of a delay buffer that the trim had taken
out. The cluster's bypass_buffer (flow/cluster/setup.tcl) destroys the
buffer and its output net; since commit 5a3596c the engine's proc of the
same name (flow/engine/corners.tcl), sourced after it in every cluster
session, replaces it, and leaves the cell in place with its input open
and its output on a net with no load, for the engine's ECO to remove
later. make-signoff-7 (commit 7bf3716) predates it; route-12's ECO ran
from a working tree that had not yet taken the engine's proc.

A trim of the four column taps on the same database (delay buffers in
front of the early taps, to the latest tap) was tried in a session of
its own before this run and dropped: the engine pins spread 14.2 ps
after it against 15.5 before, since each step, timed without its wire,
moved a tap by 4 to 17 ps.

Result
------

The trim's figures are taken: on the flow's report the spine's spread
fell from 130.6 to 32.9 ps at SS, at the new target. The run gives no
routed result. The cluster's bypass takes its own name
(bypass_clock_buffer) and the ECO runs again in run
`rae_cluster-route-14`_.

.. _rae_cluster-route-14: rae_cluster-route-14.rst
