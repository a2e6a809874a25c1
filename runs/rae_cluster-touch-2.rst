rae_cluster-touch-2: the touch stage with the clock trim, on rae_cluster-route-14's ECO result
==============================================================================================

Question
--------

The ECO's full reroute moved the spine's registers in run
rae_cluster-route-14 from 531.5 to 564.4 ps on the trim's figure to
537.4 to 589.4 ps at SS, and left 108.9 ps of skew across the hierarchy.
Does the same trim at the start of the touch stage, on the parasitics of
that reroute, with a chainless late gate allowed to skip the tree
builder's delay buffer (advance_gate), and the DRT-1231 retry per net
read from the log, give a routed layout with the spine inside the skew
limit?

Run
---

Commit 05273ee's touch stage (ECO_CLOCK_TRIM=1, ECO_GATE_TRIM=1) and
final stage on route-14's 5_4_eco.odb with its engine, THREADS=8.

The touch stage's clock trim::

  gate trim round 0: 89 gates, 544.9 to 583.7 ps, ungated registers 551.1 ps, 15.0 ps a buffer
  gate trim round 3: 89 gates, 538.8 to 562.3 ps, ungated registers 551.1 ps, 16.6 ps a buffer
  balance step  0: engines 334.5 ps, registers 551.2 ps, offset +1.2 ps, chains 2 and 0

then 21 mend cells (0 endpoints left under 4 ps), 155 cells legalized
and 229 nets to route again. The incremental detailed route::

  [ERROR DRT-1231] Pin u_hub.g_input\\[4\\].g_class\\[0\\].u_fifo.g_entry\\[3\\].data_n\\[74\\]$_DFF_P_/SE does not have access point
  eco: the detailed route stopped on ...data_n\\[74\\]$_DFF_P_/SE without an access point; the wire of net18583 is routed again
  [ERROR DRT-1231] Pin u_hub.g_output\\[2\\].u_output.out_data_n\\[57\\]$_DFF_P_/SE does not have access point
  eco: ... the wire of net18653 is routed again
  [INFO DRT-0199]   Number of violations = 3524.
  [INFO DRT-0199]   Number of violations = 1743.
  [ERROR DRT-1231] Pin u_hub.g_input\\[6\\].g_class\\[1\\].u_fifo.head_request\\[6\\]$_SDFF_PN0_/SI does not have access point
  eco: ... the wire of _06848_ is routed again
  [INFO DRT-0199]   Number of violations = 3638.

The retry found each pin's name and took one net's wire off, as meant,
but each stop came on another pin, the third in the route's second
optimization round, and each retry starts the detailed route again. The
run was stopped by hand 78 minutes into the stage, at 3,638 violations
in the new route's first round, since it could not end in the time left
to the session. It has no routed result.

Result
------

Not taken: the touch stage keeps no clock trim (ECO_CLOCK_TRIM=0 again).
The ECO's trim keeps advance_gate, whose effect on a routed layout has
not been measured. The touch stage of route-14, without the trim, also
stopped once on a pin without an access point; the incremental route of
run rae_cluster-touch-1 ended clean. Why this stage's incremental route
starts with thousands of violations is open.
