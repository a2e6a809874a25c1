Runs
====

The table below lists every flow run that decided something, newest last.
Timing is at the SS corner with 5% derates and the specification's
uncertainty. Before the clock tree, clocks are ideal and hold is indicative
only. Overflow and DRC count are blank where the run stopped before global or
detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - `rae_engine-synth-1`_
     - 98661b2
     - synthesis
     -
     -
     -
     -
     -
     - 44,061 cells
   * - `rae_engine-place-1`_
     - 98661b2
     - placement
     - 0
     - 0.000
     - +11.7
     -
     -
     - 24,012 um2 core, 50.9%
   * - `rae_cluster-place-1`_
     - 53be27a
     - placement
     - -1023
     - -597
     - +27
     -
     -
     - 798 x 319 um die, band 17.7%

   * - `rae_cluster-place-2`_
     - 433654b
     - placement
     - -2.4
     - -0.004
     - +27.8
     -
     -
     - 798 x 319 um die, band 14.9%

   * - `rae_engine-backend-1`_
     - c25043b
     - routed, GDS, sign-off
     - +5.9
     - 0.000
     - +4.9 (FF)
     - 0
     - 0
     - 24,011 um2 core, 50.1%

   * - `rae_cluster-place-3`_
     - 3215ab4
     - placement, engine view
     - -171.5
     - -23.7
     - +28.5
     -
     -
     - 798 x 319 um die

.. _rae_engine-synth-1: rae_engine-synth-1.rst
.. _rae_engine-place-1: rae_engine-place-1.rst
.. _rae_cluster-place-1: rae_cluster-place-1.rst
.. _rae_cluster-place-2: rae_cluster-place-2.rst
.. _rae_engine-backend-1: rae_engine-backend-1.rst
.. _rae_cluster-place-3: rae_cluster-place-3.rst
