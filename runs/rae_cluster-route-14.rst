rae_cluster-route-14: the clock trim of rae_cluster-route-13 with the cluster's own bypass, to GDS
==================================================================================================

Question
--------

Run rae_cluster-route-13 stopped in its detailed route on the delay
buffers that its clock trim had taken out (the engine's bypass_buffer
had replaced the cluster's). With the cluster's bypass under its own
name, the ECO's repairs released on the held link nets, and the touch
stage's detailed route retried per net after DRT-1231, what do the
trimmed clock, the cluster's sign-off and the flat checks give?

Run
---

The working tree of commit 64fc926 before its hold mend and DRT-1231
corrections (the mend then still placed its cells at the endpoint's
instance origin, and the retry looked for the pin's name in the Tcl
error), on the routed cluster of run rae_cluster-route-12, with run
rae_engine-backend-11's engine and its clock report extended by
flops_at_tap (207.5 ps at SS). ECO, touch and final stages at THREADS=6.
Then ``signoff run signoff/rae_cluster.toml -j 4 --only
slack,electrical``, and the flat checks (scripts/flat_timing.sh timing
and clocks) on the final netlists and parasitics, once with this
engine and once with the engine of run rae_engine-backend-12 (outputs
held 40 ps more; not the engine that this cluster was built with).

The ECO (4,931 s): 1,057 held nets released for the repairs; the clock
trim as in route-13 (89 gates in four rounds, the spine's chain from 5
to 2 buffers, the APB block's from 9 to 8, the network port's from 5 to
6); 275 slew violations, 384 buffers in 233 nets; 108 cells resized for
setup (104 threshold swaps); 30 hold buffers and 334 mend cells; its
full reroute ended with 0 violations.

On the parasitics extracted after it, the touch stage read setup
-340.7 ps at SS::

     1.0   29.0  673.5  380.8 1493.3 ^ hold_mend_146/Y (HB1xp67_ASAP7_75t_R)
                 680.3   40.2 1533.5 ^ g_engine[3].u_engine/core_cmd_data[86] (rae_engine)

The ECO's hold mend had placed its four cells on engine core inputs at
the engines' origins (the instance's location), 74 to 219 um from their
pins (engines 3 and 7, core_cmd_data[86] and core_ls_wdata[11]). Fixed
in commit 64fc926: a mend cell goes to the endpoint's pin.

The touch stage (6,115 s): 56 slew violations, 80 buffers in 55 nets;
72 setup endpoints, 131 cells resized (52 up, 79 threshold swaps); no
hold violation; its incremental detailed route stopped on
u_hub.g_input[4].g_class[0].u_fifo.g_entry[3].data_n[74]/SE (DRT-1231).
The retry did not find the pin's name in the Tcl error, which carries
only the message's number, and fell back to routing all 45,409 signal
wires again on the incremental route's guides; that detailed route
stood at 484 violations from its eighth round to its twentieth and
last. The layout is not DRC clean (DRC was not run). Both are changed
from commit 64fc926 on: the pin is read from the stage's log, and the
fallback routes on a new global route.

