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

An entry's age starts at allocation and again when its request's head leaves
link_out, and it stands while the request waits in the packetizer. The model
therefore accepts an error completion of a request seen at net_out no sooner
than two tick periods after the request was free to leave, which is its
acceptance or the retirement of the older request to its block that held it.
It accepts it no later than three tick periods and 40 cycles after the head
left link_out, taken as 4 cycles (the idle hub) before the head reached
net_out. Any other error completion must come at least two tick periods after
acceptance. The model applies loopback requests at acceptance. When a request
ends in error, the later open loopback requests of its engine to the same
block are no longer ordered against it, so the model forgets what they read
or write: the destination lines of gets, the target lines of puts and
atomics, and the old values of atomics.

The timeout run has two cases for this rule at a tick period of 256 cycles.
A put held behind a get and released 64 to 92 cycles ahead of the get's
expiry tick, whose response is lost, must end in error on the third tick
after it left. A get held behind a get to its block and released just ahead
of the tick on which it reaches age 3 counted from its allocation is answered
about 330 cycles after it left. It must complete with its own data, four gets
that follow the tick on which its tag would have left quarantine must pass
over its tag, and nothing is counted in DROP_STALE. On the tracker before
commit 636d6be, both cases fail at table depths 48 and 96. The put ends in
error on the get's tick, and the held get ends in error on its old tick while
a later get takes its tag with the get's response still due.

A third case of the timeout run covers a response that is in time but waits
in the inbound FIFO when the quarantine of its tag ends (Zapatawren-RAE
Specification, section 4.7). At a tick period of 192 cycles a get forced
onto tag 0 goes unanswered until its entry has ended in error, and its
GET_DATA is then driven so that its tail reaches link_in 2 to 4 edges
before the end of its three tick periods, right behind the PUT_ACKs of 0 to
5 puts. The first tick after the get's head leaves comes 0 to 7 edges after
it, 144 cases on the eight engines in turn. Eight gets to the same tile are
accepted from 8 edges ahead of the tick that ends the quarantine. The old
GET_DATA must be counted in DROP_STALE before their answers come, their own
answers must not be counted, and each of their lines must hold its own data.
The bench sees link_in only through the router's response credits, and takes
the tail's arrival from them. On the tracker before commit d49b043, 7 of the
144 cases fail at table depths 48 and 96, all with 4 or 5 PUT_ACKs ahead;
in three of them the tail reaches link_in on the last edge of the window.

A fourth case, at a tick period of 128 cycles, holds a get on every tag of
every engine. Each get waits two ticks behind a get to its block, which is
answered just after the second, and is answered itself 133 cycles after its
head left link_out, after the tick on which it would expire had its age not
been cleared. It must complete with its data, and DROP_STALE must stay at 0.
Gets that are never answered keep the tags below the held one while the
completions are held back, and the walk up the table follows the allocation
rule of the specification, section 4.6. A table above 72 entries is walked
in two halves, because the 8-bit command id allows at most 256 open
commands per engine. With the age restart of entry 33 tied to 0 in a copy of
the RTL, the case fails at table depths 48 and 96 on tag 33 of every engine,
whose response is counted in DROP_STALE.

The link_drop run has a case for a one-edge outage that meets the credit of
an entry freed in a full class of the network input FIFO (Interface
Specification, sections 4.2 and 4.3). The router holds back its response
credits while it sends 16 one-line gets and a 4-line put to engine 7. Engine
7 stops taking requests once its get data cannot leave, and the request class
fills when the put's head and six of its data flits are in. The router then
returns three response credits, engine 7 takes one more request, and the port
returns a credit for the freed entry. A pass without an outage finds the edge
that loads this credit. Seven passes follow, each with net_router_up low at
one edge from three edges before that edge to three after it, and once the
link is back the router sends a one-line get to engine 6 and one to engine 7.
The calibration and the sweep are repeated at router turnarounds of 1, 2 and
3 cycles. Every request must be answered at most once, by the engine that it
names and with the line's data, and the cut put must get no response. The
get to engine 7 must be answered, which shows that an error tail closed the
put. The reference model checks the source tile of every response against
the tile that its request named, in every run.

