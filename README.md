# Chambal-RSB

Chambal-RSB is the snoop broadcaster of a compute die. It joins the die to four address-interleaved, unidirectional
snoop rings, forwards each passing request flit, copies it to the die's caching agent, merges the agent's partial
response and its own conflict verdict into the trailing response flit, and completes the die's own requests when their
flits return. It is built on ASAP7 at a 1.0 GHz ring clock as a top level, `chambal_rsb`, that holds four copies of
one hardened partition, `ring_stop`, one for each ring. The two-port 128x64 register file of the first plan was
withdrawn, and both tables are rebanked onto two-port 64x64 macros.

![Routed top level of release 2.0.3: four partitions around the band with the context table, the monitor keep-out and corridor, and the north and south pin groups](runs/chambal_rsb.png)

The specification is [doc/spec.rst](doc/spec.rst), every port and register is in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what a chip team gets
and must provide, and [doc/release.rst](doc/release.rst) holds the notes of releases 1.0, 1.0.1, 1.1, 1.2, 1.3, 1.3.1, 2.0, 2.0.1, 2.0.2 and 2.0.3.
[doc/design_review.rst](doc/design_review.rst) lists the faults found in the plan with their fixes and covering runs, [doc/verification.rst](doc/verification.rst) the bench's runs, and [doc/models.rst](doc/models.rst)
the protocol models.

## Targets and results

Measured on the routed levels of release 2.0.3 by `make signoff`, `make release`, `make handoff` and `make
clock-means` on a clean checkout of commit 29043d6 with an empty build folder (runs/release-10.txt). Release 2.0.3 lays
out the top again and keeps the partition of release 2.0.2. Where release 2.0.3 moved a figure, the figure of release
2.0.2 follows it.

