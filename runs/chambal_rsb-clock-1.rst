Partitions' clock arrival at its cause
======================================

Release 2.0 aimed each partition's registers 10 ps after the top's mean (``PARTITION_CLOCK_LEAD = -10``), because the
flow's estimate put them 12 to 15 ps later than flat timing of both levels did. This record sizes the terms of that
offset on the routed top of release 2.0 and describes the fix. The terms were measured with the timer on the routed
netlists of both levels and sign-off's extraction (``build/signoff/*/parasitics``), one corner a session, late edges at
SS and TT and early ones at FF, as ``make clock-means`` reads them.

The terms
---------

The flow took a partition's registers to arrive at the arrival at its ``clk`` pin, timed with the released view, plus
the partition's mean insertion, measured on the routed partition with a 21 ps ramp at ``clk``. Against flat timing the
difference splits into four terms:

- **view**: the released view's ``clk`` capacitance is the whole clock net lumped (5.18 fF at SS), while the sign-off
  view's (4.72 fF) gives the flops the mean arrival of the distributed net behind the top's leaf. It is the pin arrival
  with the released view less that with the sign-off view.
- **drive**: the insertion was measured through ``constraints/ring_stop_func.sdc``, whose ``set_driving_cell`` of a
  BUFx4 covers ``clk`` too. The timer then added that buffer's delay into the whole clock net to every flop, and kept
  its slew in place of the 21 ps ramp, so the insertion did not change with the slew at all. It is the insertion as
  measured less the insertion with an ideal 21 ps ramp and the same derates.
- **slew**: the pins see 9 to 27 ps, not 21 ps. It is the insertion at 21 ps less that at the pin's slew.
- **rest**: the sign-off view's pin arrival plus the insertion at the pin's slew, less flat timing.

Offsets in ps, the partition's mean less the top's, at the routed top of release 2.0:

====== ========= ========= ====== ====== ====== ====== ====== ======
Corner Partition Leaf      Flow   Flat   View   Drive  Slew   Rest
====== ========= ========= ====== ====== ====== ====== ====== ======
SS     0         BUFx8     +14.26 +0.36  +0.53  +12.93 +0.51  -0.07
SS     1         BUFx4f    +13.96 +1.80  +0.89  +12.93 -1.21  -0.45
SS     2         BUFx4f    +15.23 +2.97  +0.89  +12.93 -1.12  -0.44
SS     3         BUFx6f    +10.12 -4.22  +0.65  +12.93 +0.86  -0.10
TT     0         BUFx8     +11.29 +2.76  +0.54  +5.75  +2.42  -0.18
TT     1         BUFx4f    +10.40 +2.70  +0.89  +5.75  +1.52  -0.46
TT     2         BUFx4f    +11.59 +3.82  +0.89  +5.75  +1.57  -0.44
TT     3         BUFx6f    +8.10  -0.88  +0.66  +5.75  +2.70  -0.13
FF     0         BUFx8     +7.54  +2.66  +0.38  +2.11  +2.55  -0.16
FF     1         BUFx4f    +6.31  +1.66  +0.60  +2.11  +2.17  -0.23
FF     2         BUFx4f    +7.19  +2.50  +0.60  +2.11  +2.21  -0.23
FF     3         BUFx6f    +5.07  -0.13  +0.45  +2.11  +2.73  -0.09
====== ========= ========= ====== ====== ====== ====== ====== ======

The four terms sum to the offset (flow less flat) exactly. At SS the driving cell is 12.9 of the 12.2 to 14.3 ps, and
what the partition's model leaves unexplained is 0.5 ps at most. The flow's own final report, on its own extraction,
read the partitions at +8.2 to +14.1 ps at SS. The top's mean there was within 0.6 ps of flat timing's, so the offset
lay in the partition's terms.

The fix
-------

- The insertion is measured from the partition's constraints with the ``set_driving_cell`` lines left out, as a table
  of the mean late and early arrival over 4 to 120 ps of slew at ``clk``, at SS, TT and FF. The tree step and every
  clock report read it at the slew that the pin sees. At SS it is 184.6 ps at 20 ps of slew, late, with the 5% derate.
- From the tree on, the top's flow reads the partition's sign-off views. They differ from the released views only in
  the ``clk`` load, and the clocks are ideal until the tree is built, so synthesis and placement are unchanged.
- The tree step balances each partition on the middle of its late offset at the slow corner and its early offset at
  the fast corner, within 2 ps. ``PARTITION_CLOCK_LEAD`` is gone.

