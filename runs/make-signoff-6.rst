make-signoff-6: a clean run of commit 1cb440c
=============================================

`make signoff THREADS=8` from a clean clone of commit 1cb440c with an
empty build folder, 17:59 to 23:01, beside the hand runs
rae_cluster-route-11 and its ECO variant (rae_cluster-eco-4). Commit
1cb440c holds the engine's core-input headroom and the ECO's hold mend
(commit ae04d88) with the mend's fix for held link nets (54d80fb): the
flow of runs rae_engine-backend-9 and rae_cluster-route-10.

Engine
------

Synthesis to views in about 70 minutes. The engine netlist, abstract and
timing views are those of run rae_engine-backend-9 byte for byte, at
THREADS=8 against that run's 6. Sign-off (`--record`): **SIGNOFF PASS**,
28 checks pass; setup +9.0 ps at SS, hold +7.5 ps at FF.

Cluster
-------

The cluster repeats run rae_cluster-route-10 figure for figure: 280 first
repeaters and 425 inbound repeaters on 332 link nets at placement (692
s), the tree stage in 898 s, the detailed route in 2,949 s; the ECO (3,209
s) trimmed the clock to 560.6 ps at the spine's registers against the
engine pins' 325.7 ps (-6.1 ps from its target), put in 166 slew buffers
in 118 nets, resized 208 cells, added 56 hold buffers (RSZ-0064) and 268
mend cells (211, 32, 22, 3), and its detailed route ended with 0
violations. The flow's final report: setup -24.4 ps at SS, hold -1.3 ps
at FF.

Sign-off (`--record`): **SIGNOFF OPEN**, 27 checks pass (DRC in 3,878 s,
LVS, IR, routing, clocks, levels, goals, bench, mutants, coverage, gate
simulation, equivalence among them); open:

- slack: setup -24.4 ps at SS on 22 of 19,546 endpoints (178.5 ps summed), the worst from u_hub.g_input[3].g_class[1]'s
  head_request[4] to u_hub.g_input[2].g_class[1]'s head_request[0]: 17
  hub FIFO head_request and count registers and core_ls_valid of five
  engines; hold met at every corner, in both modes;
- electrical: slew over the 320 ps limit at 24 pins at SS, 19 at TT and
  21 at FF, in both modes, the worst 359.1 ps at FF on the scan-enable
  pins of hub output 8's registers and 334.4 ps at SS on hub output 5's
  out_data_n[73] SI.

These are run rae_cluster-route-10's sign-off figures, to the digit.

Own checks
----------

The own checks ran beside the cluster's sign-off.

- check-flat: **fail**. Func SS: setup -24.4 ps on 34 endpoints (17
  spine registers, the hub FIFO paths of the sign-off; 17 engine core
  inputs, worst -5.9 ps), hold met (+11.1 ps). Func FF, shift SS and
  shift FF: setup and hold met (hold +5.6 ps at FF). Every net with a
  load is annotated and every register clocked. Port budgets: at SS the
  hub needs engine 1's link_out_flit held 52.5 ps after its copy's mean
  against the budget's 48 ps (-4.5 ps), and engines 3 and 7's there by
  341.7 and 365.6 ps against 370 ps (-28.3 and -4.4 ps); at FF the link,
  credit and stale-drop outputs of all eight engines change 21.6 to 42.7
  ps after the flat mean, against 48 ps (32 ports, -5.3 to -26.4 ps). The
  flat excerpt is runs/make-signoff-6-flat.txt.
- check-clocks: **fail** at SS in both modes: all clk registers spread
  120.1 ps (limit 100), from 471.6 ps at the engines' earliest to 591.7
  ps at the hub's gated output registers (spine 541.8 / 559.8 / 591.7
  ps, 74.5 ps inside each engine). Insertion is inside 600 ps at every
  corner; TT (465.5 ps, 79.0 ps) and FF (402.2 ps, 62.3 ps) pass.
- check-trunk: **fail**: clknet_tap_1 has 90.2% of its 55.4 um on M6 and
  M7, under 95%: 5.1 um of stubs on M3 to M5 at its three pins; the rule
  and the other 11 trunk nets pass (make-signoff-5 missed on another
  net, clknet_trunk_centre_1, at 95.0% rounded).
- check-bus: pass; doc/bus_plan.rst is regenerated from this run (every
  engine link meets setup at SS, the worst by 150 ps; the network links
  by 0 ps; hold met on every link, the least margin 48 ps).
- check-scan (4 engine chains, 37 cluster chains), check-fourstate,
  check-vt (SLVT 0.27% engine, 0.87% cluster), check-ir (engine 0.50% of
  its 1.0% share, cluster 1.67% of its 2.0%) and check-route-range: pass.
- check-reset-offsets: pass on the RTL and on the final netlists of both
  levels (staggered release -4 to +4 cycles, all engines and one at a
  time).

`make signoff` ended with "make signoff: failed: own-checks"; the
cluster's sign-off, OPEN under its pending rows, does not fail the step.

Result
------

The engine signs off from a clean checkout again. The
cluster's sign-off holds run rae_cluster-route-10's figures: its hold is
met, and its open items are the hub's pop paths, core_ls_valid by 2.9 ps
and slew at 24 pins. The pop select and the 20% slew margin of commit
e4a9bd9 (run rae_cluster-route-11) answer the first and the third in a
hand run; they have not yet had a clean run.
