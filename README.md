# Chambal-RSB

Chambal-RSB is the snoop broadcaster of a compute die. It joins the die to four address-interleaved, unidirectional
snoop rings, forwards each passing request flit, copies it to the die's caching agent, merges the agent's partial
response and its own conflict verdict into the trailing response flit, and completes the die's own requests when their
flits return. It is built on ASAP7 at a 1.0 GHz ring clock as a top level, `chambal_rsb`, that holds four copies of
one hardened partition, `ring_stop`, one for each ring. The two-port 128x64 register file of the first plan was
withdrawn, and both tables are rebanked onto two-port 64x64 macros.

![Routed top level: four partitions around the band with the context table, the monitor keep-out and the north and south pin groups](runs/chambal_rsb.png)

![The answer time-out ECO of the routed top: the 2,105 cells that it added, highlighted in the band beside the context table, its clock branch, and the monitor corridor](runs/chambal_rsb_timeout.png)

The specification is [doc/spec.rst](doc/spec.rst), every port and register is in
[doc/interface.rst](doc/interface.rst), and [doc/integration.rst](doc/integration.rst) says what a chip team gets
and must provide, and [doc/release.rst](doc/release.rst) holds the notes of releases 1.0, 1.0.1, 1.1, 1.2, 1.3 and 1.3.1.
[doc/design_review.rst](doc/design_review.rst) lists the faults found in the plan with their fixes and covering runs, [doc/verification.rst](doc/verification.rst) the bench's runs, and [doc/models.rst](doc/models.rst)
the protocol models.

## Targets and results

Measured on the routed levels of release 1.3.1 by `make signoff`, `make release` and `make handoff` on a clean
checkout of commit d46b7c5 with an empty build folder (runs/release-6.txt). The `chambal_rsb` column is the top that
is handed over: the answer time-out ECO (Chambal-RSB specification, section Answer time-out) on the monitor corridor
ECO of the top of release 1.2. Where the time-out ECO moved a figure, the figure of the corridor ECO, as handed over
in release 1.2, follows it. The partition's layout and figures are those of release 1.0, and the time-out ECO leaves
it unchanged.

