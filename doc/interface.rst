========================================
Zapatawren-RAE Interface Specification
========================================

----------------------------------------------------------------------------
1 Overview
----------------------------------------------------------------------------

This document states what is seen at the ports of rae_cluster and rae_engine and at
the APB registers, fully enough to verify the design from. The cluster has eight core
interfaces (one per engine), a network port to the mesh router, an APB slave, scan and
the clock and reset inputs. Formats of flits, commands and completions, and the
function behind the ports, are given in the Zapatawren-RAE Specification, sections 2
and 3.

----------------------------------------------------------------------------
2 Ports
----------------------------------------------------------------------------

2.1 rae_cluster
===============

The ports of the top level are listed below. Buses packed by engine carry engine e in
the slice given under Description.

==================  ====  =====  ==========  ==============================================================
Name                Dir   Width  Clock       Description
==================  ====  =====  ==========  ==============================================================
clk                 in    1                  core clock, 1.0 GHz in func, 10 ns in shift
rst_n               in    1      async       core-domain reset, active low, at least 9 clk cycles
apb_pclk            in    1                  APB clock, 100 MHz, asynchronous to clk
apb_presetn         in    1      async       APB-domain reset, active low, at least 4 apb_pclk cycles
apb_psel            in    1      apb_pclk    APB select
apb_penable         in    1      apb_pclk    APB access phase
apb_pwrite          in    1      apb_pclk    1 = write
apb_paddr           in    12     apb_pclk    byte address, bits [1:0] ignored
apb_pwdata          in    32     apb_pclk    write data
apb_prdata          out   32     apb_pclk    read data, registered
apb_pready          out   1      apb_pclk    1 except while the APB block is in reset
apb_pslverr         out   1      apb_pclk    error response, registered
net_out_valid       out   1      clk         flit valid toward the router
net_out_flit        out   80     clk         flit toward the router
net_out_credit      in    2      clk         credit pulses from the router, [0] request, [1] response
net_in_valid        in    1      clk         flit valid from the router
net_in_flit         in    80     clk         flit from the router
net_in_credit       out   2      clk         credit pulses to the router, [0] request, [1] response
net_cluster_up      out   1      clk         link state, cluster side
net_router_up       in    1      clk         link state, router side
core_cmd_valid      in    8      clk         [e] command valid
core_cmd_ready      out   8      clk         [e] command ready, registered
core_cmd_data       in    1024   clk         [128*e +: 128] command beat
core_cpl_valid      out   8      clk         [e] completion valid
core_cpl_ready      in    8      clk         [e] completion ready
core_cpl_data       out   640    clk         [80*e +: 80] completion
core_ls_valid       in    8      clk         [e] local-store request valid
core_ls_ready       out   8      clk         [e] local-store request ready, registered
core_ls_write       in    8      clk         [e] 1 = write
core_ls_addr        in    80     clk         [10*e +: 10] line address
core_ls_wdata       in    1024   clk         [128*e +: 128] write data
core_ls_wstrb       in    128    clk         [16*e +: 16] byte enables of a write
core_ls_rvalid      out   8      clk         [e] read data valid
core_ls_rdata       out   1024   clk         [128*e +: 128] read data
scan_en             in    1                  scan enable, also the test enable of the clock gates
scan_in             in    37     clk         [4*e+c] engine e chain c, [32:35] spine clk chains,
                                             [36] APB chain (on apb_pclk)
scan_out            out   37     clk         same numbering, spine bits 0 in RTL
==================  ====  =====  ==========  ==============================================================

Engine e receives cfg_tile_id = {cluster id, e} and its own cfg_ready. Engines 0 to 3
form the north row and 4 to 7 the south row, engine i+4 below engine i.

2.2 rae_engine
==============

The ports of the hardened engine are listed below. Every port except rst_n is
synchronous to clk.

