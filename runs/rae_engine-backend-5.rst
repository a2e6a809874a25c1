rae_engine-backend-5: SRAM clock pins balanced, hold carried by the engine
==========================================================================

Two engine changes were taken from the placement of run
rae_engine-backend-4 (unchanged since) through the clock tree, the route,
the post-route repair, the ECO and the final stage, with the stage
commands that make runs, THREADS=5, beside the cluster run
rae_cluster-route-7.

- The SRAM clock pins (commit 066a567). The tables take the tree net whose
  arrival is nearest the flops' mean, and the banks lead the mean by
  SRAM_BANK_LEAD = 25 ps through BUFx2 delay buffers, in place of a fixed
  lead of 45 ps for the banks and a lag of 44 ps for the tables.
- Hold budgets of 40 ps (commits 066a567, cf175f0). Every core, link and
  scan input may change 40 ps before the engine's mean edge and every
  link, configuration and scan output holds 40 ps after it. The
  configuration inputs also had the 40 ps input budget up to the
  post-route repair. It was then taken back to 0 ps, since their 800 ps
  setup budget left the hold repair no room (below), and the ECO and the
  final stage read the constraints with 0 ps there.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS at SS (ns)
     - Hold WNS at FF (ps)
     - rae_engine-backend-4, setup / hold (ps)
   * - clock tree
     - -13.5
     - -0.23
     - -53.7
     - -13.7 / -7.1
   * - global route
     - -16.1
     - -0.03
     - -63.1
     - -6.3 / 4.8
   * - detailed route, extracted
     - -26.9
     - -0.43
     - -64.6
     - -6.2 / 2.3
   * - final (after the ECO)
     - -22.6
     - -0.08
     - -24.0
     - +10.2 / +2.6 (sign-off)

At the clock tree the table search put the tables at 239.0 ps against the
flops' mean of 231.3 ps, and one delay buffer put the banks at 204.5 ps
against their target of 206.3 ps, so the engine's sinks spread 45 ps at SS
(201.9 to 247.0 ps) where they spread 94 ps.

The setup miss is the atomic loop out of the banks into u_atomic.result
(-22.6 ps at u_atomic.result[37]). The banks moved 25 ps later, and the
loop lost more than that: it had 31 ps with the old lead. The hold miss is
cfg_tile_id and cfg_generation, registered at the pins: with the 40 ps
input budget the repair could not add delay there without breaking setup
(RSZ-0064 at the tree, 2,747 hold buffers against 1,384 in
rae_engine-backend-4), and the ECO has no hold repair at the engine.

In the final layout the flops spread 74.3 ps at SS (193.1 to 267.5 ps):
451 registers, the atomic unit's result and ALU registers among them, are
clocked after 250 ps. At the clock tree stage the flops had spread 34.3 ps.
The cause of the late atomic registers was not found in this run.

Result: not taken. The banks lead by 45 ps again (commit f96c999), the
tables keep their new target and the configuration inputs keep a minimum
of 0 ps from the start, in run rae_engine-backend-6. No sign-off was run
on this layout.
