Closure 1: the register-file collision, the full-rate workload and the new top grid
====================================================================================

The changes since make-signoff-1 touch both levels. The partition's RTL takes the line compare for a search that meets
the own response write (design-review row 21), the bench adds the full-rate phase that the power and drop checks now
judge, and the top has the grid of chambal_rsb-pdn-2. Each level was rebuilt from synthesis, the partition's views
were written a corner a session, and both whole sign-offs were run with ``--record``. Both passed:

- ``ring_stop``: SIGNOFF PASS, 29 checks (``runs/ring_stop-signoff-4.txt``). The fault
  ``search_reads_written_row`` was caught by ``bench:run/test=conflicts``, and the die-area goal passed at 7,041.8 um².
- ``chambal_rsb``: SIGNOFF PASS, 29 checks (``runs/chambal_rsb-signoff-2.txt``), with the partition's run of the
  same GDS and RTL at PASS. The die-area goal passed at 41,189 um².

The own checks passed on the same layouts (flat timing, reset X, scan flush of 23 chains, SLVT, skew and withdrawn
macro).

Margins
-------

Setup is sign-off's worst slack at SS in the functional mode, hold its worst at FF. Flat timing is the own check on
both netlists with each partition's parasitics, slow corner for setup and fast for hold.

=================================== ================ ================ ==========================================
Figure                              make-signoff-1   This run         Change
=================================== ================ ================ ==========================================
Partition setup, SS                 +35.5 ps         +46.1 ps         +10.6 ps
Partition hold, FF                  +9.8 ps          +12.0 ps         +2.2 ps
Top setup, SS                       +50.8 ps         +43.2 ps         -7.6 ps
Top hold, FF                        +11.8 ps         +11.2 ps         -0.6 ps
Flat setup, func, slow              +11.6 ps         +4.1 ps          -7.5 ps
Flat hold, func, fast               +8.6 ps          +13.4 ps         +4.8 ps
Flat setup, shift, slow             +116.5 ps        +137.2 ps        +20.7 ps
Flat hold, shift, fast              +8.9 ps          +13.2 ps         +4.3 ps
=================================== ================ ================ ==========================================

No margin fell by more than 10 ps. The worst flat path is now ``snoop2_ready`` at the top's north edge into
``u_ring_stop2``'s discard counter, a port path that the top's routing sets and that the new compare does not touch.

Power and drop
--------------

================================================ ================ ================
Figure                                           make-signoff-1   This run
================================================ ================ ================
Workload judged                                  saturated        full rate
Partition power                                  15.77 mW         21.96 mW
Top power, partitions included                   76.2 mW          107.5 mW
Partition drop, VDD / VSS                        0.28% / 0.24%    0.30% / 0.28%
Top drop, VDD / VSS                              1.05% / 1.04%    1.13% / 1.05%
Per rail in all (worst rail)                     1.33%            1.43%
================================================ ================ ================

At the full rate every stop injects 0.25 requests a ring cycle, the request port's rate over four rings, and snoops
about 0.37 foreign requests a cycle, a little over half of them hitting a partial tag. Each level is within its share
(1.0% and 2.0%) and the sum within 3% a rail. The new grid takes the partitions' current through two M7 pairs and a
finer mesh fed along each strap under a pad. The old grid would read about 1.45% at this power, interpolated between
the 15.8 mW and 25 mW figures of chambal_rsb-pdn-2.

Other figures
-------------

=================================== ================ ================
Figure                              make-signoff-1   This run
=================================== ================ ================
Partition cells, synthesis          18,570           18,645
Top cells, synthesis                4,235            4,219
All levels                          78,466           78,750
Mutants, partition (all, control)   93%, 85%         93%, 85%
Mutants, top (all, control)         93%, 90%         93%, 90%
Coverage, lines and branches        100%, 100%       100%, 100%
=================================== ================ ================

Not run here: the release bars, which follow in their own runs, and the hand-off views.
