rae_cluster-route-5: the cluster of the registered credits, routed clean
========================================================================

The cluster of commit 73f5f31 (hub engine outputs that register the
engines' credits, scan chains that take one clock net at a time, the
engine's tap master, M8 straps at 5 um) was taken from synthesis through
its detailed route with the stage commands that ``make cluster-final``
runs, with THREADS=8, in build/c9. The engine of run rae_engine-backend-4
was not finished when it started, so placement, the clock tree and the
route read the engine's views of run make-signoff-1. The final stage, the
GDS, the hand-off views and the sign-off run read those of run
rae_engine-backend-4, whose abstract is the same file to the byte. No ECO
follows the route (CLUSTER_FINISH_FROM = 5_2_route).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS at FF (ps)
     - make-signoff-1 (ps)
     - Other
   * - synthesis
     -
     -
     -
     -
     - 31,344 cells (31,299 before)
   * - placement
     - -226.9
     - -1.64
     -
     - -224.2
     - worst: APB to the cfg inputs of engines 3 and 7, on the old engine view
   * - clock tree
     - -142.9
     - -4.13
     - +4.0
     - -161.4
     - 515 hold buffers (5,176 before)
   * - global route
     - -87.7
     - -4.58
     - -18.5
     - -128.3
     - overflow 0
   * - detailed route, 20 rounds
     -
     -
     -
     -
     - 0 violations from round 19 (29 left before)
   * - final stage, extracted
     - -166.1
     - -16.50
     - -27.6
     - -208.8 (sign-off)
     - on the views of rae_engine-backend-4

The detailed route converged as it never had at this level:

.. code-block:: text

   37891 14046 13489 1543 423 211 151 143 104 95 40 30 30 22 8 8 2 1 0

The scan chains changed clock net 28 to 50 times each instead of about
1,500, and the tree's hold repair needed a tenth of its buffers, which
left the hub's fence room to route.

The credit paths no longer lead. The worst path now runs inside the hub,
from an input FIFO's head register through an output's arbitration and a
FIFO pop into the network input FIFO's count, and it is launched 153 ps
after it is captured: the hub's register trees spread 110 ps at SS, and a
head register's clock pin sees 95 ps of slew. The path's weak cells are
as the route left them (a head register driving 17.9 fF at 227 ps of
slew, a NOR2x1 into 17 loads), since no sizing follows the route. Hold
misses at the APB's request synchronizer's scan input and at the core
inputs of engines 1 and 5 (-22.6 ps), whose clock pins now see 290 to 304
ps at FF.

The routed clock is slower than the tree's estimate: the engine pins see
376 to 392 ps at SS against 305 to 311 at the tree, and the spine's
registers 574 to 685 ps, over the 600 ps limit. The scan-enable nets of
the hub's FIFO entries reach 702 ps of slew against 320.

Sign-off
--------

``signoff run signoff/rae_cluster.toml -j 8`` on this layout, without
``--record``, so that runs/signoff.csv keeps the cluster's figures of run
make-signoff-1:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
   fail slew/func/SS: 348 pins over; worst load_slew19850/A 0.6314 ns (at most 0.32)
   OPEN  slack        24 of 30 items passed
   fail setup/func/SS: -0.16608 ns (at least 0), u_hub.g_input[1].g_class[0].u_fifo.head_request[6]$_SDFFE_PN0P_/QN
   to u_hub.g_input[8].g_class[0].u_fifo.count[2]$_SDFF_PN0_/D; 262 of 19506 endpoints miss, by 16.5 ns in all
   fail hold/func/FF: -0.027577 ns (at least 0), ...; 1110 of 19487 endpoints miss
   OPEN  clocks       14 of 16 items passed
   fail slew/func/TT: 160.47 ps (at most 60), u_apb.u_config.tick_count[15]$_SDFF_PP0_/CLK; 270 of 8309 pins over

LVS (the engines' n-wells now reach the engines' taps, and no short),
DRC, routing, the grid, macros, structure, crossings, equivalence, the RTL
comparison and gate simulation pass. LVS, IR, routing and DRC failed only
on their rows in signoff/pending, under which nothing failed any longer;
the rows are gone. The verdict read SIGNOFF FAIL on those rows and on
record, since the run compared its figures with those of run
make-signoff-1 and was not recorded. Levels read the engine's report while
the engine's own run was rewriting it; run alone afterwards (``--only
levels``) it passes.

The run's power and IR checks ran while the engine's own sign-off run
was rewriting its report, and so counted each engine at 0 W. They were run
again once that report stood (``--only power,ir``): with each engine at
its 55.8 mW the drop is 11.8 mV on VDD (1.69%) and 12.2 mV on VSS (1.74%),
at engines 3 and 1, against 2%, where the layout of run make-signoff-1
read 2.22% and 2.10%.

Own checks
----------

Run by their scripts on this layout and the engine of run
rae_engine-backend-4 (make's check targets would have rebuilt the
cluster, whose stages ran outside make):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - func SS: setup -166.1 ps (264 endpoints), hold -11.6 ps; func FF: hold -27.6 ps (2,335); shift SS met; shift FF: hold -27.6 ps (2,188)
   * - port budgets
     - every credit and configuration port met; link_out of engines 1, 3 and 7 and engine 4's link_in missed
   * - clock hierarchy
     - fails at SS, TT and FF in mode func (spine registers up to 684.5 ps at SS, skew 165.8 ps)
   * - bus plan
     - every engine link meets setup (worst engine 7 outbound, +76 ps); port to hub -20 ps
   * - static drop
     - passes: cells 5.79 mV, engines 11.26 mV on VDD (1.61%)
   * - SLVT share
     - 0.26% (engine), 0.40% (cluster)
   * - four-state
     - passes
   * - scan flush
     - the engine's four chains pass; the cluster's 37 chains had not finished their shift when this record was written
