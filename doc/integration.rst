Chambal-RSB integration
=======================

Chambal-RSB joins a compute die's caching agent to the four snoop rings, and you place one on each die as a hard block.
It is built on ASAP7 as a top level, ``chambal_rsb``, that holds four copies of one hardened partition, ``ring_stop``,
one for each ring. Ring-in ports are on its west edge, ring-out ports on the east, the agent's ports on the north, and
AHB-Lite, clocks, resets and test on the south. Its ports and registers are given in Chambal-RSB interface, and its
design in Chambal-RSB specification. This page tells you what you receive, what the block needs from the die and
what is still open.

.. figure:: ../runs/chambal_rsb.png

   The routed top of chambal_rsb-signoff-2, drawn by ``make picture-chambal_rsb-route``. The four partitions are
   blue, the context-table banks 0 to 3 yellow and the monitor keep-out red. Signal wires are grey, and the supply
   mesh and fill are left out.


What is handed over
-------------------

Views are given for the partition ``ring_stop`` and for the top ``chambal_rsb``, whose GDS holds the four partitions.
You build them with ``make handoff``, which takes both levels to GDS first where they are not built yet and then
collects their views into ``build/handoff/``. Each level has a folder of its own, named after it, and every file
in it begins with the level's name (``LEVEL`` below).

=================== ======================================== ====================================================== =======
Item                File in ``build/handoff/``               How it is made                                         State
=================== ======================================== ====================================================== =======
Routed GDS          ``LEVEL/LEVEL.gds``                      The flow's GDS merge of the final layout with the      Built
                                                             kit's cells, without time stamps. The top's also
                                                             takes in ``ring_stop.gds`` for its four partitions.
LEF abstract        ``LEVEL/LEVEL.lef``                      Written from the final database. The partition's       Built
                                                             blocks M1 to M6 and has its supplies on M6. The top's
                                                             blocks M1 to M7 with the keep-out open on M1 to M5
                                                             and the implant layers, and has its M8 and M9 straps
                                                             as VDD and VSS pins.
Liberty             ``LEVEL/LEVEL_slow.lib``,                A timing model of the final database on sign-off's     Built
                    ``LEVEL_typical.lib``,                   extraction, one corner a session, from the flow's
                    ``LEVEL_fast.lib``                       constraints without driving cells. Its setup and hold
                                                             tables carry the level's derates, and the partition's
                                                             ``clk`` pin the load that the top's leaf sees (see
                                                             Timing views below).
Netlist             ``LEVEL/LEVEL.v``                        The flow's final netlist, scan chains stitched,        Built
                                                             without fill and tap cells.
SPEF                ``LEVEL/LEVEL_slow.spef``,               The parasitics that the level's sign-off run           Built
                    ``LEVEL_typical.spef``,                  extracted and timed at each corner, with the date in
                    ``LEVEL_fast.spef``                      the header cleared.
SDC                 ``LEVEL/LEVEL_func_CORNER.sdc``,         Written for the routed layout from the committed       Built
                    ``LEVEL_shift_CORNER.sdc`` for CORNER    constraints of each mode at each corner, and the
                    slow, typical and fast, and              partition's flow constraints (see Hand-off
                    ``ring_stop/ring_stop.sdc``              constraints and their check below).
Pin order           ``LEVEL/LEVEL_pin_order.txt``            Read from the final database. Every port with its      Built
                                                             direction, edge, layer and position in um, clockwise
                                                             from the south-west corner.
Kit setup script    ``kit/setup_kit.sh``                     ``flow/kit/setup_kit.sh`` as committed. It writes the  Built
                                                             ASAP7 copy without ``fakeregfile_128x64``.
Corridor            ``chambal_rsb/chambal_rsb_corridor.txt`` The layer, corridor, keep-out, width and tracks of the  Built
                                                             monitor corridor, from ``mk/corridor.mk``.
Manifest            ``MANIFEST.txt``                         Size in bytes and SHA-256 of every other file.         Built
=================== ======================================== ====================================================== =======

Before it writes the manifest, ``make handoff`` reads each LEF abstract alone in OpenROAD and each Liberty view alone
in OpenSTA, and stops unless every view has the abstract's signal pins with the same directions. It also reads each
GDS and checks its top cell, and that the top's GDS places ``ring_stop`` four times with its own shapes. The target
is keyed by the content of its inputs, so it does nothing while the levels and the files that it copies are
unchanged. To check a copy of the folder, run this in it::

    awk '!/^#/ {print $3 "  " $1}' MANIFEST.txt | sha256sum -c

The top's netlist instantiates ``ring_stop`` four times, and the partition's netlist gives its module. ASAP7 has one
set of extraction rules, so the three SPEF files of a level carry the same parasitics. Each file of the folder is
written without time stamps, so the same layouts give the same bytes, and the manifest's checksums repeat from one
build to the next.

The top that is handed over is the answer time-out ECO of release 1.3.1, made on the corridor ECO of the top of
release 1.2. The partition, the top of release 1.2, its corridor ECO and the time-out ECO passed their whole sign-off
and the release bars on layouts built from a clean checkout (release-6), and every own check passed. The partition's
layout is that of release 1.0, and its timing views are the sign-off views of release 1.3.1 (Timing views below). The
top was rebuilt for release 1.2 with the pin plan and the balanced clock tree (chambal_rsb-pins-1), and the two ECOs
keep its pins, outline and placement. Each figure below is that of the run that it names.


Outline and pins
----------------

The outline is 256.088 x 160.84 um (1.59:1), fixed at RTL freeze, with the origin at the lower left corner. The
partitions sit in a 2 x 2 array, and a 36 um band with the top's own logic runs east to west between the rows. Rings 0
and 1 are served by the north row and rings 2 and 3 by the south row, which is mirrored about the x axis.

================ =========================== ====== ======= ==========================================================
Edge             Ports                       Pins   Layer   Placement
================ =========================== ====== ======= ==========================================================
West             Ring in                     512    M4      Fixed by the partitions (table below), at x = 0.25 um
East             Ring out                    512    M4      At the heights of the ring-in pins, at x = 255.838 um
North            Local interfaces            552    M7      By the pin plan (table below), 0.256 um pitch
South            AHB-Lite, clocks, resets,   130    M7      By the pin plan (table below), 0.256 um pitch
                 test
Whole outline    VDD, VSS                    2      M8, M9  The supply mesh, drawn as pins in the LEF abstract
================ =========================== ====== ======= ==========================================================

The ring pins stand at the heights of the partition pins that they feed, so every ring bit runs straight through the
port strip. The two rings of a row alternate at 0.192 um, so each ring's bits are 0.384 um apart. The response bits sit
next to the band in both rows, and the south row mirrors the north one.

