Chambal-RSB specification
=========================

Chambal-RSB is the snoop broadcaster of one compute die. Four dies share four address-interleaved, unidirectional
snoop rings, and each die has one Chambal-RSB with a stop on each ring. A ring slot carries a 96-bit request flit, and
the 32-bit response flit of that request follows three slots behind it. A stop forwards each foreign request, shows it
to the die's caching agent as a snoop copy and searches its table of outstanding requests for the same line. Three
cycles later it merges the agent's partial response and its conflict verdict into the trailing response flit. Ring
order serializes requests for one line, and a request completes when its response has gone round the ring and back to
the stop that sent it.

The block is closed on ASAP7 at a 1.0 GHz ring clock. Its ports, flit layouts, registers and ordering rules are given
in Chambal-RSB interface, which is the contract that the testbench checks. This page describes the design behind those
ports and derives its main sizes.


Levels and units
----------------

The block is a top level that holds four copies of one hardened partition, one for each ring.

.. list-table::
   :header-rows: 1
   :widths: 16 20 48 16

   * - Level
     - Instances
     - Units
     - Cells
   * - ``ring_stop`` (partition)
     - ``u_ring_stop0`` to ``u_ring_stop3``, serving rings 0 to 3
     - Flit pipeline, outstanding-line table, injection queue, own-flit detection and retire, snoop port and response
       merge, feedthrough register
     - 22,000 each (planned size)
   * - ``chambal_rsb`` (top)
     - one
     - Request steering, context table, completion merge, AHB-Lite slave and register file, reset and crossing logic
     - 6,000 (planned size, corrected from the first estimate of 12,000)

The size follows ``OUTSTANDING_ENTRIES``, the number of outstanding entries per ring, which may be 96 to 128 and is
planned at 128. Each entry keeps a 12-bit partial tag in flops, and two comparator arrays read all of them in each
cycle, one for the snoop search and one for the head check of the injection queue. After the first synthesis the
parameter is set within its range to come nearest 22,000 cells per partition.


Memories
--------

The memory release withdrew the two-port ``fakeregfile_128x64``, which was planned for the outstanding-line table (one
per partition) and the context table (two at the top). Both tables are rebanked onto the two-port
``fakeregfile_64x64`` at unchanged latency. A read still takes one cycle, and the bank mux behind it adds one 2:1 level
(outstanding-line table) or one 4:1 level (context table) to the cycle that uses the data.

======================= ===================== ========= ==================================================== ==================
Memory                  Macro                 Count     Organization                                         Wrapper
======================= ===================== ========= ==================================================== ==================
Outstanding-line table  ``fakeregfile_64x64`` 2 each    Bank = entry index bit 6, one 64-bit row per entry   ``sram_2p_64x64``
Injection queue         ``fakeregfile_32x46`` 2 each    32 entries of 92 bits, split 46 + 46                 ``sram_2p_32x46``
Context table           ``fakeregfile_64x64`` 4 at top  256 tags, bank = tag bits 7:6                        ``sram_2p_64x64``
======================= ===================== ========= ==================================================== ==================

That is 20 macros, 16 in the partitions and 4 at the top. The 64x64 is 8.36 x 28.0 um and the 32x46 is 6.08 x 16.8 um,
and both have all signal pins on one 28 um or 16.8 um edge, on M4.

Each wrapper has a simulation model written for the project, because the kit's model has other ports, and gates each
port's clock with that port's enable through ``clock_gate``. Clock gates sit behind ``clock_gate`` (an ICG cell whose
test enable is ``scan_en``), and synchronizers behind ``sync_2ff`` and ``reset_sync``.

When an entry is allocated, its row receives the line address (46 bits) and the priority (2 bits). When the entry's own
response returns, its 22 bits (response flit bits [21:0]) overwrite the low 22 address bits. Those bits are no longer
needed, because a returned entry is hit on its partial tag alone. The context table holds, for each tag, the opcode
and ``attr[11:0]`` that the completion returns.

The macros have separate read and write clocks, no arc between them, and each wrapper gates the two through their own
clock gates, so nothing is promised for a row that is read at the edge that writes it. The project's models return X
on that read, and on an unknown address, and print each case with a running count. The design never uses such a
read. The one place where it occurs is the outstanding-line table's search in the cycle in which a returned entry's
own response is written. The foreign request in that slot is the third behind the own flit, and the stop compares it
with the own flit's line and priority, which equal the row, a cycle ahead. For a search that hits the entry being
written, the table takes that compare in place of the read row. The injection queue never reads the row that it
writes (a read needs a stored entry that is not the one being pushed), and the context table reads a tag at its
completion, while an agent reuses a tag only once that completion has been accepted. The bench met no such read in
either of them.

You build the kit with ``make kit``. Its setup script copies the ASAP7 platform into the build folder without any view
of ``fakeregfile_128x64`` (LEF, Liberty, GDS and Verilog) and fails if the copy still names it. All flow steps read
that copy, and no kit file enters the repository. A check at each level confirms that no instance or view of the
withdrawn macro is present.


Ring protocol
-------------

The flit layouts are in Chambal-RSB interface, sections Request flit and Response flit. A slot holds at most one request
flit, and its response flit follows exactly three slots behind (the trailing distance *D* = 3). A stop therefore finds
the response of a request three cycles after the request, with no matching. Through traffic always has priority and the
ring never stalls.

Handling at a stop
~~~~~~~~~~~~~~~~~~

A request flit whose source die is the stop's die is an own flit. Any other valid request flit is foreign. At an
enabled stop a foreign request is forwarded, copied to the agent and searched in the outstanding-line table. Three
cycles later the stop merges into its response flit:

- the agent's answer, ORed into ``answer``, with this die's bit set in ``answered``, when it came in time
- ``missed``, when no answer came in time (see Snoop copies and sequence numbers)
- ``conflict``, when the stop's verdict retries the request

An own flit moves its entry to the returned state and is removed from the ring. Three slots later the stop removes its
response and raises the completion. An own flit that finds no entry in flight is removed, counted in ORPHAN_FLITS and
captured, and its response is removed as well.

A stop that is not enabled makes no snoop copy, and merges ``missed`` into the response of every valid request flit
that it passes, whatever die the flit names, because its agent has not been snooped. While its table holds entries it
still removes own flits and merges its verdicts (see Enable and drain). With its table empty it passes own flits as
well, with ``missed``, and counts no orphan.

The stop samples its enable and die number with each request flit and uses the same values for that flit's response,
so a register write never splits a request from its response.

Conflict rule
~~~~~~~~~~~~~

Flits move at a fixed speed, and an entry can be found from the cycle its flit is injected until its own flit returns.
Two requests for one line see each other, one at each source stop, when the later is injected before the earlier's
flit passes its stop. Otherwise only the earlier's stop sees the later request, after its own flit has returned, and
judges it as Returned entries describes. Both stops apply the same rule. The higher priority wins, and on equal priority the lower die number wins. The stop that holds the
winning entry merges ``conflict`` into the loser's response, and the loser's stop merges nothing against the winner.

A retried request completes with ``conflict`` or ``missed`` set. The agent issues it again with a raised priority, and
the block never replays a request by itself. Note that the rule gives no fairness between dies that both request at the
highest priority (3), where the lower die number always wins.

Returned entries
~~~~~~~~~~~~~~~~

An entry whose own flit has returned is ordered, but its agent learns the outcome only from the completion. Until that
completion has been transferred on the top's completion port, the entry stays in the partial-tag search. The top
reports the transfer on ``completion_done_valid`` and ``completion_done_entry``, and only then does the partition free
the entry. An entry freed at the grant would let a foreign request pass unretried before the agent had taken its
completion.

In the three cycles from its own flit to its own response, the entry is in its window and is judged as if it were in
flight. A foreign request that hits it on the partial tag is compared on the full line address and on priority, by the
conflict rule. If the entry wins, the request gets ``conflict``. If the entry loses, the request passes, and the entry
is marked retried and completes with ``conflict`` even when its own response arrives clean. Giving up is safe because
the agent has not yet been told the outcome. The rule is needed for progress. An entry that retried every hit in its
window, while it was being retried itself, let three dies that reissue close together retry each other round after
round, and with the rule a retry comes from a request that ranks higher or from a winner.

The table forms each verdict in the cycle after the search, from the entry state and the row taken at the search, so
it cannot mark the entry in time for a completion that is requested as the own response reaches R1. The stop therefore
finds the loss separately. It carries the own flit's line and priority along R2 and R3, and when the own response is
on the ring-in pins it compares them, by the conflict rule, with the three foreign requests behind the own flit (in R2,
in R1 and on ring-in). A loss sets ``conflict`` in the completion request of the next cycle and in the response written
to the row. The two comparisons agree, because the row holds the line and priority of the own flit and the die number
cannot change while an entry is live. The search in the cycle in which the own response reaches R1 reads the row at the
edge of the response write-back and compares the address as allocated.

