Protocol models
===============

The ordering rules of the snoop rings are checked by Murphi models before the outstanding-line table's RTL is
relied on. The message model (``model/murphi/message.m``) follows requests, snoops, partial responses and completions
between three dies that share one line. The pipeline model (``model/murphi/pipeline.m``) follows one ring stop cycle by
cycle, with its registers, its table and its injection head, against an abstract ring of foreign stops. Both use the
smallest sizes at which requests collide, and every field that a state does not use is undefined so that it does not
split states. A third model, the answer model (``model/murphi/answers.m``), follows one stop's sequence numbers and
the partition's answer time-out.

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
- the answer bits, sequence numbers, parity, enable, drain and reset (every stop is enabled)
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
for either entry. Setting the enable starts a drain of ``DRAIN_CYCLES`` (7) cycles. A foreign request that passes the
stop before the enable is retried, as a stop that is not enabled merges missed.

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

The answer model (``model/murphi/answers.m``) follows the snoop queue of one stop and the answer time-out in the
partition of release 2.0, cycle by cycle, against an abstract agent. It checks that the time-out frees every number
that the agent owes without ever letting an answer reach the wrong request, and that a freeing counts in ANSWERS_LOST
exactly when it frees an answer that never came. You run it with ``make model-answers``, and ``make model`` runs it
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

The time-out stands beside the owed bits, as the ``answer_timeout`` unit does, and reads them directly. It keeps a
2-bit age for each owed number and the free-running tick. An age is cleared at the snoop transfer, rises at each later
tick while the number is owed and stays at 3 until the next transfer. A number is lost while it is owed and its age is
3. The unit chooses each freeing one cycle ahead into two registers (``free_now`` and ``free_sequence``), from the owed
bits and ages at the start of the cycle. It takes the lowest lost number other than the one that it frees in the
current cycle, so lost numbers are freed back to back. In the freeing cycle it clears the number's owed bit. The
freeing counts in ANSWERS_LOST when the number is still owed and no answer with that number goes in in the same cycle.
An answer in the freeing cycle of its own number is judged like any other answer, so it is discarded as late, and the
freeing counts nothing. A freeing that finds its number already free counts nothing either. The answer port is never
touched, so ``partialR_ready`` stays high.

The agent may take the presented copy in any cycle. It may answer it in the same cycle, keep it to answer later, or
never answer it. It gives at most one answer per cycle, at any time up to ``AGENT_LATENCY`` cycles after taking the
copy, and the answer goes in in the cycle in which it is given. Past the bound the agent may still answer a copy
whose number no newer copy has taken, in that cycle included (``STALE_BEFORE_REUSE``). This covers an answer after its
number was lost, in the choice or freeing cycle, and after the freeing. With ``STALE_BEFORE_REUSE=false`` the agent
keeps exactly to its bound. Answers carry only their number, so the model leaves the data out.

Each copy is named by the stage of its request, which is a ghost field that the partition never reads. The name moves
with the request, the presented copy, the agent's kept copy and the held answer, so the merge can tell whether the
answer that it takes was made for that very request. A copy past its merge carries a name that matches no request.
For the latest copy of each number the model also keeps three ghost bits: its answer has gone in, a freeing has
counted it lost, and a freeing has cleared its number. The transfer of the number clears them, and they are cleared
as soon as no later check can read them, so that they add few states.

Compared with release 1.3.1, the top's mirror of the owed bits, the low ``partialR_ready`` in a freeing cycle, the
discard mask and the exclusion of the number whose answer the agent offers are gone, and with them the agent's
answers that waited on ``partialR_ready``.

What it checks
~~~~~~~~~~~~~~

- Every merged answer was made for the request that it is merged into.
- Every answer taken in time is merged.
- Every answer within the agent's bound finds its own copy owed. No newer copy has taken the number, and no freeing
  has cleared it.
- No answer within the agent's bound belongs to a copy that a freeing has counted lost, so no such answer is counted
  in both ANSWERS_LOST and PARTIALS_DISCARDED.
- A freeing counts in ANSWERS_LOST exactly when it clears the owed bit of a copy whose answer has not gone in, in an
  earlier cycle or in the freeing cycle.
