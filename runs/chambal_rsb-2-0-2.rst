Both levels rebuilt on the repaired RTL of release 2.0.2
========================================================

Release 2.0.2 changes the RTL of both levels. In the partition, a stop that is not enabled carries a flag along R2 to
R4 and the three merge delay stages, so that it merges ``missed`` into every request that it passes (six flops and an
OR into the merge). In the top, the ring side of the register handshake gates its access with the ring reset, and its
response flops lose their reset. Both levels were rebuilt by the unchanged flow from synthesis, once. This record is of
the working build of commit a19eb96, whose GDS both clean runs below reproduced.

A first clean run of a19eb96 (``make signoff``, empty build folder) gave the same GDS, every own check passed, and
sign-off failed at both levels on the record check alone, because runs/signoff.csv still held release 2.0.1's
figures::

    fail wire_length_um: 1.7391e+05, recorded as 1.7829e+05 (within 3.57e+03)      (ring_stop)
    fail cell_area_um2: 1515.1, recorded as 1474.1 (within 29.5)                    (chambal_rsb)
    fail synth_cells: 4550, recorded as 4665 (within 93.3)
    fail wire_length_um: 1.711e+05, recorded as 1.5906e+05 (within 3.18e+03)

The figures were recorded with ``signoff run --record`` on the working build, and the clean run was repeated on commit
7ba7bff, which signed off (runs/release-9.txt).

Results
-------

Sign-off's figures on the working build, against release 2.0.1 (runs/release-8.txt):

=============================================== ======================== ========================
Figure                                          Release 2.0.1            Release 2.0.2
=============================================== ======================== ========================
Partition, synthesized / placed cells           18,831 / 21,660          18,944 / 21,805
Partition, flops                                3,828                    3,834
Partition, setup at SS / hold at FF             +31.6 / +10.8 ps         +34.8 / +15.1 ps
Partition, wire                                 178.3 mm                 173.9 mm
Partition, power and drop                       22.0 mW, 0.31%           21.9 mW, 0.32%
Partition, port-register skew / clock slew      4.9 / 37.0 ps            5.2 / 35.9 ps
Top, synthesized / placed cells                 4,665 / 10,090           4,550 / 10,163
Top, setup at SS / hold at FF                   +6.0 / +12.4 ps          +17.6 / +13.4 ps
Top, setup in shift                             +178.9 ps                +135.7 ps
Top, wire                                       159.1 mm                 171.1 mm
Top, power and drop                             109.5 mW, 1.15%          109.7 mW, 1.15%
Top, port-register skew / clock slew            8.5 / 24.5 ps            5.2 / 19.7 ps
Cells over all levels                           79,940                   80,277
=============================================== ======================== ========================

Global routing left no gcell edge over capacity at either level, and detailed routing ended with no violation.

The partitions' clock against the top's
---------------------------------------

The routed balance (``clock_choose.py``) found nine threshold-voltage swaps with a predicted worst offset of 3.6 ps,
and flat timing (``make clock-means`` on sign-off's extraction) gave::

    clock_means_compare: corner   partition        flat    flow flow-flat
    clock_means_compare: slow     u_ring_stop2     -3.8    -3.5      +0.3 flat over 3 ps
    clock_means_compare: typical  u_ring_stop1     +3.5    +3.6      +0.1 flat over 3 ps
    clock_means_compare: fast     u_ring_stop1     +3.5    +3.5      +0.0 flat over 3 ps
    clock_means_compare: fast     u_ring_stop2     +3.6    +3.6      +0.0 flat over 3 ps
    clock_means_compare: FAIL 4 partition corners

The flow's reports agree with flat timing within 0.8 ps, inside their 2 ps bar, but four partition corners lie
0.5 to 0.8 ps beyond the 3 ps target of release 2.0.1 (2.0.1: 2.6 ps).

Before the swaps, on the routed top, the partitions' offsets (partition less top, ps) were:

========= ============ ============ ============ ============
Corner    Partition 0  Partition 1  Partition 2  Partition 3
========= ============ ============ ============ ============
SS, late  +1.8         +1.4         +2.2         +2.4
TT, late  +3.3         +4.8         +5.9         +4.5
FF, early +2.2         +4.5         +5.4         +3.4
========= ============ ============ ============ ============

Every swap that the balance can make moves an offset at SS, TT and FF in about the ratio 1.7 : 1 : 0.5: a partition's
own leaf from RVT to LVT by -9.9, -6.3 and -3.4 ps, a group of the top's register leaves by +2.9, +1.7 and +0.8 ps.
Partition 2 needs about -3 ps at TT and FF but little at SS. Along that one direction its best is about 3.6 ps off at
one corner, whatever the other partitions do, so no choice of swaps meets 3 ps on this layout. The tree step balances
late at SS and early at FF only; at the tree the two already stood 2.7 to 6.2 ps apart for each partition, and
routing moved every partition later by 3.6 to 5.2 ps at SS and 1.3 to 2.2 ps at FF against the placement estimates.

Trial: aiming the tree by the routing shift
-------------------------------------------

One trial aimed the tree step at each partition 4.3 ps early at SS and 1.8 ps early at FF, the mean shift that routing
had added. It made the top's register subtrees 17.4 ps later (14.3 ps before), and with the partitions clocked
earlier the top's setup repair rebuffered the ring paths into the west partitions more. Global routing then left two
gcell edges one track over capacity at the east pin edge of the west context pair's bank 1 (x = 116.3 to 118.0 um,
y = 76.4 to 80.9 um), where the repair's buffers and the bank's tie cells stand in a column at x = 119.2 um, and the
flow stopped before detailed routing::

    route overflow: over (117.4200, 76.3800) - (117.9900, 76.9500) capacity 7 usage 8, 8 nets, Horizontal congestion
    route overflow: over (116.2800, 80.3700) - (116.8500, 80.9400) capacity 2 usage 3, 3 nets, Horizontal congestion

The trial was taken back, since its gain was not measured and it trades the top's setup margin on its worst paths for
the clock target. The released layout is the first rebuild, with the 3 ps target missed by up to 0.8 ps.

Not done
--------

- A knob that moves a partition by the same amount at every corner, or a tree step that judges the typical corner.
- The trial's overflow was not mended, and its clock offsets were never measured.
