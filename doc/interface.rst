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
the command queue is full. The queue holds two commands behind the one in the
tracker's issue slot (a request being sent or held back, or a FENCE that waits), a CAS
with both beats counting as one. Commands behind a waiting FENCE are accepted into the
queue while it has room, and wait there. core_cpl_valid stays high with its data until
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
of class c. The engine grants 6 credits per class, one per cycle, after cfg_ready first
rises following its reset. It counts at most 7 credits per class on link_out, so its
link partner must grant no more. The hub grants 4 per class to each engine once the
spine is out of reset and that engine's cfg_ready has risen. Within one class the
flits of a packet are contiguous. Flits of the other class may come between them.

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
The reload is a four-phase handshake, which crosses a two-flop synchronizer twice in
each direction and is busy for up to 7 apb_pclk cycles after the reload starts. The clk
domain takes no reload in the first 64 clk cycles after its reset, so a write in that
window waits behind the reload that follows the core reset. The timing of a reload is
given below.

============================================  ==========================  =========================
Case                                          New values in the clk       RELOAD_DONE reads 1
                                              domain                      again
============================================  ==========================  =========================
single write, no further write following      within 2 apb_pclk cycles    within 10 apb_pclk cycles
                                              after the write completes   after the write completes
write that completes while a reload is busy   within 9 apb_pclk cycles    within 17 apb_pclk cycles
                                              after the write completes   after the write completes
write that completes in the first 64 clk      within 14 apb_pclk cycles   within 21 apb_pclk cycles
cycles after rst_n rises                      after the write completes   after the write completes
============================================  ==========================  =========================

A write during a reload is delivered by a second reload, which starts once the
handshake of the first has ended. A reload also follows every core reset and every APB
reset (Zapatawren-RAE Specification, section 7). The counters reach the APB side by
transfers of their increments, so a read can lag the drops by up to 10 apb_pclk
cycles.

cfg_ready of engine e is high when the first reload after the last core reset has
arrived, the quiet period of 6 ticks after that reload has passed (Zapatawren-RAE
Specification, section 7.4), and bit e of ENGINE_ENABLE in the latest reload is 1.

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
credits it sends                             net_in_credit low (timing below)                   net_out_credit held at 0
credits it receives                          ignored, count cleared                             ignored, count cleared
flits it receives                            discarded                                          discarded
packet being received when the link drops    closed per class by an inserted error tail         must be closed per class by an inserted error
                                             toward the engine                                  tail toward its destination
packets waiting to leave                     accepted from the hub and discarded whole,         must be discarded whole, never held for the
                                             net_out_valid low (timing below)                   cluster until the link returns
packet being sent when the link drops        rest discarded up to its tail                      rest discarded up to its tail
===========================================  =================================================  =================================================

An inserted error tail has the tail and error bits set, the class and destination of
the packet that it closes, head 0 and payload 0. The receiving engine abandons such a
packet without a response. Discarding waiting packets bounds the age of every request
that reaches a target, so a request cannot outlive its requester's tag. The requester
of a discarded request times out.

net_out_valid and net_in_credit come from registers, so they follow the link state one
or two edges late. net_out_valid can be high in the cycle after edge k only if the
link is up at edges k-1 and k, so it is low in the cycle after every edge at which the
link is down. net_in_credit can be high in the cycle after edge k only if the link is
up at edge k and net_router_up is high at edges k-1 and k, so it is low in the cycle after
every edge at which net_router_up is low. No pulse therefore reaches the router after
the first edge at which the link is down, and neither end counts a credit of the
cluster's input buffer as held until the link comes up again. An error tail inserted
after a drop takes an entry that no credit has promised. When the cluster lowers
net_cluster_up, the spine's reset clears net_out_valid and net_in_credit in the same
cycle.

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
edge k+3. The router's input buffer must cover its own loop with this turnaround for
one flit per cycle per class. A smaller buffer works at a lower rate.

4.5 Other obligations of the router
===================================

