Answer time-out ECO, rebuilt for release 1.3.1
==============================================

Release 1.3 clocked the ECO's 307 registers from 19 new leaves on released nets of the top's tree, and that load
slowed every released register of the top. Its partial response inputs kept 2.2 ps of setup at SS, and the
partition's views were 2.04 ps kinder than flat timing at one output. This record covers the rebuilt stage
(``make timeout-chambal_rsb``, ``flow/chambal_rsb/timeout_eco.tcl``), which starts from the corridor ECO's routed
database as before, and the partition's sign-off views (``make views-ring_stop-signoff``). The figures are from the
working build of commit d46b7c5 unless a line says otherwise. The clean-checkout run of the release is
``runs/release-6.txt``.

The plan
--------

The plan was fixed before the trials, and the cell goals of ``signoff/chambal_rsb_timeout.toml`` come from it:

================================================ ========= ===========================================
Part                                             Cells     Rule
================================================ ========= ===========================================
The patch's logic                                1,949     307 scan registers, 40 joins, 1,602 gates
Tap buffers on partition pins and released nets  58        one BUFx2 a tap
Scan-enable and ring-reset buffers               2
Clock branch: tap, trunk, clusters, leaves       25        1 + 1 + 4 + 19 (19 registers a leaf, 5 leaves
                                                           a cluster)
Clock branch: chain stages                       1 to 16   as many as the balance to the released mean needs
Repair on new nets only                          0 to 150  a ceiling; release 1.3 added 82
Released cells resized in place                  3         the HB1xp67 repeaters ahead of partial joins
================================================ ========= ===========================================

That gives 2,035 to 2,200 cells added, exactly 3 resized and none removed or moved. The three resized cells are
``rebuffer2192`` (ahead of the join of ``partial0_valid``), ``max_length5135`` and ``max_length5136`` (ahead of
those of ``partial0_data[10]`` and ``[11]``). Each became BUFx2 of its own threshold voltage (SLVT), one site wider
with its lower left corner kept, and its two nets were routed again. At FF, hold on those three paths was 45.0 ps or
more after the change (group ``partial0`` in the margins below), since each path now also passes its join.

Trials
------

Each trial ran the whole stage (about a minute and a half at eight threads). The trial was then judged by comparing
the clock arrival of every released register with the corridor ECO's. This ran in flat timing of both levels on
sign-off's extraction (``signoff run --only parasitics``) at SS and FF. During the trials this ran from scratch
scripts. The same measurement was committed after the release commit as ``make clock-shift-timeout``
(``scripts/clock_arrivals.tcl``, ``scripts/clock_shift.py``), and it gives the figures of trial 11 below again. The
shifts below are late arrivals at SS, in ps.

=== ============================================================================= ============= ============
No. Change                                                                        Top, ring     Partitions
=== ============================================================================= ============= ============
1-2 Branch of its own, resized repeaters; stopped: a resized cell's origin moved  --            --
    (orientation S), and bracketed names missed the branch's register count
3   Tap on ``clknet_0`` beside its far load, branch in the die's centre           up to +3.8    +1.8 to +3.3
4   Tap beside ``clknet_0``'s driver at the south edge, trunk among the clusters  up to +5.0    +3.0 to +4.3
5   As 4, the tapped net keeps its wire (the router added only the stub)          up to +3.3    +1.3 to +2.6
6   Tap beside the driver of ``clknet_2_0_0``, LVT chain                          up to +3.4    +1.3 to +2.7
7   As 6, blockages on the second and third tracks beside released clock wires    up to +8.0    +2.1 to +4.4
8   As 6, taps held through repair, chain aimed 6 ps early                        up to +3.8    +1.2 to +2.8
9   As 8, larger trim cells, chain aimed 7 ps early                               up to +2.9    +0.9 to +2.3
10  As 9, tap buffers put back beside their pins after global placement           --            --
11  As 10, setup repair of the new logic 20 ps past the limit                     +1.5 to +3.0  +1.0 to +2.8
=== ============================================================================= ============= ============

