The top rebuilt for the partitions' clock means, release 2.0.3
===============================================================

Release 2.0.2 left four partition corners 0.5 to 0.8 ps beyond the 3 ps target for the partitions' mean clock arrival
against the top's, flat (runs/chambal_rsb-2-0-2.rst). Release 2.0.3 rebuilds the top from its clock tree on, with the
RTL, the partition, the floorplan and the placement of release 2.0.2. Two flow files changed: the tree step's trim of
each partition's pin buffer (``clock_repair.tcl``) and the router's M6 reserve (``route_setup.tcl``). No ECO script or
patch was written. This record is of the working build of commit 29043d6, whose GDS the clean run of that commit
reproduced (runs/release-10.txt).

The cause of the miss
---------------------

Routing moves the partitions against the tree's placement estimates: on 2.0.2 every partition came out later by 3.6
to 5.2 ps at SS and 1.3 to 2.2 ps at FF (runs/chambal_rsb-2-0-2.rst). The routed balance answers that by threshold-voltage swaps, and every swap it
can make moves a partition's offsets at SS, TT and FF in one ratio, about 1.7 : 1 : 0.5. The routing shift lies close
to that line, so the balance can take it back. What it cannot take back is the part of a partition's offsets across
that line, measured here as the fast corner's early offset less 0.3 times the slow corner's late one. On 2.0.2 the
tree's trim chose each partition's pin buffer by the worse corner as it stood, and left that part at 3.8 and 3.9 ps
for partitions 1 and 2. Routing added up to 0.9 ps to it, and the balance could then bring partition 2 no nearer than
3.6 ps at one corner.

A probe on the routed top of 2.0.2 timed each size and threshold voltage of the four pin buffers at SS, TT and FF on
sign-off's extraction (a scratch script, not kept). A threshold-voltage swap of a pin buffer moves that part by 0.3 ps
at most. A change of size moves it by up to -2.4 ps, mostly through the slew at the partition's pin, which the
partition's insertion follows: BUFx12 to BUFx4f moved partition 2 by -0.2, -1.7 and -2.2 ps at SS, TT and FF.

What answers it
---------------

The trim at the tree now takes the pin buffer that leaves the least after an ideal balance along the swaps' line
(ratio 0.3, at most 6 ps at SS either way), plus a fifth of the worse offset as it stands. It chose BUFx4f for
partitions 1, 2 and 3 and BUFx3 for partition 0 (2.0.2: BUFx12, BUFx12, BUFx4f and BUFx3). The part across the line,
partition less top, in ps, from the tree's report after repair (``4_cts_clock_repaired.txt``) and from the routed top
before the swaps (``clock_balance/swaps_*.txt``):

============================== ======== ======== ======== ========
Part across the swaps' line    ``0``    ``1``    ``2``    ``3``
============================== ======== ======== ======== ========
2.0.2, at the tree             +0.9     +3.8     +3.9     +2.5
2.0.2, routed                  +1.7     +4.1     +4.8     +2.7
2.0.3, at the tree             +1.0     +1.6     +1.8     +2.4
2.0.3, routed                  +1.5     +2.3     +2.3     +3.0
============================== ======== ======== ======== ========

Against the tree's report after repair, routing moved the partitions of 2.0.3 later by 3.7 to 4.3 ps at SS and 1.6
to 2.0 ps at FF (the same comparison gives 3.0 to 4.9 and 1.1 to 2.3 ps on 2.0.2). The
routed balance swapped the four pin buffers from RVT to SLVT, two of the top's delay cells from LVT to SLVT and the
top's three register-leaf groups to LVT, LVT and SLVT, and predicted 2.2 ps at worst (2.0.2: 3.6 ps).

Attempts
--------

1. The new trim with the router's M6 reserve at 0.15 (run ``chambal_rsb-2-0-3a``). The tree left every partition
   within 1.8 ps of the swaps' line. Global routing stopped before detailed routing: the first route left one M6 edge
   at the west context pair's east pins one track over (capacity 7, usage 8, at x = 117.4 um, y = 88.4 um), and after
   the route-stage repair, which rebuffered the ring paths between the partitions more than on 2.0.2 (453 buffers),
   one edge in the band's top row under partition 0's east corner (x = 123.7 um, y = 96.3 um) stood one track over
   the adjusted capacity, with free tracks on it::

       route overflow: over (123.6900, 96.3300) - (124.2600, 96.9000) capacity 18 usage 18, 18 nets, Horizontal congestion

   Not kept.
