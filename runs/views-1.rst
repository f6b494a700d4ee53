views-1: the partition's timing views against flat timing
=========================================================

Release 1.0's top read +43.2 ps of setup slack at sign-off, on the partition's timing views, and the own flat timing
check read +4.1 ps. The paths of both were compared pin by pin: each partition pin's worst setup and hold slack with
the top on the views and flat, both timed with the hand-off's written constraints (so both take the same port
budgets) and with the same top parasitics.

Three causes were found.

- The flat check read each partition's SPEF twice (once before and once after the constraints). A second
  ``read_spef -path`` of the same file adds its wire capacitance to the first, so the partitions' internal nets
  carried about twice their wire load (the QN net of ``ring_out_req[10]``: 23.1 fF against 12.6 fF). Its figures
  were too low, by about 20 ps on the worst path and, on a layout built during this work, by up to 170 ps on paths out of the partitions.
- The flat check took its port budgets at the mean clock arrival of every register, the partitions' among them, and
  sign-off at the mean of the top's registers alone. The reference pins differed by about 8 ps of latency.
- The views were kinder than flat timing at the partition's inputs, by up to 25 ps on setup and 15 ps on hold. The
  model writer takes the derates out of the session, and the top derates only delay arcs, never checks, so a
  view's setup and hold tables held the internal data and clock delays underated (5% of about 180 ps of clock
  latency and 290 ps of data delay on ``completion_grant``). On hold, the lumped pin capacitance of long input wires
  also slowed the top's driver against flat timing, by up to 5 ps on the 21 fF wire of ``feedthrough_in_rsp[22]``.

Fixes (commits 25a6706, 2464622, 564b7cf): the flat check reads the constraints first and each SPEF once, from
sign-off's extraction; each view's check tables get the measured cost of the level's derates for each input, and
each hold table the delay of its input's wire (``flow/scripts/view_derates.tcl``); the views are written on the
sign-off command's own extraction; and the hand-off check holds the views within 2 ps of flat timing at every pin
with 50 ps or less of flat slack, in both modes at the three corners.

Check on the views of release 1.0 (the hand-off folder of abefed1, checked with the new hand-off check)::

    handoff_check: func  slow    setup local       input  worst u_ring_stop2/snoop_ready: views     44.7 flat     19.7; kindest u_ring_stop2/partial_data[8] +25.1 ps FAIL
    handoff_check: func  slow    hold  feedthrough input  worst u_ring_stop0/feedthrough_in_rsp[9]: views     59.2 flat     44.6; kindest u_ring_stop0/feedthrough_in_rsp[22] +15.5 ps FAIL
    handoff_check: FAIL the views are more than 2 ps kinder than flat timing at 1704 pin checks with 50 ps or less of flat slack

Check on the views of release 1.0.1 (release-2)::

    handoff_check: func  slow    setup local       input  worst u_ring_stop2/partial_data[9]: views     47.2 flat     45.7; kindest u_ring_stop2/partial_data[9] +1.6 ps ok
    handoff_check: func  fast    hold  ring        input  worst u_ring_stop2/ring_in_req[17]: views      9.8 flat     10.8; kindest u_ring_stop0/ring_in_req[50] -0.9 ps ok
    handoff_check: PASS the views are nowhere more than 2 ps kinder than flat timing where flat timing leaves 50 ps or less

Top sign-off and flat timing, before (release 1.0, chambal_rsb-signoff-2 and release-1) and after (release-2). The
partition's layout and sign-off are unchanged. The top was built again on the corrected views, since its flow
times the partitions through them.

=========================================== ============ ============
Figure                                      Release 1.0  Release 1.0.1
=========================================== ============ ============
Top sign-off, setup at SS (func)            +43.2 ps     +46.9 ps
Top sign-off, hold at FF                    +11.2 ps     +9.8 ps
Flat timing, setup at SS (func)             +4.1 ps      +25.5 ps
Flat timing, hold at FF (func)              +13.4 ps     +14.6 ps
Views kinder than flat, pins at <= 50 ps    25.1 ps      1.6 ps
=========================================== ============ ============

