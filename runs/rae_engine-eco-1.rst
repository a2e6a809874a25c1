rae_engine-eco-1: the ECO on the engine's routed database
=========================================================

The ECO stage (eco.tcl) was run on the engine's post-route repair of run
make-signoff-1 (5_3_repair.odb of that clone, commit 7605916) in a folder of
its own, with the flow scripts of commit d22234a. It sizes and swaps
thresholds, repairs slew and capacitance, holds unchanged cells in place,
removes the wires of the nets it touched and routes them again.

Three tries were needed:

1. The incremental global route ended without GRT-0116 once congestion was
   allowed, but the detailed router's first round then read 618,750
   violations against 2,885 in the same round of a full route, and the
   session was killed out of memory at 21 GB:

   .. code-block:: text

      Completing 30% with 618750 violations.
      Out of memory: Killed process 15002 (openroad.bin) total-vm:21664112kB

   Two probes on the same database showed the cause. A detailed route of
   the database as read, and one after new fill, both stood at 2 violations
   at 30%. In the ECO the parasitics had been extracted in the session
   itself, and extraction drops the router's patches from the wires it
   reads (as noted in the final stage). The ECO now reads a SPEF written by
   extract.tcl in a session of its own.
2. The route then went from 440 violations to 0 in 18 minutes, but the
   session stopped before writing its database, because eco.tcl had been
   edited while it ran (``invalid command name "o_drc.rpt"``). OpenROAD reads
   a script as it goes, so a running stage's scripts are now replaced by a
   new file, never edited in place.
3. The third try wrote 5_4_eco.odb after 25 minutes (440, 17, 12, 2, 0
   violations), and the final stage was run on it.

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - TNS (ns)
     - Hold WNS at FF (ps)
   * - post-route repair (5_3_repair)
     - -69.3
     - -3.26
     - +6.8
   * - ECO (5_4_eco), final stage
     - -42.5
     - -1.02
     - +6.0

The repair resized 44 cells (23 of them threshold swaps) and inserted one
slew buffer; 108 nets were routed again. Of the 44 endpoints that still
miss at SS, 40 start at cfg_generation or cfg_tile_id and run into the
tracker's sink registers, and 4 run from a local-store SRAM's read data
into the atomic unit's result (-8.2 ps). The engine now registers its
configuration inputs at the pins (commit 3c7e423), and the final stage takes
the ECO (ENGINE_FINISH_FROM = 5_4_eco). These figures are the flow's own
report, not sign-off's: no sign-off run was made on this database.
