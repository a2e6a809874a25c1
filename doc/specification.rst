==============================
Zapatawren-RAE Specification
==============================

----------------------------------------------------------------------------
1 Overview
----------------------------------------------------------------------------

Zapatawren-RAE is the remote-access cluster of a partitioned-global-address-space
accelerator. It serves eight tiles. Each tile has a core outside this block and an
engine inside it, which takes one-sided put, get and 64-bit atomic commands from the
core and owns the tile's 16 KB local store. A switch spine joins the eight engines to
one cluster network port, loops traffic between engines of the cluster back, and holds
the APB registers. A chip carries 32 clusters (256 tiles). The design is built in ASAP7
and runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The design has two levels, listed in the table below with their estimated sizes and
the sizes at synthesis.

=============  ==============================================  ==========  =================  ======================================
Level          Contents                                        Estimate    At synthesis       SRAMs
=============  ==============================================  ==========  =================  ======================================
rae_engine     hardened partition, one netlist and one         26,000      42,001             4 fakeram_256x128, 2 fakeregfile_64x64
               abstract for all eight placements                           (section 4.9)
rae_cluster    top level, eight rae_engine instances and the   16,000      33,914 for the     none of its own
               spine logic placed flat                         (spine)     spine (section
                                                                           5.6)
=============  ==============================================  ==========  =================  ======================================

The whole cluster holds about 370,000 cells and 48 SRAMs. The estimates are 26,000
cells for the engine and 16,000 for the cluster's own logic. The limits set the cell
counts at twice each estimate, 52,000 and 32,000, and the sign-off size check allows 1.5
times those figures. TABLE_DEPTH is 48,
the only value used, and rae_cluster instantiates the engine without a parameter
override. Section 4.9 gives the sizing rule and why the engine is larger than its
estimate.

The SRAM area per engine is 6,086 um2 (four banks of 16.72 x 84.00 um and two tables
of 8.36 x 28.00 um). Section 10 derives the engine outline from it.

----------------------------------------------------------------------------
2 Function
----------------------------------------------------------------------------

2.1 Commands
============

The core issues commands on its command port, one 128-bit beat per handshake. A CAS
takes two beats. Commands are listed in the table below.

=======  ======  ==================================================================
Opcode   Name    Action
=======  ======  ==================================================================
0        PUT     copy 1 to 4 local lines to the remote engine's local store
1        GET     copy 1 to 4 remote lines into local lines
2        FAA     remote fetch-and-add on a 64-bit word, returns the old value
3        SWAP    remote swap of a 64-bit word, returns the old value
4        CAS     remote compare-and-swap of a 64-bit word, returns the old value
5        FENCE   completes when its completion counter reaches zero
=======  ======  ==================================================================

A remote byte address is 14 bits wide and addresses the 16 KB local store of the
destination tile. Put and get ignore its bits [3:0], and atomics ignore bits [2:0]. An
atomic works on the low word ([63:0]) of line address[13:4] when address bit 3 is 0,
and on the high word ([127:64]) when it is 1. A put or get must stay inside one 64-byte
block (address[5:4] plus length minus one at most 3). The outcome of one that crosses a
block boundary is not specified, and the engine does not check it. Local line addresses
of a multi-line put or get are consecutive and wrap at 1024.

2.2 Remote operations at the target
===================================

The engine that owns the addressed local store serves the requests from one source to
one 64-byte block in the order in which they were issued. The requester's match array
holds a request until the older one to the same block has completed (section 2.4), so
two such requests are never in the target at the same time. The order between requests
from different sources, or to different blocks, is free. A later PUT or atomic can
reach a bank ahead of the line reads of an earlier GET, because the GET's lines are
read when its response is sent (section 4.5). A PUT writes its lines and then returns
PUT_ACK, so the acknowledgement is sent only after the last line has been written. A
GET reads its lines and returns them in GET_DATA. An atomic reads the 64-bit word,
writes the new value and returns the old value in ATOMIC_DATA. The new value is
computed as follows.

=======  ================================================================
Command  New value of the word
=======  ================================================================
FAA      old + operand, modulo 2^64
SWAP     operand
CAS      swap value if old equals the compare value, else old (unchanged)
=======  ================================================================

Every response carries the tag and reset generation of its request and goes to the
request's source tile. The status bit of every head sent by this design is 0.

2.3 Completions, counters and fences
====================================

Each engine has 16 completion counters. A PUT, GET or atomic names one of them. The
counter is incremented when the request takes its tracker entry (section 4.6), and
decremented when the operation completes. An operation completes when its PUT_ACK
arrives, when the last line of its GET_DATA has been written to the local store, when
its ATOMIC_DATA arrives, or when it ends in error (timeout or a response with status
1). A counter can reach TABLE_DEPTH (48), and it is 7 bits wide.

A FENCE waits at the head of the command queue until its counter is zero and then
returns a fence completion. Commands behind a waiting fence wait as well, whatever
their counter.

Completions are returned on the completion port in one queue, in the order in which
they are produced. The engine sends one completion for every atomic (the old value),
every fence, and every PUT, GET or atomic that ends in error. A successful put or get
gives no completion. The counter of an operation is decremented only after its
completion, if it has one, has entered the completion queue, so a fence completion
always follows the completions of the earlier operations on its counter. The core must
accept completions without waiting for any other action of the engine. The engine
takes responses from its link whatever the state of the completion queue, because an
atomic's completion has an entry reserved and an error completion waits in the tracker
until there is room.

The completion queue has 4 entries. An atomic reserves one of them when it takes its
tracker entry, and takes it only while at least two are free, so each engine has at
most 3 of its own atomics outstanding. Once the core has drained the queue, the error
completion of an entry that times out therefore always finds a free entry (design
review R14).

2.4 Ordering
============

The tracker's match array holds back a request whose destination tile and 64-byte
block (remote address[13:6]) match those of an older valid entry. A held request is
sent only after every older matching entry has retired, so two operations of one
engine on one block are performed at the target in issue order and never overlap. A
held request keeps the tracker's issue slot, so every later command of the engine
waits behind it, whatever its destination (section 4.6). Requests that have been sent
may be in flight together, and their responses complete in any order. The links and
the hub keep the order of packets of one class on one path, so requests from one
source to one block also arrive in order.

At a bank of the local store, every access (a full-line read or write, and each
read-modify-write) is applied whole and in the order in which the bank grants it.
Between the read and the write of a read-modify-write no other write reaches the bank,
and the core port accepts no access in that window. A read granted in that window to a
remote request or to outgoing put data returns the line from before the
read-modify-write, and so takes effect ahead of it. The read of a following
read-modify-write on the same row takes the line from the result register
(section 4.4). The outcome of each case
in which requests meet on one address or resource is stated in the Zapatawren-RAE
Interface Specification, section 5.

2.5 Local store
===============

The local store holds 1024 lines of 16 bytes in four banks. Bank is line[1:0] and row
is line[9:2], so the four lines of an aligned 64-byte block sit in four different
banks. The core reads and writes it on its own port. A write with all 16 byte enables
set is a single bank write. Any other write is a read-modify-write that merges the
enabled bytes into the line and is kept atomic as stated in section 2.4. Read data returns a
fixed 3 cycles after acceptance (section 9.1).

----------------------------------------------------------------------------
3 Formats
----------------------------------------------------------------------------

3.1 Flit
========

Every link and the network port carry 80-bit flits. The table below gives the fields.

=======  ===========  ===================================================================
Bits     Field        Meaning
=======  ===========  ===================================================================
79       class        0 request, 1 response
78       head         first flit of a packet
77       tail         last flit of a packet, set with head in a one-flit packet
76       error        set on an inserted tail that closes a packet cut by a link drop
75:68    destination  {cluster[4:0], engine[2:0]}, the same in every flit of a packet
67:64    reserved     0
63:0     payload      header in a head flit, data in every other flit
=======  ===========  ===================================================================

The hub routes on the destination of the head flit. An inserted error tail carries the
destination of the packet that it closes and a payload of 0.

3.2 Head payload
================

A head flit carries the header below in its payload.

=======  ===============  =================================================================
Bits     Field            Meaning
=======  ===============  =================================================================
3:0      opcode           requests 0 PUT, 1 GET, 2 FAA, 3 SWAP, 4 CAS, responses 8 PUT_ACK,
                          9 GET_DATA, 10 ATOMIC_DATA
11:4     source tile      cfg_tile_id of the sending engine (the requester in a request,
                          the target in a response)
18:12    tag              requester's tracker entry, 0 to TABLE_DEPTH-1
20:19    generation       requester's reset generation, echoed in the response
34:21    remote address   byte address in the target's local store. A request carries the
                          command's remote address unchanged, the bits that section 2.1
                          says are ignored included. A response carries its request's
                          address with bits [3:0] at 0, and the requester ignores it.
36:35    length           lines minus 1 (PUT, GET, GET_DATA), else 0
37       status           1 = error at the target (bad address or engine disabled)
63:38    reserved         0
=======  ===============  =================================================================

3.3 Packets
===========

The packets and their lengths are listed in the table below. Data flits of a line
carry its low word [63:0] first and its high word [127:64] second, line by line.

============  ========  ==========================================  ===========================
Packet        Class     Flits after the head                        Length for 4 lines
============  ========  ==========================================  ===========================
PUT           request   2 per line                                  9
GET           request   none                                        1
FAA, SWAP     request   operand                                     2
CAS           request   compare value, then swap value              3
PUT_ACK       response  none                                        1
GET_DATA      response  2 per line                                  9
ATOMIC_DATA   response  old value                                   2
============  ========  ==========================================  ===========================

The engine takes the length of every received packet from its tail bit. The data flits
of a response with status 1 are discarded.

3.4 Command
===========

The command beat core_cmd_data[127:0] has the fields below.

