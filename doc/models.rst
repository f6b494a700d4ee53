Protocol models
===============

The ordering rules of the snoop rings are checked by Murphi models before the outstanding-line table's RTL is
relied on. The message model (``model/murphi/message.m``) follows requests, snoops, partial responses and completions
between three dies that share one line. The pipeline model (``model/murphi/pipeline.m``) follows one ring stop cycle by
cycle, with its registers, its table and its injection head, against an abstract ring of foreign stops. Both use the
smallest sizes at which requests collide, and every field that a state does not use is undefined so that it does not
split states. Since release 1.3 a third model, the answer model (``model/murphi/answers.m``), follows one stop's
sequence numbers with the answer time-out at the top.

Running the models
------------------

You run the three models with ``make model``, or one of them with ``make model-message``, ``make model-pipeline`` or
``make model-answers``. The models are not part of CI. Each run translates the model with Rumur (Debian package ``rumur``), compiles the verifier
with ``-O2 -mcx16`` and runs it in ``build/model/`` under a five-minute ``timeout``. The target prints the state count
every five million states and the verdict, and it fails when the verifier finds an error or runs out of time. The full
verifier output, with any counterexample trace, is in ``build/model/message.log``, ``build/model/pipeline.log`` or
``build/model/answers.log``.

Each model starts with a block of rule variants, one constant each, and ``make model`` runs them at the values that the
specification states. You can run a variant without editing the model:

.. code-block:: sh

   make model-message MESSAGE_SET='WINDOW_YIELDS=false'
   make model-pipeline PIPELINE_SET='WRITE_BANK_RULE=false'

The settings are applied to a copy in ``build/model/``, and a name that is not a constant of the model is an error.
``MODEL_THREADS`` sets the verifier's threads (all cores by default) and ``MODEL_TIMEOUT`` the limit in seconds. A trace
from several threads is valid but seldom the shortest. Run with ``MODEL_THREADS=1`` and a longer ``MODEL_TIMEOUT`` when
you need the shortest one for a bench case.

Message model
-------------

The ring has one slot per die and moves one slot per step, so a request returns to its source three steps after
injection. Each request is tracked by its source die's entry, and the stops merge their verdicts and the missed answers
into that entry, which stands for the trailing response three slots behind the request. A stop that sees a foreign
request copies it into its agent's snoop queue (two copies) and searches its own entry. An in-flight entry applies the
conflict rule (higher priority wins, then the lower die number). So does an entry whose own flit has returned while its
own response is still on the way. When such an entry loses, the foreign request passes and the entry itself is marked
retried. Once the response has arrived, the entry retries every foreign request whatever its priority, until its
completion has been transferred or until the response arrives with retry. The own flit moves the entry to the returned
state, and its response follows three steps later.

Each agent holds the line invalid, shared or modified, and may issue a read-shared or read-exclusive request, write a
modified line, evict it, or answer the snoop at the head of its queue. An answer given within three steps of the snoop
is in time. A copy behind the presented one whose window ends is dropped unseen, and the presented one is answered late.
Either way the request is merged as missed. The agent answers as Chambal-RSB interface, section Agent obligations,
requires. A retried request completes with retry and raises the agent's priority, and a success reads memory and
resets it. A request reaches the injection head only when its die has no live entry, so the head check never waits in
this model.

The model checks the following:

