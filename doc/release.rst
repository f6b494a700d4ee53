Chambal-RSB releases
====================

Release 2.0.3
-------------

Release 2.0.3 brings the partitions' mean clock arrival back within 3 ps of the top's at SS, TT and FF, flat, which
release 2.0.1 met and release 2.0.2 missed by up to 0.8 ps. Only the top is laid out again, from its clock tree on, with
the RTL, the partition, the floorplan and the placement of release 2.0.2. The outline, the die-edge pins, the
partition's abstract pins, the register map and every limit stay as they were. The figures come from one run on a
clean checkout of commit 29043d6 with an empty build folder (``make signoff``, then ``make release``, ``make handoff``
and ``make clock-means``), whose records are in ``runs/release-10.txt``. Both levels give SIGNOFF PASS and pass the
release bars, every own check passes, ``make clock-means`` passes, and ``make signoff`` ends signed off.
signoff/pending holds only the tool row for the corridor. The release commit differs from 29043d6 only in the records,
the documents and the README. GDS (SHA-256): ``ring_stop`` df7fabd3, the same bytes as in release 2.0.2, and
``chambal_rsb`` 84e8c6dd, the same bytes as on the working build.

What changes for you:

- The top is new, so its views, netlist, SPEF per corner and GDS in the hand-off are new. The partition's GDS, views,
  netlist and SPEF are those of release 2.0.2.
- Each partition's registers arrive within 2.4 ps of the top's registers' mean at SS, TT and FF, flat
  (release 2.0.2: 3.8 ps), and the flow's clock reports agree with flat timing within 0.8 ps (Chambal-RSB
  integration notes, section Clocks). The partition's mean insertion behind its ``clk`` pin is unchanged.
- No two dies may use one die number while either has that ring enabled or entries in its table. To change die
  numbers, change them as one step on every die whose number changes (Chambal-RSB interface, section Ring enable and
  drain; Chambal-RSB integration notes, section Reset and programming).
- Setup at SS at the top is +18.6 ps and hold at FF +12.9 ps (release 2.0.2: +17.6 and +13.4 ps); flat timing across
  both levels gives +32.3 ps of setup and +12.9 ps of hold (+16.8 and +13.4 ps).

What changed inside:

- The tree step trims each partition's pin buffer by what the routed clock balance can leave, not by the worse corner
  as it stands. Partitions 1 and 2 now hang on BUFx4f pin buffers (release 2.0.2: BUFx12), whose slew at the pin moves
  the partition's fast corner against its slow one, which no threshold-voltage swap of the routed balance can do
  (runs/chambal_rsb-2-0-3.rst).
- Global routing holds back 0.10 of M6's tracks (release 2.0.2: 0.15), since the new tree left one M6 edge at the
  west context pair's pins a track over its reserve. Global routing leaves no edge over capacity, and detailed routing
  no violation.
- The top has 10,622 cells placed (release 2.0.2: 10,163) and 179.8 mm of wire (171.1 mm), from the repair's
  buffers on the ring paths between the partitions. Power at the full-rate workload is 110.1 mW (109.7 mW).

What stays open:

- The ``partial2`` group's setup margin at the top fell from +51.8 to +21.1 ps: on the new top its path to partition 2
  runs through three SLVT rebuffers of the timing repair, and the group no longer has the join's cost back. The other
  partial groups have +56.2 to +81.3 ps (runs/chambal_rsb-2-0-3.rst).
- The views' output arcs time your wire as if lumped at the pin.
- A snoop copy that the agent never takes still blocks its ring (Chambal-RSB design review, rows 35 and 45).

Release 2.0.2
-------------

Release 2.0.2 mends two faults of release 2.0.1 at their cause and rebuilds both levels on the repaired RTL with the
flow of release 2.0.1. The outline, the die-edge pins (all 1,708 as in release 1.3.1), the partition's abstract pins,
the register map and every limit stay as they were. The figures come from one run on a clean checkout of commit
7ba7bff with an empty build folder (``make signoff``, then ``make release`` and ``make handoff``), whose records are in
``runs/release-9.txt``. Both levels give SIGNOFF PASS and pass the release bars, every own check passes, and ``make
signoff`` ends signed off. signoff/pending holds only the tool row for the corridor. The release commit differs from
7ba7bff only in the records, the documents and the README. GDS (SHA-256): ``ring_stop`` df7fabd3, ``chambal_rsb``
ea763213, the same bytes as on the working build.

What changes for you:

- A register access that a ring reset cuts ends with ERROR, or with OKAY where the ring side finished it and the
  fabric side saw the acknowledge before the reset; a read then returns the value held before the reset, and a refused
  write always ends with ERROR. In release 2.0.1 such a read could end with OKAY and the reset value, and a refused
  die-number write with OKAY (Chambal-RSB interface, section Ordering and shared resources).
- A stop whose ring is not enabled now merges ``missed`` into the response of every valid request that it passes,
  whatever die the flit names. While any die's stop of a ring is disabled, after a ring reset until every die has
  enabled the ring, and while a die changes its number, every request on that ring is retried. SNOOPS_MISSED counts
  these merges (Chambal-RSB interface, sections Response flit and Ring enable and drain).
