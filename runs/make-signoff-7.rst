make-signoff-7: a clean run of commit 7bf3716
=============================================

`make signoff THREADS=8` from a clean clone of commit 7bf3716 with an
empty build folder, from 00:05 (the cluster's sign-off ended at 05:50), beside the hand runs
rae_engine-backend-11, rae_cluster-touch-1 and rae_cluster-route-12.
Commit 7bf3716 holds the hub's pop select, the ECO's 20% slew margin, one
inbound repeater on link nets from 60 um and the spine's balance at +8 ps
(commits e4a9bd9 and bf0ba5f): the flow of run rae_cluster-route-11 with
the balance of make-signoff-6.

Engine
------

Synthesis to views in about 70 minutes (route 1,721 s, repair 1,719 s,
ECO 1,024 s). The engine's design is unchanged since make-signoff-6.
Sign-off (`--record`): **SIGNOFF PASS**, 28 checks pass; setup +9.0 ps at
SS, hold +7.5 ps at FF.

Cluster
-------

Placement put 268 first repeaters and 433 inbound repeaters on 356 link
nets (1,013 s); the tree stage took 1,138 s and the detailed route 3,430
s. The ECO (4,250 s) trimmed the end blocks' clocks (west +8.1 ps, east
+7.7 ps from the spine's 569.5 ps), put in 349 slew buffers in 214 nets,
resized 44 cells for slew and 74 for setup (58 threshold swaps), added 32
hold buffers (RSZ-0064) and 396 mend cells (247, 55, 55, 39), and its
detailed route ended with 0 violations. The flow's final report: setup
-17.7 ps at SS, hold -1.9 ps at FF.

Sign-off (`--record`): **SIGNOFF OPEN**, 27 checks pass (DRC in 4,841 s,
LVS, IR, routing, clocks, levels, goals, bench, mutants, coverage, gate
simulation, equivalence among them); open:

- slack: setup -21.9 ps at SS on 18 of 19,546 endpoints (166.4 ps summed),
  the worst core_ls_valid[2] into engine 2: the engines' core inputs and
  hub FIFO pointer registers, the worst of those -17.7 ps at
  u_hub.g_input[8].g_class[1]'s read_pointer[0] from input 6's
  head_request[0] (17 hub FIFO registers at up to -24.4 ps in
  make-signoff-6). Hold -1.9 ps at FF on 2 endpoints in both
  modes, the worst a scan hop from u_net_port.net_out_flit[69] to hub
  output 8's out_valid SI.
- electrical: slew over the 320 ps limit at 44 pins at SS, 15 at TT and
  10 at FF, in both modes, the worst 704.5 ps at SS on inbound_repeater_101's
  input. At SS, 43 of the 44 are on hub output 1's nets to engine 1 (20
  repeater inputs, 23 register QN and SI pins; the other is
  scan_out_33_gate/A at 322.9 ps), and all at TT and FF: the 24 repeaters that
  the 60 um rule put there stand above engine 1 at y = 309.96 to 310.23 um,
  about 127 um from the middle of their nets (the registers at y = 181.7
  um, the engine pins at 184.1 um), and their input nets are held from
  repair as link nets, so neither the ECO's slew repair nor a later one
  reaches them.

Own checks
----------

The own checks ran beside the cluster's sign-off.

- check-flat: **fail**. Func SS: setup -17.7 ps on 67 endpoints (4 hub
  FIFO registers at -17.7 ps, from u_hub.g_input[6].g_class[1]'s
  head_request[0] to input 8's read_pointer[0]; 63 engine core inputs,
  worst -15.5 ps from core_ls_valid[2]), hold -9.9 ps on 35 spine
  registers fed by engine links. Func FF and shift FF: setup met, hold
  -2.9 ps on 2 scan hops. Shift SS: met. Every net with a load is
  annotated and every register clocked. Port budgets: at SS the hub
  needs engine 1's link_out_flit held 69.7 ps after its copy's mean and
  engine 2's 51.7 ps, against 48 ps (-21.7 and -3.7 ps); at FF the link,
  credit and stale-drop outputs of all eight engines change 21.1 to 44.5
  ps after the flat mean, against 48 ps (32 ports, -3.5 to -26.9 ps).
  The flat excerpt is runs/make-signoff-7-flat.txt.
- check-clocks: **fail** at SS in both modes: all clk registers spread
  151.9 ps (limit 100), and the spine's latest registers arrive at 623.1
  ps (limit 600; spine 556.3 / 576.0 / 623.1 ps, 74.5 ps inside each
  engine). TT (478.4 ps, 92.2 ps) and FF (406.2 ps, 66.6 ps) pass.
  make-signoff-6 read 120.1 ps and 591.7 ps at SS.
- check-bus: pass; doc/bus_plan.rst is regenerated from this run (every
  engine link meets setup at SS, the worst by 188 ps; the network links
  by 36 ps; hold met on every link, the least margin 27 ps).
- check-trunk: all 12 trunk nets pass, the least clknet_tap_2 at 96.2%
  (clknet_tap_1, which failed in make-signoff-6 at 90.2%, reads 98.9%).
- check-scan (4 engine chains, 37 cluster chains), check-fourstate,
  check-vt (SLVT 0.27% engine, 0.51% cluster), check-ir (engine 0.50%
  of its 1.0% share, cluster 1.67% of its 2.0%), check-route-range and
  check-trunk (the script's own bad-input tests fail as expected, and
  the layout passes): pass.
- check-reset-offsets: pass on the RTL (staggered release -4 to +4
  cycles, all engines and one at a time); its run on the final netlists
  was still going when this record was written, and did not finish: the
  session that ran it ended during its build of the flattened netlists
  (its log ends after the two flatten steps). Run again by hand later on
  the same final netlists (tb/reset_offsets.sh, unchanged since commit
  7bf3716), it passed: BENCH PASS, every offset from -4 to +4 with all
  engines and one at a time (Verilator build 606 s on 3 threads, 3.7 GB;
  13 minutes in all).

Result
------

The engine signs off from a clean checkout again. In the cluster the
hub's pop select narrowed the FIFO paths (-17.7 against -24.4 ps), and
the open items are the engines' core inputs (-21.9 ps), those FIFO
paths, two scan-hop hold misses of 1.9 ps and slew on hub output 1's
nets, which the 60 um inbound rule made. That rule
is off from commit 84ad178; the core inputs are answered by the engine's
ECO of run rae_engine-backend-11 and slew after the reroute by the touch
stage of run rae_cluster-touch-1 (commit 5a3596c), which have not yet had
a clean run.