In trial 3 the tap stood beside ``clkbuf_2_0_0``, at the far end of the 63 um root net, and its pin and stub made
that end 0.7 ps later. The branch's wires then added 0.6 fF to ``clknet_2_0_0``, which took the partitions 1.8 to
3.3 ps later. Trial 4 moved the tap beside the root net's driver. The router then ripped up the whole root net and
routed it with a jog through M6 and M7, 2.4 ps slower at its load. Trial 5 kept the root net's wire. The router
then left the wire in place and added only a stub to the new pin. Trial 6 moved the tap one level down, beside the
driver of the BUFx16f net ``clknet_2_0_0``, and built the chain of LVT buffers. Its fast-corner share of the slow
delay (0.55) is near the released tree's (0.54).

Sign-off of trial 6 missed setup by 7.8 ps at ``partial1_data[8]``. Hold repair had made the tap on that join's
output an HB1xp67 42 um away, which loaded the join with 6.2 fF and gave it 43.8 ps of output slew. Trial 7 tried
blockages beside the released clock wires to keep new wires off them. The router then ripped up and rerouted
``clknet_2_0_0``, and the shift doubled, so the blockages were dropped. Trial 8 keeps the tap buffers out of
repair.

In trials 6 and 8 the branch came out 6.5 and 6.7 ps later in sign-off than the placement estimate had it, so the
chain now aims 7 ps early. Trial 9 still missed by 4.4 ps at the same pin, because global placement had moved that
tap buffer away again. Trial 10 puts every tap buffer back beside its pin after global placement, and passed
sign-off with setup +6.4 ps. That worst path ran inside the new logic, from ``free_sequence`` to ``lost_count``
through 27 cells. Trial 11 repairs setup on the new logic with a 20 ps margin, which resized 1,337 new cells (778 of
them to another threshold voltage) and passed with +11.4 ps.

The clock of trial 11
---------------------

One released clock net gained a pin: ``clknet_2_0_0_ring_clk_port2156``, the output of the tree's second root
buffer (BUFx16f). It gained the input of ``timeout_eco_clock_tap`` (BUFx2) 0.3 um from the driver, and the router
added a 0.4 um stub to the net's released wire. No other released clock net gained or lost a pin. The arrivals at
the outputs of that net's driver and of the first levels below it are these, in ps:

================================= =================== =================== ===================
Node (driver output)              SS                  TT                  FF
================================= =================== =================== ===================
``clknet_0`` (BUFx12f), above     66.03 -> 66.02      45.32 -> 45.32      33.62 -> 33.62
``clknet_2_0_0`` (BUFx16f)        112.38 -> 113.02    80.11 -> 80.49      61.88 -> 62.12
``clknet_3_0`` (BUFx2)            150.77 -> 152.54    107.99 -> 109.37    83.74 -> 84.82
``clknet_3_1`` (BUFx24)           159.78 -> 161.06    114.62 -> 115.53    89.03 -> 89.71
``clknet_3_2`` (BUFx12f)          149.39 -> 150.31    105.71 -> 106.29    81.05 -> 81.50
``u_ring_stop0_clock_branch``     150.49 -> 151.75    106.33 -> 107.16    81.54 -> 82.21
``clknet_4_0`` (BUFx16f)          211.74 -> 212.90    150.70 -> 151.42    116.45 -> 116.99
================================= =================== =================== ===================

The tapped net's driver is 0.64 ps slower at SS. The nets below it gained no pin, yet their wire capacitance rose
in the extraction: ``clknet_2_0_0`` from 15.08 to 16.05 fF, ``clknet_4_0`` from 13.46 to 13.97 fF and the branch to
``u_ring_stop0`` from 12.32 to 13.23 fF. Those are the new wires that now run beside them. Below the tap, that
capacitance is most of what the released registers lost:

======== ================== ======= ===================== ========= ===================
Corner   Registers          Count   Later by (min to max) Mean      Mean before -> after
======== ================== ======= ===================== ========= ===================
SS       top, ring_clk      1,119   +1.54 to +3.02        +2.31     391.74 -> 394.05
SS       top, fab_clk       50      +0.01 to +0.14        +0.08     173.11 -> 173.19
SS       partitions         15,132  +1.02 to +2.80        +1.82     379.50 -> 381.32
TT       top, ring_clk      1,119   +0.97 to +1.92        +1.46     276.88 -> 278.34
TT       partitions         15,132  +0.67 to +2.14        +1.36     270.38 -> 271.74
FF       top, ring_clk      1,119   +0.74 to +1.44        +1.09     212.15 -> 213.23
FF       partitions         15,132  +0.54 to +1.77        +1.09     209.11 -> 210.20
======== ================== ======= ===================== ========= ===================

"Before" is the corridor ECO, the layout of release 1.2. In release 1.3 the top's ring registers were +0.82 to
+10.49 ps later at SS (mean +6.11) by the same measure, and the partitions' +0.31 to +1.65 ps. The partitions'
registers now stand 12.7 ps before the top's ring mean at SS (before: 12.2 ps), so the two levels moved together
within 0.5 ps. The aim that no released register move by more than about 1 ps at any corner is not met: the
largest shift is 3.0 ps at SS, 2.1 ps at TT and 1.8 ps at FF. That is open.

The 307 new registers arrive at 395.2 ps on average at SS (387.6 to 409.2), 1.2 ps after the released ring mean.
At TT they average 284.8 ps (6.5 ps after it) and at FF 221.5 ps (8.3 ps after). The branch is balanced at SS
alone. Its leaves' own wires spread its registers over 21.6 ps, and the four leaves that stand farthest from their
clusters arrive last. The own clock-skew check on this layout finds the port registers within 25.1 ps of their
mean at SS and 18.3 ps at FF (``u_answer_timeout1.age[31]``, limit 30 ps; release 1.3: 25.1 and 10.2 ps).
Sign-off's port-register skew is 15.8 ps (release 1.3: 8.2 ps, release 1.2: 4.8 ps). The gated clocks still take
no new register.

Margins on the partial response inputs
--------------------------------------

The worst paths of each partial group were timed stage by stage at SS on the three layouts, with the partition's
sign-off views and each layout's sign-off extraction. This ran as a stand-alone timer session, with the
constraints of functional mode and no scan case. Slack in ps:

================================== ========== =========== ============
Pin                                Corridor   Release 1.3 Release 1.3.1
================================== ========== =========== ============
``u_ring_stop0/partial_valid``     59.2       -0.5        41.7
``u_ring_stop0/partial_data[10]``  59.5       4.7         41.2
``u_ring_stop1/partial_data[8]``   41.5       4.9         11.1
``u_ring_stop2/partial_valid``     51.1       7.1         22.9
``u_ring_stop3/partial_valid``     51.0       6.2         22.7
================================== ========== =========== ============

Where the margin of ``partial0_valid`` went in release 1.3 and what came back:

================================================= ========== =========== ============
Stage at SS                                       Corridor   Release 1.3 Release 1.3.1
================================================= ========== =========== ============
Budget's reference register (the mean)            392.18     400.45      394.79
Port buffer ``input517``, its load                24.0, 9.3  24.3, 21.0  24.1, 10.0
Repeater ``rebuffer2192``                         35.1 HB    49.4 HB     29.1 BUFx2
Join (AO22x2, SLVT), its load                     --         37.7, 5.6   26.4, 1.5
Partition's clock pin                             1171.1     1172.7      1173.7
Setup time of the view (slew at the pin)          225.1 (28) 225.8 (31)  222.3 (16)
Slack                                             59.2       -0.5        41.7
================================================= ========== =========== ============