Once the own response has arrived without ``conflict`` or ``missed`` and no loss was found, the entry retries every
foreign request that hits it on the partial tag, whatever the priority. Such a request was ordered after the entry, so
the retry is always safe and no full compare is needed. A request in the slot after the window finds an entry that lost
already out of the search, so no retry follows a yield.

An entry whose own response carried ``conflict`` or ``missed``, or that was marked in its window, leaves the foreign
search once the response has arrived and the mark is set, because its request took no effect. It stays allocated, and
stays in the head check, until the end of the cycle after its completion is transferred. Without this exit, two retried
entries of different dies could retry each other's reissued requests indefinitely.

Injection
~~~~~~~~~

The head of the injection queue is injected in a cycle in which all of these hold:

- The slot arrives at the stop empty. The slot freed by removing an own flit is passed on empty and is not reused in
  that cycle, so that a saturated ring still leaves empty slots for each stop.
- No live entry (in flight, returned, or retried and waiting for its completion) has the head's 12-bit partial tag
  (``addr[13:2]``). An entry allocated in the previous cycle counts.
- A free entry exists in a bank that is not being written in that cycle.
- The ring is enabled and its drain has ended.

The entry is allocated in the cycle its flit enters the slot, and the snoop in the very next slot must find it. The
partial-tag rule leaves a die at most one entry per partial tag, so a snoop hits at most one entry and one die cannot
have a line outstanding twice. The tag is a plain slice of address bits, so the search starts at the flops with no
hashing, and the head check sees the previous cycle's allocation without a registered result.

Each SRAM bank has one write port. The partition writes each own response into its entry's row as it arrives, and in
that cycle a new entry is allocated only in the other bank, or the slot is passed on.

Enable and drain
~~~~~~~~~~~~~~~~

You write the die number first and then set a ring's enable. Setting the enable starts a drain of DRAIN_CYCLES cycles,
in which the stop injects nothing and removes any own flit that it sees. The drain starts at the enable and not at
the release of ring reset, because only from then on does the stop know its die number.

The drain must last at least one ring round trip, links included, so that no flit from before a reset can meet a new
entry. A round trip is four hops of 6 cycles (24 cycles) plus four die-to-die link delays. The default of 4095 cycles,
the largest that the 12-bit register holds, therefore covers links of up to about 1,000 ring cycles each.

Clearing the enable stops injection and new snoop copies at once. The stop goes on removing own flits, completing its
entries and merging conflict verdicts against them until its table is empty (STATUS), and from then on passes every
flit. Every request that it passes from the clear on gets ``missed``, since its agent is no longer snooped. A stop that forwarded everything at once would leave its own flits circling, have the agents snooped
again on each lap, and drop a retry verdict that a response was still owed.

Slot occupancy of a closed ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On a closed ring whose four stops all have requests waiting, the freed-slot rule caps slot occupancy at 0.8. Let each
stop inject *p* requests a cycle. A request passes the three other stops and is removed at its source, so each stop
sees 3\ *p* foreign and *p* own flits a cycle. Each own flit leaves an empty slot, and the next stop fills each empty
slot that it receives, so *p* empty slots arrive at each stop. One slot arrives per cycle, which gives
3\ *p* + *p* + *p* = 1 and *p* = 0.2. Slot occupancy is then 0.8, and each stop snoops 0.6 foreign flits a cycle.

The stop itself can take one snoop and one response merge per cycle. The testbench's workload run measures that
capacity instead of the closed ring's. In its saturated phase it plays the other three dies and puts a foreign request
into each ring-in slot of all four rings, with the agents always ready, so ``FIGURE snoops_per_ring_cycle`` and
``FIGURE responses_per_ring_cycle`` must both read 1.0. No slot arrives empty in that phase, so no local request is
injected. The agent still offers requests back to back, so the injection queues fill and ``req_ready`` falls. Its
full-rate phase, which the power checks judge, returns each freed slot with a foreign request and each foreign slot
empty, so every empty slot can take an injection.


Partition pipeline
------------------

Cycle numbers count from the cycle in which a flit is on the block's ring-in pins. The hop latency equals the number of
registers on the path, and the feedthrough register in the other partition of the row is one of them.

====================== =====================================================================================================
Register               Work in the cycle before it
====================== =====================================================================================================
R1 ring input          Capture from the pins or from the other partition's feedthrough, with this slot's enable and die number
R2                     Partial-tag search of all entries, bank select, SRAM read address. Own-flit check. Injection into an
                       empty slot with entry allocation. Snoop copy into the snoop queue
R3                     SRAM read data, bank mux, full address compare, priority compare, verdict
R4                     Verdict and agent answer held by slot for the trailing response
R5 ring output         Merge into the response flit. Drive the pins or the other partition's feedthrough
====================== =====================================================================================================

The row of the hit entry is read in R2, and its compare decides the verdict only for an entry in flight, since a
returned entry retries on the partial-tag hit alone.

Hop latency
~~~~~~~~~~~

Ring 0 is served by ``u_ring_stop0`` and leaves through the feedthrough of ``u_ring_stop1``. Ring 1 enters through the
feedthrough of ``u_ring_stop0`` and is served by ``u_ring_stop1``. The south row does the same for rings 2 and 3.

======= ====================================================== =========================================================
Cycle   Rings 0 and 2 (west partition serves)                  Rings 1 and 3 (east partition serves)
======= ====================================================== =========================================================
0       On the ring-in pins                                    On the ring-in pins
1       R1                                                     Feedthrough register of the west partition
2       R2, snoop copy on the agent's pins at the earliest     R1
3       R3                                                     R2, snoop copy on the agent's pins at the earliest
4       R4                                                     R3
5       R5                                                     R4
6       Feedthrough register of the east partition, on the     R5, on the ring-out pins
        ring-out pins
======= ====================================================== =========================================================

Request and response flits take the same path, so both have a hop latency of 6 cycles, which meets the bound of 6.

Snoop copies and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stop puts a copy of each foreign request into the snoop queue, whose presented entry is a register at the
band-facing edge of the partition. With the queue empty, the agent sees the copy in cycle 2 on rings 0 and 2 and in
cycle 3 on rings 1 and 3. The response window ends four cycles after that earliest cycle, in cycle 6 or 7. The response
flit of the request reaches ring-in in cycle 3 and passes from R4 to R5 in cycle 7 or 8, which leaves one cycle to
register the answer before the merge.

The queue holds four copies, the presented one included, as many as can still reach the agent with a cycle of their
window left. A copy that finds the queue full, or whose window ends before it is presented, is dropped and its request
is merged as missed. A presented copy stays valid until the agent takes it, even after its window, and its answer is
then late.

Each copy carries a 4-bit sequence number, the next one modulo 16, and the answer returns it. The stop keeps an
answer-owed bit for each number, set when the agent takes the copy and cleared when its answer arrives, in time or late.
When the number due for a new copy is still owed, presented, or holding an early answer for its merge, no copy is made
and the request is merged as missed. A late answer is discarded and frees its number, so it cannot be taken for a newer
copy after the number wraps. This relies on the agent answering each copy that it takes at most once and within 256
cycles. An answer whose number is not owed is discarded. Both kinds of discarded answer are counted in
PARTIALS_DISCARDED. An answer that never comes is timed out by the partition (Answer time-out, below), which frees
its number by clearing its owed bit.

Answer time-out
~~~~~~~~~~~~~~~

Since release 2.0 the time-out is part of the partition: one ``answer_timeout`` unit beside the snoop queue, which
holds the answer-owed bits. The unit sees the owed bits, the snoop transfers and the answer transfers in every cycle,
so it frees a number by clearing its owed bit, with no copy of the bits and without the agent's answer port. (Releases
1.3 and 1.3.1 held the time-out at the top as a functional ECO: it kept a copy of the owed bits and freed a number by
handing the partition a late answer, which put a join cell on every answer bit between the agent's pins and the
partition.)

