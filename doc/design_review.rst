==============================
Zapatawren-RAE Design Review
==============================

The plan of the cluster was reviewed before design work by working concrete cases
through it. Rows R1 to R8 come from that review, and rows R9 to R13 from a second
review of reset, link-drop and clock-crossing behaviour. Rows R14 to R22 are faults
found later by the testbench, the protocol models and the flow. Rows R23 to R25 come
from a review of the spine's reset stages (Specification 7.2), which worked a core reset
in mid-traffic, both resets in either order, a reset in mid-packet on every link, the
first cycle after release, scan shift and capture and power-up from an unknown state
through the change, and found no failure at the specified length. Each fix is part of the
Zapatawren-RAE Specification, the Zapatawren-RAE Interface Specification or Protocol
models.

Covering runs are named as they exist. Bench runs are given by their test argument,
rae_message and rae_pipeline are the protocol models (make model), and flow runs are
given by the name of their record. Each bench run was checked against the testbench to
cover its row. Where a row is not fully covered, the missing part is marked Open.

The findings are listed below.

====  ========  ==============================================  ==============================================  ============================================
ID    Severity  Failing case                                    Fix                                             Covering run
====  ========  ==============================================  ==============================================  ============================================
R1    high      Two fetch-and-adds on the two words of one      Forwarding matches on bank and row, the result  test=atomics, back-to-back FAA, SWAP and CAS
                line, back to back. The bank runs read, read,   register holds the whole line, and every        on one word, on both words of a line and on
                write, write, so the second read returns the    read-modify-write that follows on the row       neighbouring rows, and partial core writes
                line before the first write and the second      takes the line from it (Specification 4.4).     beside them. rae_pipeline (switch
                write restores the first word. One update is                                                    FORWARD_WHOLE_LINE).
                lost without an error.
R2    high      A spare link station adds two cycles to a       No stations. Each credit buffer is sized from   test=workload, FIGURE lines put_cycles 9 and
                credit loop. With 4 credits a 64-byte put       its own loop, register by register: 4 at the    faa_interval_cycles 2.00 with the router at
                leaves in 13 cycles instead of 9 and            hub's engine inputs, 6 in the engine (the hub   its 3-cycle turnaround. Every run checks
                fetch-and-adds retire every 3 cycles. The       registers the engine's credit), 8 at the        net_in credits against the 8-entry buffer.
                engine's FIFOs are frozen before routing, and   network input (Specification 8).                With the credit register and 5 entries the
                the network input loop is longer than 4.                                                        bench read 2.4 cycles a fetch-and-add.
                                                                                                                test=backpressure at turnaround 3 prints its
                                                                                                                rates but does not judge them.
R3    medium    Responses given priority flit by flit. One      A started request packet keeps the link while   test=put_during_gets, each put 9 cycles at
                PUT_ACK or a 9-flit GET_DATA on the same link   it has a flit and a credit. Responses go        net_out while the engine serves remote gets,
                stretches a put to 10 or 18 cycles.             between packets or while it stalls. Deadlock    no request stretched while the router holds
                                                                freedom rests on separate buffers and credits   credit. rae_message, deadlock and a response
                                                                per class (Specification 5.2).                  passing a stalled request.
R4    high      Core reset alone while the router holds         Link-state wires net_cluster_up and             test=reset_core, core reset of exactly 9
                credits for net_in. Flits sent during the       net_router_up. While either is low both ends    cycles in mid-traffic, with the router
                reset are lost, old and new credits overflow    hold credits at zero, discard flits and close   model's link-state and credit checks, then
                the FIFO, net_out credits never return, and a   cut packets. Credits are granted once both are  traffic again. test=link_drop.
                cut packet holds a router output.               high (Interface 4).
R5    high      Core reset alone with a GET outstanding to      Two-bit reset generation in every request       test=reset_core, responses held across the
                another cluster. Tag 0 is reused, the old       head, echoed in the response, kept in the APB   reset and released as stale, counted in
                response writes wrong data and retires the new  domain and advanced on each core reset. Stale   DROP_STALE. test=timeout, timeouts,
                entry. Tiles elsewhere wait forever for a       or unmatched responses are dropped and          quarantine and late responses. rae_message,
                cluster that lost their requests.               counted. Entry timeout with an error            reset run.
                                                                completion and tag quarantine (Specification
                                                                4.6, 4.7).
R6    high      Core reset alone after the cluster id was set   Configuration reloaded after every core reset,  test=reset_core, reset in each of 72 cycles
                to 5. The clk-domain copies return to 0,        command ready and credits held until then.      of a configuration transfer. test=reset_apb,
                responses go to cluster 0, and flits for        Handshake source data without reset. The        APB reset in each of 10 cycles of a transfer
                cluster 5 are sent back to the router. An APB   cluster id is written only while every engine   of the cluster id. test=registers,
                reset during a write leaves a mixed id.         is disabled. A net_in flit for another cluster  CLUSTER_ID refusal and DROP_NET. First
                                                                is dropped and counted.                         access after each reset in all three.