The bench fails the case unless, at each turnaround, the pass at the load
edge and the pass one edge later match the calibration at every net_ pin up
to their outage edges, and the later pass shows the credit at its own outage
edge, where the router ignores it. Nothing at an outage edge reaches a
register before that edge, so the pass at the load edge loads the credit on
its outage edge. On the RTL of commit 31dd5db, whose credit register had no
net_router_up term, the case fails in that pass at every turnaround, with
the get to engine 6 answered a second time by engine 7. It passes on commit
a4bb878 at table depths 48 and 96, and the link_drop run takes 17,967 cycles
(1.4 s) against 9,654 (0.6 s) without it. The FIFO's count is not seen at
the ports, so an overflow is found only by the answers that it disturbs. The
case drives the request class alone, with one stall pattern, and the lines
of the cut put are forgotten rather than checked.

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
   * - rae_tracker, line 477
     - value flit of an atomic response without its tail
     - An atomic response longer than two flits, which neither the bench
       nor the design sends. Line 482, an error tail in get data, is
       reached by test=link_drop since it cuts get data, measured with
       ``signoff run --only coverage`` once that case was added (lines
       98.6%, 1,153 of 1,169, branches 97.3%, 569 of 585).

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
       cause. A cluster SPEF without the net of a clock gate's output, and a
       flop clocked from a data input: exit 1 in the timing and the clock
       session, with the driver or register named. The same small cluster
       without these faults passes, its gated flop clocked in mode shift
       (tests/flat/bad_inputs.sh)
   * - scripts/bus_plan.tcl
     - a placed database without routing, a copy with one engine pin
       disconnected, the engine's database: exit 1 with the cause. A copy of
       the run make-signoff-2 layout with the input of net_out_valid's port
       buffer disconnected, engine constraints without the link output
       budget, and cluster limits without the inbound latency goal: exit 1
       with the missing path, budget or limit named, and no table written
   * - scripts/ir_drop.tcl
     - the engine's final layout against a share of 0.3%: exit 1, drop 0.50%
   * - tests/route/top_layer.sh
     - the engine abstract with its obstructions taken out, so that the range
       M2 to M7 crosses it without overflow: exit 1, both cases named
   * - scripts/trunk_rule.py
     - a trunk net without the clock_trunk rule and one routed on M4: exit 1
       with the net named; a DEF without a NETS section: exit 2
       (tests/route/trunk_rule.sh)
   * - tests/depth/run.sh
     - a copy of rae_engine.sv without the TABLE_DEPTH default, a truncated
       copy, no verilator on PATH: exit 1 with the cause; the RTL of commit
       efc6e51 at TABLE_DEPTH 96: exit 1, 11 of 12 runs failed

3 Known weaknesses
------------------

- OpenSTA passes no rising clock edge through an ICG whose SE pin is held at
  1. In mode shift the flops behind the hub's 89 clock gates are therefore
  untimed in the flow. The flat timing holds scan_en at 1 at the scan flops
  and leaves the gates' SE pins free, so that every register is clocked, and
  sets the functional data inputs false in shift. The sign-off command times
  the gated flops itself.
- In mode shift the flat timing's input and output delays are referenced to
  the mean clock arrival taken while the constraints are read, before the
  gated registers are clocked, so that mean leaves out their 6,844
  registers.
- Every net driver without parasitics in the flat timing is a driver with
  no load (open dummy-load outputs, unread SRAM outputs and unread input
  ports); the flat timing excludes exactly these and fails on any other.
- Flat timing charges each net across the engine boundary to the side under
  check, since an engine pin has no timing node of its own in a flat session.
- The sign-off bench runs at TABLE_DEPTH 48 only, since it may not override
  parameters. tests/depth/run.sh runs the same twelve runs at 96 outside
  the sign-off and outside CI.
- The PUT_ACK cases around the expiry tick find the tick's position from the
  design's own boundary (the last response that still completes) and check
  that each response either completes or is counted, switching once. The
  absolute rule of two edges from link_in to the tracker cannot be seen at
  the ports. DROP_STALE is cluster-wide, so each count is tied to its
  response only because nothing else is dropped in that window.
- The sign-off bench cannot release the synchronizers in different cycles.
  It may not reach inside the design, it is limited to twelve runs, and its
  netlist simulation flattens the netlist and renames every internal net.
  The run test=reset_offsets therefore holds the synchronizer outputs by
  force from a module of its own (tb/rae_reset_hold.sv), which
  tb/reset_offsets.sh builds on the RTL or on the project's own netlists,
  where spine_rst_n and each engine's rst_sync_n keep their names. Run in
  the plain bench, the test fails at once with that reason. Offsets are
  counted at the synchronizer outputs. The spine's registers follow
  spine_rst_n one edge later through their reset stages (specification,
  section 7.2), so the offsets of -4 to +4 cover -3 to +3 at the registers
  with or without the stages. The run passed on the RTL of commits 3c6c54c
  and f01bf98 (seeds 1 to 3), on the cluster's synthesized netlist of each
  with the engines at RTL, and, before the stages, on the cluster's final
  netlist with the engines at RTL and on the engine's final netlist with the
  spine at RTL (seed 1). With the engines' initial credits granted on
  leaving reset instead of at cfg_ready, it failed at offsets -4 and -3,
  where the fetch-and-add interval rose to 2.97 and 2.39 cycles. make
  check-reset-offsets, one of the own checks, runs it on the RTL and on the
  final netlists of both levels. No final netlist with the stages has been
  through it yet.
