Chambal-RSB design review
=========================

The plan of Chambal-RSB was reviewed before design work by reviewers who had only the requirements and the plan. They
worked concrete cases through it and recomputed its budgets, and each fault below comes with the case that shows it. A
second review of the changed architecture found five more cases. The fixes are part of Chambal-RSB specification and
Chambal-RSB interface, and the last column names the bench run, model run or flow run that covers it.

Bench runs are named by their ``test=`` argument. ``make model`` runs the message model and the pipeline model.


Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``req_ready`` followed the full state of the hashed ring's queue, a path from ``req_data`` through the 46-bit XOR
       fold (five XOR2 levels, about 225 ps at SS) with only 1000 - 400 - 400 - 30 = 170 ps allowed.
     - Serious
     - A two-entry request buffer at the top. ``req_ready`` comes from its occupancy, and steering works from the
       buffer.
     - Placed timing of ``chambal_rsb``, which must show no path from an input to ``req_ready``. ``test=workload``,
       whose requests meet full queues back to back.
   * - 2
     - Die A's read-exclusive returns in cycle 0. Die B's request for the line, one slot behind, reaches A's agent in
       cycle 3 and needs an answer by cycle 7, before A's completion leaves in cycle 6 at best. The agent answers "no
       copy", and both requests complete as owner.
     - Serious
     - A returned entry stays in the partial-tag search until its completion is transferred, and retries every foreign
       request that hits it.
     - ``make model`` (message model). ``test=completions``, with the completion port held not ready.
   * - 3
     - Entry 3's response is written back into bank 0 in cycle 4, and an empty slot in the same cycle allocates entry
       10 in bank 0. Either the response is lost or the new row is stale at the next compare, and two requests win.
     - Serious
     - In a write-back cycle a new entry is allocated only in the other bank, or the slot is passed on.
     - ``make model`` (pipeline model). ``test=completions``, with a directed case in which only one bank has a free
       entry.
   * - 4
     - Two own flits return back to back while the completion port is busy, and the context is read at each return.
       The first completion leaves with the second one's context. Two west partitions can also read one context bank in
       the same cycle.
     - Serious
     - The tag travels with the completion request, and the context is read once, at the grant. Completions still
       leave in cycle 6 or 7.
     - ``test=completions``, with back-to-back completions on rings that share a context bank while the port is busy.
   * - 5
     - Answers matched by order cannot both close a snoop at its deadline and discard its late answer. Closing it
       merges the late answer into the next snoop's response, and keeping it owed shifts every later match. Copies 5 to
       8 of an 8-deep queue also reach the agent after their deadline.
     - Serious
     - A 4-bit sequence number in the snoop copy and the answer, a queue of four, and copies that expire unpresented
       are dropped and merged as missed.
     - ``test=partials``, with late, missing and extra answers and a stalled ``snoopR_ready``.
   * - 6
     - A disabled stop that forwards everything leaves its own flits circling, has the agents snooped again on each
       lap, and drops a retry verdict that a response is still owed, so two requests win.
     - Serious
     - Enable and die number are sampled with each request flit. A disable stops injection and snoop copies but keeps
       removing own flits and merging verdicts until the table is empty (STATUS). The die number can be written only
       then.
     - ``test=enable``, which disables and re-enables a ring in mid-traffic. ``test=registers`` for the refused
       die-number write.
   * - 7
     - After a ring reset a pre-reset own flit for entry 0 returns and meets the new entry 0, which completes with a
       stale response. A port whose ready followed the top's reset stage also accepted a request while the partition
       behind it was still in reset.
     - Serious
     - A drain of at least one round trip, in which the stop injects nothing and removes every own flit. Each ready
       and valid is gated by the out-of-reset flag of the last reset stage behind it.
     - ``test=ring_reset`` and ``test=both_resets``, each with a reset in mid-traffic and an access in the first cycle
       after it.
   * - 8
     - A snoop output of ``u_ring_stop2`` has 570 ps after its 400 ps budget. The partition's clock insertion (about
       250 ps), clock to output, the queue's read mux and the wire to the north edge come to about 640 ps.
     - Serious
     - The copy leaves the partition from a register at its edge, and the top's tree reaches each partition's clock
       pin early by its insertion delay. The path is now about 284 ps (specification, section Timing budgets).
     - Placed timing of ``chambal_rsb``. Sign-off timing of ``chambal_rsb``, with flat timing across the hierarchy.
   * - 9
     - Sign-off adds the stated 2.0 and 1.2 mW to the macros' Liberty power, which charges 1.345 pJ on each edge of
       each port clock, enabled or not. That is about 5.4 mW more per macro at 1 GHz.
     - Serious
     - Each macro port's clock is gated by its enable through ``clock_gate``. The grid is sized for the stated figures
       plus the Liberty power at the peak access rate.
     - Sign-off power and ir of ``ring_stop`` and of ``chambal_rsb``.
   * - 10
     - On a closed ring with every stop saturated, the rule on freed slots holds occupancy at 0.8 and each stop sees
       0.6 foreign flits a cycle, so a saturated run cannot show one snoop a cycle.
     - Serious
     - The workload run plays the other dies and fills every ring-in slot, so the stop's capacity reads 1.0. The
       specification states and derives the 0.8 ceiling.
     - ``test=workload`` (snoops and responses per ring cycle).
   * - 11
     - Partitions that touch the outline's west and east edges leave the 1,024 ring ports with no top-level buffer,
       which sign-off's electrical check requires, and no room to mend input hold.
     - Serious
     - A 4 um strip along each edge for the port buffers, with the partitions sized from the first synthesis.
     - Sign-off electrical of ``chambal_rsb``. The floorplan check in CI.
   * - 12
     - The response hold stage held one answer, while back-to-back snoops can have several answers waiting.
     - Minor
     - Answers are held by sequence number until their merge.
     - ``test=partials``. ``make model`` (pipeline model).
   * - 13
     - The partition outline of 122 x 58 um was about 45% utilized by the cell estimate.
     - Minor
     - Partitions are sized from the first synthesis at 52%, estimated at 118.8 x 56.16 um.
     - The floorplan check in CI, at placement of ``ring_stop``.
   * - 14
     - The partial-tag search into the SRAM read address was estimated at about 860 of 940 ps.
     - Minor
     - The partial tag is a plain slice of address bits (``addr[13:2]``), and the head check sees the previous
       cycle's allocation without a registered result.
     - Placed timing of ``ring_stop``. ``make model`` (pipeline model).


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 15
     - An agent never learns whether the request it was snooped for succeeded. One that hands its modified line to an
       exclusive requester loses the data when that request is retried, and one that keeps the line leaves two owners
       when it succeeds.
     - Serious
     - None in the block, which carries no data. The agent obligations make each answer safe whatever the outcome:
       write back and give up the line on an exclusive snoop, write back and keep at most a shared copy on a shared
       snoop.
     - ``make model`` (message model), in which either unsafe answer gives a counterexample.
   * - 16
     - The agent answers a copy with sequence number 5 late. Sixteen copies later a new copy takes number 5, and the
       late answer arrives in its window and is merged as the answer to the wrong request.
     - Serious
     - An answer-owed bit for each sequence number. The agent must answer each copy that it takes once. A copy whose
       number is still owed is not made, and its request is merged as missed.
     - ``test=partials``, with answers held back past the wrap.
   * - 17
     - An entry was freed at the top's grant. A foreign request for the line then passed unretried while the
       completion still waited at the port, before the agent knew that it owned the line.
     - Serious
     - An entry is freed only when its completion is transferred on the top's completion port
       (``completion_done_valid`` back to the partition).
     - ``test=completions``, with ``completion_ready`` held low while foreign requests hit the entry.
   * - 18
     - The drain after a ring reset ran while the die number was still its reset value, so it removed another die's
       flits and let this die's old flits pass.
     - Serious
     - The drain starts when a ring's enable is set, which software does after it writes the die number.
     - ``test=ring_reset`` and ``test=enable``.
   * - 19
     - Two dies whose requests for one line were both retried kept their returned entries in the search. Each retried
       the other's reissued request, indefinitely.
     - Serious
     - An entry whose own response carried ``conflict`` or ``missed`` leaves the foreign search at once. It stays
       allocated and in the head check until its completion is transferred.
     - ``make model`` (message model). ``test=conflicts``.


