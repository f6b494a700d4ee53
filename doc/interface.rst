Chambal-RSB interface
=====================

Chambal-RSB joins one compute die to four address-interleaved snoop rings. The die's caching agent hands it requests, is
shown every foreign request as a snoop copy, answers each copy with a partial response and receives one completion for
each of its own requests. Software sees a small register file on AHB-Lite. This page gives every port, flit, register
and ordering rule that the testbench checks. The pipeline behind them is described in the specification (Chambal-RSB
specification).

In this page, cycle *t* means the ring-clock cycle in which a value is on a pin. The rising edge at the end of cycle *t*
samples it. A transfer happens in a cycle in which valid and ready are both high.

Clocks and resets
-----------------

=============== ====== ============================================================================================
Port            Dir    Description
=============== ====== ============================================================================================
``ring_clk``    in     Ring clock, 1.0 GHz. Everything except the AHB-Lite slave.
``fab_clk``     in     Fabric clock, 500 MHz, asynchronous to ``ring_clk``. AHB-Lite slave only.
``ring_rst_n``  in     Ring-domain reset, active low, asynchronous assert, released on ``ring_clk``.
``fab_rst_n``   in     Fabric-domain reset, active low, asynchronous assert, released on ``fab_clk``.
``scan_en``     in     Scan shift enable. Held low in functional mode.
``test_mode``   in     Test mode. Bypasses the reset synchronizers. Held low in functional mode.
``scan_in``     in     19 scan chain inputs (see Scan).
``scan_out``    out    19 scan chain outputs.
=============== ====== ============================================================================================

Each reset must be held low for at least 16 ``ring_clk`` cycles and 8 ``fab_clk`` cycles, with both clocks running.
That is long enough for the reset pipeline into the partitions (the two-stage synchronizer, one stage at the top and two
in each partition) and for the other domain to see the reset through its own two-stage synchronizer.

A domain leaves reset when its synchronizer releases, two cycles of its clock after the pin rises. The fabric side takes
an AHB transfer from the first ``fab_clk`` cycle after that release, so the system's AHB master must start no transfer
in the first two ``fab_clk`` cycles after ``fab_rst_n`` rises. The ring-domain ports follow their ready and valid
signals, which rise at most six ``ring_clk`` edges after ``ring_rst_n`` rises. Flits on ring-in in those cycles may be
forwarded or dropped, and change no table because every stop is disabled after a ring reset. When a reset is asserted,
``req_ready`` and ``completion_valid`` fall within one cycle of their domain's clock, ``partialR_ready`` and
``snoopR_valid`` within four ``ring_clk`` cycles, and the ring outputs carry idle flits from the fifth. The
fabric side sees the ring domain out of reset up to three ``fab_clk`` cycles later, and AHB transfers end with ERROR
until it does.

Ring ports
----------

Ring *r* (r = 0 to 3) has four buses. Ring-in ports are on the west edge and ring-out ports on the east edge.

=================== ====== ======== ====================================================
Port                Dir    Width    Description
=================== ====== ======== ====================================================
``ringR_in_req``    in     96       Request flit from the previous die on ring *r*
``ringR_in_rsp``    in     32       Response flit from the previous die
``ringR_out_req``   out    96       Request flit to the next die
``ringR_out_rsp``   out    32       Response flit to the next die
=================== ====== ======== ====================================================

A slot holds at most one request flit. The response flit of a request is on the same pins exactly three cycles after
the request flit (trailing distance *D* = 3). Every flit that reaches ring-in in cycle *t* leaves on ring-out in cycle
*t* + 6 (hop latency 6), unless the stop removes it. The ring never stalls.

Request flit
~~~~~~~~~~~~

=========== ======= ==========================================================================================
Bits        Field   Use
=========== ======= ==========================================================================================
[45:0]      addr    Line address
[51:46]     opcode  Request type, passed to every snoop copy and back in the completion
[53:52]     die     Source die, the die whose stop injected the flit
[83:54]     attr    Requester attributes, passed to every snoop copy; bits [11:0] also come back in the completion
[85:84]     prio    Priority for the conflict rule
[92:86]     entry   Outstanding-line entry of the source stop
[94:93]     parity  Even parity. Bit 93 covers the even bit positions of [92:0], bit 94 the odd ones
[95]        valid   The slot holds a request
=========== ======= ==========================================================================================

