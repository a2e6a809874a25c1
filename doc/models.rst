Protocol models
===============

1. Design
---------

Two Murphi models check the remote-access protocol of the cluster before its RTL is written. The message model
(model/rae_message.m) follows every flit between two engines, the hub and the mesh beyond the network port. The
pipeline model (model/rae_pipeline.m) follows the atomic unit of one bank cycle by cycle. Both use the smallest
sizes at which requests collide. ``make -C model`` builds each model with rumur, compiles the verifier with
``cc -O2 -mcx16`` and runs it on four threads with a limit of 300 s. Build output goes to build/model/. The target
fails on a time-out, a violated property, a deadlock or a cover point that is never reached. The models run
outside CI.

Each model has a few design switches near its top. All of them are true in the checked design, and setting one to
false brings back the counterexample of section 7 that it resolves.

2. Message model
----------------

Engine 0 and engine 1 each have a command queue, a tracker with a free list, the match array, one completion
counter, an outbound link with one request and one response packet in progress, inbound FIFOs per class, a target
that assembles and serves a request, and a response receiver. The hub has one FIFO per input and class, and one
lock per output and class that holds until the tail. The mesh stands for every tile beyond the network port. It
takes request packets, serves them against its own memory and returns the responses in order. The link registers,
the output registers and the credit return delay are folded into the credit counters. A held request does not
hold back the later commands of its engine in the model, so the model also covers issue orders that the tracker,
which keeps a held request in its issue slot, never produces.

Requests go to engine 1 (also from engine 1 itself, through the hub) or to the mesh. Every opcode is used. A put
carries one data flit and a get returns one, so a put is two flits, a get one, a fetch-and-add or swap two and a
compare-and-swap three. Flit fields that a flit does not use are undefined, and so are idle buffers.

The model starts twice from the state after the reload. The table below gives the sizes of both runs.

=============================  ===============  ==========================================
Item                           Traffic run      Reset run
=============================  ===============  ==========================================
Commands, engine 0             2                2
Commands, engine 1             1                0 (engine 1 only serves)
Tags per engine                2                2
Addresses per target           1 (one block)    1 (one block)
Engine inbound FIFO            2 per class      2 per class
Hub input FIFO from engine     1 per class      1 per class
Hub input FIFO from mesh       2 per class      2 per class
Responses held in the mesh     2                2
Data values                    2 bits           2 bits
Timeout ticks                  none             any time, entry age 2 bits
Core resets                    none             one, alone or with the APB reset
=============================  ===============  ==========================================

Put writes 2, fetch-and-add adds 1, swap writes 3, and compare-and-swap writes 1 and compares with 0 or 1.

In the reset run a timeout tick may come between any two steps. A core reset clears both engines and the hub,
advances the generation (or returns it to 0 when the APB reset comes with it), cuts the packets that cross the
network port, and keeps what the mesh holds. The generation repeats only in the second case, because one reset
cannot wrap two bits.

The mesh and the remote tiles must return every response within three tick periods of its request's head leaving
the engine. The model takes this as given. A request's entry and its head start at age 0 when the head leaves, and
the model stops the tick while a message that has seen three ticks is still in flight.

3. Pipeline model
-----------------

The bank has two rows of two 2-bit words, so both words of one line are covered. Every rule is one clock cycle.
A read-modify-write (fetch-and-add, swap or compare-and-swap on either word, or a partial core write of one word)
is read in its first cycle, modified in the second and written in the third. Two can be in flight, which gives
read, read, write, write. The write-back stage has the bank in its cycle, so a new read or a plain write waits. A
plain write stands for a full-line core write and for put and get data. The tables are the bank, the bank output
register, the compute and write-back stages and the 128-bit result register.

The following operand choices are used.

==================  ===========================================
Operation           Values
==================  ===========================================
Fetch-and-add       addend 1 or 2
Swap                any value
Compare-and-swap    any compare value, any swap value
Partial write       any value in one word
Full-line write     any line
==================  ===========================================