In release 1.3 the mean cost 8.3 ps. The comparison's tap buffer hung 12 fF of wire on the port buffer's net, so the
hold buffer ahead of the join slowed from 35 to 49 ps. The tap on the join's output stood away from the pin, so the
join drove 5.6 fF in 37.7 ps. In release 1.3.1 the mean costs 2.6 ps and the plain buffer 29 ps, including its
slower input. The join drives its pin and a tap beside it (1.5 fF) in 26.4 ps.

The worst pin is now ``partial1_data[8]``:

================================================= ========== ================= =================
Stage at SS                                       Corridor   Release 1.3       Release 1.3.1
================================================= ========== ================= =================
Budget's reference register                       392.18     400.45            394.79
Four released buffers to the pin                  81.7       82.0              80.7
Join: delay, load (fF), output slew               --         24.6, 2.1, 19.4   24.3, 2.2, 24.8
Partition's clock pin less uncertainty            1145.97    1146.68           1147.57
Setup time of the view                            225.2      229.0             230.8
Slack                                             41.5       4.9               11.1
================================================= ========== ================= =================

There the join's own delay (24.3 ps) and the setup time, which the join's slower output slew raises by 5.6 ps,
take 30 of the 41.5 ps. The released buffers ahead of it are BUFx12f in SLVT already, and the join is the largest
AO22 of the kit in SLVT. Its load is the partition pin and one tap beside it. About 11 ps is the best this path
gives with one join cell, which is the 1.2 margin less the join's own cost. Sign-off of trial 11, margins by pin
group in functional mode (setup at SS and hold at FF, in ps, ``make margins``):

============ ============== ==============
Group        Release 1.3    Release 1.3.1
============ ============== ==============
partial0     2.2 / 46.8     39.7 / 46.4
partial1     7.5 / 46.4     11.4 / 46.9
partial2     9.4 / 44.3     23.3 / 54.9
partial3     9.0 / 52.1     23.0 / 48.8
snoop0       48.8 / 51.0    51.4 / 52.3
snoop1       66.1 / 39.9    70.5 / 40.3
snoop2       53.0 / 49.0    57.7 / 49.1
snoop3       53.8 / 51.8    58.0 / 52.3
request      42.8 / 21.0    45.6 / 22.3
completion   122.2 / 38.8   122.5 / 41.8
ring0_in     23.2 / 21.1    27.6 / 21.4
ring2_in     22.3 / 22.2    26.9 / 22.4
ring0_out    149.8 / 72.4   145.8 / 72.1
============ ============== ==============

The ring inputs got back 4.4 ps of the 6 ps that release 1.3 took from them.

The partition's views at its boundary
-------------------------------------

At ``u_ring_stop1/event_error_entry[1]`` (hold at FF) the released views were 2.04 ps kinder than flat timing on
the 1.3 layouts. A stand-alone timer session found three parts:

- The top's leaf is 0.76 ps slower on the views. The view gives ``clk`` the partition's whole clock net as one
  5.65 to 6.18 fF load, and the net has a 508 ohm segment inside, so in flat timing the leaf sees 4.04 fF.
- The clock pin to the capturing register is 0.94 ps longer. The view's output arc times the top's wire as if lumped
  at the pin, where flat timing sees it behind its own resistance.
- The data's slower slew shortens the library hold time by 0.34 ps.

The first part is fixed at its cause. ``flow/ring_stop/signoff_views.tcl`` drives the routed partition's clock net,
on its sign-off extraction, from a copy of the top's leaf cell (BUFx6f, at the tree's 21 ps slew). It then finds
the lumped load that gives the partition's 3,779 flops the same mean clock arrival, for rise and fall and for early
and late delays, one corner a session. It writes that load as the ``clk`` capacitance of a copy of each released
view. The capacitances are 4.48 to 4.77 fF rise at FF, 4.63 to 5.07 fF at SS and 4.50 to 4.88 fF at TT. Nothing
else in the views changes. A first version matched the leaf's delay alone (4.2 fF), which gave the pin too fast a
slew and made the views 1.00 ps kind on input hold at TT.

