rae_cluster-ir-1: static drop of the spine band, and a denser band grid
======================================================================

The project's drop analysis (``scripts/ir_drop.tcl``) was run on the tree
database of run rae_cluster-cts-3, with the bump sources of its floorplan
and each engine drawing 55.6 mW. The first run read no SDC and came out
meaningless, with 2.84 W in total and a drop of 118%. Without clocks the
power analysis has no frequency to work from, so the script now refuses to
run without ``IR_SDC``. With the cluster's SDC the total is 0.488 W, of
which the engines take 0.445 W:

.. code-block:: text

   net    cells_mV engines_mV  worst_pct   (supply 0.70 V, share 2.0 %)
   VDD       18.14      20.43       2.92
   VSS       16.96      19.71       2.82
   ir_drop: FAIL, the drop exceeds the level's share of 2.0 %

The spine's worst cells sit in the hub (x 289 to 467 um, y 131 to 185 um),
which drops 8 to 18 mV while the rest of the band stays under 2 mV. The grid
is the same there as elsewhere in the band, so the hub's current density is
the cause. With the engines set to draw nothing the hub still drops
17.1 mV, so the engines' current is not what loads the hub.

The grid was regenerated on the same database with one layer changed at a
time, and the analysis repeated:

.. list-table::
   :header-rows: 1

   * - Band grid
     - Cells (mV)
     - Engines (mV)
     - Average (mV)
   * - as built: M5 10.8 um, five M6 pairs at 10.8 um, M7 10.8 um
     - 18.14
     - 20.43
     - 2.44
   * - M5 at 5.4 um
     - 18.14
     - 20.43
     - 1.71
   * - nine M6 pairs at 5.4 um
     - 14.86
     - 20.43
     -
   * - M7 at 5.4 um
     - 15.88
     - 14.60
     -
   * - all three
     - 8.31
     - 14.59
     - 1.13

The three changes went into the cluster's grid together. The spine cells now
drop 8.3 mV, inside the cluster's 14 mV share. The engines' figure stays
0.6 mV over it and is a listed miss. The script hands each engine's 55.6 mW
to the analysis as one instance power, and the analysis reports it at one
node. How the analysis spreads that current over the engine's M6 strap pins
was not examined, so it is not known whether the figure overstates the drop
at the pins.

Not checked: these figures were taken on a placed database with the new
grid laid over it, not on a routed layout built with that grid. The M6 pairs
that were added take about 6% of the band's M6 tracks.