The unit has a 7-bit counter that is cleared while the partition's internal reset stage is low and counts every
cycle after it. That stage rises in the same cycle as the top's ``ring_reset_n``, so the tick keeps the phase of
release 1.3. The tick comes when the counter reads 127, once every 128 cycles, so the first tick after a ring reset
comes 132 ``ring_clk`` edges after ``ring_rst_n`` rises (five stages of the reset pipeline and 127 counts). Each
number has a 2-bit age, cleared at the snoop transfer of the number, and each tick raises the age of every owed
number by one up to 3. A number is lost while it is owed and its age is 3, so a freed number is not lost again, even
though its age stays at 3 until its next transfer. A tick in the cycle of the transfer finds the number not yet
owed, so the first tick that counts falls 1 to 128 cycles after the transfer and the third 257 to 384 cycles after
it.

In every cycle the unit chooses the next freeing from the owed bits and ages that its registers hold in that cycle. It
takes the lowest lost number other than the one that it frees in that cycle, registers the choice, so that the
freeing's select comes from registers, and frees the chosen number in the next cycle. The choice sees neither the
answer nor the snoop transfer of its own cycle, because both reach the owed bits only at the end of the cycle. A number
is lost from the cycle after the tick, and that is the cycle of the first choice, so the numbers lost at one tick are
freed one per cycle from the second cycle after the tick, lowest first. A number whose answer is transferred before
the cycle in which it would be chosen is no longer owed and leaves that order, and each number above it is freed one
cycle earlier. A number whose answer is transferred in the cycle of its choice or in its freeing cycle keeps its cycle
in the order, and that freeing counts nothing (below). Ticks are 128 cycles apart and an order holds at most 16
numbers, so numbers lost at two ticks never share an order.

In the freeing cycle the unit clears the number's owed bit in the snoop queue. The freeing counts when the number is
still owed and no answer with that number is transferred in the same cycle: the unit then raises ``event_answer_lost``
for one cycle, one cycle later, with the number on ``event_lost_sequence``. An answer that is transferred in the freeing
cycle wins. Its window closed over 250 cycles before, so it is discarded as late and counted in PARTIALS_DISCARDED, as
any late answer is, and the freeing counts nothing. A number whose answer came between the choice and the freeing is no
longer owed, and its freeing counts nothing. The answer port is not touched, so ``partial_ready`` no longer falls in a
freeing cycle.

The earliest freeing is 259 cycles after the copy's transfer (the third tick at 257 cycles, the age in the next cycle
and the choice a cycle ahead), 3 cycles after the latest answer that the agent may give, so an answer within the
agent's limit always finds its own copy owed. Numbers lost at one tick are freed in consecutive cycles, so the last
of sixteen is free at most 384 + 2 + 15 = 401 cycles after its transfer. A new copy cannot have a number while it is
owed, so a freeing never meets a snoop transfer of its number.

The value of 256 cycles is far above any answer that a working agent gives late. The response window is 4 cycles, and
the counter stops once 15 more copies have been made, about 16 cycles at full rate, so an answer that is later than
that already costs missed requests. A lost answer costs its ring at most 401 cycles (0.4 us) of missed requests, short
against the time that a die takes to give up on a retried request.

The unit's counter, ages, choice and event register clear with the partition's internal reset stage, which is exactly
when the owed bits clear. The top's registers clear on ``ring_reset_n``, which rises in the same cycle, so a freeing
cut by a ring reset is neither counted nor left half done. A fabric reset touches neither. The unit adds no register
on the snoop, response or completion paths, so the hop latency (6), the completion latency (at most 8) and one snoop
copy and one merged response per cycle are unchanged.

The other way, a port of the partition through which the top's time-out frees a number, was not taken. It keeps the
top's units of release 1.3.1 (463 cells a ring at synthesis, with their copy of the owed bits, which must follow the
partition's own in every cycle) and adds five pins and a decoder to the partition, whereas the partition's own owed
bits make the copy unnecessary. By the plan the unit costs each partition 49 flops (counter 7, ages 32, choice 5,
event 5) and their logic, and the top keeps 21 flops a ring for the two registers. The unit takes the snoop queue's decoded transfer and answer selects,
so the agent's pins drive no new decoder. The top loses the copies of the owed bits, the ages, the choice, the
tick counter, the discard mask and the join cells of release 1.3.1. The sizes per level and per unit are in the run
record of release 2.0.

Completion
~~~~~~~~~~

======= ================================================ =================================================
Cycle   Rings 0 and 2                                    Rings 1 and 3
======= ================================================ =================================================
0       Own request flit on the ring-in pins             Own request flit on the ring-in pins
1       R1, own-flit check, entry returned               Feedthrough register
2                                                        R1, own-flit check, entry returned
3       Own response flit on the ring-in pins            Own response flit on the ring-in pins
4       R1, completion request, grant, context read      Feedthrough register
5       Context joined with the response                 R1, completion request, grant, context read
6       On the completion pins                           Context joined with the response
7                                                        On the completion pins
======= ================================================ =================================================

The completion request leaves R1 for the top without a partition register, carrying the entry and response bits [21:0].
The top grants it and reads the context table in the same cycle, and loads the completion register one cycle later. An
uncontended completion is therefore on the pins in cycle 6 or 7, within the bound of 8 cycles. A completion that is not
granted at once waits in its entry, whose row already holds the response. A completion engine in the partition later
reads the row, in a cycle in which no snoop needs that bank's read port, and asks for the grant again. A request from R1
goes ahead of the engine's, and the order among one ring's waiting completions is free.


Top level
---------

Request steering
~~~~~~~~~~~~~~~~

Each local request is registered in a two-entry buffer, and ``req_ready`` comes from that buffer's occupancy alone.
Taking ready from the chosen ring's queue would put the address hash between ``req_data`` and ``req_ready``, which
does not fit the port budgets. From the buffer each request in turn goes to ring *r*, the XOR fold of the 23 two-bit
groups of its address (five XOR2 levels). Its context is written into the context table, and it enters that ring's
injection queue, waiting while the queue is full.

Context table
~~~~~~~~~~~~~

The table is written as a request leaves the steering buffer and read when the completion merge grants that request's
completion. Only one completion is granted per cycle, so two rings cannot need one bank at once. The agent does not
reuse a tag until its completion has been accepted, so a write cannot meet a read of the same tag.

Completion merge
~~~~~~~~~~~~~~~~

The merge grants the four rings round robin, one a cycle. The granted partition's entry and response are held for one
cycle beside the context read, and then both load the completion register. The merge grants only while room is sure
to be free behind the completion register, and it keeps enough room that completions leave back to back while
``completion_ready`` stays high. ``completion_grant`` may depend on ``completion_request_valid`` in the same cycle, and
reaches only registers inside the partition. When a completion is transferred, the top names its entry to the
partition on ``completion_done_valid`` and ``completion_done_entry``.

Lost-answer registers
~~~~~~~~~~~~~~~~~~~~~

The top holds one ``answer_registers`` unit for each ring. It counts the partition's ``event_answer_lost`` pulses in
ANSWERS_LOST and captures the first ``event_lost_sequence`` in ANSWER_CAPTURE (Chambal-RSB interface, section Answer
time-out), and clears both on the ring reset. The time-out itself is in the partition (Answer time-out, above). In
releases 1.3 and 1.3.1 the top held the whole time-out, as a functional ECO, and freed a number by handing the partition
a late answer through the agent's answer port; release 2.0 folds it into the partition's RTL.

Register file and handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers (Chambal-RSB interface, section Registers) are in the ring domain. The AHB-Lite slave runs on
``fab_clk`` and reaches them through a four-phase request and acknowledge handshake. The fabric side holds the address,
direction and write data in registers and raises the request. The ring side sees it through ``sync_2ff``, performs the
access, holds the read data and an error flag, and raises the acknowledge. The fabric side sees the acknowledge through
``sync_2ff``, ends the AHB data phase and lowers its request, and the ring side lowers the acknowledge when it sees the
request low. A new access starts only after the acknowledge is seen low. Address and data stay steady while they are
sampled, so only the request and the acknowledge are synchronized. The ring side takes no access while the ring domain
is in reset, and its read data and error flag have no reset, so they change only at an access that follows a new
request. They therefore stay steady from the acknowledge's rise until the fabric side has seen it fall, also when a
ring reset clears the acknowledge first. The ring side refuses a die-number write while any
ring is enabled or any table is not empty. The counters count one-cycle event pulses from the partitions. The
lost-answer registers hold ANSWERS_LOST and ANSWER_CAPTURE, decode their own words and give zero outside an access, so
their read data is ORed into the register file's.


Clocks, modes and scan
----------------------

============ ============================= ============= ============= ==========================================
Clock        Source                        Period        Uncertainty   Domain
                                                         (hold, setup)
============ ============================= ============= ============= ==========================================
``ring_clk`` Die-to-die PHY, 16 GT/s lanes 1.0 ns        8 ps, 30 ps   Everything but the AHB-Lite slave
             through a 16:1 gearbox
