ring_stop global route 2: band port registers in front of their pins
====================================================================

The first global route of the released partition (release 2.0) left two gcell edges one track over capacity at the
band-facing edge, and the overflow stop accepted exactly these two by position (runs/chambal_rsb-grt-1.rst). The
release floorplan, rebuilt at 4 threads, gives the same edges and slacks as the released build.
The congestion report after the last repair reads::

    violation type: Horizontal congestion
        comment: capacity:29 usage:29 congestion:1
        bbox = (35.3400, 0.0000) - (35.9100, 0.5700) on Layer -
    violation type: Horizontal congestion
        comment: capacity:26 usage:26 congestion:1
        bbox = (66.1200, 0.5700) - (66.6900, 1.1400) on Layer -

The report adds up the horizontal layers, so usage equals capacity there. The router's final table shows that both
edges are on M2, one track over, with a track to spare on M4 or M6::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
    M2              144313         41910           29.04%             1 /  0 /  2

The repair's incremental routes store no congestion entries of their own, so this report holds the entries of the
first route. In the routing guides after the repair the two edges carry 28 and 25 tracks, within capacity, but the
first route is the one that overflowed.

Cause
-----

Both edges lie in the 1.1 um between the die's south edge and the register files, which stand on the core's lower
edge at y = 1.104 um. The first lies under bank 1 of the outstanding table, 0.4 um inside its east pin edge, the
second 0.3 um inside the east pin edge of the injection queue's request file. Over a register file M1 to M4 are
blocked, so a horizontal wire that passes a pair within the macros' height has only M6 over them or the two gcell rows
below them. M6 over the 64x64 pair was nearly full, at 8 or 9 of its 9 tracks in most gcell rows between its straps,
so the two rows below the macros were the only way left.

================================ ===================== ============ ======================= ======================
Edge (gcell, um)                 Tracks M2 / M4 / M6   Kept back    Capacity M2 / M4 / M6   Usage after repair
================================ ===================== ============ ======================= ======================
(35.34, 0.00), x 35.91           14 / 12 / 9           25 / 15 / 0% 10 / 10 / 9, 29         10 / 10 / 8, 28
(66.12, 0.57), x 66.69           15 / 12 / 9           25 / 15 / 0% 26 in all                9 / 8 / 8, 25
================================ ===================== ============ ======================= ======================

The first row's capacity follows from its tracks alone. In the second row the request file's M1 to M4 obstruction,
which starts at y = 1.104 um, takes the top M2 and M4 tracks. The split of its 26 tracks by layer was not read from
the router. In the first route M2 took 11 of its 10 tracks at each edge.

The nets that cross the edges are band-pin nets whose registers stand on the far side of a macro pair from their
pins. Of the 28 nets at the first edge, 15 are ``snoop_data`` bits and 3 are ``out_of_reset`` and two ``scan_out``
bits. Of the 25 at the second, 14 are ``snoop_data`` bits and 3 event outputs. The snoop group's pins stand at x =
68.7 to 87.0 um, but its 88 output registers were spread from x = 7.7 to 102.4 um (mean 30.9 um), following the ring
pipeline stages that feed them. ``snoop_data[18]``, for one, left its register at x = 13.9 um for its pin at 72.6 um.
The event group's pins stand at x = 45.9 to 49.4 um, and its registers stood by the answer time-out at x = 95 to
108 um. Their output buffers stood beside the registers, so each bit ran 40 to 60 um along the band edge, under both
pairs or under the injection queue's pair. The other nets are macro read data that run around a file whose pin edge
faces away from their logic, and logic across the 64x64 pair.

The band pins are not the cause. They are M5, which runs north to south, and none stands in front of a macro. Nor is
the grid: no strap or rail lies in the two rows under the macros, since the first M6 straps lie at y = 1.449 to
2.121 um and the M2 rails stop at the macros. The rows under the macros hold no cells, so placement density plays no
part.

Fix
---

``flow/ring_stop/port_registers.tcl`` finds the output register of every port of the snoop and event groups by query,
back from the port through buffers and inverters, and sets the registers in bit order in the lowest rows in front of
their group, a register's width apart. They are held (FIRM) through global placement, before the scan chains are
stitched by location, and ``flow/ring_stop/port_registers_release.tcl`` frees them afterwards for repair and
legalization. After placement the snoop registers stand at x = 69.8 to 86.2 um and y = 1.2 to 4.7 um. The snoop copy
thus leaves the partition from a register at its edge, as the plan has it. No pin, macro, strap or layer setting
moved. The LEF abstract written from the routed partition is byte for byte the released one,
pins included.

