make-signoff-11: both levels with the tracker's drain of the inbound FIFO before a tag leaves quarantine
========================================================================================================

Question
--------

Commit d49b043 changes the tracker: a quarantined tag returns to the free
list only once the response flits that the inbound FIFO held after its
quarantine tick have been taken and judged, so that a response that reached
link_in in time but waited behind others is dropped as stale instead of
being taken by the next request of its tag. Do both levels, laid out again
from that RTL in one clean run, sign off?

Run
---

``make signoff THREADS=12`` in a fresh clone of commit d49b043 with an
empty build folder, started at 15:59. Nothing was run by hand and no stage
was copied in. The bench that the sign-off ran is that of d49b043. The
bench cases added after it (answers_behind_acks and
every_tag_answered_late_after_hold) ran on the RTL in tests/depth/run.sh
at depths 48 and 96 and in the CI rehearsal of commit 844a038, and the
engine's gate simulation was run again with the bench of commit 4763aa8
(below).

Engine
------

Synthesis gave 42,583 cells (42,420 in make-signoff-10). Stage times:
synthesis 79 s, placement 377 s, tree 179 s, route 1,401 s, route repair
1,220 s, ECO 1,202 s (3,705 cells legalized, 465 nets routed again), touch
729 s (8 cells legalized, 11 nets), threshold swaps 125 s (one cell), final
90 s.

.. list-table::
   :header-rows: 1

   * - Flow's figure (ps)
     - setup WNS at SS
     - hold WNS at FF
   * - before the route repair
     - -31.7
     - -6.5
   * - before the ECO
     - +0.8
     - -5.1
   * - before the touch stage
     - -7.1
     - -6.0
   * - final
     - +16.2
     - -6.0

The flow's final report shows hold at FF -6.0 ps on tile_id_q[0], a
cfg_tile_id input register. The sign-off's slack check, on its own
extraction, passes hold at every corner with +3.0 ps. The difference
between the two was not examined.

Sign-off of the engine: **SIGNOFF PASS rae_engine**, 28 checks pass::

  figures: synth_cells=42583 die_area_um2=22827 cell_area_um2=6170.6 power_mw=55.9
  setup_slack_ns=0.004883 hold_slack_ns=0.00299 timed_endpoints=29442
  SIGNOFF PASS rae_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its mutation check noted the survivor of make-signoff-10, the age restart
of entry 33 stuck at 0; the bench's every_tag_answered_late_after_hold,
added after d49b043, kills it (no engine survivor in the CI rehearsal of
844a038).

With the bench of commit 4763aa8 (both new cases), ``signoff run
signoff/rae_engine.toml --only gatesim,bench`` on this run's final engine
passes: bench 15 of 15 items, gate simulation 24 of 24 (752 s at four
jobs).

Cluster
-------

Synthesis 67 s, pdn 242 s, placement 729 s, tree stage 944 s, route
2,841 s, ECO 3,020 s (330 buffers, 25 hold buffers and 351 mend cells,
4,614 cells legalized, a full reroute, clean), touch 3,033 s (46 buffers,
2 hold buffers and 5 mend cells, 102 cells legalized, a full reroute,
clean), threshold swaps 168 s (8 cells), final 134 s.

.. list-table::
   :header-rows: 1

   * - Flow's figure (ps)
     - setup WNS at SS
     - hold WNS at FF
   * - before the ECO
     - -61.3
     - -27.9
   * - before the touch stage
     - -14.0
     - +1.5
   * - after the threshold swaps (final)
     - -1.3
     - +5.8

The flow's final report leaves core_cmd_valid of engines 2 and 6 at -1.3
and -1.2 ps at SS, an input port through one SLVT BUFx6f to the engine
pin, where the engine's setup time for that pin is 217.3 ps. No other size
or threshold of that buffer was faster in a trial on the final database.
The sign-off's slack check, on its own extraction, passes every item.

Sign-off of the cluster: **SIGNOFF PASS rae_cluster**, 29 checks pass
(slack 30 of 30 items, electrical, DRC, LVS, routing, IR and levels among
them)::

  figures: synth_cells=32134 die_area_um2=2.3836e+05 cell_area_um2=7281.8 power_mw=456.66
  setup_slack_ns=0.008665 hold_slack_ns=0.005814 timed_endpoints=42772
  SIGNOFF PASS rae_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The mutation check passed with the network port's room survivor noted,
bit 2 of the constant in ``hub_in_count[c] < INPUT_DEPTH - 1`` inverted.
The cluster's gate simulation ran the bench of d49b043 only.

Own checks
----------

The own checks ran in their three streams beside the cluster's sign-off.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-flat
     - FAIL at func SS on port budgets only: setup +5.8 ps and hold
       +18.6 ps with no failing endpoint; link_out_flit of engines 0, 3
       and 7 is needed -9.1, -7.3 and -1.4 ps earlier than the engine's
       370 ps share allows. func FF (hold +5.8 ps), shift SS and shift FF
       pass.
   * - check-clocks
     - FAIL at SS in both modes: all clk registers spread 102.8 ps (limit
       100), each engine 69.9 ps and the spine 40.6 ps; insertion 586.2 ps
       is met. TT (63.8 ps) and FF (56.0 ps) pass.
   * - check-trunk
     - PASS, 12 trunk and tap nets (make-signoff-10: two under 95 %)
   * - check-scan
     - PASS, 37 chains of the cluster and 4 of the engine
   * - check-vt
     - PASS, SLVT 0.58 % of the engine's cells and 0.61 % of the
       cluster's (limit 28 %)
   * - check-ir
     - PASS, 1.61 % on VDD and 1.67 % on VSS in the cluster, 0.50 % and
       0.45 % in the engine
   * - check-bus, check-fourstate, check-route-range
     - PASS
   * - check-reset-offsets
     - PASS on the RTL and on the final netlists

The make ended at 21:39, 5 h 40 min after its start, with ``make signoff:
failed: own-checks`` for check-flat and check-clocks alone.

Result
------

Both levels pass the sign-off command on one clean run of the committed
files, with the tracker's drain in. The own checks leave the engine port
budgets of three engines at SS and 2.8 ps of skew over the limit at SS,
both listed as pending. The skew fell from 116.0 ps in make-signoff-10,
mostly because each engine's own spread fell from 75.7 to 69.9 ps. The
flow's final reports at both levels disagree with the sign-off by a few
ps (above), which was not examined.