The router keeps the order of the flits of one class on one path and sends packets of
one class without interleaving. It sends to the cluster only packets whose destination
cluster is the cluster's id. Other packets are dropped and counted in DROP_NET. It
sinks responses from the cluster at full rate whenever it can, because the deadlock
argument of the cluster rests on every response being sunk.

The mesh beyond the router must return the response to every request from the cluster
early enough that it reaches its engine's link_in within three tick periods of the
request's head leaving that engine's link_out. The time counts from the engine, not from
net_out, so it includes the request's wait in the cluster for router credits and the
response's way from net_in through the hub to link_in. The tag quarantine rests on this
bound (Zapatawren-RAE Specification, section 4.7), so TIMEOUT must be set above one
third of the worst round trip (Protocol models, section 7.2).

----------------------------------------------------------------------------
5 Ordering and conflict rules
----------------------------------------------------------------------------

This section gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free. Each rule names the bench run that checks
it (Zapatawren-RAE Specification, section 13.1). A rule whose run is given as none is
not checked by any test.

5.1 Local store
===============

Every bank access is applied whole, in the order in which the bank grants it. Between
the read and the write of a read-modify-write (a remote atomic or a partial core write)
the row is locked against writes. No other write reaches the bank, and the core port
accepts no access in that window. A remote read in that window (a served GET or
outgoing put data) returns the line from before the read-modify-write. The rules for
requests on one line of a local store are listed below.

====  ==============================  ==========================================================  ========================================
Rule  Requests                        Outcome                                                     Checked by
====  ==============================  ==========================================================  ========================================
L1    remote atomics from one source  applied one after the other in arrival order. Each returns  test=atomics, router bursts of FAA, SWAP
      on one word                     the value before its own update, and no update is lost.     and CAS on one word against the
                                                                                                  reference model
L2    remote atomics from several     applied one at a time in an order that is free. Each        test=atomics, three engines and the
      sources on one word             returns the value before its own update, and no update is   router on one word of every engine, the
                                      lost.                                                       returned values chained from the start
                                                                                                  value to the final word
L3    remote atomics on the two       both applied, each leaving the other word unchanged         test=atomics, bursts on both words of a
      words of one line, back to      (design review R1)                                          line
      back
L4    remote atomic and a partial     both applied                                                test=atomics, partial writes to the high
      core write to other bytes of                                                                word under fetch-and-adds on the low
      the line                                                                                    word
L5    remote atomic and a full-line   applied in grant order, which is free. A write granted      test=atomics, one or two atomics against
      core write of the line          first gives the atomic its word. A write granted later      a core write at every delay from 0 to 19
                                      replaces the atomic's result.                               cycles, judged against every serial
                                                                                                  order
L6    remote atomic and a partial     both are read-modify-writes and are applied one after the   none
      core write to the same bytes    other in grant order, which is free
L7    full-line core write and a      the line holds one of them whole, the later one in grant    test=atomics, a one-line router put
      remote PUT of the line          order, which is free                                        against a core read, write and read of
                                                                                                  the line at 24 delays, judged against
                                                                                                  the four serial orders
L8    full-line core write and        the line holds one of them whole, the later one in grant    test=atomics, get data against a core
      returning GET data for the      order, which is free                                        write at 16 offsets
      line
L9    core read and a remote PUT or   the read returns the line from before or after each whole   test=atomics for one-line puts (rule
      atomic on the line              access, never a mix within the line. The lines of a         L7). Multi-line puts and atomics are not
                                      multi-line PUT are separate accesses, so a read may see     checked against a core read.
                                      some lines old and some new.
L10   core write, then core read of   the read returns the written data                           test=traffic, every core read against
      the line                                                                                    the reference model
L11   core write of a line, then a    the PUT carries the written data if the write was accepted  test=atomics, full and partial writes 0
      PUT command with that line as   no later than the edge that accepts the PUT command, and    to 2 cycles ahead of a loopback put,
      source                          either line otherwise                                       some accepted at the put's edge
