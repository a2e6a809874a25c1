make-signoff-12: both levels with the network port's credit register gated by net_router_up
=============================================================================================

Question
--------

Commit a4bb878 changes the network port: its credit register to the router
is loaded only while the net_router_up pin is high, so that no credit pulse
follows an edge at which the router's link-state wire is low. Before it, the
pulse loaded at the first edge of a one-edge outage was counted by the
router while the error tail of the cut packet took the entry it returned,
and with the input FIFO full the router's next request was written into the
full FIFO and answered twice. Do both levels, laid out again from that RTL
in one run, sign off, and do the own checks stay at or better than
make-signoff-11?

Run
---

``make signoff THREADS=12`` in a fresh clone of commit a4bb878 with an empty
build folder, started at 14:30. At 15:27, with the engine in its route
repair, the make was stopped and started again in the same clone and build
folder at commit 947c71f, which adds the bench case of the mend
(test=link_drop, one-edge outages around the credit of an entry freed in a
full request class) and changes no file that a layout stage reads. Every
finished stage was kept by its content stamp, and the route repair ran
again from the start. The sign-off therefore runs the bench of 947c71f.

Engine
------

The engine's RTL is that of make-signoff-11, and its layout repeats it: the
flow's final report gives the same figures (setup +16.2 ps at SS, hold
-6.0 ps at FF on tile_id_q[0]). Stage times were longer than in make-signoff-11, with bench runs and a CI
rehearsal beside the run until 16:06:
synthesis 93 s, placement 351 s, tree 313 s, route 2,530 s, route repair
2,607 s, ECO 1,964 s (3,705 cells legalized, one detailed route stopped on
a pin without an access point and routed again in a session of its own),
touch 1,159 s (8 cells), threshold swaps 141 s (one cell), final 113 s.

Sign-off of the engine, with the bench of 947c71f: **SIGNOFF PASS
rae_engine**, 28 checks pass, with no mutant left::

  figures: synth_cells=42583 die_area_um2=22827 cell_area_um2=6170.6 power_mw=55.9
  setup_slack_ns=0.004883 hold_slack_ns=0.00299 timed_endpoints=29442
  SIGNOFF PASS rae_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The engine's bench and gate simulation run the cluster's RTL around the
engine under test, so they include the mended port and the new case (bench
15 of 15 items, gate simulation 24 of 24).

Cluster
-------

Synthesis 72 s, floorplan 16 s, pdn 380 s, placement 1,371 s, tree stage
1,348 s. The tree stage's repair left setup at -40.8 ps at SS (worst
cfg_tile_id of engine 7) and hold at +4.0 ps at FF, before routing. At SS
the eight engine clock pins spread 10.7 ps and the spine's 8,197 registers
53.8 ps, 215.7 ps behind the engine pins.

The route stage started at 18:06. Its global route ended with no overflow
on any layer (812,533 um of wire, 44,825 nets), with setup at -50.3 ps at SS
and hold at -8.3 ps at SS and -1.3 ps at FF on its estimated parasitics.
The detailed route ended clean (0 violations) after 4,796 s for the whole
stage. On the extracted parasitics before the ECO, the flow's report gives
the following, against make-signoff-11 at the same point.

.. list-table::
   :header-rows: 1

   * - Flow's figure before the ECO (ps)
     - make-signoff-11
     - make-signoff-12
   * - setup WNS at SS
     - -61.3
     - -125.4
   * - hold WNS at FF
     - -27.9
     - -23.9

The worst setup endpoints are the pop registers of the network input
FIFO's request class (hub input 8: read_pointer[0] at -125.4 ps,
head_request and count near -116 ps). At SS the spine's registers then spread 127.1 ps (481.2 to 608.2 ps), which
the ECO's clock trim is there to narrow. The ECO stage started at 19:46. At
the rate of this run the ECO and touch stages would each take more than an
hour, so the cluster's layout, sign-off and own checks have no result in
this record, and whether the SS setup figure closes as in make-signoff-11
is not known. The make was left running.

Result
------

The engine signs off with the mend's bench. The cluster has not been laid
out to the end, so the mend is not yet signed off at the cluster level.
The last finished cluster layout is that of make-signoff-11 (d49b043),
which does not hold the repair.