| Target | Limit | `ring_stop` | `chambal_rsb` | Measured by |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, func | 1.0 GHz, WNS >= 0 | +34.8 ps | +18.6 ps (2.0.2: +17.6 ps) | sign-off slack |
| Hold at FF (and SS, TT), 8 ps uncertainty, func and shift | WNS >= 0 | +15.1 ps | +12.9 ps (2.0.2: +13.4 ps) | sign-off slack |
| Setup in shift at 100 MHz | WNS >= 0 | +6,335 ps | +147.9 ps (2.0.2: +135.7 ps; a 1 ns crossing bound) | sign-off slack |
| Flat timing across the levels, setup SS / hold FF | WNS >= 0 | | +32.3 / +12.9 ps (2.0.2: +16.8 / +13.4 ps) | own check, flat timing |
| Partition views against flat timing | at most 2 ps kinder where flat slack <= 50 ps | | 0.38 ps setup, 1.38 ps hold; above 50 ps up to 5.83 and 6.62 ps (2.0.2: 0.71 and 1.52 ps; 6.94 and 7.12 ps) | hand-off check |
| Port budgets (ring 450, local 400, AHB 900 ps) | as the limits | the partition's own | met | sign-off sdc, slack |
| North and south pins | each group in its span, in bit order, on the 0.256 um grid | | 682 pins in 45 groups | floorplan check |
| Every pin of the die's edge against release 1.3.1 | no pin moves | | 1,708 pins as in 1.3.1 | own check, pin order |
| Band-facing pins of the partition | each group in its span, in bit order, on the 0.192 um grid | 286 pins in 12 groups | | floorplan check |
| Snoop and partial bits crossing in the band | none planned | | 0; snoop wire 37.0 mm (2.0.2: 36.9 mm) | `make band-wire` |
| Partial response inputs at the top | the join's cost back | | missed at `partial2`: +21.1 ps there, +56.2 to +81.3 ps in the other three groups (2.0.2: +51.8 to +86.2 ps) | `make margins` |
| Partitions' flops against the top's mean clock arrival, flat | within 3 ps at SS, TT and FF | | -2.1 to +0.2 ps at SS, +1.3 to +2.4 ps at TT, +1.0 to +2.1 ps at FF (2.0.2: missed, -3.8 to +1.0, +2.2 to +3.5 and +1.3 to +3.6 ps) | `make clock-means` |
| The flow's clock reports against flat timing | within 2 ps | | within 0.8 ps at every corner | `make clock-means` |
| Global route before detailed routing | no gcell edge over capacity | none | none | the flow's stop |
| Port-register skew | 30 ps | 5.2 ps | 4.4 ps (2.0.2: 5.2 ps) | sign-off clocks |
| Registers on port paths of both levels against their mean, flat | 30 ps | | 8.5 ps at SS, 6.6 ps at FF (2.0.2: 9.0 and 7.7 ps) | own check, clock skew |
| Clock slew at typical | 60 ps | 35.9 ps | 23.6 ps (2.0.2: 19.7 ps) | sign-off clocks |
| Hop latency, both flits | <= 6 cycles | 6 | 6 | bench, `test=latency` |
| Completion latency, uncontended | <= 8 cycles | 7 | 7 | bench, `test=latency` |
| Snoops and responses per ring cycle, saturated | >= 1.0 | 1.0 and 1.0 | 1.0 and 1.0 | bench, `test=workload` |
| Register access cut by a ring reset (Chambal-RSB interface, section Ordering and shared resources) | ERROR, or OKAY with the value held before the reset | | 560 cut reads and 640 cut refused writes, each as the rule allows | bench, `test=ring_reset_sequence` |
| Requests past a stop that is not enabled (Chambal-RSB interface, section Ring enable and drain) | merged as missed | | every case, on all four rings | bench, `test=enable_sequence` |
| Answer time-out: an owed number freed | 259 to 401 cycles after its copy was taken (Chambal-RSB specification, section Answer time-out) | | each freeing in the cycle that the reference model projects, all ten time-out runs in one simulation | bench, `test=timeout_sequence` |
| Static IR drop per rail, full-rate workload | 1.0% / 2.0%, 3% in all | 0.32% at 21.9 mW | 1.15% at 110.1 mW (2.0.2: 1.15% at 109.7 mW) | sign-off power and ir |
| SLVT share of cells | <= 28% | 1.1% | 4.3% (2.0.2: 4.2%) | own check, SLVT |
| Starting utilization of the partition | 52% | 52.8% | | floorplan check |
| Channel between partitions | <= 12 um | | 5.98 um | floorplan check |
| Outline, fixed at RTL freeze | about 1.6:1, die area at most 7,050 and 41,200 um² | 120.744 x 58.32 um, 7,042 um² | 256.088 x 160.84 um (1.59:1), 41,189 um² | sign-off placement and goals |
| Keep-out, 20 x 20 um at (70, 68) | no cells, no M1 to M5 | | clear | floorplan check |
| Monitor corridor on M6, x 0 to 70 um, y 76.976 to 79.024 um, and M6 over the keep-out | open, 2.048 um and 32 tracks | | open in DEF, abstract and GDS, 2.048 um, 32 tracks, kept free by the floorplan | own check, corridor, and hand-off check (sign-off has no figure: a tool row in signoff/pending) |
| Withdrawn 128x64 macro | no instance or view | none | none | own checks, hand-off check |
| DRC, LVS, routing | clean | clean | clean | sign-off drc, lvs, routing |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants caught, all and control | 26/30, 14/20 | 93%, 95% | 93%, 95% | sign-off mutants |
| Cells | planned 22,000 and 6,000, at most 1.5 times at synthesis | 18,944 synthesized, 21,805 placed | 4,550 synthesized, 10,622 placed (2.0.2: 10,163), 80,277 over all levels | sign-off size |
| Hand-off constraints against sign-off, on either parasitics | within 1 ps, every mode and corner | 0.000 ps | 0.000 ps | make handoff |
| GDS written twice from one database | one checksum | one | one | own check, GDS repeat |

The cell counts are under the planned sizes at both levels with `OUTSTANDING_ENTRIES` at its largest value, 128, and
nothing was added to reach them. The register files have typical-only Liberty views, so their timing is derated by
10% and their power is an estimate. The drop is judged over the bench's full-rate phase, in which every agent injects
at the request port's rate and foreign requests fill every other slot.

## Status

Release 2.0.3 (Chambal-RSB releases, section Release 2.0.3). It brings every partition's mean clock arrival back
within 3 ps of the top's at SS, TT and FF, flat, by laying out the top again from its clock tree on: the tree step now
trims each partition's pin buffer by what the routed clock balance can leave. The RTL, the partition and the top's
placement are those of release 2.0.2, which mended two faults of release 2.0.1 at their cause. Both levels give
SIGNOFF PASS and pass the release bars, every own check passes, `make clock-means` passes, and `make signoff` ends
signed off. One target of release 2.0.2 does not hold on the new top: the `partial2` group's setup margin at the top
fell from +51.8 to +21.1 ps, so that group no longer has the join's cost back (Open, below). signoff/pending holds
only the tool row for the corridor's width and tracks, for which sign-off has no figure and the own check
`check-corridor` stands in. Each earlier release builds from its own release commit (2.0.2: 6c91b6f), and its records
stay in runs/. The outline is fixed (Chambal-RSB specification, section Floorplan). An RTL change needs a reason from
a report, a review or a failing test, stated in its commit.

