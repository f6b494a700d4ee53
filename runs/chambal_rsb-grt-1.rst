chambal_rsb global route 1: the context table's pairs and the overflow stop
===========================================================================

Global routing of the top of release 2.0 left 3 gcell edges one track over capacity on M6, and detailed routing was
started on it. The log of ``5_1_grt`` and the congestion report after repair read::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    M6              215339         43955           20.41%             1 /  0 /  3
    comment: capacity:6 usage:7 congestion:1    bbox = (153.9000, 71.2500) - (154.4700, 71.8200)
    comment: capacity:5 usage:6 congestion:1    bbox = (137.9400, 75.2400) - (138.5100, 75.8100)
    comment: capacity:2 usage:3 congestion:1    bbox = (153.9000, 80.3700) - (154.4700, 80.9400)

Cause
-----

The three edges lie at the two pin edges of the east pair of context banks, which stood at x = 138.04 to 154.76 um.
Over a bank M1 to M4 are blocked, so a wire that crosses a pair east to west can only take M6. A gcell is 0.57 um
high and holds 8 or 9 M6 tracks, and the router keeps 15% of them back. The band's M6 strap pairs (two 0.288 um
straps every 5.4 um) and their wide-metal spacing take 13 tracks of each pitch, so the row at y = 80.37 um keeps 3
tracks and a capacity of 2. The capacities worked out from the tracks and straps give all three figures of the report.

========================= ============ ========== ========= ===== ==============================================
Edge (gcell, um)          Free tracks  Capacity   Usage     Strap Nets
========================= ============ ========== ========= ===== ==============================================
(153.90, 71.25), x 154.47 8            6          7         none  6 logic nets across the pair (ring counters,
                                                                   register file), 1 bank input (``net4060``)
(137.94, 75.24), x 138.51 7            5          6         VDD   4 bank inputs (``wdata_in[3]``, ``[15]`` to
                                                                   ``[17]``), 2 logic nets across the pair
(153.90, 80.37), x 154.47 3            2          3         VDD   3 logic nets (``net3337``, ``net4307``,
                                                                   ``net4308``, ring counters)
========================= ============ ========== ========= ===== ==============================================

``net4060`` is ``wdata_in[15]`` of banks 2 and 3. Bank 2 has its pins on its west edge and bank 3 on its east edge,
so each shared input of the two crosses both banks. Counted from the routing guides over the 50 gcell rows of the
banks, 280 to 286 of the 291 M6 tracks over the east pair were taken, and 41 to 45 of the 50 rows were at capacity. At
x = 146 um the 280 nets were 245 nets of the top's own logic, 34 bank nets and one partition net. The logic ran from
the stretch between the pairs (request steering, completion merge) to the register file, the AHB-Lite slave and the
rest of the completion merge just east of the pair, near the AHB-Lite pins and the east partitions' completion and
event pins. The west pair was at 252 to 276 of 291. The east partitions' band pins, the corridor's blockage (x 0 to
70 um) and the straps are not the cause: no overflowed net reaches a partition pin, the corridor is 70 um away, and
the straps only set which rows fill first.

Fix
---

The banks now stand where the top's logic does not cross them. The east pair stands in the pin-free stretch of the
east partitions' band edge just west of their clock pin (x = 182.03 um), because every unit that reaches those
partitions west of their clock pin is then west of the pair. The west pair stands just east of the keep-out
(x = 95.58 um), behind a 5 um strip for the hold buffers of its pins, so that no logic is left between the keep-out and
the pair. The placement is done by query in ``flow/chambal_rsb/macros.tcl``. No pin, partition, strap, layer setting
or corridor moved, and the die's edge pins are the same in the DEF as in release 2.0.

Trials ran in scratch build folders at 4 threads, judged at global route. The release 2.0 floorplan at 4 threads gave
the same 3 edges and slacks as the 8-thread build.

================================= ========== ============ ============ =================== =====================
Floorplan                         Overflow   Setup, grt   Hold, grt    M6 over west / east Note
================================= ========== ============ ============ =================== =====================
Release 2.0                       3 edges    +29.6 ps     +13.3 ps     252-276 / 280-286
East pair at 182.016 um only      0          +31.6 ps     +11.1 ps     220-232 / 120-122
East pair at 182.020 um only      0          +19.6 ps     +10.4 ps     248-264 / 111-112
East pair at 182.034 um only      2 edges    +20.3 ps     +13.9 ps     258-271 / 106-107   at bank 1's pin edge
Both pairs, west at 95.634 um     0          +10.5 ps     +11.4 ps     197-223 / 114-115   final +18.4 / +12.0
Both pairs, west at 95.580 um     0          +41.8 ps     +13.7 ps     190-223 / 119-121   kept
================================= ========== ============ ============ =================== =====================