- Both levels are rebuilt, so every view, netlist, SPEF and GDS of the hand-off is new. The partition's mean clock
  insertion at 20 ps of slew is 181.6 ps late at SS, 130.3 ps late at TT and 85.5 ps early at FF (Chambal-RSB
  integration notes, section Clocks).

What changed inside:

- The ring side of the register handshake gates its access with the ring reset, and its read data and error flag have
  no reset. The partition carries a flag for a request passed by a disabled stop to its merge (six flops). The
  partition has 18,944 cells at synthesis and the top 4,550 (release 2.0.1: 18,831 and 4,665).
- The bench's reference model and its other stops follow the new rule. ``test=register_cut_read`` and
  ``test=register_cut_write`` sweep a ring reset over a read and a refused write at four fabric phases, and
  ``test=disabled_stop`` runs both cases of a disabled stop on every ring. Sign-off runs them within
  ``test=ring_reset_sequence`` and ``test=enable_sequence``. The pipeline model retries a foreign request that passes
  the stop before its enable.
- Setup at SS is +34.8 ps in the partition and +17.6 ps at the top (release 2.0.1: +31.6 and +6.0 ps), hold at FF
  +15.1 and +13.4 ps (+10.8 and +12.4 ps), and flat timing across both levels +16.8 ps of setup and +13.4 ps of hold
  (+4.0 and +7.0 ps). Mutants: 93% and 95% at both levels, with the same survivors.

What stays open:

- Four partition corners lie 0.5 to 0.8 ps beyond the 3 ps target for the partitions' mean clock arrival, flat: partition
  2 at -3.8 ps at SS, and partitions 1 and 2 at +3.5 and +3.6 ps at TT and FF. The routed balance's threshold-voltage
  swaps cannot reach 3 ps on this layout, and a tree aimed by the routing shift overflowed global routing
  (runs/chambal_rsb-2-0-2.rst).
- Renumbering the dies can let two enabled stops share a die number (Chambal-RSB design review, row 50).
- The views' output arcs time your wire as if lumped at the pin.
- A snoop copy that the agent never takes still blocks its ring (Chambal-RSB design review, rows 35 and 45).

Release 2.0.1
-------------

Release 2.0.1 finds the partitions' clock offset of release 2.0 at its cause, predicts every freeing of the answer
time-out in the bench from the design's state, and ends global routing of both levels with no gcell edge over
capacity. Nothing changes at the block's edge: the outline, the ports and their protocol, the register map, the
keep-out and the corridor, and every pin of the pin order file of release 1.3.1 (``make check-pin-order`` compares all
1,708, pin for pin). The figures come from one run on a clean checkout of commit 6563163 with an empty build folder
(``make signoff``, then ``make release`` and ``make handoff``), whose records are in ``runs/release-8.txt``. Both
levels give SIGNOFF PASS and pass the release bars, every own check passes, and ``make signoff`` ends signed off.
signoff/pending holds only the tool row for the corridor. The release commit differs from 6563163 only in the records,
the documents and the README. GDS (SHA-256): ``ring_stop`` 20bb3000, ``chambal_rsb`` 6b0bf10a, the same bytes as on
the working build.

What changes for you:

- If you balance the die's clock to the partition, balance its ``clk`` pin earlier than the registers around it by the
  partition's mean insertion: 182.3 ps late at SS, 130.4 ps late at TT and 85.3 ps early at FF at 20 ps of slew at the
  pin (Chambal-RSB integration notes, section Clocks). Read the pin's arrival on the sign-off views, which the hand-off
  folder holds. Release 2.0's figure for the same mean, measured through the partition SDC's driving cell, was
  12.9 ps too long at SS.
- Flat across both levels each partition's flops arrive within 2.6 ps of the top's mean at SS, TT and FF
  (release 2.0: 4.2 ps), and the flow's own clock reports agree with flat timing within 0.4 ps.
- The partition is rebuilt (below), so its views and GDS are new. Its abstract's pins are unchanged.

What changed inside:

- The flow measures the partition's insertion without the SDC's driving cell on ``clk``, as a table over the slew at
  the pin, reads the partition's sign-off views from the clock tree on, and drops the typed-in lead of 10 ps. After
  detailed routing it extracts the top as sign-off does and trims the balance by the threshold voltage of a few clock
  buffers, which keeps the routing (runs/chambal_rsb-clock-1.rst).
- The context table's east pair moved to the pin-free stretch of the east partitions' band edge, so the top's logic no
  longer crosses it on M6 (runs/chambal_rsb-grt-1.rst). The partition holds its snoop and event output registers in
  front of their pins, so their wires no longer run under its register files (runs/ring_stop-grt-2.rst). Global
  routing of either level now stops the flow if any gcell edge is over capacity. This rebuilds both levels.
