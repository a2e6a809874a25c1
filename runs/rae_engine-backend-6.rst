rae_engine-backend-6: hold budgets carried by the engine, tables balanced
=========================================================================

Run rae_engine-backend-5 missed setup in the atomic loop with the banks 25
ps closer to the flops. This run took the same placement (that of
rae_engine-backend-4) with the banks back at a lead of 45 ps (commit
f96c999), the tables' search for a tree net as before, the configuration
inputs at a minimum input delay of 0 ps from the start, and the hold
budgets of 40 ps on the other inputs and the outputs. The stage commands
were those that make runs, THREADS=5. It was signed off with `signoff run
signoff/rae_engine.toml -j 6` in a checkout of commit d31b050 whose build
folder held this layout (no --record).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - rae_engine-backend-4, setup / hold (ps)
   * - clock tree
     - -13.7
     - -6.4
     - -13.7 / -7.1
   * - global route
     - -15.5
     - +0.1
     - -6.3 / +4.8
   * - detailed route, extracted
     - -27.7
     - +0.9
     - -6.2 / +2.3
   * - before the ECO
     - -23.8
     - -4.1
     - +6.0 / +2.7
   * - final
     - -3.7
     - -4.1
     - +10.2 / +2.6
   * - sign-off
     - -3.7 on 12 endpoints
     - -4.1 on 1 endpoint
     - +10.2 / +2.6

Sign-off: SIGNOFF FAIL, 26 checks pass (DRC, LVS, IR, clocks, equivalence,
mutants and coverage among them). Open are slack (above; setup from
u_atomic.alu_valid_q into u_target.write_line, hold from
u_atomic.middle_low_q into u_atomic.alu_low_q), electrical (11 pins over
the 320 ps slew limit at SS, worst hold8627/A at 367.6 ps) and record,
which compares with the figures recorded for the signed-off engine (cell
area 6,154.5 against 6,024 um2, wire length 386,560 against 368,940 um).

The hold budgets took 2,758 hold buffers at the clock tree against 1,384
in rae_engine-backend-4, and the extra cells cost setup in the later
stages. At the clock tree the tables stood at 229.1 ps against the flops'
mean of 229.6 ps and the banks at 177.2 ps. After the route the flops
spread 78.2 ps at SS (213.2 to 271.9 ps): as in rae_engine-backend-5, the
registers below the tree net that feeds the tables' buffer were clocked
late. The tables now take a buffer of their own from the root (commit
3767590), which has been run through the clock tree stage only (tables at 222.8 ps, flops' mean 235.3 ps).

Flat timing of this engine inside the cluster of run rae_cluster-route-7
(its netlist and SPEF in place of rae_engine-backend-4's, the cluster's
wires to the engine pins unchanged), mode func at FF: hold misses fall
from 1,730 endpoints to 23, and no engine core input misses (1,715 with
the engine of rae_engine-backend-4). The 23 are 13 scan hops at the
network FIFO (-27.8 ps), 8 engine link and configuration inputs (-4.1 ps)
and 2 spine registers (-3.4 ps).

Result: the hold budgets are kept; the engine is not signed off in this
configuration, and rae_engine-backend-4 stays the signed-off engine.