L12   GET into local lines and a      the read returns the GET's data once a fence has seen the   test=traffic
      core read of them               GET's counter at zero. Before that the outcome per line is
                                      free.
L13   remote GET from one source and  order free per line. Each line of the GET data is the line  test=atomics, a four-line router get and
      remote PUT from another to one  from before or after the PUT. A later PUT may be applied    a put of the same block from another
      block                           ahead of the line reads of an earlier GET, because those    source 0 to 15 cycles behind it
                                      are made when the response is sent.
====  ==============================  ==========================================================  ========================================

5.2 Remote operations and fences
================================

The requester's match array holds a request until every older request of the same
engine to the same tile and 64-byte block has retired. The rules for requests of one or
several engines and for fences are listed below.

====  ==============================  ==========================================================  ========================================
Rule  Requests                        Outcome                                                     Checked by
====  ==============================  ==========================================================  ========================================
F1    PUT, then GET from one engine   the GET is held until the PUT_ACK and returns the PUT's     test=traffic, no request at net_out
      to one block                    data                                                        ahead of the retirement of an older
                                                                                                  request of its engine to the same block
F2    two PUTs or atomics from one    performed at the target in issue order, one at a time       test=traffic, the same check
      engine to one block
F3    requests from one engine to     may be in flight together, and are performed and completed  order free
      different blocks or tiles       in any order
F4    requests from several engines   the order between sources is free. Requests from one        test=atomics, rules L2 and L13
      to one block                    source keep their issue order (rules F1 and F2).
F5    FENCE and the earlier PUTs,     the fence completes after each of them has completed and    test=traffic, fence checks of the
      GETs and atomics on its         after their completions. Commands behind it are not issued  reference model
      counter                         until it completes. Operations on other counters may still
                                      be outstanding.
F6    atomic completion and a FENCE   the atomic's completion comes first                         test=traffic
      on its counter
F7    completions of different        in the order in which the operations complete, which is     order free
      operations                      free
F8    response and the tick that      the tracker takes a head from the inbound FIFO 2 edges      test=timeout
      retires its entry               after link_in at the earliest, and never at the expiry
                                      edge, at which the tick takes the entry to age 3. A head
                                      taken before the expiry edge completes the entry if it is
                                      a PUT_ACK, an ATOMIC_DATA whose value flit is taken by the
                                      expiry edge, or a GET_DATA that retires by the expiry
                                      edge (one edge after its last data flit is taken, later
                                      while its last line waits for its bank). Otherwise the
                                      entry ends in error at the expiry edge and the rest of the
                                      response is dropped without a count, though lines of a
                                      GET_DATA taken before then may be written (design review
                                      R19). A head taken after the expiry edge is dropped whole
                                      and counted in DROP_STALE, and gives no second completion.
====  ==============================  ==========================================================  ========================================

5.3 Shared resources of the spine
=================================

The rules for packets that meet in the hub and on the links are listed below.

====  ==============================  ==========================================================  ========================================
Rule  Requests                        Outcome                                                     Checked by
====  ==============================  ==========================================================  ========================================
S1    packets of several sources on   a round-robin arbiter per class picks whole packets, so     test=traffic, whole packets and
      one hub output                  the order between sources is free and the order from one    per-block order at net_out
                                      source is kept
S2    request and response class on   a started request packet keeps the output while it has a    test=put_during_gets
      one link output                 flit and a credit. Responses take the cycles between
                                      request packets and those in which the request stalls
                                      (design review R3).
S3    packet for an engine that has   dropped whole by the hub and not counted. Its requester     test=timeout, test=registers
      not been ready since its reset  times out.
S4    packet from net_in for another  dropped whole and counted in DROP_NET                       test=traffic, test=registers
      cluster
====  ==============================  ==========================================================  ========================================

5.4 Configuration writes during traffic
=======================================

A write to CLUSTER_ID, ENGINE_ENABLE or TIMEOUT reaches the clk domain with a reload
(section 3.3). The rules for such writes while requests are in flight are listed below.

