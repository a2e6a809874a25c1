rae_cluster-route-11: the hub's pop as the last select, the spine balanced earlier
===================================================================================

Question
--------

Run rae_cluster-route-10 missed setup at SS by 24.4 ps, on hub FIFO
head_request and count registers fed through another input's pop, and by
2.9 ps at core_ls_valid. Does a pop that selects between prepared outcomes
as the last gate ahead of those registers close the hub's paths; does a
spine balanced earlier bring the clock insertion and skew inside their
limits; and does a wider slew margin in the ECO leave fewer slew misses
after its reroute?

Changes against run rae_cluster-route-10
----------------------------------------

- RTL: each hub input FIFO's pop selects between the two prepared
  outcomes of its head, count and pointer registers in a select block of
  its own (rae_hub_select). Synthesized as part of the FIFO, the pop had
  stood six gates from the head registers. The spine synthesizes to
  32,178 cells (31,415 before): 778 in the 18 selects, 14 fewer in the
  FIFOs. The lock, design, bench, coverage and mutant checks pass on
  the changed RTL (`signoff run signoff/rae_cluster.toml --only
  design,bench,mutants,coverage`: bench 16 of 16, coverage 98.63% of
  lines and 97.23% of branches, mutants 29 of 30 and 20 of 20 caught, the
  survivor the one already listed at u_net_port.room), and the early
  constraint checks pass on its synthesized netlist. Yosys proves the
  changed FIFO equivalent to the one of commit 1cb440c at 4 and at 8
  entries (equiv_make, equiv_simple and equiv_induct over the two RTL
  versions: 1,131 and 2,124 equivalence points proven); the same proof
  fails on a copy whose pop no longer decrements the count (3 unproven).
- Clock: CTS_BALANCE_BIAS -15 ps instead of +8 ps, at the tree stage and
  in the ECO's trim.
- ECO: its slew and capacitance repair aims 20% inside the limits
  instead of 10% (CLUSTER_ECO_SLEW_MARGIN).

Run
---

The flow of commit 1cb440c with the three changes (committed in e4a9bd9,
with the inbound rule below, which this run did not have), from a copy of the
working tree, with the engine of run rae_engine-backend-9 (the clean run
make-signoff-6 built the same engine netlist, abstract and views, byte
for byte), from
synthesis to GDS, THREADS=6, beside the clean run make-signoff-6;
then `signoff run signoff/rae_cluster.toml -j 4 --only slack,electrical`,
the flat clock and timing sessions (scripts/flat_timing.sh) and
scripts/trunk_rule.py on its final layout.

The tree stage was started once with the old bias and stopped after
placement. The routed database is the route stage's first; a second start
of that stage, from a settings change that did not belong to it, was
stopped after 22 minutes and the ECO ran from the first database.

Placement put 268 first repeaters and 409 inbound repeaters on 332 link
nets (614 s). The tree stage took 736 s, the detailed route 3,245 s. On
the global routes setup stood at -9.6 ps at SS, against -55.5 ps in run
rae_cluster-route-10; on the extracted route before the ECO at -68.4 ps,
against -99.7 ps, the worst at the network input FIFO's read pointer. The
ECO (3,856 s, 21.6 GB at its peak) trimmed the clock (spine registers
551.2 ps against the engine pins' 329.4 ps at SS, +3.7 ps from its
target), put in 362 slew buffers in 221 nets, resized 104 cells (setup
+15.0 ps by its own timing), added 28 hold buffers (RSZ-0064 at -18.9 ps)
and 370 delay cells in four mend rounds (240, 51, 50, 29), leaving no
endpoint under 10 ps by its own timing. Its detailed route ended with 0
violations.