- The partition's setup margin falls from +45.3 to +31.6 ps at SS and its hold from +14.5 to +10.8 ps at FF, because
  its ring inputs now reach the completion engine further. The top's setup margin at SS falls from +40.9 to +6.0 ps,
  on the ring inputs of the west partitions: about 23 ps of that is the partition's, and about 14 ps that the
  partitions are no longer clocked late on a wrong model. Flat timing across both levels gives +4.0 ps of setup and
  +7.0 ps of hold (release 2.0: +48.5 and +12.8 ps).
- ``test=completion_alone``, and the same loads in ``test=completions``, leave entry 56 waiting alone on every ring,
  which catches a fault in one ring's copy of the completion engine's finder (the top's survivor 92). The release run
  catches 93% and 95% of both levels' draws (release 2.0: 93% and 80% in the partition, 93% and 90% at the top).
- The bench's reference model projects each freeing of the answer time-out from the owed numbers, their ages and the
  order that the specification now states in full, and ``test=timeout_sequence`` runs all ten time-out runs in one
  simulation, in ``make sim`` and in sign-off's bench. The one-cycle miss of release 2.0 was the bench's: an own flit
  took the slot after a freeing. Two planted faults (a freeing a cycle late, and the second-lowest lost number freed
  first) stand as ``[[fault]]`` entries of the partition's configuration and fail the composed run. The bench takes
  the ring period from ``+period_ns`` and keeps the fabric clock at 2.0 ns, and ``make sim`` passes at a ring period
  of 1.0 and of 0.889 ns.

What stays open:

- The routed balance trims by threshold voltage, which moves a delay 2.5 to 3 times as much at SS as at FF, while
  what it corrects after routing is mostly wire. On other layouts it was left 3.1 to 3.4 ps off at one corner.
- The views' output arcs time your wire as if lumped at the pin.
- A snoop copy that the agent never takes still blocks its ring (Chambal-RSB design review, rows 35 and 45).
- The partition's wire grew by 8.9% against release 1.0, and its scan pins stand up to 19 um from the top's scan
  pins (shift paths only).
- The tool row for the corridor's width and tracks.

Release 2.0
-----------

Release 2.0 is the next revision of the block. It folds the answer time-out of release 1.3 into the RTL, gives the
partition's band-facing pins a plan, and rebuilds both levels in one pass, with the monitor corridor kept free by the
top's floorplan. Nothing changes at the block's edge: the outline, every pin of the pin order file of release 1.3.1
(``make check-pin-order`` compares all 1,708, pin for pin), the ports and their protocol, the register map, the
keep-out and the corridor. The figures come from one run on a clean checkout of commit 017db5f with an empty build
folder (``make signoff``, then ``make release`` and ``make handoff``), whose records are in ``runs/release-7.txt``.
Both levels give SIGNOFF PASS and pass the release bars, every own check passes, and ``make signoff`` ends signed off.
signoff/pending holds only the tool row for the corridor. The release commit differs from 017db5f only in the records,
the documents and the README. GDS (SHA-256): ``ring_stop`` eaf0aaf8, ``chambal_rsb`` ca2422b9, the same bytes as on
the working build.

What changes for you:

- ``partialR_ready`` no longer falls in a freeing cycle. The partition frees a lost number by clearing its owed bit
  and leaves the answer port alone (in releases 1.3 and 1.3.1 the top held ready low for that cycle and handed the
  partition a late answer). An answer that you give in the freeing cycle of its own number is taken, discarded as
  late and counted in PARTIALS_DISCARDED, and that freeing counts nothing. Your obligations are otherwise unchanged:
  answer each copy that you take at most once and within 256 cycles.
- ANSWERS_LOST and ANSWER_CAPTURE keep their addresses and meaning, and an owed number is still freed 259 to 401
  cycles after its copy was taken, with the tick in the phase of release 1.3.
- The hand-off folder holds the top itself. Its abstract leaves M6 open over the corridor and the keep-out as before.
- The partition's own abstract has two more pins (``event_answer_lost``, ``event_lost_sequence``) and its band-facing
  pins by plan (Chambal-RSB integration notes, section Partition pins). You only see this if you place ``ring_stop``
  yourself.

What changed inside:

- The time-out sits in the partition, beside the snoop queue, which already holds the owed bits, so no copy of them
  is needed and the agent's answer inputs reach the partition with no join cell. The top keeps one register unit a
  ring. Synthesized alone, the unit is 309 cells in each partition, and the top's registers 119 cells a ring, where
  the top's time-out of 1.3.1 took 463 cells a ring and 30 for its tick. The partition grows from 18,649 to 18,835
  cells at synthesis, and the top shrinks from 6,131 to 4,671.
- The partition's band-facing pins follow a plan, each group in one span in bit order, so no bit pair of a snoop or
  partial group crosses in the band (release 1.3.1: 2,830 of 4,005 in each snoop group), and the snoop groups' wire
  falls from 45.4 mm on the top of release 1.2 to 36.9 mm (``make band-wire``). The register files' order along the edge is set, where rounding had decided it.
- The partial groups get back what the join took: +49.4 to +79.6 ps of setup at SS at the top (release 1.3.1: +11.4
  to +39.7 ps). The top's setup at SS is +40.9 ps and its hold at FF +12.8 ps (1.3.1: +11.4 and +11.2 ps), the
  partition's +45.3 and +14.5 ps (1.0: +46.1 and +12.0 ps).
- The top's tree delays each subtree of its own sinks by a chain of buffers and aims the partitions 10 ps after the
  top's mean on the flow's estimates, which flat timing found 12 to 15 ps late. Flat across both levels each
  partition's flops now arrive within 4.2 ps of the top's at SS, TT and FF (``make clock-means``).
- Setup repair may no longer pick the HB delay cells at either level.
- The ECO configurations and their own checks are retired. Each 1.x release builds from its own release commit
  (1.3.1: 53fd234), and its records stay in ``runs/``.

What stays open:

- The flow's clock estimates read the partitions 12 to 15 ps later than flat timing does. The lead of 10 ps answers
  the offset of this layout, and its cause is not found.
- The views' output arcs time your wire as if lumped at the pin.
- A snoop copy that the agent never takes still blocks its ring (Chambal-RSB design review, rows 35 and 45): freeing
  it would change the handshake at the die's edge.
- The partition's wire grew by 8.9%, and its scan pins stand up to 19 um from the top's scan pins (shift paths only).
- The tool row for the corridor's width and tracks.

Release 1.3.1
-------------

Release 1.3.1 rebuilds the time-out ECO of release 1.3 on the same corridor ECO, with a clock of its own and more
margin on the agents' answer inputs, and it gives the partition timing views that bound flat timing at its clock
pin. Nothing changes at the block's pins or in its protocol, registers or agent obligations. The figures come from
one run on a clean checkout of commit d46b7c5 with an empty build folder (``make signoff``, then ``make release`` and
``make handoff``), whose records are in ``runs/release-6.txt``. The partition, the top of release 1.2, its corridor
ECO and the time-out ECO each give SIGNOFF PASS and pass the release bars, every own check passes, and
``make signoff`` ends signed off. signoff/pending holds only the tool row for the corridor. The release commit
differs from d46b7c5 only in the records, the documents and the README.

What changed in the views:

- The partition's Liberty views in the hand-off are its sign-off views. They are the views of release 1.0.1 with one
  change: the ``clk`` pin's capacitance is the load that the top's clock leaf (BUFx6f at a 21 ps slew) really sees,
  4.3 to 5.1 fF by corner and edge, where the released views gave the whole clock net inside, 5.6 to 6.2 fF. Your
  leaf on that pin is now timed as fast as in flat timing, and the partition's registers are clocked 0.5 to 1.8 ps
  earlier on the views. Re-time the partition's boundary with the new views.
- Sign-off of every top configuration and the hand-off read the sign-off views. The layouts of the 1.2 top and its
  corridor ECO were built on the released views and keep their checksums. The time-out ECO's layout stage also
  reads the released views.
- Against flat timing the views are now at most 0.62 ps kinder on setup and 0.81 ps kinder on hold wherever flat
  timing leaves 50 ps or less (bar 2 ps; release 1.3: 1.90 and 2.04 ps). Above 50 ps they are up to 4.9 ps kinder on
  setup and 16.6 ps on hold, on the ``completion_request_data`` and ``snoop_data`` outputs. The hand-off check now
  states both figures.

What changed in the top's timing:

- The time-out ECO adds 2,105 cells and resizes 3. Its 307 registers now hang on a clock branch of their own: one
  BUFx2 beside the driver of the tree's second root net, a chain of five buffers that sets the branch's delay to the
  released registers' mean, a trunk, 4 cluster and 19 leaf buffers. No released clock net below that net gains a
  pin. The top's released registers now arrive 1.5 to 3.0 ps later at SS than in release 1.2 and 0.7 to 1.4 ps at FF
  (release 1.3: up to 10.5 and 5.8 ps). The partitions' registers arrive 1.0 to 2.8 ps later, so the two levels keep
  their common mean within 0.5 ps. In the flow's clock report the partitions' means stand -4.4 to +2.8 ps from the
  top's at SS (release 1.3: -10.2 to -3.0; release 1.2: -3.3 to +3.8).
- The three hold buffers (HB1xp67) that the 1.2 top's repair had left ahead of the joins of ``partial0_valid`` and
  ``partial0_data[10]`` and ``[11]`` are BUFx2 in place. Every tap buffer stands beside the pin that it serves. The
  ``partial`` groups have 11.4 to 39.7 ps of setup at SS (release 1.3: 2.2 to 9.4 ps). The worst is
  ``partial1_data[8]``, where the join cell alone costs about 30 ps of the 41.5 ps of release 1.2.
- Margins of the handed-over top, release 1.3 against 1.3.1: setup at SS +2.2 -> +11.4 ps, hold at FF +10.2 ->
  +11.2 ps, setup in shift +96.0 -> +94.1 ps. Flat timing across the levels: setup +9.5 -> +13.4 ps and hold
  +10.2 -> +11.6 ps. The ring inputs got back 4.4 of the 6 ps that release 1.3 took. On the sign-off views the 1.2
  top gives +27.8 / +10.9 ps and its corridor ECO +25.1 / +10.9 ps (on the released views: +28.8 and +23.6 ps of
  setup). Port-register skew is 15.8 ps (release 1.3: 8.2 ps), because the new registers spread over 21.6 ps at SS.
  The own clock-skew check gives 25.1 ps at SS and 18.3 ps at FF against 30 ps.
- ``runs/chambal_rsb-timeout-2.rst`` holds the eleven trials and the analyses, and ``runs/chambal_rsb_timeout.png``
  shows the new cells and the clock branch.

What stays open:

- The released registers move up to 3.0 ps at SS, not about 1 ps. The tap costs 0.6 ps, and the rest is the
  capacitance that the ECO's new wires add beside the released tree in extraction.
- The branch is balanced at SS. At FF its registers arrive 8.3 ps after the released mean, and its leaves spread
  them over 21.6 ps at SS.
- The views' output arcs still time your wire as if lumped at the pin, 0.9 ps kind at one output. An early and late
  pair of views would be needed.
- A snoop copy that the agent never takes still blocks its ring (Chambal-RSB design review, row 35).
- The tool row for the corridor's width and tracks. The sign-off command's help was read again at version 1.6d, with
  the same result.

Release 1.3
-----------

Release 1.3 adds the answer time-out (Chambal-RSB interface, section Answer time-out): a sequence number whose answer
never comes is freed after a bounded time, so that an agent that hangs or loses an answer no longer makes its stop
merge every later foreign request of its ring as missed. It is a functional ECO of the top of release 1.2. The RTL
and bench changes are patches in ``eco/`` that make applies to a copy, and the layout change is a scripted stage on
the corridor ECO's routed database; the released RTL, bench, scripts and the 1.2 databases stay as they were, and
make still builds them with the same checksums. The figures come from one run on a clean checkout of commit a3f6d00
with an empty build folder (``make signoff``, then ``make release``), whose records are in ``runs/release-5.txt``.
The partition, the top of release 1.2, its corridor ECO and the time-out ECO each give SIGNOFF PASS and pass the
release bars. The own checks pass 15 of 16: the hand-off check misses its views-against-flat bar by 0.04 ps (below),
which stands in signoff/pending, so ``make signoff`` ends with "not signed off". The commits after
a3f6d00, the release commit among them, change only the records, the documents, the README and the tools' notes.

What changed:

- Each ring counts the ticks of one 128-cycle tick counter for every owed number. A number is lost at the third tick
  after its copy was taken, 257 to 384 cycles, and freed in a freeing cycle chosen a cycle ahead, lowest number first,
  never the number that the agent offers in that cycle: 259 to 401 cycles after the copy was taken. In a freeing
  cycle ``partialR_ready`` is low, at most 16 cycles in a row, and the partition takes the freeing as a late answer,
  so the partition is unchanged. ANSWERS_LOST (0x180 + 0x20r) counts the lost numbers, and ANSWER_CAPTURE
  (0x184 + 0x20r, write 1 to clear) holds the first lost number. Every latency bound and the throughput of one snoop
  and one response per cycle hold (the released bench runs unchanged on the patched RTL).
- New agent obligations: offer a late answer no later than 256 cycles after the copy was taken and hold it until it
  is taken, and after a ring reset never answer a copy taken before it (Chambal-RSB integration, section The agent).
  An answer after its number's time-out is then always seen as late and discarded.
- The top that ``make handoff`` delivers is the time-out ECO's. It adds 2,110 cells and removes, resizes or moves
  none: 307 registers, all scan flops on chains 16 and 17, 1,602 gates of the new logic, 40 kit cells that join it to
  the released nets beside the pins they drive, 58 tap buffers, 19 clock leaf buffers (BUFx8, the released leaves'
  cell) beside released leaves, one buffer each for the scan enable and the ring reset, and 82 repair buffers. No pin
  is added or moved, and the corridor stays open (``check-corridor-timeout``). The released tree keeps its cells; the
  nets above its leaves now also drive the new leaves, so the top's released registers arrive 2.2 to 9.4 ps later at
  SS in sign-off (mean 5.5 ps) and the new registers 364.2 to 382.6 ps. ``runs/chambal_rsb_timeout.png`` shows where
  the new cells went, and ``runs/chambal_rsb-timeout-1.rst`` the eleven trials behind the stage.
- The hand-off constraints are written for each mode and corner (``LEVEL_func_slow.sdc`` and so on), each resolved as
  sign-off resolves that corner. One file a mode, resolved at the three corners together, timed an earlier layout of
  the time-out ECO 1.42 ps kinder than sign-off; each file now times exactly as sign-off does. Rename the files that
  your flow reads.
- Two own checks are added for the handed-over top: the clock-skew check (25.1 ps at SS, 10.2 ps at FF, against
  30 ps) and the SLVT share (6.0%, against 28%). An earlier layout of the ECO, with BUFx12f leaves, failed the first
  at 30.5 ps.
- Margins, release 1.2 as handed over (the corridor ECO) against release 1.3 (the time-out ECO), in ps: setup at SS
  +23.6 -> +2.2, hold at FF +10.9 -> +10.2, setup in shift +166.4 -> +96.0; flat timing across the levels, setup +24.8
  -> +9.5 and hold +10.9 -> +10.2. The partition's own figures (+46.1 and +12.0) and those of the released top (+28.8
  and +10.9, flat +31.2 and +10.9) are unchanged. The worst paths are now the agents' answer inputs, which pass one
  join cell: the ``partial`` groups fell from 43.6 to 58.4 ps of setup to 2.2 to 9.4 ps, and the ring inputs from 29.3
  to 23.2 ps (rings 0 and 2). Port-register skew rose from 4.8 to 8.2 ps and clock slew from 22.0 to 35.9 ps at
  typical, power from 107.8 to 108.6 mW, and the drop stays at 1.14% of the rail.

