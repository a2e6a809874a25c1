rae_engine-rtl-1: RTL comparison pairs the wrong flops
======================================================

Sign-off's ``rtl`` check of run rae_engine-backend-1 reported 80 of 296
outputs (core_cpl_data) and 1,965 registers unlike the RTL, while ``equiv``
against the synthesized netlist and the gate-level bench passed. The check
pairs the netlist's flops with the RTL's by name before it proves their next
states, and falls back to random cycles only where a proof is undecided.

A cycle-by-cycle Verilator comparison of the RTL with the synthesized netlist
(8 seeds of 20,000 cycles, random stimulus, about 10,500 error reports
through the tracker's scanner) found no difference at any port, so the
netlist was right and the pairing wrong. Three synthesis steps caused it,
all visible in the synthesis log:

.. code-block:: text

   Widening base width of memory tile_q in module ...u_match by factor 16.
   scan_state_q: 00 -> ---1, 10 -> --1-, 01 -> -1--, 11 -> 1---
   Setting constant 1-bit at position 78 ... u_packetizer

The match array's 48 entries became three 128-bit words, so that the netlist's
``tile_q[1]`` held entry 16; state machines were recoded one-hot under their
binary names; and two flops without reset that are only loaded with 1 were
tied to 1, which leaves their RTL flops without a partner.

The fix is in synthesis alone: register arrays are mapped to flops before any
optimization, state machines keep their encoding (``-nofsm``), and flops carry
a zero initial value while Yosys optimizes. The RTL is unchanged.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``signoff run --only rtl``
   * - synthesized before the fix
     - FAIL: 80 outputs, 1,973 registers, 14 macro inputs
   * - state machines kept, arrays as before
     - FAIL: tile_q and block_q
   * - arrays mapped early only
     - FAIL: 1,449 registers
   * - arrays early, state machines kept
     - FAIL: 2 flops unmatched (the constant flops)
   * - all three changes (commit 02d7a6d)
     - PASS, 7 of 7 items; gatesim 24 of 24

The synthesized area rose by 0.19% (11,116.9 to 11,137.7 um2) and the flop
count fell from 6,747 to 6,722. The routed engine of run rae_engine-backend-3
carries the new netlist.