``fab_clk``  Fabric                        2.0 ns, async 8 ps, 60 ps   AHB-Lite slave and its side of the
                                                                       handshake
============ ============================= ============= ============= ==========================================

======= =========== ============= ==================================
Mode    ``scan_en`` ``test_mode`` Clocks
======= =========== ============= ==================================
func    0           0             As above
shift   1           1             Both at 10 ns (100 MHz), from the tester
======= =========== ============= ==================================

The 19 scan chains are listed in Chambal-RSB interface, section Scan. No chain mixes the two clocks, and no chain
starts or ends on the first stage of a synchronizer. The partition's four chains are stitched by location after a first
placement, so that each stays within its part of the partition.


Resets
------

``ring_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released on their clocks. Each passes a two-stage
``reset_sync``, which asserts at once, releases two edges later and is bypassed by ``test_mode``. The ring reset then
passes one stage in the top and two inside each partition, the last of which is ``out_of_reset``, five stages in all.
The top's ring-domain logic leaves reset from a stage five of its own, in the same cycle as the partitions. On
assertion the top's stages clear at once and the partitions' two stages follow on the next two edges.

Each ready and valid of a port is gated by the out-of-reset flag of the logic behind it. The top takes its port flag
from the four ``out_of_reset`` outputs, registered once, so the ring-domain ports open six ``ring_clk`` edges after
``ring_rst_n`` rises. Each side of the register handshake is held idle while it sees the other domain in reset through
its synchronizer. What the ports show during a reset is given in Chambal-RSB interface, section Conduct in reset.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the pipelines, tables, queues, counters and registers of the ring domain. All rings are then
disabled, so the stops pass every flit and retry every request (``missed``) until software writes the die number and
sets the enables, which start the drain. Because one ``ring_rst_n`` resets the stops of all four rings, a ring reset is a system event, and you
must apply it to all four dies together.

A transfer offered in the first cycle after release waits until its ready rises. An AHB access that starts while the
fabric side still sees the ring domain in reset, which lasts up to three ``fab_clk`` edges after the ring domain leaves
reset, ends with ERROR. So does an access that the reset cuts. It can end with OKAY only where the ring side finished
it before the reset and the fabric side saw the acknowledge before the reset, and a read then returns the value that
the register held before the reset. A refused write ends with ERROR either way. A cut write may or may not have taken
effect before the reset cleared it.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

Ring traffic and the local ports go on. The slave holds ``ahb_hreadyout`` high and ``ahb_hresp`` low, and no access
takes effect. An access that the reset cuts is abandoned, and its write may or may not take effect on the ring side.
The slave leaves reset when its ``reset_sync`` releases, two ``fab_clk`` edges after ``fab_rst_n`` rises, and takes an
access from the next cycle on. The system's AHB master must start no transfer before that, as Chambal-RSB interface,
section Clocks and resets, states.

Both resets
~~~~~~~~~~~

Each side of the handshake is cleared by the reset of its domain, and each synchronizer between them settles while both
sides hold their lines low. The two resets may be released in either order. The side released first waits until it sees
the other out of reset, and AHB accesses end with ERROR until the fabric side sees the ring domain out of reset.

Minimum length
~~~~~~~~~~~~~~

Chambal-RSB interface, section Clocks and resets, asks for each reset to be held for at least 16 ``ring_clk`` cycles
and 8 ``fab_clk`` cycles with both clocks running. At the functional clocks both counts are 16 ns. The longest chain
that each reset must clear is shown below, counting each two-stage synchronizer as three edges of its clock, because a
change just ahead of an edge can miss the first stage.

============================================================= ============ =============
Step after ``ring_rst_n`` falls                               Edges        Time
============================================================= ============ =============
The fabric side's synchronizer shows the ring reset           3 fab_clk    6 ns
The fabric side drops its request or ends its access          1 fab_clk    2 ns
The ring side's request synchronizer shows the drop           3 ring_clk   3 ns
Chain                                                                      11 ns
The partitions' logic clears (two stages, then one edge)      3 ring_clk   3 ns, in parallel
============================================================= ============ =============

============================================================= ============ =============
Step after ``fab_rst_n`` falls                                Edges        Time
============================================================= ============ =============
The ring side's synchronizer shows the fabric reset           3 ring_clk   3 ns
The ring side drops its acknowledge                           1 ring_clk   1 ns
The fabric side's acknowledge synchronizer shows the drop     3 fab_clk    6 ns
Chain                                                                      10 ns
The fabric side's logic clears                                1 fab_clk    2 ns, in parallel
============================================================= ============ =============

Each chain fits in 16 ns with at least 5 ns to spare. The release adds to that margin, because the ring side stays in
reset for five ``ring_clk`` edges after ``ring_rst_n`` rises and the fabric side for two ``fab_clk`` edges after
``fab_rst_n`` rises, so each chain would finish even under a 6 ns reset. With both resets together each
chain is shorter, because both sides clear from their own resets. With slower clocks, as in shift mode where both run at
10 ns, the larger of the two counts governs.


Floorplan
---------

The outline is 256.088 x 160.84 um (1.59:1), derived below from the measured areas. The origin is the lower left
corner.

=================== ===================== ================ =============
Object              Lower left (um)       Size (um)        Orientation
=================== ===================== ================ =============
Port strips         Along each edge       4 wide
``u_ring_stop0``    (4.032, 98.352)       120.744 x 58.32  R0
``u_ring_stop1``    (130.752, 98.352)     120.744 x 58.32  R0
Top band            (4.032, 62.328)       247.464 x 36.024
Monitor keep-out    (70, 68)              20 x 20
``u_ring_stop2``    (4.032, 4.008)        120.744 x 58.32  MX
``u_ring_stop3``    (130.752, 4.008)      120.744 x 58.32  MX
=================== ===================== ================ =============

Rings 0 and 1 use the north row and rings 2 and 3 the south row, each with the serving partition of the even ring on
the west. The south row is mirrored about the x axis, so that the band-facing edge of each partition, its south edge in
R0, faces the band. The mirror keeps ring-in on the west. The top's flow computes every position from the partition's
abstract and the strip, channel and band widths, so the table follows the partition's outline.

Partition size
~~~~~~~~~~~~~~

The partition is sized so that cells and macros fill 52% of its core with the scan flops in. The macros take
2 x 234.1 + 2 x 102.1 = 672.4 um². The plan estimated 22,000 cells at about 0.126 um² each. The synthesis of the
design at 128 outstanding entries gives 18,574 cells of 2,514.0 um², and swapping its 3,776 flops for scan flops adds
275.3 um², so the core needs (2,514.0 + 275.3 + 672.4) / 0.52 = 6,657 um².

