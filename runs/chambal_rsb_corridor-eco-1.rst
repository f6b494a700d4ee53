ECO 1: the monitor corridor, metal only
=======================================

The ECO of Chambal-RSB specification, section Monitor corridor, was applied to the routed top of release 1.0.1
(``make corridor-chambal_rsb``) in a working build whose layouts equal those of release-2 (same GDS checksums). It
started from ``base/6_final.odb`` and wrote the flow variant ``corridor``::

    corridor: M6 open over the keep-out 70 68 90 88 and the corridor 0 76.976 70 79.024 um
    corridor: cut 8 supply straps and removed 16 supply vias on M6
    corridor: 77 signal nets to route again
    corridor: no shape on M6 in the open areas

Detailed routing ended with no violation. The ECO configuration's whole sign-off passed with 30 checks
(``runs/chambal_rsb_corridor-eco-1.txt``), frozen and goals among them: no cell was added, removed, resized or moved,
and the logic, clock tree, placement, cells and fill, pins, pin order, outline and the M8 and M9 layers are those of the
released database. Sign-off counts 91 nets rerouted (the 77 selected and those whose pin vias on M1 changed with
them). The corridor check passed on the ECO's DEF and on its abstract, which the views step opened on M6::

    check_corridor: 6_final.def: 13885 shapes on M6, 0 of them in the corridor or over the keep-out
    check_corridor: chambal_rsb.lef: 0 M6 shapes of the abstract in the corridor or over the keep-out
    check_corridor: corridor 2.048 um wide with 32 M6 tracks; stated 2.048 um and 32 tracks
    check_corridor: PASS the corridor and the keep-out are open

``make picture-corridor`` draws the ECO's routed top with the corridor marked (``runs/chambal_rsb_corridor.png``).

Margins before and after
------------------------

================================= ================ ================ =========
Figure                            Release 1.0.1    Corridor ECO     Change
================================= ================ ================ =========
Top setup, SS (sign-off)          +46.852 ps       +46.878 ps       +0.03 ps
Top hold, FF (sign-off)           +9.768 ps        +9.795 ps        +0.03 ps
Flat setup, func, slow            +25.5 ps         +25.5 ps         none
Flat hold, func, fast             +14.6 ps         +14.2 ps         -0.4 ps
IR drop, worst rail               1.13%            1.13%            none
Power                             107.52 mW        107.54 mW        +0.02 mW
Wire on M5                        23,023 um        23,432 um        +409 um
Wire on M6                        20,222 um        19,184 um        -1,038 um
Wire on M7                        36,448 um        36,252 um        -196 um
================================= ================ ================ =========

Release bars and hand-off
-------------------------

``signoff run signoff/chambal_rsb_corridor.toml --release`` passed with 31 checks. ``make handoff`` then collected the
ECO's top with the partition of release 1.0.1, and timed the written constraints within 0.37 ps of the ECO's sign-off
on either parasitics. ``make check-handoff`` passed on that folder::

    handoff_check: corridor M6 [0.0, 76.976, 70.0, 79.024] and keep-out [70.0, 68.0, 90.0, 88.0]: 0 abstract shapes, 0 GDS shapes on M6/60 there
    handoff_check: the corridor and the keep-out are open in the top's abstract and GDS
    handoff_check: PASS the views are nowhere more than 2 ps kinder than flat timing where flat timing leaves 50 ps or less
    handoff_check: PASS /var/cache/chambal-rsb/build/handoff

What was not run
----------------

``make signoff`` with the ECO steps (commit 8224a7e) has not been run from start to end; each of its steps was run on
its own here, in a working build. Release 1.1 has not been built from a clean checkout.

Later, the release 1.1 run (``runs/release-3.txt``) ran ``make signoff`` with the ECO steps from start to end on a
clean checkout of commit 50a26a4, and gave the same ECO layout (DEF and GDS checksums) and the same figures.
