make-signoff-4: a clean run of commit cb69fc4 with the clock trim, stopped at the cluster's ECO
===============================================================================================

`make signoff THREADS=8` from a clean clone of commit cb69fc4 with an empty
build folder, 04:27 to 09:41, beside hand runs of the engine and the
cluster on the same machine. Commit cb69fc4 holds release 1.0's design and
flow plus the cluster ECO's clock trim (commit 3e592eb) and its refactor.

Engine
------

The engine was rebuilt from synthesis and came out identical to
make-signoff-3's: its sign-off figures match to the last digit. Sign-off
(`--record`): SIGNOFF OPEN, 27 checks pass; slack is open under its
pending row (setup -6.3 ps at SS on 16 endpoints, hold -3.2 ps at FF on 1).
runs/signoff.csv did not change.

Cluster
-------

Synthesis, floorplan, power grid, placement, the tree (estimate at SS:
engine pins 371.9 to 382.3 ps, spine registers 604.0 to 653.7 ps) and the
detailed route (3,731 s) ran through. The ECO trimmed the clock on the
extracted route:

.. list-table::
   :header-rows: 1

   * - At SS, extracted route
     - engine pins
     - spine registers (min / mean / max)
     - offset from the engine's 217.6 ps
   * - before the trim
     - 322.0 to 328.4 ps
     - 496.5 / 601.9 / 645.3 ps
     - +58.9 ps
   * - after the trim (estimate before the reroute)
     - 321.6 to 328.0 ps
     - 518.0 / 539.1 / 578.7 ps
     - -3.5 ps

Its repairs then ran (221 slew buffers in 157 nets, 166 cells resized, 54
hold buffers) and the full global route, but the fill stopped on an
overlap (DPL-0033): clkbuf_delay_regs_1, a delay buffer of the spine's
chain, overlapped the trunk's centre buffer. The trim had taken that
buffer out and made it again under the same name at a new place
(balance steps 2 to 3 overshot and were undone), and the ECO's
legalisation held every cell of unchanged name and master in place, so
the new buffer was never legalised. make stopped the cluster there, and
the cluster's sign-off and the project's own checks did not run.

The fix (commit 4c7d471): the ECO counts a cell as unchanged only
with the same master, location and orientation. The ECO and final stages
were then run by hand on this run's routed database (run
rae_cluster-eco-3).

Result: no verdict for the cluster; the engine as in make-signoff-3.