An idle slot is all zeros. Every stop checks the parity of each valid request flit at ring-in. A mismatch is counted
and captured, and the flit is otherwise handled as usual.

Response flit
~~~~~~~~~~~~~

=========== =============== ==================================================================================
Bits        Field           Use
=========== =============== ==================================================================================
[7:0]       answer          OR of the partial responses of the agents that answered in time
[11:8]      answered        Bit *d* is set when die *d*'s agent answered in time
[12]        missed          Set when some stop could not get its agent's answer in time, or was not enabled
[13]        conflict        Set when some stop's conflict verdict retried the request
[21:14]     tag             Requester's tag, set by the source stop and read at its completion
[28:22]     entry           Outstanding-line entry of the source stop
[30:29]     die             Source die
[31]        valid           The slot holds a response
=========== =============== ==================================================================================

The source stop starts the response flit three cycles after it injects the request, with answer, answered, missed
and conflict clear. Each enabled stop on the way merges its own die's result, and the source stop removes it. A stop
that is not enabled snoops no agent, so it merges missed into the response of every valid request that it passes,
whatever die the flit names. A stop merges nothing into a response slot whose valid bit is clear.

Local request
-------------

North edge. ``req_ready`` is driven from the two-entry request buffer alone, never from ``req_data``.

================ ====== ======= =====================================================
Port             Dir    Width   Description
================ ====== ======= =====================================================
``req_valid``    in     1       A request is offered
``req_ready``    out    1       The request buffer has room
``req_data``     in     92      Request, fields below
================ ====== ======= =====================================================

=========== ======= ==================================================================================
Bits        Field   Use
=========== ======= ==================================================================================
[45:0]      addr    Line address
[51:46]     opcode  Request type
[53:52]     prio    Priority, 0 lowest. An agent raises it when it issues a retried request again
[83:54]     attr    Attributes
[91:84]     tag     Requester's tag, returned in the completion
=========== ======= ==================================================================================

The request goes to ring *r* = XOR of the 23 two-bit groups ``addr[2k+1:2k]``, k = 0 to 22. The agent must not reuse
a tag until that tag's completion has been accepted. Requests leave the buffer in order. A request waits there while
its ring's injection queue (32 entries) is full, and every later request waits behind it.

A request transferred in cycle *t* can take, at the earliest, the slot that is on ring-in in cycle *t* + 3 on rings 0
and 2 and *t* + 2 on rings 1 and 3. From then on, once the requests ahead of it in its ring's queue have gone, it takes
the first slot that the injection rules allow.

Snoop copy and partial response
-------------------------------

North edge, one set for each ring.

==================== ====== ======= ======================================================================
Port                 Dir    Width   Description
==================== ====== ======= ======================================================================
``snoopR_valid``     out    1       A snoop copy is presented
``snoopR_ready``     in     1       The agent takes it
``snoopR_data``      out    88      [83:0] request flit bits [83:0] (addr, opcode, die, attr); [87:84] seq
``partialR_valid``   in     1       A partial response is offered
``partialR_ready``   out    1       High whenever the ring domain is out of reset
``partialR_data``    in     12      [7:0] answer; [11:8] seq of the snoop copy it answers
==================== ====== ======= ======================================================================

Every foreign request flit that passes an enabled stop gets a snoop copy with the next sequence number (modulo 16).
The number advances only when a copy is made.
A copy is on ``snoopR_data`` in cycle 2 after its request flit reached ring-in of ring 0 or 2, and in cycle 3 on rings
1 and 3 (their partition sits east of the feedthrough), provided the queue ahead of it is empty and ready is high.

The **response window** of a snoop copy ends four cycles after that earliest cycle: cycle 6 on rings 0 and 2, cycle 7
on rings 1 and 3. The answer is in time when the partial response transfer happens no later than the window's end,
after the snoop transfer or in the same cycle.

The agent must answer every snoop copy that it accepts at most once, and never more than 256 cycles after the transfer
of the copy. An answer that the agent cannot give within that limit (because it hung, or because its own reset dropped
the copy) must never be given. After a ring reset the agent must give no answer to a copy that it accepted before the
reset, because the numbers start again from 0. A copy stays presented until it is accepted. The snoop queue holds four
copies, the presented one included. A copy due in a cycle in which the queue holds four is dropped, even when the agent
takes the presented one in that cycle.