What stays open:

- The views against flat timing. On the time-out ECO's top the partition's views are 2.04 ps kinder than flat timing
  on hold at FF at ``u_ring_stop1/event_error_entry[1]`` (views 51.72 ps, flat 49.68 ps), in both modes, over the 2 ps
  bar. The views were as kind there in release 1.2, where flat timing left 52.8 ps and the bar did not apply; the
  ECO made the capturing register's clock 3.2 ps later at FF. A view has one delay table an arc, so its
  clock-to-output arcs cannot be made shorter for hold alone. It stands in signoff/pending.
- The ECO's leaves load the released tree, so the partitions' registers now arrive 3.0 to 10.2 ps before the top's
  mean at SS in the flow's clock report (release 1.2: within 4 ps). Every port budget counts from the new mean.
- The setup margin of the handed-over top is 2.2 ps, on the agent's ``partial0_valid`` input.
- A snoop copy that the agent never takes still blocks its ring (Chambal-RSB design review, row 35).
- The tool row of release 1.1 for the corridor's width and tracks. The sign-off command's help was read again at
  version 1.6d, with the same result.

Release 1.2
-----------

Release 1.2 gives the top's north and south edges a designed pin plan and makes the registers of both levels share
one clock mean. The top is rebuilt from synthesis, and the partition, its layout, views and sign-off stay those of
release 1.0.1. The figures come from one run on a clean checkout of commit 23d6273 with an empty build folder
(``make signoff``, then ``make release``), whose records are in ``runs/release-4.txt``. The partition, the rebuilt
top and its corridor ECO each give SIGNOFF PASS and pass the release bars, and the own checks pass 10 of 10. The
release commit differs from 23d6273 only in the records, the documents and the README.

