Chambal-RSB integration
=======================

Chambal-RSB joins a compute die's caching agent to the four snoop rings, and you place one on each die as a hard block.
It is built on ASAP7 as a top level, ``chambal_rsb``, that holds four copies of one hardened partition, ``ring_stop``,
one for each ring. Ring-in ports are on its west edge, ring-out ports on the east, the agent's ports on the north, and
AHB-Lite, clocks, resets and test on the south. Its ports and registers are given in Chambal-RSB interface, and its
design in Chambal-RSB specification. This page tells you what you receive, what the block needs from the die and
what is still open.

.. figure:: ../runs/chambal_rsb.png

   The routed top of release 2.0.3 (runs/chambal_rsb-2-0-3.rst), drawn by ``make picture-chambal_rsb-route``. The four
   partitions are blue, the context-table banks 0 to 3 yellow, and the monitor keep-out and its corridor red. Signal
   wires are grey, and the supply mesh and fill are left out.


What is handed over
-------------------

Views are given for the partition ``ring_stop`` and for the top ``chambal_rsb``, whose GDS holds the four partitions.
You build them with ``make handoff``, which takes both levels to GDS first where they are not built yet and then
collects their views into ``build/handoff/``. The top's files come from the top's own routed database (the flow's
``base`` results), with no ECO made on it. Each level has a folder of its own, named after it, and every file in it
begins with the level's name (``LEVEL`` below).

=================== ======================================== ====================================================== =======
Item                File in ``build/handoff/``               How it is made                                         State
=================== ======================================== ====================================================== =======
Routed GDS          ``LEVEL/LEVEL.gds``                      The flow's GDS merge of the final layout with the      Built
                                                             kit's cells, without time stamps. The top's also
                                                             takes in ``ring_stop.gds`` for its four partitions.
LEF abstract        ``LEVEL/LEVEL.lef``                      Written from the final database. The partition's       Built
                                                             blocks M1 to M6 and has its supplies on M6. The top's
                                                             blocks M1 to M7 with the keep-out open on M1 to M5
                                                             and the implant layers and M6 open over the corridor
                                                             and the keep-out, and has its M8 and M9 straps as VDD
                                                             and VSS pins.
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

In release 2.0.3 the top is laid out again from its clock tree on (runs/chambal_rsb-2-0-3.rst), so its views, netlist,
SPEF and GDS are new. The partition's are those of release 2.0.2, which rebuilt both levels from their repaired RTL
(runs/chambal_rsb-2-0-2.rst). The abstract's pins and the die edge are unchanged. On a clean checkout of commit
29043d6 both levels give SIGNOFF PASS and pass the release bars, every own check passes, and ``make clock-means``
passes (runs/release-10.txt).

In release 2.0.1 both levels were rebuilt. The partition holds its snoop and event output registers in front of their
pins, so that global routing leaves no gcell edge over capacity (runs/ring_stop-grt-2.rst); its abstract's pins are
unchanged. The top's context table has its east pair moved to the pin-free stretch of the east partitions' band edge
(runs/chambal_rsb-grt-1.rst), and its clock tree is balanced on the sign-off views and trimmed after routing on
sign-off's extraction (runs/chambal_rsb-clock-1.rst). Nothing changes at the die edge: ``make check-pin-order`` finds
all 1,708 pins of the top's pin order file where release 1.3.1 put them (runs/release-8.txt).

Release 2.0 handed over the top itself, built in one pass on the partition that holds the answer time-out, with the
monitor corridor kept free in its floorplan and the pin plan of release 1.2 (runs/chambal_rsb-2-0.rst). The partition
was rebuilt as well, with its band-facing pins by a plan (runs/ring_stop-pins-1.rst), and the timing views in the
folder are its sign-off views (Timing views below).

Releases 1.1 to 1.3.1 handed over the top with ECOs on it, the metal-only corridor ECO from 1.1
(runs/chambal_rsb_corridor-eco-1.rst) and the functional answer time-out ECO in 1.3 and 1.3.1 (runs/release-5.txt,
runs/release-6.txt). Each of those releases builds from its own release commit (1.3.1: 53fd234). Each figure below is
that of the run that it names.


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

Partition pins
~~~~~~~~~~~~~~

