rae_cluster-route-10: the cluster with the core-input headroom and the hold mend
===============================================================================

Question
--------

With the engine of run rae_engine-backend-9 (75 ps of core-input setup
headroom in its hold repairs: core_cmd_valid's SS arc 214.2 ps,
core_ls_valid's 227.1 ps), the ECO's hold mend and the inbound link
repeaters, how far are the cluster's core inputs, its network-port hold
and its slew from sign-off?

Run
---

The flow of commit ae04d88 from a copy of the working tree (its files
compared equal), with the synthesis, floorplan and power grid of run
rae_cluster-place-6 (same flow and engine outline) and the engine of run
rae_engine-backend-9, from placement to GDS, THREADS=6, beside the clean
run make-signoff-5, run rae_engine-backend-10 and two stopped engine
attempts;
then `signoff run signoff/rae_cluster.toml -j 6 --only slack,electrical`.

The first ECO stopped at its fill (DPL-0033 on hold_mend_40): the mend
had made its 41st cell and then failed to disconnect a scan pin from a
link net held from buffer removal (ODB-0372), so the cell was never
placed and the mend stopped there. The mend now releases such a net for
its edit and holds it again after it, and places each cell before it
rewires the pin (commit 54d80fb). The ECO was run again from the same routed
database; that run is the one recorded.

Placement put 280 first repeaters within 50 um of the engine pins and 425
inbound repeaters on 332 link nets (915 s); the detailed route took 4,450
s. The ECO trimmed the clock on the extracted route (spine registers 290.0
ps behind the engine pins at SS before the trim, 235.8 ps after, against
the engine's 233.1 ps), put in 166 slew buffers in 118 nets, resized 208
cells and added 56 hold buffers; its hold repair stopped at -16.0 ps
(RSZ-0064), and the mend then put in 268 delay cells in four rounds (211,
32, 22, 3) and left no endpoint under 10 ps by its own timing. Its
detailed route ended with 0 violations.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - make-signoff-5 (engine of backend-7, no mend)
     - this run
   * - setup at SS
     - -45.7 ps on 64 endpoints, all core_cmd_valid
     - -24.4 ps on 22: 17 hub FIFO head_request and count registers from
       other inputs' head_request registers, and core_ls_valid of five
       engines at -2.9 ps
   * - hold at FF / TT
     - -18.9 ps on 30 / -7.1 ps on 5, network-port inputs
     - met: +5.6 ps at FF
   * - slew at SS / TT / FF
     - 18 / 0 / 0 pins
     - 24 / 19 / 21 pins, worst 359.1 ps at FF on the scan-enable pins of
       hub output 8's registers (and the slew buffer load_slew18472 that
       feeds them); at SS 334.4 ps, on hub output registers and their
       arbiter gates
   * - flow's final report: setup SS / hold FF
     - -45.8 / -23.9 ps
     - -24.4 / -1.3 ps

The mend closes hold at every corner. The core inputs miss by 2.9 ps, at
core_ls_valid only, as the engine's views predicted: its arc rose with
the headroom while core_cmd_valid's fell. The worst setup path is now
inside the hub: one input FIFO's head_request register to another's,
which passed in make-signoff-5's sign-off (the flat check there read its
spine registers at -39.6 ps). The scan-enable slew at hub output 8 is new
in this run and appears at TT and FF only on that net.

Result: the mend is taken (commit ae04d88 with the fix of 54d80fb).
Open: core_ls_valid (2.9 ps), the hub's head_request paths, slew at 24
pins and the scan enable of hub output 8. Checks other than slack and
electrical were not run on this layout.