Every north and south pin moves once, to the positions of the pin plan, and those positions stay fixed from now on.
Take them from the table in Outline and pins of the integration notes or from the pin order file of the hand-off,
and route the die's buses to them again. The west and east ring pins do not move.

What changed:

- Each north and south port group (each ring's snoop copy and partial response, the local request, the completion,
  each AHB-Lite signal, each clock, each reset, each scan chain, ``scan_en`` and ``test_mode``) has one span of its
  edge with its bits in order, bit 0 at the west end, on M7 at a pitch of 0.256 um (every fourth track), with the
  positions next to the M7 supply straps left out. ``ring_clk`` stands over the channel between the south
  partitions, between a VDD and a VSS strap. The flow places the plan by rule before the pin placer runs, which
  places nothing, and the floorplan check holds every pin to its group's span, order and pitch.
- The top's tree now reaches each partition pin early by the partition's measured mean insertion, so the top's
  registers and the partitions' share one mean within 4 ps at SS and FF (release 1.1: 32 ps and 13 ps). The top's
  sign-off and flat timing count the port budgets from reference registers 3.3 ps apart (release 1.1: 19.9 ps).
- Each local input has a BUFx12f port buffer in place of BUFx4, because the shared mean leaves the inputs into the
  partitions about 30 ps less, and the flow keeps the slew at every partition input within 40 ps, where the
  partition's timing views stay within 2 ps of flat timing.