With no edge over, ``flow/ring_stop/grt_post.tcl`` no longer accepts any edge. Run on the release floorplan, the
stage now stops::

    [ERROR FLW-0050] route overflow: FAIL 2 gcell edges over capacity after global route in
    congestion_post_recover_power.rpt, so detailed routing must not start; the first is (35.3400, 0.0000) -
    (35.9100, 0.5700) capacity 29 usage 29, 29 nets, Horizontal congestion.

Trials ran at 4 threads in the worktree's build folder and were judged at global route. Each was also taken to GDS to
see the spread of the final slack. The final figures of release 2.0 are those of its released build.

================================ ========= ============ ============ ============ =============== ===============
Floorplan                        Overflow  Setup, grt   Hold, grt    Edge usage   Final setup /   Detailed route
                                                                     (two edges)  hold (flow)     wire
================================ ========= ============ ============ ============ =============== ===============
Release 2.0                      2 edges   +29.2 ps     +11.5 ps     28 / 25      +43.6 / +14.7   179.7 mm
Macros raised by 1.08 um         0         +23.2 ps     +12.3 ps     27 / 23      +32.6 / +8.2    177.7 mm
Snoop registers held             0         +25.7 ps     +11.4 ps     12 / 12      +38.8 / +7.4    180.9 mm
Snoop and event registers held   0         +25.6 ps     +11.0 ps     10 / 11      +31.3 / +10.4   178.3 mm
================================ ========= ============ ============ ============ =============== ===============

Raising the macros widens the channel below them to four gcell rows, so it routes, but the same band wires still
run under the macros and the first row stays at 27 of 29. Holding the registers takes the demand away, and the
event group saves another 2.6 mm of wire, so both groups were kept. The final setup slack of the four floorplans
spreads from +31.3 to +43.6 ps, and the kept floorplan is the only new one whose final hold stays above the 10 ps
that hold repair aims at.

Results
-------

================================== ======================== ========================
Figure                             Release 2.0              Port registers held
================================== ======================== ========================
Overflow after global route        2 tracks on 2 edges (M2) none
Setup / hold at global route       +29.2 / +11.5 ps         +25.6 / +11.0 ps
Global route wire                  226.2 mm                 224.5 mm
Detailed route violations          0                        0
Detailed route wire                179.7 mm                 178.3 mm
Final setup SS / hold FF (flow)    +43.6 / +14.7 ps         +31.3 / +10.4 ps
Sign-off slack setup / hold        +45.3 / +14.5 ps         +31.6 / +10.8 ps
Sign-off wire                      179.9 mm                 178.3 mm
Sign-off DRC markers not judged    18,710 in 11 rules       18,837 in 11 rules
Port-register skew, clock slew TT  5.5 ps, 35.1 ps          4.9 ps, 37.0 ps
Clock insertion, mean at SS (flow) 199.0 ps                 196.8 ps
Cells (flow summary)               21,658                   21,408
Standard cell area                 3,125.2 um²              3,117.1 um²
GDS SHA-256                        eaf0aaf8                 20bb3000
================================== ======================== ========================

The final worst setup path is ``completion_grant`` into ``u_completion_engine.later_row[3]``, as in release 2.0, and
the final worst hold path is ``feedthrough_in_rsp[7]`` into its feedthrough register. Sign-off's checks of slack,
electrical rules, DRC, LVS and routing passed on this layout (``signoff run signoff/ring_stop.toml --only
slack,electrical,drc,lvs,routing``), as did its checks of placement and clocks (``--only clocks,antenna,placement``,
antenna not applicable). The equivalence check of the placed netlist against the RTL passed, and the floorplan check
passed 6 of 6. The other checks of sign-off, the top's rebuild on the partition's new timing views, flat timing of
both levels, the hand-off and the own checks were not run.

Open
----

The control group's inputs (``drain_cycles``, ``die_number``) enter at x = 4 to 8 um, and their input buffers stand
at x = 81 to 89 um, so these wires still pass under the 64x64 pair and take 10 tracks of the first edge. The inject
data run from their pins east of the injection queue to the address file's west pin edge under the pair. The end of
scan chain 1 stands 18 um from its pin. None of them overflows now.