A request is merged as **missed** (retry) when any of these holds:

- the stop's ring is not enabled (see Ring enable and drain), so no copy was made;
- the queue was full when its copy was due, so no copy was made and the number stays;
- the window ended before the copy was presented, so it was dropped unseen;
- the sequence number due for it still had an answer owed or waiting, or a copy with that number was still presented
  and not accepted, so no copy was made. The number does not advance then, so every foreign request is merged as missed
  until that answer arrives or the number is freed by the time-out;
- the copy was accepted but its answer did not come in time.

An answer whose sequence number has no accepted copy waiting for it is discarded and counted in PARTIALS_DISCARDED. A
late answer is discarded too, and frees its number. Answers that come early are held until their request's merge.

Answer time-out
~~~~~~~~~~~~~~~

An answer that is still owed long after its copy was accepted counts as **lost**, and the stop frees its sequence
number, so that an agent that stops answering blocks its ring for a bounded time only.

- A tick comes once every 128 ring cycles. The first one after a ring reset comes 132 ``ring_clk`` edges after
  ``ring_rst_n`` rises. An owed number is lost at the third tick after the transfer of its copy, so between 257 and 384
  cycles after that transfer. A copy transferred in the cycle of a tick is not aged by that tick.
- Lost numbers are freed one per cycle, the lowest number first, starting two cycles after the tick. In every cycle the
  partition picks the lowest number that is lost in that cycle, other than the one that it frees in that cycle, and
  frees it in the next cycle. The pick does not see an answer taken in its own cycle. So a number whose answer is taken
  before the cycle of its pick leaves the order, and the numbers above it are freed one cycle earlier, while a number
  whose answer is taken in the cycle of its pick or in its freeing cycle keeps its cycle in the order.
- The partition frees a number by itself. Since release 2.0 a freeing does not use the answer port, and
  ``partialR_ready`` does not fall in a **freeing cycle** (in releases 1.3 and 1.3.1 it was low in that cycle).
- A freeing is counted in ANSWERS_LOST and captured in ANSWER_CAPTURE, and is not counted in PARTIALS_DISCARDED.
- An answer that arrives after its number was lost but before or in its freeing cycle frees the number itself. It is
  discarded and counted in PARTIALS_DISCARDED, and nothing is counted as lost. A freeing cycle that finds the number
  already free frees nothing.
- An answer that arrives after its number was freed, while no newer copy has the number, is discarded and counted in
  PARTIALS_DISCARDED. Once a newer copy has the number, a stale answer cannot be told from the newer copy's answer. The
  256-cycle limit above rules it out: the earliest freeing is 259 cycles after the transfer of the copy.
- Numbers lost at one tick are freed in consecutive cycles, so all sixteen are free at most 401 cycles after the
  transfer of the last of them. The counter then moves on with the next copy.
- The time-out runs on while the ring is disabled or draining. A ring reset clears every owed number, every tick and
  both registers. A fabric reset does not touch it.

A copy that stays presented because ``snoopR_ready`` stays low is not owed, so the time-out does not free its number.
The queue then fills and every foreign request is merged as missed until the agent takes copies again.

Completion
----------

North edge.

===================== ====== ======= =====================================================
Port                  Dir    Width   Description
===================== ====== ======= =====================================================
``completion_valid``  out    1       A completion is presented
``completion_ready``  in     1       The agent takes it
``completion_data``   out    40      Fields below
===================== ====== ======= =====================================================

=========== =========== ==================================================================================
Bits        Field       Use
=========== =========== ==================================================================================
[7:0]       tag         Requester's tag
[8]         conflict    Retried by a conflict verdict
[9]         missed      Retried because an agent's answer was missing
[13:10]     answered    Dies whose agents answered in time
[21:14]     answer      Merged partial responses
[27:22]     opcode      From the request
[39:28]     attr        Request attributes [11:0]
=========== =========== ==================================================================================

The request succeeded when conflict and missed are both clear. Otherwise the agent must issue it again (a new tag may
be used) with a raised priority. The block never repeats a request by itself.

