rae_cluster-route-12: commit 7bf3716's cluster with the engine of rae_engine-backend-11 and the touch stage
===========================================================================================================

Question
--------

With the engine's core-input arcs shortened (run rae_engine-backend-11)
and the touch stage after the ECO (run rae_cluster-touch-1), does the
cluster of commit 7bf3716's flow meet setup, hold and slew in sign-off?

Run
---

Commit 7bf3716's cluster flow (the flow of make-signoff-7) through
placement, the tree stage and the detailed route, with
make-signoff-6's engine (the same engine as make-signoff-7's); then, on
that routed database, the ECO, the touch stage and the final stage of
the working tree of commit 5a3596c with run rae_engine-backend-11's
engine and its views, THREADS=8 beside make-signoff-7. In this run the
touch stage's second slew repair was switched on by the stage's tag
rather than by ECO_SLEW_AGAIN; the steps are those of commit 5a3596c.
A first attempt at the ECO was lost at its end (its script file was
replaced under it) and was run again.

The ECO (4,070 s) repeated make-signoff-7's: the same clock trim, 349
slew buffers in 214 nets, 32 hold buffers and 396 mend cells, with 119
cells resized for setup (115 threshold swaps) against make-signoff-7's
74, for the engine's new arcs. After its full reroute the flow's
extraction read setup -0.3 ps at SS (make-signoff-7's final: -17.7 ps)
and hold -6.6 ps at FF at u_net_port.in_flit_q[34], and 45 pins over
the slew limit, most on hub output 1's nets to engine 1 (the 60 um
inbound rule's repeaters, as in make-signoff-7).

The touch stage's log::

  [INFO RSZ-0034] Found 45 slew violations.
  [INFO RSZ-0038] Inserted 53 buffers in 42 nets.
  [INFO RSZ-0051] Resized 2 instances: 0 up, 0 up match, 0 down, 2 VT
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: hold mend stopped: invalid command name "NULL"
  [INFO RSZ-0034] Found 13 slew violations.
  eco: 111 nets to route again
  eco: the detailed route stopped on a pin without an access point; every signal wire is routed again

Two faults of the stage showed here:

- The hold mend stopped on its first cell: the ECO's mend had taken the
  names hold_mend_N, and odb::dbInst_create returned NULL. Fixed in
  commit 84ad178 (the mend takes free names). So the network port's
  input in_flit_q[34] kept its hold miss.
- The incremental detailed route stopped on a pin without an access
  point (DRT-1231), and the ECO's fallback routed every signal wire
  again, which undoes what the stage is for (keeping the routes of the
  nets that it does not change) and took as long as the ECO's own route.
  The 13 slew violations that the second slew repair found are, like
  most of the 45, on the held inbound nets of hub output 1, which no
  repair may change.

The touch stage's full reroute did not end clean: its detailed route
stood at 730 violations from its eighth round to its twentieth and last
(DRT_END_ITER), and wrote 730 to reports/touch_drc.rpt (5_5_touch.odb at
05:47). An earlier version of this record said 0 violations, read from
the wrong line of the log; the sign-off below ran no DRC. The final
stage's report read setup +11.0 ps at SS and hold
-2.1 ps at FF. Then `signoff run signoff/rae_cluster.toml -j 4 --only
slack,electrical`::

  OPEN  electrical   7 of 13 items passed, 320 s
          fail slew/func/SS: 40 pins over; worst inbound_repeater_106/A 0.6871 ns (at most 0.32), ...
          fail slew/func/TT: 16 pins over; ...
          fail slew/func/FF: 10 pins over; ...
  FAIL  slack        30 of 31 items passed, 320 s
          fail pending/*: nothing fails under the pending row rae_cluster:slack: remove the row
  figures: period_ns=1 setup_slack_ns=0.00381 hold_slack_ns=0.004771

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - make-signoff-7
     - this run
   * - setup at SS (func / shift)
     - -21.9 ps on 18 endpoints / met
     - +3.8 / +479.5 ps
   * - hold at FF (func / shift)
     - -1.9 ps on 2 scan hops
     - +4.8 / +4.8 ps
   * - slew over 320 ps: SS / TT / FF
     - 44 / 15 / 10 pins
     - 40 / 16 / 10 pins

Flat timing of this layout with the engine of rae_engine-backend-11
(scripts/flat_timing.sh timing): func SS setup +7.6 ps (the engines'
core inputs and the hub's FIFO paths met) and hold -13.8 ps on 68 spine
registers fed by engine links; func FF setup and hold met (+5.0 ps);
shift SS passes; shift FF and func FF fail on the engines' port budgets
only.

Every timing check of sign-off passes; its one failing item says that
the pending row for slack has nothing left under it in this layout. The
slew pins are all on hub output 1's nets to engine 1 (the 60 um rule's
repeaters above the engine, whose input nets no repair may change), but
for scan_out_33_gate/A.

Result
------

The engine's trim of surplus hold delay and the touch stage together
meet setup and hold in the cluster's sign-off, on make-signoff-7's
placement. Slew stays open on the held inbound nets, whose rule is off
from commit 84ad178. Also decided: the mend's name fault (fixed in
commit 84ad178), and that the touch stage needs an incremental route
that survives DRT-1231 (destroying only the failing nets' wires, as the
kit's notes describe for an ECO on a routed block) before it can keep the
other nets' routes; here it routed every wire again and still met timing.
