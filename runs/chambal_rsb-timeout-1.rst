Answer time-out ECO of the corridor top
=======================================

The time-out of release 1.3 (Chambal-RSB specification, section Answer time-out) is a functional ECO of the corridor
ECO's routed top, made by ``make timeout-chambal_rsb`` (``flow/chambal_rsb/timeout_eco.tcl``). The partition is
unchanged. This record is of the working build; the clean-checkout run of the release is ``runs/release-5.txt``.

Trials at the flow's final report
---------------------------------

Each trial ran the whole stage (about three minutes) and was judged on the flow's final report at SS and FF. The
figures are the flow's, in ps.

=== ========================================================================== ======== ======= ===============
No. Change                                                                     Setup SS Hold FF Worst group
=== ========================================================================== ======== ======= ===============
1   Freeing when the agent is idle, the agent's valid selecting the answer        -54.6     5.7 partial0
2   Freeing chosen a cycle ahead with ready low; new leaves by distance alone    -155.7    10.1 new logic
3   New leaves on the ungated ring clock only                                     -54.6     9.4 a register read
4   Joins ahead of the port buffers, each beside its buffer                        -4.1    10.2 partial1
5   As 4, new leaves beside released leaves near the mean arrival                   7.6    11.5 partial1
6   Joins back at the partition pins, each beside its pin                           7.8    11.6 partial1
7   Offered number excluded from the choice; synthesis split the joins            -50.2     7.1 partial1
8   One kit cell per join, buffered taps on both sides, scan on the new flops       4.7     8.7 partial1
9   As 8, new leaves of the released leaves' cell (BUFx8) in place of BUFx12f       7.4    10.6 partial1
10  As 9, the ring reset's new loads behind a buffer placed with the new cells    -12.8     9.2 partial1
11  As 9, that buffer added after the new cells are placed                          0.3    10.6 partial0
=== ========================================================================== ======== ======= ===============

Trial 1 missed because the agent's own valid selected the partition's answer bits, two gate levels on a path that
had about 40 ps; the design review (row 30) found the same. In trial 2 some new registers hung on the gated clocks
of the context table, which gave up to 48 ps of skew between new registers; trial 3 took only leaves of the ungated
ring clock. Trial 5 passed the flow but failed sign-off's electrical check, which wants a buffer at every port
first, so trial 6 moved the joins back to the partition pins. Trial 7's synthesis split each join into two gates and
the comparison with the offered number loaded the agent's nets; trial 8 instantiates one kit cell for each join and
feeds every other new load through a small buffer.

Trial 8 passed sign-off (below), but a comparison of its clock tree with the corridor ECO's, node by node at SS on
sign-off's extraction, showed that its 19 new BUFx12f leaves, 2.18 fF of input each and three or four on each of the
six nets above the released leaves, had slowed those nets by 2.4 to 11.7 ps (``clkbuf_6_1__f``, a BUFx6f, went from
7 to 11 loads), so that every released register of the top arrived 3.8 to 19.2 ps later (10.7 ps on average) and
the reset synchronizer's first stage stood 30.5 ps from the port registers' mean in the own clock-skew check, over its
30 ps limit. Trial 9 uses the released leaves' own cell, BUFx8 (0.80 fF), for the new leaves, which drive 19
registers each as the released leaves do. In the flow's clock report the top's registers then spread -7.5 to
+13.9 ps about their mean at SS (trial 8: -19.9 to +12.3 ps), the mean is 402.1 ps (trial 8: 404.8; release 1.2:
394.7), and the partitions' registers arrive 3.2 to 10.4 ps before it (trial 8: 5.9 to 13.0). Repair adds 88 buffers
(trial 8: 92), so the ECO adds 2,115 cells.

Sign-off of trial 9 passed every check but the electrical one: 21 of the new cells read the ring reset straight from
the released register ``u_reset_control.ring_reset_n``, an x1 flop, and its net had 334 ps of slew at SS, over the
320 ps limit (in trial 8 it had stayed under). Released nets are held during repair, so trial 10 moved those 21
inputs to a buffer beside the register. Built with the new cells, that buffer changed where placement and repair put
the rest, and the join on ``partial1_data[8]`` then drove a tap buffer 37 um away (-12.8 ps). Trial 11 adds the
buffer only once the new cells stand, so their placement is that of trial 9; repair then adds 82 buffers, and the ECO
adds 2,110 cells.

Sign-off of trial 8
-------------------

``signoff run signoff/chambal_rsb_timeout.toml`` on that layout: 30 checks passed and ``record`` failed, since
runs/signoff.csv had no row for the ECO yet::

    PASS  slack        48 of 48 items passed
    PASS  frozen       9 of 9 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF FAIL chambal_rsb_timeout (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Setup slack 4.5 ps at SS and hold slack 8.3 ps at FF (sign-off figures), 2,119 cells added, none removed, resized or
moved. The worst paths are the agents' answer inputs, which now pass one join cell, and the top's registers' mean
arrival rose by about 10 ps in the flow's report, which costs every port budget the same; the cause, found after
this run, was the load of the new leaves on the released tree (trial 9 above), not the new registers, which arrived
355.8 to 374.9 ps at SS in sign-off, before the released registers' new mean of 375.0 ps. Not yet run on this layout: the hand-off, flat timing and the views-against-flat
bar.

A second whole run with ``--record`` on the same layout (working build of commit 1dc7dc9) gave SIGNOFF PASS with 30
checks and wrote the ECO's row of runs/signoff.csv (excerpt in ``runs/chambal_rsb_timeout-signoff-1.txt``): setup
+4.5 ps, hold +8.3 ps, 6,123 cells at synthesis, 108.6 mW. A later ``--release`` run on the same layout passed
with 31 checks. The hand-off of that layout timed 1.42 ps kinder than sign-off with one constraints file a mode (the
hand-off now writes one a mode and corner), and the own clock-skew check, run on it by hand, failed at 30.5 ps.

Flat timing across the ECO's top and the partition on their sign-off extraction (``make check-flat-timing-timeout``,
same build) passes: setup +15.3 ps at SS and hold +8.3 ps at FF in functional mode, +95.3 and +8.3 ps in shift.

Sign-off of trial 11
--------------------

``signoff run signoff/chambal_rsb_timeout.toml --record`` on the layout of trial 11 (working build of commit
17da8d1) gave SIGNOFF PASS with 30 checks and rewrote the ECO's row of runs/signoff.csv (excerpt in
``runs/chambal_rsb_timeout-signoff-2.txt``): setup +2.2 ps at SS on the
``partial0_valid`` input, hold +10.2 ps at FF, 2,110 cells added and none removed, resized or moved, 2,565 nets
rerouted, port-register skew 8.2 ps, clock slew 35.9 ps at typical, 108.6 mW. Against the corridor ECO's sign-off,
the top's released registers arrive 2.2 to 9.4 ps later at SS (mean 5.5 ps; trial 8: 3.8 to 19.2 ps, mean 10.7 ps)
and 1.0 to 5.2 ps later at FF, and the new registers arrive 364.2 to 382.6 ps at SS. On the same build the hand-off
times exactly as sign-off in every mode and corner, and ``make own-checks`` passed 15 of 16: flat timing +9.5 ps
setup and +10.2 ps hold, the clock-skew check on the ECO's top 25.1 ps at SS and 10.2 ps at FF, SLVT 6.0%, while
the hand-off check missed its views-against-flat bar by 0.04 ps at ``u_ring_stop1/event_error_entry[1]`` (views
51.72 ps, flat 49.68 ps on hold at FF), the row in signoff/pending.
