rae_cluster-route-6: end blocks on local trees, clock gates balanced, and the full-reroute ECO
=============================================================================================

Run rae_cluster-route-5 missed setup by 166.1 ps inside the hub, on paths
launched 153 ps after they were captured. Its spine registers spread 110.2
ps at SS, and the probe of its clock arrivals by branch (OpenSTA on its
final database and SPEF) showed two causes:

- the network port's 195 registers, at the band's east end, sat on the
  ungated register tree with the hub's ungated registers and drew its root
  135 um east of the hub; the hub's registers were reached back through
  long leaf wires, 82 of them 50 to 80 ps after the rest, at up to 110 ps
  of clock slew;
- the hub's 89 clock gates reached their registers between 585 and 644 ps,
  each gate's own registers within 10 ps.

The APB block's 167 registers hung from one buffer, 160 ps of slew at TT,
and their hold misses at the synchronizers' scan inputs came from that
buffer's 50 ps of local skew at FF.

Change (commit bc20c55): the APB's and the network port's registers come
off the register tree onto local trees (a strong buffer at their centre,
one BUFx8 for each 20 registers by rows) fed from the taps of columns 0
and 3 through delay chains; each hub clock gate whose registers arrive
before the gates' 90th percentile gets delay buffers at its clock pin.

The cluster was taken from the placement of run rae_cluster-route-5 (the
same placement that the current commit makes) through the clock tree, the
route, the ECO with a full reroute (ECO_REROUTE=full) and the final stage,
with the stage commands that make runs, THREADS=6, beside the clean run
make-signoff-2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - rae_cluster-route-5 (ps)
     - Other
   * - clock tree
     - -65.6
     - +4.0 (FF)
     - -142.9
     - spine registers 531.2 to 578.6 ps at SS (spread 47.3, was 116.0); 439 hold buffers
   * - global route
     - -59.1
     - -11.0 (FF)
     - -87.7
     - overflow 0
   * - detailed route, 20 rounds
     -
     -
     -
     - one M3 spacing violation left (was 0 at round 19)
   * - routed, extracted
     - -188.1
     - -19.2 (FF)
     - -166.1
     - TT -17.9; spine registers 601.8 to 678.4 ps (spread 76.6, was 110.2)
   * - ECO and final stage
     - -242.0
     - -13.8 (FF)
     -
     - TT -81.0, FF setup -8.3; spine registers 601.3 to 671.2 ps (spread 69.9)

Detailed route of the route stage:

.. code-block:: text

   36902 13894 13063 1405 421 280 278 225 182 155 132 34 9 7 7 7 2 2 2 1 1

The gate balance settled the gates' means between 532.7 and 554.5 ps (504.1
to 544.9 before) with 87 delay buffers. Its rounds swung between 87 and 97
buffers from the second round on: one buffer's delay (17.5 ps) is larger
than twice the balance's 5 ps tolerance, so a gate near the target gets a
buffer in one round and loses it in the next. The last state is the one
that stands. After the route, the gates of hub input 1 are again the
latest, 30 ps over their estimate at the tree, as they were in run
rae_cluster-route-5.

The hub-internal paths no longer lead. On the final layout, with the spine
reset synchronizer's launches left out, the worst setup path at SS misses
by 3.6 ps (hub input FIFO 8's head request); a probe with
``report_checks -from`` every other register, in an OpenSTA session on the
final database and SPEF. Every larger miss starts at u_reset_sync's last
stage: the spine's synchronous reset reaches the hub's and the network
port's registers through a chain of repair buffers (BUFx24 and BUFx16f,
each driving 85 to 115 pins, 100 to 190 ps a stage on extracted wires).

The ECO on the routed database, with every signal wire routed again, ran
through for the first time at this level: 249 slew buffers, 121 cells
resized, 1,562 hold buffers, 39,290 cells held in place; the full global
route took 8 minutes without overflow, and the detailed route reached 0
violations at round 12:

.. code-block:: text

   37908 13692 12780 1564 327 86 78 55 55 8 2 2 0

It made setup worse, not better: -188.1 to -242.0 ps at SS and -17.9 to
-81.0 ps at TT. The slew repair put more buffers into the reset chain
(load_slew cells), and an OA211x2 at its end now drives 29 fF in 282 ps;
the sizing-only setup repair could not undo that. Hold at the engines' core
inputs stayed (-13.8 ps at FF). The cluster's final stage therefore keeps
the routed database (CLUSTER_FINISH_FROM = 5_2_route), and the ECO stays a
target of its own.

The flat clock session (scripts/flat_timing.sh clocks, mode func, on the
final layouts of this run and of the engine of run rae_engine-backend-4)
passes at TT and FF for the first time: latest sink 523.6 and 468.2 ps,
skew over all clk registers 86.2 and 79.3 ps. At SS it fails: the spine's
registers see 600.4 to 671.2 ps, the engines' 525.8 to 638.4 ps, skew over
all 145.5 ps (route-5: 684.5 ps and 165.8 ps). An OpenSTA probe of the
slew at every register clock pin of the final layout, at the worst of the
three corners, found none over 60 ps; on run rae_cluster-route-5 it found
277, most under the APB block's one buffer and the ungated tree's long
leaves. Neither figure is the sign-off command's.

The trunk rule (scripts/trunk_rule.py) passes on this layout: all ten
trunk, branch and tap nets carry the rule, 97.6 to 99.7% of each on M6 and
M7 (97.4 to 99.8% on the layout of run make-signoff-2).

The chain's nets, read from the final DEF: each of the five buffers that
drive 85 to 115 pins spreads them over 107 to 155 um of wire, 58 to 70% of
it on M2 and M3, while the nets between the chain's buffers are short (5 to
26 um). The delay sits at the far ends of those long low-layer nets: a
BUFx24 that drives 13 fF over 13 um takes 171.6 ps, from the slew at its
input. On the placed database (the placement's own estimate, probed in an
OpenROAD session) the reset took 192 ps from the synchronizer's output
through two buffers to its first gate; on the extracted final layout its
chain takes about 650 ps to the same kind of gate.

Next: the spine's reset distribution needs a planned tree (or a register
stage per block) in place of the repair chain, and the engines' core
inputs need hold delay that survives the route.