R7    medium    The hub alone needs about 18,000 cells at       FIFO entries are clock-gated. The spine's       Synthesis of the two-stage hub for run
                depth 4, above the spine's 16,000 estimate,     count by module is stated with the causes of    rae_cluster-place-5: 31,320 cells by module
                and enable multiplexers on FIFO entries would   the difference from the estimate                (14,434 in the FIFOs, 12,503 in the
                add about 5,800.                                (Specification 5.6).                            outputs), under the limits' 32,000 cells and
                                                                                                                about twice the 16,000 estimate.
R8    medium    54% utilization on the scan netlist becomes 56  Utilization is judged on the final layout. The  rae_engine-backend-3: 54.2% on the routed
                to 59% on the routed layout, because cell area  outline is sized for routed area (193 x 126.9   183 x 124.74 um outline, fill left out.
                grows by 8 to 24% and taps are added.           um) and corrected at RTL freeze (Specification  flow/ci_check.tcl, window 44 to 56% at
                                                                10.1).                                          placement.

R9    high      A packet cut off by a link drop never gets its  The receiving end closes each open packet per   test=link_drop, link lost half way through a
                tail, so the hub output that carries it stays   class with an inserted error tail. The engine   put from the router, then requests to the
                locked.                                         abandons such a packet without a response. The  same engine. Open: rae_message leaves link
                                                                router must do the same (Interface 4.2).        drops out.
R10   high      Both resets together return the generation to   Every cfg_ready stays low for two full timeout  test=reset_both, a held get response
                the same value, so a response from before the   periods (6 ticks) after each core reset, and    released in the quiet period and again after
                resets is accepted by a new entry.              the hub drops packets for engines that are not  it, at the minimum reset lengths.
                                                                yet ready (Specification 5.3, 7.4).             rae_message, reset run with both resets.
R11   high      An engine leaves reset before the spine and     Engine input cfg_ready, raised by the spine     test=reset_core and test=reset_both (command
                grants credits that the hub, still in reset,    once the reload has arrived and the engine is   ready held until the quiet period has
                loses. Its inbound FIFO is then never fully     enabled. Until it first rises the engine keeps  passed, traffic afterwards), test=registers
                used, or not at all.                            core_cmd_ready low and grants no credits.       (a disabled engine accepts nothing).
                                                                                                                tb/reset_offsets.sh (test=reset_offsets,
                                                                                                                check-reset-offsets): the engines' and the
                                                                                                                spine's synchronizers released -4 to +4
                                                                                                                cycles apart, all engines together and one
                                                                                                                at a time, on the RTL and the netlists; it
                                                                                                                fails at -4 and -3 with the credit hold-off
                                                                                                                removed.
R12   high      A request held in the router during a long      The network port accepts and discards whole     test=link_drop, outage of 768 cycles at
                link outage reaches its target after its        packets while the link is down, and the router  TIMEOUT 64, four times the entry timeout,
                requester timed out, freed and reused the tag.  must do the same (Interface 4.2).               with requests waiting.
                Its response then retires the new entry.
R13   high      An asynchronously asserted reset reaches the D  Reset synchronizers with clocked assertion and  test=reset_core (asserted off the clock
                inputs of running flops, so port registers      release, three flops without asynchronous       edge, net_* outputs must move only at
                such as net_out_valid and net_cluster_up can    clear. Their delay is part of the minimum       edges), test=reset_apb and test=reset_both
                go metastable while the router runs.            reset length (Specification 7.2, 7.3).          at the minimum lengths. Crossing check of
                                                                                                                the signoff command, which failed in
                                                                                                                rae_engine-backend-1 on a missing entry for
                                                                                                                rst_n and passed in rae_engine-backend-3.
R14   high      Entries time out while atomics hold every       An atomic reserves a completion slot only       test=timeout, every tag timing out with
                completion-queue slot. The timed-out entries    while two are free, so at most 3 atomics are    atomics among the requests, and timeouts
                can never report their errors, so they never    outstanding and one slot is left for errors     with held responses.
                retire and their tags and counters are never    (Specification 2.3).
                freed.
R15   medium    Drop counters lose increments across the clock  The clk side hands over increments since the    test=traffic +seed=2, DROP_NET against the
                crossing while absolute counts are handed over  last transfer, and a clear crosses as a toggle  packets sent. test=reset_core, DROP_STALE
                from the clk domain.                            (Specification 5.5).                            after each reset.