A placement of the same floorplan with the inbound rule of commit
e4a9bd9 (one repeater at the middle of every inbound link net of 60 um
or more, LINK_INBOUND_MIN_UM) put 433 inbound repeaters on 356 nets,
against 409 on 332 here; that placement was not routed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - rae_cluster-route-10
     - this run
   * - sign-off setup at SS
     - -24.4 ps on 22 (17 hub head_request and count, 5 core_ls_valid)
     - **+2.6 ps**, met in both modes
   * - sign-off hold at FF
     - +5.6 ps
     - -0.7 ps on 1, net_in_flit[61] into u_net_port.in_flit_q[61] (the
       flow's extraction: -9.2 ps)
   * - sign-off slew at SS / TT / FF
     - 24 / 19 / 21 pins
     - 3 / 0 / 0 pins: 411.5 ps at hub output 0's out_data_n[16] D (a
       NOR2x1 94 um away, 254.4 ps on the routed database before the
       ECO), 328.1 ps at hub output 1's out_data_n[9] D (249.0 ps
       before), 323.0 ps at input13035 Y (scan_in[3] to engine 2, 306.5
       ps before)
   * - flow's final report: setup SS / hold FF
     - -24.4 / -1.3 ps
     - +7.9 / -9.2 ps
   * - clock hierarchy at SS (flat): spine min / mean / max, all clk skew
     - not run
     - 534.9 / 555.5 / 599.2 ps, skew 128.0 ps (fail, limit 100); TT and
       FF pass in both modes
   * - trunk rule
     - not run
     - pass, the least 96.8% on M6 and M7 (clknet_trunk_centre_1)

The flat timing sessions (scripts/flat_timing.sh timing; excerpt in
runs/rae_cluster-route-11-flat.txt) read, on this layout with the
engine's final netlist and parasitics:

- func SS: setup -11.3 ps on 64 endpoints, all engine core inputs from
  core_ls_valid (make-signoff-5: -54.8 ps on 1,369, 56 of them spine
  registers); hold met (+2.1 ps);
- func FF and shift FF: setup and hold met (hold +6.0 ps), every net with
  a load annotated and every register clocked; shift SS passes;
- port budgets: at SS the hub needs engine 1's link_out_flit held 58.7
  ps after its copy's mean, against the 48 ps of the engine's budget
  (-10.7 ps), and engine 7's there by 342.2 ps, against the budget's 370
  ps (-27.8 ps); at FF the link, credit and stale-drop outputs of all eight engines
  change 20 to 45 ps after the flat mean, against 48 ps (margins -3.5 to
  -27.1 ps, 32 ports), as in make-signoff-5.

The pop select closes the hub's setup paths: the worst of them moved from
the head registers to the network input FIFO's read pointer, and sign-off
setup is met, core_ls_valid included. Hold misses by 0.7 ps at one
network-port input after the reroute, which took up to 19 ps from the
mend's 10 ps by the flow's extraction. Two of the three slew misses stood
within 2 to 7 ps of the ECO's new 256 ps target before it, and the
reroute took them 29 to 62% higher; the third was over it and still
misses by 3 ps.

The earlier balance moved the spine's ungated registers 18.5 ps earlier on
average but not the skew, whose late end is the hub's gated output
registers: the flit clocks of outputs 0 and 4 reach 593 to 599 ps, where
the gate balance put them, while the SRAM clock pins of engines 1 and 5
come at 471.1 ps; 74.5 ps of the spread lies inside each engine. The
clean run make-signoff-6 (bias +8 ps, without this run's changes) read
591.7 ps and 120.1 ps there, and flat core inputs at -5.9 ps against
-11.3 ps here; the slew margin changed in the same run, so the two
effects are not separated. The engines' output budgets at FF read the
same in both runs (worst -26.4 and -27.1 ps, 32 ports each).

Result: the pop select and the 20% slew margin are taken. The bias goes
back to +8 ps: it did not bring the skew or the insertion down, and the
flat core inputs came out worse. Open: hold at one
network-port input (0.7 ps), three slew pins, the clock skew across the
hierarchy, the core inputs in the flat timing (core_ls_valid) and the
engines' output budgets.