From release 2.0 the partition's band-facing pins follow a plan as well (Chambal-RSB specification, section Partition
pin plan). You only need it if you place ``ring_stop`` yourself or read its abstract. Each group has one span of the
partition's south edge (its band-facing edge in R0, and in the south row after the mirror about the x axis), with its
bits in order from bit 0 at the west end. A pin is an M5 rectangle of 0.024 x 0.084 um on every fourth M5 track (x =
0.012 + 0.192 *n* um of the partition's width), and positions within 0.072 um of the partition's M5 straps, in front of
its four macros or within 4 um of a corner are left out. The west and east edges hold the ring pins as in release 1.0.

============= ================================================================================ ========== ========= ====
Group         Ports, west to east                                                              First (um) Last (um) Pins
============= ================================================================================ ========== ========= ====
control       ``die_number[0:1]``, ``ring_enable``, ``drain_cycles[0:11]``, ``out_of_reset``,       4.044     7.692   18
              ``table_empty``, ``draining``
scan_chain0   ``scan_in[0]``, ``scan_out[0]``                                                      12.684    12.876    2
completion    ``completion_request_valid``, ``completion_request_entry[0:6]``,                     37.452    45.516   39
              ``completion_request_data[0:21]``, ``completion_grant``,
              ``completion_done_valid``, ``completion_done_entry[0:6]``
events        ``event_injected``, ``event_snoop_missed``, ``event_partial_discarded``,             45.900    49.356   19
              ``event_orphan``, ``event_parity_error``, ``event_error_die[0:1]``,
              ``event_error_entry[0:6]``, ``event_answer_lost``, ``event_lost_sequence[0:3]``
reset         ``rst_n``, ``scan_en``, ``test_mode``                                                49.740    50.508    3
scan_chain1   ``scan_in[1]``, ``scan_out[1]``                                                      50.892    51.084    2
clk           ``clk``                                                                              68.172    68.172    1
snoop         ``snoop_data[0:87]``, ``snoop_valid``, ``snoop_ready``                               68.748    86.988   90
partial       ``partial_valid``, ``partial_ready``, ``partial_data[0:11]``                         87.372    90.252   14
scan_chain2   ``scan_in[2]``, ``scan_out[2]``                                                      90.636    90.828    2
inject        ``inject_valid``, ``inject_ready``, ``inject_data[0:91]``                            91.212   111.180   94
scan_chain3   ``scan_in[3]``, ``scan_out[3]``                                                     111.564   111.756    2
============= ================================================================================ ========== ========= ====


Monitor keep-out
~~~~~~~~~~~~~~~~

The area of 20 x 20 um with its lower left corner at (70, 68) um is kept for the die's process and thermal monitor.
The block places no cells there and routes nothing there on M1 to M5, and it carries a placement blockage and
routing blockages on M1 to M5 in that area. The top's M7 wires cross it.

From release 1.1 the monitor's wires leave it through a corridor on M6, from the keep-out west to the block's edge at
x = 0 to 70 um and y = 76.976 to 79.024 um, and M6 is open over the keep-out as well (Chambal-RSB specification,
section Monitor corridor). The corridor holds 32 M6 tracks, of which 30 are usable. In releases 1.1 to 1.3.1 it was a
metal-only ECO of the routed top (``runs/chambal_rsb_corridor-eco-1.rst``, ``runs/release-4.txt``,
``runs/release-5.txt``, ``runs/release-6.txt``). From release 2.0 the top's own floorplan keeps it free: the M6 straps
over the keep-out are cut as the grid is built, and M6 is blocked over the corridor and the keep-out until routing
ends. ``make handoff`` delivers the top with its abstract open on M6 over the corridor and the keep-out and the corridor
stated in ``chambal_rsb/chambal_rsb_corridor.txt``, and ``make check-corridor`` holds its DEF and abstract to it.
Route the monitor's wires from M5 to M6 inside the keep-out and west along the corridor, and place the block on a
multiple of 0.064 um in y so that the die's M6 tracks fall on the corridor's.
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
clock gates and the ``clk`` pin of each partition. Each partition pin is reached earlier than the top's registers by
the partition's mean insertion delay, so that the registers of both levels share one mean arrival, and every port
budget counts from that arrival. The flow balances the tree on the model that sign-off and the hand-off read: the
partition's sign-off views for the pin, and behind the pin the mean insertion of the partition's flops, measured on
its routed netlist at the slew that the pin sees. After detailed routing it extracts the top as sign-off does and
trims the balance by the threshold voltage of some clock buffers (Chambal-RSB specification, section Clock tree). The
hand-off constraints count from the top's reference register of each corner. Budget the block as a clock sink with
the arrivals below.

If you place ``ring_stop`` in a clock tree of your own, balance its ``clk`` pin to arrive earlier than the registers
around it by the partition's mean insertion, from the pin to the mean of the partition's 3,834 flops, with the derates
of the mode constraints. The flow measures it on the partition's routed netlist as a table over the slew at the pin,
and its clock reports of the routed top read it at each partition's slew:

========== ========================= =====================================================
Corner     Mean insertion from clk   At the four partitions of the handed-over top
========== ========================= =====================================================
SS, late   181.6 ps at 20 ps of slew 180.8 to 185.1 ps at 17.9 to 30.0 ps of slew
TT, late   130.3 ps at 20 ps of slew 128.0 to 130.0 ps at 12.2 to 18.9 ps of slew
FF, early  85.5 ps at 20 ps of slew  83.0 to 83.9 ps at 9.6 to 13.4 ps of slew
========== ========================= =====================================================

It grows by about 0.35 ps at SS, 0.3 ps at TT and 0.2 ps at FF for each ps of slew at the pin. The timing views do not
hold the mean. Read the pin's arrival on the sign-off views, whose ``clk`` load is that of the partition's clock net
behind your leaf, and add the insertion above. The views' ``min_clock_tree_path`` and ``max_clock_tree_path`` tables
give the first and the last register, not the mean. The released views give ``clk`` the whole net as one lumped load,
which makes your leaf 0.5 to 0.9 ps slower than flat timing does, and the partition's SDC drives ``clk`` from a BUFx4,
so an insertion measured through that SDC is 12.9 ps too long at SS (runs/chambal_rsb-clock-1.rst).

The table below gives the mean clock arrival of each level's registers on the routed top that is handed over, from the
clock pin, timed flat across both levels with sign-off's parasitics (``make clock-means``). Late arrivals are given at
the slow and typical corners and early ones at the fast corner. Each partition's figure is the mean of its own
registers against the top's mean.

========== ================== ================ ================ ================ ================
Corner     Top's registers    ``u_ring_stop0`` ``u_ring_stop1`` ``u_ring_stop2`` ``u_ring_stop3``
========== ================== ================ ================ ================ ================
SS, late   mean 378.8 ps      +0.2 ps          -2.1 ps          -2.0 ps          -1.0 ps
TT, late   mean 268.1 ps      +1.8 ps          +1.3 ps          +1.7 ps          +2.4 ps
FF, early  mean 178.8 ps      +1.0 ps          +1.1 ps          +1.4 ps          +2.1 ps
========== ================== ================ ================ ================ ================

Every partition's registers arrive within 2.4 ps of the top's mean at each corner, against the target of 3 ps. The
flow's own clock reports at the three corners agree with these figures within 0.8 ps (runs/release-10.txt). The
context-table banks are clocked ahead of the top's mean through their clock gates, which helps the hold that their
inputs need. ``fab_clk`` has a small tree of its own in the band for the AHB-Lite slave.

Sign-off's clock check measured a port-register skew of 4.4 ps at the top and 5.2 ps in the partition, and a clock
slew of 23.6 ps at the typical corner at the top and 35.9 ps in the partition, against limits of 30 ps and 60 ps
(runs/release-10.txt). The own clock-skew check, which takes the registers on port paths of both levels in flat timing,
finds them within 8.5 ps of their mean at SS and 6.6 ps at FF, against 30 ps.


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
- Every ring is disabled. Each stop passes every flit and merges missed into every request, so every request is
  retried until all four dies have enabled the ring.

Then software brings the rings up on every die in this order:

#. Write DRAIN_CYCLES (0x008) if the default does not suit your links. The drain must cover one ring round trip, four
   hops of 6 cycles plus four die-to-die link delays. The default of 4095 cycles covers links of up to about 1,000
   ring cycles each.
#. Write the die number into CONTROL bits [1:0] (0x000), with every enable bit clear.
#. Set the ring enables, CONTROL bits [11:8], in a second write that leaves the die number unchanged. Each enable
   starts a drain on its ring, shown in STATUS bits [7:4], in which the stop injects nothing and removes any own
   flit that it finds. Local requests for the ring are injected once its drain has ended.

To change die numbers later, change them as one step on every die whose number changes: clear all four enables on each
of them, wait until each shows every table empty in STATUS bits [3:0], then write the new numbers, and only then
enable the rings again. While a die's ring is disabled, every die's requests on that ring are retried, because that
die's agent cannot be snooped. A die-number write while any ring is enabled or any table holds an entry ends with
ERROR and changes nothing. Keep the die-number write and the enable write apart, because a CONTROL write that changes
both at once is not checked by the testbench.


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
answer that you lose keeps its sequence number owed until the answer time-out frees it, 259 to 401 cycles after you took
the copy, and until then the stop merges every foreign request on that ring as missed once the counter reaches the
number. ANSWERS_LOST and ANSWER_CAPTURE show each such freeing. The partition frees a number by itself and leaves
the answer port alone, so ``partialR_ready`` does not fall in a freeing cycle (in releases 1.3 and 1.3.1 it was low
in that cycle). An answer that you offer in the freeing cycle of its own number is taken, discarded as late and
counted in PARTIALS_DISCARDED, and that freeing counts nothing.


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
   * - Full-rate workload (``test=workload``, full-rate window), release 2.0.3 layouts
     - 110.1 mW, of which 21.9 mW a partition
     - 157 mA
     - 1.15%, the worse rail
     - 0.32%, the worse rail
     - release-10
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

The full-rate figures are sign-off's on the layouts of release 2.0.3 (release 2.0.2: 109.7 mW, 1.15% at the top and
0.32% in the partition). The saturated ring and the bound were analysed on the earlier layouts of the runs named and
not again since. The partition's drop on the saturated ring is
sign-off's as well. The top's drops on the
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
  5%.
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
     - Fixed in 1.3. The answer time-out frees the number 259 to 401 cycles after the copy was taken and counts it in
       ANSWERS_LOST. Until then the ring's foreign requests are merged as missed once the counter reaches the number.
       Since release 2.0 the partition frees the number by clearing its owed bit.
     - Chambal-RSB interface, section Answer time-out
   * - A snoop copy that the agent never takes blocks its ring
     - Open. A copy that stays presented because ``snoopR_ready`` stays low is not owed, so the time-out does not free
       it, and the queue stays full. Freeing it would mean lowering ``snoopR_valid`` without a transfer or changing
       the data under a raised valid, which would break the handshake at the die's edge.
     - Chambal-RSB design review, rows 35 and 45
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
     - Open, within the limits. The flow's analysis gives 1.83% at the top and 0.62% in the partition (2.45% a rail).
       Sign-off judges the full-rate workload, 1.14% at the top and 0.40% in the partition on the layouts of release
       2.0, not this bound.
     - Power above, and Chambal-RSB specification, section Power grid and IR drop
   * - No fairness between dies at priority 3
     - As designed. The lower die number always wins.
     - Chambal-RSB specification, section Conflict rule
   * - Completion order between rings and fairness among waiting completions
     - Free by the interface, so the completion port can serve the rings unevenly. The bench bounds a wait only while
       the completion port is idle.
     - Chambal-RSB verification, section What the bench does not check
   * - The partition's timing views time the top's wire at their outputs as lumped
     - Open. The clock-to-output arcs time the top's wire as if it were lumped at the pin, about 0.9 ps kind on hold
       at one output on the layouts of release 1.3. On release 2.0.3 the views are at most 0.38 ps kinder on setup
       and 1.38 ps on hold where flat timing leaves 50 ps or less, and up to 5.83 and 6.62 ps above it. The checks of
       the views carry the derates and the boundary wire (1.0.1), and the sign-off views give the ``clk`` pin the load
       that the top's leaf sees (1.3.1).
     - Timing views, and The hand-off check, below
   * - The flow's clock estimates read the partitions 12 to 15 ps later than flat timing
     - Fixed in 2.0.1. The partition's insertion was measured through its SDC's BUFx4 driving cell on ``clk`` (12.9 ps
       at SS) and at a fixed slew, and the released views' ``clk`` load added 0.5 to 0.9 ps. The flow now measures the
       insertion with no driving cell at the pin's slew, reads the sign-off views from the tree on and trims the
       routed balance on sign-off's extraction. Its clock reports agree with flat timing within 0.8 ps on the
       layout of release 2.0.3.
     - Clocks above, and runs/chambal_rsb-clock-1.rst
   * - Global routing leaves gcell edges over capacity (the top's 3 on M6 in the band, the partition's 2 under its
       macros)
     - Fixed in 2.0.1. The context table's east pair stands where the top's logic no longer crosses it, the partition
       holds its snoop and event output registers in front of their pins, and the flow of either level stops before
       detailed routing if global routing leaves any edge over capacity. The partition's setup margin fell from
       +45.3 to +31.6 ps at SS with it.
     - runs/chambal_rsb-grt-1.rst, runs/ring_stop-grt-2.rst
   * - The top's setup margin at SS was +6.0 ps in release 2.0.1
     - Improved in 2.0.2 to +17.6 ps, and +18.6 ps in 2.0.3, on the west partitions' ring inputs (ring 2 +18.6 ps,
       ring 0 +19.9 ps), with the request group at +30.6 ps (2.0.2: +44.6 ps). Flat timing gives +32.3 ps.
     - runs/chambal_rsb-2-0-2.rst, runs/chambal_rsb-2-0-3.rst
   * - The ``partial2`` group lost its setup margin at the top in 2.0.3
     - Open. It fell from +51.8 to +21.1 ps: on the new top its path to partition 2 runs through three SLVT rebuffers
       of the timing repair, which the flow's reports show from global routing on. The other partial groups have +56.2
       to +81.3 ps. Which repair step took it, and why, was not analysed.
     - runs/chambal_rsb-2-0-3.rst
   * - The routed clock balance cannot move a partition by the same amount at every corner
     - Answered in 2.0.3. Its threshold-voltage swaps move a partition about 1.7, 1 and 0.5 times at SS, TT and FF, so
       the tree's trim now chooses each partition's pin buffer by what the balance can leave, and its slew at the pin
       parts the corners as the swaps cannot. Every partition lies within 3 ps of the top's mean at every corner, flat.
     - Clocks above, and runs/chambal_rsb-2-0-3.rst
   * - A register access cut by a ring reset could end with OKAY and a value read in reset
     - Fixed in 2.0.2. The ring side takes no access in a ring reset and its response has no reset.
     - Chambal-RSB design review, row 46
   * - A stop that is not enabled let requests succeed without snooping its agent
     - Fixed in 2.0.2. It merges missed into every request that it passes.
     - Chambal-RSB design review, row 47
   * - The partition's wire grew by 5.3% against release 1.0 (173.9 mm)
     - Open. The inject and completion groups now run to the macros and logic in front of which the pin placer of
       release 1.0 had put their pins.
     - runs/ring_stop-pins-1.rst
   * - The partition's scan pins stand up to 19 um from the top's scan pins
     - Open. The top's scan pins stay where they were placed over the partition pins of release 1.0, and only shift
       paths at 100 MHz pay for the wire.
     - Chambal-RSB design review, row 42
   * - Sign-off has no figure for the monitor corridor
     - Open, a limit of the sign-off command. The corridor's width and tracks stand as a tool row in signoff/pending,
       and the own check ``check-corridor`` judges them on the top's DEF and abstract.
     - Monitor keep-out above
   * - The monitor corridor is opened by an ECO of the routed top (releases 1.1 to 1.3.1)
     - Fixed in 2.0. The top's own floorplan keeps the corridor and the keep-out free on M6 through routing.
     - Monitor keep-out above
   * - The partition's band-facing pins are placed by the pin placer
     - Fixed in 2.0. The pins follow the partition's pin plan, so no bit pair of a snoop or partial group crosses in
       the band, and the snoop groups' wire falls from 45.4 mm on the top of release 1.2 to 36.9 mm.
     - Partition pins above, and Chambal-RSB design review, row 28
   * - The agents' answer inputs pass one join cell
     - Fixed in 2.0. The time-out sits in the partition, so the answer inputs reach it with no join cell and the
       ``partial`` groups keep +49.4 to +79.6 ps of setup at SS (release 1.3.1: +11.4 to +39.7 ps).
     - Chambal-RSB releases, section Release 2.0
   * - The time-out ECO moved the released registers' clocks, and its branch was balanced at SS only
     - Fixed in 2.0. With no ECO the top's tree is built and balanced once, and flat timing puts each partition's
       registers within 4.2 ps of the top's mean at SS, TT and FF.
     - Clocks above, and Chambal-RSB releases, section Release 2.0
   * - North and south pin positions move with each rebuild
     - Fixed in 1.2. Every north and south pin moved once, to the pin plan, and the positions no longer depend on
       the netlist or the placement. The floorplan check holds every pin to its group's span, order and pitch.
     - Outline and pins above
   * - The top's registers and the partitions' registers did not share one mean clock arrival
     - Fixed in 1.2. The partitions' registers arrived about 18 ps after the top's, so the top's sign-off counted the
       port budgets from an earlier mean than flat timing. The top's tree is now balanced to the partition's measured
       mean insertion (Clocks above).
     - Chambal-RSB specification, section Clock tree
   * - Flat timing of release 1.0
     - Fixed in 1.0.1. The check read the partitions' parasitics twice, so its figures of release 1.0 (+4.1 ps setup,
       +13.4 ps hold) were too low.
     - Timing views below
   * - The repeat check of release 1.1 did not write every GDS twice
     - Fixed after release 1.1 (runs/gds-repeat-1.txt). ``check-gds-repeat`` writes the GDS of both levels again.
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