Sign-off of slack and electrical::

  FAIL  electrical   13 of 14 items passed, 279 s
          fail pending/*: nothing fails under the pending row rae_cluster:electrical: remove the row
  OPEN  slack        29 of 30 items passed, 280 s
          fail setup/func/SS: -0.078129 ns (at least 0), core_cmd_data[470] to g_engine[3].u_engine/core_cmd_data[86]; 2 of 19546 endpoints miss, by 0.1435 ns in all
  figures: period_ns=1 setup_slack_ns=-0.078129 hold_slack_ns=0.001503

Every slew, capacitance and fanout limit is met at every corner (the
only failing item is the pending row that no longer has a miss). The
two setup misses are engine 3's two mended core inputs; the next
endpoint has +14.1 ps (a hub FIFO pointer). Hold +1.5 ps at FF.

.. list-table::
   :header-rows: 1

   * - Flat check
     - make-signoff-7
     - this run, its engine (backend-11)
     - this run, backend-12's engine
   * - func SS setup
     - -17.7 ps on 67
     - -89.2 ps on 8, all behind the four mend cells of engines 3 and 7
     - -102.6 ps on 11, the same cells
   * - func SS hold
     - -9.9 ps on 35
     - +14.8 ps
     - +14.5 ps
   * - FF hold, both modes
     - -2.9 ps on 2
     - +2.6 ps
     - +2.6 ps
   * - port budgets at FF
     - 32 outputs fail, -3.5 to -26.9 ps
     - 32 outputs fail, -3.9 to -27.1 ps
     - pass
   * - port budgets at SS
     - engines 1 and 2 link_out_flit, -21.7 and -3.7 ps
     - engine 7 link_out_flit -10.0, link_out_valid -6.1 ps
     - link_out_flit of engines 0, 3 and 7 (worst -45.6 ps), engine 7's link_out_valid
   * - shift mode
     - SS pass; FF hold -2.9 ps and budgets
     - SS pass; FF budgets
     - pass at SS and FF

With backend-12's engine the link outputs change later at FF, as
intended, but also about 100 ps later at SS (engine 7's link_out_flit:
latest 313.1 against 211.9 ps after its copy's mean), and where the
cluster's side is longest the cluster now needs them earlier than its
370 ps share allows: engine 0's by 324.4 ps. The hold repair put its
buffers on both sides of the port buffer, the last one after it, so the
pin is now driven by an RVT BUFx2 hold buffer (link_out_flit[66]: flop,
hold7989, hold6663, inverter, hold6664, output5257, hold6665) where the
port buffer, an LVT BUFx2, drove it before, with a slower edge into the
cluster's wire and first repeater; a strong driver at the pin after the
hold delay is the next change.

Flat clock session (all clk registers of both levels, the SRAM clock
pins included; both modes alike):

.. list-table::
   :header-rows: 1

   * - Corner
     - make-signoff-7: least, most, skew
     - this run: least, most, skew
   * - SS
     - 471.2, 623.1, 151.9 ps (FAIL)
     - 480.5, 589.4, 108.9 ps (FAIL on skew; insertion met)
   * - TT
     - 386.2, 478.4, 92.2 ps
     - 395.4, 466.1, 70.7 ps
   * - FF
     - 358.2, 406.2, 66.6 ps
     - 348.6, 411.8, 63.2 ps

The spine's registers spread 52.1 ps at SS (537.4 to 589.4 ps), against
32.9 ps on the trim's own figure before the reroute: the full reroute
moved them. The latest, hub output 0's flit gate (584.3 ps mean), has no
delay chain of its own to take out; the tree builder's delay buffer
delaybuf_4_clk drives it. The trim run again in a session of its own on
this final layout, with a chainless late gate allowed to skip the tree
builder's delay buffer in front of it (advance_gate), read::

  gate trim round 0: 89 gates, 544.1 to 584.3 ps, ungated registers 551.4 ps, 15.0 ps a buffer
  gate trim round 3: 89 gates, 543.4 to 561.3 ps, ungated registers 551.4 ps, 16.5 ps a buffer
  ss     registers    8197    537.4    551.5    565.1     27.8

with no clock buffer left with an open output. The gate's skip stays in
the ECO's trim; the same trim at the start of the touch stage was tried
in run rae_cluster-touch-2 and dropped.

Result
------

Taken: the gates' trim and the spine aimed at flops_at_tap (insertion
met at every corner, skew 151.9 to 108.9 ps at SS), the held nets
released for the repairs (every electrical limit met), and the engine's
output margin for FF (with a strong driver after the delay still to
come). Found and fixed after the run: the mend's placement at engine
pins, the DRT-1231 retry's source of the pin name, and the fallback's
guides. The excerpt of the flat timing reports is in
rae_cluster-route-14-flat.txt (this run's engine) and
rae_cluster-route-14-flat-backend-12.txt.
