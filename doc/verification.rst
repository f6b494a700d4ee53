Chambal-RSB verification
========================

The testbench ``chambal_rsb_tb`` plays the rest of every ring and the die's own agent. Its ring links return the
design's own flits after 40 cycles, and stand in for the other three dies. They inject foreign requests, merge their
answers and conflict verdicts into the responses, and keep every response three slots behind its request. A reference
model of each stop and of the top (model/ref) predicts every port in every cycle, and the bench compares them. The same
bench tests the partition where it stands, through all four instances.

You run it with ``make sim`` (the project's simulator, every run from zero and from three random start states) or
``make sim-verilator`` (as sign-off builds it). Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog of 200,000 ring cycles. There are 29 runs: the sixteen below and the thirteen of the answer time-out
(Answer time-out, below), of which ``test=timeout_sequence`` runs all ten time-out runs one after the other in one
simulation. All 29 took about 17 s together in Verilator, after a build of about 24 minutes with eight compile jobs.

The ring clock's period comes from ``+period_ns`` and the fabric clock's from ``+fab_period_ns``, which defaults to
2.0 ns whatever the ring period is. ``make sim`` takes them from ``SIM_RING_PERIOD`` (1.0) and ``SIM_FAB_PERIOD``
(2.0), and writes the logs of other periods to a folder of their own under build/sim, for example
``make sim SIM_RING_PERIOD=0.889``. Nothing in the bench or the model counts on a period of 1 ns. Each half of a clock
is whole picoseconds, and the halves add up to the period. The phase of the fabric clock and the AHB master's drive
delay are fractions of the fabric period. The counts that depend on the ratio of the clocks are worked out from the
two periods: the cycles after a ring reset in which an access may be answered either way, the reset offsets across a
register transfer that must end in ERROR, and the ring cycle in which the ring side takes a register access. At
1.0 ns the fabric clock keeps one phase to the ring clock, and at 0.889 ns the phase moves on in every fabric cycle.
The two register cut runs move the phase three times themselves, each time by holding one low phase of the fabric
clock longer.

Runs
----

================================ =========================================================================================
Run                              What it checks
================================ =========================================================================================
``+test=workload``               A foreign request in every ring-in slot of all four rings for 1,000 cycles, agents always
                                 ready, completions held. Prints ``snoops_per_ring_cycle`` and ``responses_per_ring_cycle``
                                 for the stop's capacity, not the 0.8 ceiling of a closed ring. Then the full-rate phase,
                                 which gives the power activity and prints its window.
``+test=latency``                Hop latency of both flits on idle rings, and the completion latency of one own request per
                                 ring. Prints ``hop_latency_cycles`` and ``completion_latency_cycles``.
``+test=conflicts``              Two dies on one line in flight (priority, then die), the slot right after an injection,
                                 requests before, during and after an entry waits for its own response, an entry that loses
                                 while waiting, a retried entry leaving the search while it still blocks its partial tag,
                                 full tables, an entry freed only at the transfer, the retry loop of review case 19, and
                                 foreign requests in the slot of the own response.
``+test=partials``               Late, missing, stale, extra, early and same-cycle answers, a stalled and pulsed
                                 ``snoopR_ready``, queue full and window expiry, and a sequence number held by an unanswered
                                 copy until a late answer frees it.
``+test=completions``            Completion port held for 400 cycles under foreign hits, 128 entries a ring, back-to-back
                                 completions on shared context banks, four rings at once, write-back against allocation,
                                 a full injection queue (34 requests taken), two requests on one partial tag, completions
                                 left waiting alone after the engine's search wraps, a table filled back to back, and then the loads of
                                 ``test=completion_alone``.
``+test=completion_alone``       Completions left waiting alone in entries 28 and 56 of every ring, and in entries 80 to
                                 83 and 88 to 91. With the port held, entries 0 to 28 of one ring are loaded, each request
                                 on its own partial tag, and then the port opens. The lowest entries are served first, so
                                 entry 28 waits last with no other completion waiting on its ring. Then the same with
                                 entries 0 to 56 of every ring, loaded in two parts with the first part's responses home
                                 in between, and with entries 0 to 83 of rings 1 and 0 and 0 to 91 of rings 2 and 0. The
                                 run checks that the last entry holds a waiting completion, and every completion must
                                 leave within the 48-cycle bound (5,481 cycles).
``+test=enable``                 Disable in mid-traffic, the empty-table status, an own-die flit forwarded with
                                 ``missed`` merged, refused die-number writes, re-enable with its drain and an orphan
                                 removed.
``+test=registers``              Every register's reset value and access, unmapped addresses, non-word sizes, IDLE and
                                 BUSY, every counter, ERROR_CAPTURE, ERROR during a ring reset.
``+test=ring_reset``             A 16-cycle ring reset in mid-traffic, accesses in the first cycle after it, the drain
                                 removing a pre-reset own flit, and the reset swept across a register transfer.
``+test=fabric_reset``           An 8-cycle fabric reset in mid-traffic with ring traffic checked, a write during the reset,
                                 a write in the first cycle the slave takes, the reset swept across a transfer.
``+test=both_resets``            Both resets together in mid-traffic, first accesses after release, swept across a transfer.
``+test=register_cut_read``      A read of DRAIN_CYCLES after 0x123 was written, cut by a ring reset asserted at every
                                 100 ps step of its data phase (140 steps), a fresh access for each step. The reset is
                                 held for 16 ``ring_clk`` and 8 ``fab_clk`` cycles, and the die is configured again
                                 after it. Each read must end with ERROR, or with OKAY and 0x123. The sweep is repeated
                                 with the fabric edges 0.800, 0.125, 0.350 and 0.575 ns after the ring edges (at
                                 1.0 ns).
``+test=register_cut_write``     The same sweep over a refused write of CONTROL, which changes the die number while the
                                 rings are enabled (160 steps a phase). Every write must end with ERROR.
``+test=disabled_stop``          On each ring, die 0 completes a request for a line and disables the ring, and die 1's
                                 request for the line must leave the stop with ``missed`` and no copy, and raise
                                 SNOOPS_MISSED by one. After the drain of the enable, die 1's reissued request is
                                 snooped and merged as answered. A stop disabled while its entry waits for the
                                 completion port merges both ``conflict`` and ``missed``. After a ring reset, a request
                                 that names die 0 leaves the unprogrammed stop with ``missed``, and the drain removes it
                                 as an orphan. Last, the link's three stops are not enabled, so every own request
                                 completes with ``missed``, and succeeds once they are.
``+test=enable_sequence``        ``test=enable`` and then ``test=disabled_stop`` in one simulation, with the traffic of the
                                 first drained in between.
``+test=ring_reset_sequence``    ``test=ring_reset`` and then both register cut runs in one simulation, with a watchdog of
                                 400,000 cycles (``+watchdog_cycles``), because the three take about 276,000.
``+test=random +seed=1`` and 2   Ten random phases of traffic and agent faults, a ring disabled and enabled again.
================================ =========================================================================================

Searches in the slot of the own response
----------------------------------------

The response flit of a request reaches ring-in three cycles after its request flit, together with the third slot
behind it. When an own flit has returned, its entry's row is therefore written with the own response at the same edge
at which a foreign request in that third slot searches the table and reads the row. The register-file models return X
for such a read and print a line for each one, so a verdict that depends on the row read fails.

The last phase of ``+test=conflicts`` places one foreign request in exactly that slot, in each of these cases on each
ring. The own die is 1.

============================================ ============ =========== ================ ==============================
Case                                         Own priority Foreign die Foreign priority Outcome
============================================ ============ =========== ================ ==============================
Same line, own wins on priority              2            0           1                Foreign retried, own succeeds
Same line, own wins on die                   1            3           1                Foreign retried, own succeeds
Same line, foreign wins on priority          0            2           2                Foreign passes, own retried
Same line, foreign wins on die               1            0           1                Foreign passes, own retried
Partial-tag alias, higher foreign priority   0            2           3                Both pass
Partial-tag alias, lower foreign priority    3            0           0                Both pass
Same line, own wins, completion held         3            2           2                Foreign retried, own succeeds
Partial-tag alias, completion held           2            3           1                Both pass
Same line, own wins, entry in bank 1         1            0           0                Foreign retried, own succeeds
Same line, foreign wins on die, bank 1       2            0           2                Foreign passes, own retried
Partial-tag alias, entry in bank 1           3            2           0                Both pass
============================================ ============ =========== ================ ==============================

An alias has the same ``addr[13:2]`` on another line. In the held cases the completion port stays low until 20 cycles
after the own flit, so the entry is still allocated when the reference model judges the search. Otherwise the
model allows either verdict on rings 0 and 2, because the search comes within three cycles of the completion
transfer. For the bank 1 cases, the only empty slot is the one that arrives with the own response of an entry in bank
0, so the write-back there sends the new entry to bank 1.

The bench checks in each case that the flit was placed three slots after the own flit, that the new entry is in bank 1
where asked, and the conflict bits of the foreign response and of the own completion against the conflict rule. It
prints one line for each case and ``directed response-slot searches: 44`` at the end.

In ``make sim`` and ``make sim-verilator`` every one of the 44 case lines follows exactly one line of the
register-file model of its own ring's table, 32 from bank 0 and 12 from bank 1. The whole run meets the case 50 times
in ``make sim`` and 54 times in ``make sim-verilator``, more than any other run. The workload run meets it 27 and 30
times, and the two random runs 14 to 19 times.

Full-rate phase
---------------

After its saturated window the workload run drains and then loads all four rings alike at the highest rate that the
ports allow. The local agent offers a request in every cycle, to rings 0 to 3 in turn. The addresses are random and
steered onto their ring, and each ring's partial tags follow in sequence, so that no head of queue waits for an entry
of its own tag. Completions are always accepted and every snoop copy is answered in the cycle it is taken.

Each ring link plays the three other dies. A slot that leaves the stop empty comes back with a new foreign request, a
slot that leaves with a foreign request comes back empty because its source removed it, and own flits come back after
the link delay as usual. Every empty slot that reaches a stop can therefore take an injection. Of the foreign
requests, 45% share the partial tag of an allocated entry on another line and 10% hit its line, so the table's read
ports stay busy.

The request port takes one request a cycle, so four rings loaded alike inject at most 0.25 a ring cycle each. With an
injection rate *p*, the link gives (1 - *p*) / 2 foreign and (1 - *p*) / 2 empty slots a cycle at ring-in, so the
freed-slot rule would allow up to 1/3. Each ring then snoops 0.375 foreign requests a cycle. The completion port also
carries one completion a cycle, so returned entries queue for it.

After a warm-up of 600 cycles the bench prints ``FIGURE full_rate_from_ns``, counts a window of 2,000 cycles and
prints ``FIGURE full_rate_to_ns``. It then prints the counts of each ring and quiesces. The phase is judged by the
reference model alone. In the run ``make sim`` (workload, from zero) the window is 2449 to 4449 ns, and all 2,000
requests offered in it are taken.

====== ========== ========== ============ ============ ============ ============ ================
Ring   Injections Per cycle  Snoop copies Completions  Of these     Searches     Partial-tag hits
                                                       retried
====== ========== ========== ============ ============ ============ ============ ================
0      500        0.250      748          493          18           748          386
1      500        0.250      749          499          18           748          394
2      501        0.251      748          498          17           747          421
3      501        0.251      747          503          28           747          422
====== ========== ========== ============ ============ ============ ============ ================

A search is a foreign request at an enabled stop, and a partial-tag hit is one whose tag an allocated entry holds, as
the bench counts them from the reference model. The entries waiting for the completion port rose from 61 to 68
across the four rings in the window. In ``make sim-verilator`` the window is 2468 to 4468 ns, with the same
injection rates.

Sign-off takes twelve runs at most, the bench's list in designs/chambal_rsb.json and designs/ring_stop.json (the same
twelve). It runs nine of the table above, all but ``test=random +seed=2`` and ``test=completion_alone``, whose loads
``test=completions`` repeats, and three composed runs: ``test=enable_sequence`` in place of ``test=enable``,
``test=ring_reset_sequence`` in place of ``test=ring_reset``, and of the time-out ``test=timeout_sequence`` alone, which
holds all ten time-out runs. ``make sim`` still runs every run by itself, and the composed ones too. Sign-off runs them at the ring period of 1.0 ns that it adds as
``+period_ns``, with the fabric clock at its default of 2.0 ns, on the RTL, on the synthesized and on the final
netlists from three random starts and from all ones, counts coverage, and draws mutants. The latest sign-off of each
level is recorded in runs/. For this change sign-off was run on both levels with ``--only lock,design,bench`` (and
``faults`` at the partition), and every one of the twelve runs passed in 67 s at the top and 69 s at the partition,
with the ring clock at 1.0 ns and the fabric clock at 2.0 ns. Coverage, mutants and the netlist runs were not run.