============ ======================== ============================ ================================================
Row          Rings (lower first)      Response bits                Request bits
============ ======================== ============================ ================================================
North        0, 1                     y = 103.020 (bit 0) to       y = 115.308 (bit 0) to 151.980 (bit 95)
                                      115.116 (bit 31)
South        3, 2                     y = 45.564 (bit 31) to       y = 8.700 (bit 95) to 45.372 (bit 0)
                                      57.660 (bit 0)
============ ======================== ============================ ================================================

Each ring leaves on the east edge at the heights at which it enters on the west edge, so the wires from the
die-to-die PHY of rings 0 and 1 meet one span of each edge and those of rings 2 and 3 another. The heights are those
of the pin order file of ``make handoff``, and they follow the partition's outline.

The north and south pins follow a fixed plan from release 1.2 on, and their positions do not move when the layout is
rebuilt. Each port group has one span of its edge with its bits in order, bit 0 at the west end. A pin is an M7
rectangle of 0.032 x 0.5 um at the die edge, centred on every fourth M7 track (x = 0.016 + 0.256 *n* um), and
positions within 0.1 um of the block's M7 supply straps are left out, so a span can hold a gap of a few positions
where a strap runs. Route the die's wires to the pins straight in on M7. ``ring_clk`` stands between a VDD and a VSS
strap, and ``fab_clk`` has no other pin within 1.0 um. The table lists the groups in the order of the pin order file,
the north edge eastwards and then the south edge westwards, with the x centres of each group's first and last pin.

============= ===== ===================================================================== ========== ========= ====
Group         Edge  Ports, west to east                                                   First (um) Last (um) Pins
============= ===== ===================================================================== ========== ========= ====
snoop0        north ``snoop0_data[0:87]``, ``snoop0_valid``, ``snoop0_ready``                 34.832    60.688   90
snoop2        north ``snoop2_data[0:87]``, ``snoop2_valid``, ``snoop2_ready``                 61.200    88.592   90
partial2      north ``partial2_valid``, ``partial2_ready``, ``partial2_data[0:11]``           89.616    93.712   14
partial0      north ``partial0_valid``, ``partial0_ready``, ``partial0_data[0:11]``           94.224    97.552   14
request       north ``req_valid``, ``req_ready``, ``req_data[0:91]``                          98.064   124.944   94
completion    north ``completion_valid``, ``completion_ready``, ``completion_data[0:39]``    125.456   137.488   42
snoop1        north ``snoop1_data[0:87]``, ``snoop1_valid``, ``snoop1_ready``                161.552   187.408   90
snoop3        north ``snoop3_data[0:87]``, ``snoop3_valid``, ``snoop3_ready``                187.920   215.312   90
partial3      north ``partial3_valid``, ``partial3_ready``, ``partial3_data[0:11]``          216.336   220.432   14
partial1      north ``partial1_valid``, ``partial1_ready``, ``partial1_data[0:11]``          220.944   224.272   14
scan_chain15  south ``scan_in[15]``, ``scan_out[15]``                                        225.040   225.296    2
scan_chain7   south ``scan_in[7]``, ``scan_out[7]``                                          224.016   224.272    2
scan_chain14  south ``scan_in[14]``, ``scan_out[14]``                                        207.120   207.376    2
scan_chain6   south ``scan_in[6]``, ``scan_out[6]``                                          206.096   206.352    2
scan_chain13  south ``scan_in[13]``, ``scan_out[13]``                                        182.032   182.288    2
scan_chain5   south ``scan_in[5]``, ``scan_out[5]``                                          181.008   181.264    2
scan_chain18  south ``scan_in[18]``, ``scan_out[18]``                                        179.984   180.240    2
ahb_hresp     south ``ahb_hresp``                                                            176.400   176.400    1
ahb_hreadyout south ``ahb_hreadyout``                                                        175.888   175.888    1
ahb_hrdata    south ``ahb_hrdata[0:31]``                                                     167.440   175.376   32
ahb_hready    south ``ahb_hready``                                                           163.600   163.600    1
ahb_hwdata    south ``ahb_hwdata[0:31]``                                                     154.384   162.320   32
ahb_hsize     south ``ahb_hsize[0:2]``                                                       151.312   151.824    3
ahb_hwrite    south ``ahb_hwrite``                                                           150.800   150.800    1
ahb_htrans    south ``ahb_htrans[0:1]``                                                      150.032   150.288    2
ahb_haddr     south ``ahb_haddr[0:11]``                                                      146.448   149.264   12
ahb_hsel      south ``ahb_hsel``                                                             145.936   145.936    1
fab_clk       south ``fab_clk``                                                              144.912   144.912    1
fab_rst_n     south ``fab_rst_n``                                                            143.376   143.376    1
scan_chain12  south ``scan_in[12]``, ``scan_out[12]``                                        135.696   135.952    2
scan_chain4   south ``scan_in[4]``, ``scan_out[4]``                                          134.928   135.184    2
scan_chain17  south ``scan_in[17]``, ``scan_out[17]``                                        131.600   131.856    2
ring_clk      south ``ring_clk``                                                             127.760   127.760    1
ring_rst_n    south ``ring_rst_n``                                                           119.568   119.568    1
scan_en       south ``scan_en``                                                              118.544   118.544    1
test_mode     south ``test_mode``                                                            117.520   117.520    1
scan_chain16  south ``scan_in[16]``, ``scan_out[16]``                                        106.000   106.256    2
scan_chain11  south ``scan_in[11]``, ``scan_out[11]``                                         98.064    98.320    2
scan_chain3   south ``scan_in[3]``, ``scan_out[3]``                                           97.296    97.552    2
scan_chain10  south ``scan_in[10]``, ``scan_out[10]``                                         84.240    84.496    2
scan_chain2   south ``scan_in[2]``, ``scan_out[2]``                                           83.472    83.728    2
scan_chain9   south ``scan_in[9]``, ``scan_out[9]``                                           44.048    44.304    2
scan_chain1   south ``scan_in[1]``, ``scan_out[1]``                                           43.024    43.280    2
scan_chain8   south ``scan_in[8]``, ``scan_out[8]``                                           17.424    17.680    2
scan_chain0   south ``scan_in[0]``, ``scan_out[0]``                                           16.400    16.656    2
============= ===== ===================================================================== ========== ========= ====

Monitor keep-out
~~~~~~~~~~~~~~~~

The area of 20 x 20 um with its lower left corner at (70, 68) um is kept for the die's process and thermal monitor.
The block places no cells there and routes nothing there on M1 to M5, and it carries a placement blockage and
routing blockages on M1 to M5 in that area. The top's M7 wires cross it.

