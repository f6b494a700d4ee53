chambal_rsb pdn 2: a finer mesh, a second M7 pair and feed points along the straps
===================================================================================

Sign-off judges the drop at the power of the workload run, and a full-rate workload raises each partition from the
15.8 mW of chambal_rsb-signoff-1 towards the 36.8 mW of the every-port-clocked case. On the grid of chambal_rsb-pdn-1
the top read 1.97% at 30 mW a partition and 2.46% at 36.8 mW, against its 2.0% share. The new grid reads 1.48% and
1.83%. The outline, the partitions, the keep-out and the context banks are unchanged.

Causes
------

The analysis draws each M6 pin's share of a partition's current at the middle of that pin, and the single pair of M7
straps on the middle took almost all of it. At 36.8 mW the middle pin of u_ring_stop3 sent 4.3 mA along 0.52 um of
pin to the VDD strap, and the next strap out took 0.58 mA::

    M6,190.6020,33.3510,M6,191.1240,33.3510,4.341e-03
    M6,190.6020,33.3510,M7,190.6020,33.3510,3.926e-03
    M6,191.1240,33.3510,M6,201.1620,33.3510,5.750e-04

Setting one layer's resistance to zero at a time showed where the 17.2 mV of that case built up. It fell by 8.9 mV
without M8, 7.7 mV without M9, 6.1 mV without M7 and 3.5 mV without the V6, V7 and V8 cuts. Without M6 it fell by
13.0 mV, because every pin then joins all its straps. The mesh straps were 1.92 um wide at a 3.5 um pitch, so they
covered only 55% of each layer, with 1.58 um between straps where the deck needs only 1.0 um.

The configuration fed each bump at one point on each of its two straps, a square as wide as the strap at the bump's centre.
The whole current of a bump therefore entered M9 through two squares, and the M9 segments next to a feed point
carried up to 10.6 mA.

Fixes
-----

- The feed points now run along each M9 strap that lies wholly under a 15 um pad, five points 3.2 um apart, so each
  rail has 140 points in ``[power]`` of signoff/chambal_rsb.toml instead of 28. bumps.tcl lists them in bumps.txt,
  and a strap only partly under its pad gets none. Points 1.92 um apart gave no further gain.
- The M8 and M9 mesh has six VDD and VSS pairs a bump pitch instead of five, 1.89 um wide at a 5.832 um pitch with
  1.026 um between straps. Each rail keeps two straps wholly under every pad.
- A second M7 pair stands outside the pair on each partition's middle, VSS 1.57 um to the west and VDD 1.57 um to
  the east, so each rail has two straps within 1.6 um of the middle. On the old mesh a third pair gained a further
  0.13 mV and was not kept.
- The regular M7 pitch is the column distance over ten (12.672 um) instead of twelve (10.56 um). The second pair and
  the wider pitch together give ten straps a rail over each partition, against eleven before. With the second pair
  at the old pitch the drop was 0.16 mV lower, for 44 more M7 tracks over each partition.

M7 tracks over each partition are counted as those on which a minimum-width wire would come within the 72 nm
wide-metal spacing of a strap:

======================= ============= ==================================
Grid                    M7 straps     M7 tracks taken (of 1,887)
======================= ============= ==================================
chambal_rsb-pdn-1       22            242 (12.8%)
This grid               20            222 (11.8%)
======================= ============= ==================================

The floorplan stage of the top, run on its own into a scratch folder, built the grid with no warning from pdngen,
and check_power_grid passed on both rails::

    Grid: band M6 pairs from 63.948 um, M7 at a 12.672 um pitch from 13.194 um
    28 bumps with 280 feed points on M9, listed in bumps.txt
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Its M6 to M9 straps are those of the rebuilt layout measured below, and its bumps.txt is the same.

At 36.8 mW the middle pin of u_ring_stop3 now splits its current between the two VDD straps, and the largest M9
segment current fell from 10.6 to 6.4 mA::

    M6,190.6020,33.3510,M6,191.1240,33.3510,2.538e-03
    M6,191.1240,33.3510,M6,192.6900,33.3510,1.403e-03
    M6,192.6900,33.3510,M7,192.6900,33.3510,1.138e-03