Stops that are not enabled, and cut register accesses
-----------------------------------------------------

A stop whose ring is not enabled merges ``missed`` into the response of every valid request that it passes without
removing it, whatever die the flit names, and counts it in SNOOPS_MISSED. The model expects this for foreign flits at a
disabled stop and for own-die flits that a disabled stop with an empty table passes, and masks ``missed`` where the
enable is uncertain, as before. A register access cut by a ring reset must end with ERROR, or with OKAY where the ring
side finished it before the reset, and a read then returns the value from before the reset.

Results at 1.0 ns, with the numbers of steps over the four fabric phases:

=============================== ====================================== ======================================
Run                             RTL of release 2.0.1                   RTL with both repairs
=============================== ====================================== ======================================
``+test=register_cut_read``     560 steps: 320 ERROR, 137 OKAY with    560 steps: 320 ERROR, 240 OKAY with
                                0x123, 103 OKAY with 0xFFF (22, 29, 27 0x123
                                and 25 by phase)
``+test=register_cut_write``    640 steps: 497 ERROR, 143 OKAY         640 steps: 640 ERROR
``+test=disabled_stop``         fails: no ``missed`` from the disabled passes
                                stop or the unprogrammed one, and
                                SNOOPS_MISSED unchanged
``make sim``                    56 of the 116 runs that are not        124 of 124 runs pass
                                composed fail; composed runs not run