- The flow's constraints hold ``test_mode`` low and its setup reports hold ``scan_en`` low, so the flow's reports and
  repair see only paths that a mode has.
- Margins, release 1.1 against 1.2 on the top's sign-off: setup at SS +46.9 -> +28.8 ps (worst now a ring input),
  hold at FF +9.8 -> +10.9 ps; on the handed-over ECO's top +46.9 -> +23.6 ps and +9.8 -> +10.9 ps. Flat timing:
  setup +25.5 -> +31.2 ps on the rebuilt top and +24.8 ps on the ECO's, hold +14.6 -> +10.9 ps; the partition's
  views are at most 2.0 ps kinder than flat timing where it leaves 50 ps or less, exactly at the bar. The margin of
  each pin group is in ``runs/chambal_rsb-pins-1.rst``.
- The corridor ECO script ran unchanged on the new top; it routes 85 nets again (sign-off counts 96) and adds,
  removes, moves or resizes no cell.

What stays open:

- The partition's band-facing pins were placed by its pin placer and stay as released, so the top's buses jog
  across the band to their spans (Known weaknesses in the integration notes).
- The tool row of release 1.1 for the corridor's width and tracks. The sign-off command's help was read again at
  version 1.6d, with the same result.
- The views against flat timing stand exactly at the bar of 2 ps at one pin (``u_ring_stop1/partial_data[10]``).