R16   high      A fence passes a request that is allocated but  The counter is incremented when the command     rae_message (switch COUNT_AT_ALLOCATE).
                held by the match array, because its counter    takes its tracker entry (Specification 2.3,     test=traffic, fences behind requests to hot
                was incremented only when the head left.        Protocol models 7.1).                           blocks. test=timeout, every tag holding a
                                                                                                                later request, then a fence.
R17   high      A read-modify-write takes the line from the     A read-modify-write forwards only from the      rae_pipeline (switch FORWARD_FROM_WRITER).
                result register after a full-line core write    operation just ahead of it, which writes the    test=atomics, a core write between two
                has replaced it, and returns a stale value.     same row in its compute cycle (Specification    atomics on one word at every gap.
                                                                4.4, Protocol models 7.6).
R18   high      A full-line core write accepted between an      An atomic locks its row against plain writes    rae_pipeline (switch ATOMIC_LOCKS_ROW).
                atomic's read and write is overwritten by the   as a partial core write does (Specification     test=atomics, a core write right behind an
                atomic's write-back.                            2.4, Protocol models 7.7).                      atomic at every delay from 0 to 19 cycles.
R19   medium    A tick retires an entry between the head of     The tracker checks the entry again at the data  test=timeout, response data held for four
                its response and the data flit, and the data    flit and drops the rest of the response whole   tick periods after its head, one error
                would be written for a retired entry.           (Protocol models 7.4).                          completion and the line unchanged.
                                                                                                                rae_message cover point.
R20   high      An engine that is never enabled grants no       The hub drops packets of both classes for an    test=timeout, engine 7 never enabled with
                credits, so a packet for it blocks its hub      engine whose cfg_ready has not risen since      requests for it from the router and every
                FIFO and every packet behind it.                reset, uncounted (Specification 5.3).           other engine among normal traffic.
                                                                                                                test=registers.
R21   medium    On the stitched netlist every scan_out is       Every scan_out is gated by scan_en at the end   scripts/fourstate.sh on the RTL, both
                unknown after reset, because each chain ends    of its chain, so it reads 0 in mode func        synthesized netlists and the placed engine.
                on a data flop without reset.                   (Specification 10.9).
R22   high      The single-cycle arbitration and the 18:1 data  A grant stage on registered head state pops     test=workload, FIGURE lines outbound 4,
                multiplexer across the 217 um wide hub miss 1   the FIFO, and a data stage selects the popped   inbound 5, spread 0, put 9, FAA 2.00.
                GHz by 1.02 ns after placement                  entry into the output register. Latency 4       Placement of the two-stage hub: rae_cluster-
                (rae_cluster-place-1).                          outbound and 5 inbound, credit loops unchanged  place-2 (spine alone, -2.4 ps) and
                                                                (Specification 5.1, 8, 9).                      rae_cluster-place-5.
R23   medium    The spine's reset stages move the long run to   The synchronizer is placed in the hub's fence,  Open: the next routed cluster run, setup and
                the synchronizer's output. With the             so the hub's 18 stages are local and the runs   hold from u_reset_sync's last stage to every
                synchronizer at the cluster's corner, its run   to the APB block's and the network port's       stage register.
                to the network port's stage is about 780 um,    stages are half the band each (Specification
                and such nets were routed 58 to 70% on M2 and   7.2).
                M3 (rae_cluster-route-6).
R24   low       With a 1-cycle port reset the engines leave     None in the RTL, since the 9-cycle minimum      test=reset_core at 9 cycles. The runs at 1
                reset before the spine enters it. Each engine   covers it. The ordering condition (spine in     to 3 cycles were made on the change once and
                samples the spine's old cfg_ready, grants its   reset before the engines leave it, 3 cycles)    are not in the bench's list, since they lie
                credits and raises core_cmd_ready before the    is given with the minimum (Specification 7.3).  below the minimum.
                quiet period (11 errors in test=reset_core at
                1 cycle). Lengths of 2 to 8 cycles pass.
R25   low       The bench's router drives net_in only while     The bench drives net_in and net_out_credit      test=reset_core, heads for own engines and
                its link is up, so no net_in flit meets the     from the fall of rst_n to 5 cycles after its    for another cluster on net_in and credits on
                port during a core reset, and the reset-output  release, and checks the reset outputs to the    net_out_credit in every cycle from the fall
                check ends two cycles before the spine's last   spine's last reset edge.                        of rst_n to release + 5, in each of its 76
                reset edge.                                                                                     resets. No net_in credit, DROP_NET 0 and
                                                                                                                every net_* output low to release + 5. A
                                                                                                                network port that took flits while the link
                                                                                                                was down passed the earlier bench and fails
                                                                                                                this run.
====  ========  ==============================================  ==============================================  ============================================