Moving only the east pair left the west pair as full as the east one had been, and a shift of 18 nm put 2 edges
over there. With both pairs moved the M6 over the west pair is at most 77% taken. The setup slack at global route
swung from +10.5 to +41.8 ps between floorplans that differ by 54 nm. In the two lowest cases the worst path is
``req_data`` through the steering fold to ``head_ring``, where hold repair had resized a rebuffer on the input's
stem to HB2xp67 (about 70 ps) for the hold of the request buffer's registers. Hold repair with a setup margin of
20 ps raised the lowest case to +24.7 ps, but on the kept floorplan it gave the same figures, so it was not kept.

The overflow stop
-----------------

Global route of both levels now stops before detailed routing when the router's congestion report after the last
repair lists any gcell edge (``flow/scripts/route_overflow.tcl``). The top keeps its database as
``5_1_grt-overflow.odb``. Run on the release 2.0 floorplan, the top's stage stops::

    [ERROR FLW-0050] route overflow: FAIL 3 gcell edges over capacity after global route in
    congestion_post_repair_timing.rpt, so detailed routing must not start; the first is (153.9000, 71.2500) -
    (154.4700, 71.8200) capacity 6 usage 7, 7 nets, Horizontal congestion.

``make selftest-route-overflow`` feeds it a report with one edge over and one cut inside an entry, and both stop it.
The router writes no report where no edge is over, so a missing report passes, and each level deletes the report
before the route that counts. Where an incremental route stores no markers of its own, the router writes the
earlier route's markers into its report, so the stop can fail on an edge that the repair has since cleared.

The partition's global route has overflow today: 2 M2 edges at its band-facing edge, at (35.34, 0.00) and
(66.12, 0.57) um, each one track over the adjusted capacity (the report sums the horizontal layers, capacity 29 and
26). They are in the released layout, and detailed routing has no violation there. The stop accepts these two by
position until the partition's next release and stops on any other. With the stop in place the partition was
rebuilt from its clock tree at 4 threads, and its GDS is the released one (MD5 2b5ef377, SHA-256 eaf0aaf8), as are
its views and sign-off views.

Results
-------

================================== ==================== ====================
Figure                             Release 2.0          This floorplan
================================== ==================== ====================
Overflow after global route        3 tracks on 3 edges  none
Setup / hold at global route       +29.6 / +13.3 ps     +41.8 / +13.7 ps
Global route wire                  183.2 mm             174.9 mm
Detailed route violations          0                    0
Final setup SS / hold FF (flow)    +36.6 / +14.4 ps     +44.5 / +9.0 ps
Sign-off slack setup / hold        +40.9 / +12.8 ps     +47.1 / +13.3 ps
Cell area, cells                   1,461.5 um², 10,276  1,439.9 um², 10,263
Static IR drop, banks VDD / VSS    0.80% / 0.78%        0.81% / 0.85%
================================== ==================== ====================

The final hold of +9.0 ps in the flow's report is on ``req_data[91]`` into ``u_request_steering.second_data[91]``,
below the 10 ps that hold repair aims at. Sign-off's slack check on the same layout reads +13.3 ps.

The layout's checks of sign-off passed on this layout (``signoff run signoff/chambal_rsb.toml --only
placement,macros,grid,routing,antenna,power,ir,drc,lvs,parasitics,clocks,sdc,constrained,exceptions,corners,slack,electrical``):
16 passed, antenna not applicable, DRC with no violation and LVS clean. Its drop of 0.96% rests on the activity that
such a partial run finds, not on the bench's full-rate window, so it is not comparable with release 2.0's 1.14%. The
function checks, the record, the levels check, the hand-off and the own checks were not run on this layout. The pin
order check was not run, because the DEF's pins are the same as in release 2.0.

The west pair was later put back at its place of release 2.0 (x = 101.32 um), with the east pair kept at 182.03 um.
With both pairs moved, the top's clock tree reached the partitions 13 ps after the top's registers at SS and 4 ps
before them at FF, which the clock balance could not close (runs/chambal_rsb-clock-1.rst). With the west pair back,
global route still ends with no gcell edge over capacity after its repair.