| Target | Limit | `ring_stop` | `chambal_rsb` | Measured by |
|---|---|---|---|---|
| Setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty, func | 1.0 GHz, WNS >= 0 | +46.1 ps | +11.4 ps (1.3: +2.2 ps; 1.2: +25.1 ps) | sign-off slack |
| Hold at FF (and SS, TT), 8 ps uncertainty, func and shift | WNS >= 0 | +12.0 ps | +11.2 ps (1.2: +10.9 ps) | sign-off slack |
| Setup in shift at 100 MHz | WNS >= 0 | +6,346 ps | +94.1 ps (1.2: +166.4 ps; a 1 ns crossing bound) | sign-off slack |
| Flat timing across the levels, setup SS / hold FF | WNS >= 0 | | +13.4 / +11.6 ps (1.3: +9.5 / +10.2 ps; 1.2: +24.8 / +10.9 ps) | own check, flat timing |
| Partition views against flat timing | at most 2 ps kinder where flat slack <= 50 ps | | 0.62 ps setup, 0.81 ps hold (1.3: 2.04 ps); above 50 ps up to 4.9 and 16.6 ps | hand-off check |
| Port budgets (ring 450, local 400, AHB 900 ps) | as the limits | the partition's own | met | sign-off sdc, slack |
| North and south pins | each group in its span, in bit order, on the 0.256 um grid | | 682 pins in 45 groups; the ECO adds and moves none | floorplan check; sign-off frozen |
| Partitions' registers against the top's mean clock arrival | one mean for every port budget | | -4.4 to +2.8 ps at SS, -6.3 to +1.4 ps at FF (1.3: -10.2 to -3.0 ps at SS; 1.2: -3.3 to +3.8, -3.9 to +3.6 ps) | flow clock report |
| Released registers moved by the time-out ECO, flat | about 1 ps (release 1.3.1's aim) | | **not met**: 1.0 to 3.0 ps at SS, 0.5 to 1.8 ps at FF (1.3: up to 10.5 ps at SS) | `make clock-shift-timeout`, added after the release and run on the working build of the same layouts |
| Port-register skew | 30 ps | 6.0 ps | 15.8 ps (1.3: 8.2 ps; 1.2: 4.8 ps) | sign-off clocks |
| Registers on port paths of both levels against their mean, flat | 30 ps | | 25.1 ps at SS, 18.3 ps at FF (1.2: 14.0 and 9.4 ps) | own check, clock skew |
| Clock slew at typical | 60 ps | 36.5 ps | 36.5 ps (1.2: 22.0 ps) | sign-off clocks |
| Hop latency, both flits | <= 6 cycles | 6 | 6 | bench, `test=latency` |
| Completion latency, uncontended | <= 8 cycles | 7 | 7 | bench, `test=latency` |
| Snoops and responses per ring cycle, saturated | >= 1.0 | 1.0 and 1.0 | 1.0 and 1.0 | bench, `test=workload` |
| Answer time-out: an owed number freed | 257 to 401 cycles after its copy was taken (Chambal-RSB specification, section Answer time-out) | | 259, 336 and 386 cycles at the three tick phases | bench, `test=timeout_bound` (simulator, `make sim-timeout`) |
| Static IR drop per rail, full-rate workload | 1.0% / 2.0%, 3% in all | 0.30% at 22.0 mW | 1.14% at 108.6 mW (1.43% in all) | sign-off power and ir |
| SLVT share of cells | <= 28% | 0.8% | 6.3% (1.2: 4.8%) | own check, SLVT |
| Starting utilization of the partition | 52% | 52.1% | | floorplan check |
| Channel between partitions | <= 12 um | | 5.98 um | floorplan check |
| Outline, fixed at RTL freeze | about 1.6:1, die area at most 7,050 and 41,200 um² | 120.744 x 58.32 um, 7,042 um² | 256.088 x 160.84 um (1.59:1), 41,189 um² | sign-off placement and goals |
| Keep-out, 20 x 20 um at (70, 68) | no cells, no M1 to M5 | | clear | floorplan check; sign-off frozen |
| Withdrawn 128x64 macro | no instance or view | none | none | own checks, hand-off check |
| DRC, LVS, routing | clean | clean | clean | sign-off drc, lvs, routing |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% (the patched design) | sign-off coverage |
| Mutants caught, all and control | 26/30, 14/20 | 93%, 85% | 93%, 90% (the patched design) | sign-off mutants |
| Cells | planned 22,000 and 6,000, at most 1.5 times at synthesis | 18,645 synthesized, 22,222 placed | 6,123 synthesized (1.2: 4,235), 11,768 placed, 80,654 over all levels | sign-off size |
| Hand-off constraints against sign-off, on either parasitics | within 1 ps, every mode and corner | 0.000 ps | 0.000 ps | make handoff |
| GDS written twice from one database | one checksum | one | one (the top and both ECOs') | own check, GDS repeat |
| Monitor corridor on M6, x 0 to 70 um, y 76.976 to 79.024 um, and M6 over the keep-out | open, 2.048 um and 32 tracks | | open in DEF, abstract and GDS, 2.048 um, 32 tracks | own checks, corridor (both ECOs), and hand-off check (sign-off has no figure: a tool row in signoff/pending) |
| Time-out ECO, cells | by its plan: 2,035 to 2,200 added, 3 resized, none removed or moved | | 2,105 added, 0 removed, 3 resized, 0 moved; 2,589 nets rerouted | sign-off frozen and goals |
| Time-out ECO, scan | every new register on a chain | | 307 on chains 16 and 17 (708 and 707 flops) | own check, scan flush of the ECO |

The cell counts are under the planned sizes at both levels with `OUTSTANDING_ENTRIES` at its largest value, 128, and
nothing was added to reach them. The register files have typical-only Liberty views, so their timing is derated by
10% and their power is an estimate. The drop is judged over the bench's full-rate phase, in which every agent injects
at the request port's rate and foreign requests fill every other slot.

## Status

Release 1.3.1 (Chambal-RSB releases, section Release 1.3.1). The answer time-out frees a sequence number whose answer
never comes, counts it in ANSWERS_LOST and shows it in ANSWER_CAPTURE (Chambal-RSB interface, section Answer
time-out). It is a functional ECO of the top: the RTL and bench changes are patches in eco/ that make applies to a
copy, and the layout change is a script on the corridor ECO's routed database, so that make still builds the
databases of release 1.2 from the released sources. Release 1.3.1 rebuilt that ECO with a clock branch of its own
and more margin on the agents' answer inputs, and it gives the partition sign-off views whose clock pin carries the
load that the top's leaf sees. The partition, the top of release 1.2, its corridor ECO and the time-out ECO each give
SIGNOFF PASS and pass the release bars, every own check passes, and `make signoff` ends signed off. signoff/pending
holds only the tool row for the corridor's width and tracks, for which sign-off has no figure and the own check
`check-corridor` stands in. The RTL was frozen at commit ed56b97 and changed since only for the register-file
collision (Chambal-RSB design review, row 21) and, as a patch, for the answer time-out. The outline is fixed
(Chambal-RSB specification, section Floorplan). An RTL change needs a reason from a report, a review or a failing
test, stated in its commit.

Open, each with its state in Chambal-RSB integration, section Known weaknesses:

- The time-out ECO still moves the released registers by up to 3.0 ps at SS, against an aim of about 1 ps, through
  the capacitance of its new wires beside the released tree. Its branch is balanced at SS only, so its registers
  arrive 8.3 ps after the released mean at FF.
- The agents' answer inputs pass one join cell, which costs each about 30 ps of setup.
- The partition's views still time the top's wire at an output as if lumped at the pin. Above 50 ps of flat slack
  they are up to 16.6 ps kinder than flat timing.
- A snoop copy that the agent never takes still blocks its ring.
- The partition's band-facing pins stay as the pin placer put them in release 1.0, so the top's buses jog across the
  band to their planned spans.
- The register files' views are typical only.
- With every macro port clocked in every cycle, the drop would add to 2.45% a rail (Chambal-RSB specification,
  section Power grid and IR drop).
- The completion port serves the rings unevenly under full load.

The protocol models' limits are in Protocol models, and what the bench does not check is in Chambal-RSB
verification, section What the bench does not check.

## Running it

The test command is `bash .ci/run`, which runs `make ci`. It installs nothing beyond what the machine has, runs with an
empty home folder and prints `N passed, N failed` at its end. It takes about 10 minutes on 15 cores:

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
| `make sim` | the twelve bench runs in the simulator, from zero and from three random start states |
| `make sim-verilator` | the same runs as sign-off builds them |
| `make model` | the three protocol models (message, pipeline, and answers with the time-out), outside CI (needs the Debian package `rumur`) |
| `make place` | both levels through placement |
| `make final-ring_stop`, `make final-chambal_rsb` | each level to GDS; `make views-ring_stop` writes the partition's views, and `make views-ring_stop-signoff` its sign-off views, which sign-off and the hand-off read |
| `make own-checks` | the project's own sign-off scripts (flat timing, reset X, scan flush, SLVT, skew, withdrawn macro, hand-off check, GDS repeat, the corridor and flat timing of the corridor ECO, and the corridor, flat timing, scan flush, patched RTL's reset X, clock skew and SLVT of the time-out ECO), 16 in all |
| `make signoff` | every level from a clean checkout to GDS, the corridor ECO and the time-out ECO on it, the sign-off command on both levels and both ECOs, the hand-off and the own checks |
| `make release` | the sign-off command's release bars on both levels and both ECOs, after `make signoff` |
| `make pictures` | the layout pictures in runs/ from the routed levels |
| `make corridor-chambal_rsb`, `make views-corridor`, `make picture-corridor` | the monitor corridor ECO of the routed top, its views, and its picture |
| `make timeout-sources`, `make sim-timeout`, `make synth-timeout` | the released RTL and bench with the patches of eco/ applied to a copy in build/timeout, the bench's released and time-out runs on it, and its synthesis |
| `make timeout-chambal_rsb`, `make views-timeout`, `make picture-timeout` | the answer time-out ECO of the corridor ECO's routed top, its views, and its picture (runs/chambal_rsb_timeout.png) |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, netlist, self-contained SDC per mode and corner and pin order of both levels (the top as the time-out ECO), and the kit setup script, in build/handoff, timed against the sign-off runs |
| `make margins` | the top's sign-off slack by pin group, after `make signoff` |
| `make clock-shift-timeout` | the clock arrivals of the time-out ECO's registers against the corridor ECO's, flat across both levels at SS, TT and FF, after `make signoff` |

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
| eco/ | the time-out ECO's patches of the RTL and the bench, and the wrapper and constraints that synthesize its logic |