``make sim-verilator``          not run                                29 runs that are not composed pass;
                                                                       the composed ones pass in sign-off's
                                                                       bench
=============================== ====================================== ======================================

On release 2.0.1 the cut reads that ended with OKAY and 0xFFF had the reset asserted 8.0 to 10.8 ns into the 14 ns data
phase. With both repairs every read cut in the first 8.0 ns ends with ERROR and every later one with OKAY and 0x123, at
each phase. The other runs that fail on release 2.0.1 (``enable``, ``ring_reset``, ``both_resets``, both random runs,
``timeout_bound``, ``timeout_resets``, ``timeout_reset_ring`` and the three composed time-out runs) fail on a response
that a disabled stop passed without ``missed``. ``make sim SIM_RING_PERIOD=0.889`` with both repairs passes 124 of 124.

What the bench does not check
-----------------------------

- Injection is not required at the first empty slot. A request fails only after four eligible empty slots pass while
  both banks have room, and the bank choice is judged only through its consequences.
- The drain length is checked to within the AHB write window plus three cycles.
- One or two cycles of slack are allowed at the snoop queue's full and expiry edges and within three cycles of a
  completion transfer. On a saturated ring with answers owed, the model loses track of the sequence numbers and accepts
  any copy or drop until traffic thins.
- The exact completion latency is checked only when no other completion is due and the port was idle the cycle
  before. Otherwise each completion must leave within 48 cycles while ready is high. Completion order and fairness
  are not checked.