From release 1.1 the monitor's wires leave it through a corridor on M6, from the keep-out west to the block's edge at
x = 0 to 70 um and y = 76.976 to 79.024 um, and M6 is open over the keep-out as well (Chambal-RSB specification,
section Monitor corridor). The corridor holds 32 M6 tracks, of which 30 are usable. It is a metal-only ECO of the
routed top, built by ``make corridor-chambal_rsb`` and signed off with its own configuration
(``runs/chambal_rsb_corridor-eco-1.rst``). In release 1.2 the same ECO script runs on the rebuilt top
(``runs/release-4.txt``), and in release 1.3 the time-out ECO starts from the corridor ECO's database, routes with
M6 blocked in the corridor and over the keep-out, and leaves both open (``check-corridor-timeout``,
``runs/release-5.txt``, and for its rebuild in release 1.3.1 ``runs/release-6.txt``). ``make handoff`` delivers the time-out ECO's top, with its
abstract open on M6 over the corridor and the keep-out and the corridor stated in
``chambal_rsb/chambal_rsb_corridor.txt``. Route the monitor's wires from M5 to M6 inside the keep-out and west along
the corridor, and place the block on a multiple of 0.064 um in y so that the die's M6 tracks fall on the corridor's.
A hand-off folder of release 1.0.1 has M6 blocked there.

The keep-out lies inside the band, which runs from y = 62.328 to 98.352 um, with 5.672 um of rows below it and
10.352 um above. The band stays around the keep-out while the partition height *H* keeps 4 + *H* <= 68 and
40 + *H* >= 88, that is between 48 and 64 um (Chambal-RSB specification, section Partition size). The partition is
58.32 um high. If the die moves the monitor, the keep-out must move with it inside the band, and the outline must be
derived again.


Clocks
------

============== ========================================================================== ================
Clock          What you provide                                                           Pin
============== ========================================================================== ================
``ring_clk``   1.0 GHz from the die-to-die PHY's 16:1 gearbox, 100 MHz from the tester in South edge, M7
               scan shift
``fab_clk``    500 MHz, asynchronous to ``ring_clk``, 100 MHz from the tester in scan     South edge, M7
               shift
============== ========================================================================== ================

Each clock has one entry point, its pin on the south edge. ``ring_clk`` enters over the channel between the south
partitions and runs up the channel to the band, and the top's tree reaches the top's registers, the context-table
clock gates and the ``clk`` pin of each partition. Each partition pin is reached early by the partition's own mean
insertion delay (196.1 ps late at the slow corner, 88.2 ps early at the fast corner, measured on its routed netlist),
so that in release 1.2 the registers of both levels shared one mean arrival within 4 ps, and every port budget
counts from that arrival. The top's sign-off, which sees the partitions as timing views, and flat timing across the
levels then counted from the same mean: their reference registers arrived at 391.6 ps and 388.3 ps at the slow
corner, where release 1.1 had 360.4 ps and 380.3 ps. The time-out ECO clocks its 307 registers from a branch of its
own, which leaves the tree through one BUFx2 beside the driver of the second root net, ``clknet_2_0_0``. The new wires
beside the released tree still slow the released registers by 1.0 to 3.0 ps at the slow corner, both levels alike
(chambal_rsb-timeout-2). The hand-off constraints count from the top's reference register of each corner. Budget the
block as a clock sink with the insertion delays below.

