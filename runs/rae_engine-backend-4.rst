rae_engine-backend-4: the engine with registered credits and configuration inputs
==================================================================================

The engine of commit 3c7e423 (inbound FIFOs 6 deep, tile id and generation
registered at the pins, configuration inputs at 800 ps) was built from an
empty folder (``make BUILD=build/e2 engine-final engine-views
ENGINE_FINISH_FROM=5_4_eco THREADS=4``) and signed off (``signoff run
signoff/rae_engine.toml -j 4``).

The first try stopped in the route stage's repair, right after the repair
removed its first buffer:

.. code-block:: text

   335* |       1 |      28 |        0 |      0 |     4 |    +0.0% |  -10.071 | ...
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (180, 151) usage=65531 limit=3300

A usage of 65531 is an underflow of the removed net's usage in the
router's incremental update. The route stage and the post-route repair now
skip buffer removal (commit fbe6c97), and the run was started again from
the route stage in the same folder; the stages before it were kept, since
their inputs had not changed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS at FF (ps)
     - Other
   * - clock tree
     - -13.7
     - -0.25
     - -7.1
     - 1,384 hold buffers
   * - global route, before repair
     - -75.3
     - -5.32
     - -8.1
     -
   * - global route, repaired
     - -6.3
     - -0.04
     - +4.8
     - 251 hold buffers
   * - detailed route, extracted
     - -6.2
     - -0.01
     - +2.3
     -
   * - post-route repair, extracted
     - +6.0
     - 0
     - +2.7
     - 131 hold buffers
   * - ECO, final stage
     - +15.4
     - 0
     - +1.7
     - 13 threshold swaps, 41 nets routed again
   * - sign-off
     - +10.2
     - 0
     - +2.6
     - 6,024 um2 of cells, 54.6% utilization, 55.8 mW

The sign-off run passed every check but two: slack failed on the pending
row for the engine's setup miss, under which nothing failed any longer,
and record on the figures of run make-signoff-1 in runs/signoff.csv. The
row is gone, and the run was repeated with ``--record`` on the same
layout:

.. code-block:: text

   SIGNOFF PASS rae_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It is the engine's first whole pass. runs/signoff.csv holds its figures.
The run was made from the committed files in an empty folder, but with
make's targets for the engine alone, not by ``make signoff``.