=========  ===============  ===========================================================
Bits       Field            Meaning
=========  ===============  ===========================================================
3:0        opcode           0 PUT, 1 GET, 2 FAA, 3 SWAP, 4 CAS, 5 FENCE
7:4        counter          completion counter 0 to 15
15:8       destination      destination tile {cluster, engine}
23:16      command id       echoed in the completion
25:24      length           lines minus 1 (PUT, GET)
35:26      local line       put source, get destination
49:36      remote address   byte address at the destination
63:50      reserved         0
127:64     operand          FAA addend, SWAP value, CAS swap value
=========  ===============  ===========================================================

The second beat of a CAS carries the compare value in [127:64]. Its bits [63:0] are
ignored. Fields that a command does not use are ignored.

3.5 Completion
==============

The completion core_cpl_data[79:0] has the fields below.

=========  ==========  ==============================================================
Bits       Field       Meaning
=========  ==========  ==============================================================
63:0       value       old value of an atomic, else 0
71:64      command id  from the command
73:72      kind        0 atomic result, 1 fence done, 2 error (timeout or status 1)
77:74      counter     from the command
79:78      reserved    0
=========  ==========  ==============================================================

----------------------------------------------------------------------------
4 Engine
----------------------------------------------------------------------------

4.1 Units
=========

The engine contains six units and the wrappers listed in the table below.

=====================  ==================  ==========================================================
Module                 Instance            Function
=====================  ==================  ==========================================================
rae_cmd_queue          u_cmd_queue         in-order command queue, fence wait
rae_packetizer         u_packetizer        request packets and response packets for served requests
rae_tracker            u_tracker           tag table, match array, counters, generation check,
                                           timeout
rae_atomic_unit        u_atomic            read-modify-write of atomics and partial core writes
rae_ls_arbiter         u_ls_arbiter        per-bank arbitration of the local store
rae_skid_buffer        u_skid              inbound FIFOs, credits, class arbitration, link registers
rae_local_store        u_local_store       four banks (u_bank0 to u_bank3, rae_sram_256x128)
rae_sram_64x64         u_table0, u_table1  tracker table, inside u_tracker
rae_match_array        u_match             match array, inside u_tracker
rae_reset_sync         u_reset_sync        the engine's reset synchronizer
=====================  ==================  ==========================================================

rae_clock_gate wraps the clock gates and rae_sync the single-bit crossings. Small
common modules (FIFOs, round-robin arbiters) have one file each.

4.2 Request pipeline
====================

With an idle engine and no contention, a one-line GET advances one stage per clock
edge, counted from the edge that completes its command handshake.

=====  ================================================================================
Edge   Action
=====  ================================================================================
0      command enters the command queue
1      queue head decoded, free tag chosen, match key registered (two copies)
2      key compared with every entry
3      match results reduced, entry written to both tables, counter incremented,
       head flit assembled
4      head flit loaded into the link_out register (ENGINE_ISSUE_CYCLES = 4)
=====  ================================================================================

A PUT reads its first line from the local store in the cycle after edge 1, so its data
flits follow the head without a gap. A 64-byte put leaves link_out in 9 consecutive
cycles, head to tail.

4.3 Target pipeline
===================

A remote GET of one line advances as follows, counted from the edge that loads its
head into the link_in register.

=====  ================================================================================
Edge   Action
=====  ================================================================================
0      head in the link_in register
1      head written to the inbound request FIFO
2      head popped and decoded into the target request register
3      bank captures the read
4      line in the read data register
5      response staged at the class arbiter
6      GET_DATA head loaded into the link_out register (ENGINE_TURN_CYCLES = 6)
=====  ================================================================================

Reads of a multi-line GET are spaced two cycles apart, one per two data flits, so the
GET_DATA packet leaves without a gap.

4.4 Atomic unit
===============

The atomic unit performs every read-modify-write on the local store, the incoming
atomics and the core's partial writes. An operation reads its line in bank cycle t,
computes in cycle t+1 and writes in cycle t+2. The compute path runs from the bank's
rd_out through the forwarding multiplexer, the word select and a 64-bit adder, compare
or byte merge into a 128-bit result register, which drives wd_in in the next cycle.

Two operations are in flight at most, so a stream uses its bank in the order read,
read, write, write, and the unit retires one incoming atomic every two cycles. The
second read of such a pair returns the line before the first write. The result
register therefore holds the whole line together with its bank and row, and the read
of any read-modify-write that follows on the same bank row takes the line from the
result register, not from rd_out. This covers atomics on the same word and on the
other word of the line, and partial writes (design review R1). A read that comes after
the write has been performed reads the bank.

4.5 Local-store arbiter
=======================

Each bank performs one access per cycle. Requesters are the core port, the atomic unit,
returning response data (GET_DATA lines for this engine's gets), the target's PUT
writes and the packetizer's reads (outgoing put data and served GETs). The policy is
as follows.

1. A core request is registered when it is accepted and owns its bank in the next
   cycle, so its read data come at a fixed latency. core_ls_ready is set one cycle
   ahead and does not depend on core_ls_valid or core_ls_addr in the same cycle.
2. core_ls_ready is withheld while a read-modify-write could still be open when the
   core reaches its bank (a read-modify-write read in this cycle, or a partial core
   write being accepted), while the atomic unit is requesting, and after three core
   accesses in a row while remote traffic waits.
3. A core that has waited two cycles stops new read-modify-write reads, so a request
   held valid is accepted at the latest in its fourth cycle. The core therefore has at
   least a quarter of its bank.
4. The write of a read-modify-write always takes its slot, two cycles after its read.
5. Remote requests use the banks that the core leaves, by fixed priority: returning
   response data, then PUT writes, then packetizer reads. The atomic unit and this
   group take turns on a bank that both want.
6. Plain writes (returning response data and PUT writes) wait while a read-modify-write
   is open on their bank. Packetizer reads do not wait, and read the line from before
   the read-modify-write (section 2.4).

The testbench checks acceptance in the fourth cycle beside a stream of remote atomics
and within 8 cycles in every other case, together with the ordering rules.

The target decodes remote requests one at a time, in arrival order. The lines of a
served GET are read by the packetizer when it sends GET_DATA, so a PUT or atomic that
arrived later can be applied first (section 2.2). Response data has priority over
requests because every response must be sunk for the deadlock argument of section 5.2.

4.6 Tracker
===========

The tracker has one entry per tag, TABLE_DEPTH entries in all. An entry holds the
destination tile, remote address, local line, length, opcode, counter, command id and
age. The addressing fields and the completion fields are kept in the two 64x64 table
SRAMs (one row per tag in each), and the valid bits, ages and quarantine bits in flops.
Free tags come from a free list. When a request takes its tag, the lowest tag then free
is set aside for the next request (with none free, the lowest of the first tags to
become free).

The match array holds the key (destination tile, remote address[13:6]) of every valid
entry that has been sent, 16 bits each. The new request's key is registered in two
copies, each driving half of the entries, because fanout to TABLE_DEPTH comparators is
one of the engine's critical paths. The compare results are reduced in the following
cycle (section 4.2).

A request takes its tag, its counter increment and its age, and an atomic its
completion reservation, at edge 3 of section 4.2 with the result of its compare, also
when an older matching entry holds it back. Its entry starts ageing then (section 4.7).
A request that cannot be sent then,
because an older entry matches or the packetizer is still sending the previous
request, stays in the tracker's issue slot. It is sent once every older matching
entry has retired and the packetizer is free. Its key enters the match array when it
is sent, so a held request is compared only with older entries.

Each incoming response is checked against its tag and generation when the tracker
takes its head from the inbound FIFO. A response whose generation differs from
cfg_generation, or whose tag has no valid entry, is dropped whole, and the engine
pulses cfg_stale_drop for one cycle per dropped packet. A response that was on
link_in before cfg_generation changed can therefore still be dropped and counted.

4.7 Entry timeout and tag quarantine
====================================

The spine pulses cfg_timeout_tick once every TIMEOUT cycles (APB register, reset value
1024, minimum 16), in every engine in the same cycle. Each entry has a 2-bit age,
cleared at allocation and incremented by each tick. From the cycle in which the request
is issued to the packetizer until its head flit leaves on link_out, the age stands and
the entry cannot end. The age is cleared again in the cycle after the head leaves, and
from then on each tick increments it, a tick taken at the same edge as the head included
because the engine registers cfg_timeout_tick. An entry that reaches age 3 retires with
an error completion and its counter is decremented. Its tag then stays in quarantine
until the next tick. After that tick the tracker notes the response flits that the
inbound FIFO holds or is taking in (at most 6), and returns the tag to the free list
once they have all been taken and judged. A late response to a retired or quarantined
tag finds no valid entry and is dropped as stale.

A sent request's entry therefore ends in error between 2 and 3 tick periods after its
head left link_out, 2,048 to 3,072 cycles at the reset value, and its tag is free again
at least 1 tick period later, more than 3 tick periods after the head left. A response
that reached link_in by the tick that ends the quarantine is among the flits noted, so
it is dropped as stale whatever waits ahead of it in the inbound FIFO. Flits noted for
an earlier tag are taken first.

A request that the match array holds back ages from its allocation. Once released it
restarts its age when it leaves, and if its entry reaches age 3 while it is still held,
it leaves the issue slot unsent and its error completion is given as for any other
entry. A request that waits in the packetizer for link credits does not age.

The quarantine keeps a late response from being taken for the response of a later
request with the same tag only while every response reaches link_in within three tick
periods of its request's head leaving link_out, the bound given in the Zapatawren-RAE
Interface Specification, section 4.5. That time includes the request's wait in the hub
for router credits. A response that arrives after its entry has ended in error is
dropped as stale.

4.8 Enable and configuration inputs
===================================

cfg_tile_id and cfg_generation come from the spine and are static while cfg_ready is
high. While cfg_ready is low, the engine holds core_cmd_ready low, finishes the commands
it has accepted and keeps serving remote requests. After its own reset the engine
grants no link credits until cfg_ready first rises. It then grants its inbound FIFO
depth, one credit per cycle per class. The local-store port works whatever the state
of cfg_ready once the engine is out of reset.

An engine that receives a packet whose tail has the error bit set abandons it and sends
no response. The lines of a cut PUT that were complete may already be written. A cut
response leaves its entry to time out.

4.9 Size
========

TABLE_DEPTH is set to the value in the accepted range of 48 to 96 that brings the
engine nearest its estimate of 26,000 cells, because throughput does not depend on it.
The depth scales only the tracker, the match array and the free list, about 5,000
cells together at depth 64, so no accepted depth reaches the estimate. Depth 48 is the
nearest, and the engine's default. The synthesized sizes of run rae_engine-synth-1 are
given below (SRAMs included in the area).

===========  ========  ==================
TABLE_DEPTH  Cells     Cell area (um2)
===========  ========  ==================
64           44,061    11,489
48           42,001    11,117
===========  ========  ==================

The engine is therefore about 16,000 cells (62%) above its estimate. The difference
lies mainly in three places, whose counts at depth 64 are given below.

==========================  ===========  ================================================
Module                      Own cells    Cause
==========================  ===========  ================================================
rae_packetizer              8,302        put-data prefetch, a whole 64-byte put is read
                                         before its head leaves
rae_fifo (5 instances)      7,544        enable multiplexers on the entries of the engine
                                         FIFOs
rae_ls_arbiter              6,597        staging registers of the write sources and the
                                         core port
==========================  ===========  ================================================

The estimate is not met. The engine's limits set its cell count at 52,000, twice the
estimate, and the sign-off size check allows 1.5 times that, 78,000 cells. The engine
synthesized for the last clean run (make-signoff-2) has 42,784 cells at depth 48.
Nothing was removed or added to move the count.

----------------------------------------------------------------------------
5 Spine
----------------------------------------------------------------------------

5.1 Hub
=======

The hub (u_hub) has nine ports, the eight engine links and the network port, each with
a request and a response class. Every input has one FIFO per class, 4 entries deep from
an engine and 8 deep from the network port (section 8). FIFO entries are written
through rae_clock_gate clock gates. The route of a packet is decided when its head is
written and held for the rest of the packet. Only its kind (engine, network or drop) is
stored with the flit, because the engine index is part of every flit's destination.

A flit crosses the hub in two registered stages.

* Grant stage. Every FIFO presents registered head state (a one-hot request over the
  outputs with valid folded in, a drop flag and the tail flag). Every output has a
  round-robin arbiter per class, which holds the output for one input until the tail
  flit, and a class arbiter. The winner is loaded into a grant register, one-hot over
  the 18 sources (16 at the network output), and its FIFO is popped at the same edge.
* Data stage. The grant register selects the popped entry through a one-hot AND-OR
  multiplexer into the output register. A full FIFO takes no write, so the popped entry
  cannot be written again before the edge that loads it into the output register.

A credit pulse from the downstream buffer counts toward a grant in the cycle in which
it is seen, as well as in the credit counter. The network port registers the router's
pulses, and the network output takes them as they arrive from the port, so that the
router's loop keeps its length although the flit reaches the output register one edge
after its grant. An engine's pulses cross up to 230 um of the band into the output
arbitration, and in the first routed cluster that path, with the arbitration, the pop
and the head registers behind it, missed setup by 208.8 ps (run make-signoff-1). An
engine output therefore registers the pulse first, which adds one edge to the engine's
loop, and the engine's inbound FIFOs are one entry deeper (section 8). A flit granted toward the network port is sent only if the link was up in
every cycle from its grant to the net_out edge.

The grant stage's longest paths run from one FIFO's head registers through an output's
arbiter and the OR of up to nine grants into another FIFO's pop, and from the pop into
that FIFO's head, count and pointer registers. Both outcomes of the pop are prepared
from registers and the write, and the pop selects between them in a select block of its
own (rae_hub_select), the last gate ahead of those registers. Synthesis maps each module
on its own with every input early: merged into the FIFO's logic, the pop stood six gates
from the head registers, and the path missed setup by 24.4 ps at SS (run
rae_cluster-route-10). The select block takes 778 cells over the 18 FIFOs, and the FIFOs
14 fewer. Yosys proves the FIFO with the select equivalent to the one without it, at 4
and 8 entries, and with it the cluster's sign-off met setup at SS by 2.6 ps (run
rae_cluster-route-11).

