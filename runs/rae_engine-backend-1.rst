rae_engine-backend-1: engine clock tree, routing and sign-off
==============================================================

The engine at TABLE_DEPTH 48 (commit c25043b, netlist of 41,425 cells) was
taken from placement through clock tree, routing, repair on extracted
parasitics and finishing with ``make engine-final THREADS=8``, and signed off
with ``signoff run signoff/rae_engine.toml --out build/rae_engine/signoff
-j 8``. Stage times were 144 s for the tree, 1,882 s for global and detailed
routing (26.5 minutes of it in the detailed router), 1,710 s for the repair
on extracted parasitics and its second detailed route, 95 s for the final
database, 2 minutes for the abstract and the three timing views, and 18
minutes for each sign-off run.

Clock tree
----------

The register tree (6,747 flops) is built of BUFx8, BUFx12 and BUFx16f in
clusters of at most 30 sinks within 30 um, with the clock wire estimated on
M5. The first trees had 57 to 95 ps between earliest and latest arrival at
SS, because the builder's obstruction handling kept the last H-tree level
away from the west column, and a level-5 net there reached its leaves only
after 45 ps of wire. Building with ``-no_obstruction_aware`` cut that to
25 ps (late arrivals at SS). The SRAM clock pins are taken off the net before
the tree is built. Each SRAM then gets a buffer of its own beside its pins,
because every clock pin loads 25 fF. The banks are fed from the root
buffer's output, about 70 ps ahead of the flops, which gives the atomic loop
from rd_out time that the bank inputs (400 ps of slack) can spare. The
tables are fed from the net of the nearest leaf buffer and arrive about 40 ps
after the flops, since their read address is the late side
(3 ps of slack at placement) and their read data has over 500 ps.

The clock figures after routing, from the flow's extraction, are given in the
following table (late arrivals with derates, in ps).

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops, mean
     - Flops, spread
     - Banks
     - Tables
   * - SS
     - 230.7
     - 32.8
     - 164.2
     - 277.9
   * - TT
     - 174.1
     - 28.9
     - 123.0
     - 207.6
   * - FF
     - 143.3
     - 27.9
     - 99.8
     - 168.8

Sign-off reads 213 ps of mean insertion at SS, 161 ps at TT and 133 ps at
FF, 30.6 ps of skew, 15.7 ps of port-register skew and 31.7 ps of clock slew
at TT. The table clock pins have the highest clock slew of the design
(52 ps at TT at global route, against the limit of 60).

Routing
-------

Global routing on M2 to M6 with an adjustment of 0.25 ended without
overflow. Usage was 35% on M2 and M3, 16% on M4, 13% on M5 and 21% on M6.
The detailed router reached zero violations in its fifth iteration (12,814,
1,865, 20, then 0).

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 12814.
   [INFO DRT-0199]   Number of violations = 1865.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.

Timing
------