The release 1.0 flat figures carry the doubled wire load. Above 50 ps of flat slack, which the bar allows, the new
views are up to 7.8 ps kinder on setup (``completion_done_entry``, 298 ps of flat slack) and 18.0 ps on hold
(``snoop_data`` outputs, 150 ps or more). Those two were not analysed further.

Every pin group, both modes and the three corners (slack in ps of the group's worst pin in flat timing; "kindest" is
the largest excess of the views over flat timing among the group's pins with 50 ps or less of flat slack, "-" where
none has). Excerpted from the two checks' output by group:

===== ======= ====== ============ ====== ================ ================ ========= =========
Mode  Corner  Check  Group        Dir.   1.0 views / flat 1.0.1 views /    Kindest   Kindest
                                                          flat             1.0       1.0.1
===== ======= ====== ============ ====== ================ ================ ========= =========
func  slow    setup  ring         input  81.1 / 55.8      48.3 / 46.7              -      +1.6
func  slow    setup  ring         output 102.7 / 104.8    102.8 / 104.9            -         -
func  slow    setup  feedthrough  input  243.2 / 225.0    231.1 / 229.5            -         -
func  slow    setup  feedthrough  output 122.3 / 124.5    116.4 / 118.7            -         -
func  slow    setup  local        input  44.7 / 19.7      47.2 / 45.7          +25.1      +1.6
func  slow    setup  local        output 103.7 / 105.0    92.3 / 93.8              -         -
func  slow    setup  completion   input  107.1 / 90.0     122.0 / 126.7            -         -
func  slow    setup  completion   output 67.5 / 69.3      77.7 / 84.0              -         -
func  slow    setup  test         input  161.4 / 143.5    149.9 / 147.8            -         -
func  slow    setup  test         output 193.5 / 194.5    195.3 / 196.6            -         -
func  slow    hold   ring         input  46.7 / 34.0      42.5 / 43.2          +14.1      -0.7
func  slow    hold   ring         output 179.8 / 179.3    174.4 / 173.7            -         -
func  slow    hold   feedthrough  input  59.2 / 44.6      50.5 / 53.7          +15.5         -
func  slow    hold   feedthrough  output 183.8 / 183.3    179.6 / 178.0            -         -
func  slow    hold   local        input  81.2 / 68.3      70.1 / 70.8              -         -
func  slow    hold   local        output 128.9 / 127.5    130.8 / 127.7            -         -
func  slow    hold   completion   input  252.8 / 247.2    245.3 / 254.1            -         -
func  slow    hold   completion   output 117.2 / 116.8    95.4 / 94.5              -         -
func  slow    hold   test         input  114.8 / 101.4    108.5 / 108.9            -         -
func  slow    hold   test         output 214.8 / 214.3    201.1 / 200.3            -         -
func  typical setup  ring         input  217.4 / 199.6    199.8 / 198.6            -         -
func  typical setup  ring         output 237.5 / 241.6    244.2 / 246.1            -         -
func  typical setup  feedthrough  input  339.5 / 327.2    322.9 / 329.5            -         -
func  typical setup  feedthrough  output 258.9 / 260.7    254.4 / 256.3            -         -
func  typical setup  local        input  204.9 / 187.3    208.6 / 207.1            -         -
func  typical setup  local        output 259.9 / 261.0    248.9 / 250.4            -         -
func  typical setup  completion   input  367.1 / 359.0    376.5 / 385.3            -         -
func  typical setup  completion   output 334.7 / 340.5    346.5 / 356.4            -         -
func  typical setup  test         input  279.3 / 266.8    272.2 / 270.5            -         -
func  typical setup  test         output 296.4 / 297.5    298.5 / 299.7            -         -
func  typical hold   ring         input  25.1 / 16.5      22.5 / 23.2          +10.8      -0.6
func  typical hold   ring         output 116.8 / 116.3    113.3 / 112.6            -         -
func  typical hold   feedthrough  input  37.1 / 25.9      29.6 / 32.8          +13.8      -0.6
func  typical hold   feedthrough  output 119.8 / 119.2    117.1 / 115.9            -         -
func  typical hold   local        input  54.7 / 46.0      48.0 / 48.8           +8.8      -0.7
func  typical hold   local        output 83.6 / 82.9      90.2 / 87.8              -         -
func  typical hold   completion   input  170.5 / 165.5    149.9 / 176.5            -         -
func  typical hold   completion   output 74.8 / 74.2      64.5 / 63.7              -         -
func  typical hold   test         input  73.5 / 63.2      65.4 / 65.9              -         -
func  typical hold   test         output 144.1 / 143.5    135.9 / 135.1            -         -
func  fast    setup  ring         input  287.0 / 273.3    279.0 / 278.4            -         -
func  fast    setup  ring         output 303.3 / 306.9    307.7 / 312.3            -         -
func  fast    setup  feedthrough  input  389.6 / 380.5    371.7 / 376.4            -         -
func  fast    setup  feedthrough  output 330.2 / 334.0    327.1 / 331.5            -         -
func  fast    setup  local        input  290.4 / 279.3    292.7 / 294.3            -         -
func  fast    setup  local        output 348.1 / 349.1    336.8 / 338.1            -         -
func  fast    setup  completion   input  507.7 / 503.8    513.8 / 521.2            -         -
func  fast    setup  completion   output 489.1 / 495.9    499.1 / 507.4            -         -
func  fast    setup  test         input  343.3 / 333.9    340.7 / 339.3            -         -
func  fast    setup  test         output 354.4 / 355.6    355.8 / 357.1            -         -
func  fast    hold   ring         input  12.1 / 6.1       9.8 / 10.8            +8.5      -0.9
func  fast    hold   ring         output 80.5 / 80.0      79.5 / 78.7              -         -
func  fast    hold   feedthrough  input  21.3 / 12.8      15.6 / 16.7          +10.8      -0.9
func  fast    hold   feedthrough  output 85.8 / 79.2      79.3 / 79.3              -         -
func  fast    hold   local        input  39.1 / 32.8      33.6 / 34.5           +7.3      -0.7
func  fast    hold   local        output 55.6 / 54.9      65.9 / 63.8              -         -
func  fast    hold   completion   input  122.9 / 117.4    102.0 / 121.9            -         -
func  fast    hold   completion   output 49.7 / 49.1      46.4 / 45.7           +0.5      +1.4
func  fast    hold   test         input  45.7 / 38.3      37.5 / 38.3           +8.0      -0.7
func  fast    hold   test         output 102.8 / 102.4    100.0 / 99.2             -         -
shift slow    setup  ring         input  6531.1 / 6505.8  6498.3 / 6496.7          -         -
shift slow    setup  ring         output 6552.7 / 6554.8  6552.8 / 6554.9          -         -
shift slow    setup  feedthrough  input  6693.2 / 6675.0  6681.1 / 6679.5          -         -
shift slow    setup  feedthrough  output 6572.3 / 6574.5  6566.4 / 6568.7          -         -
shift slow    setup  local        input  6444.7 / 6419.7  6447.2 / 6445.7          -         -
shift slow    setup  local        output 6503.7 / 6504.9  6492.3 / 6493.8          -         -
shift slow    setup  completion   input  9107.1 / 9090.0  9122.0 / 9126.7          -         -
shift slow    setup  completion   output 9067.5 / 9069.3  9077.7 / 9084.0          -         -
shift slow    setup  test         input  6611.4 / 6593.5  6599.9 / 6597.8          -         -
shift slow    setup  test         output 6643.5 / 6644.5  6645.3 / 6646.6          -         -
shift slow    hold   ring         input  46.7 / 34.0      42.5 / 43.2          +14.1      -0.7
shift slow    hold   ring         output 179.8 / 179.3    174.4 / 173.7            -         -
shift slow    hold   feedthrough  input  59.2 / 44.6      50.5 / 53.7          +15.5         -
shift slow    hold   feedthrough  output 183.8 / 183.3    179.6 / 178.0            -         -
shift slow    hold   local        input  81.2 / 68.3      70.1 / 70.8              -         -
shift slow    hold   local        output 128.9 / 127.5    130.8 / 127.7            -         -
shift slow    hold   completion   input  252.8 / 247.2    245.3 / 254.1            -         -
shift slow    hold   completion   output 117.2 / 116.8    95.4 / 94.5              -         -
shift slow    hold   test         input  114.8 / 101.4    108.5 / 108.9            -         -
shift slow    hold   test         output 214.8 / 214.3    201.1 / 200.3            -         -
shift typical setup  ring         input  6667.4 / 6649.6  6649.8 / 6648.6          -         -
shift typical setup  ring         output 6687.5 / 6691.6  6694.2 / 6696.1          -         -
shift typical setup  feedthrough  input  6789.5 / 6777.2  6772.9 / 6779.5          -         -
shift typical setup  feedthrough  output 6708.9 / 6710.7  6704.4 / 6706.3          -         -
shift typical setup  local        input  6604.9 / 6587.3  6608.6 / 6607.1          -         -
shift typical setup  local        output 6659.9 / 6661.0  6648.9 / 6650.4          -         -
shift typical setup  completion   input  9367.1 / 9359.0  9376.5 / 9385.3          -         -
shift typical setup  completion   output 9334.7 / 9340.5  9346.5 / 9356.4          -         -
shift typical setup  test         input  6729.3 / 6716.8  6722.2 / 6720.5          -         -
shift typical setup  test         output 6746.4 / 6747.5  6748.5 / 6749.7          -         -
shift typical hold   ring         input  25.1 / 16.5      22.5 / 23.2          +10.8      -0.6
shift typical hold   ring         output 116.8 / 116.3    113.3 / 112.6            -         -
shift typical hold   feedthrough  input  37.1 / 25.9      29.6 / 32.8          +13.8      -0.6
shift typical hold   feedthrough  output 119.8 / 119.2    117.1 / 115.9            -         -
shift typical hold   local        input  54.7 / 46.0      48.0 / 48.8           +8.8      -0.7
shift typical hold   local        output 83.6 / 82.9      90.2 / 87.8              -         -
shift typical hold   completion   input  170.5 / 165.5    149.9 / 176.5            -         -
shift typical hold   completion   output 74.8 / 74.2      64.5 / 63.7              -         -
shift typical hold   test         input  73.5 / 63.2      65.4 / 65.9              -         -
shift typical hold   test         output 144.1 / 143.5    135.9 / 135.1            -         -
shift fast    setup  ring         input  6737.0 / 6723.3  6729.0 / 6728.4          -         -
shift fast    setup  ring         output 6753.3 / 6756.9  6757.7 / 6762.3          -         -
shift fast    setup  feedthrough  input  6839.6 / 6830.5  6821.7 / 6826.4          -         -
shift fast    setup  feedthrough  output 6780.2 / 6784.0  6777.1 / 6781.5          -         -
shift fast    setup  local        input  6690.4 / 6679.3  6692.7 / 6694.3          -         -
shift fast    setup  local        output 6748.1 / 6749.1  6736.8 / 6738.1          -         -
shift fast    setup  completion   input  9507.7 / 9503.8  9513.8 / 9521.2          -         -
shift fast    setup  completion   output 9489.1 / 9495.9  9499.1 / 9507.4          -         -
shift fast    setup  test         input  6793.3 / 6783.9  6790.7 / 6789.3          -         -
shift fast    setup  test         output 6804.4 / 6805.6  6805.8 / 6807.1          -         -
shift fast    hold   ring         input  12.1 / 6.1       9.8 / 10.8            +8.5      -0.9
shift fast    hold   ring         output 80.5 / 80.0      79.5 / 78.7              -         -
shift fast    hold   feedthrough  input  21.3 / 12.8      15.6 / 16.7          +10.8      -0.9
shift fast    hold   feedthrough  output 85.8 / 79.2      79.3 / 79.3              -         -
shift fast    hold   local        input  39.1 / 32.8      33.6 / 34.5           +7.3      -0.7
shift fast    hold   local        output 55.6 / 54.9      65.9 / 63.8              -         -
shift fast    hold   completion   input  122.9 / 117.4    102.0 / 121.9            -         -
shift fast    hold   completion   output 49.7 / 49.1      46.4 / 45.7           +0.5      +1.4
shift fast    hold   test         input  45.7 / 38.3      37.5 / 38.3           +8.0      -0.7
shift fast    hold   test         output 102.8 / 102.4    100.0 / 99.2             -         -
===== ======= ====== ============ ====== ================ ================ ========= =========
