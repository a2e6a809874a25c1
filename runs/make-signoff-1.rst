make-signoff-1: both levels from a clean checkout
=================================================

``make signoff THREADS=8`` was run in a fresh clone of commit e9ffabb, with
an empty build folder. It stopped at the engine's ECO:

.. code-block:: text

   eco: 135 nets to route again
   [ERROR GRT-0116] Global routing finished with congestion.
   make signoff: failed: engine-final cluster-final cluster-signoff engine-signoff own-checks

The engine of run rae_engine-backend-3 had met the same stop, and its final
layout had been made from the post-route repair by hand. The final stages
now take the post-route repair (engine) and the routed database (cluster),
and the ECO is a target of its own (commit 7605916). Before the cluster's
flow started, the clone was also moved to commit 68cb387, which stops the
cluster's detailed route after 20 rounds (run rae_cluster-route-4). The
run was then resumed in the same build folder at 7605916. Neither change
touches a file that the engine's stages before the final read, and the
stages rerun when their inputs' content changes, so the engine's earlier
stages were kept.

Results
-------

The engine reached GDS, its views and a whole sign-off run:

.. code-block:: text

   OPEN  slack        35 of 36 items passed
   fail setup/func/SS: -0.069285 ns (at least 0), u_target.u_descriptors.read_ptr_q[0]$_SDFFE_PP0P_/QN
   to u_target.atomic_compare[56]$_DFFE_PP_/D; 104 of 14091 endpoints miss, by 3.576 ns in all
   SIGNOFF OPEN rae_engine (not signed off): 26 passed; open: slack

The build of run rae_engine-backend-3 missed by 47.1 ps on 73 endpoints. The
two differ in their cell area (5,940.8 against 5,938.9 um2), so that build
was not the one this flow makes from its committed files.

The cluster was placed, given its clock tree and routed on the new band
grid and the hub FIFOs' reset (commit 45b83ad):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - placement
     - -224.2
     -
     -
   * - clock tree
     - -161.4
     - +3.4 (FF)
     - 5,176 hold buffers, spine registers 518.4 to 608.3 ps at SS
   * - global route
     - -128.3
     - -22.0 (SS), -20.0 (FF)
     - overflow 0
   * - detailed route, 20 rounds
     -
     -
     - 29 violations, all at the hub
   * - sign-off, extracted
     - -208.8
     - -35.1 (SS), -28.8 (FF)
     -

The global route's hold misses are at the scan inputs of the hub FIFOs'
entries, which the flow times with scan_en free. No repair follows the
global route, so they reach the final layout.

The cluster's sign-off run was still running DRC, mutants and coverage when
this record was written. Its items so far, and the flat timing of both
levels, are in signoff/pending.

Not checked
-----------

The clean run's own checks were started by hand beside the cluster's
sign-off run (``make own-checks THREADS=4 CHECKS=build/checks_early``), so
that their figures were in before the run ended; ``make signoff`` runs them
again at its end.
