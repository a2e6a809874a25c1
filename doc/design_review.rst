==============================
Zapatawren-RAE Design Review
==============================

The plan of the cluster was reviewed before design work by readers who had no part in
it. They worked concrete cases through the plan and reported faults that they could
show. Rows R1 to R8 come from the review of the plan, and rows R9 to R13 from a second
review of reset, link-drop and clock-crossing behaviour. Each fix is part of the
Zapatawren-RAE Specification or the Zapatawren-RAE Interface Specification. Covering
runs marked (planned) are not yet confirmed against the testbench.

The findings are listed below.

====  ========  ==============================================  ==============================================  ======================================
ID    Severity  Failing case                                    Fix                                             Covering test or run
====  ========  ==============================================  ==============================================  ======================================
R1    high      Two fetch-and-adds on the two words of one      Forwarding matches on bank and row, the result  test=atomics (planned), back-to-back
                line, back to back. The bank runs read, read,   register holds the whole line, and every        FAA, SWAP and CAS on one word and on
                write, write, so the second read returns the    read-modify-write that follows on the row       both words of a line. Pipeline model
                line before the first write and the second      takes the line from it (Specification 4.4).     (make model).
                write restores the first word. One update is
                lost without an error.
R2    high      A spare link station adds two cycles to a       No stations. Each credit buffer is sized from   test=workload (planned), figures
                credit loop. With 4 credits a 64-byte put       its own loop, register by register: 4 at the    put_cycles and faa_interval_cycles.
                leaves in 13 cycles instead of 9 and            hub's engine inputs, 5 in the engine, 8 at the  test=backpressure (planned), router
                fetch-and-adds retire every 3 cycles. The       network input (Specification 8).                at its 3-cycle turnaround.
                engine's FIFOs are frozen before routing, and
                the network input loop is longer than 4.
R3    medium    Responses given priority flit by flit. One      A started request packet keeps the link while   test=put_during_gets (planned), a
                PUT_ACK or a 9-flit GET_DATA on the same        it has a flit and a credit. Responses go        put while the engine serves remote
                link stretches a put to 10 or 18 cycles.        between packets or while it stalls. Deadlock    gets. Message model, deadlock.
                                                                freedom rests on separate buffers and credits
                                                                per class (Specification 5.2).
R4    high      Core reset alone while the router holds         Link-state wires net_cluster_up and             test=reset_core (planned), reset in
                credits for net_in. Flits sent during the       net_router_up. While either is low both ends    mid-traffic in each direction of the
                reset are lost, old and new credits overflow    hold credits at zero, discard flits and close   network port at the minimum length,
                the FIFO, net_out credits never return, and a   cut packets. Credits are granted once both are  then traffic again.
                cut packet holds a router output.               high (Interface 4).
R5    high      Core reset alone with a GET outstanding to      Two-bit reset generation in every request       test=reset_core (planned), stale
                another cluster. Tag 0 is reused, the old       head, echoed in the response, kept in the APB   responses injected after the reset.
                response writes wrong data and retires the new  domain and advanced on each core reset. Stale   test=timeout (planned). Message
                entry. Tiles elsewhere wait forever for a       or unmatched responses are dropped and          model with a reset.
                cluster that lost their requests.               counted. Entry timeout with an error
                                                                completion and tag quarantine
                                                                (Specification 4.6, 4.7).
R6    high      Core reset alone after the cluster id was set   Configuration reloaded after every core reset,  test=reset_core, test=reset_apb at
                to 5. The clk-domain copies return to 0,        command ready and credits held until then.      each cycle of a reload handshake,
                responses go to cluster 0, and flits for        Handshake source data without reset. The        test=registers (planned). First access
                cluster 5 are sent back to the router. An APB   cluster id is written only while every engine   after each reset.
                reset during a write leaves a mixed id.         is disabled. A net_in flit for another cluster
                                                                is dropped and counted.
R7    medium    The hub alone needs about 18,000 cells at       FIFO entries are clock-gated. The spine is      Cell count by module from the first
                depth 4, above the spine's 16,000 estimate,     planned at about 21,000 cells with its          synthesis, in the README and the run
                and enable multiplexers on FIFO entries would   breakdown, and the difference from the          table (planned).
                add about 5,800.                                estimate is stated (Specification 5.6).
R8    medium    54% utilization on the scan netlist becomes     Utilization is judged on the final layout. The  Utilization script on the final engine
                56 to 59% on the routed layout, because cell    outline is sized for routed area (170 x         layout (planned).
                area grows by 8 to 24% and taps are added.      108 um) and corrected at RTL freeze
                                                                (Specification 10.1).
R9    high      A packet cut off by a link drop never gets its  The receiving end closes each open packet per   test=link_drop (planned), drop in
                tail, so the hub output that carries it stays   class with an inserted error tail. The engine   mid-packet in each direction. Message
                locked.                                         abandons such a packet without a response. The  model with link drops.
                                                                router must do the same (Interface 4.2).
R10   high      Both resets together return the generation to   Every cfg_ready stays low for two full timeout  test=reset_both (planned), old
                the same value, so a response from before the   periods (6 ticks) after each core reset, and    responses injected after both resets
                resets is accepted by a new entry.              the hub drops packets for engines that are not  at their minimum lengths.
                                                                yet ready (Specification 5.3, 7.4).
R11   high      An engine leaves reset before the spine and     Engine input cfg_ready, raised by the spine     test=reset_core (planned), engines and
                grants credits that the hub, still in reset,    once the reload has arrived and the engine is   spine leaving reset in different
                loses. Its inbound FIFO is then never fully     enabled. Until it first rises the engine keeps  cycles, full-rate traffic afterwards.
                used, or not at all.                            core_cmd_ready low and grants no credits.
R12   high      A request held in the router during a long      The network port accepts and discards whole     test=link_drop (planned), outage
                link outage reaches its target after its        packets while the link is down, and the router  longer than the entry timeout.
                requester timed out, freed and reused the tag.  must do the same (Interface 4.2).
                Its response then retires the new entry.
R13   high      An asynchronously asserted reset reaches the    Reset synchronizers with clocked assertion and  Crossing check of the installed
                D inputs of running flops, so port registers    release, three flops without asynchronous       signoff command. test=reset_core,
                such as net_out_valid and net_cluster_up can    clear. Their delay is part of the minimum       test=reset_apb and test=reset_both at
                go metastable while the router runs.            reset length (Specification 7.2, 7.3).          the minimum lengths (planned).
====  ========  ==============================================  ==============================================  ======================================
