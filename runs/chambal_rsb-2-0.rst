Top rebuilt in one pass on the partition of release 2.0
=======================================================

The top of release 2.0 was rebuilt from synthesis on the views of the partition of release 2.0 (runs/ring_stop-pins-1.rst),
with the answer time-out's registers in its RTL, the monitor corridor kept free by its floorplan and the pin plan of
release 1.2. This record is of the working build of commits 09a48bb to 783fe63. The top's flow takes about three
minutes to GDS on 8 threads.

Judged at placement
-------------------

At global placement, before the tree, the local groups read their worst setup slack at the placement estimates as
below (``3_3_place_gp_groups.txt``), against the top of release 1.2 at the same stage:

=============== ============== ==============
Group           1.2            2.0
=============== ============== ==============
snoop0, snoop1  +39.8 ps       +53.3 ps
snoop2          -24.1 ps       +44.3 ps
snoop3          +55.5 ps       +44.2 ps
partial2, 3     +79.3 ps       +38.2 ps
partial0, 1     +79.9 ps       +137.2 ps
request         +44.4 ps       +67.3 ps
=============== ============== ==============

The south row's snoop group no longer starts negative. The worst path of partial2 and partial3 at this stage is
``partial_ready`` out of the partition, which repair buffers later; their inputs come back at sign-off (below).

A trace of every band bit through the top's buffers (``make band-wire``) found an HB1xp67 as a rebuffer on
``u_ring_stop0/snoop_data[65]`` (``rebuffer6334``, HB1xp67_ASAP7_75t_SL). The HB cells were open to setup repair from
the tree on, because hold repair needs them. Setup repair now runs with them barred at both levels, and hold repair
has them back.

Clock tree
----------

The top's tree as built came out about 20 ps faster than release 1.2's (mean 365.3 ps against 385.5 ps at SS on
placement estimates), so the balancing delayed the top's sinks. One cell for every subtree of them, as in 1.2, took
HB1xp67 at eight subtrees of 117 to 412 registers, and the routed top's registers then spread from -13.0 to +27.8 ps
around their mean at SS (release 1.2: -3.9 to +3.0 ps). The completion merge's registers were the latest::

    clock repair: the top's sinks delayed by HB1xp67_ASAP7_75t_R at 8 subtrees, worst partition 17.1 ps from its aim
    u_completion_merge.skid_word[73]$_DFFE_PP_/CLK   421.6

The balancing now gives each subtree a chain of up to three cells, each the one that brings its registers nearest to
the shift that the partitions need, and balances the partitions twice::

    clock repair: subtree at clkbuf_4_2_0_ring_clk_port2156/A, 412 registers, BUFx4_ASAP7_75t_R and HB1xp67_ASAP7_75t_SL, -0.4 ps off the shift
    clock repair: subtree at clkbuf_leaf_4_ring_clk_port2156/A, 308 registers, HB1xp67_ASAP7_75t_R and BUFx4_ASAP7_75t_SL, -0.8 ps off the shift