Open, each with its state in Chambal-RSB integration, section Known weaknesses:

- The `partial2` group's setup margin at the top is +21.1 ps (2.0.2: +51.8 ps). On the new top its path to
  partition 2 runs through three SLVT rebuffers of the timing repair, and the flow's reports show the loss from global routing
  on (+22.8 ps there, 2.0.2: +52.0 ps). Which repair step took it, and why, was not analysed (runs/chambal_rsb-2-0-3.rst).
- The partition's views still time the top's wire at an output as if lumped at the pin.
- A snoop copy that the agent never takes still blocks its ring.
- The partition's wire is 5.3% above release 1.0's (173.9 mm), and its scan pins stand up to 19 um from the top's.
- The register files' views are typical only.
- With every macro port clocked in every cycle, the drop would add to 2.45% a rail (Chambal-RSB specification,
  section Power grid and IR drop).
- The completion port serves the rings unevenly under full load.

The protocol models' limits are in Protocol models, and what the bench does not check is in Chambal-RSB
verification, section What the bench does not check.

## Running it

The test command is `bash .ci/run`, which runs `make ci`. It installs nothing beyond what the machine has, runs with an
empty home folder and prints `N passed, N failed` at its end. It took 16 minutes on 15 cores on commit a19eb96, beside
a clean `make signoff`:

- `signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants` on both levels,
- the partition's flow through placement, with its own checks on constraints, macros and supplies,
- the equivalence check of the placed partition against the RTL,
- the top's flow through placement,
- `signoff run --early` on each level's placed layout,
- the floorplan check (utilization, pin sides, macro orientation, channels, keep-out, scan chains, layers) on both
  levels and on its bad inputs in tests/cases,
- the project's own sign-off scripts on their bad inputs.

Other targets:

| Target | What it does |
|---|---|
| `make sim` | the bench runs in the simulator, from zero and from three random start states; `SIM_RING_PERIOD` sets the ring clock in ns (1.0), and the fabric clock stays at 2.0 ns |
| `make sim-verilator` | the released runs as sign-off builds them |
| `make model` | the three protocol models (message, pipeline, and answers with the partition's time-out), outside CI (needs the Debian package `rumur`) |
| `make place` | both levels through placement |
| `make final-ring_stop`, `make final-chambal_rsb` | each level to GDS; `make views-ring_stop` writes the partition's views, and `make views-ring_stop-signoff` its sign-off views, which sign-off and the hand-off read |
| `make own-checks` | the project's own sign-off scripts (flat timing, reset X, scan flush, SLVT, skew, withdrawn macro, hand-off check, GDS repeat, corridor and pin order), 10 in all |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on both, the hand-off and the own checks |
| `make release` | the sign-off command's release bars on both levels, after `make signoff` |
| `make pictures` | the layout pictures in runs/ from the routed levels |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, self-contained SDC per mode and corner and pin order of both levels, and the kit setup script, in build/handoff, timed against the sign-off runs |
| `make margins` | sign-off slack of both levels by pin group, after `make signoff` |
| `make band-wire` | the routed top's wire and crossing bit pairs of the snoop and partial groups |
| `make clock-means` | the mean clock arrival of the top's flops and each partition's, flat across both levels at SS, TT and FF, against the flow's clock reports, after `make signoff` |

`build/` holds every result and is never committed. Each stage reruns when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command, which is its sign-off and judges every level, OpenROAD and
OpenROAD-flow-scripts, KLayout (GDS merge), Verilator, and the team's synthesis, place-and-route,
simulation and equivalence tools. Everything that names those four tools stays in [tools/](tools/README.rst), which also
lists their versions and which tool runs each step. `make model` needs `rumur`.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/, macros/ | RTL, one module per file, and the simulation models of the two kit register files |
| tb/, model/ref/ | testbench and its reference model |
| model/murphi/ | the message, pipeline and answer models |
| constraints/ | SDC by level and mode |
| flow/ | kit setup, flow settings and hook scripts of both levels |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| scripts/, tests/ | the project's own checks, their benches and bad inputs |
| runs/ | run table, run records, sign-off excerpts and pictures |
| designs/ | the design descriptions that sign-off reads |
