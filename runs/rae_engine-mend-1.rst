rae_engine-mend-1: threshold swaps on the engine's routed ECO result
====================================================================

Question
--------

The clean run of commit aa026e8 (make-signoff-10) left the engine's ECO at
-3.3 ps of setup at SS (total -7.1 ps) on the atomic unit's path from bank
0's read data to its result register. The ECO's setup repair had reached
+15.0 ps on its own estimate; its legalization of 3,649 cells and the
reroute of 301 nets took the rest. The engine's sign-off also failed on
slew: one completion-queue net of 104 loads, driven by an RVT BUFx24
repair buffer, reached 322.6 ps at TT and 342.6 ps at FF against the
320 ps limit. Can cells of a faster threshold, which have the same
footprint and pins in ASAP7, mend both on the routed database, moving no
cell and no wire?

Change
------

flow/common/vt_mend.tcl, a new stage: on the database's own extracted
parasitics, for each endpoint under MEND_SETUP_MARGIN (5 ps) the cells of
its worst path that have a faster flavour (RVT to LVT, LVT to SLVT) are
swapped, slowest stage first, until the endpoint reaches the margin; a
swap that takes hold through the cell under MEND_HOLD_FLOOR (5 ps) is
undone. Then the drivers of nets over the slew limit are swapped the same
way, in two rounds.

Run
---

The stage on a copy of make-signoff-10's 5_4_eco.odb, THREADS=4, twice
(setup only, then with the slew rounds), and a new session on the result
for the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO result
     - after the swaps
   * - setup WNS at SS
     - -3.3 ps (tns -7.1 ps)
     - +6.3 ps
   * - hold WNS at FF
     - +8.1 ps
     - +8.1 ps
   * - worst slew at FF, completion-queue net
     - 342.6 ps
     - 339.6 ps (driver swapped to LVT, then SLVT)
   * - cells swapped
     -
     - 2 for setup, 1 driver twice for slew

The swapping session's own worst-slack figure read -352.8 ps at every
corner after the swaps, while its path reports and a new session on the
written database read +6.3 ps. The stage therefore reports paths only and
leaves the figures to the final stage.

Result: the swaps mend the setup miss with two cells and no movement. The
slew miss is one of wire and load, not of drive: the net needs a split,
which only a placed and routed repair can give. Both are taken into the
flow: this stage as the last before the final stage at both levels, and a
touch round on the engine ahead of it for the slew (run
rae_engine-touch-1).