==================  ====  =====  ==========  ==============================================================
Name                Dir   Width  Clock       Description
==================  ====  =====  ==========  ==============================================================
clk                 in    1                  core clock
rst_n               in    1      async       reset, active low, synchronized inside
scan_en             in    1      clk         scan enable, test enable of the clock gates
scan_in             in    4      clk         chain inputs, stitched after synthesis
scan_out            out   4      clk         chain outputs, 0 in RTL
cfg_tile_id         in    8      clk         {cluster[4:0], engine[2:0]}, static
cfg_generation      in    2      clk         reset generation, static while cfg_ready is high
cfg_timeout_tick    in    1      clk         one-cycle pulse every TIMEOUT cycles
cfg_stale_drop      out   1      clk         one-cycle pulse per dropped stale or unmatched response
cfg_ready           in    1      clk         reload arrived and engine enabled
core_cmd_valid      in    1      clk         command valid
core_cmd_ready      out   1      clk         command ready, registered
core_cmd_data       in    128    clk         command beat
core_cpl_valid      out   1      clk         completion valid
core_cpl_ready      in    1      clk         completion ready
core_cpl_data       out   80     clk         completion
core_ls_valid       in    1      clk         local-store request valid
core_ls_ready       out   1      clk         local-store request ready, registered
core_ls_write       in    1      clk         1 = write
core_ls_addr        in    10     clk         line address (16-byte lines)
core_ls_wdata       in    128    clk         write data
core_ls_wstrb       in    16     clk         byte enables of a write
core_ls_rvalid      out   1      clk         read data valid, 3 cycles after acceptance
core_ls_rdata       out   128    clk         read data
link_out_valid      out   1      clk         flit valid toward the spine, registered at the edge
link_out_flit       out   80     clk         flit toward the spine
link_out_credit     in    2      clk         credit pulses from the spine, [0] request, [1] response
link_in_valid       in    1      clk         flit valid from the spine, registered inside at the edge
link_in_flit        in    80     clk         flit from the spine
link_in_credit      out   2      clk         credit pulses for the inbound FIFOs, registered
==================  ====  =====  ==========  ==============================================================

2.3 Handshakes
==============

The command, completion and local-store ports use valid and ready. A transfer takes
place at a rising edge of clk at which both are high. A source that raises valid keeps
it high, with its data unchanged, until the transfer. Every ready output comes from a
register and does not depend on the valid or data inputs of the same cycle.

The two beats of a CAS are two transfers. The engine takes the next beat that it
accepts after a CAS beat as its compare beat, whether or not idle cycles come between
them.

core_cmd_ready is low while the engine is in reset, while cfg_ready is low and while
the command queue is full. Commands behind a waiting FENCE are accepted into the queue
while it has room, and wait there. core_cpl_valid stays high with its data until
core_cpl_ready is high.

2.4 Local-store port
====================

A request is accepted at an edge at which core_ls_valid and core_ls_ready are both
high. For a read, core_ls_rvalid and core_ls_rdata are loaded at the third edge after
the accepting edge and are high for one cycle, so the core samples them at the fourth.
core_ls_rvalid is low in every other cycle. A write with core_ls_wstrb all ones
replaces the line. Any other write changes only the enabled bytes, and a write with no
byte enabled leaves the line unchanged. Writes give no response. A request that is held
valid is accepted at the latest in its fourth cycle, whatever the remote traffic, so the
core has at least a quarter of its bank. Accesses of the core are applied in acceptance
order.

2.5 Links and credits
=====================

A flit is transferred at every edge at which valid is high. A credit pulse of one
cycle on bit c of a credit port returns one buffer entry of class c. Senders start
from zero credits after reset and send a flit of class c only while they hold a credit
of class c. The engine grants 5 credits per class, one per cycle, after cfg_ready first
rises following its reset. The hub grants 4 per class to each engine once the spine is
out of reset and that engine's cfg_ready has risen. Within one class the flits of a
packet are contiguous. Flits of the other class may come between them.

2.6 Ports during reset
======================

While the logic behind a port is in reset, every valid, ready and credit output of
that port is low, net_cluster_up is low and apb_pready is low. Inputs are ignored. The
engines and the APB block are in reset from the third edge after their reset input falls
until the third or fourth edge after it rises. The spine's clk logic (the hub, the
network port and the APB block's clk side) follows one edge later, from the fourth edge
to the fourth or fifth (Zapatawren-RAE Specification, section 7.2).

----------------------------------------------------------------------------
3 APB registers
----------------------------------------------------------------------------

3.1 Access
==========

The APB slave follows APB3 without wait states. prdata and pslverr are registered at
the edge that ends the setup phase and are valid in the access phase. Every transfer
completes in its first access cycle while pready is high. pready is low while the APB
block is in reset. Reserved bits read 0 and writes to them are ignored. An access to
an offset outside the map reads 0 and returns PSLVERR. Writes to ID and STATUS are
ignored without error.

3.2 Register map
================

The registers are 32 bits wide and listed below.

=======  =============  ======  ============  ==================================================
Offset   Name           Access  Reset         Fields
=======  =============  ======  ============  ==================================================
0x000    ID             RO      0x5241_4501   [31:0] block identifier
0x004    CLUSTER_ID     RW      0x0000_0000   [4:0] cluster id. A write while ENGINE_ENABLE is
                                              not 0 is ignored and returns PSLVERR.