With the completion port free, the completion of ring 0 or 2 is on the pins in cycle 6 after the own request flit
reached ring-in, and that of ring 1 or 3 in cycle 7. The completion merge grants the four rings round robin. A
completion that meets a busy port waits in its entry. An entry stays allocated, and stays in the conflict search, until
the end of the cycle after its completion has been transferred on these pins.

Agent obligations
~~~~~~~~~~~~~~~~~

The block carries no data and never tells an agent the outcome of a request that it was snooped for. Each agent's
answer must therefore be safe whatever the outcome. On a snoop for exclusive ownership an agent that holds the line
modified writes it back before it answers, and gives up the line. On a snoop for a shared copy it writes back and keeps
at most a shared copy. An agent may then be told nothing more, because memory is current in both outcomes and no two
agents own the line. This holds because a request succeeds only when every other die's agent was snooped and answered
in time: a stop that is not enabled merges missed into every request that it passes.

AHB-Lite
--------

South edge, clocked by ``fab_clk``. Only 32-bit word accesses are supported.

=================== ====== ======= =====================================================
Port                Dir    Width   Description
=================== ====== ======= =====================================================
``ahb_hsel``        in     1       Slave select
``ahb_haddr``       in     12      Byte address
``ahb_htrans``      in     2       Transfer type (IDLE, BUSY, NONSEQ, SEQ)
``ahb_hwrite``      in     1       Write
``ahb_hsize``       in     3       Must be 3'b010
``ahb_hwdata``      in     32      Write data
``ahb_hready``      in     1       Previous transfer complete
``ahb_hrdata``      out    32      Read data
``ahb_hreadyout``   out    1       Transfer done
``ahb_hresp``       out    1       ERROR when high
=================== ====== ======= =====================================================

An access takes several ``fab_clk`` cycles because it crosses to the ring domain through a four-phase handshake. The
slave gives an ERROR response (two cycles, as AHB-Lite requires) when:

- the ring domain is in reset when the access starts, or is reset before the access completes;
- the size is not a word;
- a write to CONTROL would change the die number while some ring is enabled or some table is not empty. The whole
  write is then ignored.

Unmapped addresses read as zero and ignore writes, with an OKAY response. While ``fab_rst_n`` is active the slave
holds ``ahb_hreadyout`` high and ``ahb_hresp`` low, and no access takes effect.

Registers
~~~~~~~~~

All registers are in the ring domain and are cleared by ring reset.

=========================== ======== ====== =============== ==================================================================
Register                    Offset   Access Reset           Fields
=========================== ======== ====== =============== ==================================================================
CONTROL                     0x000    RW     0x0000_0000     [1:0] die number; [11:8] ring enable, bit 8 + r for ring *r*
STATUS                      0x004    RO     0x0000_000F     [3:0] ring *r*'s table is empty; [7:4] ring *r* is draining
DRAIN_CYCLES                0x008    RW     0x0000_0FFF     [11:0] cycles of the drain after a ring is enabled
INJECTED(r)                 0x100    RO     0               [15:0] requests injected on ring *r*
COMPLETED(r)                0x104    RO     0               [15:0] completions transferred for ring *r*
RETRIED(r)                  0x108    RO     0               [15:0] of these, completions with conflict or missed set
SNOOPS_MISSED(r)            0x10C    RO     0               [15:0] requests merged as missed by this stop
PARTIALS_DISCARDED(r)       0x110    RO     0               [15:0] late or unexpected partial responses
ORPHAN_FLITS(r)             0x114    RO     0               [15:0] own request flits that found no entry in flight
PARITY_ERRORS(r)            0x118    RO     0               [15:0] request flits with a parity mismatch
ERROR_CAPTURE(r)            0x11C    RW1C   0               [0] valid; [1] kind (0 orphan, 1 parity); [3:2] die; [10:4] entry
ANSWERS_LOST(r)             0x180    RO     0               [15:0] sequence numbers freed by the answer time-out
ANSWER_CAPTURE(r)           0x184    RW1C   0               [0] valid; [4:1] the first number freed by the time-out
=========================== ======== ====== =============== ==================================================================