Timing by stage is given in the following table (ps, worst slack at each
corner, flow's own figures).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - TNS SS
     - Hold FF
     - Hold TT
   * - After the tree, before repair
     - -22.9
     - -850
     - -35.5
     -
   * - After the tree and repair
     - +1.3
     - 0
     - +0.3
     - +7.9
   * - Global route, before repair
     - -108.7
     - -3,215
     - -5.9
     - +2.0
   * - Global route, after repair
     - -0.1
     - -0.1
     - +10.0
     - +17.2
   * - Detailed route, extracted
     - -37.2
     - -391
     - -0.4
     - +8.9
   * - Repair on extracted parasitics, routed again
     - +7.6
     - 0
     - +3.1
     - +14.2

The detailed route lost 37 ps at SS against global routing, where the
closing notes expected a gain. The worst path now runs from the atomic
unit's alu_source_q to its result register, launched 246 ps and captured
198 ps after the edge, so that local skew of the tree costs it about 40 ps.
The bank read paths, which bound placement, have slack. The hold miss is
the table 1 read address (raddr_in[4]) at FF by 0.4 ps.

The stage ``route_repair.tcl`` therefore extracts the routed layout, repairs
slew, setup (5 ps margin) and hold (10 ps margin) on those parasitics, and
routes again. Its repair reached +6.2 ps of setup and +10.0 ps of hold with
31 resized cells, 132 hold buffers and 2 slew buffers. A first version
removed only the wires of nets on changed cells, and the detailed router
then stopped on a broken net and crashed:

.. code-block:: text

   Error: checkConnectivity break, net core_cmd_data[39]
   Segmentation fault

Every signal wire is now removed and the nets are routed again on their
guides, which took 28 minutes and ended with no violation. After it, the
flow reads +7.6 ps of setup at SS and +3.1 ps of hold at FF, so the 10 ps
hold margin did not survive the new wires. Ten pins in the atomic unit
remain over the 320 ps slew limit, by at most 5.8 ps (33 pins and 80 ps
before the repair).

Sign-off
--------

The first sign-off run, on the database before the repair, gave SIGNOFF FAIL with 22 checks passed.
Placement, grid, macros, routing (no router violation), drc, lvs, parasitics,
corners, clocks, sdc, constrained, exceptions, power (55.6 mW) and ir (0.61%)
passed. The failures are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - slack
     - setup -37.2 ps (func, SS, 30 endpoints), hold -0.4 ps (FF)
     - routed timing, above
   * - electrical
     - 33 pins over the 320 ps slew limit at SS, worst 400.5 ps (u_atomic._703_/C1)
     - two high-fanout nets in the atomic unit that repair_design could not buffer (RSZ-0075)
   * - structure
     - 26 unread inputs (reserved bits of core_cmd_data and others)
     - the sign-off configuration lists no [[allow]] for them
   * - crossings
     - rst_n to u_reset_sync.stage1 has no [[crossing]] entry
     - the sign-off configuration
   * - rtl
     - 80 of 296 outputs and 1,965 registers differ, 101 RTL registers without partner
     - synthesis against the RTL; equiv (final against synthesized netlist) passed
   * - mutants
     - 23 of 30 caught (76.7%, at least 85)
     - testbench
   * - record
     - runs/signoff.csv has no row for rae_engine
     - the project's record file

The second sign-off run, on the repaired database, gave SIGNOFF FAIL with
24 checks passed. Setup is +5.9 ps at SS and hold +4.9 ps at FF (no timing
item misses), the clock reads 213 ps of insertion at SS, 28.8 ps of skew,
15.8 ps of port-register skew and 30.9 ps of slew at TT. Routing has no
violation, drc and lvs pass, utilization is 50.1% and the static drop is
0.61%. The remaining items are listed in the following table.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - State
   * - slack
     - every timing item passes; the pending row for slack no longer matches a failure
     - FAIL until the row is removed
   * - mutants
     - the pending row no longer matches a failure
     - FAIL until the row is removed
   * - electrical
     - 10 pins over the 320 ps slew limit at SS, worst 325.8 ps (u_atomic._4010_/A1)
     - open
   * - rtl
     - 80 of 296 outputs and 1,965 registers differ from the RTL; equiv against the synthesized netlist passes
     - open
   * - record
     - runs/signoff.csv has no row for rae_engine
     - open

Not done: the slew repair of the last ten pins, which needs another repair
and detailed route (about 30 minutes), and a hold margin of 10 ps after the
second route (4.9 ps at sign-off). The views were written from the repaired
database, one corner a session, with clock to link_out_valid at 11.5 fF of
347 ps at SS, 254 ps at TT and 202 ps at FF.

A third whole run, with ``--record``, on the same database with the bench of
commit 8718453, passed 26 checks, the mutants (28 of 30 and 19 of 20) and
coverage among them. The slew on ten pins and the comparison with the RTL stay
open, and the run wrote the engine's rows of runs/signoff.csv.

.. code-block:: text

   SIGNOFF FAIL rae_engine (not signed off): 26 passed; failed: record; open: rtl, electrical
           fail pending/*: nothing fails under the pending row rae_engine:record: remove the row
           note: 19 figures were written to runs/signoff.csv, not compared

The record row of signoff/pending was removed after it.