With the partitions aimed 6 ps ahead of the top's mean, as in 1.2, the routed top left them 4.6 to 14.8 ps ahead
(setup at SS +9.0 ps in the flow's report). Aimed at the mean itself, the flow's report and the views put them 0.8 ps
after to 9.4 ps ahead of the top's registers, and both levels signed off, but the own check of flat timing failed
hold at FF by 4.6 ps, on ``req_data[87]`` into the request steering::

    flat_timing: FAIL hold/func/fast WNS -4.6 ps, TNS -4.6 ps
    171.3  171.3   clock network delay (propagated)      (reference, a partition's register)
    214.2  214.2   clock network delay (propagated)      (u_request_steering.second_data[87])

Flat timing of both levels placed the partitions' registers 15.5 ps ahead of the top's at SS and 6.8 ps at FF (mean
late arrival 385.9 against 401.4 ps at SS, mean early arrival 179.4 against 186.2 ps at FF), where the views and the
measured insertion gave 3 ps. The balancing reads the pin arrival on the partition's released views, whose clock pin
carries the whole clock net, and the mean insertion from an ideal pin. With all its registers, flat timing picks a
partition register as the reference of the port budgets, so the top's input budgets moved with the partitions. The
top of release 1.3.1 had the same offset (13.0 ps at SS) and a top register as its reference. The partitions are now
aimed 10 ps after the top's mean on those estimates (``PARTITION_CLOCK_LEAD = -10``), and flat timing of the routed
top on the flow's parasitics then has the two levels' means within 1.1 ps at SS (386.7 and 385.6 ps) and 1.2 ps at
FF (178.4 and 179.6 ps).

The routed top, flat across both levels with sign-off's parasitics (``make clock-means``), mean clock arrival of each
level's flops:

============ ================================= ===================================================
Corner       Top's 1,199 flops, mean and range Each partition's 3,828 flops against the top's mean
============ ================================= ===================================================
SS, late     386.3 ps, 381.3 to 399.8 ps       +0.4, +1.8, +3.0, -4.2 ps (u_ring_stop0 to 3)
TT, late     271.0 ps, 266.2 to 278.8 ps       +2.8, +2.7, +3.8, -0.9 ps
FF, early    178.6 ps, 175.1 to 183.2 ps       +2.7, +1.7, +2.5, -0.1 ps
============ ================================= ===================================================

The flow's own clock report, which reads the partitions on their released views with the measured insertion, puts
them 8.2 to 14.1 ps after the top's mean at SS on the same layout.

Global route and the band
-------------------------

Global routing left 3 gcell edges on M6 one track over capacity, at x = 138 to 154 um in the band, after repair
(release 1.2: none), and detailed routing ended with no violation. The corridor's blockages were taken out after
detailed routing, and nothing of the block is left on M6 in the corridor or over the keep-out::

    corridor: cut 8 supply straps and removed 16 supply vias on M6
    corridor: 2 blockages taken out, no shape on M6 in the open areas

The snoop and partial groups, from each partition pin through the top's buffers to the top pin (``make band-wire``).
In release 1.3.1 six bits of each snoop group and six of each partial group pass logic of the time-out and are left
out of its row:

=========== ========================== ========================== ==========================
Group       1.2: wire, crossing pairs  1.3.1: wire, crossing pairs 2.0: wire, crossing pairs
=========== ========================== ========================== ==========================
snoop0      9,393 um, 2,830            8,822 um, 2,821            9,033 um, 0
snoop1      8,522 um, 2,830            7,955 um, 2,821            9,080 um, 0
snoop2      14,103 um, 2,830           13,457 um, 2,821           9,442 um, 0
snoop3      13,362 um, 2,830           12,754 um, 2,821           9,378 um, 0
partial0..3 5,624 um, 46 each          (through the join)         5,078 um, 0
All         51,003 um                  46,268 um (368 bits)       42,011 um
=========== ========================== ========================== ==========================

No bit pair of a group crosses in the band any more. The south row's snoop groups lose about 4.3 mm each, and the
snoop groups in all 8.4 mm against release 1.2. The north row's snoop groups gain up to 0.6 mm, because their
partition pins now stand 14 to 38 um east of the top's pins instead of under them. The top's whole wire is 161.5 mm
(1.3.1: 161.2 mm; 1.2: 145.1 mm).

Margins by pin group at sign-off
--------------------------------

``make margins``, functional mode; 1.2 and 1.3.1 are their sign-off runs of the release-6 build:

=========== ================ ================ ================ ================
Group       Setup 1.2        Setup 1.3.1      Setup 2.0        Hold 2.0
=========== ================ ================ ================ ================
snoop0      +56.9 ps         +51.4 ps         +67.0 ps         +51.4 ps
snoop2      +54.7 ps         +57.7 ps         +69.5 ps         +49.8 ps
partial2    +52.0 ps         +23.3 ps         +71.4 ps         +43.6 ps
partial0    +56.9 ps         +39.7 ps         +79.6 ps         +28.4 ps
request     +45.6 ps         +45.6 ps         +70.6 ps         +15.7 ps
completion  +125.0 ps        +122.5 ps        +147.8 ps        +36.3 ps
snoop1      +72.8 ps         +70.5 ps         +65.3 ps         +52.8 ps
snoop3      +62.3 ps         +58.0 ps         +62.1 ps         +53.2 ps
partial3    +51.6 ps         +23.0 ps         +62.4 ps         +42.3 ps
partial1    +42.0 ps         +11.4 ps         +49.4 ps         +28.0 ps
ring0_in    +27.8 ps         +27.6 ps         +40.9 ps         +23.9 ps
ring2_in    +28.0 ps         +26.9 ps         +41.5 ps         +23.6 ps
ring1_out   +131.0 ps        +132.2 ps        +89.9 ps         +68.2 ps
ring3_out   +136.8 ps        +138.6 ps        +95.7 ps         +66.7 ps
=========== ================ ================ ================ ================

The partial groups get back what the join took: +49.4 to +79.6 ps against +11.4 to +39.7 ps in release 1.3.1, and
7.4 to 22.7 ps more than release 1.2. With the partitions' registers 10 ps later against the top's on the views,
every input into a partition gains about that much at the top, and the outputs of the east partitions lose it
(``ring1_out``, ``ring3_out``, still above +89 ps). The request group's hold is +15.7 ps (1.3.1: +22.3 ps).

Sign-off
--------

================================== ====================== ======================
Figure                             1.3.1 (time-out ECO)   2.0
================================== ====================== ======================
Setup at SS, func                  +11.4 ps               +40.9 ps
Hold at FF                         +11.2 ps               +12.8 ps
Setup in shift                     +94.1 ps               +106.8 ps
Port-register skew                 15.8 ps                11.1 ps
Clock slew at typical              36.5 ps                28.2 ps
Power, full-rate window            108.6 mW               109.5 mW
Static IR drop                     1.14%                  1.14%
Cells, synthesized / placed        6,123 / 11,768         4,663 / 10,276
Cells over all levels              80,654                 79,938
================================== ====================== ======================

The first run of both levels (``make signoff`` on the working build, with the partitions aimed at the top's mean)
passed every check but ``record``, whose figures had moved (the top's cell area, synthesized cells, wire and timed
endpoints, the partition's wire), and ``levels``, which reads the partition's verdict::

    SIGNOFF FAIL ring_stop (not signed off): 29 passed; failed: record
    SIGNOFF FAIL chambal_rsb (not signed off): 28 passed; failed: levels, record

After the change of aim the top was rebuilt, and both levels were signed off with ``--record`` on the working build,
which wrote their figures to ``runs/signoff.csv``::

    SIGNOFF PASS ring_stop: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS chambal_rsb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Sizes
-----

Synthesis of each level (the flow's synthesis reports) and of each changed unit alone, with the same script,
libraries and dont-use list and a 1 ns clock on every port:

==================================== ======================= =======================
Level or unit                        1.3.1                   2.0
==================================== ======================= =======================
``ring_stop``                        18,649 cells, 3,143 um² 18,835 cells, 3,177 um²
``chambal_rsb``                      6,131 cells, 16,604 um² 4,671 cells, 16,474 um²
``answer_timeout`` (one ring)        463 cells, 55.2 um²     309 cells, 35.5 um²
                                     (top)                   (partition)
``timeout_tick``                     30 cells, 3.9 um²       (in ``answer_timeout``)
``answer_registers`` (one ring)      (in ``answer_timeout``) 119 cells, 14.0 um²
==================================== ======================= =======================

The top's level areas include the context table's macros. The units' figures come from synthesizing each alone, so
they are estimates of what each adds inside its level.

Not checked: why the measured insertion and the released views put the partitions 12 to 15 ps later than flat
timing does. The lead of -10 ps answers the offset that this layout showed, not its cause. Global routing left 3
gcell edges one track over on M6 in the band after the rebuild as well.