The outline is 2\ *W* + 14.6 um wide (two partitions, the 6 um channel, two strips and a track's snap) and
2\ *H* + 44.2 um high (two partitions, the 36 um band and two strips). A ratio of 1.6 with a core of 6,657 um² and a
margin of four rows all round gives *H* = 58.32 um (216 rows) and a core of 56.16 x 118.584 um, so the partition is
120.744 x 58.32 um and the outline 256.088 x 160.84 um. The floorplan check measures 52.1% at the floorplan.

The keep-out is placed by the die, not by this block. It stays inside the band while 4 + *H* <= 68 and
40 + *H* >= 88, so the partition height must stay between 48 and 64 um when the outline is fixed.

Band, channels and strips
~~~~~~~~~~~~~~~~~~~~~~~~~

The band is 36 um high. It must hold the 28 um context macros upright with their halos, and it holds the 20 um keep-out
with 8 um of rows above and below it. Its area outside the keep-out is 242 x 36 - 400 = 8,312 um². The top's 12,000
cells (about 1,510 um²) and four macros (936 um²) fill 29% of it, which leaves room to route around the keep-out. The
context macros stand in two back-to-back pairs, so that each pin edge faces logic.

Over a macro M1 to M4 are blocked, so every wire that crosses a pair east to west takes M6, and the band's M6 straps
leave 291 tracks over the 28 um of a macro at the router's adjustment of 0.15. The west pair stands where it stood in
release 2.0, 10 um west of the die's centre line (x = 101.32 um). The east pair stands in the pin-free stretch of the
east partitions' band edge just west of their clock pin (x = 182.03 um), because the register file, the AHB-Lite slave
and the completion merge reach the east partitions only through pins west of that stretch. East of it lie only the
snoop, partial and inject groups, which the port buffers and the request steering reach. In release 2.0 the east pair
stood 10 um east of the centre line, between the request and completion logic and the register file, and 280 of the
291 M6 tracks over it were taken. Moving the west pair up to the keep-out as well freed its M6 tracks too, but the
top's clock tree then reached the partitions 13 ps after the top's registers at SS and 4 ps before them at FF, a
split between the corners that no choice of cells in the tree closes (Clock tree below).

The keep-out carries a placement blockage and routing blockages on M1 to M5, with no rows inside it.

Monitor corridor
~~~~~~~~~~~~~~~~

The monitor's wires leave the keep-out through a corridor on M6 that runs west to the block's edge, from x = 0 to
70 um and from y = 76.976 to 79.024 um (2.048 um). It was made by a metal-only ECO of the routed top in
releases 1.1 to 1.3.1, and from release 2.0 it is kept free by the top's floorplan:
the flow cuts the M6 supply straps there as soon as the grid is built and blocks M6 over both areas, a track wider,
for the whole of routing, then takes the blockages out; release 1.0.1 has no corridor. In the corridor and over the
keep-out the block has no M6 wire, via, fill, pin or blockage, and its abstract leaves M6 open there.

The west edge is the shortest way out that stays in the band, so the corridor crosses no partition, and the west
edge has no pin from y = 57.66 to 103.02 um. North or south a corridor would have to cross a partition row on M7, among
the top's north and south signal wires and its M7 straps, and M7 over the keep-out carries 48 signal nets and three
straps. M4 and M5 cannot serve in the band, because the top's M5 straps cross every east-west strip each 5.4 um with
via stacks down to the rails. M6 west of the keep-out holds no supply shape, and it runs along the corridor. The
monitor's wires rise from M5 to M6 inside the keep-out. The die is expected to reach its sensor hub from the west edge,
between the two groups of ring links.

The corridor holds 32 M6 tracks (y = 77.008 + *k* x 0.064 um), of which the die can use 30, because the outer two lie
0.016 um from its edges. The wires assumed are an analog sense pair with a ground shield on each side, at 0.032 um
width on a 0.192 um pitch (12 tracks), a guard of 2 tracks, and four digital lines (enable, clock, data and alarm) on
a 0.128 um pitch (8 tracks), 22 tracks in all. M5 below and M7 above cross the corridor at right angles. The block
must be placed on a multiple of 0.064 um in y against the die's M6 grid, or the tracks shift inside the corridor.

In release 2.0 the top's floorplan cuts the eight M6 supply straps that cross the keep-out right after the grid is
built, 0.072 um short of it, the spacing that wide metal needs from a die wire, with their M6 vias there, so that each
half keeps at least six M7 via arrays, as the ECO of releases 1.1 to 1.3.1 did. M6 routing blockages a track wider
than the corridor and the keep-out stand through global and detailed routing and are taken out after it, so that the
database, the abstract and the GDS keep M6 open there. The ECO of those releases routed again every signal net with
M6 within a track of the two areas (77 nets on the top of release 1.1, 85 on that of release 1.2), and added, removed,
resized or moved no cell (design review rows 22 to 25).

The channel between the partitions of a row is 6 um and holds no cells. Ring bits cross it as straight wires on M4,
since the partition's ring-in pins face the feedthrough-out pins of its neighbour at the same height, and its
feedthrough-in pins face the ring-out pins. The channel only needs room for the partitions' halos and the top's power
straps, well inside the 12 um allowed.

The 4 um strip along each edge holds the top's port buffers, one for each top-level port, ring ports included, and the
cells that mend input hold. The west strip takes 512 buffers of 0.10 um² in 592 um², about 9%.

Pins
~~~~

The partition's pins stand on one routing track in four, on M4 for its west and east edges and on M5 for its
band-facing edge. The top's west and east pins follow the partition's ring pins, and its north and south pins follow
the pin plan below.

====================================== ======= ======= ===================== ====================
Edge                                   Pins    Layer   Pitch                 Edge length
====================================== ======= ======= ===================== ====================
Partition west (ring in, feedthrough)  256     M4      0.192 um (4 tracks)   58.32 um
Partition east (ring out, feedthrough) 256     M4      0.192 um (4 tracks)   58.32 um
Partition band-facing (local group)    286     M5      0.192 um (4 tracks)   120.744 um
Top west, each row                     256     M4      0.192 um              58.32 um
Top east, each row                     256     M4      0.192 um              58.32 um
Top north (local interfaces)           552     M7      0.256 um (4 tracks)   256.088 um
Top south (AHB-Lite, clocks, test)     130     M7      0.256 um (4 tracks)   256.088 um
====================================== ======= ======= ===================== ====================

Ring pairs alternate up the partition edge. Bit *k* of ``ring_in`` is at the height of bit *k* of ``feedthrough_out``
on the other edge, and bit *k* of ``feedthrough_in`` at the height of bit *k* of ``ring_out``. Ring *r*'s in and out
ports at the top then stand at the same heights as the partition pins they feed, and no ring bit jogs.

Partition pin plan
~~~~~~~~~~~~~~~~~~

From release 2.0 every band-facing pin of the partition stands where the plan below puts it, and the pin placer places
none. The pins of release 1.0 stood where the pin placer had put them, so ``snoop_data`` lay in three pieces out of
bit order and, in each snoop group, 2,830 of 4,005 bit pairs crossed in the band (Chambal-RSB design review, row 28).

A band-facing pin is an M5 rectangle of 0.024 x 0.084 um at the south edge of the partition in R0. Pins stand on every
fourth M5 track, at x = 0.012 + 0.192 *n* um of the partition's width, which leaves three tracks between neighbours. A
position is skipped where the pin's wire would come within 0.072 um of one of the partition's M5 supply straps
(0.12 um wide, two every 5.4 um from x = 1.32 um), which run from the core's south edge over the whole core, so that
every pin's wire enters the core on its own track. No pin stands within 1 um of the front of a register file, since
the four macros stand on this edge (x = 19.58 to 36.30 um and 54.80 to 66.96 um), or within 4 um of a corner. That
leaves three spans: 4.0 to 18.6 um, 37.3 to 53.8 um and 68.0 to 116.7 um.

The groups follow where their wires go:

* Every bus runs from bit 0 at its west end, as the top's north groups do. The south row is mirrored about the x
  axis, which keeps x, so one order serves both rows, and no two bits of a group cross in the band.
* The snoop copy and the partial response go to the top's north pins of the partition's column (rings 0 and 2 over
  the west column, 1 and 3 over the east), which lie at x = 30.8 to 56.7 um (north row) and 57.2 to 84.6 um (south
  row) of the partition's width for the snoop groups, and 85.6 to 93.5 um for the partial groups. A group of 90 pins
  needs 17.3 um and fits only the east span, so the snoop group starts there, ends with its valid and ready next to
  the partial group, and the partial group follows at 87.4 to 90.3 um, between the two rows' partial groups of the top.
* ``inject_*`` come from the request steering in the middle of the band and need 18 um, so they take the rest of the
  east span, beside the injection queue's macros. ``completion_*`` go to the completion merge in the band, and the
  events to the counters, so they take the middle span, with the reset and test controls. The configuration and status
  pins take the west span.
* ``clk`` stands alone at the west end of the east span, near the middle of the partition, with the positions beside
  it free.
* Each scan chain *k* has a group of its own, its ``scan_in`` bit and then its ``scan_out`` bit, in the part of the
  partition whose flops the chain stitches (the flops are cut by x into four parts, west to east), at the east end of
  the span that holds that part. They stand up to 19 um from the top's scan pins, which were placed over the pins of
  release 1.0. That costs wire on shift paths at 100 MHz only.

``flow/ring_stop/pin_plan.tcl`` holds the plan, the flow places it before the pin placer runs, and the floorplan
check holds every band-facing pin to its group's span, the grid and the order.

============= ================================================================================ ========== ========= ====
Group         Ports, west to east                                                              First (um) Last (um) Pins
============= ================================================================================ ========== ========= ====
control       ``die_number[0:1]``, ``ring_enable``, ``drain_cycles[0:11]``, ``out_of_reset``,       4.044     7.692   18
              ``table_empty``, ``draining``
scan_chain0   ``scan_in[0]``, ``scan_out[0]``                                                      12.684    12.876    2
completion    ``completion_request_valid``, ``completion_request_entry[0:6]``,                     37.452    45.516   39
              ``completion_request_data[0:21]``, ``completion_grant``,
              ``completion_done_valid``, ``completion_done_entry[0:6]``
events        ``event_injected``, ``event_snoop_missed``, ``event_partial_discarded``,             45.900    49.356   19
              ``event_orphan``, ``event_parity_error``, ``event_error_die[0:1]``,
              ``event_error_entry[0:6]``, ``event_answer_lost``, ``event_lost_sequence[0:3]``
reset         ``rst_n``, ``scan_en``, ``test_mode``                                                49.740    50.508    3
scan_chain1   ``scan_in[1]``, ``scan_out[1]``                                                      50.892    51.084    2
clk           ``clk``                                                                              68.172    68.172    1
snoop         ``snoop_data[0:87]``, ``snoop_valid``, ``snoop_ready``                               68.748    86.988   90
partial       ``partial_valid``, ``partial_ready``, ``partial_data[0:11]``                         87.372    90.252   14
scan_chain2   ``scan_in[2]``, ``scan_out[2]``                                                      90.636    90.828    2
inject        ``inject_valid``, ``inject_ready``, ``inject_data[0:91]``                            91.212   111.180   94
scan_chain3   ``scan_in[3]``, ``scan_out[3]``                                                     111.564   111.756    2
============= ================================================================================ ========== ========= ====

The 286 pins take 108 um of the 120.744 um edge. The ring pins on the west and east edges are as released.

The output registers of the snoop and event groups stand in the lowest rows in front of their group, in bit order
(``flow/ring_stop/port_registers.tcl``). The flow holds them there through global placement and then lets repair and
legalization move them. Left to the placer, they followed the ring pipeline across the partition, and their wires ran
along the band edge under the macro pairs, where only the two gcell rows between the macros and the edge carry M2 and
M4. Global routing of release 2.0 put two gcell edges there one track over capacity (runs/ring_stop-grt-2.rst).

Top pin plan
~~~~~~~~~~~~

Every north and south port group has one span of the edge, with its bits in order, and the positions are fixed by
rule, so they do not move when the netlist or the placement changes. A north or south pin is an M7 rectangle of 0.032
x 0.5 um at the die edge. Pins stand on every fourth M7 track, at x = 0.016 + 0.256 *n* um, which leaves three free
tracks between neighbours for the die's wires to turn. A position is skipped where a pin's wire would come within 0.1
um of one of the top's M7 supply straps, which run north to south over the whole core, so that every pin's wire runs
straight down its own track past the strap ends. Within a group, a bus runs from bit 0 at its west end. The valid and
ready of a snoop copy follow its data at the east end, next to the partition's handshake pins, and those of the other
interfaces come first, at the west end. ``flow/chambal_rsb/pin_plan.tcl`` holds the plan, the flow places it before
the pin placer runs (which then has nothing left to place), and the floorplan check holds every pin to it.

The groups stand where their logic is:

* The north edge serves the local interfaces. Each snoop copy leaves its partition from a register at the partition's
  band-facing edge, and each partial response enters the partition there. Their wires cross the north row on M7,
  where the top can place no buffer, so each group stands over the partition column of its ring, rings 0 and 2 over
  the west column and rings 1 and 3 over the east column. The inputs into a partition are the tightest paths, because
  the partitions' registers share the top's mean clock arrival. So the handshake pins stand first: each snoop group
  ends with its valid and ready, and the snoop group of the south row's ring (2 or 3), whose wires also cross the band,
  ends over the partition's ``snoop_ready`` pin of release 1.0 (x = 84.6 um of the partition's width). The partial
  response groups follow, the south row's ring first, over the partition's ``partial_data`` pins of release 1.0 (x =
  90 to 103 um). This plan was fixed in release 1.2 against the partition of release 1.0 and is kept, pin for pin, in
  release 2.0, whose partition pins (Partition pin plan, above) were placed under it: the snoop group at 68.7 to 87.0
  um and the partial group at 87.4 to 90.3 um of the partition's width.