4. Properties
-------------

The properties are listed below. Deadlock uses rumur's stuck check, so a state without an enabled rule is an error.
The traffic run has no timeout, so a request that cannot finish is a deadlock there and is not retired by its
timeout.

==========  =================  ================================================================================
Property    Model              Check
==========  =================  ================================================================================
Ownership   message            a tag is allocated only when no message of its last request is in flight; a
                               response that retires an entry carries that entry's request
Data        message            the target's memory equals a reference applied in arrival order; every get and
                               atomic returns the reference value
Order       message            requests from one engine to one block are served in issue order; a fence
                               completes only after every older command
Deadlock    message            no reachable state without progress while work remains
Counter     message            the completion counter equals the number of counted entries
Protocol    message            an unexpected message (data flit without a head, head inside a packet, wrong
                               engine or opcode) is an error
Data        pipeline           every returned old value equals a sequential execution in acceptance order
Updates     pipeline           a drained bank equals the sequential execution, so no update is lost
==========  =================  ================================================================================

Cover points make sure that the interesting cases occur. Among them are a request held by the match array, a
response flit that passes a stalled request packet, responses dropped for their generation and for a missing
entry, a timeout between a response head and its data flit, and back-to-back read-modify-writes to the other word,
the same word and another row.

5. Results
----------

The runs of make model on four threads, with the entry ages of section 7.2, gave the following figures.

=============  ===========  =============  =======  ===========
Model          States       Rules fired    Time     State size
=============  ===========  =============  =======  ===========
rae_message    4,804,852    14,409,859     125 s    1661 bits
rae_pipeline   3,682,560    110,262,528    80 s     76 bits
=============  ===========  =============  =======  ===========

Both end with no error found, and every cover point is reached (for example 206,880 held requests and 71,053
responses without an entry dropped in the message model). Compiling the generated C adds about two minutes.

6. Omissions
------------

The message model leaves the following out, to stay within five minutes:

- lines longer than one word, and puts and gets longer than one line
- more than one completion counter, and the two command beats of compare-and-swap
- link drop at the network port with inserted error tails, and disabled engines
- requests from the mesh to the engines
- the hub's class arbiter and output register, and credit return delays
- a second reset, and commands of engine 1 in the reset run
- back pressure from the core on completions and from the local store on get data

The pipeline model has no core reads, no get data reads and no arbiter share for the core. It checks the
read-modify-write order of one bank and does not check the arbiter's fairness.

7. Decisions and counterexamples
--------------------------------

Each counterexample below is the shortest trace that the model gives with its switch set to false, written as a
test for the bench. The decision that follows it is part of the design.

7.1 Fence passes a held request (COUNT_AT_ALLOCATE)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Engine 0 takes a put to engine 1 and then a fence on the same counter. The put is allocated in the tracker but not
yet on the link (held by the match array, or only not yet sent). The counter is still 0, so the fence completes
ahead of the put.

Test: issue a get to block B, a put to block B and a fence on one counter, back to back. The fence completion must
come after the put acknowledgement.

Decision: the counter is incremented when the command is allocated in the tracker, not when its head leaves on the
link. It is decremented when the entry retires (response, error status or timeout). An entry that times out while
held back therefore retires with an error completion without ever being sent.

7.2 Tag reuse after a timeout (QUARANTINE)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Engine 0 sends a put with tag 0 and the request stays in flight. Three ticks retire the entry with an error. Without
the quarantine a second put gets tag 0 at once, and the first put's acknowledgement would retire it.

Test: hold the put acknowledgement back at the link for three ticks, issue a new put at the fourth tick, then
release the old acknowledgement. It must be dropped (cfg_stale_drop), and the new put must complete only on its own
acknowledgement.

Decision: the quarantine of one tick period stays, and an entry restarts its age when its request's head leaves the
engine. The quarantine is then enough only when every response returns within three tick periods of its request
leaving the engine, its wait in the cluster for router credits included, so TIMEOUT must be set above one third of
the worst round trip of the mesh. With the bound removed the model gives the same trace with four ticks, quarantine
or not. The model checks the design under the bound.