Up to release 1.2 each mode had one file, resolved at the three corners together (runs/release-4.txt). Since release
1.3 there is a file for each corner, so ``LEVEL_func.sdc`` became ``LEVEL_func_slow.sdc``, ``LEVEL_func_typical.sdc``
and ``LEVEL_func_fast.sdc``, and the same for ``shift``.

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

The pin that the generator chose for each clock, the same that sign-off picks at that corner, follows
``-reference_pin`` in the written file of the corner.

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

On the layouts of release 2.0.3 every written file times exactly as sign-off, in every mode and corner and on either
parasitics (largest difference 0.000 ps, runs/release-10.txt), as on those of every release since 1.3.1.

Note the following limits of the written constraints:

- Each written file holds for its own corner only. Timing a corner with another corner's file counts the budgets from
  another register, which can stand some ps from that corner's mean, and timing gives back a different common clock
  path. Release 1.2's single file per mode differed from sign-off by up to 0.39 ps for that reason
  (runs/release-4.txt).
- Release 1.0 handed over the flow's own extraction (runs/release-1.txt). From release 1.0.1 on the folder holds
  sign-off's extraction.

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
delays, which you derate yourself, and stay as written.

The partition's views in the hand-off are its sign-off views (``make views-ring_stop-signoff``), written on the
partition of release 2.0.2. The released views give the ``clk`` pin the whole clock net inside as one lumped load, so
your leaf on the pin is slower on them than in flat timing. The sign-off views are those views with one change. The
``clk`` capacitance is the lumped load that gives the partition's flops the same mean clock arrival as its clock net
does, when a BUFx6f at a 21 ps slew drives both, for rise and fall and for early and late delays. It is measured one
corner a session on the routed partition and its sign-off extraction. If your leaf on the pin is much stronger or
weaker, measure it again with your cell. The top's sign-off and the hand-off use the sign-off views, and so does the
top's flow from the clock tree on. Its placement, with ideal clocks, reads the released views, which differ only in
the ``clk`` load. The output arcs still time your wire as if it were lumped at the pin.