- Counter bits above 10 and counter wrap, data outputs while their valid is low, pipelined AHB transfers, a CONTROL
  write that changes the die number and the enables at once, and the value left by a write that a fabric reset cuts.
- Scan and test mode, which the bench holds low. The scan flush of the own checks covers shift.
- A register access cut by a ring reset is swept for one register read and one refused write only, in 100 ps steps and
  at four phases of the fabric clock. A refusal for a table that is not empty, and a write that takes effect, are not
  swept.
- After a ring reset every stop is disabled, so it merges ``missed`` into the flits that arrive just before it opens.
  The model does not judge those flits, and allows SNOOPS_MISSED to read up to that many counts high (1 to 5 a ring
  in the reset runs).
- The link models a foreign stop that is not enabled as one whose table is empty. It injects nothing, answers nothing
  and merges ``missed``. A foreign stop that is disabled with entries in flight is not modelled.
- Only one link delay (40 cycles). Apart from the four phases of the register cut runs, the phase between the clocks
  is swept only by a ring period that is not a whole fraction of the fabric period, as 0.889 ns is, and no run at such
  a period is part of sign-off.
- The other dies follow the ring link's rules, so a livelock across dies is shown only by the message model.
- The searches in the slot of the own response meet entries 0 and 64 only, because the table is otherwise empty then.
- The full-rate phase checks no rate. The completion port runs at the request rate there, so returned entries queue
  for it. The order between rings is free, and a wait is bounded only while the port is idle. In
  ``make sim-verilator`` ``completion_valid`` was low in 5 of the window's 2,000 cycles although completions were
  waiting, and the entries waiting on ring 0 rose from 17 to 31 while those on ring 3 fell from 14 to 2.
- A completion that waits alone in entries 56 and 57, 80 to 83 or 88 to 91 of a ring, after a higher entry was the last
  to wait and complete, is not reached. One link delay keeps at most about 46 entries in flight, so the bench cannot
  hold the lower entries busy without completions waiting in them. A fault there would keep the completion from leaving.
  ``test=completion_alone`` leaves entries 80 to 83 and 88 to 91 waiting alone only after the lower entries have
  completed. It catches a fault that hides them from the engine's search (mutants 96 and 98 of the control draw, seen
  to fail it on a changed copy of the RTL), but not one that only appears after a wrap.
- Release 2.0's draw of the partition has one survivor more than release 1.0's, of the same kind: bit 28 of the
  completion engine's finder of waiting entries stuck at 0 (mutant 105, control draw, 80% caught against 85%).
  ``test=completion_alone`` now catches it, because the completion that waits alone in entry 28 never leaves, and
  ``test=completions`` runs the same loads after its own, so sign-off's draw catches it too. A sign-off run of the
  partition's function checks after that change (``--only lock,design,bench,coverage,mutants``, after the release run)
  caught mutants 96, 98 and 105, 95% of the control draw (release run: 80%), with 1, 4 and 97 left.
- The top's draw places the same fault in ring 0's copy alone (survivor 92 of the control draw). Bit 28 of the
  finder's first level covers entries 56 and 57, and it stops the engine only when one of them waits with no other
  completion on its ring. A load of 57 requests in one go is spread over entries 0 to 66, because a response written to
  bank 0 in the cycle of an allocation moves that allocation to bank 1. ``test=completion_alone`` therefore loads
  entries 0 to 56 of every ring in two parts, 29 requests and then 28 once the first responses are home, so that entry
  56 waits last and alone. On a copy of the RTL with the fault in ring 0 alone, ``test=completion_alone`` and
  ``test=completions`` failed with the completion in entry 56 never leaving, where ``test=completion_alone`` had
  passed before this change. The loads of entries 0 to 83 and 0 to 91 are repeated on ring 0 too. Every one of the 104
  runs of ``make sim`` passed after this change. A sign-off run of the top's function
  checks after it (``--only lock,design,bench,mutants``) caught mutant 92 with ``test=completions``, 28 of 30 of the
  draw over all modules (13 and 17 left) and 19 of 20 of the control draw (102 left).
- The other mutants that survive change only the order of one ring's waiting completions, which the interface leaves
  free, or nothing at the ports. The context table's read clock gate only saves power, because the macro's own read
  enable holds its output. The synchronizer stage that shows the fabric reset to the ring domain, and the ring reset of
  the register acknowledge, make no difference because the request withdrawn by either reset clears the handshake
  within the reset's minimum length. A direct completion request held for one more cycle at the start of a ring reset
  meets a top that is already in reset.



Answer time-out
---------------