With the model right, what remained was the placement estimates. On the final database of the first rebuild, the
placement estimates read the top's registers 8.2 ps late and the partitions' pins 4.9 to 9.1 ps late against
sign-off's extraction, so the partitions, balanced at the tree, came out +0.9 to +6.5 ps late after routing. Setting
the clock wires' resistance and capacitance for the estimates moved nothing, so a step was added after detailed
routing (``clock_balance.tcl``): it extracts the routed top as sign-off does, times every threshold-voltage swap of
each partition's own branch buffers and of the delay cells ahead of the top's subtrees at SS, TT and FF
(``clock_swaps.tcl``), and applies the combination with the smallest worst offset (``clock_choose.py``). A swap keeps
the footprint and the pins, so the routing stands. The flow's clock reports at the three corners are written on the
same extraction after the swaps.

The swaps act 2.5 to 3 times as strongly at SS as at FF, like every cell delay, while what they correct is mostly
wire. A partition late by the same amount at every corner can therefore not be brought to zero at all three. RVT
delay cells alone at the tree, tried to match the corners of the top's and the partitions' trees, made the spread
between the corners larger (worst 4.8 ps after the swaps), and were taken back.

Trials
------

Each row is a rebuild of the top from the clock tree on, judged after routing by the routed balance's prediction
(worst offset of any partition at SS, TT or FF) and by flat timing (``make clock-means``).

============================================================== ============== ============== ===========================
Trial                                                          Before trim    After trim     Flat, worst
============================================================== ============== ============== ===========================
Tree balanced on the middle offset, swaps chosen by sum          6.5 ps        3.3 ps         3.4 ps (FF, partition 2)
Same, swaps chosen by the worst offset                           6.5 ps        3.1 ps         3.4 ps (SS, partition 2)
RVT delay cells only at the tree                                 9.2 ps        4.8 ps         5.1 ps (SS, partition 3)
Both context pairs moved (global route fix), SLVT in the tree   15.1 ps        8.5 ps         not run
West pair kept, tree on the worse corner                         8.5 ps        3.3 ps         3.1 ps (FF, partition 2)
Same, top's register leaves offered in groups                    8.5 ps        3.2 ps         not run
Rebuilt partition, no trim of the pin's buffer at the tree      14.1 ps        5.1 ps         not run
Rebuilt partition, pin's buffer trimmed at the tree             6.4 ps        2.5 ps         2.6 ps
Same, a fab_clk leaf taken out of the leaf groups (kept)         6.4 ps        2.6 ps         2.6 ps
============================================================== ============== ============== ===========================

The trim of the buffer that drives each partition pin alone, by size and threshold voltage, moves a partition by 1 to
3 ps at the tree, where a move or a delay cell moves it by 9 ps or more. It brought every partition within 1.5 to
4.4 ps at the worse corner before routing.

Results
-------

Flat timing (``make clock-means``, with the partition's and the top's sign-off extraction) against the flow's clock
reports, on the kept layout (six swaps of delay cells, partition leaves and groups of the top's register leaves):

========= ================== ================== ==================
Partition SS flat / flow     TT flat / flow     FF flat / flow
========= ================== ================== ==================
0         +1.1 / +1.1        +2.4 / +2.2        +2.2 / +2.0
1         -1.9 / -1.8        +1.6 / +1.7        +2.5 / +2.4
2         -1.0 / -1.4        -0.2 / -0.6        -0.3 / -0.6
3         -2.1 / -2.0        +1.7 / +1.7        +2.6 / +2.6
========= ================== ================== ==================

Every partition lies within 2.6 ps of the top's mean at every corner, and the flow's reports agree with flat timing
within 0.4 ps. The flow's own final report (``6_final_clock.txt``), on its own extraction with one SPEF for both
corners, read the top's registers 2.3 ps later than sign-off's extraction on an earlier trial, and is not the one
compared.

On this layout the partition's mean insertion from ``clk``, flat, less the pin's arrival on the sign-off views, is
180.5 to 184.4 ps late at SS at 15.3 to 24.5 ps of slew, 127.4 to 129.7 ps late at TT and 82.5 to 83.5 ps early at
FF. The partition's own table gives 182.3, 130.4 and 85.3 ps at 20 ps of slew.

The partitions now arrive as flat timing has them, where release 2.0 clocked them late on its estimates. Inputs into
the partitions lose that: the top's sign-off setup margin at SS was +4.8 ps on the layout before the last trial, on
``ring2_in_req[6]`` into ``u_ring_stop2`` (release 2.0: +41.5 ps on the same group), and +6.0 ps on the kept one. About 14 ps of the loss is the clock and about 23 ps the
rebuilt partition's longer path from its ring inputs to the completion engine (runs/ring_stop-grt-2.rst). Flat timing
gives +7.1 ps of setup and +7.0 ps of hold (release 2.0: +48.5 and +12.8 ps).

Not done: a correction of the placement estimates themselves, which would leave the routed trim less to do, and a
knob that moves a partition by the same amount at every corner.