The model takes a response as judged by the tracker in the step in which it reaches the engine, so it has no inbound
FIFO. In the design a response that reached link_in in time can still wait there behind others when the quarantine
tick comes, and the tracker keeps the tag until the flits that the FIFO holds at that tick have been taken
(Zapatawren-RAE Specification, section 4.7). That wait is checked by the testbench's timeout run, not by the model.

7.3 Stale responses held during the reset hold (CREDITS_AT_RELOAD)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Engine 0 sends a get to the mesh. The entry times out and a core reset follows while the response is still in the
mesh. After the reload the mesh returns the response into the hub, but the engines grant no link credits until
cfg_ready rises. The response waits in the hub's network FIFO through the whole hold, so the hold drains nothing.
Under the latency bound the model ends in deadlock. In the RTL the response would reach the engine a few cycles
after cfg_ready rises, when new requests are allocated again. After a core reset together with the APB reset the
generation is the same, so the old response could retire a new entry with tag 0. This last step follows from the
trace and was not run, because with the bound removed the model stops first at the case of section 7.2.

Test: core reset and APB reset together with a get to another cluster outstanding. The router returns the old
GET_DATA at the first credit after the link comes up, and a get with tag 0 is issued as soon as core_cmd_ready
rises. The old response must be dropped.

Decision: the design resolves it in the hub instead. The hub drops every packet, of either class, addressed to an
engine whose cfg_ready has not risen since that engine's reset, so the stale response is dropped during the hold
and never waits for credits (Zapatawren-RAE Specification, section 5.3). The model, with its switch
CREDITS_AT_RELOAD, checks the engine-side variant of the same rule (credits at the reload, core_cmd_ready held for
six ticks); the hub's drop rule itself is not modelled and rests on the bench runs test=reset_both and test=timeout.

7.4 Timeout between response head and data
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A get response head matches a live entry, and a tick retires the entry before the data flit arrives. This is not a
violation, but it had to be decided. The tracker checks the entry again at the data flit and drops the data when
the entry is no longer valid. Test: stall the GET_DATA data flit at the link across the tick that times the entry
out. The local store line must stay unchanged, and exactly one error completion must be given.

7.5 Two read-modify-writes to the two words of one line (FORWARD_WHOLE_LINE)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A fetch-and-add (addend 1) on word 0 of row 0 is followed in the next cycle by a compare-and-swap on word 1 of
the same row. The second read returns the line before the first write, and with a 64-bit result the second write
restores word 0. The fetch-and-add is lost.

Test: back-to-back fetch-and-add on word 0 and fetch-and-add, swap or compare-and-swap on word 1 of one line, and
the same on one word. Both updates must be in the line, and each old value must be the sequential one.

Decision: the result register holds the whole line, and the follower takes the whole line from it.

7.6 Forwarding a line that was overwritten (FORWARD_FROM_WRITER)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A fetch-and-add on word 0 of row 0 is written back. Two cycles later a full-line core write sets the row to 0, and
then a second fetch-and-add on word 0 arrives. The result register still holds the row, so forwarding on a row
match alone returns 1 instead of 0.

Test: fetch-and-add, two idle cycles, full-line core write of the same line, fetch-and-add on the same word. The
second old value must be the core's data.

Decision: a read-modify-write takes the line from the result register only when the one ahead of it writes the same
row in its compute cycle. In every other case the bank output is used.

7.7 Plain write between an atomic's read and write (ATOMIC_LOCKS_ROW)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A fetch-and-add on row 0 reads the line, and in the next cycle a full-line core write to row 0 is accepted. The
atomic's write-back then overwrites the core's data.

Test: fetch-and-add, then a full-line core write to the same line in the next cycle. The line must hold the core's
data afterwards (the atomic came first).

Decision: an atomic locks its row against plain writers between its read and its write, as a partial core write
does. A plain write to that row waits at most two cycles, which stays within the core's share.