- no two agents own the line, and no shared copy stands beside an owner
- every cached copy is current, and memory or the single owner holds the current value
- a successful requester never reads stale memory
- a request whose own flit returns while another die holds a winning entry already carries retry
- no two winners (successful entries not yet completed) exist at once
- every message finds the state that expects it (no own flit, missed answer or response arrives unexpectedly)
- no state deadlocks (the verifier's stuttering check)
- no more than ``FUTILE_LIMIT`` (6) retried completions without a missed answer follow each other while no winner
  exists (``LIVELOCK_CHECK``)

With ``PROGRESS_CHECK=true`` it also proves that from every state each die's request can complete (Rumur liveness).
That run is close to the five-minute limit, so ``make model`` leaves it out.

It leaves out the following, which the bench covers:

- the hop of 6 cycles and the links (every hop is one slot, so the round trip equals the trailing distance)
- a fourth die, a second line, partial-tag aliasing and the full compare
- the answer bits, sequence numbers, parity, enable, drain and reset
- priorities above 1 (the agent's raised priority saturates at 1)
- the completion merge and its latency (a completion can be taken at any step after the response)
- the pipeline's verdict cycle, beyond the two switches: ``YIELD_LAG`` applies a yield after the next step's search as
  the pipeline does, and ``LAG_DROPS_RETRY`` keeps that step's request unretried as the design does (see Livelock).

Pipeline model
--------------

The model follows the west partition of a row. A flit on the ring-in pins in cycle 0 is in R1 in cycle 1, and R2 to
R5 and the east partition's feedthrough register follow, so the hop is 6 cycles. One more register stands for the
foreign stops and the links, which gives a ring of 7 slots. The partial-tag search, the own-flit check and injection
with allocation act on the flit in R1, the full compare and verdict on the flit in R2. The own response reaches R1
three cycles after the own flit and is written back into its entry's row in that cycle. The search and the head check
read the flops as they stand at the start of the cycle, so an allocation is seen from the next cycle on.

The verdict is formed in R2 from the table as the search saw it, and it is applied in that cycle. For an entry that was
in flight or in its window at the search (from the cycle after its own flit was in R1 up to the cycle in which its own
response is in R1), the verdict compares the full line and the priority. If such an entry loses while in its window,
it is marked retried and the foreign request passes. The last search of the window is judged in the cycle after the
own response arrived, when the completion may already be granted, and the mark then clears the success of the
completion on the port.

The table has two entries. Three lines are used, two of which share a partial tag, so a partial hit can fail the full
compare. The SRAM row of an entry is written in the cycle it is allocated. The allocator takes bank 0, or bank 1 when
bank 0 takes a response write-back in that cycle. Because each bank holds 64 entries, the other bank is never full at
two live entries, so the model never passes a slot for want of a bank. A granted completion is on the port from the
next cycle, and ``completion_ready`` may stay low for any number of cycles. The entry is freed in the cycle its
completion is transferred.

The foreign stop holds one entry of die 2 (die 2 loses a tie to this stop's die 1, and a foreign request that wins by
priority stands for one that wins a tie). It retries this stop's flits by the same rules, its own window included, and
completes at any time after its response. Before the ring is enabled, an own flit from before the reset may circulate
for either entry. Setting the enable starts a drain of ``DRAIN_CYCLES`` (7) cycles.

The model checks the following:

- mutual visibility, meaning that once either of two flights for one line is over, the stop has applied the priority
  rule to the foreign request exactly when the foreign stop has applied it to the stop's request
- one winner per line, counting a completion that waits on the port
- the snoop in the slot after an allocation finds the new entry, and no snoop hits two entries
- at most one live entry per partial tag, so the head check sees the previous cycle's allocation
- no own flit from before the enable moves a new entry to the returned state
- every verdict, own flit and own response finds the entry that expects it
- from every state the table, the head and the foreign stop can all become empty (Rumur liveness, in every run)

A judgement in the window is not a meeting of two flights, because the foreign request was injected after the entry's
flit had passed its stop. Mutual visibility is therefore counted for in-flight pairs only.

It leaves out the following, which the bench covers:

- the snoop queue, partial responses and sequence numbers (the agent always answers in time)
- a second foreign request at a time, and the completion engine's read of the row. With one foreign request the model
  cannot show the search in the cycle after a window yield (see Livelock).
- disable in mid-traffic, the enable and die number carried with each flit, parity and the counters
- the east partition's order (feedthrough first) and link delays
- the completion merge's extra cycle, so a completion is on the port one cycle earlier than Chambal-RSB
  specification (Completion) gives, which shortens the returned state and is the harder case. It also puts a granted
  completion on the port in the cycle in which the last window verdict is applied.

Answer model
------------

The answer model (``model/murphi/answers.m``) follows the snoop queue of one stop and the answer time-out at the top,
cycle by cycle, against an abstract agent. It checks that the time-out frees every number that the agent owes without
ever letting an answer reach the wrong request. You run it with ``make model-answers``, and ``make model`` runs it
after the other two. Settings go in ``ANSWERS_SET``, for example:

.. code-block:: sh

   make model-answers ANSWERS_SET='AGENT_LATENCY=12'

Sizes
~~~~~

The model is the smallest at which a late answer meets a number that has been given to a newer copy. It keeps the
order of the design's times and scales them down.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Quantity
     - Design
     - Model
   * - Sequence numbers
     - 16
     - 2 (``NUMBERS``)
   * - Last cycle of the response window, counted from the snoop copy's cycle 1
     - 6
     - 4 (``WINDOW_END``)
   * - Merge cycle
     - 7
     - 5
   * - Snoop queue, presented copy included
     - 4
     - 2
   * - Tick period
     - 128 cycles
     - 4 cycles (``TICK_PERIOD``)
   * - Age at which a number is lost
     - 3 ticks
     - 3 ticks (``LOST_AGE``)
   * - Agent answer bound, two tick periods
     - 256 cycles
     - 8 cycles (``AGENT_LATENCY``)

Two numbers are enough to wrap the counter past another number. With one number every copy reuses the number of the
previous one, and the rule that the lowest lost number is freed first is never exercised. The queue depth follows from
the window, as in the design, where a copy is presented at the latest in the last cycle of its window.

What the model holds
~~~~~~~~~~~~~~~~~~~~

A foreign request may be in R1 in any cycle. The queue makes a copy only when the due number is free (not owed, not
presented and not holding an answer for its merge) and the queue has room, and the number advances only when a copy
is made. Each copy follows its request down the stages, waits in the queue until the presented register frees up, and
is dropped unseen if it is still waiting after the last waiting stage. The presented copy stays valid until the agent
takes it, even after its window. The owed bits, the window bits and the held answers follow the snoop queue RTL
register for register. An answer is taken in time when its number's window is open and the number is owed or taken in
the same cycle. It is held until its merge. Every other answer is discarded, and every answer clears the owed bit of
its number.

The top keeps the mirror of the owed bits, the 2-bit age of each mirrored number and the free-running tick. An age is
cleared at the snoop transfer, rises at each later tick and stays at 3 (lost) until the number is freed. The top
chooses each freeing one cycle ahead into two registers (``free_now`` and ``free_sequence``). It takes the lowest lost
number that is not being freed in the current cycle and whose answer the agent does not offer in the current cycle
(``offered_select``), whether or not that answer goes in. Lost numbers are therefore freed back to back, skipping any
that the agent is answering. In a freeing cycle ``partialR_ready`` is low to the agent, and the partition gets the
chosen number with valid equal to the mirror's owed bit of that number (``free_owed``). In every other cycle the
agent's answer passes unchanged.

The agent may take the presented copy in any cycle. It may answer it in the same cycle, keep it to answer later, or
never answer it. It offers at most one answer per cycle, and it may start to offer an answer at any time up to
``AGENT_LATENCY`` cycles after taking the copy, so the bound applies to the offer. An offered answer stays offered,
unchanged, until it is transferred. Because ``partialR_ready`` is low in freeing cycles, the transfer can come after
the bound. Past the bound the agent may still offer an answer for a copy whose number no newer copy has taken
(``STALE_BEFORE_REUSE``), which covers the answer after its time-out and the answer for a lost number before its
freeing. It offers such an answer only in a cycle in which ``partialR_ready`` is high (``STALE_WHEN_READY``), or while
its number is still owed and not being freed in that cycle (``STALE_WHILE_OWED``). With ``STALE_BEFORE_REUSE=false``
the agent keeps exactly to its bound. Answers carry only their number, so the model leaves the data out.

Each copy is named by the stage of its request, which is a ghost field that the partition never reads. The name moves
with the request, the presented copy, the agent's kept copy and the held answer, so the merge can tell whether the
answer that it takes was made for that very request. A copy past its merge and the top's freeing carry names that
match no request.

What it checks
~~~~~~~~~~~~~~

- Every merged answer was made for the request that it is merged into.
- Every answer taken in time is merged.
- Every owed number is freed within ``FREE_BOUND`` cycles of its transfer, counted by a ghost counter per number.
- Every freeing that reaches the partition frees an owed number. ANSWERS_LOST counts exactly these freeings, so a
  freeing of a number that is no longer owed would count an answer twice, once there and once in PARTIALS_DISCARDED.
- From every state, a state without owed, held or presented numbers can be reached (Rumur liveness).
- No state deadlocks (the verifier's stuttering check). The tick changes the state in every cycle, so this check
  can hardly fail, and the bound and the liveness property carry the real weight.
- The mirror equals the partition's owed bits in every state.
- No copy is made under a number whose window is still open. At 16 numbers the counter cannot come back to such a
  number, and the check shows that the small sizes cannot do so either.

``FREE_BOUND`` is three tick periods, the latest tick at which a number is lost, plus one cycle to choose the freeing
and one cycle for each number up to and including it. The agent's answers no longer delay a freeing, because its
answer waits instead. The bound is tight, because one cycle less fails at both sizes that were run (15 cycles at two
numbers, 16 at three). It also holds with a tick period of 2 and 3 cycles, with the agent's bound scaled to two tick
periods. At 16 numbers the same count gives 384 + 1 + 16 = 401 cycles, the latest freeing of the specification. No
run has checked that size.

What it leaves out
~~~~~~~~~~~~~~~~~~

The bench covers the following:

- the ring, the conflict search and the verdict, since the model only records whether a merge took an answer
- ring reset and fabric reset in the middle of a time-out, disable and drain. A ring reset returns the model to its
  start state, so it would add no state, and it would make the liveness property trivial.
- ANSWERS_LOST, ANSWER_CAPTURE and the masking of PARTIALS_DISCARDED, apart from the check that every counted freeing
  frees an owed number
- the partition's own ``partialR_ready``, which is low only in reset
- answers with a number that the agent never took (extra answers), since these break the released rules anyway
- the answer data bits, which in a freeing cycle are the agent's and are discarded by the partition
- the queue of 4 and the window of the design, whose sizes are scaled as above
- the one-cycle later snoop of rings 1 and 3

Results
~~~~~~~

The runs below used 4 threads unless marked. ``make model-answers`` took 2.8 s in all, most of it to compile the
verifier. Times are the verifier's own wall time, which it gives in whole seconds.

.. list-table::
   :header-rows: 1
   :widths: 44 14 16 10 16

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - answers, as specified
     - 9,600
     - 60,952
     - 1 s
     - pass
   * - answers, ``NUMBERS=3``
     - 208,300
     - 1,767,704
     - 21 s
     - pass
   * - answers, ``STALE_BEFORE_REUSE=false`` (agent within its bound only)
     - 5,648
     - 27,176
     - 1 s
     - pass
   * - answers, ``NUMBERS=3 STALE_BEFORE_REUSE=false``
     - 83,542
     - 511,070
     - 8 s
     - pass
   * - answers, ``STALE_WHILE_OWED=false``
     - 9,580
     - 60,800
     - 0 s
     - pass
   * - answers, ``FREE_SKIPS_OFFERED=false``
     - 9,762
     - 61,668
     - 0 s
     - pass
   * - answers, ``NUMBERS=3 FREE_SKIPS_OFFERED=false STALE_BEFORE_REUSE=false``
     - 83,542
     - 511,070
     - 9 s
     - pass
   * - answers, ``NUMBERS=3 FREE_SKIPS_OFFERED=false STALE_WHILE_OWED=false``
     - 213,012
     - 1,787,608
     - 23 s
     - pass
   * - answers, ``AGENT_LATENCY=11``
     - 9,708
     - 61,536
     - 0 s
     - pass
   * - answers, ``NUMBERS=3 AGENT_LATENCY=11``
     - 212,024
     - 1,790,764
     - 21 s
     - pass
   * - answers, ``TICK_SKIPS_TRANSFER=false``
     - 8,764
     - 56,416
     - 1 s
     - pass
   * - answers, ``TICK_SKIPS_TRANSFER=false AGENT_LATENCY=10``
     - 8,868
     - 56,984
     - 0 s
     - pass
   * - answers, ``TICK_PERIOD=2 AGENT_LATENCY=4``
     - 2,884
     - 19,788
     - 0 s
     - pass
   * - answers, ``TICK_PERIOD=3 AGENT_LATENCY=6``
     - 5,684
     - 37,388
     - 0 s
     - pass
   * - answers, ``FREE_CHECKS_OWED=false``
     - 9,600
     - 60,952
     - 1 s (1 thread)
     - pass
   * - answers, ``NUMBERS=3 FREE_CHECKS_OWED=false``
     - 208,300
     - 1,767,704
     - 22 s
     - pass

``AGENT_COPIES`` of 2 and 4 gave the same 9,600 states as 3, because the agent never holds two copies with one
number that it may still answer.

An agent that keeps to its bound passes with and without the exclusion, at two and three numbers, with the same state
counts. Within the bound an answer cannot be offered while its own number is lost, because a freeing run lasts at most
one cycle per number and ends long before the next tick. The exclusion matters for an answer that the agent offers
past its bound but before its number is freed, which the specification treats as a late answer that frees its own
number. With the exclusion, ``FREE_CHECKS_OWED=false`` also passes, because an answer that goes in is always an offered
one and its number is never chosen in the same cycle. The check of ``free_owed`` stays in the design, since the
model leaves out the partition's ``partialR_ready`` and reset.

Variants
~~~~~~~~

Each rule was switched off once. The traces come from single-thread runs, which give the shortest trace, and the
states are those explored until the error with one thread. Cycle numbers count from the snoop transfer of the copy
that the trace starts with (cycle *t*).

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 30 28

   * - Setting
     - Failed check
     - States
     - Counterexample
     - Bench case
   * - ``NUMBERS=3 FREE_SKIPS_OFFERED=false``
     - answer merged into the request of another copy
     - 193,759
     - Numbers 0, 1 and 2 are taken in consecutive cycles (number 1 at *t*) and lost at one tick, *t* + 10. Number 0
       is freed at *t* + 12. In that freeing cycle the agent offers its answer for number 1, past its bound but while
       the number is still owed, and holds it. Without the exclusion the top chooses number 1 in that cycle and frees
       it at *t* + 13, then number 2 at *t* + 14. A new copy takes number 1 at *t* + 15, the first cycle with
       ``partialR_ready`` high, and the waiting answer goes in with it and is merged into the new request. Two
       numbers pass, because a freeing run of two cycles ends before a new copy can be taken.
     - Answer during the freeing of a lower number: withhold the answers of three copies taken in one tick interval
       with numbers *n*, *n* + 1 and *n* + 2. In the freeing cycle of *n* offer the answer for *n* + 1 and hold it.
       The top frees *n* and *n* + 2 only, ``partialR_ready`` is low in two cycles, the answer then goes in and is
       discarded (PARTIALS_DISCARDED +1), ANSWERS_LOST rises by two, and the next copy with number *n* + 1 gets its
       own answer merged.
   * - ``TIMEOUT=false`` (release 1.2)
     - owed number not freed in time
     - 8,040
     - The agent takes a copy and never answers it. The number stays owed, so every later request whose due number it
       is gets no copy.
     - Agent stops answering: withhold one answer, and check that the number is freed between *t* + 259 and
       *t* + 401 with ``partialR_ready`` low in that cycle, that ANSWERS_LOST rises by one and ANSWER_CAPTURE holds
       the number, and that the next request due that number gets a copy and its own answer.
   * - ``AGENT_LATENCY=12``
     - answer merged into the request of another copy
     - 9,125
     - Numbers 0 and 1 are lost at one tick and freed at *t* + 12 and *t* + 13. The agent offers its answer for the
       old copy of number 0 at *t* + 12, within its bound, and it waits through both freeing cycles. A new copy takes
       number 0 and is taken at *t* + 14, in the cycle in which the waiting answer goes in. The answer is taken in
       time for the new copy and merged into its request. The exclusion cannot help, because the freeing was chosen before
       the offer. ``AGENT_LATENCY=11`` passes at two and at three numbers, and ``NUMBERS=3 AGENT_LATENCY=12`` fails
       (173,233 states).
     - Answer during a freeing: offer an answer within its bound in a freeing cycle of another number. It waits while
       ``partialR_ready`` is low, goes in in the first cycle after the freeings and is merged or discarded by the
       rules of its own copy. ANSWERS_LOST counts only the freeing. The bench agent checks its own 256-cycle bound,
       because the design cannot tell an answer for an old copy from one for the new copy.
   * - ``STALE_WHEN_READY=false``
     - answer merged into the request of another copy
     - 8,989
     - As above, but the answer is offered past the agent's bound, at *t* + 12, in the freeing cycle of its own
       number. It waits through the freeing of number 1 and goes in when the new copy of number 0 is taken at
       *t* + 14.
     - Answer after its time-out: send the stale answer after the freeing, in a cycle with ``partialR_ready`` high,
       before the number is taken again. It is discarded, PARTIALS_DISCARDED rises by one, and the next copy with
       that number gets its own answer merged. The failing order itself has no bench case, because it breaks the
       agent's bound.
   * - ``LOST_AGE=2``
     - answer merged into the request of another copy
     - 6,077
     - The numbers are lost after two ticks. Number 0 is freed at *t* + 8 and number 1 at *t* + 9, and the agent's
       answer for number 0, offered at *t* + 8 within its bound, waits and meets the new copy's transfer at
       *t* + 10.
     - Earliest freeing: take the copy in the cycle before a tick and withhold the answer. ANSWERS_LOST must not change
       before *t* + 259, and an answer at *t* + 256 goes in at once, is discarded as late and leaves ANSWERS_LOST
       unchanged.
   * - ``TICK_SKIPS_TRANSFER=false AGENT_LATENCY=11``
     - answer merged into the request of another copy
     - 8,365
     - Number 1 is taken in a tick cycle, and that tick counts, so it is lost at the same tick as number 0. Number 0
       is freed at *t* + 11 and number 1 at *t* + 12. The agent's answer for number 0, offered at *t* + 11, waits and
       meets the new copy's transfer at *t* + 13. With the rule, 11 passes and without it 10 passes, so the rule is
       worth one cycle.
     - Transfer in a tick cycle: take a copy in the cycle of a tick and withhold the answer. The freeing must come
       at *t* + 386 or later, not at *t* + 258.
   * - ``MIRROR_CLEAR_WINS=false``
     - mirror matches the owed bits, and with ``CHECK_MIRROR=false`` the check of the counted freeing
     - 6, and 11,817
     - The agent answers number 0 in the cycle in which it takes the copy. The partition clears the owed bit and the
       mirror keeps it. The mirrored number is lost at *t* + 9 and handed to the partition at *t* + 11, where it
       frees nothing and would be counted in ANSWERS_LOST.
     - Answer in the transfer cycle: answer a copy in the cycle it is taken and keep the agent silent up to
       *t* + 401. ANSWERS_LOST stays 0 and ``partialR_ready`` never goes low.
   * - ``MIRROR_SEES_ANSWERS=false``
     - as above
     - 6, and 9,909
     - As above. The mirror misses the agent's answer and the freeing is handed in for a number that is not owed.
     - As above, and once more with a late answer, within the bound, in place of the one in the transfer cycle.
   * - ``FREE_CHECKS_OWED=false FREE_SKIPS_OFFERED=false``
     - freeing counted for a number that is not owed
     - 5,778
     - Number 0 is lost at *t* + 9 and the freeing is chosen at *t* + 10. In that cycle the agent answers its stale
       copy of number 0, which frees the number, and at *t* + 11 the freeing is handed in with valid high for a
       number that is no longer owed.
     - Answer in the cycle after the loss: send the stale answer in the first cycle after the tick at which its
       number is lost. The top never chooses that number, ``partialR_ready`` stays high, PARTIALS_DISCARDED rises by
       one and ANSWERS_LOST is unchanged.
   * - ``FREE_SKIPS_CURRENT=false``
     - owed number not freed in time
     - 8,989
     - Numbers 1 and 0 are lost at one tick. Number 0 is freed at *t* + 11, and since the mirror still shows it in
       that cycle it is chosen again for *t* + 12, which hands in nothing. Number 1 stays owed for 15 cycles, past
       the bound.
     - Time-outs at the wrap: let several numbers be lost at one tick. ``partialR_ready`` is low in exactly as many
       consecutive cycles as there are lost numbers, the numbers are freed lowest first, and ANSWERS_LOST rises by
       one for each.
   * - ``PRESENTED_HOLDS_NUMBER=false``
     - answer merged into the request of another copy
     - 3,076
     - The presented copy waits past its window while the copy behind it is dropped unseen, and a third copy takes
       the presented copy's number. The agent then takes the old copy and answers it at once, and the answer is taken
       for the new copy.
     - Stalled ``snoopR_ready``: hold ready low with one copy presented while 16 or more foreign requests pass. The
       request due the presented number gets no copy, and the answer given when the old copy is finally taken is
       discarded.
   * - ``HELD_HOLDS_NUMBER=false``
     - copy made under a number whose window is open
     - 42
     - With two numbers the counter comes back to a number whose answer is held within one window.
     - None. With 16 numbers at most six copies are made between a copy and its merge, so the rule matters only at
       the model's sizes.
   * - ``FREE_BOUND=14``, and ``NUMBERS=3 FREE_BOUND=15``
     - owed number not freed in time
     - 8,260, and 158,089
     - Number 1 is taken in a tick cycle and number 0 in the cycle before the next tick (cycle *t*). Both are lost
       at *t* + 9. Number 0 is freed at *t* + 11 and number 1 at *t* + 12, 15 cycles after its own transfer.
     - Time-outs at the wrap, as above, with the last number taken in a tick cycle. It must be freed by
       *t* + 401.

Decisions for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model needed these choices, which the specification must state:

- The next freeing is never the number whose answer the agent offers in the current cycle, whether or not the answer
  goes in. An answer offered past the agent's bound while its number is owed and not being freed then waits through
  any freeings and frees its own number. Without the rule the top frees the number under the waiting answer, and a
  new copy can take it before the answer goes in.

- A number is freed at the earliest 259 cycles after its snoop transfer, and a newer copy with that number can be
  taken at the earliest 261 cycles after it. An answer offered in the freeing cycle of its own number waits while
  ``partialR_ready`` is low, and when further numbers are freed in the next cycles it can go in in the cycle in which
  the newer copy is taken. The agent's bound must therefore end before the earliest freeing. The bound of 256 cycles
  leaves two cycles, and the rule that a tick in the transfer cycle does not count provides one of them. At two and
  three numbers the counter's order keeps the offer at the earliest freeing itself from meeting a newer copy, so the
  model passes with a bound of 11 cycles and fails at 12.
- An answer that waits on ``partialR_ready`` stays offered and may go in past the agent's bound. An answer past the
  bound is discarded only if it goes in before a newer copy takes its number, and one offered in a freeing cycle can
  miss this. The agent must never offer it.
- A freeing hands in nothing when the agent's answer in the cycle before freed the number, and such a cycle is not
  counted in ANSWERS_LOST.
- The next freeing is never the number being freed in the current cycle, because the mirror still shows it owed.
  Otherwise every number costs two cycles and the latest freeing moves past 401 cycles.
- A set and a clear of one mirror bit in one cycle leave it clear, and the mirror is cleared by every answer that
  enters the partition, the agent's and the top's alike. Otherwise a freeing is handed in for a number that is not
  owed.
- The presented copy keeps its number however long it waits, because the counter can come round while it waits.


Results
-------

The runs below used 15 threads on a shared machine. ``make model`` took 114 to 144 s in all. Times are the verifier's
own, include the liveness pass, and vary with the load on the machine.

.. list-table::
   :header-rows: 1
   :widths: 34 14 16 12 24

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - message, window rule without the lag (``YIELD_LAG=false``)
     - 20,395,142
     - 99,180,145
     - 58 to 80 s
     - pass
   * - message, ``YIELD_LAG=false PROGRESS_CHECK=true``
     - 20,395,142
     - 99,180,145
     - 260 to 304 s
     - pass, too slow for ``make model``
   * - message, ``WINDOW_YIELDS=false``
     - 23,644,200 at the error
     - 110,365,137
     - 41 to 62 s
     - livelock
   * - message, ``LAG_DROPS_RETRY=false``
     - 18,805,819 at the error
     - 85,168,335
     - 55 to 84 s
     - livelock
   * - message, as the design runs (``YIELD_LAG`` and ``LAG_DROPS_RETRY`` set, the default of ``make model``)
     - 21,889,879
     - 105,550,015
     - 46 to 94 s
     - pass, and with ``PROGRESS_CHECK=true`` in 375 s
   * - pipeline, as specified (window rule)
     - 4,362,421
     - 12,218,052
     - 45 to 58 s
     - pass
   * - pipeline, ``WINDOW_YIELDS=false``
     - 4,549,125
     - 12,814,562
     - 50 to 60 s
     - pass

Variants
--------

Each rule that the checks depend on was switched off once to show that a check fails without it. The table gives the
check that failed, the states explored until then, and the bench case that should reproduce the trace on the RTL. The
state counts of failing runs change from run to run with the threads.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 30 28

   * - Setting
     - Failed check
     - States
     - Counterexample
     - Bench case
   * - message ``AGENT_RULE=1`` (agent keeps its line)
     - no shared copy beside an owner, and two owners when that check is removed
     - 1,433,295
     - Die 0 completes a read-shared. A read-exclusive of another die snoops die 0 afterwards, die 0 answers and keeps
       its copy, and the other die completes as owner beside it. Without that check a second owner follows the same
       way (1,069,070 states).
     - Agent model of the bench: a snoop for exclusive is answered only once the line is invalid, and written back if it
       was modified, whatever the request's outcome.
   * - message ``AGENT_RULE=2`` (agent gives the line up without write-back)
     - line data is never lost
     - 34,246
     - Die 0 asks for exclusive and die 2 for a shared copy, and die 0 wins the tie, completes and writes the line. Die
       2's copy, for the request that lost, is still presented at die 0, which takes it late and drops to shared
       without writing the line back.
     - Agent model of the bench: hold ``snoopR_ready`` low past the window at an owner. The request completes with
       ``missed``, and the owner writes the line back before it answers.
   * - message ``RETURNED_RETRY=false``
     - request ordered behind a winner without retry
     - 8,069
     - Die 0's read-shared returns and will win. Die 1 injects after die 0's flit has passed it, its flit passes die 0's
       returned entry unretried, and both would complete as winners.
     - Hold ``completion_ready`` low after an own flit returns and its response has arrived clean. A foreign request
       for the same partial tag that arrives then must get ``conflict``, whatever its priority.
   * - message ``RETRIED_LEAVES_SEARCH=false``
     - requests keep retrying each other
     - 18,259,741
     - Retried entries that wait for their completions retry the reissued requests of the other dies, and all three
       dies are retried round after round. The window rule does not help here.
     - Hold ``completion_ready`` low while a retried entry waits. A foreign request for its partial tag must pass
       without ``conflict`` once the entry's own response has arrived.
   * - message ``WINDOW_YIELDS=false``
     - requests keep retrying each other
     - 23,644,200
     - See Livelock.
     - See Livelock.
   * - pipeline ``YIELD_REACHES_PORT=false``
     - one winner per line
     - 1,212,615
     - Entry 0 (line 0, priority 0) returns. The foreign request for line 0 at priority 1 is searched in the cycle in
       which entry 0's clean response arrives, the completion is granted, and the yield of the next cycle misses it.
       Both complete as winners.
     - Window yield, last cycle: as in Livelock, with the foreign request on ring-in in the same cycle as the own
       response and ``completion_ready`` high. The completion in cycle 6 must carry ``conflict``.
   * - pipeline ``SEARCH_SEES_NEW_ENTRY=false``
     - next slot misses the new entry (mutual visibility when that check is removed)
     - 2,208
     - The stop allocates an entry for line 2 into an empty slot in R1, and the foreign request for line 2 in the next
       slot misses it.
     - Inject a local request into an empty slot directly ahead of a foreign request for the same line, with the local
       one winning on priority. The foreign response must carry ``conflict``.
   * - pipeline ``HEAD_SEES_NEW_ENTRY=false``
     - one live entry per partial tag
     - 1,410
     - Two requests for one partial tag reach the head in consecutive cycles with two empty slots, and both are
       allocated.
     - Offer two requests with one partial tag back to back to an idle ring. The second is injected only after the
       first's completion is transferred.
   * - pipeline ``WRITE_BANK_RULE=false``
     - mutual visibility
     - 651,693
     - Entry 0's response is written into bank 0 in the cycle in which entry 1 is allocated in bank 0. The row keeps its
       old contents, the next foreign request for the new line fails the full compare, and neither stop retries the
       other.
     - Time an own response into R1 with an empty slot and a waiting head, once with free entries in both banks and
       once with only the written bank free (the slot then passes empty). Send a foreign request for the new line. Its
       verdict and the returned entry's completion must both be right.
   * - pipeline ``RETURNED_RETRY=false``
     - one winner per line
     - 15,794
     - A foreign request passes R1 before the stop allocates an entry for the same line. The foreign flit returns
       before the stop's flit reaches the foreign stop, which then merges nothing, and both win.
     - As for the message model, with the stop's own entry returned and the foreign request sent by the bench.
   * - pipeline ``FREE_AT_TRANSFER=false``
     - one winner per line
     - 729,690
     - Entry 1 wins line 2 and is freed at the grant while ``completion_ready`` is low. A foreign request for line 2
       passes unretried and wins too.
     - Hold ``completion_ready`` low after the grant and send a foreign request for the line. It must get ``conflict``.
   * - pipeline ``DRAIN_AT_ENABLE=false``
     - stale flit completes a new entry
     - 3,213
     - The drain ends while the ring is still disabled, and an own flit for entry 0 from before the reset keeps
       circling. After the enable the stop allocates entry 0, and the old flit returns it.
     - Keep an own flit for entry 0 circling on a disabled ring for longer than DRAIN_CYCLES, then enable the ring and
       inject at once. The flit must be counted in ORPHAN_FLITS, and the new entry completes only after its own flit.
   * - pipeline ``DRAIN_CYCLES=5``
     - stale flit completes a new entry
     - 5,861
     - A drain shorter than the round trip misses an old flit that passed R1 just before the enable.
     - As above, with DRAIN_CYCLES set below the round trip, to show that the bench case can fail.

Three settings gave no counterexample. ``DRAIN_CYCLES=6`` passes (4,361,945 states), because a flit that passes R1 in
the first cycle after a 6-cycle drain still finds no entry in flight. ``RETRIED_LEAVES_SEARCH=false`` passes the
pipeline model (4,412,233 states), because the exit on retry only matters for progress, which the message model
checks. ``WINDOW_YIELDS=false`` passes the pipeline model too, for the same reason.

Livelock
--------

Without the window rule the message model fails its livelock check (``WINDOW_YIELDS=false``). The shortest trace, from
one thread, has 49 rules and was found after 25,441,997 states in 597 s. All three dies request read-shared, so every
request is for the same line. The dies reissue within a step or two of each other, and each reissued flit passes the
stop of another die in the three steps between that die's own flit and its own response. That entry has been retried
itself, but it retries every foreign hit, so every request of the round is retried. After one round every priority is
at its maximum and the pattern repeats, until the sixth retried completion in a row trips the check. On paper the same
schedule repeats on a real ring with a period of about two round trips. It is unlikely, but no rule prevents it.

The fix is the window rule (``WINDOW_YIELDS=true``, as specified). A returned entry that has not yet received its own
response compares priorities like an entry in flight. When the foreign request wins, the stop merges nothing into it
and marks its own entry retried, which is safe because its agent has not yet been told the outcome. Every retry is then
caused by a higher request or by a winner, and the model passes every check with at most six retried completions in a
row while no winner exists.

The bench case for the window rule follows the counterexample's key step. Write die number 2 and let the agent issue
a request for line A at priority 1 on ring 0, and count the cycle in which its own flit is on ring-in as cycle 0. In
cycles 1, 2 and 3 the bench puts foreign requests for line A on ring-in, from dies 0 and 1 at priority 1 and from die 3
at priority 0, in every order. The requests of dies 0 and 1 win and get no ``conflict`` from this stop, the request of
die 3 loses and gets ``conflict``, and the stop's completion carries ``conflict`` although its own response arrives
clean. With die 3's request alone the completion succeeds. Run each order once with ``completion_ready`` high, so that
the verdict on the request in cycle 3 meets a granted completion, and once with it held low.

The pipeline forms a verdict one cycle after its search, and a search reads the flops as they stand at the start of the
cycle. When the request on ring-in in cycle 3 makes the entry yield, the request in cycle 4 still finds the entry
succeeded and gets ``conflict``, although the entry completes with conflict. With that lag in the message model
(``YIELD_LAG=true``) the livelock comes back. Die 2's entry yields in its last window step to die 1's reissued flit.
In the next step die 0's reissued flit passes die 2's stop and is retried, while die 1's flit is retried by die 0's
entry, which wins the tie. All three dies are retried in every round. The models pass when a returned entry drops a
retry verdict in the cycle after it yielded (``LAG_DROPS_RETRY=true``), so that the request in cycle 4 passes. The
design does this: it finds the loss when the own response is on ring-in, from the three requests behind the own flit,
and the entry leaves the search before the request in cycle 4 is searched. The message model therefore runs with both
switches set, as the design's timing is. The pipeline model has one foreign request at a time, so it shows neither
the lag nor the remedy. The bench case above adds a request for line A in cycle 4 from die 0 at priority 0, which must
pass this stop without ``conflict`` whenever the entry yielded.

Decisions for the specification
-------------------------------

The models needed these choices, which the specification must state so that the bench can check exact outcomes:

- The partial-tag search and the head check use the flops as they stand at the start of the cycle. An entry
  allocated in cycle *t* is found by the snoop in R1 and by the head check in cycle *t* + 1. An entry whose own
  response arrives in cycle *t* is still in its window for the flit searched in cycle *t*.
- The verdict uses the entry state and the row taken at the search. An entry that was in flight at the search is
  compared by priority even if its own flit returns in the compare cycle, and an entry that was in its window is
  judged by the window rule even after its response has arrived. The row read by a search in the cycle of the
  entry's response write-back must still hold the address as allocated.
- A yield formed in the cycle after the own response arrives must still set ``conflict`` in that entry's completion,
  which may already be granted.
- An entry is freed at the end of the cycle in which its completion is transferred, and a snoop searched in the next
  cycle does not hit it.
- The allocator's choice of bank. The model takes bank 0 unless bank 0 takes a write-back in that cycle, and the
  specification should name its own rule so that the bench can aim a case at each bank.
- The drain counts from the cycle after the enable is set, and the round trip that it must cover is counted from
  ring-in to ring-in of the same stop, links included. One cycle less than the round trip is enough, so the stated
  bound is safe.
- Two read-shared requests for one line conflict like any other pair, because the search does not look at the opcode.
- The raised priority of a reissued request is one step higher, up to 3, and the agent returns to 0 after a success.
  The message model raises priority this way.
- An agent may act on a snoop that it takes after the window, as on any other, and its late answer is discarded. The
  model lets agents do so and stays safe. The agent's own completion and a snoop for the same line may reach it in
  either order, and it applies them in the order it receives them.
- Whether a returned entry still retries the request in the slot after the one it yielded to. As specified it does,
  and the message model then finds the livelock again (see Livelock).