An agent that takes a snoop copy and never answers it leaves its sequence number owed. Since release 2.0 the partition
frees such a number itself once its answer is lost, at the third tick of its 128-cycle counter after the copy was
taken, by clearing the owed bit. The freeing does not use the answer port, so ``partialR_ready`` stays high in a
freeing cycle. The top counts each freeing in ANSWERS_LOST and captures the first in ANSWER_CAPTURE.

The reference model follows the unit cycle by cycle from the ports. It keeps the owed numbers as the ports show them
(set by each snoop transfer, cleared by each partial transfer, by each freeing and while the partition is in reset),
an age for each number, and the tick, which comes when the counter reads 127. The counter counts from the cycle in
which the partition's reset stage rises, so the first tick falls 132 cycles after ``ring_rst_n`` rises. In each cycle
the model chooses the next freeing as the unit must: the lowest lost number that is not being freed in this cycle. The
choice does not look at the answer port. A freeing counts only when its number is still owed and no answer with that
number is taken in the same cycle. That answer wins and is discarded as late, like any late answer. From this the
model predicts the cycle and number of every counted freeing, ANSWERS_LOST and ANSWER_CAPTURE, and checks that
``partialR_ready`` is high in every cycle out of reset. A clear of the capture whose AHB window holds a freeing may
read either way.

The runs take each due cycle from the model and type in none. The model projects the unit forward from the owed
numbers, their ages, the choice already made and the tick phase, by the same choice rule that it follows cycle by
cycle, assuming no further answer or copy of an owed number. A run asks for the projection once every copy but the
withheld ones has been answered, and then checks that the model's own freeing of that copy falls in the projected
cycle and that the ports show the same cycle. So a number that an earlier run or part left owed is freed in its
place in the order, and the due cycles of the runs after it move with it.

A freeing is read from the ports as two cycles before the first copy after it, on a ring whose counter waits at the
freed number. That holds only when the slot before the copied one held a foreign request that found the number still
owed, and the run fails when it did not, because the freeing could then have come earlier. Each time-out run starts
with the local agent idle and every agent fault off, so that no own flit takes such a slot.

The testbench also checks the bench agent's own obligations on every ring. An answer that is offered and not taken
is offered again unchanged in the next cycle, and a new answer to an owed copy comes no later than 256 cycles after the
copy's transfer. A test that breaks the limit on purpose says so, and only for that ring. The bench agents drop every
copy and every planned answer at a ring reset, can withhold the answers of chosen copies for good (``silent``,
``withhold_next``), answer one copy exactly a given number of cycles after its transfer, offer one answer with any
number from a chosen cycle, and stall ``snoopR_ready`` after the last withheld copy until a chosen cycle. The bench
logs every snoop and partial transfer. On a ring whose every slot holds a foreign request and whose counter waits at
an owed number, the first copy after that number is freed is on ``snoopR_data`` two cycles after the freeing, so the
runs measure a freeing cycle from the ports alone. No run reads a signal inside the design.

The time-out runs are part of ``make sim``. The first six came with the time-out of releases 1.3 and 1.3.1 and are
unchanged except where release 2.0 changed the interface (below). The last five are new with release 2.0.

================================ =========================================================================================
Run                              What it checks
================================ =========================================================================================
``+test=timeout``                The agent of ring 0 stops answering in mid-traffic, 16 copies stay owed and the agent
                                 then answers new copies again. Every request is merged as missed until the time-out and
                                 normally after it (model). No copy comes before the oldest number can be freed (259
                                 cycles after its copy, plus 2 to the pins), and the first one comes within 401 cycles
                                 of the last copy taken, with 22 cycles allowed for the copy to reach the pins through
                                 the ring's gaps. ANSWERS_LOST(0) reads 16 and ANSWER_CAPTURE(0) the first number freed.
                                 Writing 0, or 1 to any bit but bit 0, keeps the capture, writing 1 to bit 0 clears it,
                                 the count ignores writes, and word 0x188 reads zero. On ring 1 one answer is withheld
                                 and, once its number is freed and before it is used again, sent: PARTIALS_DISCARDED(1)
                                 rises by one, ANSWERS_LOST(1) does not, and the next copy with that number is merged
                                 with its own answer.
``+test=timeout_capture``        Four trains of 15 freeings on rings 2 and 3: 15 copies are withheld just after a tick,
                                 so they are lost at one tick and freed in 15 consecutive cycles. In each train the
                                 sixteenth copy is taken in a chosen cycle and answered exactly 256 cycles later, in the
                                 first freeing cycle (ring 2) and in the 14th (ring 3). The answer is taken in that
                                 cycle, is discarded (PARTIALS_DISCARDED +1), is never merged, and its number is not
                                 counted as lost. Trains 0 and 2 hold a read of ANSWERS_LOST(2) started at offsets 0 and
                                 4 from the tick, which gives the cycle in which the ring side takes the access, and the
                                 two reads must lie 4 cycles apart. Trains 1 and 3 hold a clearing write of
                                 ANSWER_CAPTURE(3) started at the same offsets, and the capture must then hold the number
                                 freed in the clearing cycle, because the capture wins over the clear.