The single-stage hub of the first placement put arbitration and the 18:1 data
multiplexer in one cycle across the 217 um wide hub, and missed 1 GHz by 1.02 ns (run
rae_cluster-place-1, design review R22). The grant stage adds one edge to each
direction (section 9.1).

5.2 Class arbitration on a link
===============================

The same rule applies at every link output, the engine's link_out, each hub output and
net_out. A request packet that has started keeps the output while it has a flit ready
and a credit. A response flit takes the output between request packets, and in any
cycle in which the started request packet has no flit or no credit (design review R3).
Between packets responses go first. A 64-byte put therefore leaves in 9 consecutive
cycles even while the engine serves remote gets.

Deadlock freedom rests on separate buffers and credits per class and on every response
being sunk. An engine issues a request only when it has a tracker entry for its
response, and takes responses whatever the state of its completion queue (section 2.3).

5.3 Routing
===========

A head from an engine whose destination cluster equals the cluster id goes to the
addressed engine of this cluster, the sender included. Any other head from an engine
goes to the network port. A head from the network port whose destination cluster equals
the cluster id goes to the addressed engine. Any other packet from the network port is
dropped whole and counted in DROP_NET, never sent back.

A packet addressed to an engine whose cfg_ready has not risen since that engine's reset
is dropped whole by the hub. This covers the quiet period after a core reset and an
engine that has not been enabled since reset. Without it such a packet would wait at
the head of its FIFO for an engine that grants no credits, block the traffic behind it,
and reach its engine after its requester's tag may have been reused. These drops are
not counted, and the requesters of dropped requests time out.

5.4 Network port
================

The network port block (u_net_port) stands beside the hub's east side and registers every
net_* signal at the port, because the 550 ps budgets leave no time for logic there.
The exception is net_router_up, which also gates the loads of the net_out_valid and
net_in_credit registers, so that neither is set at an edge at which the router's
link-state wire is low. The run from the east edge's pins to its registers is plain
repeated wire, so the block's paths into the hub, which have logic at both ends, stay
short. It drives net_cluster_up high once the spine is out of reset and the first
configuration reload after the reset has arrived, and low while the spine is in reset.

The link is up when net_cluster_up and net_router_up are both high. While it is down,
the port behaves as follows.

* net_in_credit is low in the cycle after every edge at which net_router_up is low,
  so the router holds no credit of the port. Credits on net_out_credit are ignored and
  the count of router credits is cleared.
* Flits on net_in are discarded.
* A packet that was being received from net_in into the hub is closed in each class by
  an inserted error tail, written as soon as the FIFO has a free entry.
* Packets that the hub sends toward the port are accepted and discarded whole, and
  net_out_valid stays low. Their requesters time out.

When the link comes up, the port grants the router one credit per cycle per class for
every free entry of its input FIFO, after any pending error tail has been written, and
afterwards one for every entry freed. The router's side, and the cycles from which
net_out_valid and net_in_credit are low, are specified in the Zapatawren-RAE Interface
Specification, section 4.

5.5 APB block
=============

The APB block (u_apb) at the west end holds the registers of the Zapatawren-RAE
Interface Specification, section 3. Its apb_pclk side has its own reset synchronizer.
Configuration reaches the clk domain by a four-phase request and acknowledge handshake
whose source data registers have no reset and are loaded only while the handshake is
idle. A reload carries the cluster id, the engine enables, TIMEOUT and the generation.
It is started after every write to CLUSTER_ID, ENGINE_ENABLE or TIMEOUT, after every
core reset (at the request of the clk side) and after every APB reset. A write during a
reload starts another reload when the first has finished.

Drop counts travel the other way. The clk side accumulates drops since the last
transfer and hands the increment to the APB side by the same kind of handshake, where
it is added to the 16-bit saturating counters.

5.6 Size
========

The spine was estimated at 16,000 cells, and at about 21,000 after the hub was sized
(19,000 with 4-entry network FIFOs). The RTL placed in run rae_cluster-place-1
synthesizes to 33,914 cells, by module as given below.

=====================================  ===========
Module                                 Own cells
=====================================  ===========
rae_hub_fifo (18 instances)            13,634
rae_hub_output (9 instances)           14,796
rae_hub, routing and credits           2,229
rae_rr_arbiter (18 instances)          946
rae_apb_regs and rae_apb_config        1,605
rae_net_port                           552
clock gates, synchronizers, others     152
total                                  33,914
=====================================  ===========

The difference from the estimate has three causes. The FIFO entries were 84 bits wide
(the 75 stored flit bits and a 9-bit route), not 80, in 16 x 4 + 2 x 8 = 80 entries,
6,720 flops. The network FIFOs are 8 deep for the router's credit loop (section 8), not
4. The outputs (crossbar, output registers and credit counters) and their arbiters take
15,742 cells against about 8,200 estimated. Port buffers and repeaters add to the count
at layout. Clock-gated FIFO
entries still avoid about 6,700 enable multiplexers.

The two-stage hub (section 5.1) stores a 2-bit route kind instead of the 9-bit route,
which makes each entry 77 bits wide. With it and the reset stages of section 7.2 the
spine synthesizes to 31,415 cells (run rae_cluster-route-7), about twice the estimate,
which is not met. The cluster's limits set the spine's cell count at 32,000, twice the
estimate, and the sign-off size check allows 1.5 times that, 48,000 cells.

----------------------------------------------------------------------------
6 Memories and wrappers
----------------------------------------------------------------------------

Every macro, clock gate and synchronizer is instantiated through a wrapper, listed in
the table below.

=================  ===========================  ==================================================
Wrapper            Cell or macro                Use
=================  ===========================  ==================================================
rae_sram_256x128   fakeram_256x128              local-store bank, single port, no write mask
rae_sram_64x64     fakeregfile_64x64            tracker table, one read and one write port, mask
                                                tied high
rae_clock_gate     ICGx1_ASAP7_75t_R            hub FIFO entries and wide enable registers, test
                                                enable on scan_en