The figures come from the clock report of the final stage of the routed top that is handed over
(``6_final_clock.txt`` of the time-out ECO's layout, release-6); the last column gives release 1.2's top (release-4)
for the slow corner. Late arrivals are at the slow corner and early ones at the fast corner, from the clock pin. A
partition's registers are given by its pin and its measured mean insertion.

==================================== ===== =========================== ========================== ===========================
Sinks                                Count Late, slow corner (ps)      Early, fast corner (ps)    Release 1.2, late (ps)
==================================== ===== =========================== ========================== ===========================
``ring_clk``, top registers          1,422 389.1 to 410.9, mean 396.7  181.3 to 202.1, mean 187.4 390.8 to 397.7, mean 394.7
``ring_clk``, top port registers     475   389.2 to 410.9, mean 396.7  181.4 to 202.1, mean 190.4 392.4 to 397.3, mean 395.5
``ring_clk``, partition ``clk`` pins 4     196.2 to 203.4              93.0 to 100.7              195.3 to 202.4
``ring_clk``, partition registers    all   means 392.3 to 399.5, -4.4  means 181.2 to 188.9, -6.3 -3.3 to +3.8 from the top's
                                           to +2.8 from the top's      to +1.4 from the top's
``ring_clk``, context-bank clocks    8     357.2 to 370.4              164.2 to 172.4             355.9 to 368.7
``fab_clk``, registers               50    172.3 to 175.3, mean 174.0  80.3 to 82.1, mean 81.1    172.2 to 175.1, mean 173.9
==================================== ===== =========================== ========================== ===========================

The context banks are clocked 26 to 40 ps before the top's mean through their clock gates (release 1.2: 26 to 39 ps),
which helps the hold that their inputs need. The top's registers include the time-out ECO's 307 (1,115 in release
1.2), and its port registers rose from 263 to 475. The new registers arrive 387.6 to 409.2 ps at the slow corner in
flat timing, 1.2 ps after the released mean on average, and 8.3 ps after it at the fast corner. Sign-off's clock
check measured a port-register skew of 15.8 ps at the top (release 1.3: 8.2 ps, release 1.2: 4.8 ps) and 6.0 ps in
the partition, and a clock slew of 36.5 ps at the typical corner at both levels (release 1.2's top: 22.0 ps),
against 30 ps and 60 ps (release-6 and ring_stop-signoff-3). The own clock-skew check, which takes the registers on
port paths of both levels in flat timing, finds them within 25.1 ps of their mean at the slow corner and 18.3 ps at
the fast corner on the time-out ECO's top, the furthest a new register, and within 14.0 ps on the top of release 1.2
(21.1 ps in release 1.1).


Reset and programming
---------------------

``ring_rst_n`` and ``fab_rst_n`` are asserted asynchronously and released on their own clocks. Hold each reset low for
at least 16 ``ring_clk`` cycles and 8 ``fab_clk`` cycles with both clocks running. One ``ring_rst_n`` resets the stops
of all four rings, so you must reset the ring domains of all four dies together. The resets may be released in either
order.

After release the block behaves as follows (Chambal-RSB interface, section Clocks and resets):

- The ring-domain ports open at most six ``ring_clk`` edges after ``ring_rst_n`` rises. A transfer offered earlier
  waits for its ready.
- The AHB-Lite slave takes a transfer from the third ``fab_clk`` cycle after ``fab_rst_n`` rises, so the AHB master
  must start none in the first two.
- Transfers end with ERROR until the fabric side sees the ring domain out of reset, up to three ``fab_clk`` cycles
  after the ring domain leaves reset.
- Every ring is disabled, and each stop forwards all flits unchanged.

Then software brings the rings up on every die in this order:

#. Write DRAIN_CYCLES (0x008) if the default does not suit your links. The drain must cover one ring round trip, four
   hops of 6 cycles plus four die-to-die link delays. The default of 4095 cycles covers links of up to about 1,000
   ring cycles each.
#. Write the die number into CONTROL bits [1:0] (0x000), with every enable bit clear.
#. Set the ring enables, CONTROL bits [11:8], in a second write that leaves the die number unchanged. Each enable
   starts a drain on its ring, shown in STATUS bits [7:4], in which the stop injects nothing and removes any own
   flit that it finds. Local requests for the ring are injected once its drain has ended.

To change a die number later, clear all four enables, wait until STATUS bits [3:0] show every table empty, write the
new number and enable the rings again. A die-number write while any ring is enabled or any table holds an entry ends
with ERROR and changes nothing. Keep the die-number write and the enable write apart, because a CONTROL write that
changes both at once is not checked by the testbench.


The agent
---------

The agent's ports run on ``ring_clk``. The rules that an agent must follow are in Chambal-RSB interface, sections
Snoop copy and partial response, Completion and Agent obligations. In short:

- Answer each snoop copy that you accept by the end of its response window, four cycles after the copy's earliest
  cycle on the pins. A missing or late answer retries the request.
- Answer a copy at most once. Offer a late answer no later than 256 cycles after you took the copy and hold it until
  ``partialR_ready`` takes it. Never offer it later, and after a ring reset never answer a copy that you took before it.
- Answer safely whatever the outcome. On an exclusive snoop write a modified line back and give it up. On a shared
  snoop write it back and keep at most a shared copy.
- Issue a retried request again with a raised priority. The block never replays a request by itself.
- Reuse a tag only after its completion has been accepted.

Keep ``snoopR_ready`` high where you can, because a copy that waits too long is dropped and its request retried. An
answer that you lose keeps its sequence number owed until the answer time-out frees it, 257 to 401 cycles after you took
the copy, and until then the stop merges every foreign request on that ring as missed once the counter reaches the
number. ANSWERS_LOST and ANSWER_CAPTURE show each such freeing. ``partialR_ready`` is low in the cycles in which the
stop frees a number, at most 16 in a row, so your partial response port must follow valid and ready.


Timing budgets
--------------

Each delay below is the part of the clock period that the die takes outside the block, counted from the mean clock
arrival at the block's registers. The block closes its paths in the rest. Minimum delays are 0 ps. Every input is
driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. The figures stand in the committed constraints of each
mode and in the top's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 18 18

   * - Ports
     - Edge
     - Clock
     - Functional (1.0 / 2.0 ns)
     - Scan shift (10 ns)
   * - ``ringR_in_*``, ``ringR_out_*``
     - West, east
     - ``ring_clk``
     - 450 ps
     - 3,000 ps
   * - ``req_*``, ``snoopR_*``, ``partialR_*``, ``completion_*``
     - North
     - ``ring_clk``
     - 400 ps
     - 3,000 ps
   * - ``ahb_*``
     - South
     - ``fab_clk``
     - 900 ps
     - 3,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[17:0]``, ``scan_out[17:0]``
     - South
     - ``ring_clk``
     - 450 ps
     - 3,000 ps
   * - ``scan_in[18]``, ``scan_out[18]``
     - South
     - ``fab_clk``
     - 450 ps
     - 3,000 ps
   * - ``ring_rst_n``, ``fab_rst_n``
     - South
     - Its own
     - 0 ps
     - 0 ps

Setup uncertainty is 30 ps on ``ring_clk`` and 60 ps on ``fab_clk``, and hold uncertainty 8 ps on both. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% derates on cells and nets, early and late. The crossings
between the two clocks, and each reset from its pin to its synchronizer, are bounded to 1.0 ns by ``set_max_delay``
with a hold false path.

The partition's own budgets matter only if you place ``ring_stop`` on its own. They stand in its sign-off
configuration and are derived in Chambal-RSB specification, section Partition budgets.

================================================ ============== ===============
Partition ports                                  Functional     Scan shift
================================================ ============== ===============
Ring and feedthrough groups                      500 ps         3,200 ps
``completion_request_*``, ``completion_grant``   620 ps         3,200 ps
Other local ports                                500 ps         3,200 ps
================================================ ============== ===============


Power
-----

The block's power mesh is on M8 and M9 and is fed from VDD and VSS bumps placed as the die's bump map puts them: a
square array at a 35 um pitch, seven columns by four rows, with VDD and VSS alternating as on a checkerboard. The first
bump (VDD) is at (23.044, 27.92) um, so the bumps of one rail stand 49.5 um apart. The drop analysis feeds each rail
at 140 points on M9, along every strap that lies wholly under a 15 um pad (``bumps.txt`` of the top's flow reports).
If the die's bump map differs, the feed points in the top's sign-off configuration must be read again and the drop
judged again.

Static IR drop may be at most 3% of the supply on each rail, shared as 2.0% at the top and 1.0% inside a partition.
The figures below are at the typical corner (0.70 V). Currents are the power divided by 0.70 V and are the same on
VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 20 20 10 12 12 26

   * - Workload
     - Power
     - Current a rail
     - Top drop, VDD / VSS
     - Partition drop, VDD / VSS
     - Run
   * - Saturated ring (``test=workload``)
     - 76.2 mW, of which 15.8 mW a partition
     - 109 mA
     - 0.78% / 0.76%
     - 0.28% / 0.24%
     - chambal_rsb-signoff-1 (power), chambal_rsb-pdn-2 (top drop), ring_stop-pdn-1 (partition drop)
   * - Full-rate workload (``test=workload``, full-rate window), release 1.0 layouts
     - 107.5 mW, of which 21.96 mW a partition
     - 154 mA
     - 1.13% / 1.05%
     - 0.30% / 0.28%
     - release-1 (equal to chambal_rsb-signoff-2 and ring_stop-signoff-4)
   * - Every macro port clocked (bound)
     - 181.3 mW, of which 36.8 mW a partition
     - 259 mA
     - 1.83% / 1.78%
     - 0.62% / 0.60%
     - chambal_rsb-pdn-2, ring_stop-pdn-1

The saturated ring fills every ring-in slot, which keeps the tables' read ports busy but injects little. The full-rate
workload also injects at the request port's rate, the heaviest traffic that the ports allow, and sign-off now judges
power and drop over its window. The bound charges each register-file port its Liberty power at every clock edge (5.5 mW
a macro) plus the stated 2.0 or 1.2 mW, and adds the top's cells at their workload power (4.1 mW).

The full-rate figures are sign-off's, and the partition's drop on the saturated ring too. The top's drops on the
saturated ring and at the bound come from the flow's static analysis on the rebuilt grid, set up as sign-off's drop
check and equal to it on the old grid, on which sign-off read 1.05% / 1.04% at the top (chambal_rsb-signoff-1). The
partition's bound is the flow's analysis as well. Every drop rests on the register files' typical-only models and on the
partitions' abstract, and is an estimate. At most one context bank is read and one written in a cycle, so the top's
register files take at most 13.4 mW, and the bound's 30 mW for them is pessimistic. Each partition's register files take
up to 27.9 mW.


Register files
--------------

The kit gives the two register files, ``fakeregfile_64x64`` (two a partition and four at the top) and
``fakeregfile_32x46`` (two a partition), one Liberty view, at the typical corner. Sign-off and the flow use that view
at every corner, and these results rest on it:

- Every path into and out of the 20 macros at SS and FF is timed from typical tables, with a 10% derate in place of
  5%. The worst such paths in the partition keep 66 ps (into a read address) and 256 ps (from read data) at SS
  (ring_stop-cts-1).
- The hold needed at the macro inputs, about 50 ps at every corner, is taken from the same view.
- The slow and fast Liberty views of both levels, and the flat timing across the hierarchy, carry these estimates.
- The macros' power, 1.345 pJ on each edge of each port clock, and with it every drop figure above.

The macros also promise nothing for a row that is read at the edge that writes it, since their read and write clocks
are separate and gated on their own. The design never uses such a read (Chambal-RSB specification, section Memories).


Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Weakness
     - State
     - Described in
   * - An accepted snoop copy whose answer never comes blocks the sequence counter of its ring
     - Fixed in 1.3. The answer time-out frees the number 257 to 401 cycles after the copy was taken and counts it in
       ANSWERS_LOST. Until then the ring's foreign requests are merged as missed once the counter reaches the number.
     - Chambal-RSB interface, section Answer time-out
   * - A snoop copy that the agent never takes blocks its ring
     - Open. A copy that stays presented because ``snoopR_ready`` stays low is not owed, so the time-out does not free
       it, and the queue stays full. Withdrawing a presented copy needs a change of the partition.
     - Chambal-RSB design review, row 35
   * - A stale answer that meets a newer copy of its number is merged into it
     - As designed, ruled out by the agent's obligations. Four-bit numbers cannot tell the two copies apart, so an
       agent must never offer an answer more than 256 cycles after it took the copy, nor after a ring reset for a copy
       taken before it.
     - Chambal-RSB interface, section Answer time-out
   * - The register files have typical-only Liberty views
     - Open. The kit has no other corner for them, so every figure through the macros is an estimate.
     - Register files above
   * - One RC set for all corners
     - Open. ASAP7 has one set of extraction rules, so the slow, typical and fast SPEF files are the same and wire delay
       does not change with the corner.
     - What is handed over above
   * - A row read at the edge that writes it (the search in the slot of an own response)
     - Handled in the design. The table takes the own flit's compare in place of the read row, and the models return X
       on such a read. The 44 directed cases of ``test=conflicts`` pass in ``make sim`` and ``make sim-verilator``.
       That the injection queue and the context table never make such a read rests on the design and on the bench,
       which met none.
     - Chambal-RSB specification, section Memories, and Chambal-RSB verification, section Searches in the slot of the
       own response
   * - Peak drop with every macro port clocked
     - Open, within the limits. The flow's analysis gives 1.83% at the top and 0.62% in the partition (2.45% a rail)
       on the rebuilt grid, where the old grid gave 2.46% at the top. Sign-off judges the full-rate workload, 1.43% a
       rail in all (chambal_rsb-signoff-2), not this bound.
     - Power above, and Chambal-RSB specification, section Power grid and IR drop
   * - No fairness between dies at priority 3
     - As designed. The lower die number always wins.
     - Chambal-RSB specification, section Conflict rule
   * - The monitor's wires have no channel out of the keep-out
     - Fixed in 1.1. The corridor ECO opens M6 from the keep-out to the west edge; the own check
       ``check-corridor`` reads its DEF and abstract, and the hand-off check its abstract and GDS. Sign-off has no
       figure for the corridor, which stands as a tool row in the pending list.
     - Monitor keep-out above
   * - North and south pin positions move with each rebuild
     - Fixed in 1.2. Every north and south pin moved once, to the pin plan, and the positions no longer depend on
       the netlist or the placement. The floorplan check holds every pin to its group's span, order and pitch.
     - Outline and pins above
   * - The partition's band-facing pins are placed by the pin placer
     - Open, as released in 1.0. The pin placer put each partition pin near its logic, so ``snoop_data`` runs out of
       bit order along the partition edge and the top's buses jog across the band to reach their planned spans (about
       10 mm of wire in all, with no routing overflow). The partition is not rebuilt for the pin plan of 1.2.
     - Chambal-RSB design review, row 28
   * - The top's registers and the partitions' registers did not share one mean clock arrival
     - Fixed in 1.2. The partitions' registers arrived about 18 ps after the top's, so the top's sign-off counted the
       port budgets from an earlier mean than flat timing. The top's tree is now balanced to the partition's measured
       mean insertion (Clocks above).
     - Chambal-RSB specification, section Clock tree
   * - The partition's timing views against flat timing
     - Fixed in 1.3.1 for the clock pin. The views carry the derates and the boundary wire in their checks (1.0.1),
       and the sign-off views give the ``clk`` pin the load that the top's leaf sees. The hand-off check finds them at
       most 0.62 ps kinder on setup and 0.81 ps on hold wherever flat timing leaves 50 ps or less (release 1.3: 2.04 ps,
       over the 2 ps bar). Open: the output arcs still time the top's wire as if lumped at the pin, about 0.9 ps kind
       on hold at one output, and above 50 ps the views are up to 4.9 ps kinder on setup and 16.6 ps on hold (not
       broken down).
     - Timing views, and The hand-off check, below
   * - The time-out ECO moved the top's mean clock arrival
     - Mostly fixed in 1.3.1. The ECO's registers hang on a branch of their own, and no released clock net below its
       tap gains a pin. The released registers of both levels still arrive 1.0 to 3.0 ps later at SS and 0.5 to 1.8 ps
       at FF (release 1.3: up to 10.5 ps at SS), from the new wires beside the released tree in extraction, so the
       partitions' means stand -4.4 to +2.8 ps from the top's in the flow's report. The aim of about 1 ps is not met.
       The branch is balanced at SS only, and its registers arrive 8.3 ps after the released mean at FF and spread
       over 21.6 ps at SS, so port-register skew is 15.8 ps (limit 30 ps). The farthest new leaves give up to
       50.2 ps of clock slew at SS, over the flow's own limit of 45 ps, while sign-off's limit of 60 ps at the
       typical corner holds (36.5 ps).
     - Clocks above, and Chambal-RSB releases, section Release 1.3.1
   * - The agents' answer inputs pass one join cell
     - Open as designed for the ECO. Each join costs its pin about 30 ps of setup at SS, its own delay and the slew
       that it gives the partition's input, so the ``partial`` groups keep 11.4 to 39.7 ps (release 1.2: 43.6 to
       58.4 ps). ``partial1_data[8]`` is the top's worst setup path.
     - Chambal-RSB releases, section Release 1.3.1
   * - Flat timing of release 1.0
     - Fixed in 1.0.1. The check read the partitions' parasitics twice, so its figures of release 1.0 (+4.1 ps setup,
       +13.4 ps hold) were too low.
     - Timing views below
   * - Completion order between rings and fairness among waiting completions
     - Free by the interface. The bench bounds a wait only while the completion port is idle.
     - Chambal-RSB verification, section What the bench does not check
   * - The GDS of the corridor ECO was not written twice by the repeat check of release 1.1
     - Fixed after release 1.1. In the release run ``check-gds-repeat`` rewrote the partition's and the 1.0.1 top's
       GDS, not the ECO's. It now rewrites the ECO's too, and gave one checksum for all three on the release build
       (``runs/gds-repeat-1.txt``). The release's GDS files are unchanged.
     - Chambal-RSB releases, section Release 1.1