Found by the protocol models
----------------------------

The message model's livelock check found one more fault in the changed rules. The fix changes the conflict rule, so it
was checked again in both models.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 20
     - Three dies reissue requests for one line close together. Each reissued flit passes another die's entry in the
       three cycles between that entry's own flit and its own response, and the entry retries it although it is
       being retried itself, so every round is retried.
     - Serious
     - In those three cycles an entry is judged as if it were in flight, by priority and then die number. If it
       loses, it does not retry the other request and completes with ``conflict``. The stop finds the loss as the own
       response arrives, so the request in the next slot is not retried either.
     - ``make model`` (message model with its livelock check; the switches ``WINDOW_YIELDS`` and
       ``LAG_DROPS_RETRY`` set false show the counterexample). ``test=conflicts``.


Hand-off review
---------------

A review of the signed-off records, RTL and scripts found that the outstanding-line table relied on a macro behaviour
that the macro's views do not promise.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 21
     - A foreign request in the third slot behind an own flit searches the entry in the cycle in which the entry's
       own response is written, so it reads the row at the edge that overwrites its low 22 bits. The register file
       has separate read and write clocks, each gated on its own, and no arc between them. A macro that returns the
       new bits or X there breaks the full-line compare, and a conflicting request can pass without retry.
     - Serious
     - The register-file models return X for that read. The stop compares the request with the own flit's line and
       priority a cycle ahead, and the table takes that compare in place of the read row whenever the search hits the
       entry being written. No stage is added.
     - ``test=conflicts`` (directed response-slot phase). The fault ``search_reads_written_row`` of the partition's
       sign-off configuration takes the fix out and must fail that run.