Release 1.1
-----------

Release 1.1 opens a way out for the wires of the die's process and thermal monitor: a corridor on M6 from the monitor
keep-out west to the block's edge, and M6 over the keep-out (Chambal-RSB specification, section Monitor corridor). It
is a metal-only ECO of the routed top of release 1.0.1, made by a scripted stage on that database, so that the RTL,
the flow scripts and the 1.0.1 database stay as they were. The figures come from one run on a clean checkout of
commit 50a26a4 with an empty build folder (``make signoff``, then ``make release``), whose records are in
``runs/release-3.txt``. The partition, the released top and the ECO's top each give SIGNOFF PASS and pass the release
bars, and the own checks pass 10 of 10. The release commit differs from 50a26a4 only in the records, the documents
and the README.

What changed:

- The top that ``make handoff`` delivers is the ECO's. Its M6 is open in the corridor (x = 0 to 70 um, y = 76.976 to
  79.024 um, 32 tracks of which 30 are usable) and over the keep-out: no wire, via, fill, pin or blockage of the
  block lies there, in the DEF, the GDS or the abstract. The hand-off folder states the corridor in
  ``chambal_rsb/chambal_rsb_corridor.txt``, and the hand-off check finds it open in the abstract and the GDS.
- The ECO cuts the eight M6 supply straps that crossed the keep-out and routes again the 77 signal nets that had M6
  within a track of the two areas (sign-off counts 91 nets rerouted, with those whose M1 pin vias changed). No cell
  is added, removed, resized or moved, and the logic, clock tree, placement, pins, pin order, outline and the M8 and
  M9 grid are those of 1.0.1: the ECO's sign-off configuration holds them in its ``[frozen]`` table and goals.
- Margins before and after, release 1.0.1 top against the ECO's top, on the same run: setup at SS +46.85 ->
  +46.88 ps, hold at FF +9.77 -> +9.80 ps, flat setup +25.5 -> +25.5 ps, flat hold +14.6 -> +14.2 ps, static drop
  1.13% either way, power 107.52 -> 107.54 mW.
- The hand-off constraints time the ECO's top within 0.37 ps of its sign-off on either parasitics, and the
  partition's views stay within 1.6 ps of flat timing where flat timing leaves 50 ps or less.
- ``make signoff`` builds the 1.0.1 database, applies the ECO, signs off the partition, the released top and the ECO,
  writes the hand-off and runs the own checks, among them the corridor check on the ECO's DEF and abstract and flat
  timing on the ECO's layout. ``make release`` puts all three configurations to the release bars.
- The partition's layout, views, sign-off and figures are those of release 1.0.

What stays open:

- Sign-off has no figure for the width or the free tracks of a routing corridor. The corridor target (2.048 um, 32
  M6 tracks) stands in signoff/pending as a tool row, and the own check ``check-corridor`` judges it; it fails on a
  wire placed in the corridor (``tests/cases``). The sign-off command's help was read again at version 1.6 for this
  release, with the same result.
- In this run ``check-gds-repeat`` wrote the partition and the released top twice more, not the ECO's top. After the
  release the check was extended to the ECO and run on this release's build, and the ECO's GDS gave one checksum
  (``runs/gds-repeat-1.txt``).
- The weaknesses of 1.0.1 below, except the monitor's wires, which now have their corridor.

Release 1.0.1
-------------

Release 1.0.1 corrects what chip integration receives from release 1.0, with no RTL change. The figures come from one
run on a clean checkout of commit 4c53bf6 with an empty build folder (``make signoff``, then ``make release``), whose
records are in ``runs/release-2.txt``. Both levels give SIGNOFF PASS and pass the release bars, and the own checks pass
8 of 8. The release commit differs from 4c53bf6 only in the records, the documents and the README.

What changed:

- The partition's timing views carry the derates of its constraints in every setup and hold table, and each hold
  table the delay of its input's wire inside. The top on the views is now at most 1.6 ps kinder than flat timing at
  any partition pin with 50 ps or less of flat slack, and the hand-off check makes that a bar (``runs/views-1.rst``).
  The top was built again on the new views. Its sign-off setup margin is +46.9 ps (1.0: +43.2) and its hold margin
  +9.8 ps (1.0: +11.2), the true figure on the corrected views (``runs/chambal_rsb-signoff-3.rst``).
- The own flat timing check read each partition's parasitics twice, which doubled their wire capacitance, so its
  figures of release 1.0 were too low. It now reads them once, from sign-off's extraction, and gives +25.5 ps setup
  and +14.6 ps hold.