``+test=timeout_wrap``           All 16 numbers owed on rings 0 and 1, taken between two ticks, so they are lost at one
                                 tick. The first copy afterwards must show the oldest number's freeing in the cycle that
                                 the model gives, inside the train from the second cycle after the tick.
                                 On ring 1 the agent offers, in the first freeing cycle, the answer of a lost number
                                 that the train has not reached (a deliberate break of the 256-cycle limit). The answer
                                 is taken in that cycle and frees the number (discarded and counted), which the train
                                 then skips. ANSWERS_LOST reads 16 and 15, ANSWER_CAPTURE the lowest number freed.
``+test=timeout_bound``          On a ring with every slot full, copies taken in the cycle of a tick, in the cycle before
                                 one and 50 cycles after one are freed 386, 259 and 336 cycles after they were taken.
                                 One answer withheld on ring 2, which is then disabled, and on ring 3, which is disabled
                                 and enabled again with a drain of 800 cycles: both numbers are freed, ring 3 while it
                                 drains, and both counts and captures read back.
``+test=timeout_resets``         A 16-cycle ring reset while 16 numbers of ring 3 are owed at age 2, with a register
                                 access in the first cycle after it. The count and capture read zero after it, no number
                                 is lost in the 500 cycles that follow, and copies flow. Then an 8-cycle fabric reset
                                 over the freeing of a withheld number on ring 1, and ANSWERS_LOST(1) reads 1 in the
                                 first access that the slave takes after it.
``+test=timeout_all``            The five runs above, one after the other, with a fresh start-up each.
``+test=timeout_partition``      One copy on each ring taken and never answered, in the cycle of a tick, in the cycle
                                 before one, and 50 and 100 cycles after one. Each number must be freed in the cycle
                                 that the model predicts, which for these lone numbers is two cycles after the third
                                 tick that follows the copy (386, 259, 336 and 286 cycles after it, inside 259 to
                                 401), ANSWERS_LOST rises by one, ANSWER_CAPTURE (cleared before)
                                 holds the number, PARTIALS_DISCARDED does not move, and ``partialR_ready`` is high in
                                 every cycle from the copy to 10 cycles after the freeing. The first copy after the
                                 freeing takes the freed number, and its request is merged with its own answer.
``+test=timeout_answer_race``    One copy on each ring never answered, and its answer offered once at an offset of -3 to
                                 +3 cycles from the freeing cycle that the tick rule gives, one offset per ring in each
                                 of three rounds (0 and +1 three times each, -1 twice). Each offered answer must be taken
                                 in the cycle it is offered. Up to and in the freeing cycle the answer frees the number:
                                 PARTIALS_DISCARDED +1, ANSWERS_LOST +0. From the next cycle on the freeing counts:
                                 ANSWERS_LOST +1, and the answer, which then finds no copy, PARTIALS_DISCARDED +1. The
                                 freeing cycle found this way, the last offset at which the answer wins, must be offset 0.
``+test=timeout_reset_ring``     Every number owed on all four rings and lost at one tick. A 16-cycle ring reset is
                                 asserted in the eighth cycle of the train of freeings. In the first cycle after it a
                                 read of ANSWERS_LOST(2) and then a clear of ANSWER_CAPTURE(2) start, and in a second
                                 round the same two in the other order. Afterwards ANSWERS_LOST, ANSWER_CAPTURE and
                                 PARTIALS_DISCARDED read zero on every ring. The first copy after the reset has number
                                 0, the copies of the next 300 cycles use all 16 numbers and no request is missed on an
                                 owed number, and no number is lost up to 600 cycles after the old tick. Last, one copy a
                                 ring is freed exactly two cycles after the third tick counted from the reset.
``+test=timeout_reset_fabric``   The same train on all four rings, with an 8-cycle fabric reset asserted in its eighth
                                 cycle. All 16 numbers of every ring are freed across the reset. The first access that
                                 the slave takes after it is a read of ANSWERS_LOST(1), which must answer OKAY with 16 more
                                 than before, and in a second round a clear of ANSWER_CAPTURE(2), which must answer OKAY.
                                 Every count then reads 16 more, and every capture holds number 0 except the one cleared.
``+test=timeout_reused``         One copy on each ring never answered and 15 more answered, so the counter waits at the
                                 withheld number until it is freed. On rings 0 and 2 the agent sends the stale answer 5
                                 cycles after the freeing, while no copy has the number: it is taken and discarded
                                 (PARTIALS_DISCARDED +1), ANSWERS_LOST rises by one only, and the next copy, which takes
                                 the number, is merged with its own answer. On rings 1 and 3 a newer copy takes the
                                 number first, and the stale answer (0xA5) comes in its window. As the interface states,
                                 it cannot be told from the newer copy's answer: it is taken for that copy, and the
                                 request is merged as answered with 0xA5 and not counted as discarded. The agent breaks
                                 the 256-cycle limit here on purpose.
``+test=timeout_partition_all``  The five runs from ``+test=timeout_partition`` on, one after the other.
``+test=timeout_sequence``       All ten runs above in one simulation, in the order of the table, each with a fresh
                                 start-up. Sign-off runs it in place of the two composed runs before it.