Review of the monitor corridor
------------------------------

The plan of the monitor corridor (Chambal-RSB specification, section Monitor corridor) was reviewed before the ECO
script was written, by a reviewer who had only the requirements and the plan and worked cases through it on the routed
top of release 1.0.1. The review measured with scripts of its own on the DEF, SPEF and GDS and with OpenSTA, and ran no
router, DRC or drop analysis.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 22
     - The top's abstract would not show M6 open. The view script opens an obstruction only where the database has a
       routing blockage, and the plan removes the M6 blockages after the ECO's routing. Keeping them instead would also
       open the implant layers over the corridor, where the top has cells.
     - Serious
     - The ECO's views step cuts the corridor and the keep-out out of the M6 obstruction of the written abstract
       (``flow/chambal_rsb/corridor_abstract.py``), and the implants stay open over the keep-out only.
     - ``check-corridor``, which reads the abstract and fails on an M6 shape in the corridor or over the keep-out.
   * - 23
     - Eight M6 supply straps cross the keep-out (four VDD, four VSS, 0.288 um wide) with 12 VIA67 arrays, not two.
       Cut ends at the keep-out's edges would leave 0.032 um to a die wire where wide metal needs 0.072 um.
     - Serious
     - The ECO cuts every M6 strap and removes every M6 supply via within 0.072 um of the open areas, so the cut ends
       stop 0.072 um short. Each half keeps at least six M7 via arrays, and the keep-out has no cells to feed.
     - The ECO's sign-off: grid, ir and drc (chambal_rsb_corridor-eco-1).
   * - 24
     - The plan counted about 60 nets to route again; 76 signal nets have M6 over the keep-out or in the corridor. A
       40 um detour on a BUFx2 driver costs about 28 ps, more than the flat margin of one path, although 40 um on all
       76 at once left the flat worst slack unchanged (+58.7 ps setup and +34.0 ps hold on those nets).
     - Serious
     - The ECO selects the nets by a query of the database, a track beyond the open areas (77 nets), and routes them
       around M6 blockages one track wider than the areas. Its own extraction is timed again.
     - The ECO's sign-off: slack on its extraction. Flat timing of the ECO's layout.
   * - 25
     - Several figures of the plan were wrong: the band is 5.67 um below the keep-out and 10.35 um above it, the
       south row's west pins reach y = 57.66 um, and the die can use only 30 of the corridor's 32 tracks, because the
       two outer ones are 0.016 um from its edge.
     - Minor
     - Corrected in the specification. 22 wires need 22 tracks, so 8 tracks are spare.
     - Chambal-RSB specification, section Monitor corridor

