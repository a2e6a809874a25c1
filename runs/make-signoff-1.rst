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

The cluster's sign-off run, stopped by the end of a session before its DRC
had finished, was started again on the same final layout (``make
cluster-signoff THREADS=8`` in the clone, commit 7605916) and reached its
verdict in 62 minutes, DRC most of it:

.. code-block:: text

   OPEN  slack        23 of 30 items passed
   fail setup/func/SS: -0.20875 ns (at least 0), g_engine[4].u_engine/link_in_credit[0] to
   u_hub.g_input[0].g_class[1].u_fifo.head_request[5]$_SDFFE_PN0P_/D; 341 of 19474 endpoints miss
   OPEN  lvs          5 of 7 items passed
   fail wells: 4832 n-wells reach no tap (fill every row): 661.743,250.83 um, ...
   OPEN  drc          3 of 4 items passed, 3706 s
   fail rule/M4.S.1: 2 of 'Min. vertical spacing between M4 : 24nm' at (332.48, 171.73) in rae_cluster
   SIGNOFF FAIL rae_cluster (not signed off): 9 passed; failed: gatesim, equiv, rtl, placement, macros,
   grid, antenna, power, corners, parasitics, record; open: structure, crossings, routing, ir, drc, lvs,
   slack, clocks, electrical, levels

Every failed check failed on one item only, ``nothing fails under the
pending row ...: remove the row``: the list of that commit still held rows
for checks that the finished layout passes. Those rows are gone (commit
d22234a). Of the open checks, two were the configuration's and not the
layout's: structure wanted the APB bits that every register holds at 0,
the word offset and the reserved flit bits listed, and crossings wanted an
entry for each handshake, reset and scan_in. With those entries (commit
d22234a) both pass on this layout (``signoff run --only
structure,crossings``: 7 of 7 and 9 of 9 items).

The well check's 4,832 untied n-wells all lie inside the engines. It knows
a tap by the masters that the top itself uses: the top had
TAPCELL_ASAP7_75t_L and the engine TAPCELL_ASAP7_75t_R, so none of the
engines' taps counted. The cluster's floorplan now takes the engine's
master (commit d22234a).

The remaining open items (electrical, slack, clocks, ir, lvs, routing, drc,
levels) stand in signoff/pending with their figures. The cluster's row is
in runs/signoff.csv.

Own checks
----------

Run in the clone beside the sign-off runs (``make check-... CHECKS=build/checks_early``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-flat
     - fails: func SS setup -193.9 ps, hold -35.1 ps; func FF hold -28.8 ps; shift FF hold -24.0 ps
   * - check-clocks
     - fails at SS and TT in both modes (spine registers up to 679.2 ps, skew 160.7 ps); FF passes in mode func
   * - check-bus
     - stopped at first: ``link_in_flit[64] reaches tie, not u_hub``. The hub's reserved bits reach the
       engines from tie cells; with the script taking them (commit d22234a) the table was written
       (doc/bus_plan.rst)
   * - check-scan
     - passes: 4 chains in the engine, 37 in the cluster
   * - check-fourstate
     - passes on the cluster's final netlist
   * - check-vt
     - SLVT 0.51% of the engine's cells, 0.28% of the cluster's
   * - check-ir
     - fails: the engine drops 3.51 mV (0.50%, share 1%); the cluster's cells 8.24 mV, its engines
       14.60 mV (2.09%, share 2%)
   * - check-route-range
     - passes