What you must not do
--------------------

- Build against an ASAP7 kit that still holds ``fakeregfile_128x64``. Use the copy that ``make kit`` makes.
- Place cells in the block, or route over it on M1 to M9, except to reach the bumps on M9 and the monitor inside the
  keep-out on M1 to M5, and on M6 in the corridor and over the keep-out.
- Reset the ring domain of one die alone, or release a reset before its minimum length.
- Enable a ring before its die number is written, or set DRAIN_CYCLES below one ring round trip with links.
- Leave an accepted snoop copy unanswered.
- Count on the block to tell an agent the outcome of a request that it was snooped for.


Hand-off constraints and their check
------------------------------------

The committed mode constraints count every port budget from the mean clock arrival of the level's registers, which
they find with ``at_mean_arrival`` from the sign-off command's SDC procedures. You get instead constraints written
for the routed layout, one file for each mode and corner. Sign-off times one corner a session and picks, at each
corner, the register clock pin nearest the mean arrival of each clock at that corner. ``make handoff`` does the same:
it times each level in the hand-off folder at one corner a session, takes the register clock pin nearest the mean
arrival of each clock at that corner, and writes the committed file with that pin named as ``-reference_pin``. Read
the file of the corner that a timing view analyses. The partition's flow constraints, which sign-off does not time,
are written once, with the pin nearest the mean at the three corners together. The procedure file is then no longer
read, and the written file reads with nothing outside the folder. The written files also propagate the clocks. Every
other line is the committed one, and the committed files stay exactly as sign-off reads them.

