Chambal-RSB verification
========================

The testbench ``chambal_rsb_tb`` plays the rest of every ring and the die's own agent. Its ring links return the
design's own flits after 40 cycles, and stand in for the other three dies. They inject foreign requests, merge their
answers and conflict verdicts into the responses, and keep every response three slots behind its request. A reference
model of each stop and of the top (model/ref) predicts every port in every cycle, and the bench compares them. The same
bench tests the partition where it stands, through all four instances.

You run it with ``make sim`` (the project's simulator, every run from zero and from three random start states) or
``make sim-verilator`` (as sign-off builds it). Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a
watchdog. The twelve runs take about 3 s together in Verilator, after a build of about a minute.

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
                                 left waiting alone after the engine's search wraps, and a table filled back to back.
``+test=enable``                 Disable in mid-traffic, the empty-table status, untouched forwarding, refused die-number
                                 writes, re-enable with its drain and an orphan removed.
``+test=registers``              Every register's reset value and access, unmapped addresses, non-word sizes, IDLE and
                                 BUSY, every counter, ERROR_CAPTURE, ERROR during a ring reset.
``+test=ring_reset``             A 16-cycle ring reset in mid-traffic, accesses in the first cycle after it, the drain
                                 removing a pre-reset own flit, and the reset swept across a register transfer.
``+test=fabric_reset``           An 8-cycle fabric reset in mid-traffic with ring traffic checked, a write during the reset,
                                 a write in the first cycle the slave takes, the reset swept across a transfer.
``+test=both_resets``            Both resets together in mid-traffic, first accesses after release, swept across a transfer.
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

Sign-off runs the twelve runs on the RTL, on the synthesized and on the final netlists from three random starts and
from all ones, counts coverage, and draws mutants. The latest sign-off of each level is recorded in runs/.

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
- Only one link delay (40 cycles) and one phase between the clocks.
- The other dies follow the ring link's rules, so a livelock across dies is shown only by the message model.
- The searches in the slot of the own response meet entries 0 and 64 only, because the table is otherwise empty then.
- The full-rate phase checks no rate. The completion port runs at the request rate there, so returned entries queue
  for it. The order between rings is free, and a wait is bounded only while the port is idle. In
  ``make sim-verilator`` ``completion_valid`` was low in 5 of the window's 2,000 cycles although completions were
  waiting, and the entries waiting on ring 0 rose from 17 to 31 while those on ring 3 fell from 14 to 2.
- A completion that waits alone in entries 56 and 57, 80 to 83 or 88 to 91 of a ring, after a higher entry was the last
  to wait and complete, is not reached. One link delay keeps at most about 46 entries in flight, so the bench cannot
  hold the lower entries busy without completions waiting in them. A fault there would keep the completion from leaving.
- The other mutants that survive change only the order of one ring's waiting completions, which the interface leaves
  free, or nothing at the ports. The context table's read clock gate only saves power, because the macro's own read
  enable holds its output. The synchronizer stage that shows the fabric reset to the ring domain, and the ring reset of
  the register acknowledge, make no difference because the request withdrawn by either reset clears the handshake
  within the reset's minimum length. A direct completion request held for one more cycle at the start of a ring reset
  meets a top that is already in reset.