* The local request and the completion are served by the request steering and the completion merge in the band. They
  stand in the middle of the north edge, the request over the east end of the west column and the completion over
  the west end of the east column, so that the steering reaches the injection queues of both columns and the merge
  reaches the completion pins of all four partitions. Their wires cross a partition like those of the other groups.
* On the south edge, ``ring_clk`` stands over the channel between the south partitions, between the VDD and VSS
  straps that run up the channel, so that its wire reaches the band without crossing a partition and has a supply
  strap on either side. The tree's root buffer takes it at the pin, and the tree branches from the middle of the band.
  ``ring_rst_n``, ``scan_en`` and ``test_mode`` stand beside it, because they reach all four partitions and the
  reset synchronizers in the middle of the band.
* The AHB-Lite groups stand over the east half of the south row, where the AHB-Lite slave and the register handshake
  sit in the band, and ``fab_clk`` and ``fab_rst_n``, which serve only that logic, stand at their west end. The
  nearest pins to ``fab_clk`` are 1.0 and 1.5 um away.
* Each scan chain has one group, its ``scan_in`` bit and then its ``scan_out`` bit. A partition's chain *k* starts
  and ends at pins of the partition's band-facing edge, and chain *k* of the north partition of a column and chain
  *k* of the south one stand together over the partition's scan pins of release 1.0. The pins of release 2.0 stand
  up to 19 um from them (Partition pin plan). Chains 16 and 17 start and end in the west and east halves of
  the band, and chain 18, the fabric clock's, next to the AHB-Lite slave.

The table lists the groups in the order of the pin order file of ``make handoff``: the north edge eastwards, then the
south edge westwards. First and last are the x positions of the group's first and last pin, and each group takes
every free position between them.

============= ===== ===================================================================== ========== ========= ====
Group         Edge  Ports, west to east                                                   First (um) Last (um) Pins
============= ===== ===================================================================== ========== ========= ====
snoop0        north ``snoop0_data[0:87]``, ``snoop0_valid``, ``snoop0_ready``                 34.832    60.688   90
snoop2        north ``snoop2_data[0:87]``, ``snoop2_valid``, ``snoop2_ready``                 61.200    88.592   90
partial2      north ``partial2_valid``, ``partial2_ready``, ``partial2_data[0:11]``           89.616    93.712   14
partial0      north ``partial0_valid``, ``partial0_ready``, ``partial0_data[0:11]``           94.224    97.552   14
request       north ``req_valid``, ``req_ready``, ``req_data[0:91]``                          98.064   124.944   94
completion    north ``completion_valid``, ``completion_ready``, ``completion_data[0:39]``    125.456   137.488   42
snoop1        north ``snoop1_data[0:87]``, ``snoop1_valid``, ``snoop1_ready``                161.552   187.408   90
snoop3        north ``snoop3_data[0:87]``, ``snoop3_valid``, ``snoop3_ready``                187.920   215.312   90
partial3      north ``partial3_valid``, ``partial3_ready``, ``partial3_data[0:11]``          216.336   220.432   14
partial1      north ``partial1_valid``, ``partial1_ready``, ``partial1_data[0:11]``          220.944   224.272   14
scan_chain15  south ``scan_in[15]``, ``scan_out[15]``                                        225.040   225.296    2
scan_chain7   south ``scan_in[7]``, ``scan_out[7]``                                          224.016   224.272    2
scan_chain14  south ``scan_in[14]``, ``scan_out[14]``                                        207.120   207.376    2
scan_chain6   south ``scan_in[6]``, ``scan_out[6]``                                          206.096   206.352    2
scan_chain13  south ``scan_in[13]``, ``scan_out[13]``                                        182.032   182.288    2
scan_chain5   south ``scan_in[5]``, ``scan_out[5]``                                          181.008   181.264    2
scan_chain18  south ``scan_in[18]``, ``scan_out[18]``                                        179.984   180.240    2
ahb_hresp     south ``ahb_hresp``                                                            176.400   176.400    1
ahb_hreadyout south ``ahb_hreadyout``                                                        175.888   175.888    1
ahb_hrdata    south ``ahb_hrdata[0:31]``                                                     167.440   175.376   32
ahb_hready    south ``ahb_hready``                                                           163.600   163.600    1
ahb_hwdata    south ``ahb_hwdata[0:31]``                                                     154.384   162.320   32
ahb_hsize     south ``ahb_hsize[0:2]``                                                       151.312   151.824    3
ahb_hwrite    south ``ahb_hwrite``                                                           150.800   150.800    1
ahb_htrans    south ``ahb_htrans[0:1]``                                                      150.032   150.288    2
ahb_haddr     south ``ahb_haddr[0:11]``                                                      146.448   149.264   12
ahb_hsel      south ``ahb_hsel``                                                             145.936   145.936    1
fab_clk       south ``fab_clk``                                                              144.912   144.912    1
fab_rst_n     south ``fab_rst_n``                                                            143.376   143.376    1
scan_chain12  south ``scan_in[12]``, ``scan_out[12]``                                        135.696   135.952    2
scan_chain4   south ``scan_in[4]``, ``scan_out[4]``                                          134.928   135.184    2
scan_chain17  south ``scan_in[17]``, ``scan_out[17]``                                        131.600   131.856    2
ring_clk      south ``ring_clk``                                                             127.760   127.760    1
ring_rst_n    south ``ring_rst_n``                                                           119.568   119.568    1
scan_en       south ``scan_en``                                                              118.544   118.544    1
test_mode     south ``test_mode``                                                            117.520   117.520    1
scan_chain16  south ``scan_in[16]``, ``scan_out[16]``                                        106.000   106.256    2
scan_chain11  south ``scan_in[11]``, ``scan_out[11]``                                         98.064    98.320    2
scan_chain3   south ``scan_in[3]``, ``scan_out[3]``                                           97.296    97.552    2
scan_chain10  south ``scan_in[10]``, ``scan_out[10]``                                         84.240    84.496    2
scan_chain2   south ``scan_in[2]``, ``scan_out[2]``                                           83.472    83.728    2
scan_chain9   south ``scan_in[9]``, ``scan_out[9]``                                           44.048    44.304    2
scan_chain1   south ``scan_in[1]``, ``scan_out[1]``                                           43.024    43.280    2
scan_chain8   south ``scan_in[8]``, ``scan_out[8]``                                           17.424    17.680    2
scan_chain0   south ``scan_in[0]``, ``scan_out[0]``                                           16.400    16.656    2
============= ===== ===================================================================== ========== ========= ====