The per-ring registers of ring *r* are at offset + 0x20 × *r*. Counters are 16 bits and wrap. ERROR_CAPTURE holds the
first error after it was last cleared, and a parity error wins over an orphan in the same cycle. ANSWER_CAPTURE holds
the first freeing after it was last cleared. In both, writing 1 to bit 0 clears the whole register, and an event in
the same cycle as the clear is captured. Every other word from 0x000 to 0xFFF reads as zero, and bits [31:16] of every
register read as zero.

Ring enable and drain
~~~~~~~~~~~~~~~~~~~~~

Setting a ring's enable bit (0 to 1) starts a drain of DRAIN_CYCLES cycles on that ring. While it drains the stop
injects nothing, and it removes every own request flit that it sees, as an enabled stop always does. An own flit that
finds no entry in flight is counted in ORPHAN_FLITS and captured. The default of 4095 cycles covers any ring round trip
with its die links. Software must write the die number before it enables a ring, so the drain removes the flits that the
die's previous life left on the ring. No two dies may use one die number while either has that ring enabled or entries
in its table. Clearing the enable does not end a running drain, and setting it again starts a full one. A drain keeps
the length that DRAIN_CYCLES held when it started.

Clearing the enable stops injection and new snoop copies at once, and from then on the stop merges missed into the
response of every request that it passes, whatever die the flit names. It goes on removing own flits, completing its
entries and merging its conflict verdicts until its table is empty (STATUS bit *r*). From then on it passes every
request flit, with missed merged into its response. While any die's stop of a ring is disabled, every request on that
ring is therefore retried, so keep a ring disabled only as long as bring-up or a die-number change needs. The stop
samples its enable and die number with each request flit and uses the same values for that flit's response.

Ordering and shared resources
-----------------------------

=========================================================== ==========================================================================================
Case                                                        Outcome
=========================================================== ==========================================================================================
Two dies request one line, each stop seeing the other       The second is injected before the first's flit passes the second's stop. Each source
                                                            stop sees the other's flit. The higher priority wins; on equal priority the lower die
                                                            number wins. The winner's stop merges conflict into the loser's response. At most one of
                                                            them completes without conflict (both are retried when a third die holds a returned entry
                                                            for the line).
Two dies request one line, only the first's stop seeing     The second is injected after the first's flit has passed the second's stop, so only the
                                                            first's stop sees it, after its own flit has returned. The first's stop retries the second
                                                            while the first's entry is live (see the two rows below). Both may succeed, the first before
                                                            the second.
A request behind a returned entry                           An entry whose own flit has returned stays in the search until the end of the cycle after its
                                                            completion is transferred. Once its own response has arrived without conflict or missed,
                                                            every foreign request with the same 12-bit partial tag (``addr[13:2]``) gets conflict,
                                                            whatever its priority. An entry whose own response carried conflict or missed leaves the
                                                            search at once, but stays allocated.
A request meets an entry waiting for its own response       Between the return of its own request flit and the arrival of its own response (three
                                                            cycles), an entry is judged as if it were in flight. On a full line match the higher
                                                            priority wins, and on equal priority the lower die. If the entry loses, the foreign request
                                                            is not retried, and the entry completes with conflict and leaves the search when its own
                                                            response arrives. This keeps two or three dies from
                                                            retrying each other without end.
Two requests of one die on one partial tag                  The second waits at the head of its injection queue until the first entry is freed.
Injection against through traffic                           Through traffic always wins. A local request is injected only into a slot that arrives empty,
                                                            never into the slot freed by removing an own flit.
Response write-back against allocation                      An entry's bank is bit 6 of its number. The empty slot that reaches ring-in together with
                                                            the own response of a returned entry takes a new entry only in the other bank, or is passed
                                                            on.
Four rings completing at once                               Granted round robin, one a cycle. Each waits in its entry; the order between rings is free.
Several completions of one ring waiting                     The order in which one ring's waiting completions leave is free.
Two completions needing one context bank                    The context table is read once, at the grant, so two rings never read it in the same cycle.
Late, missing, stale or extra partial response              See Snoop copy and partial response.
Answer that never comes                                     Freed by the answer time-out, see Answer time-out.
Freeing cycle against an offered answer                     The answer is taken and goes first; the freeing frees nothing (since 2.0).
Snoop queue full                                            The new copy is dropped and its request is merged as missed.
Completion port not ready                                   Completions wait in their entries, which keep retrying foreign requests for their lines.
Disable and re-enable in mid-traffic                        See Ring enable and drain.
Die number write                                            Taken only while every ring is disabled and every table is empty, else ERROR.
AHB access while the ring domain is in reset                ERROR response, no effect.
Register access cut by ring reset                           ERROR response. OKAY only where the ring side finished the access and the fabric side saw its
                                                            acknowledge before the reset; a read then returns the value that the register held before
                                                            the reset. A write may or may not have taken effect; reset then clears it anyway.