================================ =========================================================================================

Changes for release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The bench and model of releases 1.3 and 1.3.1 were folded into model/ref and tb. Only the two rules that release 2.0
changed were changed in them:

- ``partialR_ready`` no longer falls in a freeing cycle. The model checks it high in every cycle out of reset, where it
  checked it low exactly in the freeing cycles before. ``+test=timeout_capture`` now expects the answer given at the
  256-cycle limit to be taken in the cycle it is offered, where it waited to the end of the train before, and
  ``+test=timeout_wrap`` expects the offered answer of a lost number in the first freeing cycle, where it was taken in
  the cycle after the train.
- An answer taken in the freeing cycle of its own number wins: it is discarded as late and the freeing counts nothing.
  The choice of the next freeing no longer leaves out a number whose answer the agent offers. So in
  ``+test=timeout_wrap``, when the offered number is the next one that the unit chooses in the answer's cycle, the
  train spends one cycle on it, and the expected first copy moves one cycle later. With seed 1 that case does not occur.

The read of ANSWERS_LOST(2) in ``+test=timeout_capture`` is now taken at freeing 7 of the train, one earlier than in
release 1.3, because the partition raises its event a cycle after the freeing. The run compares the read with the
clear, so its checks are unchanged. Where the fabric period is not a whole number of ring periods, a read and a clear
started at the same offset from their ticks meet the fabric clock at other phases. The run therefore works out, from
the two periods and the clock phases, the ring cycle in which the ring side takes each access, and shifts the
expected freeing by the difference.

All time-out runs in one simulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before this change ``+test=timeout_partition`` failed when it ran in one simulation after ``+test=timeout_resets``
and the other earlier time-out runs. Ring 0 showed number 11 freed in cycle 12072, while its due cycle, taken as two
cycles after the third tick, was 12071. The design freed the number in cycle 12071. ``+test=timeout`` had left the
local agent injecting at 10%, and an own flit of ring 0 stood on ring-in in cycle 12071. That slot made no copy, so
the first copy after the freeing came one slot later and the port reading gave cycle 12072. No number of an earlier
run was still owed, because every run starts with a ring reset.

Three changes in the bench resolve it, and none in the RTL. Every due cycle now comes from the model's projection,
a freeing read from the ports fails the run unless the slot before the copy held a foreign request that found the
number owed, and each time-out run starts with the local agent idle. ``+test=timeout_sequence`` then runs all ten
time-out runs in one simulation, and the miss is gone from the list below. Each time-out run also used to clear only
the model's list of freeing cycles and not the numbers and copies beside it, which a later run could have read
misaligned. The check that a reused number's copy merged its own answer failed when another die had set ``missed``
upstream. That made ``+test=timeout`` fail with seed 3, ``+test=timeout_partition`` with seed 8 and
``+test=timeout_reset_ring`` with seed 9 on the previous bench, and it now compares ``missed`` with the response
that came in.

Results of this change on the RTL of release 2.0 (the RTL is unchanged):

================================================= ==========================================================
Command                                           Result
================================================= ==========================================================
``make sim``                                      104 of 104 runs pass (26 runs from zero and from starts 1,
                                                  6 and 8), ring clock 1.0 ns, fabric clock 2.0 ns
``make sim SIM_RING_PERIOD=0.889``                104 of 104 runs pass, fabric clock 2.0 ns
``make sim-verilator``                            26 of 26 runs pass at 1.0 ns
``+test=timeout_sequence +seed=1`` to ``12``      24 of 24 pass in the simulator, at 1.0 and at 0.889 ns
================================================= ==========================================================

``+test=timeout_sequence`` takes 24,265 ring cycles at 1.0 ns and 24,307 at 0.889 ns. Its part
``+test=timeout_partition`` frees ring 0's number in cycle 12069, in the cycle that the model predicts. At 0.889 ns
the first round of the bench failed on the capture run, whose reads at offsets 0 and 4 lay 3 cycles apart, and on the
enable run, which waited for requests that ring 1 had taken before its disable. Both were bench faults, fixed as
above.

Each of two faults of the answer time-out, kept as patches in tests/cases/faults/ and planted by sign-off's faults
check of the partition, makes ``+test=timeout_sequence`` fail at both ring periods, where it passes without them.
The table lists which of the other time-out runs fail on each at 1.0 ns.

========================================================== =======================================================
Fault                                                      Runs that fail
========================================================== =======================================================
Every freeing one cycle late (the choice registered twice) ``timeout_wrap``, ``timeout_bound``, ``timeout_all``,
                                                           ``timeout_partition``, ``timeout_answer_race``,
                                                           ``timeout_reset_ring``, ``timeout_partition_all``,
                                                           ``timeout_sequence``
The second-lowest lost number freed first                  ``timeout``, ``timeout_capture``, ``timeout_wrap``,
                                                           ``timeout_all``, ``timeout_reset_fabric``,
                                                           ``timeout_partition_all``, ``timeout_sequence``
========================================================== =======================================================