The north groups take 141 um of the 256 um edge and the south groups 33 um. Between groups at least one position is
left free, except where a strap stands between them.

Macros in the partition
~~~~~~~~~~~~~~~~~~~~~~~

The two 64x64 and two 32x46 macros stand along the band-facing edge, 28 um and 16.8 um tall in a 58.32 um partition, in
back-to-back pairs turned (R0 or MY) so that each pin edge faces the logic. The flow places each pair under the mean
position of the placed ports that its pins reach. Those are the ring pins on the west edge for every macro, so the
pulls tie, and a set order then puts the table's pair west, beside the ring inputs that its search serves, and the
injection queue's pair east, beside the inject pins of the pin plan. Releases 1.0 to 1.3.1 had the pairs the other way
round, decided by rounding. A gap
beside a macro is either closed or at least 14 um wide plus the halos, because shorter rows get no tap cells. The
macros' inputs need about 50 ps of hold at all corners, so room for a few buffers is left beside each pin edge. The
local pins on M5 pass over the macros, which block only M1 to M4.

Layers
~~~~~~

Partitions route signals on M1 to M6 and carry their grid to M6. The top routes on M1 to M7, and over the partitions
only on M7, north to south, to reach the north and south edges. M8 and M9 carry the power mesh.

All north-edge wires cross the north row on M7, so 552 of about 3,690 M7 tracks over the row (15%) carry signals,
besides the top's M7 power straps. The south-edge wires take 130 tracks over the south row. The keep-out blocks only M1
to M5, so M6 and M7 pass over it.


Power grid and IR drop
----------------------

Static IR drop may be at most 3% of the supply on each rail. The drops of the two levels add, so the budget is shared:

============================================================== ======== ====================
Part of the path                                               Share    At 0.70 V (typical)
============================================================== ======== ====================
Top, from the bumps to the partitions' M6 pins and band cells  2.0%     14 mV
Partition, from its M6 pins to each cell and macro             1.0%     7 mV
Per rail                                                       3.0%     21 mV
============================================================== ======== ====================

Each partition has M1 and M2 rails and M5 and M6 straps, and its M6 straps are its supply pins. The top repeats that
grid in the band and strips, adds M7 straps, and lays an M8 and M9 mesh over the whole outline. The mesh is fed from
bumps placed as the die's bump map would put them, and reaches each partition's M6 through M7 via stacks. Those straps
and stacks take a share of the M7 tracks over the partitions that the signal wires share.