Register access cut by fabric reset                         The access is abandoned. A write may or may not have taken effect.
=========================================================== ==========================================================================================

Conduct in reset
----------------

While the ring domain or a partition behind a port is in reset, ``req_ready``, ``snoopR_valid``, ``partialR_ready``
and ``completion_valid`` are low and the ring outputs carry idle flits. While only the fabric domain is in reset, ring
traffic and local ports go on as usual. A ring reset is a system event for all four dies of a ring. The first cycle after
a reset ends may carry an access.

Scan
----

=============== ======================================================
Bits            Chain
=============== ======================================================
[4r+3:4r]       the four chains of ring *r*'s partition, r = 0 to 3
[17:16]         the top's ``ring_clk`` registers
[18]            the top's ``fab_clk`` registers
=============== ======================================================

In shift mode ``scan_en`` and ``test_mode`` are high and both clocks run at 100 MHz.

Partition ``ring_stop``
-----------------------

The partition is hardened once and placed four times. Its ports, all on ``clk`` (the ring clock):

============================== ====== ====== ======================================================================
Port                           Dir    Width  Description
============================== ====== ====== ======================================================================
``clk``                        in     1      Ring clock
``rst_n``                      in     1      Synchronous reset from the top's reset pipeline. Low for at least 16 cycles.
                                             The top holds it low at least as long as ``ring_rst_n``.
``scan_en``, ``test_mode``     in     1      Test controls
``scan_in``, ``scan_out``      in/out 4      Scan chains
``ring_in_req``                in     96     Request flit into R1 (west edge)
``ring_in_rsp``                in     32     Response flit into R1 (west edge)
``ring_out_req``               out    96     From R5 (east edge)
``ring_out_rsp``               out    32     From R5 (east edge)
``feedthrough_in_req``         in     96     Into the feedthrough register (west edge)
``feedthrough_in_rsp``         in     32     Into the feedthrough register (west edge)
``feedthrough_out_req``        out    96     From the feedthrough register (east edge)
``feedthrough_out_rsp``        out    32     From the feedthrough register (east edge)
``die_number``                 in     2      Configuration
``ring_enable``                in     1      Configuration
``drain_cycles``               in     12     Configuration
``out_of_reset``               out    1      Last stage of the partition's reset pipeline
``table_empty``                out    1      No entry is allocated
``draining``                   out    1      The drain count is running
``inject_valid``               in     1      A request for this ring's injection queue
``inject_ready``               out    1      The queue has room
``inject_data``                in     92     As ``req_data``
``completion_request_valid``   out    1      A completion is asked for
``completion_request_entry``   out    7      Its entry
``completion_request_data``    out    22     Response flit bits [21:0] (answer, answered, missed, conflict, tag)
``completion_grant``           in     1      The top takes the request in this cycle
``completion_done_valid``      in     1      The completion of an entry was transferred at the top's port
``completion_done_entry``      in     7      That entry
``snoop_valid``                out    1      From a register at the band-facing edge
``snoop_ready``                in     1
``snoop_data``                 out    88
``partial_valid``              in     1
``partial_ready``              out    1
``partial_data``               in     12
``event_injected``             out    1      Counter events, one-cycle pulses
``event_snoop_missed``         out    1
``event_partial_discarded``    out    1
``event_orphan``               out    1
``event_parity_error``         out    1
``event_error_die``            out    2      Die and entry of the orphan or parity event
``event_error_entry``          out    7
``event_answer_lost``          out    1      The answer time-out freed an owed number (since 2.0)
``event_lost_sequence``        out    4      That number
============================== ====== ====== ======================================================================

``completion_grant`` may depend combinationally on ``completion_request_valid`` of the same cycle. The partition
writes the response of every own flit into its entry's row as it arrives, whether it is granted or not, so the grant
reaches only registers inside the partition.