The reviewer found these sound: the corridor on the M6 track grid, the room for the rerouted nets around the keep-out
(66 free tracks below it and 91 above), no supply shape and no pin in the corridor, no fill in the GDS, and M6 west as
cheaper than M7 north or south (48 M7 signal nets and three M7 straps over the keep-out).


Review of the top pin plan
--------------------------

The pin plan of the top's north and south edges (Chambal-RSB specification, section Top pin plan) was reviewed before
the flow placed it, by a reviewer who had only the requirements and the plan and worked cases through it on the routed
top of release 1.1. The review measured the released DEF, abstracts and timing views with scripts of its own and
estimated the new routes with OpenSTA on small netlists. It ran no router.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 26
     - The partition's local budget of 500 ps leaves the top 100 ps from its port to the partition pin, on the
       premise of at most 96 um of M7. With the plan, ``snoop0_ready`` runs 120 um (62.5 um over the north row and
       57.9 um in the band) and ``snoop3_data[77]`` 158 um, so the top's share becomes about 125 ps. The release
       already took 121 ps for ``partial2_data[9]`` and 139 ps for ``snoop3_data[79]``, so the top closes on margin
       that the partition has beyond its own budget.
     - Serious
     - The partition stays as released, so its budget is not tightened. The specification states the top's real
       share and the partition's margin behind it (section Partition budgets), and every local port is judged at the
       top's sign-off, which times the partition's views, and in flat timing across the hierarchy.
     - The top's sign-off slack and flat timing, per pin group, in runs/chambal_rsb-pins-1.rst.
   * - 27
     - The derivation of the snoop outputs in the specification assumed 117 ps from clock to output and 284 ps in
       all. In release 1.1, ``snoop3_data[79]`` left its partition 337.5 ps after the top's mean clock arrival and the
       top's part took 138.7 ps, so about 477 of the 570 ps were used (slack 92.7 ps). The plan adds up to 56 um of
       band wire to that bit.
     - Serious
     - The table of the specification (section Snoop outputs) now gives the figures measured on the routed top.
     - runs/chambal_rsb-pins-1.rst
   * - 28
     - Bit order runs against the partition's pin order. The partition has ``snoop_data[28:83]`` at x = 4.2 to 14.0
       um of its width, ``[0:27]`` at 37.5 to 44.4 um and ``[84:87]`` at 86.1 to 86.9 um, so in each snoop group
       2,830 of 4,005 bit pairs cross in the band, and the band jogs add up to 9,955 um against 7,587 um in pin
       order.
     - Minor
     - None. The die needs each bus in bit order, and the partition's band-facing pins stay as released (a known
       weakness in the integration notes). The cost is wire and vias in the band, not tracks: at most 140 of the
       plan's nets cross any vertical cut of the band.
     - The top's global route (no overflow) and the slack per pin group.
   * - 29
     - The plan said that the request and completion groups stand over the channel between the columns. 79 of the 94
       request pins stand over ``u_ring_stop0`` and 41 of the 42 completion pins over ``u_ring_stop1``, so their wires
       cross a partition like every other north group.
     - Minor
     - Corrected in the specification.
     - Chambal-RSB specification, section Top pin plan

The reviewer found these sound: every group's pin count against its span at the stated rule, with no overlap and no
port left out; the corridor and the west edge untouched; the unbuffered M7 over a partition of about 58 to 62 um for
every group, since each group's logic meets it at the band edge; ``ring_clk`` between its straps at 0.230 and 0.238 um
(the rule asks 0.072 um), with a free channel, about 61 um of wire to the band and about 30 ps of slew at typical;
``fab_clk`` with its nearest pins 1.0 and 1.5 um away; the scan pin pairs within 17.1 um of their partition pins and
no chain across partitions or clocks; the AHB-Lite and reset paths, which only get shorter.


Review of the answer time-out
-----------------------------