For IR analysis sign-off adds 2.0 mW per 64x64 and 1.2 mW per 32x46 to the macros' Liberty power. That Liberty charges
1.345 pJ on each edge of each port clock, 2.69 mW a port at 1 GHz, whether or not the port is enabled. The wrappers
gate each port's clock with its enable, so the Liberty share follows the access rate. Sign-off judges power and drop
over the full-rate phase of the workload run, the heaviest traffic that the interfaces allow. There every agent offers
a request in each cycle, so each stop injects 0.25 requests a ring cycle (the request port's rate over four rings),
and foreign requests fill every other slot, about half of them hitting a partial tag. The drop with each macro port
clocked in each cycle, which no traffic reaches, is given as a bound.

=========== ========================= ========================================== ============ ===============
Level       Stated figures            Liberty at peak                            Total        At 0.70 V
=========== ========================= ========================================== ============ ===============
Partition   2 x 2.0 + 2 x 1.2 = 6.4   8 ports x 2.69 = 21.5                      27.9 mW      40 mA
Top         4 x 2.0 = 8.0             2 ports x 2.69 = 5.4 (one read, one write)  13.4 mW      19 mA
=========== ========================= ========================================== ============ ===============

The cells' share comes from sign-off power on the workload run, and the strap pitch is confirmed against it.

=========================================== =============== ============== ==========================================
Case                                        Partition       Top            Run
=========================================== =============== ============== ==========================================
Saturated phase (partition 15.8 mW)         0.28% / 0.24%   1.05% / 1.04%  make-signoff-1, old top grid
Full rate (partition 22.0 mW), judged       0.30% / 0.28%   1.13% / 1.05%  chambal_rsb-signoff-2, sign-off ir
Every macro port clocked (36.8 mW)          0.62% / 0.60%   1.83% / 1.78%  chambal_rsb-pdn-2, static analysis
=========================================== =============== ============== ==========================================

The figures are VDD / VSS. At the full rate both levels meet their shares, and the worst rail adds to 1.43%. With
every port clocked the levels would add to 2.45%, also within 3%, with the top under its share. The top feeds each
partition through two M7 pairs beside its middle, because the analysis draws a hardened block's current at the middle
of each of its pins.

Clock tree
----------

``ring_clk`` enters on the south edge over the channel between the south partitions and runs up the channel to the
band, between a VDD and a VSS strap. The top's tree reaches the top's registers, the context table's clock gates and
the ``clk`` pin of each partition, and it reaches each partition pin earlier than the top's registers by that
partition's mean insertion delay. Registers in the partitions and in the top then share one mean arrival, which is
what the port budgets count from, at the top's sign-off and in flat timing alike.

The insertion delay that counts is the mean over the partition's flops, not the middle of the two clock tree delays
in its timing view. Most of the partition's flops lie near its longest delay, so the middle of the view's delays
(about 164 ps at SS) falls short of the mean by some 20 ps. The tree builder balances a partition pin by the view's
delays, so the flow corrects the built tree on the clock model that sign-off and the hand-off read. The pin arrival
comes from the partition's sign-off views, whose ``clk`` load gives the top's leaf the load of the partition's
distributed clock net. The insertion behind the pin is the mean over the partition's flops, measured on its routed
netlist with its sign-off parasitics and derates, driven as an ideal ramp with no driving cell, as a table over the
slew at the pin for each corner and edge. It is read at the slew that the pin sees. At 20 ps of slew it is 181.6 ps
late at SS and 85.5 ps early at FF. Release 2.0 measured it through the SDC's BUFx4 driving cell on ``clk`` instead, which added 12.9 ps at SS to every
flop, and aimed the partitions 10 ps late to answer the offset (runs/chambal_rsb-clock-1.rst).

On that model the flow first balances the tree on the placement estimates. Where every partition is late, it delays
each subtree of the top's own sinks by a chain of up to three RVT or LVT buffers, and it then moves each partition pin
to an earlier net of the tree or delays it, twice over, taking the trial that leaves the smaller of the partition's
late offset at SS and early offset at FF, until both lie within 2 ps. The placement estimates read the routed clock
nets 5 to 9 ps slow, by different amounts for the top's leaves and the partitions' branches. After detailed routing
the flow therefore extracts the top as sign-off does and changes the threshold voltage of some clock buffers, which
keeps their footprints and pins and so the routing: each partition's own branch buffers, the delay cells ahead of the
top's subtrees, and the top's register leaves in groups. It times every such swap at SS, TT and FF and applies the
combination with the smallest worst offset. Every such swap moves a partition's offsets at SS, TT and FF in about the
ratio 1.7 : 1 : 0.5, so the balance takes back an offset along that line, as most of the routing's shift is, and
leaves what lies across it. The size of the buffer that drives a partition's pin alone sets the slew at the pin, which
the partition's insertion follows by a different amount at each corner, so it moves a partition across that line by up
to 2.4 ps (runs/chambal_rsb-2-0-3.rst). The tree step therefore trims each partition by the size and threshold
voltage of that buffer, taking the one that leaves the least after an ideal balance along the line. The flow's clock
reports at SS, TT and FF are written on the same extraction, and ``make clock-means`` compares them with flat timing
of both levels.

The macros' clock pins hang on the register tree, not on a separate macro tree, to keep their arrival near the flops'.
``fab_clk`` also enters on the south edge and has a small tree in the band for the AHB-Lite slave and its side of the
handshake. In shift mode both trees run from the tester at 10 ns.


Timing budgets
--------------

Setup is timed at SS, 0.63 V, 100 C, and hold at the slow and fast corners, with 5% OCV derates on cells and nets, early
and late. The register files have a typical view only and take 10% instead, so all paths through them are estimates.
SLVT cells may be at most 28% of the cells of each level.

============================ ============ =========== ===================================
Interface                    Clock        Delay (ps)  Left inside the block (ps)
============================ ============ =========== ===================================
Ring in and out              ``ring_clk`` 450         1000 - 450 - 30 = 520
Local interfaces             ``ring_clk`` 400         1000 - 400 - 30 = 570
AHB-Lite                     ``fab_clk``  900         2000 - 900 - 60 = 1040
All ports, shift             both         3000        10000 - 3000 - 60 = 6940
============================ ============ =========== ===================================

Minimum delays are 0 ps and hold uncertainty is 8 ps. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs drive
4 fF. Crossings and asynchronous inputs are bounded to 1.0 ns by ``set_max_delay`` with a hold false path, each
with its reason written beside it.

Snoop outputs
~~~~~~~~~~~~~

A snoop output has 570 ps after the budget. In the plan the copy left the snoop queue through its read mux, and the
partition's clock insertion (about 250 ps) counted against the port, about 640 ps in all. Now the copy leaves from a
register at the partition edge, and the insertion is hidden by the early clock at the partition pin. The plan's
estimate of 284 ps used was too low. In release 1.1 the worst bit left its partition 337.5 ps after the top's mean
clock arrival, and the top's buffers and wire took 138.7 ps more, about 477 ps in all. With the pin plan of release
1.2 a snoop bit can jog up to 56 um in the band as well, and the worst bit's route grew from 98 to 155 um.

=============================================== =================================== ===================================
Figure                                          Release 1.1                         Release 1.2
=============================================== =================================== ===================================
Worst snoop output slack, top's sign-off (SS)   +92.7 ps (``snoop3_data[79]``)      +71.9 ps (``snoop3_data[79]``)
Worst local input slack, top's sign-off (SS)    +46.9 ps (``partial2_data[9]``)     +43.2 ps (``partial1_data[8]``)
=============================================== =================================== ===================================

The release 1.2 figures come from the release run (release-4, runs/release-4.txt).

Partition budgets
~~~~~~~~~~~~~~~~~

The partition's port budgets stand in its sign-off configuration, taken from the top's budgets and the floorplan.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Ports
     - Delay (ps)
     - Reason
   * - Ring and feedthrough groups
     - 500
     - The top's 450 ps and its port buffer. A channel crossing then uses at most 2 x 470 of its 970 ps
   * - ``completion_request_*``, ``completion_grant``
     - 620
     - The request and its grant share one cycle, which leaves the top about 270 ps to arbitrate
   * - Other local ports
     - 500
     - The top's 400 ps and its port buffer and wire. The plan assumed up to 96 um of M7. The pin plan of release
       1.2 gives routes of up to 158 um (62 um over the north row and the rest in the band), which take up to about
       125 ps of the top against the 100 ps left here. The partition is not rebuilt, and its released margin covers
       the difference: every local port is judged at the top's sign-off and in flat timing (design review, row 26)
   * - All ports, shift
     - 3200
     - The top's 3.0 ns and its port buffer

The completion request and its grant are the one path that runs from a partition through the top and back into the
same partition in one cycle, so it is checked in flat timing across the hierarchy.

The top keeps the slew at every partition input within 40 ps. The flow upsizes the buffer that drives a slower input
after the clock tree and again after global routing. The partition's views read the setup of an input from tables
indexed by its slew, and at 61 ps, which a BUFx3 gave ``partial0_data[10]`` at the end of its M7 crossing, the view
came out 2.3 ps kinder than flat timing, over the hand-off check's bar of 2 ps.


Protocol models
---------------

Two Murphi models check the protocol before the table's RTL, and ``make model`` runs them outside CI. The Protocol
models page gives their rules, their runs and the counterexample and bench case of every variant.

The message model holds three dies, one line, the agents' caches, a snoop queue of two copies and the partial
responses, with the agent obligations of Chambal-RSB interface, section Agent obligations. Each hop is one slot. A
message that a state does not expect is an error. The model checks ownership, data, the order of a request behind a
winner, deadlock, and that no more than six retried completions follow each other while no winner exists. The pipeline
model holds one stop's registers, the table with two entries, the injection queue head and three lines, two of which
share a partial tag, against a ring of seven slots with one foreign stop. It checks mutual visibility at cycle level,
one winner per line, that the next slot finds a new entry, that the head check sees the previous allocation, the drain,
and that the table can always empty.

========================================================= =========== ============= =========
Run                                                       States      Time          Result
========================================================= =========== ============= =========
Message model, as specified                               20,395,142  58 to 80 s    pass
Message model, with the progress check                    20,395,142  260 to 304 s  pass
Message model, without the window rule                    23,644,200  41 to 62 s    livelock
Message model, with the pipeline's one-cycle verdict lag  18,805,819  55 to 84 s    livelock
Pipeline model, as specified, with the progress check     4,361,679   45 to 58 s    pass
Pipeline model, without the window rule                   4,549,965   50 to 60 s    pass
========================================================= =========== ============= =========

The window rule of Returned entries comes from the third run, in which three dies retry each other without end. The
fourth run shows that the request searched right after a window yield can still keep the livelock going. Each
counterexample becomes a bench test.

Neither model holds a fourth die, sequence-number wrap or link delay. The message model has one line, no partial-tag
aliasing and priorities 0 and 1 only, and it applies a verdict in the step of its snoop. The pipeline model has one
foreign request at a time, so it cannot show the request behind a window yield. It also leaves out the snoop queue and
the completion merge's extra cycle. Neither model had to be cut down, because each run in ``make model`` ends in under
two minutes.

The models needed these decisions, which this specification makes:

- The partial-tag search and the head check see the table as it stands at the start of the cycle, so an entry
  allocated in cycle *t* is found from cycle *t* + 1.
- The verdict uses the entry state and the row taken at the search.
- An entry is freed at the end of the cycle after its completion is transferred on the completion port (the cycle of
  ``completion_done_valid`` at the partition).
- A new entry takes bank 0, or bank 1 when bank 0 is full or takes a response write-back in that cycle.
- The drain is counted from the cycle after the enable is set, and it covers one round trip from ring-in back to
  ring-in of the same stop, links included.
- Two read-shared requests for one line conflict like any other pair, because the search does not look at the opcode.
- An agent raises the priority of a reissued request by one for each retry, up to 3, and returns to 0 after a success.
- An agent may act on a snoop that it takes after the window, as on any other, and its late answer is discarded.


Estimates and measured figures
------------------------------

============================================ =================== ===================== ===============================
Figure                                       Plan's estimate     Measured              Run
============================================ =================== ===================== ===============================
Cells per partition                          22,000              18,645                ring_stop-signoff-4
Cells at the top                             6,000 (was 12,000)  4,185                 chambal_rsb-signoff-3
Average cell area                            0.126 um²           0.135 um²             Synthesis of ``ring_stop``
Partition outline                            118.8 x 56.16 um    120.744 x 58.32 um    Floorplan of ``ring_stop``
Outline                                      251.6 x 156.3 um    256.088 x 160.84 um   Floorplan of ``chambal_rsb``
Partition clock insertion delay              250 ps              173 ps (SS)           Sign-off of ``ring_stop``
============================================ =================== ===================== ===============================

The planned sizes are the figures that the size check reads, and it admits 1.5 times each at synthesis (33,000 and
9,000 cells). The top's planned size was corrected to 6,000 after its first synthesis gave 4,235 cells (9,052 as
placed) against the first estimate of 12,000. The design is under the planned sizes at both levels, with
``OUTSTANDING_ENTRIES`` at its largest value of 128, and no logic was added to reach them. The top's figure is its
own logic before port buffers, scan and repair.
The figures of the power grid and timing are in the project's run records.