rae_reset_sync     three flops, no reset        one per partition and per clock
rae_reset_stage    one flop, no reset           the spine's reset, one per block
rae_sync           two flops, no reset          single-bit crossings
=================  ===========================  ==================================================

The SRAM timing figures used by this design are given below. Both macros have a
typical view only (25 C, 0.7 V).

==========================  ==================  ===========  ===========
Figure                      Typical view        SS (+10%)    FF (-10%)
==========================  ==================  ===========  ===========
clock to rd_out/rdata_out   218 ps              240 ps       196 ps
setup of inputs             50 ps               55 ps        45 ps
hold of inputs              50 ps               55 ps        45 ps
==========================  ==================  ===========  ===========

The typical view is used at every corner with a 10% derate, late at SS and early at FF,
in place of the 5% applied to cells and nets. Figures that rest on these views are
estimates. A read of the row being written in the same cycle returns the old contents
in the table SRAM, and the local-store bank performs one access per cycle.

----------------------------------------------------------------------------
7 Clocking and resets
----------------------------------------------------------------------------

7.1 Clocks and modes
====================

The design has two clocks and two modes.

===========  ================================  ============  ============  ==========================
Clock        Logic                             func          shift         Relation
===========  ================================  ============  ============  ==========================
clk          engines, hub, network port        1.000 ns      10 ns         asynchronous to apb_pclk
apb_pclk     APB register block                10 ns         10 ns         asynchronous to clk
===========  ================================  ============  ============  ==========================

In mode func scan_en is 0. In mode shift scan_en is 1 and both clocks run at 10 ns. The
design has full scan and clock gating.

7.2 Reset synchronizers
=======================

rst_n (core domain) and apb_presetn (APB domain) are asynchronous and active low at the
ports. Each engine, the spine's clk logic and the APB block have their own rae_reset_sync,
three flops without asynchronous clear, so that both assertion and release follow the
clock. Its output is a synchronous reset for every other flop, through one register stage
in the spine (below). A reset asserted
asynchronously would reach the D inputs of running flops, such as the net_out_valid and
net_cluster_up registers, within their setup and hold window while the router runs.

The internal reset therefore starts 3 edges after the port falls (4 if the first stage
resolves late) and ends 3 or 4 edges after the port rises. The engines run normally
during the first 3 cycles of a port reset, and stay in reset for 3 cycles after the
port is released. Every ready and credit output is low while the logic behind it is in
reset.

The spine's registers are spread over the whole band, about 760 um. The synchronizer's
output therefore drives one rae_reset_stage register per block,
listed below, and each stage register resets only its own block. Each stage is placed
with its block, so the run across the band is a register-to-register path of its own.
The spine's registers thus enter and leave reset one edge after the engines' (4 edges
after the port, 5 if the first stage resolves late). Every engine therefore enters reset
one edge before the hub and leaves it one edge before the hub, and never after it
(design review R11, R24). The synchronizer itself is placed with the hub, so that its
runs to the two end blocks are half the band each (design review R23). The stages are
listed in the table below.

==========================  ======  ==========================================================
Block                       Stages  Registers reset
==========================  ======  ==========================================================
hub input                   9       FIFO pointers, counts and head, credit owed and credit
                                    register, the network input's drop register
hub output                  9       lock, last grant, grant stage, out_valid, credit counters,
                                    the network output's link state, open and drop registers
network port                1       port registers, link state, router credits
APB block, clk side         1       configuration copies, tick, drop counters
==========================  ======  ==========================================================

7.3 Minimum reset lengths
=========================

A port reset of N cycles resets the logic on at least N-1 edges. The clear time below
is the number of edges that the internal reset must act on.

===========  ===================================================  ======  ========  =========
Reset        Longest chain to clear                               Clear   N needed  Specified
===========  ===================================================  ======  ========  =========
rst_n        two-flop crossing synchronizer, the handshake        4       5         9 cycles
             register behind it, one edge of margin
apb_presetn  two-flop crossing synchronizer, the handshake        3       4         4 cycles
             register behind it
===========  ===================================================  ======  ========  =========

rst_n must be low for at least 9 clk cycles. This is the 5 edges of the table, with one
cycle of margin for each synchronizer stage and one for the spine's reset stage. A
register stage delays the reset but does not shorten it. Its cost is an ordering
condition: the spine must enter reset before the engines leave it, or an engine samples
the spine's old cfg_ready and grants credits before the quiet period. That needs a port
reset of at least 3 cycles (2 if the first stage resolves early), and the 9 cycles
cover it (design review R24). apb_presetn must be low for at least 4 apb_pclk cycles.
The testbench applies exactly these lengths.

7.4 Core reset alone
====================

A core reset clears the engines, the hub and the network port. Configuration copies,
credit counters, tracker entries, counters and queues return to their reset state.
net_cluster_up falls, so the router treats the link as down. The local store keeps its
contents except that an access in progress may be lost whole. The APB block keeps
running, and APB accesses during a core reset complete normally. Writes are held in the
registers and reach the core domain with the reload after the reset. STATUS reads
reload done 0 and net_cluster_up 0 until then.

After the reset ends, the spine requests a reload. The APB block advances the
generation by one (modulo 4) and sends the reload. The spine then drives
net_cluster_up high, starts the timeout tick and keeps every cfg_ready low for a quiet
period of 6 ticks (6,144 cycles at the reset value). Each tick comes at the TIMEOUT in
force, so a TIMEOUT written during the quiet period sets the period of the ticks still
to come (Zapatawren-RAE Interface Specification, section 5.4, rule C5). cfg_ready then
rises for each enabled engine, which grants its initial credits and raises
core_cmd_ready.

The hub drops packets for the engines during the quiet period (section 5.3). This
keeps a response from before the reset away from the new tracker entries only if the
quiet period lasts the response's round trip, so the rule that TIMEOUT is above one
third of the worst round trip (Protocol models, section 7.2) holds during the quiet
period too. After an APB reset, which returns TIMEOUT to 1024, TIMEOUT must therefore
be written during the core reset or within the first tick period after the reload.
With TIMEOUT 4096 before both resets and 1024 through the quiet period after them, for
example, a response returned 6,506 cycles after its request retires the new entry of
the same tag and generation with its data.

7.5 APB reset alone
===================

An APB reset returns every register to its reset value (cluster id 0, all engines
disabled, TIMEOUT 1024, generation 0, counters 0). The core domain keeps its
configuration during the reset. apb_pready is low while the APB block is in reset, so
no APB transfer completes then. After the reset the APB block sends a reload, which
disables every engine (cfg_ready low) and carries generation 0 and cluster id 0.
Accepted commands finish and remote requests are still served. Commands accepted before
the reload and sent after it are routed by cluster id 0 and carry cluster 0 in their
source tile, as do the responses that the engines send after it. If the generation has
changed, responses to requests issued before the reload are dropped as stale, so those
operations end in error by timeout. A handshake that the reset interrupts ends cleanly,
because its source data have no reset and the clk side sees the request fall.

7.6 Both resets
===============

When both resets are applied, in either order or together, each domain leaves reset on
its own. The reload waits until both are out of reset. The generation then comes out
as 1 every time, the same as after any earlier double reset, which is why the quiet
period of section 7.4 follows every core reset.

----------------------------------------------------------------------------
8 Credit loops
----------------------------------------------------------------------------

Every credit buffer is as deep as the credit loop that it serves, counted register by
register from the edge that sends a flit to the first edge that can send another flit
on the credit for the same entry. Senders start from zero credits after reset. Each
receiver grants its depth one credit per cycle per class after its reset (the engine
after cfg_ready first rises, the hub to an engine once that engine's cfg_ready has
risen, the network port once the link is up). A credit is a
one-cycle pulse on bit c of a credit port. No link has a station (design
review R2).

The loop from an engine to a hub input (depth 4) runs as follows.

=====  =====================================================================
Edge   Register
=====  =====================================================================
0      flit loaded into the engine's link_out register, credit counter -1
1      flit written to the hub input FIFO, head registers loaded
2      hub grant register loaded and entry popped, hub credit register set
3      engine's link_out_credit input register set
4      next flit on that credit loaded into link_out (the pulse is spent in
       the cycle it is seen)
=====  =====================================================================

The loop from a hub output to an engine's inbound FIFO (depth 6) runs as follows.

=====  =====================================================================
Edge   Register
=====  =====================================================================
0      hub grant register loaded, hub credit counter -1
1      flit loaded into the hub output register
2      flit in the engine's link_in register
3      flit written to the inbound FIFO
4      flit popped, link_in_credit register set
5      the pulse in the hub output's credit register
6      next grant on that credit, the pulse taken in the cycle it is seen
=====  =====================================================================

The credit register at the hub keeps the band's wire and the arbitration in separate
cycles. Waiting for the counter to count the pulse as well would make this loop 7
edges long against 6 entries, and limit an engine's inbound rate to 6 flits in 7
cycles.

The loop from the router into the network input FIFO (depth 8) includes the router's
turnaround of at most 3 cycles, from the edge at which it samples a credit to the edge
at which it drives the flit that the credit allows.

=====  =====================================================================
Edge   Register
=====  =====================================================================
0      router drives the flit on net_in
1      flit in the net_in port register
2      flit written to the hub input FIFO (about 380 um run)
3      hub grant register loaded and entry popped, FIFO count -1
4      net_in_credit port register set
5      router samples the credit
8      router drives the next flit on that credit (turnaround 3)
=====  =====================================================================

Each loop is as long as its buffer, so each path sustains one flit per cycle per class
and a 64-byte put leaves in 9 cycles. The hub's pop stays in the grant stage, so the
data stage adds no edge to any loop. A station on any link would add two edges to its
loop. With 4 credits a put would then leave in cycles 0 to 3, 6 to 9 and 12 (13 cycles
against 9), and the engine's inbound FIFOs are frozen in the hardened netlist before
routing.

In the other direction the cluster samples net_out_credit at edge k, the hub's grant
register takes the pulse at k+1, the hub output register loads at k+2 and net_out at
k+3. The cluster's turnaround is therefore 3 cycles, which the router's input buffer
must cover.