In ``+test=timeout_sequence`` the late freeing fails first in its wrap part (first copy in cycle 6071, 6070 expected)
and the wrong order in its first part (ANSWER_CAPTURE(0) reads 3, number 1, where number 0 was freed first).
``signoff run signoff/ring_stop.toml --only lock,design,bench,faults`` caught all three faults of the partition, the
two above through ``test=timeout_sequence``.

Results on the RTL of release 2.0
---------------------------------

``make sim`` passes all 92 runs: the 23 runs from zero and again from random start states 1, 6 and 8 of
``chambal_rsb``, with the same figures. ``make sim-verilator`` was not run on this RTL.

========================= ============ ========================================================================
Run                       Ring cycles  Figures
========================= ============ ========================================================================
``timeout``               2,721        ring 0 freed 16 numbers in cycles 797 to 812, first copy 345 cycles after
                                       the oldest was taken; ring 1 stale answer freed 326 cycles after its copy
``timeout_capture``       3,929        60 freeings per ring; reads taken at freeings 7 (offset 0) and 11 (offset
                                       4), clears kept freeings 7 and 11; answers at the 256-cycle limit taken
                                       at once
``timeout_wrap``          1,925        first copies in cycles 806 and 928 as expected; the offered answer of a
                                       lost number taken in cycle 925, the first freeing cycle
``timeout_bound``         3,251        freed 386, 259 and 336 cycles after the copy
``timeout_resets``        2,617        ANSWERS_LOST(1) read 1 in the first access after the fabric reset
``timeout_all``           11,659       as the five runs above
``timeout_partition``     2,367        freed 386, 259, 336 and 286 cycles after the copy, each in its due cycle;
                                       ``partialR_ready`` never low
``timeout_answer_race``   3,681        answers at -3 to 0 counted as discarded only, at +1 to +3 as lost and
                                       discarded; freeing cycle found at offset 0
``timeout_reset_ring``    4,915        8 of 16 numbers freed on every ring when the reset is asserted; first
                                       access ERROR, the second OKAY, then every register zero; 174 to 197
                                       copies in 300 cycles using all 16 numbers from 0
``timeout_reset_fabric``  3,073        ANSWERS_LOST(1) read 0x10 (OKAY) in the first access after the reset
``timeout_reused``        2,257        stale answer without a copy discarded; stale answer 0xA5 merged into the
                                       newer copy's request on rings 1 and 3
========================= ============ ========================================================================

Each new check was seen to fail on a changed copy of the RTL, kept outside rtl/. The table lists the runs of the eleven
above that fail on each change.

========================================================== =======================================================
Change                                                     Runs that fail
========================================================== =======================================================
``partialR_ready`` low in a freeing cycle (release 1.3)    all eleven
A freeing counted although an answer wins in its cycle     ``timeout_answer_race``
A freeing counted although its number is no longer owed    ``timeout_answer_race``
The tick one count early                                   ``timeout_bound``, ``timeout_wrap``, ``timeout_all``,
                                                           ``timeout_partition``, ``timeout_answer_race``,
                                                           ``timeout_reset_ring``
The tick counter kept through a ring reset                 all eleven
ANSWERS_LOST kept through a ring reset                     all eleven
ANSWER_CAPTURE kept through a ring reset                   ``timeout``, ``timeout_wrap``, ``timeout_bound``,
                                                           ``timeout_resets``, ``timeout_all``, ``timeout_reset_ring``
Both registers cleared by the fabric reset as well         ``timeout_resets``, ``timeout_all``, ``timeout_reset_fabric``
The clear winning over a freeing in its cycle              ``timeout_capture``, ``timeout_all``
The owed bit not cleared by a freeing                      all eleven
The number being freed chosen again for the next cycle     ``timeout``, ``timeout_capture``, ``timeout_wrap``,
                                                           ``timeout_all``, ``timeout_reset_fabric``
A wrong number on ``event_lost_sequence``                  all but ``timeout_answer_race``
A number lost at the second tick                           all but ``timeout_reused``
========================================================== =======================================================

What these runs do not check
----------------------------

- The tick's phase is seen only through the freeing cycles. The runs do not read the counter.
- Whether the choice of the next freeing looks at an answer taken in the same cycle. The specification says that it
  does not, and the model follows it, but the counts are the same either way, and only the cycle of the next lost
  number's freeing differs. ``+test=timeout_wrap`` would see it only for one seed-dependent number, which seed 1 does
  not draw.
- An answer offered within the 256-cycle limit cannot be held until its own number is lost, because the port never
  refuses it. The runs reach a lost number's answer only with an agent that breaks the limit.
- The race runs use one lost number a ring, so they do not cover an answer of a lost number that meets a train of
  freeings of other numbers in its own freeing cycle.
- The capture check assumes that a read and a write started at the same offset are taken by the ring side in the same
  cycle. The runs do not observe the write's cycle directly.
- Count wrap at 65,536, a time-out across a ring reset whose length is other than 16 cycles, a ring reset that cuts a
  clearing write of ANSWER_CAPTURE, and a freeing in the first cycles after a ring reset (a number cannot be lost
  before the third tick after the reset).
- ``event_answer_lost`` and ``event_lost_sequence`` are judged only through the two registers.