0x008    ENGINE_ENABLE  RW      0x0000_0000   [7:0] bit e enables engine e
0x00C    TIMEOUT        RW      0x0000_0400   [15:0] cycles per timeout tick. A value below 16
                                              is stored as 16.
0x010    STATUS         RO      0x0000_0000   [0] RELOAD_DONE, [1] CLUSTER_UP, [2] ROUTER_UP,
                                              [5:4] GENERATION
0x014    DROP_NET       RO/CLR  0x0000_0000   [15:0] packets from net_in for another cluster,
                                              saturating. A write of any value clears it.
0x018    DROP_STALE     RO/CLR  0x0000_0000   [15:0] stale or unmatched responses dropped by
                                              the engines, saturating. A write of any value
                                              clears it.
=======  =============  ======  ============  ==================================================

The STATUS fields are defined below. The value after reset is 0, and the fields
change as the clk domain comes up.

===========  ==========  ===========================================================================
Field        Bits        Meaning
===========  ==========  ===========================================================================
RELOAD_DONE  0           1 when the clk domain holds the current register values and no reload is
                         pending. 0 during a core reset and until the reload that follows it.
CLUSTER_UP   1           net_cluster_up, synchronized into apb_pclk
ROUTER_UP    2           net_router_up, synchronized into apb_pclk
GENERATION   5:4         reset generation, advanced by one on the reload after each core reset,
                         0 after an APB reset
===========  ==========  ===========================================================================

3.3 Reload timing
=================

A write to CLUSTER_ID, ENGINE_ENABLE or TIMEOUT starts a reload to the clk domain.
The new values take effect in the clk domain within 2 apb_pclk cycles after the write
completes, and RELOAD_DONE reads 1 again within 10 apb_pclk cycles if no further write
follows. A write during a reload is delivered by a second reload. A reload also follows
every core reset and every APB reset (Zapatawren-RAE Specification, section 7). The
counters reach the APB side by transfers of their increments, so a read can lag the
drops by up to 10 apb_pclk cycles.

cfg_ready of engine e is high when the first reload after the last core reset has
arrived, the quiet period of 6 x TIMEOUT cycles after that reload has passed, and bit e
of ENGINE_ENABLE in the latest reload is 1.

----------------------------------------------------------------------------
4 Network port
----------------------------------------------------------------------------

4.1 Link state
==============

The network port joins the cluster to the mesh router, which is not reset with the
cluster. Each end drives a link-state wire, net_cluster_up from the cluster and
net_router_up from the router. Both are synchronous to clk and are sampled by both
ends at every rising edge. The link is up at an edge when both wires are high at that
edge, and down otherwise. The cluster raises net_cluster_up when its spine is out of
reset and the first reload after the reset has arrived, and lowers it when the spine
enters reset.

A flit on net_in or net_out is taken at an edge only if the link is up at that edge,
and a credit pulse is counted only if the link is up at that edge. Each end forgets
the credits that it holds for the other end when the link goes down, and starts again
from zero when it comes up (design review R4).

4.2 Behaviour of each end while the link is down
================================================

The two ends behave alike. The table below gives what each does while the link is
down.

===========================================  =================================================  =================================================
Item                                         Cluster                                            Router
===========================================  =================================================  =================================================
credits it sends                             net_in_credit held at 0                            net_out_credit held at 0
credits it receives                          ignored, count cleared                             ignored, count cleared
flits it receives                            discarded                                          discarded
packet being received when the link drops    closed per class by an inserted error tail         must be closed per class by an inserted error
                                             toward the engine                                  tail toward its destination
packets waiting to leave                     accepted from the hub and discarded whole,         must be discarded whole, never held for the
                                             net_out_valid low                                  cluster until the link returns
packet being sent when the link drops        rest discarded up to its tail                      rest discarded up to its tail
===========================================  =================================================  =================================================

An inserted error tail has the tail and error bits set, the class and destination of
the packet that it closes, head 0 and payload 0. The receiving engine abandons such a
packet without a response. Discarding waiting packets bounds the age of every request
that reaches a target, so a request cannot outlive its requester's tag. The requester
of a discarded request times out.

4.3 Link coming up
==================

Once the link is up, each end grants the other its input buffer depth, one credit per
cycle per class, and afterwards one credit for every entry that it frees. The cluster
grants 8 per class, less any entries still occupied, after writing any pending error
tail. The first flit of each class that either end sends after the link comes up is a
head flit.