Up to release 1.2 each mode had one file, resolved at the three corners together. On the time-out ECO's top of
release 1.3 (an earlier layout than the one handed over) that file timed 1.42 ps kinder than sign-off in functional
setup at the slow corner, because its
reference register's clock path shares less with the partitions' than sign-off's pick does, and the common path
that timing gives back differs. Release 1.3 therefore writes a file for each corner, and the file names changed:
``LEVEL_func.sdc`` is now ``LEVEL_func_slow.sdc``, ``LEVEL_func_typical.sdc`` and ``LEVEL_func_fast.sdc``, and the
same for ``shift``.

================================ =============================== ==============================================
Written file                     Committed source                Use
================================ =============================== ==============================================
``LEVEL/LEVEL_func_CORNER.sdc``  ``constraints/LEVEL_func.sdc``  Functional mode at the corner CORNER
``LEVEL/LEVEL_shift_CORNER.sdc`` ``constraints/LEVEL_shift.sdc`` Scan shift at 100 MHz at the corner CORNER
``ring_stop/ring_stop.sdc``      ``constraints/ring_stop.sdc``   The partition's flow constraints, which derive
                                                                 its port budgets. Sign-off does not time them.
================================ =============================== ==============================================

Each written file begins with a header that says it is generated and must not be edited, and names the script
(``scripts/handoff_sdc.tcl``), the committed file with its commit and SHA-256, and the netlist and SPEF files of
the layout with their SHA-256. Regenerate the files with ``make handoff`` whenever the layout or the constraints
change, because a reference pin belongs to one layout.

On the layouts of release 1.3.1 (``ring_stop.gds`` SHA-256 ``636a5fc2``, ``chambal_rsb.gds`` of the time-out ECO
``59b5bded``, release-6) the generator chose these pins, the same that sign-off picks at each corner:

=============== ======== ========= ========================================================================================= ==================
Level           Clock    Corner    Reference pin                                                                             Mean (ps)
=============== ======== ========= ========================================================================================= ==================
``ring_stop``   ring_clk slow      ``u_completion_engine.engine_data[7]$_DFFE_PP_/CLK``                                      179.0
``ring_stop``   ring_clk typical   ``u_outstanding_table.entry_tag[1423]$_DFFE_PP_/CLK``                                     125.7
``ring_stop``   ring_clk fast      ``u_outstanding_table.entry_waiting[66]$_SDFF_PP0_/CLK``                                  96.6
``ring_stop``   ring_clk all three ``r4_request[62]$_DFF_P_/CLK`` (flow constraints)                                         179.0, 125.7, 96.6
``chambal_rsb`` ring_clk slow      ``u_request_steering.head_data[40]$_DFFE_PP_/CLK``                                        367.2
``chambal_rsb`` ring_clk typical   ``u_request_steering.head_data[31]$_DFFE_PP_/CLK``                                        260.9
``chambal_rsb`` ring_clk fast      ``u_request_steering.head_data[31]$_DFFE_PP_/CLK``                                        200.7
``chambal_rsb`` fab_clk  slow      ``u_ahb_slave.read_data[12]$_DFFE_PP_/CLK``                                               161.0
``chambal_rsb`` fab_clk  typical   ``u_ahb_slave.access_write$_DFFE_PP_/CLK``                                                114.1
``chambal_rsb`` fab_clk  fast      ``u_ahb_slave.read_data[4]$_DFFE_PP_/CLK``                                                87.4
=============== ======== ========= ========================================================================================= ==================