Figures
-------

Every figure is a static drop at the typical corner (0.7 V), from an analysis set up as sign-off's drop check sets
it up. It used the kit's sheet resistances, each feed point as a square as wide as its strap, and the instance
powers of the power check of chambal_rsb-signoff-1 (4.1 mW of top cells). Each partition was charged the figure in
the first column at its instance, and each context bank its 0.27 mW of Liberty power and the stated 2.0 mW, or
7.5 mW in the every-port-clocked row. The layout is the routed top of chambal_rsb-signoff-1 as sign-off exported it,
with its supply wires and pins removed and the grid rebuilt by the grid and bump scripts of each column. On the old
grid with the old feed points this analysis read sign-off's 7.35 mV and 7.31 mV of that run exactly. The banks
have a typical-only abstract model and the partitions an abstract, so every figure is an estimate.

================================ ============= ============= ============= =============
Worst pin (VDD / VSS)            Old grid,     Old grid,     Six-pair      New grid,
                                 old feed      feed along    mesh          second M7
                                               the straps                  pair
================================ ============= ============= ============= =============
Partitions at 15.8 mW            1.05% / 1.04% 0.97% / 0.89% 0.89% / 0.87% 0.78% / 0.76%
Partitions at 25 mW              1.65% / 1.64% 1.53% / 1.41% 1.40% / 1.37% 1.23% / 1.20%
Partitions at 30 mW              1.97% / 1.96% 1.83% / 1.68% 1.67% / 1.64% 1.48% / 1.44%
Banks, partitions at 30 mW       0.80% / 0.81% 0.66% / 0.59% 0.58% / 0.54% 0.58% / 0.55%
Cells, partitions at 30 mW       1.28% / 1.24% 1.15% / 0.98% 1.02% / 1.00% 1.00% / 0.97%
Every port clocked, partitions   2.46% / 2.44% 2.27% / 2.08% 2.07% / 2.03% 1.83% / 1.78%
Every port clocked, banks        2.18% / 2.15% 1.95% / 1.76% 1.74% / 1.64% 1.71% / 1.60%
Every port clocked, cells        1.60% / 1.55% 1.43% / 1.21% 1.26% / 1.24% 1.24% / 1.20%
Feed points a rail               28            140           140           140
================================ ============= ============= ============= =============

The worst pin is the middle pin of u_ring_stop3 (191.124, 33.351) on VDD and of u_ring_stop0 (64.404, 126.945) on
VSS in every column. With the new grid the top has 3.7 mV of margin at 30 mW a partition (10.34 mV on VDD) and
1.2 mV with every port clocked (12.80 mV). With the partition's 0.62% of chambal_rsb-pdn-1 the every-port-clocked
case adds to 2.45%, under the 3% a rail, though the partition's own drop at the full rate was not measured here.

Open
----

- No sign-off figure stands for the new grid. A run of ``--only power,ir,grid`` on the rebuilt layout (a copy of the
  configuration that charges 30 mW a partition) passed grid but could not extract the layout (STA-1670, a syntax
  error in the SPEF). The rebuilt layout lays the new straps over the old signal wiring, which is the likely cause,
  though it was not traced. The drop check will judge the grid once the top is routed with it.
- The top was not run past the floorplan stage, so global and detailed routing with the new M7 straps, the flow's
  final drop estimate and timing were not run. The four straps at each partition's middle block a strip of about
  3.7 um, and a local pin under that strip can be reached only from below M7.
- DRC and LVS of the new grid were not run. The mesh spacing is 26 nm over the 1.0 um of M8.S.8 and M9.S.8.
- The second M7 pair answers the analysis, which draws each pin's current at its middle. In the chip the current
  enters along the pins, and the wider pitch raises the drop along a pin between two straps from about 0.74 to
  1.07 mV at 36.8 mW, which neither level's analysis includes.
- The top's own cells were charged at the power of the present workload. A full-rate workload will raise them as
  well as the partitions.