The answer time-out of release 1.3 (Chambal-RSB specification, section Answer time-out) was reviewed before its RTL
patch was written, by a reviewer who had only the requirements and the change's plan and worked cases through it
against the released RTL and documents. The review ran no simulation or timing; its delays are read from the kit's SS
tables and the released margins.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 30
     - The plan passed the agent's answer to the partition unless a freeing was due, with the agent's own
       ``partialR_valid`` as the select. ASAP7 has no two-input mux, so ``partialR_data[11:8]`` would pass an inverter
       and an AO22 (about 60 to 75 ps at RVT), against about 40 ps of margin on these inputs and a views-against-flat
       figure already at its 2 ps bar.
     - Serious
     - The freeing cycle is chosen a cycle ahead from registers, and ``partialR_ready`` is low in it, so the agent's
       answer waits and every select comes from a register. The agent's inputs pass one AND-OR cell beside each
       partition pin. A first layout of the plan's mux missed by 54.6 ps in the flow's report
       (runs/chambal_rsb-timeout-1.rst, trial 1).
     - The time-out ECO's sign-off slack, flat timing and the hand-off check's views-against-flat bar.
   * - 31
     - The plan relied on a rule that an agent never answers, after a ring reset, a copy taken before it. The released
       documents said the opposite (answer every accepted copy exactly once), and the numbers start again from 0 after
       the reset, so an old answer within the new limit could be merged into a new copy with the same number.
     - Serious
     - Chambal-RSB interface, sections Snoop copy and partial response and The agent in the integration notes: the
       agent drops every copy accepted before a ring reset and never answers it. An agent may now leave a copy
       unanswered, and the 256-cycle limit replaces the rule of exactly one answer.
     - ``test=timeout_resets``, whose agents drop their copies at the ring reset.
   * - 32
     - A 2-bit age that wraps from 3 to 0 while a freeing waits would delay it by up to 512 cycles.
     - Minor
     - The age stops at 3, and the freeing no longer waits for the agent, so the bound is 401 cycles.
     - ``test=timeout_wrap``
   * - 33
     - A lost flag taken from a stale copy of the owed bits could free a number that the agent had just answered, into
       a newer copy's open window.
     - Minor
     - Lost is formed from the owed bits of the same cycle, and a freeing cycle hands the partition nothing when the
       number was answered in the cycle before.
     - ``test=timeout_late``
   * - 34
     - Masking the discard event in the freeing cycle itself would count the freeing in PARTIALS_DISCARDED and hide an
       agent's discard of the cycle before.
     - Minor
     - The mask is registered from the freeing and meets the partition's event, which is registered too, one cycle
       later.
     - ``test=timeout_recovery`` (both counters read back)
   * - 35
     - A copy that stays presented because ``snoopR_ready`` stays low is never owed, so the time-out does not free it
       and the ring stays blocked.
     - Minor
     - None in 1.3: withdrawing a presented copy needs a change of the partition. Stated in the interface and listed
       in the integration notes' known weaknesses.
     - ``test=partials`` (stalled ready, as released)
   * - 36
     - The plan gave the answer bits of a freeing as 0 in one place and as the agent's in another.
     - Minor
     - They are the agent's port bits, and the partition discards them with the answer.
     - Chambal-RSB interface, section Answer time-out
   * - 37
     - The plan's tests left out several numbers lost at one tick, a ring disabled or draining during a time-out,
       answers at 256 and 257 cycles, a capture in the clearing cycle and a ring reset around a freeing.
     - Minor
     - Added to the bench (Chambal-RSB verification, section Answer time-out).
     - ``test=timeout_late``, ``test=timeout_wrap``, ``test=timeout_resets``

The reviewer found these sound: the copy of the owed bits against the partition's in every cycle, resets and
same-cycle set and clear included; the reset stages, since the top's ages clear two edges before the partition's
``out_of_reset`` falls and every age is then 0; the age arithmetic (a loss 257 to 384 cycles after the transfer); a
freeing never accepted, held or merged, and never meeting a snoop transfer of its number; the wrap with 16 numbers
owed; disabled and draining rings; the register addresses against the map; the read data held steady while the
acknowledge is high; and the latency and throughput bounds.