- The mutant checks kill every mutant at the engine (30 of 30, commit
  4053c95) and 29 of 30 at the cluster (commit 3c7e423), with ``signoff run
  --only design,bench,mutants,coverage``. The survivor, a constant bit in the network port's room
  comparison (rae_net_port, line 141), is equivalent under the link
  protocol: the value is read only when a class closes with a flit accepted
  in that class, and no credit is granted while a class is closing. A probe
  on that branch never fired in the twelve runs. The argument holds for a
  router turnaround of at least one cycle, which the bench draws from 1 to 3.
  The sign-off of the cluster in run make-signoff-10 reports the same
  survivor. With the mutation made in a copy of the RTL,
  the twelve runs pass at table depth 48, and sweeps of one-edge outages
  with the network input FIFO partly full or full never reached the branch.
- The router model neither counts nor fails a pulse on net_in_credit in the
  6 edges after the link goes down. A pulse later than the Interface
  Specification, section 4.2, allows after a drop by the router is therefore
  found only by its effect on the traffic.
- A mutant that held every tracker entry whenever any tag retired or failed
  (rae_tracker, line 175) survived the bench after the inbound FIFOs went
  to 6 entries (commit 3c7e423). The timeout run now expires every tag on
  a tick on which another tag's put retires, and checks that the expired
  tag's late response is dropped with an error completion. With the
  mutation made by hand on entries 0, 2, 5 and 47 in a copy of the RTL, the
  timeout run fails each time. Only a put's retire is placed on the tick:
  a failing response, or a retire through the get or atomic paths, on that
  tick is not tested, nor the ageing that the same term stops at ages 0
  and 1.
- The expiry test calibrates on engine 0 and assumes every engine has the
  same latency. It walks the table in the order that the allocation rule of
  the specification, section 4.6, gives, and fails if a freed tag goes to a
  request other than the one that the rule names. It also requires that a
  response arriving exactly on the expiry tick wins, a tie rule taken from
  the RTL.
- The allocation rule is checked on the request heads at net_out alone. A
  loopback request's tag reaches no port, so each open loopback request
  excuses one lower free tag. A tag counts as free only once an atomic
  completion, an error completion or a later fence has shown its entry
  retired, and an error completion adds two tick periods for the
  quarantine, so the check judges the order only where that evidence is
  complete. With the tracker changed in a copy of the RTL to take the
  highest free tag, or to search round-robin from the last tag taken, each
  of the twelve runs failed on it.
- The bench cannot see link_out, so the time a head left it is bounded from
  the ports alone. A request that waited for link credits is judged only
  from its release at the lower end, and a request that never reached
  net_out (loopback, or expired before the port) only from its acceptance,
  with no upper bound.
- Lines that the model forgets after an error stay unknown until the bench
  writes them again, so the checks that follow such an error lose them.
- The held get is answered inside two tick periods of leaving. A response
  between two and three tick periods after departure, which may meet an
  expired entry and must then be dropped as stale, is not placed on purpose.
- The core-share check beside an atomic stream covers engines 0, 3 and 6.
- The case of a response waiting in the inbound FIFO at the end of a
  quarantine times the tail's arrival at link_in from the router's response
  credits. Behind five PUT_ACKs the last flits wait in the hub, so three of
  the cases that fail on the tracker before commit d49b043 have the tail on
  the last edge of the window, which the bench counts as inside the bound.
  A scratch run with 30 PUT_ACKs back to back from 10 edges before the
  release tick saw tag 0 taken again 22 edges after the tick, against 16
  with no stream. A tag held for long because the tracker cannot drain its
  inbound FIFO (completions held back by the core) is not tested.
- The expiry calibration of the timeout run shows that for a one-line put a
  tick up to 3 edges after the head left link_out is not counted in the
  entry's age, where for a get a tick at the head's edge is. A put's entry
  can therefore end in error a few cycles later than the Specification,
  section 4.7, states. This was seen at the ports and not traced in the RTL.
- The tracker matches a response to any valid entry of its tag and
  generation, also one whose request has not yet left link_out. Inside the
  bound of the Interface Specification, section 4.5, the quarantine keeps
  such a response away; a response outside it can complete a request that
  has not been sent.
- The four-state check on the cluster's gate netlist failed with
  net_out_valid unknown from 143 ns, on the tree netlist of run
  rae_cluster-cts-3. The hub FIFOs' unreset head registers fed unknown
  requests to the arbiters, whose unknown pop held them unknown through the
  cell models' select logic; in RTL the same code passes. The head registers
  now take the reset (commit 45b83ad), and the check passes on the
  synthesized netlist of that commit.
- The cluster's clock balance is timed on one wire model for every clock
  net, that of the trunk (M6 at double width). The register trees' leaf
  wires, which run on single-width M4 and M5, are timed fast by it, and the
  global router's parasitics leave the double width out, so the balance, the
  routed tree and the extracted tree differ by some tens of ps. The flat
  clock report on the final layout is the measure.
- The global router cannot be held to a layer net by net, so the trunk's
  legs along the band take M6 only where the router chooses it; in the probe
  of run rae_cluster-cts-2 one leg went to M4.