4.4 Credit turnaround
=====================

The cluster's network input buffer has 8 entries per class, sized for a router
turnaround of at most 3 cycles. The turnaround is counted from the edge at which the
router samples a credit pulse on net_in_credit to the edge at which it drives the flit
that this credit allows on net_in. The loop is derived register by register in the
Zapatawren-RAE Specification, section 8. A slower turnaround still works but lowers the
rate below one flit per cycle per class.

In the other direction the cluster's turnaround is 3 cycles. A credit that the cluster
samples on net_out_credit at edge k can be used by a flit that it drives on net_out at
edge k+3. The router's input buffer must cover its own loop with this turnaround.

4.5 Other obligations of the router
===================================

The router keeps the order of the flits of one class on one path and sends packets of
one class without interleaving. It sends to the cluster only packets whose destination
cluster is the cluster's id. Other packets are dropped and counted in DROP_NET. It
sinks responses from the cluster at full rate whenever it can, because the deadlock
argument of the cluster rests on every response being sunk.

----------------------------------------------------------------------------
5 Requests that meet
----------------------------------------------------------------------------

5.1 Local store
===============

Every bank access is applied whole, in the order in which the bank grants it. Between
the read and the write of a read-modify-write (a remote atomic or a partial core write)
the row is locked against writes. No other write reaches the bank, and the core port
accepts no access in that window. A remote read in that window (a served GET or
outgoing put data) returns the line from before the read-modify-write. The table below
states the outcome wherever requests meet on one line of a local store.

=============================================  ======================================================================
Requests                                       Outcome
=============================================  ======================================================================
two remote atomics on one word                 applied one after the other in arrival order at the target. Each
                                               returns the value before its own update and no update is lost. The
                                               order between two sources is free.
remote atomics on the two words of one line,   both applied, each leaves the other word unchanged (design review R1)
back to back
remote atomic and a partial core write to      both applied
other bytes of the line
remote atomic and a core write to the same     applied in grant order, which is free. The atomic returns the value
word                                           that it found, so the core's data are either its old value or
                                               overwrite its result.
core full-line write and remote PUT or         the line holds one of them whole, the later one in grant order. The
returning GET data to the same line            order is free.
core read and a remote PUT or atomic on the    the read returns the line from before or after each whole access,
same line                                      never a mix within the line. Lines of a multi-line PUT are separate
                                               accesses, so a read may see some lines old and some new.
core write then core read of the same line     the read returns the written data
core writes then a PUT of those lines          the PUT carries the written data if every write was accepted no later
                                               than the edge that accepts the PUT command
GET into local lines and a core read of them   the read sees the returned data once the GET's counter has been seen
                                               at zero by a fence. Before that the outcome per line is free.
=============================================  ======================================================================

5.2 Remote operations and fences
================================

The table below states the outcome for requests of one or several engines on one
remote block and for fences.

=============================================  ======================================================================
Requests                                       Outcome
=============================================  ======================================================================
PUT then GET from one engine to one block      the GET is held until the PUT_ACK and returns the PUT's data
two PUTs or atomics from one engine to one     performed at the target in issue order, one at a time
block
requests from one engine to different blocks   may be in flight together, performed and completed in any order
or tiles
PUT from one engine and GET from another to    order free. The GET returns each line either before or after the PUT
one block                                      wrote it.
requests from several engines to one target    order between sources is free, and so is the order between blocks.
                                               Requests from one source to one block are performed in issue order.
                                               A later PUT or atomic may be applied ahead of the line reads of an
                                               earlier GET from another source or to another block.
FENCE                                          completes after every earlier PUT, GET and atomic on its counter has
                                               completed, and after their completions. Commands behind it are not
                                               issued until it completes. Operations on other counters may still be
                                               outstanding.
atomic completion and a FENCE on its counter   the atomic's completion comes first
completions of different operations            in the order in which the operations complete, which is free
response after its entry timed out             dropped and counted in DROP_STALE, no second completion
=============================================  ======================================================================

5.3 Shared resources of the spine
=================================

Where several sources meet on a hub output, a round-robin arbiter per class picks
whole packets, so the order between sources is free and the order from one source is
kept. On any link output a started request packet keeps the output while it has a
flit and a credit, and responses use the cycles between request packets or in which
the request stalls (design review R3). The order between the two classes is free.

A write to CLUSTER_ID while any engine is enabled is refused with PSLVERR and has no
effect. Writes to ENGINE_ENABLE and TIMEOUT take effect in write order.