----------------------------------------------------------------------------
9 Latency
----------------------------------------------------------------------------

9.1 Definitions
===============

The contention-free latencies through the spine are given below. Both are within the
requirement of at most 5 and the same for every engine, because every engine link has
the same registers.

=========  ====================================================================  ======
Path       Registers                                                             Edges
=========  ====================================================================  ======
outbound   engine link_out register, hub input FIFO, hub grant register, hub     4
           output register, net_out register
inbound    net_in register, hub input FIFO, hub grant register, hub output       5
           register, engine link_in register
=========  ====================================================================  ======

Outbound counts edges from the edge that loads the flit into link_out to the edge that
loads it into net_out. Inbound counts edges from the edge at which the router drives
the flit on net_in to the edge that loads it into the engine's link_in register.

The engine adds the two constants below, measured with an idle engine and no
contention.

====================  =====  ======================================================================
Constant              Value  From, to
====================  =====  ======================================================================
ENGINE_ISSUE_CYCLES   4      edge completing the core_cmd handshake of a one-line GET, edge loading
                             its head into link_out
ENGINE_TURN_CYCLES    6      edge loading a one-line GET head into link_in, edge loading the
                             GET_DATA head into link_out
====================  =====  ======================================================================

The local-store port returns read data with a latency of 3. core_ls_rvalid and
core_ls_rdata are loaded into the engine's output registers at the third edge after
the edge that accepted the read, so the core samples them at the fourth.

9.2 Measurement at the ports
============================

The testbench cannot see the link registers, so it measures at the cluster ports and
subtracts the engine constants.

================================  =============================================  ==============
Figure                            Measured at the ports                          Expected
================================  =============================================  ==============
outbound_latency_cycles           core_cmd handshake edge to the edge loading    8 - 4 = 4
                                  the GET head into net_out, minus
                                  ENGINE_ISSUE_CYCLES
inbound_latency_cycles            edge driving a GET head on net_in to the edge  15 - 6 - 4 = 5
                                  loading the GET_DATA head into net_out, minus
                                  ENGINE_TURN_CYCLES and the outbound 4
latency_spread_cycles             worst minus best engine, larger direction      0
put_cycles                        head to tail of a 64-byte put at net_out,      9
                                  inclusive
faa_interval_cycles               mean cycles per ATOMIC_DATA head at net_out    2.0
                                  over at least 64 FAA to distinct addresses
faa_same_address_interval_cycles  the same, all to one address                   2.0
================================  =============================================  ==============

Each figure is taken for every engine alone, with no other traffic, and the worst
engine is reported. The put figure equals the put's length at link_out, because the
hub and the port pass one flit per cycle without a gap and the router model holds
enough credits. The fetch-and-add figures use a stream from the router into one engine
at a time, with the router at its 3-cycle turnaround. The run then loads every engine
at once for power. The workload run (test=workload) prints each figure on a FIGURE
line. With the two-stage hub it measures every figure at its expected value: put 9,
fetch-and-add intervals 2.00 and 2.00, latencies 4 and 5, spread 0.

----------------------------------------------------------------------------
10 Floorplan and physical plan
----------------------------------------------------------------------------

10.1 Engine outline
===================

Utilization is judged on the final layout, as cells, taps and macros over the core
area, with a target of 54%. Cell area grows by about 15% from the scan netlist to the
routed layout, so the outline is sized for routed area. The outline was derived in run
rae_engine-place-1 from the first synthesis at TABLE_DEPTH 64, as given below.

==========================================  ==============================
Quantity                                    Value
==========================================  ==============================
cells at synthesis (TABLE_DEPTH 64)         44,061
standard-cell area                          5,526 um2
scan flop swap                              +519 um2
routed cell area (+15%)                     about 6,950 um2
SRAM area                                   6,086 um2
outline                                     193 x 126.9 um
core area (inset 1.08 um in x, 0.54 in y)   190.8 x 125.8 um, 24,011 um2
utilization at routing                      54.4%
utilization at placement                    50.9%
==========================================  ==============================

The width keeps the cluster at 2.5 to 1 (section 10.4). The height of 126.9 um is 470
rows of 0.27 um. An even row count puts the same rail at the top and bottom edges, so
the rows map onto themselves under MX. The engine's track offsets are set from the
height so that the tracks are symmetric about the middle of the outline.

At TABLE_DEPTH 48 the engine is about 2,000 cells smaller, and its placement (the
database of run rae_engine-backend-1) fills 49.2% of the core, so routing will end
below the 54% target. The outline is corrected at RTL freeze (design review R8).

10.2 Bank arrangement
=====================

In the engine's own frame the link edge is south and the core edge north. The banks
stand upright (84 um tall) in two back-to-back pairs, so that the pin edge of each bank
faces a logic column. The two table SRAMs stand back to back in the middle of the centre
column, just above the link strip. The macros are placed as given below (lower-left and
upper-right corners in the engine's frame).

=========  =====================  ======  =====================  ======================
Macro      Instance               Orient  x (um)                 y (um)
=========  =====================  ======  =====================  ======================
B0         u_local_store.u_bank0  R0      35.100 to 51.820       24.534 to 108.534
B1         u_local_store.u_bank1  MY      51.840 to 68.560       24.534 to 108.534
B2         u_local_store.u_bank2  R0      124.524 to 141.244     24.534 to 108.534
B3         u_local_store.u_bank3  MY      141.264 to 157.984     24.534 to 108.534
T0         u_tracker.u_table0     R0      88.182 to 96.542       24.534 to 52.534
T1         u_tracker.u_table1     MY      96.552 to 104.912      24.534 to 52.534
=========  =====================  ======  =====================  ======================

This leaves three logic columns, L0 (34.0 um) west of B0, L1 (56.0 um) between B1 and
B2, and L2 (33.9 um) east of B3, a south strip of 24 um for the link logic and a north
strip of 17.8 um for the core port registers. Macros have a 2 um halo, in which rows are
cut. Each macro's y position puts its M4 pins on the engine's M4 tracks. The macros
block M1 to M4 and have their pins and power on M4.

10.3 Pins
=========

Every engine pin is on M5, in bus order and centred on its edge. The core_* pins (498)
are on the north edge at 0.240 um pitch. The link_* (166), clk, rst_n, cfg_* (13) and
scan_* (9) pins are on the south edge at 0.192 um pitch, about 36 um wide. MX keeps the
x position of every pin, so the north and south rows present their links to the spine
in the same order.

10.4 Cluster layout
===================

The cluster die is 798.2 x 318.6 um (2.5 to 1), as placed in run rae_cluster-place-1.
Engines 0 to 3 form the north row in R0 and engines 4 to 7 the south row in MX, engine
i+4 below engine i, so every link edge faces the spine and every core edge faces the
outside. Engine origins lie on a 0.432 um grid in x (site and M5 track), which MX
leaves alone, and on row pairs (0.54 um) in y. The positions are given below.

============  ====================================  ==========================================
Item          Position (um)                         Note
============  ====================================  ==========================================
columns       x = 5.184, 203.472, 401.760, 600.048  193 wide, plain 5.288 um channels (at most
                                                    10 allowed)
south row     y = 5.4 to 132.3                      engines 4 to 7, MX
spine band    y = 132.3 to 186.3                    54 um
north row     y = 186.3 to 313.2                    engines 0 to 3, R0
margins       5.184 east and west, 5.4 north and    port buffers, joins from cluster to engine
              south                                 pins
============  ====================================  ==========================================

The spine band holds three fences, the APB block at the west end (x = 1.08 to
21.38 um), the hub at the centre of the die (x = 288.3 to 470.1 um) and the network port
block 10 um east of the hub (x = 480.1 to 500.5 um, run rae_cluster-route-7). Each fence spans the band's rows and is as
wide as its cells need at 50% fill (55% for the hub). Clock and repair buffers stay
outside the fences. Rows stop 1.08 um short of every engine, and rows shorter than
4 um are dropped, so the channels and the east and west margins are plain routing
channels.

Cluster pins are placed as follows.

* core_* on M5 on the north and south edges, straight over their engine pins.
* net_* on M4 on the east edge, centred on the band, at 0.192 um pitch.
* apb_*, scan_in[36] and scan_out[36] on M4 on the west edge, centred on the band.
* Each engine's scan_* pins on M5 at the mouth of the channel on its outer side (west
  for columns 0 and 1, east for 2 and 3), on its core edge.
* clk and rst_n on M5 on the south edge at the southwest corner, beside engine 4's scan
  pins.
* scan_en and the spine chains 32 to 35 at the north mouth of the channel east of
  column 1.

scan_* pins run at 10 ns, so their distance to the chains does not matter.

10.5 Channels, wiring and bus plan
==================================

Links run in the spine band on M4 and M6, north-row links in the upper half and
south-row links in the lower half. The top routes over engines on M7 only, and no
signal feeds through an engine. East of the hub the links of engines 2, 3, 6 and 7
(4 x 166 wires) and the hub-to-port run (168) give about 830 wires, 16 per um of the
band or 43% of its M4 and M6 tracks.

The bus plan is given below. Lengths are Manhattan estimates from the engine's link
pins, at the middle of the engine's south edge, to the centre of the hub. Repeater
counts are planned. No routed slack exists yet, because the cluster has not been
routed.

=====================  ==============  ======  ========  =========  ======  ===================
Link                   Length (um)     Layer   Stations  Repeaters  Cycles  Routed worst slack
=====================  ==============  ======  ========  =========  ======  ===================
engine 0, 4 to hub     about 325       M4/M6   0         3          1       not routed
engine 1, 5 to hub     about 125       M4/M6   0         1          1       not routed
engine 2, 6 to hub     about 125       M4/M6   0         1          1       not routed
engine 3, 7 to hub     about 325       M4/M6   0         3          1       not routed
hub to network port    about 390       M4/M6   0         3          1       not routed
=====================  ==============  ======  ========  =========  ======  ===================