Review of release 2.0
---------------------

Release 2.0 moves the answer time-out into the partition, gives the partition's band-facing pins a plan and keeps the
monitor corridor free in the top's floorplan. Its plan was reviewed before the RTL changed, by a reviewer who had no
part in it and worked from the requirements, the plan and the released RTL. The reviewer worked the freeing against
late and reused answers, resets of each domain in a freeing with an access in the first cycle after them, the counts,
the pin plan against the top's groups in both rows, utilization, the local budgets and row 35.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 38
     - The port table of the interface still said that ``partialR_ready`` is low in a freeing cycle, against the 2.0
       rule that a freeing no longer uses the answer port. A bench written from the table would flag every freeing.
     - Minor
     - The row now reads "High whenever the ring domain is out of reset".
     - ``test=timeout_partition`` (ready never low), ``test=timeout_answer_race``
   * - 39
     - The plan called a number lost by its age alone. Ages are cleared only at a transfer, so a number freed in cycle
       T+2 keeps age 3, could be chosen again in T+3 and freed in T+4, the cycle in which its next copy is transferred,
       which would clear the new copy's owed bit and discard its answer in time.
     - Minor
     - A number is lost while it is owed and its age is 3, and the choice reads the owed bits of its own cycle, as the
       RTL does.
     - ``test=timeout_partition`` (the freed number's next copy is merged with its own answer), ``test=timeout_wrap``
   * - 40
     - Three pin positions stand exactly 0.072 um from an M5 strap, and the plan's table took one as clear and two as
       blocked, following floating-point rounding. A flow that checks each group's last position would stop.
     - Minor
     - Positions are counted in database units and a gap of exactly 0.072 um is clear. The table follows the flow's
       placement.
     - The partition's floorplan check (pin plan) and its flow, which stops when a group misses its last position
       (runs/ring_stop-pins-1.rst)
   * - 41
     - The abstract opens M6 over the corridor and the keep-out only through the script that the corridor ECO's views
       ran. With the ECOs retired, the top's own views would show M6 blocked there, and the corridor check would read
       an ECO database that no longer exists.
     - Serious
     - The top's views step opens the corridor and the keep-out in the abstract, and the corridor check reads the top's
       own DEF and abstract.
     - ``make check-corridor`` on the top of release 2.0, and the hand-off check's corridor lines
   * - 42
     - The partition's new scan pins stand up to 19 um from the top's scan pins, which were placed over the pins of
       release 1.0, so the sentence that the chains stand together over the partition's pins no longer held.
     - Minor
     - None in the layout: these are shift paths at 100 MHz and the top's pins may not move. The top pin plan's text
       says where the pins now stand.
     - Sign-off of the top in shift mode, and the scan flush
   * - 43
     - The plan's count rule and the age clear, if decoded from the pins, would load ``snoopR_ready`` and
       ``partialR_data[11:8]`` with a second decoder, on the inputs whose flat margin was smallest in release 1.2.
     - Minor
     - The unit takes the snoop queue's decoded transfer and answer selects, so no pin drives a new decoder.
     - The partition's sign-off slack by pin group and flat timing (runs/ring_stop-pins-1.rst, run record of release
       2.0)
   * - 44
     - The plan quoted synthesized figures and a run record that did not exist yet.
     - Minor
     - The figures are the plan's count until the synthesis of release 2.0 is recorded.
     - The run record of release 2.0
   * - 45
     - Row 35 again: a copy held presented by ``snoopR_ready`` low is never owed, so the time-out cannot free it.
       Freeing the ring would mean lowering ``snoopR_valid`` without a transfer or changing the data under a raised
       valid, and the partition cannot tell a slow agent from a dead one.
     - Minor
     - None in 2.0. Either change breaks the handshake at the die's edge, which this release keeps, and counting the
       stall would need a register outside the frozen map. Row 35 stays open.
     - ``test=partials`` (stalled ready, as released)

