rae_engine-place-1: engine placed at 1 GHz
==========================================

The engine at TABLE_DEPTH 64 (commit 98661b2) was taken through floorplan,
power grid and placement with ``make engine-place THREADS=4`` in 248 s of
placement. Scan flops were swapped in at the floorplan and four chains of 1,778
to 1,779 flops were stitched after global placement.

The outline follows from the first synthesis. Standard cells take 5,526 um2,
the scan swap adds 519 um2 and routing is expected to add 15%, about 6,950 um2.
With 6,086 um2 of SRAM, 193 x 126.9 um gives 54.4% at routing and keeps the
cluster at 2.5 to 1. The plan's 170 x 108 um was sized for 26,000 cells.

.. code-block:: text

   tns max 0.00
   wns max 0.00
   worst slack max 0.41
   worst slack min 11.55

The closest paths are the atomic loop from bank 0's rd_out to the result
register (18 to 23 cells, +2.8 ps) and the static cfg_generation input into
the tracker (+0.3 ps under its 600 ps budget). The match array's paths have
+12.9 ps (into it) and +47.7 ps (out of it). Before repair_timing, WNS was
-125 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair_timing
     - After
   * - WNS (ps)
     - -125
     - 0
   * - Utilization (%)
     -
     - 50.9
   * - SLVT share (%)
     -
     - 0.5

Not checked in this run: timing with a clock tree, hold at the fast corner and
congestion. The atomic loop has only a few picoseconds with ideal clocks, so
the SRAM clock branch at the tree decides whether it holds.