2. The same tree with the M6 reserve at 0.10 (run ``chambal_rsb-2-0-3b``). Over the context banks M2 and M4 are
   blocked, so M6 is the only horizontal layer at a bank's pin edge, where the platform's reserve of 0.25 had already
   left one edge a track over before 0.15 was set. Global routing ended with no edge over capacity and detailed routing with no violation.
   Kept.

Results
-------

``make clock-means`` on the clean run (runs/release-10.txt), partition less top, flat, in ps, with the flow's reports
beside:

========= ============ ============ ============ ============ ==============
Corner    ``0``        ``1``        ``2``        ``3``        flow against
========= ============ ============ ============ ============ ==============
SS, late  +0.2 (+1.0)  -2.1 (-0.1)  -2.0 (-3.8)  -1.0 (+0.4)  0.8 ps at most
TT, late  +1.8 (+2.5)  +1.3 (+3.5)  +1.7 (+2.2)  +2.4 (+3.0)  0.8 ps at most
FF, early +1.0 (+1.3)  +1.1 (+3.5)  +1.4 (+3.6)  +2.1 (+2.2)  0.4 ps at most
========= ============ ============ ============ ============ ==============

Release 2.0.2's figures are in brackets. ``make clock-means`` passes: every partition lies within 2.4 ps of the top's
mean (2.0.2: 3.8 ps), and the flow's reports within 0.8 ps of flat timing.

Sign-off's figures on the clean run, against release 2.0.2 (runs/release-9.txt):

=============================================== ======================== ========================
Figure                                          Release 2.0.2            Release 2.0.3
=============================================== ======================== ========================
Partition                                       as in 2.0.2              the same GDS (df7fabd3)
Top, synthesized / placed cells                 4,550 / 10,163           4,550 / 10,622
Top, setup at SS / hold at FF                   +17.6 / +13.4 ps         +18.6 / +12.9 ps
Top, setup in shift                             +135.7 ps                +147.9 ps
Top, wire                                       171.1 mm                 179.8 mm
Top, power and drop                             109.7 mW, 1.15%          110.1 mW, 1.15%
Top, port-register skew / clock slew            5.2 / 19.7 ps            4.4 / 23.6 ps
Flat timing, setup SS / hold FF                 +16.8 / +13.4 ps         +32.3 / +12.9 ps
Own clock-skew check, SS / FF                   9.0 / 7.7 ps             8.5 / 6.6 ps
Views kindest at 50 ps or less, setup / hold    0.71 / 1.52 ps           0.38 / 1.38 ps
SLVT share of the top's cells                   4.2%                     4.3%
Mutants, all / control                          93% / 95%                93% / 95%
=============================================== ======================== ========================

The top's placed cells and wire grew with the route-stage repair, which rebuffered ring paths between the partitions
that the new tree left tighter on the estimates (466 buffers at its first step, where 2.0.2 inserted none).

A target of 2.0.2 that does not hold
-------------------------------------

The ``partial2`` group's setup margin at the top fell from +51.8 to +21.1 ps (``make margins``; the other partial
groups +56.2 to +81.3 ps, 2.0.2: +51.8 to +86.2 ps), so that group no longer has the join's cost back. Its worst path,
``partial2_data[8]`` to partition 2, now runs through three SLVT rebuffers of the timing repair (``rebuffer7047``,
``rebuffer2199``, ``rebuffer7048``). The flow's group report reads the loss from global routing on (+22.8 ps, 2.0.2:
+52.0 ps). Which repair step took it, and why, was not analysed, and no run was made to win it back.

Not done
--------

- The partition was not rebuilt and its figures are those of release 2.0.2.
- The probe of sizes at the routed stage is not part of the flow; the flow trims sizes at the tree only, on the
  placement estimates.
