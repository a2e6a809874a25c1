==============================
Zapatawren-RAE Verification
==============================

1 Testbench and coverage
------------------------

The testbench drives both levels from the core, network and APB ports and
checks every completion, local-store write and network flit against the
reference model. Its twelve runs and their figures are described in the
specification. Coverage is measured by the sign-off command on the RTL over
all twelve runs, and has run in CI since the RTL freeze.

The coverage figures below come from the sign-off command's coverage check on
the RTL of commit 433654b, the engine's in its whole run of run
rae_engine-backend-1 and the cluster's in ``signoff run --only coverage``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - rae_engine
     - 97.7% (781 of 799)
     - 96.9% (410 of 423)
   * - rae_cluster
     - 98.4% (1,139 of 1,157)
     - 97.1% (566 of 583)

The uncovered branches of the cluster are listed in the following table,
with the reason that no test reaches them. No exclusion is configured, so
they count against the figures above.

.. list-table::
   :header-rows: 1

   * - Place
     - Code
     - Reason
   * - rae_apb_config, network and stale counters; rae_apb_regs, their shadows
     - saturation at 16'hffff
     - Saturation needs 65,536 dropped packets between two reads, beyond the
       length of a bench run. The counters' increment and clear on read are
       covered.
   * - rae_ls_arbiter, core_wait_q
     - saturation at 3
     - The core is never held off for four arbitration rounds in a row by the
       bench's traffic mix.
   * - rae_packetizer, two case defaults; rae_target, case defaults;
       rae_tracker, sink state default
     - default branches
     - Every encoding of the state registers is named by a case item, so the
       defaults are unreachable from reset.
   * - rae_target, TARGET_DROP
     - drop of the rest of a request packet
     - Entered when a request packet ends with an error tail inserted by the
       network port while the target is mid-packet. The link_drop test cuts
       packets at the network port, whose inserted tails reach the engines
       only between packets in the bench's timing. Not reached.
   * - rae_target, line 186
     - put continuation without tail
     - Needs a multi-line put whose data flits are split by a stall at the
       exact beat; not produced by the bench.
   * - rae_tracker, lines 477 and 482
     - response sink error and early tail
     - A response that ends early or carries an error tail; the bench's
       responses are always complete.

2 Project checks
----------------

The project's own checks are listed in the specification, section 13.3. The
scripts added for the final layouts were each seen to fail on the bad inputs
in the following table.

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input and result
   * - scripts/flat_timing.sh, flat_timing.tcl, clock_hierarchy.tcl
     - a missing cluster SPEF, a missing engine SPEF, an engine SPEF naming an
       absent net, an engine netlist without rae_engine: exit 2 with the
       cause (tests/flat/bad_inputs.sh)
   * - scripts/bus_plan.tcl
     - a placed database without routing, a copy with one engine pin
       disconnected, the engine's database: exit 1 with the cause
   * - scripts/ir_drop.tcl
     - the engine's final layout against a share of 0.3%: exit 1, drop 0.50%
   * - tests/route/top_layer.sh
     - the engine abstract with its obstructions taken out, so that the range
       M2 to M7 crosses it without overflow: exit 1, both cases named

3 Known weaknesses
------------------

- OpenSTA passes no rising clock edge through an ICG whose SE pin is held at
  1. In mode shift the flops behind the hub's 89 clock gates are therefore
  untimed in the flow and in the flat timing, which reports them as
  registers without a clock and fails. The sign-off command times them.
- The engine's link and configuration outputs have a minimum output delay of
  40 ps, which lets their data change up to 40 ps before the edge. The
  engine promises no hold margin there; the hub's hold is checked in the
  cluster's own timing and in the flat timing.
- Flat timing charges each net across the engine boundary to the side under
  check, since an engine pin has no timing node of its own in a flat session.
- A staggered release of the spine's and an engine's resets cannot be
  produced in RTL simulation, so the credit hold-off at cfg_ready is checked
  only with both released together.
- The cluster's mutant check passes with three survivors that no test
  kills yet (``signoff run --only mutants`` on the cluster, this session's
  RTL of commit 433654b): a constant bit in the network port's room
  comparison (rae_net_port, line 128), rmw_first_q stuck at 0 in
  rae_ls_arbiter (line 233), and the retire-or-fail term stuck at 1 in
  rae_tracker (line 175). Each needs a better test.
- The cluster's clock balance is timed on one wire model for every clock
  net, that of the trunk (M6 at double width). The register trees' leaf
  wires, which run on single-width M4 and M5, are timed fast by it, and the
  global router's parasitics leave the double width out, so the balance, the
  routed tree and the extracted tree differ by some tens of ps. The flat
  clock report on the final layout is the measure.
- The global router cannot be held to a layer net by net, so the trunk's
  legs along the band take M6 only where the router chooses it; in the probe
  of run rae_cluster-cts-2 one leg went to M4.
