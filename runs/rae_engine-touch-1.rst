rae_engine-touch-1: a touch round and threshold swaps on the engine
===================================================================

Question
--------

The engine of make-signoff-10 (commit aa026e8) failed its sign-off on
setup at SS (-3.3 ps, 4 endpoints of the atomic unit) and on slew at TT
and FF (one completion-queue net of 104 loads, 322.6 ps at TT and
342.6 ps at FF against 320 ps). Threshold swaps alone mended the setup
miss but not the slew (run rae_engine-mend-1). Does a second ECO round on
the ECO's own extracted parasitics, as the cluster's touch stage does,
followed by the swaps, give an engine that passes sign-off?

Change
------

Makefile: a touch stage (5_5_touch, eco.tcl with ECO_FROM=5_4_eco) after
the ECO, without the port drivers' swap, then the threshold swaps
(5_6_mend), from which the final stage starts. The first attempt kept the
port drivers' swap and undid it: each of the 70 link and configuration
outputs got its RVT hold buffer back in front of the pin (stopped, not
used). The engine's abstract now replaces the old file only when its
content changes.

Run
---

``make -o build/rae_engine/5_4_eco.odb THREADS=5 engine-final
engine-views`` in a copy of commit fa37e72's tree, on a copy of
make-signoff-10's engine build, then ``signoff run
signoff/rae_engine.toml -j 4`` in a clone of that commit.

The touch stage started from setup -3.3 ps at SS (tns -7.1 ps) and the
two slew misses that its repair found on the routed parasitics. It
inserted one buffer in the completion-queue net, resized 18 cells (16 by
threshold), legalized 25 cells and routed 65 nets again; the incremental
detailed route ended with 0 violations, the stage in 1,651 s at five
threads. The swaps then found no endpoint under 5 ps and no net over the
slew limit.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-10's engine
     - this run
   * - sign-off setup at SS
     - -3.3 ps, 4 endpoints
     - +12.4 ps
   * - sign-off hold at FF
     - +8.7 ps
     - +8.7 ps
   * - slew at TT and FF
     - 8 and 24 pins over 320 ps (worst 342.6 ps)
     - none over
   * - cell area
     - 6,155 um2
     - 6,155.5 um2

The abstract equals the ECO's. The Liberty views and the final clock
report differ from make-signoff-10's by at most 0.1 ps (the clock
latencies of the registers and the SRAMs, and the boundary arcs by about
0.04 ps).

The first sign-off read an engine GDS that had been streamed with the
KLayout technology file of the copied build folder, whose LEF paths count
from the other folder: 1,044,024 wires and 125,038 cells were missing
from the stream, and LVS and DRC failed on it. With the GDS streamed again
in place, ``signoff --only drc,lvs,slack`` with the engine's setup row
taken off the pending list:

::

  PASS  lvs          7 of 7 items passed, 118 s
  PASS  slack        36 of 36 items passed, 142 s
  PASS  drc          3 of 3 items passed, 520 s

The first run's other 26 checks had passed, the bench, gate simulation,
mutants, coverage, electrical, IR and equivalence among them.

Result: every sign-off check of the engine passes on this layout, in two
runs (the full run, then drc, lvs and slack once the GDS was streamed in
place); no single run read them all. Taken into the flow. The engine
views that the cluster of make-signoff-10 was placed and routed with are
the ECO's, within 0.1 ps of these.