- The hand-off SPEF of each level and corner is the extraction that its sign-off run timed, with the header date
  cleared, and the written constraints time within 0.40 ps of sign-off on it. The timing views are written on the same
  extraction.
- Every GDS of the flow and of the hand-off is written without time stamps. The own check ``check-gds-repeat`` writes
  each level twice more from its database and finds one checksum. ``make`` prints no error for views that are not
  built yet.
- The partition's layout, its sign-off and its figures are those of release 1.0.

What stays open: the weaknesses of 1.0 below, except the two that 1.0.1 fixes (the views against flat timing and the
GDS time stamps). Above 50 ps of flat slack the views are up to 7.8 ps kinder on setup and 18.0 ps on hold, which was
not analysed further. The monitor's wires still have no way out of the keep-out.

Release 1.0
-----------

Release 1.0 is the first hand-off of Chambal-RSB to chip integration: the hardened partition ``ring_stop`` and the top
``chambal_rsb`` with its four copies, on ASAP7 at a 1.0 GHz ring clock. Both levels give SIGNOFF PASS and pass the
release bars of the sign-off command, and every own check passes. The figures below come from one run on a clean
checkout of commit 4cb426e with an empty build folder (``make signoff``, then ``make release``), whose records are in
``runs/release-1.txt`` and ``runs/signoff.csv``. In that run the hand-off comparison missed its 1 ps bar by 0.11 ps;
commit 1ab2adc changed only the hand-off constraint writer, and ``make handoff`` and ``make own-checks`` then passed
in the same checkout. Later commits change only the make signoff summary line, the documents and the records.

What 1.0 holds
~~~~~~~~~~~~~~

========================================= ==========================================================================
Item                                      State
========================================= ==========================================================================
RTL of both levels                        Frozen at ed56b97, changed since only for design-review row 21 (the
                                          register-file collision) and nothing else
Partition layout                          120.744 x 58.32 um, 18,645 cells at synthesis, routed clean
Top layout                                256.088 x 160.84 um, four partitions, four context-table banks, routed clean
Sign-off, ``ring_stop``                   SIGNOFF PASS, 30 checks
Sign-off, ``chambal_rsb``                 SIGNOFF PASS, 30 checks, with the partition's run on the same GDS and RTL
Release bars                              Both levels pass (``signoff run --release``)
Own checks                                7 of 7 pass: flat timing, reset X, scan flush, SLVT, skew, withdrawn macro, hand-off
Hand-off views                            GDS, LEF, Liberty and SPEF of each corner, netlist, self-contained SDC of
                                          each mode and pin order of both levels, and the kit setup script
========================================= ==========================================================================

The targets and their measured figures are in the README's table, from the same run. The interface, the
integration notes and the specification are Chambal-RSB interface, Chambal-RSB integration and Chambal-RSB
specification.

What stays open in 1.0
~~~~~~~~~~~~~~~~~~~~~~

Nothing is open against a limit: the pending list is empty. These are known weaknesses, each with its reason:

- A sequence number whose answer is owed blocks the stop's counter, so later foreign requests at that stop are merged
  as missed until the late answer arrives. This is safe and stated in the interface, and it costs performance only
  while an agent withholds an answer.
- The register files have a typical-only Liberty view, derated by 10%, so timing and power through them are
  estimates. ASAP7 has one RC set, so the three parasitic corners carry the same wires.
- The static drop with every macro port clocked in every cycle, which no traffic reaches, is 2.45% a rail by the
  project's own analysis, within 3% but above the figure that sign-off judges at the full-rate workload.
- The top's timing views give more setup slack than the flat timing across the levels, and the cause is not analysed.
  Take the flat figure as the block's. (Fixed in 1.0.1.)
- Under full load the completion port serves the four rings unevenly, so one ring's completions can wait hundreds of
  cycles. The interface leaves the order between rings free.
- A GDS written again carries new time stamps, so its checksum changes although its content does not. (Fixed in
  1.0.1.)

How to rebuild each view
------------------------

This holds for every release.

Every view is rebuilt from the committed files. Each stage reruns only when the content of its inputs changes.

=========================================== ===================================================================
View                                        Command
=========================================== ===================================================================
Kit copy without the withdrawn macro        ``make kit``
Partition GDS, DEF and netlist              ``make final-ring_stop``
Partition LEF, Liberty and SPEF per corner  ``make views-ring_stop`` (each corner in a session of its own)
Top GDS, DEF and netlist                    ``make final-chambal_rsb``
Top views                                   ``make views-chambal_rsb``
Corridor ECO of the top (1.1)               ``make corridor-chambal_rsb``
Views of the ECO's top (1.1)                ``make views-corridor``
Sign-off of every level, hand-off, checks   ``make signoff`` (from 1.1 with the ECO and its sign-off)
Release bars                                ``make release``
Hand-off folder alone                       ``make handoff`` (after ``make signoff``, whose runs it is timed against)
Hand-off check                              ``make check-handoff``
Pictures                                    ``make pictures``
=========================================== ===================================================================