Release 1.0's views had neither correction in their checks and were up to 25.1 ps kinder on setup and 15.5 ps on
hold than flat timing (runs/views-1.rst).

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
the same port budgets. The worst slack of the paths through each partition pin is compared pin by pin. The top keeps
every partition input within 40 ps of slew for this (Chambal-RSB specification, section Partition budgets), because
at 61 ps a view came out 2.3 ps kinder. On the layouts of release 2.0.3 the views are at most 0.38 ps kinder on setup
(``u_ring_stop2/ring_in_req[2]``, flat 19.4 ps) and 1.38 ps on hold (``u_ring_stop0/ring_in_req[9]``, flat 46.5 ps)
at any pin with 50 ps or less of flat slack, so the check passes. Above 50 ps they are up to 5.83 ps kinder on setup
(``u_ring_stop2/completion_request_data[17]``) and 6.62 ps on hold (``u_ring_stop2/feedthrough_out_rsp[6]``). Earlier
releases gave the following:

- Release 2.0.2: 0.71 and 1.52 ps, and up to 6.94 and 7.12 ps above 50 ps.

- Release 2.0.1: 0.45 and 1.31 ps, and up to 6.33 and 4.55 ps above 50 ps.
- Release 2.0: 0.25 and 1.11 ps, and up to 6.05 and 17.46 ps above 50 ps.

- Release 1.3.1, with the sign-off views: at most 0.62 ps kinder on setup and 0.81 ps on hold at any pin with 50 ps
  or less of flat slack, so the check passed (runs/release-6.txt).
- Release 1.3, with the released views: 2.04 ps kinder on hold at ``u_ring_stop1/event_error_entry[1]``, over the
  bar, of which about 0.9 ps comes from the output arc that times the top's wire as lumped (runs/release-5.txt).
- Release 1.2: at most 2.0 ps kinder, exactly at the bar (runs/release-4.txt).
- Release 1.0.1: at most 1.6 ps kinder, with every pin group's figures in runs/views-1.rst (runs/release-2.txt).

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