Timing of the written constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the views are collected, ``make handoff`` times each level with its written constraints, one mode and corner a
session as sign-off does, with propagated clocks and on-chip variation, and compares the worst setup and hold slack
with the figures in sign-off's report of that level. It first checks that the report was made on the GDS files of
the folder, and it stops the collection before the manifest is written when any slack differs from sign-off's by more
than 1 ps. Each session is run twice, on sign-off's own parasitics and on the folder's SPEF, and both must meet the
bar. The folder's SPEF is sign-off's extraction with the date of its header cleared, so the two columns agree. You can
run the step on its own with ``make handoff-timing HANDOFF_DIR=... SIGNOFF_REPORTS=...``. Run sign-off on the new
layouts before ``make handoff``, because the step reads sign-off's report and extraction.

On the release layouts of release 1.3.1 (release-6) the step gave the following worst slacks (ps); the top is the
time-out ECO's. The written constraints time exactly as sign-off in every mode and corner, on either parasitics
(release 1.2, with one file a mode: within 0.39 ps; on an earlier layout of the time-out ECO such a file was
1.42 ps off).

=============== ===== ======= ===== ======== ============= ========== ===============
Level           Mode  Corner  Check Sign-off Written SDC   Difference On the hand-off
                                             (sign-off RC)            SPEF
=============== ===== ======= ===== ======== ============= ========== ===============
``ring_stop``   func  slow    setup   46.149        46.149     +0.000          46.149
``ring_stop``   func  slow    hold    37.121        37.121     +0.000          37.121
``ring_stop``   func  typical setup  142.742       142.742     +0.000         142.742
``ring_stop``   func  typical hold    21.614        21.614     +0.000          21.614
``ring_stop``   func  fast    setup  188.189       188.189     +0.000         188.189
``ring_stop``   func  fast    hold    11.987        11.987     +0.000          11.987
``ring_stop``   shift slow    setup 6346.149      6346.149     +0.000        6346.149
``ring_stop``   shift slow    hold    37.121        37.121     +0.000          37.121
``ring_stop``   shift typical setup 6483.540      6483.540     +0.000        6483.540
``ring_stop``   shift typical hold    21.614        21.614     +0.000          21.614
``ring_stop``   shift fast    setup 6549.558      6549.558     +0.000        6549.558
``ring_stop``   shift fast    hold    11.987        11.987     +0.000          11.987
``chambal_rsb`` func  slow    setup   11.435        11.435     +0.000          11.435
``chambal_rsb`` func  slow    hold    38.715        38.715     +0.000          38.715
``chambal_rsb`` func  typical setup  178.919       178.919     +0.000         178.919
``chambal_rsb`` func  typical hold    22.461        22.461     +0.000          22.461
``chambal_rsb`` func  fast    setup  261.360       261.360     +0.000         261.360
``chambal_rsb`` func  fast    hold    11.239        11.239     +0.000          11.239
``chambal_rsb`` shift slow    setup   94.124        94.124     +0.000          94.124
``chambal_rsb`` shift slow    hold    38.715        38.715     +0.000          38.715
``chambal_rsb`` shift typical setup  396.627       396.627     +0.000         396.627
``chambal_rsb`` shift typical hold    22.461        22.461     +0.000          22.461
``chambal_rsb`` shift fast    setup  560.745       560.745     +0.000         560.745
``chambal_rsb`` shift fast    hold    11.239        11.239     +0.000          11.239
=============== ===== ======= ===== ======== ============= ========== ===============

Note the following limits of the written constraints:

- Each written file holds for its own corner only. Timing a corner with another corner's file counts the budgets from
  another register, which can stand some ps from that corner's mean, and timing gives back a different common clock
  path. Release 1.2's single file per mode differed from sign-off by up to 0.39 ps for that reason.
- Release 1.0 handed over the flow's own extraction, on which the top's setup slack in scan shift was 11.8 ps below
  sign-off's at the slow corner. Release 1.0.1 hands over sign-off's extraction.

Timing views
~~~~~~~~~~~~

Each timing view is written by the flow's timing-model writer, one corner a session, on the parasitics that the
level's sign-off extracts. The writer takes the derates out of the session while it works, so its setup and hold
tables hold the level's internal data and clock delays underated, and the level above derates only delay arcs, never
check arcs. Each table therefore gets the cost of the level's own derates, measured for each input and clock as the
fall of the worst slack from that input when the derates are applied. The view also gives each input one lumped
capacitance for its wire inside. Your driver is timed against that lumped load, which is slower than against the
distributed wire, so data arrive later than in flat timing. That is pessimistic for setup and kind for hold, so each
hold table also gets the delay of its input's wire from the pin to its farthest load. The clock-to-output arcs are
delays, which you derate yourself, and stay as written. At the slow corner the partition's setup tables rose by up to
24.5 ps and its hold tables by up to 28.2 ps.

The partition's views in the hand-off are its sign-off views (``make views-ring_stop-signoff``, release 1.3.1). The
released views give the ``clk`` pin the whole clock net inside as one lumped load, 5.6 to 6.2 fF, and that net has a
508 ohm segment, so your leaf on the pin was 0.8 ps slower on the views than in flat timing. The sign-off views are
those views with one change. The ``clk`` capacitance is the lumped load that gives the partition's 3,779 flops the
same mean clock arrival as its clock net does, when a BUFx6f at a 21 ps slew drives both. That load is 4.5 to 4.8 fF
at the fast corner and 4.6 to 5.1 fF at the slow one, for rise and fall and for early and late delays. It is measured
one corner a session on the routed partition and its sign-off extraction. If your leaf on the pin is much stronger
or weaker, measure it again with your cell. Sign-off of every top configuration and the hand-off use the sign-off
views. The top's layouts were built on the released views, which the top's flow still reads, so that the 1.2 top
and its corridor ECO keep their checksums. The output arcs still time your wire as if it were lumped at the pin.