With repeaters about every 100 um (about 80 ps per 100 um at SS on M4), the longest run
needs about 0.35 ns of the 1 ns cycle, so no link needs a station. A station would add
two edges to a credit loop (section 8) and to the latencies, so it is a change of plan,
not a flow setting.

10.6 Clock structure and budgets
================================

The clk pin is on the south edge at the southwest corner. The trunk rises on M7 over
engine 4 to the spine, runs east in the spine on M6 with double spacing at the default
width (the kit's width table allows 0.032 or 0.16 um and up on M6) to the centre, and splits as an H-tree into four column taps. Each tap feeds
the clk pins of its two engines, which sit at the centres of their link edges, and the
spine registers nearby. Hub and port registers are tapped at the depth that matches the
engines' internal insertion, and the port registers' arrivals are balanced by
construction, because hold on the near engines' links is tight at FF. The hub's clock
gates that arrive early get delay buffers up to the gates' 90th percentile. The
registers of the APB block and of the network port, at the band's two ends, hang from
local trees (one buffer for each 20 registers) fed from the taps of columns 0 and 3:
on the common register tree the network port drew the tree's root 135 um east of the
hub, whose registers it then reached up to 80 ps late (run rae_cluster-route-5).

The tree stage balances on an estimate that times every clock wire as the trunk's M6,
while the register trees' leaf wires route on M4 and M5. On the extracted layout of run
rae_cluster-route-7 the hub's registers came 47 ps later than that estimate (35 ps past
the engines' own insertion) and the network port's registers, balanced to them at the
tree stage, 77 ps ahead of them. The ECO on the routed database therefore balances the
clock again on the extracted parasitics before its repairs: first the hub's clock
gates, each of which loses or gains the delay buffers in front of its clock pin that
bring its registers' mean nearest the ungated registers' mean; then the spine's delay
chain to the engines' insertion (a late spine loses delay buffers of its own before the
engines gain any); then the APB block's and the network port's chains to the spine's
mean. Without the gates' trim, make-signoff-7's gates came out between 561 and 618 ps
at SS, the latest being those that the tree stage's estimate had given delay buffers,
and the spine's registers spread 66.8 ps in the flat clock session; on the same routed
database the trim brought the flow's figure for the spine's spread at SS from 130.6 to
32.9 ps (run rae_cluster-route-13, before the reroute).

The engines' insertion that the spine is balanced to is the engine's flops' mean
latency with its clk pin driven as the cluster drives it, by a column tap of the trunk
(a BUFx16f in SLVT): the engine's final clock report gives it as the group
flops_at_tap. The engine's constraints drive every input, the clock among them, by a
BUFx4, whose slower edge made the same flops' mean 25.7 ps later at SS (233.1 against
207.4 ps, run rae_cluster-route-13); make-signoff-7's flat clock session read 208 to
210 ps from the engine pins to the flops' mean, and its spine, balanced to 233.1 ps,
stood 32 ps after the engines' flops.

Inside the engine the tree builder runs without obstruction handling, so some of its
branch points fall on the SRAMs. A tree buffer that stands more than 25 um from the
centre of its loads moves beside them, outside every macro's halo, before
legalisation; and the engine's global routes may cross the SRAMs on M6 (M7 joins the
global router's range at no capacity, as at the cluster). Without either, one level-3
clock net went round the banks (320 um of wire) and its 500 flops came 40 ps late: the
flops spread 70.2 ps at SS after routing (run make-signoff-3), and 34.2 ps with both
(run rae_engine-backend-7).

Inside the engine each SRAM has a clock buffer of its own beside its pins. The banks
are fed from the root buffer through a delay chain to 45 ps ahead of the flops' mean,
which gives the atomic loop from rd_out time that the bank inputs can spare. The tables
are fed from the root through a buffer and delay chain of their own up to the flops'
mean: hung from a leaf of the register tree, they drew the registers below that leaf
up to 272 ps, 60 ps past the flops' mean (run rae_engine-backend-6).

The budgets are given below with the figures of run rae_cluster-route-14 (engine
insertion from its final clock report with the clk pin driven by the tap, the engine
pins from the cluster's final clock report, both at SS; total insertion and skew from
the flat clock session over every clk register of both levels, the SRAM clock pins
included; slew at TT from the sign-off of make-signoff-7).

=============================================  =========  =========  ===============
Budget                                         Planned    Limit      route-14, SS
=============================================  =========  =========  ===============
insertion from clk pin to engine clk pins      300 ps                331 to 340 ps
insertion inside the engine (flops' mean)      220 ps                207.5 ps
total insertion                                520 ps     600 ps     589.4 ps
skew across both levels                                   100 ps     108.9 ps
clock-pin slew at typical                                 60 ps      passes
=============================================  =========  =========  ===============

Inside each engine the clk registers spread 74.5 ps at SS in the flat session, most of
it the banks' designed lead over the flops; the engines' earliest pins (engines 1 and
5's banks, 480.5 ps) set the skew's low end. The spine's registers spread 52.1 ps
(537.4 to 589.4 ps): the ECO's full reroute moved them from the 32.9 ps that its trim
read before it, and the latest gate had no delay chain of its own to lose. A late gate
without a chain may therefore skip the tree builder's delay buffer in front of it: on
route-14's final layout the trim with that step read 537.4 to 565.1 ps for the spine (a
session of its own, before any reroute). The same trim at the start of the touch stage
left that stage's incremental route at thousands of violations (run
rae_cluster-touch-2), so only the ECO trims. At TT and FF the flat skew is 70.7 and 63.2 ps and the
latest registers 466.1 and 411.8 ps. make-signoff-7, before the gates' trim and with
the spine aimed at the engine's latency under a BUFx4, read 151.9 ps of skew and
623.1 ps of insertion at SS. The trunk at the next legal width, 0.16 um, routed clean
but gave 335.6 ps to the engine pins against 330.5 ps at the default width (run
rae_cluster-route-8): the trunk's delay lies mostly in its buffers, so the default
width is kept.

10.7 Power grid and IR drop
===========================

The engine grid has M1 and M2 rails, M5 straps (0.12 um wide, 2.7 um pitch) and M6
straps (0.288 um wide, 5.4 um pitch). The M6 straps are the engine's power pins. The
SRAMs' M4 supply bars are crossed by M5 straps of their own at 2.0 um pitch, joined to
the M6 straps, so that a narrow table is fed from several points.

The cluster grid has M1 and M2 rails and M5 straps at 5.4 um pitch. M6 straps stand
only where rows are, one pair in each edge margin and nine at 5.4 um pitch across the
spine band, and the rest of M6 in the band is left to the links. M7 straps (0.544 um
wide, 5.4 um pitch) cross the engines' M6 pins and the band's M6 straps. M8 and M9 straps (1.6 um
wide, 10 um pitch) interleave the two rails at 5 um, and the cluster's power pins are
on M9.

The drop analysis assumes a bump array that the chip must provide. Bumps stand on a
25 um lattice in a checkerboard of VDD and VSS, so the bumps of each rail are 50 um
apart along rows and columns. Each 16 um pad feeds every M9 strap of its rail under it,
at three points 5 um apart. The 3% static IR-drop limit per rail is shared, because the
drops of the two levels add.

===========  ===========  ====================  ==================================================
Level        Share        At TT, 0.70 V         Result
===========  ===========  ====================  ==================================================
rae_engine   1.0%         7 mV                  0.61% at sign-off (rae_engine-backend-1)
rae_cluster  2.0%         14 mV                 1.19% (8.3 mV VDD) at the spine cells and 2.08%
                                                (14.6 mV) at the engines, each drawn at one
                                                node, on the tree database (rae_cluster-ir-1)
total        3.0%         21 mV
===========  ===========  ====================  ==================================================

At the first grid, with M5 and M7 at 10.8 um and five M6 pairs in the band, the
hub's cells dropped 18.1 mV, over the cluster's share, and the grid was made denser.

SRAM power is taken as 4 mW per fakeram_256x128 and 1.5 mW per fakeregfile_64x64
(estimates), 19 mW per engine and 152 mW for the cluster. The sign-off of run
rae_engine-backend-1 reports 55.6 mW for one engine. The cluster's power from the
activity of the workload run has not been analysed yet.

10.8 Threshold voltages
=======================

Cells are LVT, with SLVT only on critical paths and at most 28% of the cells of each
level. After routing, cells with slack move to RVT to recover leakage. The placed
engine of run rae_engine-place-1 has 0.5% SLVT cells.

10.9 Scan chains
================

Scan flops are swapped in at the floorplan, and the chains are stitched after global
placement. The engine has four chains, of 1,778 to 1,779 flops in run
rae_engine-place-1, balanced within 2 flops. The spine has four chains on clk (scan
bits 32 to 35) and one on apb_pclk (bit 36). No chain ends on the first stage of a
synchronizer.

The spine's clk chains are stitched in location order and then take the flops of one
clock net at a time, in the order in which each chain first meets them. In location
order a chain stepped between the hub's free clock and its gated entry clocks at
about 1,500 of its 2,000 hops, and each such hop was a hold path: 4,604 of the tree's
5,176 hold buffers stood on them (run make-signoff-1). Grouped, each chain changes
clock net 28 to 50 times, and the tree needed 515 hold buffers (run
rae_cluster-route-5).

Every scan_out is gated by scan_en at the end of its chain (an AND2 cell), so it reads
0 in mode func, as in the RTL. Without the gate, the stitched engine's chains ended on
data flops without reset, and scan_out was unknown after reset (design review R21).

----------------------------------------------------------------------------
11 Timing constraints
----------------------------------------------------------------------------

11.1 Clocks and derates
=======================

Both levels use the clocks of section 7.1, with 30 ps setup and 8 ps hold uncertainty.
Derates are 5% early and late on cells and nets, and 10% on the SRAM instances, which
have typical views only. Setup and hold are checked at SS and FF, with extracted
parasitics, and power, IR drop and clock slew at TT. scan_en is held at 0 by case
analysis in func and at 1 in shift. Each crossing and each asynchronous reset input
has a max-delay bound without clock latency and no hold check, of 1.0 ns into clk and
10 ns into apb_pclk, with a written reason.