- No number is freed twice. A freeing never finds its number cleared by an earlier freeing since its last transfer.
- No freeing meets the snoop transfer of its number, so the next copy of a freed number is never cleared by a freeing.
- No answer that goes in in the freeing cycle of its number is taken in time.
- Every owed number is freed within ``FREE_BOUND`` cycles of its transfer, counted by a ghost counter per number.
- From every state, a state without owed, held or presented numbers can be reached (Rumur liveness).
- No state deadlocks (the verifier's stuttering check). The tick changes the state in every cycle, so this check
  can hardly fail, and the bound and the liveness property carry the real weight.
- No copy is made under a number whose window is still open. At 16 numbers the counter cannot come back to such a
  number, and the check shows that the small sizes cannot do so either.

``FREE_BOUND`` is three tick periods, the latest tick at which a number is lost, plus one cycle to choose the freeing
and one cycle for each number up to and including it. The agent's answers never delay a freeing. The bound is tight,
because one cycle less fails at both sizes that were run (``FREE_BOUND=14`` at two numbers, ``FREE_BOUND=15`` at
three). It also holds with a tick period of 2 and 3 cycles, with the agent's bound scaled to two tick periods. At 16
numbers the same count gives 384 + 1 + 16 = 401 cycles, the latest freeing of the specification. No run has checked
that size.

What it leaves out
~~~~~~~~~~~~~~~~~~

The bench covers the following:

- the ring, the conflict search and the verdict, since the model only records whether a merge took an answer
- ring reset and fabric reset in the middle of a time-out, disable and drain. A ring reset returns the model to its
  start state, so it would add no state, and it would make the liveness property trivial.
- the top's ANSWERS_LOST and ANSWER_CAPTURE registers and the one-cycle delay of ``event_answer_lost``. The model
  decides which freeings count, and the top only adds them up.
- the partition's own ``partialR_ready``, which is low only in reset
- answers with a number that the agent never took (extra answers), since these break the agent's rules anyway
- the answer data bits
- the queue of 4 and the window of the design, whose sizes are scaled as above
- the one-cycle later snoop of rings 1 and 3

Results
~~~~~~~

The run of record is ``make model-answers BUILD=/var/cache/chambal-rsb/model20 MODEL_THREADS=4`` with Rumur 2025.02.02
on release 2.0. It found no error in 9,639 states and 62,742 rules fired, and it took 2.6 s in all, most of it to
compile the verifier. The runs below used 4 threads unless marked. Times are the verifier's own wall time, which it
gives in whole seconds. A run that passes explores the same states with any number of threads.

.. list-table::
   :header-rows: 1
   :widths: 44 14 16 10 16

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - answers, as specified
     - 9,639
     - 62,742
     - 1 s
     - pass
   * - answers, ``NUMBERS=3``
     - 207,171
     - 1,869,710
     - 21 s
     - pass
   * - answers, ``STALE_BEFORE_REUSE=false`` (agent within its bound only)
     - 5,618
     - 27,116
     - 1 s
     - pass
   * - answers, ``NUMBERS=3 STALE_BEFORE_REUSE=false``
     - 81,966
     - 507,114
     - 8 s
     - pass
   * - answers, ``FREE_COUNTS_OWED=false STALE_BEFORE_REUSE=false``
     - 5,618
     - 27,116
     - 1 s
     - pass
   * - answers, ``ANSWER_WINS_FREEING=false STALE_BEFORE_REUSE=false``
     - 5,618
     - 27,116
     - 0 s
     - pass
   * - answers, ``AGENT_LATENCY=11``
     - 9,639
     - 62,742
     - 1 s
     - pass
   * - answers, ``NUMBERS=3 AGENT_LATENCY=11``
     - 207,171
     - 1,869,710
     - 22 s
     - pass
   * - answers, ``TICK_SKIPS_TRANSFER=false``
     - 8,803
     - 58,170
     - 0 s
     - pass
   * - answers, ``TICK_SKIPS_TRANSFER=false AGENT_LATENCY=10``
     - 8,803
     - 58,170
     - 1 s
     - pass
   * - answers, ``TICK_PERIOD=2 AGENT_LATENCY=4``
     - 2,919
     - 20,710
     - 0 s
     - pass
   * - answers, ``TICK_PERIOD=3 AGENT_LATENCY=6``
     - 5,721
     - 38,724
     - 0 s
     - pass

``AGENT_COPIES`` of 2 and 4 gave the same 9,639 states as 3, because the agent never holds two copies with one
number that it may still answer. ``AGENT_LATENCY=11`` gives the same states as 8, because the agent may already
answer past its bound while no newer copy has its number, and the bound only decides which checks apply.

An agent that keeps to its bound passes without ``FREE_COUNTS_OWED`` and without ``ANSWER_WINS_FREEING``, with the same
state count. Within the bound no answer can go in once its number is lost, because the earliest freeing comes three
cycles after the bound. The two rules decide the counts only for an answer past the bound, which the specification
still defines (Chambal-RSB interface, section Answer time-out).

Variants
~~~~~~~~

Each rule was switched off once. The traces come from single-thread runs, which give the shortest trace, and the
states are those explored until the error with one thread. Cycle numbers count from the snoop transfer of the copy
that the trace starts with (cycle *t*). In the model the third tick after a transfer in the cycle before a tick comes
at *t* + 9, the choice at *t* + 10 and the freeing at *t* + 11. In the design these are *t* + 257, *t* + 258 and
*t* + 259, and the bench cases give the design's cycles.

.. list-table::
   :header-rows: 1
   :widths: 18 16 8 30 28

   * - Setting
     - Failed check
     - States
     - Counterexample
     - Bench case
   * - ``LOST_NEEDS_OWED=false`` (lost at age 3 alone)
     - freeing clears the next copy of its number
     - 9,483
     - The agent answers number 0 at *t* + 9, past its bound, in the cycle of the third tick, so the age reaches 3 as
       the owed bit clears. Without the rule the free number is lost on its age alone and is chosen at *t* + 10. A
       new copy takes number 0 in that cycle and is transferred at *t* + 11, and the freeing in that cycle clears
       the new copy's owed bit. ``NUMBERS=3 LOST_NEEDS_OWED=false`` fails the same way (154,900 states).
     - Freed number taken again: withhold the answer for number *n*, answer every other copy and keep a foreign
       request in every ring-in slot. The freeing at *t* + 259 counts once, and the next copy takes *n* and is
       taken at *t* + 261. Its answer, given in time one cycle later, is merged, and ANSWERS_LOST rises by one only. Repeat with the stale answer for *n* at
       *t* + 257, in the cycle of the third tick. PARTIALS_DISCARDED rises by one, ANSWERS_LOST is unchanged, and
       the new copy with *n* has its own answer merged. In the bench: ``test=timeout_partition`` takes the freed
       number again and merges its answer, and ``test=timeout_answer_race`` gives the answer at *t* + 257 and checks
       the counts; no run makes the new copy in the cycle after the choice, as the trace does.
   * - ``FREE_SKIPS_CURRENT=false``
     - number freed twice
     - 6,450
     - Number 0 is never answered. It is lost at *t* + 9 and freed at *t* + 11, and since its owed bit still reads
       set in that cycle it is chosen again and freed a second time at *t* + 12. Every lost number then costs two
       cycles.
     - Time-outs at the wrap: withhold the answers of all sixteen numbers, taken within one tick interval, keep a
       foreign request in every ring-in slot and take every copy at once. From the first freeing on, new copies are
       made in consecutive cycles, lowest number first, ANSWERS_LOST rises by 16, and every number is free again
       within 401 cycles of its own transfer. In the bench: ``test=timeout_wrap``.
   * - ``FREE_COUNTS_OWED=false``
     - copy counted both lost and answered
     - 5,762
     - Number 0 is lost at *t* + 9 and chosen at *t* + 10. In that cycle the agent answers it past its bound, which
       frees the number. The freeing at *t* + 11 finds the number free and still counts it.
     - Answer in the choice cycle: send the stale answer at *t* + 258. PARTIALS_DISCARDED rises by one, and
       ANSWERS_LOST and ANSWER_CAPTURE are unchanged. In the bench: ``test=timeout_answer_race``.
   * - ``ANSWER_WINS_FREEING=false``
     - copy counted both lost and answered
     - 5,762
     - As above, but the agent answers at *t* + 11, in the freeing cycle, and the freeing counts the copy lost as
       well.
     - Answer in the freeing cycle: send the stale answer at *t* + 259. ``partialR_ready`` stays high, the answer is
       discarded (PARTIALS_DISCARDED +1), and ANSWERS_LOST is unchanged. An answer at *t* + 260 is discarded too,
       after ANSWERS_LOST has risen by one. In the bench: ``test=timeout_answer_race``.
   * - ``TIMEOUT=false`` (release 1.2)
     - owed number not freed in time
     - 8,040
     - The agent takes a copy and never answers it. The number stays owed, so every later request whose due number it
       is gets no copy.
     - Agent stops answering: withhold one answer, and check that ANSWERS_LOST rises by one between *t* + 259 and
       *t* + 401, that ANSWER_CAPTURE holds the number, that ``partialR_ready`` never falls, and that the next
       request due that number gets a copy and its own answer.
   * - ``AGENT_LATENCY=12``
     - answer within the bound counted lost and discarded
     - 6,329
     - Number 0 is lost at *t* + 9 and freed at *t* + 11, where the freeing counts. The agent answers at *t* + 12,
       within a bound of 12 cycles, and the answer is discarded. ``AGENT_LATENCY=11`` passes at two and at three
       numbers, because an answer at *t* + 11 wins over the freeing, and ``NUMBERS=3 AGENT_LATENCY=12`` fails
       (21,757 states, 4 threads).
     - Answer at the limit: take a copy in the cycle before a tick and answer it at *t* + 256. It is discarded as
       late (PARTIALS_DISCARDED +1), and ANSWERS_LOST never rises for it.
   * - ``TICK_SKIPS_TRANSFER=false AGENT_LATENCY=11``
     - answer within the bound counted lost and discarded
     - 6,037
     - Number 0 is taken in a tick cycle, and that tick counts, so it is lost at *t* + 8 and freed at *t* + 10. The
       answer at *t* + 11 meets a number that is freed and counted. With the rule, 11 passes, and without it 10
       passes, so the rule is worth one cycle.
     - Transfer in a tick cycle: take a copy in the cycle of a tick and withhold the answer. The freeing must come
       at *t* + 386, not at *t* + 258.
   * - ``LOST_AGE=2``
     - answer within the bound counted lost and discarded
     - 3,563
     - The number is lost after two ticks, at *t* + 5, and freed at *t* + 7. The agent's answer at *t* + 8, within
       its bound, finds the copy freed and counted.
     - Earliest freeing: take the copy in the cycle before a tick and withhold the answer. ANSWERS_LOST must not
       change before *t* + 259.
   * - ``PRESENTED_HOLDS_NUMBER=false``
     - answer within the bound finds its copy not owed
     - 1,313
     - The presented copy with number 0 waits while the copy behind it is dropped unseen, and a third copy takes
       number 0 again. The agent takes the old copy, and in the next cycle takes the new one and answers the old one.
       That answer is taken for the new copy and clears the number, so the new copy's own answer finds it free.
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
     - 8,296, and 187,377 (4 threads)
     - Number 1 is taken in a tick cycle and number 0 in the cycle before the next tick (cycle *t*). Both are lost
       at *t* + 9. Number 0 is freed at *t* + 11 and number 1 at *t* + 12, 15 cycles after its own transfer.
     - Time-outs at the wrap, as above, with the last number taken in a tick cycle. It must be freed by
       *t* + 401.

Decisions for the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model needed these choices, which the specification must state:

- A number is lost only while it is owed. A freed number keeps age 3 until its next transfer, and a number answered
  in the cycle of its third tick reaches age 3 as it becomes free. Without the owed condition such a number is freed
  again, and the freeing can meet the transfer of the number's next copy and clear its owed bit.
- The choice reads the owed bits at the start of the cycle, so the number being freed still reads owed. The choice
  must skip it, or every number costs two cycles and the latest freeing moves past 401 cycles.
- An answer in the freeing cycle of its own number wins, and an answer in the choice cycle leaves the freeing with
  a free number. Both are past the agent's limit and are discarded as late, and in both cases the freeing counts
  nothing, so no copy is counted as both lost and discarded.
- The agent's limit must end before the earliest freeing, 259 cycles after the transfer. An answer in the earliest
  freeing cycle itself still finds its copy owed and costs no count, so the model passes with a bound of 11 cycles
  and fails at 12. The limit of 256 cycles leaves three cycles, and the rule that a tick in the transfer cycle does
  not count provides one of them.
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
     - 4,361,679
     - 12,215,792
     - 45 to 58 s
     - pass
   * - pipeline, ``WINDOW_YIELDS=false``
     - 4,549,965
     - 12,817,130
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

Three settings gave no counterexample. ``DRAIN_CYCLES=6`` passes (4,361,210 states), because a flit that passes R1 in
the first cycle after a 6-cycle drain still finds no entry in flight. ``RETRIED_LEAVES_SEARCH=false`` passes the
pipeline model (4,411,491 states), because the exit on retry only matters for progress, which the message model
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
- An entry is freed at the end of the cycle after its completion is transferred. The model frees it at the end of the
  transfer cycle, and the design a cycle later, so a snoop searched in the cycle after the transfer still hits it.
  That is safe, because the agent has already taken the completion.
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
