rae_engine-backend-7: the engine's tree buffers beside their loads, M6 over the macros
=====================================================================================

Cause
-----

On the final layout of run make-signoff-3 the engine's flops spread 70.2 ps
at SS against 33.9 ps at the tree stage. About 500 flops below the level-3
clock net clknet_3_7_0_clk came 40 ps late. The net was read from the
final DEF and database:

- The tree builder runs without obstruction handling (cts.tcl), so its
  level-3 branch points fell on the SRAMs: clkbuf_3_7_0_clk stood at
  (131.0, 82.2) um, inside bank 2. Legalisation moved it to the macros'
  west edge (116.2, 82.3), while its four loads stand east of bank 3
  (x 144.7 to 159.0 um).
- The engine routes on M2 to M6. The global router takes the top layer of
  its range as blocked over a macro, and the SRAMs block M1 to M4 (their
  LEF's obstructions), so no horizontal layer crossed the banks. The net
  went round them: 320 um of routed wire against 76 um on its twin
  clknet_3_6_0_clk, with 42 to 48 ps from its driver to its loads at SS.

Probes on the global route
--------------------------

Each probe ran global routing and the placement-free parasitic estimate on
make-signoff-3's tree database (5_cts.odb), with no repair (flops at SS):

.. list-table::
   :header-rows: 1

   * - Probe
     - Flops' spread
     - Flops' mean
     - Setup WNS before repair
     - Overflow
   * - as make-signoff-3 (M6 top, no ceiling)
     - 75.4 ps
     - 244.7 ps
     - -147.1 ps
     - 0
   * - M7 as the ceiling at no capacity
     - 52.7 ps
     - 252.7 ps
     - -63.8 ps
     - 0
   * - ceiling, and displaced tree buffers moved to their loads (this run's tree)
     - 36.6 ps
     - 262.0 ps
     - -134.5 ps
     - 0

With the ceiling, M6 keeps its tracks over the macros for the global
router while the detailed router stays on M2 to M6, as at the cluster.
clknet_3_7_0_clk then still took 30 ps from its driver to its loads, since
the driver stood 50 um from them. The setup figure before repair of the
third probe comes from new placement buffers' long nets (a QN pin driving
24 fF at 308 ps of slew) that the stage's repair then fixes; its tree
stage met setup better than make-signoff-3's (-11.4 against -14.8 ps).

Change
------

- ENGINE_ROUTE_CEILING = M7 (Makefile): the engine's global routes may
  cross the SRAMs on M6.
- cts.tcl: a tree buffer that stands more than CTS_DISPLACED_UM (25 um)
  from the centre of its loads moves to the nearest point outside every
  macro's halo to that centre, before legalisation. All seven level-3
  buffers moved, by 25.8 to 32.5 um.

Run
---

The engine from make-signoff-3's placement (4_place.odb, the same commit's
synthesis and placement) through the tree, routing, the post-route repair,
the ECO, the final stage, GDS and the three timing views, THREADS=6, on a
copy of the working tree of this change; then `signoff run
signoff/rae_engine.toml -j 4` on its results.

.. list-table::
   :header-rows: 1

   * - Figure
     - make-signoff-3
     - this run
   * - tree stage: flops' spread at SS (estimate)
     - 33.9 ps
     - 27.9 ps
   * - tree stage: hold buffers
     - 2,669
     - 2,611
   * - routed, extracted: flops at SS, min / mean / max
     - 196.6 / 217.6 / 266.8 ps
     - 214.8 / 234.0 / 249.0 ps
   * - routed, extracted: flops' spread at SS, TT, FF
     - 70.2, 66.6, 65.0 ps
     - 34.2, 33.4, 33.1 ps
   * - banks, tables at SS (mean)
     - 168.9, 212.4 ps
     - 181.9, 241.0 ps
   * - ECO's input: setup at SS, hold at FF
     - -13.3, -3.1 ps
     - -0.0, +6.2 ps
   * - final, flow's report: setup at SS, hold at FF
     - -6.3, -3.2 ps
     - +14.6, +2.9 ps
   * - sign-off: setup at SS, hold at FF (both modes)
     - -6.3, -3.2 ps
     - +6.2, +7.4 ps
   * - sign-off: cell area, utilization
     - 6,142.7 um2, 55.2%
     - 6,117.3 um2, 55.0%
   * - sign-off verdict
     - FAIL (slack)
     - FAIL only on the pending row rae_engine:slack, under which nothing
       fails any more; the other 28 checks pass, electrical, routing, DRC
       and LVS among them

The flops' mean rises by 16 ps: the level-3 buffers now drive their
loads from beside them, and the levels above carry the longer wire. Their
latest arrival falls by 18 ps, which the cluster's insertion follows. The
banks' lead on the flops is 52 ps (45 ps asked for at the tree stage).

Result: taken into the flow; the engine's pending slack row goes.