The second part stays. It depends on the top's wire beyond the pin, which the partition cannot measure. It is 0.9 ps
at that pin.

The sign-off views are new files. No database is rebuilt for them: the partition's layout and its released views
stay as they are, and the 1.2 top and the corridor ECO keep their layouts and their flows' views. The time-out ECO
was rebuilt for its clock. Its layout stage still times on the released views, and its own views are written with
the partition's sign-off views.

The hand-off check on the working build, with the sign-off views:

================================================= ================= ==============================================
Kindest, views against flat                       Release 1.3       Release 1.3.1
================================================= ================= ==============================================
Setup, flat slack 50 ps or less                   +1.90 (SS)        +0.62, ``u_ring_stop2/partial_data[10]``, SS
Hold, flat slack 50 ps or less                    +2.04 (FF)        +0.81, ``u_ring_stop0/ring_in_rsp[7]``, TT
Setup, flat slack above 50 ps                     +5.98 (SS)        +4.90, ``completion_request_data[14]``, SS,
                                                                    flat 447.5 ps
Hold, flat slack above 50 ps                      +17.93 (SS)       +16.61, ``u_ring_stop3/snoop_data[77]``, SS,
                                                                    flat 297.8 ps
================================================= ================= ==============================================

The check passes, with 1.19 ps left under its 2 ps bar. The release 1.3 column is the same comparison on the
release 1.3 hand-off with the released views. At ``event_error_entry[1]`` flat timing now leaves 52 ps at FF
again, and the views are 0.4 ps kind at its neighbour ``event_error_entry[0]``.

The correction brings the clock to the partition's registers 0.5 to 1.8 ps earlier on the views. That makes input
hold and output setup kinder than on the released views. On the 1.3 layouts it gained at most 1.85 ps on any pin,
in a scratch comparison of the two sets of tables (not in the repository). Some of those pins have under 50 ps of
flat slack: ring inputs on hold at 21 to 48 ps, and ``inject_ready`` on setup at 25.7 ps at SS. So not every pin
that the correction made kinder has far more than 50 ps. Those pins stay under the hand-off check's 2 ps bar
(+0.81 ps at most, above). The above-50 ps kindness on hold (16.6 ps at ``snoop_data[77]``) lies on the data side.
The view's arc there is about 16.6 ps longer than flat timing, which is probably the lumped top wire of the second
part, but it was not broken down.

Sign-off of trial 11
--------------------

``signoff run signoff/chambal_rsb_timeout.toml`` on the working build gave SIGNOFF PASS with 31 checks. Excerpt in
``runs/chambal_rsb_timeout-signoff-3.txt``. Figures:

- setup +11.4 ps at SS (``partial1_data[8]``) and hold +11.2 ps at FF
- 2,105 cells added, 3 resized, none removed or moved, 2,589 nets rerouted
- clock slew 36.5 ps, port-register skew 15.8 ps
- 108.6 mW, 1.14% static drop

On the same build, the own checks of the ECO's top pass:

- flat timing across the levels, setup +13.4 ps at SS and hold +11.6 ps at FF (release 1.3: +9.5 and +10.2 ps)

- clock skew 25.1 / 18.3 ps
- SLVT 6.3% of cells, limit 28%
- the corridor open
- scan chains 16 and 17 at 708 and 707 flops
- the hand-off check

Not done:

- the aim of about 1 ps for the released registers' shift (3.0 ps at SS reached)
- a balance of the branch at FF and among its leaves
- an early and late pair of views for the output arcs
- the flow's own clock slew limit of 45 ps at SS. Its final report finds up to 50.2 ps at 39 clock pins behind the
  farthest new leaves and at one leaf (``timeout_eco_clkbuf_11``). Sign-off's clock check, 60 ps at typical, holds
  with 36.5 ps