Release 1.0's views left both out. Its top read 40.6 ps more setup slack on the views than the own flat timing check.
The paths showed three causes: the flat check read each partition's parasitics twice, which doubles their wire
capacitance, so the flat figure itself was about 20 ps too low on the worst path; the flat check found its port budgets at the mean of
all registers, the partitions' among them, and sign-off at the mean of the top's alone; and the views lacked the
derates on their checks and the boundary wire on hold, so they were up to 25 ps kinder on setup and 15 ps on hold at
the partition's inputs. The flat check now reads the parasitics once, and the views carry both corrections.

The hand-off check
~~~~~~~~~~~~~~~~~~

``make check-handoff HANDOFF_DIR=...`` checks a hand-off folder as you receive it. It runs the check in an empty
environment with ``PATH`` only, makes the kit copy with the folder's own ``kit/setup_kit.sh`` in a scratch folder,
and reads nothing else. It fails on any missing file, warning of the readers, unread line or tool error. It checks the
following:

- every expected file is present, and the folder matches ``MANIFEST.txt`` in both directions
- no file, netlist cell, Liberty cell, LEF macro or GDS structure of ``fakeregfile_128x64`` is in the folder or the kit
  copy (the setup script names it on purpose), each GDS has its level as top cell, and the top's holds ``ring_stop``
- each level's LEF abstract and its Liberty view of each corner read, and the pin order, the abstract, the netlist
  and the three Liberty views have the same signal pins with the same directions, and the abstract has the pin order's
  supply pins
- each level times in each mode at each corner from its netlist, SPEF and written SDC, with every loaded net annotated,
  and the partition's flow constraints read as a third mode
- the top links against the partition's abstract and each corner's timing view, and every bit that the netlist
  connects to a partition reaches a pin of the abstract
- the top's abstract and GDS have no shape on the layer of ``chambal_rsb_corridor.txt`` over the corridor or the
  keep-out that the file states
- the top timed on the partition's views never gives a partition pin more than 2 ps more setup or hold slack than flat
  timing across the hierarchy, in either mode at any corner, except where flat timing leaves that pin more than 50 ps

For the last item the top is timed twice in each mode at each corner, on the views and flat with the partition's
netlist and SPEF in each instance, both with the folder's written constraints of the mode and corner, so that both see
the same port budgets. The worst slack of the paths through each partition pin is compared pin by pin. On the layouts
of release 1.3.1 (release-6), with the sign-off views, the views are at most 0.62 ps kinder than flat timing on setup
(``u_ring_stop2/partial_data[10]`` at the slow corner) and 0.81 ps on hold (``u_ring_stop0/ring_in_rsp[7]`` at the
typical corner) at any pin with 50 ps or less of flat slack, and the check passes. Above 50 ps they are up to 4.90 ps
kinder on setup (``u_ring_stop3/completion_request_data[14]``, 447.5 ps flat, slow corner) and 16.61 ps on hold
(``u_ring_stop3/snoop_data[77]``, 297.8 ps flat, slow corner). On the layouts of release 1.3 (release-5), with the
released views, the views were 2.04 ps kinder than flat timing on hold at the fast corner at
``u_ring_stop1/event_error_entry[1]`` in both modes (views 51.72 ps, flat 49.68 ps), over the bar, and the check
failed there and nowhere else. The path runs from the partition's output register through its output buffer and the
top's wire to ``u_register_file.gen_ring[1].u_ring_counters.error_entry[1]``. On the views the top's clock leaf that
reaches the partition's ``clk`` pin drives the pin's lumped capacitance and is 0.8 ps slower than against the
distributed clock wire inside, the clock-to-output arc is timed against the top's wire lumped at the pin, and the
slower data slew shortens the hold check by 0.3 ps. The views were as kind at that pin in release 1.2 (2.04 ps), where
flat timing left it 52.8 ps and the bar did not apply; the time-out ECO's clock leaves of release 1.3 made the capturing register's
clock 3.2 ps later at FF. The sign-off views remove the first part. The second, about 0.9 ps there, depends on your
wire beyond the pin, which the partition cannot measure. On the layouts of
release 1.2 (release-4) the views were at most 2.0 ps kinder at any pin with 50 ps or less of flat slack, at
``u_ring_stop1/partial_data[10]`` (setup at SS), exactly at the bar. The top keeps every partition
input within 40 ps of slew for this (Chambal-RSB specification, section Partition budgets): at 61 ps a view came out
2.3 ps kinder. On the release layouts of release 1.0.1 (release-2) the views were at most 1.6 ps kinder, and where
flat timing leaves more than 50 ps, which the bar allows, they were up to 7.8 ps kinder on setup
(``completion_done_entry`` at 298 ps of flat slack) and 18.0 ps kinder on hold (``snoop_data`` outputs at 150 ps or
more). The cause of those two was not analysed further, and the figures above 50 ps were not measured again for
release 1.2. The worst paths of each pin group in functional mode were these on release-2 (slack in ps, setup at SS
and hold at FF, at the pin that is worst in flat timing):

============ ====== ============ ============ ============ ============
Group        Dir.   Setup, views Setup, flat  Hold, views  Hold, flat
============ ====== ============ ============ ============ ============
ring         input          48.3         46.7          9.8         10.8
ring         output        102.8        104.9         79.5         78.7
feedthrough  input         231.1        229.5         15.6         16.7
feedthrough  output        116.4        118.7         79.3         79.3
local        input          47.2         45.7         33.6         34.5
local        output         92.3         93.8         65.9         63.8
completion   input         122.0        126.7        102.0        121.9
completion   output         77.7         84.0         46.4         45.7
test         input         149.9        147.8         37.5         38.3
test         output        195.3        196.6        100.0         99.2
============ ====== ============ ============ ============ ============

Every group's figures in both modes at the three corners are in runs/views-1.rst, with those of release 1.0's views,
which miss the bar at 1,704 pin checks (up to 25.1 ps kinder on setup and 15.5 ps on hold).

``make selftest-handoff`` builds a small two-level folder from ``tests/cases/handoff/base`` and runs the check on it
and on each bad case, each of which is the base with a few files replaced or removed:

======================== ============================================================ =============================
Case                     Fault                                                        Caught by
======================== ============================================================ =============================
``base``                 None, the check must pass                                    
``kind_view``            The partition's slow view with the hold checks of release    The views against flat timing
                         1.0, without the derates and the boundary wire
``corridor_blocked``     The top's abstract blocks M6 over the whole block, as        The corridor check
                         release 1.0.1's does
``dropped_pin``          ``ring_out`` missing from the partition's abstract           Pin comparison and the top's
                                                                                      link
``missing_corner``       ``chambal_rsb_typical.lib`` removed                          The file list
``withdrawn_structure``  A ``fakeregfile_128x64`` structure in the partition's GDS    The GDS structures and the
                                                                                      file contents
======================== ============================================================ =============================
