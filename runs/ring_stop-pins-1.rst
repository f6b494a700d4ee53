Partition rebuilt with the band-facing pin plan
===============================================

The partition of release 2.0 was rebuilt from synthesis with the answer time-out in its RTL and its band-facing pins
placed by the pin plan (Chambal-RSB specification, section Partition pin plan), and nothing left to the pin placer.
This record is of the working build of commits b1712ef to 68a4541. The flow takes about a minute from synthesis to
GDS on 8 threads, so each trial below was run to the routed database and judged by pin group on the flow's own
extraction, with the partition's functional constraints in OpenSTA at SS (setup) and FF (hold), against the routed
partition of release 1.0 read the same way.

Macro order
-----------

The first run stopped in the pin step: ``scan_in[1]`` stood in front of a register file. The macro script places each
pair of register files under the mean position of the placed ports that its pins reach, and those are the ring pins
on the west edge for all four macros, so every pull is 0.0 um to one decimal. The order of the pairs then came from
rounding, and the netlist of the time-out turned it round: the outstanding table's 64x64 pair stood west (19.58 to
36.30 um) where release 1.0 had the injection queue's 32x46 pair. The flow now breaks ties by ``MACRO_ORDER``.
Both orders were laid out with the pin plan fitted to each:

============================================ =============== ============== ==============
Figure (flow's extraction)                   Release 1.0     2.0, 32x46     2.0, 64x64
                                                             west           west
============================================ =============== ============== ==============
Setup WNS at SS                              +39.8 ps        +20.4 ps       +36.6 ps
Hold WNS at FF                               +13.9 ps        +9.6 ps        +14.6 ps
``inject_*`` setup at SS                     +70.0 ps        about +20 ps   +61.2 ps
============================================ =============== ============== ==============

With the 32x46 pair west, ``inject_data`` runs 60 to 90 um from its pins at 91 to 111 um to the injection queue's
files, and the worst path took three HB cells that hold repair put in for the macros' 50 ps of write-data hold::

    input447/Y (HB1xp67_ASAP7_75t_SL)       65.9   781.1
    rebuffer3311/Y (HB1xp67_ASAP7_75t_R)   125.9   909.9
    hold3035/Y (HB2xp67_ASAP7_75t_R)       149.7  1063.0
    u_injection_queue.u_address_sram.u_macro/wdata_in[45]

The 64x64 pair therefore stands west, beside the ring inputs that its search serves, and the 32x46 pair east at
54.80 to 66.96 um, beside the inject pins. ``rebuffer3311`` was setup repair's choice: HB cells are now barred from
setup repair at both levels and given back to hold repair.

Margins by pin group at sign-off
--------------------------------

Sign-off of the rebuilt partition (``make margins``, functional mode, worst slack of the paths that start or end at
each group), against sign-off of the partition of release 1.0 (release-6 build):

=============== ============= ============= ============= =============
Group           Setup 1.0     Setup 2.0     Hold 1.0      Hold 2.0
=============== ============= ============= ============= =============
control         +68.4 ps      +88.4 ps      +21.3 ps      +24.0 ps
completion      +46.1 ps      +45.3 ps      +26.6 ps      +32.0 ps
events          +200.9 ps     +211.7 ps     +62.5 ps      +55.4 ps
reset           +275.1 ps     +270.6 ps     +21.1 ps      +27.7 ps
snoop           +76.6 ps      +64.6 ps      +22.8 ps      +30.9 ps
partial         +55.7 ps      +53.6 ps      +20.8 ps      +23.8 ps
inject          +72.9 ps      +62.5 ps      +19.9 ps      +21.4 ps
ring_in         +56.3 ps      +54.5 ps      +12.0 ps      +23.2 ps
feedthrough_in  +222.3 ps     +235.4 ps     +19.4 ps      +19.0 ps
ring_out        +118.6 ps     +86.0 ps      +61.3 ps      +52.6 ps
feedthrough_out +152.1 ps     +155.0 ps     +59.0 ps      +53.4 ps
=============== ============= ============= ============= =============

The band-facing groups keep their margins within 12.0 ps, and ``ring_out`` loses 32.6 ps but keeps 86 ps. The
snoop outputs lose 12 ps because their registers now stand at 68.7 to 87.0 um, away from part of the logic that fills
them; the top gains more than that on the same paths (runs/chambal_rsb-2-0.rst).

======================================= =============== ===============
Figure (sign-off)                       Release 1.0     Release 2.0
======================================= =============== ===============
Setup at SS, func                       +46.1 ps        +45.3 ps
Hold at FF                              +12.0 ps        +14.5 ps
Cells, synthesized / placed             18,645 / 22,222 18,831 / 21,910
Wire                                    165.2 mm        179.9 mm
Power, full-rate window                 22.0 mW         22.1 mW
Static IR drop                          0.30%           0.40%
Port-register skew                      6.0 ps          5.5 ps
Clock slew at typical                   36.5 ps         35.1 ps
Starting utilization (floorplan check)  52.1%           52.8%
======================================= =============== ===============

The wire grew by 8.9% on every layer, mostly from the inject and completion groups, which now run to macros and logic
that the pin placer of release 1.0 had put their pins in front of. The record check failed on it until the figures
were recorded (``runs/signoff.csv``). Every other check passed: ``SIGNOFF FAIL ring_stop (not signed off): 29 passed;
failed: record``.

Not checked here: the partition's margins at global route on its own, since every trial ran to GDS; and whether a
third macro order or a different pin order inside the east span would give the snoop group back its 12 ps.