====  ==============================  ==========================================================  ========================================
Rule  Requests                        Outcome                                                     Checked by
====  ==============================  ==========================================================  ========================================
C1    write to CLUSTER_ID while an    refused with PSLVERR, no effect                             test=registers
      engine is enabled
C2    writes to CLUSTER_ID,           take effect in write order. A write during a reload is      the configuration step of the runs, four
      ENGINE_ENABLE and TIMEOUT in a  delivered by a second reload.                               writes in a row followed by traffic
      row                                                                                         under the last values
C3    ENGINE_ENABLE bit e cleared     core_cmd_ready of engine e is low from the third edge       test=registers, engines 4 to 7 disabled
      while engine e has commands     after the reload arrives. Accepted commands are issued and  in traffic. None accepts a command, and
      and remote requests in flight   complete, remote requests to the engine are still served,   their accepted fences, atomics and
                                      and a CAS whose compare beat has not been accepted waits    requests to other clusters, and router
                                      for it. No credits are granted again.                       requests to them, finish meanwhile.
C4    ENGINE_ENABLE bit e set again   core_cmd_ready rises with the reload, without a second      test=registers, engine 4 takes its
      after engine e has been ready   quiet period                                                first waiting command within 24 cycles
                                                                                                  of the write and the rest within 1024
                                                                                                  (TIMEOUT) at TIMEOUT 1024
C5    TIMEOUT written while entries   the new period applies from the reload. The tick count is   test=registers, entries allocated at
      wait for responses              not restarted, so the period under way ends once it has     TIMEOUT 1024 end in error within 110
                                      lasted the new number of cycles, at once if it already      cycles of a write of 16. A larger value
                                      has. An entry keeps its age and ends in error on the third  written under load is not checked.
                                      tick after its request's head left link_out, or after its
                                      allocation if it is still held.
====  ==============================  ==========================================================  ========================================

5.5 Link drops and core resets
==============================

Section 4.2 gives the behaviour of each end while the link is down, and the
Zapatawren-RAE Specification, section 7.4, that of a core reset. The rules for packets
that meet a link drop or a core reset are listed below.

====  ==============================  ==========================================================  ========================================
Rule  Requests                        Outcome                                                     Checked by
====  ==============================  ==========================================================  ========================================
N1    link drop while a packet from   the port closes the packet in its class with an inserted    test=link_drop, a put cut after 5 of its
      the router is being received    error tail, and the engine abandons it without a response.  9 flits and get data cut after 4 of 9,
                                      Lines of a cut PUT that were complete may be written. A     the get ending in error, and one-edge
                                      cut response leaves its entry to end in error by timeout.   outages around the credit of an entry
                                                                                                  freed in a full request class
N2    link drop while the cluster     the rest of the packet is discarded up to its tail, and     test=link_drop, one-edge outages of
      sends a packet                  the router must discard the part that it has                net_router_up at each edge of a 64-byte
                                                                                                  put and of a swap leaving net_out: every
                                                                                                  packet after the outage starts with a
                                                                                                  head, and none is left open
N3    packets toward the router       accepted from the hub and discarded whole, net_out_valid    test=link_drop, an outage of 768 cycles
      while the link is down          low. Their requesters time out.                             at TIMEOUT 64
N4    net_in flits and net_out        those that meet an edge before the spine enters reset,      test=reset_core, heads for own engines
      credits during a core reset,    while the link is still up, are taken and lost with the     and for another cluster in both classes
      net_router_up high              reset. From the spine's reset until net_cluster_up rises    and credits of both classes in every
                                      they are ignored. None reaches an engine or DROP_NET, and   cycle from the fall of rst_n to 5 cycles
                                      net_in_credit stays low.                                    after its release (design review R25)
N5    response to a request issued    dropped by the hub, uncounted, during the quiet period,     test=reset_core, test=reset_both
      before a core reset             and by its engine as stale, counted in DROP_STALE, after
                                      it
====  ==============================  ==========================================================  ========================================