11.2 Port budgets
=================

Budgets count from the mean clock arrival at the port registers. A negative minimum
input delay lets an input change that long before the edge, and a negative minimum
output delay makes an output hold that long after it. Every port budget is given below.

=========  ======  ===================  ===================  ==============================
Ports      Level   Input max / min      Output max / min     Note
=========  ======  ===================  ===================  ==============================
core_*     top     450 / 0 ps           400 / 0 ps           func
core_*     engine  450 / -40 ps         400 / 0 ps           func, hold derived in 11.3
net_*      top     550 / 0 ps           550 / 0 ps           func, registered at the port
apb_*      top     4.0 / 0 ns           4.0 / 0 ns           func
link_*     engine  600 / -40 ps         600 / -40 ps         func, derived in 11.3; the
                                                                engine's constraints hold
                                                                outputs 80 ps (11.3)
cfg_*      engine  800 / 0 ps           600 / -40 ps         func, inputs registered at the
                                                                pins; outputs as link_*
scan_*     top     4.0 / 0 ns           4.0 / 0 ns           shift
scan_*     engine  4.0 / -0.04 ns       4.0 / -0.04 ns       shift, hold derived in 11.3
=========  ======  ===================  ===================  ==============================

No output depends on an input of the same level in the same cycle, so no path crosses
a level from port to port. apb_prdata and apb_pslverr are registered at the edge that
ends the setup phase, and apb_pready comes from a register.

11.3 Engine link budgets in every placement
===========================================

The outside part of a link_* path is the spine's wire between the engine pin and a hub
register. Its worst case is set by the far columns (0 and 3, about 300 um to the hub's
registers), and is estimated below at SS for both directions.

=========================================  ==================  ==================
Item of the outside part                   link_out to hub     hub to link_in
=========================================  ==================  ==================
hub register clock to output               none                about 60 ps
repeated wire, 300 um                      about 260 ps        about 260 ps
hub FIFO entry setup                       about 30 ps         none
clock arrival spread at port registers     50 ps               50 ps
setup uncertainty                          30 ps               30 ps
total                                      about 370 ps        about 400 ps
budget                                     600 ps              600 ps
=========================================  ==================  ==================

The inside part has the 370 ps left by the budget after uncertainty, and uses a
register at the south edge and an output buffer, about 120 ps.

Hold is carried by the engine on both sides of its boundary, so that it does not rest
on the cluster's wires and repairs. The cluster's reference for its core ports is the
mean clock of all its registers, and its hub registers are clocked on either side of an
engine's mean. On the routed cluster of run rae_cluster-route-6 at FF, the engines'
means lay 20.5 to 35.5 ps after the cluster's reference, and the hub's flits reached an
engine up to 15.3 ps before its mean. Every core, link and scan input may therefore
change 40 ps before the engine's mean edge, and every link, configuration and scan
output holds for 40 ps after it, which leaves at least 4.5 ps over the measured skew.
The engine's own hold repair adds the delay inside the partition, where the cluster's
route cannot change it.

The engine's constraints give its link, credit and configuration outputs 40 ps more
than that budget: they hold for 80 ps after the reference pin's edge. In the flat
session of run make-signoff-7 at FF these outputs changed as early as 21.1 ps after
their copy's mean clock (link_out_flit, 21.1 to 23.7 ps on the eight copies; 48 ps
required, the 40 ps budget and the 8 ps hold uncertainty), while the engine's
own timing of the same layout held link_out_flit[66] 13.6 ps over the budget against
its reference pin. The flat session thus reads these outputs 40.5 ps earlier than the
engine does. Two differences between the sessions account for it in part: the engine
times its outputs from one reference register, which the sign-off's helper picks near
the mean of its own measure, while the flat check takes each copy's mean of early and
late latency; and the flat check sets each output's early arrival, with the early
derate along the cluster's trunk and taps, against that mean with no common-path
credit. The budget that the flat check holds the engine to stays 40 ps. The
configuration inputs keep a minimum of 0 ps. They cross the
band from the APB block and arrived at least 20.8 ps after an engine's mean at FF on
the same run, and their 800 ps setup budget leaves about 170 ps inside the engine,
too little for 40 ps of hold delay at FF, which is about twice that at SS (run
rae_engine-backend-5 left 63 ps of hold open at cfg_tile_id with the 40 ps budget).

The hold repair puts its buffers between an output's port buffer and the pin, so that
an RVT BUFx2 hold buffer drove the cluster's wire at most link and configuration
outputs. After its repairs the engine's ECO swaps the cells of the port buffer and the
pin's driver where only single-load buffers lie between them, so that the LVT cell
drives the pin. On the routed engine of run make-signoff-9, with 10 fF on each output,
this raised the outputs' setup slack at SS by 5.6 ps on average and lowered their
hold at FF by at most 1.2 ps (run rae_engine-eco-3).

The core inputs have no register between the cluster port and the engine pin. The
cluster times them from its reference register, late, to the engine pin's clock, early,
and OpenSTA credits no common clock path to an input delay with a reference pin, so
the engine's own setup slack at a core input shrinks by about 72 ps in the cluster:
18 ps of port buffer and wire, 40 ps of derates on the two clock paths and 14 ps of
clock offset after the cluster's clock trim (runs rae_cluster-route-8 and
rae_engine-backend-8). The budget stays 450 ps at both levels; the engine keeps the
difference as headroom inside. Its hold repairs run with the core inputs' setup budget
raised by 75 ps, so that hold delay goes only where a setup path keeps that headroom,
and after routing the hold buffers that the tree stage left in a core input's chain of
buffers, where its setup slack is under the headroom, are taken out before the hold
repair on extracted parasitics. In run rae_engine-backend-9 core_cmd_valid's setup arc
in the SS view fell from 269.0 to 214.2 ps, and core_ls_valid's rose from 218.3 to
227.1 ps: its repair put the hold delay on its own input while the path still had the
headroom, and the reroute and the ECO then took 25 ps more. A core input met setup in
the cluster of run rae_cluster-route-9 with an arc of about 212.5 ps. A headroom of
100 ps (run rae_engine-backend-10) gave 197.4 and 228.9 ps: the hold repair still put
its delay on core_ls_valid's own input, whose long paths share it. The headroom stays
75 ps. On backend-9's final database that input still held by 29.8 ps at FF behind
five hold buffers (186 ps at SS): more hold delay than its budget needs. So the ECO,
on the extracted layout and before its repairs, bypasses each hold buffer on a setup
path from a core input under the headroom, worst path first and from the pin inwards,
where the hold through it at FF, less the buffer's own delay, keeps 15 ps (the hold
margin of 10 ps and 5 ps for the reroute). In run rae_engine-backend-11 it bypassed two
buffers: core_ls_valid's setup inside the engine went from +58.5 to +83.2 ps and its
hold from +29.8 to +18.5 ps at FF, every core input kept the headroom (the worst at
+78.3 ps), and the longest setup arc of a core input in the SS view fell from 227.1 to
208.1 ps.

The configuration inputs run from the APB block at the west end of the band, up to
780 ps at the east engines in the first routed cluster (run make-signoff-1). The
engine registers cfg_tile_id and cfg_generation together with cfg_ready and
cfg_timeout_tick at its pins, so their budget is 800 ps. The four are registered in
the same cycle, and the tile id and generation change only while cfg_ready is low
(section 4.8), so the engine sees them change together. Every engine has the same netlist, abstract and
internal insertion, and its clk pin is fed by a balanced tap, so its registers arrive at
the same time in every copy. MX changes only the y direction and keeps the pin order, and
the outside wire depends on the column, not on the orientation. The budget therefore
holds in every placement when it holds for the far columns, and the flat timing run with
all eight copies checks each placement. Hold relies on the real wire on every link, and
the nearest columns (about 100 um) are checked at FF.

11.4 Drivers and loads
======================

Every input is driven by BUFx4_ASAP7_75t_R, a mid-size driver within the limit of
drive 8, clocks included. Output loads stand for the real neighbour.

===========  ======  =====================  ======  ============================================
Ports        Level   Input driver           Load    Neighbour that the load stands for
===========  ======  =====================  ======  ============================================
core_*       top     BUFx4_ASAP7_75t_R      4 fF    core input buffer behind a 20 um join
net_*        top     BUFx4_ASAP7_75t_R      4 fF    router port register at the abutting edge
apb_*        top     BUFx4_ASAP7_75t_R      10 fF   APB interconnect, about 50 um of wire
scan_*       top     BUFx4_ASAP7_75t_R      10 fF   test access wiring
clk, rst_n   top     BUFx4_ASAP7_75t_R      none    chip clock and reset distribution
core_*       engine  BUFx4_ASAP7_75t_R      2 fF    5 um join and the cluster port buffer
link_*       engine  BUFx4_ASAP7_75t_R      10 fF   first spine repeater behind up to 50 um
cfg_*        engine  BUFx4_ASAP7_75t_R      10 fF   spine register behind up to 50 um
scan_*       engine  BUFx4_ASAP7_75t_R      10 fF   spine scan wiring
===========  ======  =====================  ======  ============================================

The driver of a clock port is left out of the abstract's Liberty views, which are
written from an SDC without it, so that it is not counted twice at the cluster.

----------------------------------------------------------------------------
12 Error handling and counters
----------------------------------------------------------------------------

The design detects the errors below and reports each in one place.

==========================================  ==========================================================
Event                                       Result
==========================================  ==========================================================
entry reaches age 3                         error completion, counter decremented, tag quarantined
response with status 1                      error completion, counter decremented, data discarded
response that does not match its request    error completion, counter decremented, rest of the
                                            packet discarded. A response matches when its source
                                            tile is its request's destination and its opcode
                                            answers the request.