The reviewer found these sound: an answer before, in and after the freeing cycle, each counted once as the interface
says; a stale answer meeting a reused number only when the agent breaks its 256-cycle limit, since the earliest
freeing is 259 cycles after the transfer; the bound of 259 to 401 cycles; the reset stages, since the unit's internal
stage and the top's ``ring_reset_n`` rise in the same cycle and a freeing in the two cycles after a ring reset is
asserted is cleared before it can be counted; a fabric reset, which touches neither level's time-out; the counts with
several numbers lost at one tick, a disabled or draining ring and a capture in its clearing cycle; the pin plan
against the top's north groups in both rows, with no bit pair of a group crossing; the partition's utilization, about
52.6% against 52 +- 3; and the budgets of the new ports. Not checked by the reviewer: the routability of the band pins
of ``u_ring_stop2`` under the keep-out, the timing of the inject pins to the queue's macros, and the corridor's floorplan
steps beyond row 41. The layouts of release 2.0 answer these.

Faults found in release 2.0.1
-----------------------------

Two faults of release 2.0.1 broke rules of its interface (rows 46 and 47). Their repairs were then reviewed by working
cases from the requirements, the plan and the changed RTL, independently of their writing, which found rows 48 to 50.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 46
     - A read of DRAIN_CYCLES cut by a ring reset 1.1 to 4.0 ns after the ring side's acknowledge rose ended with OKAY
       and the reset value. The reset cleared the acknowledge while the slave's request was still high, so the ring
       side took the access again in every cycle of the reset: the read data reloaded from the register file in reset
       and the error flag was cleared, while the slave still ended the access on the old acknowledge. A refused
       die-number write cut the same way could end with OKAY.
     - Serious
     - The ring side takes no access while the ring domain is in reset, and its read data and error flag have no
       reset, so they change only at an access that follows a new request.
     - ``test=register_cut_read`` and ``test=register_cut_write``, in sign-off within ``test=ring_reset_sequence``
   * - 47
     - A stop that was not enabled made no snoop copy and merged nothing, so a request of another die could succeed
       while this die's agent still owned the line: during a die-number change on one ring, and after a ring reset
       before every die was programmed, when die number 0 on every die also kept die 0's request from being foreign.
     - Serious
     - A stop that is not enabled merges ``missed`` into the response of every valid request that it passes, whatever
       die the flit names.
     - ``test=disabled_stop``, in sign-off within ``test=enable_sequence``; the pipeline model
   * - 48
     - The specification gave OKAY for a read that the ring side finished before the reset, but the slave ends it with
       ERROR when its synchronizer shows the reset before the acknowledge, and a refused write ends with ERROR either
       way.
     - Minor
     - The specification and the interface give OKAY as the exception that it is.
     - ``test=register_cut_read`` (both outcomes at every phase), ``test=register_cut_write``
   * - 49
     - The documents still said that a stop removes every own flit and counts an orphan, while a disabled stop with an
       empty table passes own-die flits with ``missed`` and counts none.
     - Minor
     - Stated in Handling at a stop and in Ring enable and drain.
     - ``test=disabled_stop`` (a request naming die 0 past a die not yet programmed)
   * - 50
     - Four dies use the four numbers, so a renumbering is a swap. Each die's procedure in the integration notes checks
       only its own tables, so die X can take die Y's number and enable while Y is still enabled with it. X's drain then
       removes Y's flits as orphans, and after it each die can complete the other's entry with the wrong response.
     - Serious
     - No two dies may use one die number while either has that ring enabled or entries in its table (interface, Ring
       enable and drain). The integration notes change die numbers as one step on every die whose number changes
       (Reset and programming).
     - Not covered

Checked and found sound
-----------------------

- Mutual visibility of two requests in flight at cycle level, the boundary slots included
- The snoop in the next slot finding a new entry
- A single winner from priority and die number
- Fair use of freed slots
- Hop latency of 6 cycles for both flits
- Uncontended completion in cycle 6 or 7
- Cell and macro totals against the outline
- The 28 um macros in the partitions, now 58.32 um high, and in the 36 um band
- 6 um channels
- Pin counts per edge against M4 and M7 tracks
- Straight channel crossings under the mirrored south row
- The split of the IR drop between the levels
- Sign-off memory when the levels run one after the other