response of another generation or without   packet dropped, cfg_stale_drop pulse, counted in
a valid entry                               DROP_STALE
packet from net_in for another cluster      packet dropped, counted in DROP_NET
packet for an engine not ready since reset  packet dropped by the hub, not counted
packet with an error tail                   abandoned by the engine without a response
APB access to an unmapped offset            reads 0, PSLVERR
APB write to CLUSTER_ID with an engine      ignored, PSLVERR
enabled
==========================================  ==========================================================

DROP_NET and DROP_STALE are 16-bit counters in the APB domain that saturate at 0xFFFF.
A write of any value clears a counter. A core reset loses the drops not yet handed to
the APB side, at most those of one transfer.

----------------------------------------------------------------------------
13 Verification plan
----------------------------------------------------------------------------

13.1 Testbench
==============

One self-checking testbench of rae_cluster (tb/rae_tb.sv, with its cases in
tb/rae_tb_tests.svh and its stimulus in tb/rae_tb_stimulus.sv) stands for the eight
cores and the mesh router. It tests the engine where it stands, in all eight copies.
The reference model tb/rae_ref_model.sv gives the expected completions, returned
values and local-store contents, and the bench compares every completion, every read
and, at the end of each phase, every local store against it. The sign-off
configuration runs the first twelve runs listed below.

=========================================  =====================================================================
Run                                        Covers
=========================================  =====================================================================
test=workload                              router at its 3-cycle turnaround, each engine alone: a 64-byte put,
                                           a one-line get, a get from the router, 66 fetch-and-adds to distinct
                                           addresses and 66 to one address. Prints the six FIGURE lines of
                                           section 9.2, then loads every engine at once for power.
test=traffic +seed=1                       random puts, gets and atomics, remote and loop-back, with fences,
                                           completion back-pressure, 4% error status, router stalls, a
                                           loop-back burst, and packets for another cluster counted in DROP_NET
test=traffic +seed=2 +turnaround=2         the same with another seed and a router turnaround of 2
test=atomics                               back-to-back FAA, SWAP and CAS on both words and on one word of a
                                           line and on neighbouring rows, partial core writes beside an atomic
                                           stream, atomics mixed with puts and gets of the same lines on every
                                           engine, the core's share beside an atomic stream (accepted in its
                                           fourth cycle), no refusal before three core accesses in a row, a
                                           full-line core write raced against one or two atomics at every delay
                                           from 0 to 19 cycles, loop-back atomics, get data and a remote
                                           fetch-and-add meeting on each bank of every engine three times in a
                                           row (the winner alternates), atomics from three engines and the
                                           router on one word of every engine, a router put against core reads
                                           and a write of one line at 24 delays, a router get and a put of the
                                           same block from another source at 16 gaps, get data against a core
                                           write at 16 offsets, core writes just ahead of a put of the same
                                           line (Interface Specification, section 5.1), and length 0 in the
                                           PUT_ACKs of router puts of 1 to 4 lines and in the heads of atomics
                                           whose command gives a length of 1 to 3
test=backpressure                          router at its 3-cycle turnaround, responses backing up while the
                                           router stops draining for 400 cycles, gets with an atomic and a put
                                           right behind them, credits returned late and in bursts
test=put_during_gets                       each engine serves 12 remote gets while it sends two puts and a get.
                                           Each put must leave net_out in 9 cycles, and no request packet may
                                           stretch while the router holds credit (design review R3).
test=registers                             reset values, generation 1 after both resets at power-up, engines
                                           closed until enabled with the hub dropping their requests, CLUSTER_ID
                                           refusal, field widths, TIMEOUT minimum, writes to read-only
                                           registers, unmapped offsets, link state in STATUS, DROP_NET count and
                                           clear, traffic under a new cluster id, engines 4 to 7 disabled and
                                           enabled again in traffic, TIMEOUT lowered from 1024 to 16 while
                                           entries wait for responses
test=timeout                               an engine never enabled (its packets dropped at the hub, uncounted,
                                           no other traffic blocked), every tag holding a later request to its
                                           block, every tag timing out with a second request waiting for each,
                                           timeouts and quarantine at TIMEOUT 16 and 64, late responses dropped
                                           and counted in DROP_STALE, a response whose entry times out between
                                           its head and its data, each of the 48 tags of every engine answered
                                           exactly on its expiry tick and then after it, a put held behind an
                                           unanswered get to its block (3 to 90 cycles behind it, then a fence)
                                           that ends in error with the get without being sent, the same put
                                           released 64 to 92 cycles ahead of the get's expiry tick and ending in
                                           error on the third tick after it left, a get released just ahead of
                                           the tick on which it reaches age 3 and answered about 330 cycles
                                           after it left (it completes, and four later gets pass over its tag),
                                           and PUT_ACKs from 4 cycles before to 3 after the last one that
                                           completes its put, each completing it or counted in DROP_STALE
test=link_drop                             link lost half way through a put from the router (error tail) and
                                           through get data (the get ends in error), loop-back traffic during
                                           the outage, a long outage (768 cycles at TIMEOUT 64) with requests
                                           waiting, traffic afterwards, and net_router_up low for one edge at
                                           each edge of a 64-byte put and of a swap to another cluster (no flit
                                           of a cut packet after the outage, no packet left open), then at each
                                           of seven edges around the credit of an entry freed in a full request
                                           class of the network input FIFO (no request answered twice or by
                                           another engine)
test=reset_core                            core reset of exactly 9 cycles, asserted on and off the clock edge,
                                           four times in mid-traffic with held responses released in or after
                                           the quiet period, then in each of 72 cycles of a configuration
                                           transfer with changing enables. First access after each reset,
                                           generation advanced, command ready held for two timeout periods.
                                           Heads for own engines and for another cluster on net_in and credits
                                           on net_out_credit in every cycle from the fall of rst_n to 5 cycles
                                           after its release, with no net_in credit, no DROP_NET count, and
                                           every net_* output low to the spine's last reset edge (release + 5).
test=reset_apb                             APB reset of exactly 4 cycles in each of 10 cycles of a
                                           configuration transfer with a write right after it, then three times
                                           in mid-traffic
test=reset_both                            both resets together with a get response held in the mesh, released
                                           in the quiet period (dropped by the hub) and again once the engine is
                                           ready (dropped and counted), generation 1 every time, then in each of
                                           8 cycles of a configuration transfer
test=reset_offsets                         core reset in mid-traffic with the engines' synchronizer outputs
                                           released 4 to 1 cycles before the spine's, with it and 1 to 4 cycles
                                           after it, for every engine at once and then for one engine against
                                           the others. Ready, valid and credit outputs low while held, then each
                                           engine's put span, latencies and fetch-and-add interval unchanged,
                                           and traffic. The outputs are held by force, so tb/reset_offsets.sh
                                           runs it outside the sign-off configuration.
=========================================  =====================================================================

The router model and the port monitors check the following in every run.

* Flits on net_out only with a credit, whole packets with a head first and the
  destination unchanged, reserved bits and the error bit at 0.
* Credits on net_in_credit never above the 8-entry buffer, and none while the link is
  down, apart from the first 6 edges after it goes down, which are not judged.
* net_* outputs change only at clock edges, also for a reset asserted off the edge.
* Every ready, valid and credit output low while its logic is in reset.
* Completions held while stalled, read data exactly 3 cycles after acceptance, and
  local-store requests accepted within 8 cycles.
* The tag of every request head on net_out against the allocation rule of section 4.6.
  No lower tag may have been free when it was chosen, apart from those that loopback
  requests, whose tags no port shows, can hold.

13.2 Models
===========

Two Murphi models, rae_message and rae_pipeline, check the protocols at the smallest
size at which requests collide. make model builds and runs both with rumur, on four
threads with a limit of 300 s each. The message model has two engines, the hub and the
mesh with a core reset, and checks ownership of tags, data, order, the completion
counter, deadlock and unexpected messages. The pipeline model follows the atomic unit
of one bank cycle by cycle and checks returned values and lost updates. Each
counterexample is a case in the testbench (design review R16 to R19). The sizes,
omissions and results are given in Protocol models, sections 2 to 6.

13.3 Project's own checks
=========================

The checks below cover what the installed signoff command does not.

======================  ==================================================================================
Script                  Check
======================  ==================================================================================
scripts/fourstate.sh    four-state Icarus run of rae_cluster from reset, on the RTL or on the cluster
                        and engine netlists, with no unknown control output after reset
scripts/scan_flush.sh   scan shift simulation through every chain of the engine (4) or the cluster (37)
scripts/vt_share.tcl    share of SLVT cells of a netlist or database, limit 28%
flow/ci_check.tcl       placed engine against its floorplan: utilization 44 to 56% at placement, macro
                        orientation, order and halos, rows and tracks symmetric under MX, pins on their
                        edge and on M4 to M6, every flop on a balanced chain, supplies, routing layers up
                        to M6 (make engine-check, part of make ci)
scripts/flat_timing.sh  flat timing of both final netlists with each engine copy's parasitics, modes
                        func and shift at SS and FF, and the engine's link and configuration budgets
                        for every copy (flat_timing.tcl); clock insertion at most 600 ps and skew at
                        most 100 ps across the hierarchy at SS, TT and FF (clock_hierarchy.tcl)
scripts/bus_plan.tcl    the spine link table: layers, stations, repeaters, cycles and routed slack
scripts/ir_drop.tcl     static drop of a level within its share (engine 1.0%, cluster 2.0%)
scripts/trunk_rule.py   the cluster's clock trunk, branches and taps in the routed DEF: each carries the
                        double-spacing rule at a width the kit allows and lies at least 95% on M6 and M7
======================  ==================================================================================

make own-checks runs them all on the final layouts, and make signoff runs them after
both levels' sign-off. Verification, section 2, lists the bad inputs they were seen
to fail on.

13.4 Sign-off
=============

Sign-off is the installed signoff command, run with signoff/rae_engine.toml and
signoff/rae_cluster.toml. It covers the testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, timing in both modes at SS and FF, electrical rules,
layout, power grid, IR drop, DRC and LVS. The first sign-off of the engine (run
rae_engine-backend-1) failed, and its record lists the open checks. Measured figures
are recorded with the runs. Every other figure in this specification is a target or an
estimate.
