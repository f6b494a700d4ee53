run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit_or_note
chambal_rsb-place-1a,chambal_rsb,global_place,-77.6,-122.5,6.8,0.0983,,,port buffers in a strip region; provisional partition abstract
chambal_rsb-place-1b,chambal_rsb,global_place,49.1,0.0,3.4,0.0994,,944.2,port buffers at their pins; provisional partition abstract
ring_stop-synth-1,ring_stop,synthesis,-34.3,-88.8,,,,2983.1,"first synthesis, ideal clocks and fan-out wires; sets the outline (ring_stop-floorplan-1)"
ring_stop-place-1,ring_stop,placement,72.9,0.0,-37.6,0.0992,,3485.5,"ring_enable placed on the north edge (ring_stop-place-1)"
ring_stop-place-2,ring_stop,placement,36.5,0.0,-37.5,0.0994,,3482.9,"all local pins south"
ring_stop-place-3,ring_stop,placement,50.6,0.0,-26.4,0.0995,,3486.3,"HB delay cells freed before the tree, not adopted (ring_stop-place-2)"
ring_stop-place-4,ring_stop,placement,59.7,0.0,-37.5,0.0986,,3483.9,"revised RTL (17,298 cells at synthesis); SLVT 4.3%"
chambal_rsb-place-2a,chambal_rsb,global_place,-43.8,-57.2,0.5,0.0998,,1209.3,partition views; HB cells free
chambal_rsb-place-2b,chambal_rsb,global_place,-91.3,-165.5,-3.7,0.0985,,1222.4,partition views; HB cells free; next netlist
chambal_rsb-place-2c,chambal_rsb,global_place,14.8,0.0,6.3,0.0993,,1223.6,partition views; HB cells barred; same netlist as 2b
chambal_rsb-place-2d,chambal_rsb,global_place,-9.7,-15.6,7.7,0.0989,,1180.1,latest RTL; worst path scan_en into u_ring_stop0
chambal_rsb-place-2e,chambal_rsb,detail_place,-68.3,,7.9,,,,latest RTL after repair and legalization; worst path scan_en
ring_stop-cts-1,ring_stop,clock_tree,28.7,0.0,10.1,,,3551.9,"BUFx12f tree on M5, slew 49.9 ps, skew 12.2 ps; 408 hold buffers (ring_stop-cts-1)"
ring_stop-grt-1a,ring_stop,global_route,26.1,0.0,10.8,40,,3578,"platform adjustment 0.25 on M2 to M6; overflow in tracks after repair (ring_stop-grt-1)"
ring_stop-grt-1b,ring_stop,global_route,28.1,0.0,10.9,5,,3568,"M4 to M6 at 0.15"
ring_stop-grt-1c,ring_stop,global_route,26.1,0.0,10.9,1,,3578,"M6 at 0.10"
ring_stop-route-1a,ring_stop,detail_route,30.3,0.0,11.6,1,0,3578,"from grt-1c, extracted; sign-off slack on it: setup 35.8, hold 11.4"
ring_stop-grt-1d,ring_stop,global_route,30.3,0.0,10.9,0,,3565,"M6 at 0, kept"
ring_stop-route-1b,ring_stop,detail_route,36.1,0.0,4.3,0,0,3565,"from grt-1d, extracted; hold under the 6 ps kept for flat timing (ring_stop-route-1)"
ring_stop-route-1c,ring_stop,eco,36.1,0.0,15.9,0,0,3581,"ECO round on the routed database: 280 hold buffers"
ring_stop-signoff-1,ring_stop,signoff,37.0,0.0,15.3,0,0,3581,"whole sign-off FAIL: timing, layout, DRC and LVS pass; bench does not build, so power and IR unrun (ring_stop-signoff-1)"
ring_stop-cts-2,ring_stop,clock_tree,37.6,0.0,10.0,,,3564.4,"repair margins from the clock tree on; placed WNS back to 76.1 (ring_stop-route-2)"
ring_stop-grt-2,ring_stop,global_route,26.2,0.0,10.2,0,,3569,"layer settings of grt-1d"
ring_stop-route-2a,ring_stop,detail_route,32.4,0.0,5.5,0,0,3569,"extracted; hold under the 6 ps kept for flat timing"
ring_stop-route-2b,ring_stop,eco,32.4,0.0,12.6,0,0,3585,"ECO round: 280 hold buffers"
ring_stop-signoff-2,ring_stop,signoff,31.1,0.0,15.1,0,0,3585,"whole sign-off OPEN: timing, layout, DRC and LVS pass; bench, power, IR, structure and record pending (ring_stop-signoff-1)"
chambal_rsb-cts-1a,chambal_rsb,cts,-388.1,-21762.3,-101.4,,,,"placed partition views, 1.6 pF clock pins: tree latency 690-725 ps, clock slew 1.4 ns (chambal_rsb-cts-1)"
chambal_rsb-cts-1b,chambal_rsb,cts,1.0,0.0,10.4,,,,"first routed partition views; partitions' middle 21-30 ps before the top's mean"
chambal_rsb-cts-1c,chambal_rsb,cts,-82.5,-2564.2,10.4,,,,"next routed partition views; partition clock pins delayed to within 0.4 ps of the top's mean; worst path scan_en at 1 ns"
chambal_rsb-route-1a,chambal_rsb,global_route,,,,30770,,,"flow's design repair added 8329 buffers to nets within their limits; stopped on congestion (chambal_rsb-route-1)"
chambal_rsb-route-1b,chambal_rsb,global_route,,,,166045,,,"design repair on the placed views' clock pins added 19152 buffers; stopped on congestion"
chambal_rsb-route-1c,chambal_rsb,detail_route,-63.3,-2006.7,13.7,1,0,,"timing repair only; one M6 edge over by one track at context bank 2"
chambal_rsb-route-1d,chambal_rsb,detail_route,-48.3,,13.6,0,0,1289.7,"M6 reserve 0.15; sign-off slack func SS +6.7 ps on the request fold"
chambal_rsb-final-1,chambal_rsb,final,21.2,0.0,14.1,0,0,1354.7,"func mode, setup repaired to 20 ps with the test ports held; sign-off setup +25.9 hold +13.8; IR drop 2.22% at the partitions, 1.80% at cells, against the 2.0% share (chambal_rsb-final-1)"
ring_stop-pdn-1,ring_stop,final,31.6,0.0,9.8,0,0,3761,"M5 straps at 1.08 um over the register files, new outline; sign-off IR 0.28% / 0.24% at 15.77 mW (0.51% before), 0.62% with every macro port clocked (ring_stop-pdn-1)"
chambal_rsb-pdn-1,chambal_rsb,final,48.9,0.0,11.6,0,0,1194.8,"func mode; M7 pairs on the partition middles, 1.92 um M8 and M9, bank M5 grid; IR 1.05% / 1.04% with partitions at 15.8 mW (2.54% with the old grid), 2.46% with every macro port clocked (chambal_rsb-pdn-1)"
ring_stop-signoff-3,ring_stop,signoff,35.5,0.0,9.8,0,0,3056,"whole sign-off PASS on the new outline and grids; IR 0.28%, 15.77 mW, recorded in runs/signoff.csv"
chambal_rsb-signoff-1,chambal_rsb,signoff,50.8,0.0,11.8,0,0,1195,"whole sign-off PASS; IR 1.05% with the partitions at their recorded 15.8 mW"
make-signoff-1,both,signoff,35.5 / 50.8,0.0,9.8 / 11.8,0,0,3056 / 1195,"make signoff on a clean checkout of 02e4167: SIGNOFF PASS at both levels, own checks 6 of 6"
ring_stop-signoff-4,ring_stop,signoff,46.1,0.0,12.0,0,0,3082,"whole sign-off PASS with the collision fix and the full-rate workload; IR 0.30% at 21.96 mW (chambal_rsb-signoff-2)"
chambal_rsb-signoff-2,chambal_rsb,signoff,43.2,0.0,11.2,0,0,1252,"whole sign-off PASS on the grid of chambal_rsb-pdn-2; IR 1.13% at 107.5 mW with the partitions at 21.96 mW (chambal_rsb-signoff-2)"
release-1,both,signoff,46.1 / 43.2,0.0,12.0 / 11.2,0,0,3082 / 1252,"release 1.0 on a clean checkout of 4cb426e: SIGNOFF PASS and release bars at both levels; hand-off and own checks 7 of 7 after 1ab2adc; figures equal the record"
chambal_rsb-signoff-3,chambal_rsb,signoff,46.9,0.0,9.8,0,0,1255,"whole sign-off PASS on the partition's corrected views (views-1), rebuilt from synthesis in release-2; flat +25.5 / +14.6 ps"
release-2,both,signoff,46.1 / 46.9,0.0,12.0 / 9.8,0,0,3082 / 1255,"release 1.0.1 on a clean checkout of 4c53bf6: SIGNOFF PASS and release bars at both levels; hand-off within 0.40 ps and views within 2 ps of flat; own checks 8 of 8"
chambal_rsb-pins-1,chambal_rsb,signoff,28.3,0.0,8.4,3 tracks on 3 edges (none short),0,1280,"top rebuilt with the north and south pin plan and the tree balanced to the partition's measured mean insertion; local inputs on BUFx12f port buffers; flat +31.0 / +10.4 ps"
release-4,both,signoff,46.1 / 23.6 (top 28.8),0.0,12.0 / 10.9,3 tracks on 3 edges (none short),0,3082 / 1313,"release 1.2 on a clean checkout of 23d6273: SIGNOFF PASS and release bars on the partition, the rebuilt top and its corridor ECO; hand-off within 0.39 ps, views within 2.0 ps of flat; own checks 10 of 10; flat +31.2 / +10.9 ps (ECO +24.8 / +10.9)"
chambal_rsb-timeout-8,chambal_rsb,signoff,4.5,0.0,8.3,,0,1583,"time-out ECO trial 8 (BUFx12f leaves): SIGNOFF PASS and release bars; released registers 3.8 to 19.2 ps later at SS; own clock-skew check 30.5 ps, over 30; flat +15.3 / +8.3 ps"
chambal_rsb-timeout-11,chambal_rsb,signoff,2.2,0.0,10.2,,0,1580,"time-out ECO trial 11 (BUFx8 leaves, ring-reset buffer): SIGNOFF PASS; 2,110 cells added; released registers 2.2 to 9.4 ps later at SS; own checks 15 of 16 (views 2.04 ps kind, listed); flat +9.5 / +10.2 ps"
release-5,both,signoff,46.1 / 2.2 (corridor ECO 23.6),0.0,12.0 / 10.2,3 tracks on 3 edges (none short),0,3082 / 1580,"release 1.3 on a clean checkout of a3f6d00: SIGNOFF PASS and release bars on the partition, the 1.2 top, its corridor ECO and the time-out ECO; hand-off exact (0.000 ps); own checks 15 of 16, views 2.04 ps kind at one output (listed); flat +9.5 / +10.2 ps (corridor ECO +24.8 / +10.9)"
chambal_rsb-timeout-2-6,chambal_rsb,signoff,-7.8,,,,0,,"time-out ECO rebuild, trial 6 (own clock branch tapped beside the driver of clknet_2_0_0): SIGNOFF FAIL on partial1_data[8], a tap on the join's output moved 42 um by hold repair"
chambal_rsb-timeout-2-10,chambal_rsb,signoff,6.4,0.0,11.2,,0,,"time-out ECO rebuild, trial 10 (tap buffers put back beside their pins): SIGNOFF PASS; worst path inside the new logic (free_sequence to lost_count)"
chambal_rsb-timeout-2-11,chambal_rsb,signoff,11.4,0.0,11.2,,0,1581,"time-out ECO rebuild, trial 11 (setup repair margin 20 ps on the new logic): SIGNOFF PASS; 2,105 added, 3 resized; released registers 1.0 to 3.0 ps later at SS; hand-off views within 0.81 ps of flat"
release-6,both,signoff,46.1 / 11.4 (corridor ECO 25.1),0.0,12.0 / 11.2,3 tracks on 3 edges (none short),0,3082 / 1581,"release 1.3.1 on a clean checkout of d46b7c5: SIGNOFF PASS and release bars on the partition, the 1.2 top, its corridor ECO and the rebuilt time-out ECO; signed off, own checks 16 of 16; hand-off exact, views within 0.81 ps of flat; flat +13.4 / +11.6 ps (corridor ECO +24.8 / +10.9)"
chambal_rsb-grt-1a,chambal_rsb,global_route,29.6,0.0,13.3,3 tracks on 3 edges (M6),,,"release 2.0 floorplan rebuilt at 4 threads, context pairs at 101.32 and 138.04 um; the overflow stop fails it"
chambal_rsb-grt-1b,chambal_rsb,global_route,31.6,0.0,11.1,0,,,"east pair alone at 182.016 um; west pair M6 220-232 of 291"
chambal_rsb-grt-1c,chambal_rsb,global_route,19.6,0.0,10.4,0,,,"east pair alone at 182.020 um; west pair M6 248-264 of 291"
chambal_rsb-grt-1d,chambal_rsb,global_route,20.3,0.0,13.9,2 tracks on 2 edges (M6),,,"east pair alone at 182.034 um; overflow at bank 1's pin edge"
chambal_rsb-grt-1e,chambal_rsb,final,18.4,0.0,12.0,0,0,,"pairs at 95.634 and 182.034 um (global route +10.5 / +11.4 ps, req_data fold behind an HB2xp67)"
chambal_rsb-grt-1f,chambal_rsb,global_route,41.8,0.0,13.7,0,,,"pairs at 95.58 and 182.03 um, kept"
chambal_rsb-grt-1g,chambal_rsb,final,44.5,0.0,9.0,0,0,1439.9,"pairs at 95.58 and 182.03 um; sign-off slack +47.1 / +13.3 ps"
ring_stop-grt-2a,ring_stop,global_route,29.2,0.0,11.5,2 tracks on 2 edges (M2),,,"release 2.0 floorplan rebuilt at 4 threads; the overflow stop without the accepted edges fails it"
ring_stop-grt-2b,ring_stop,final,32.6,0.0,8.2,0,0,,"macros raised by 1.08 um (global route +23.2 / +12.3 ps); not kept"
ring_stop-grt-2c,ring_stop,final,38.8,0.0,7.4,0,0,,"snoop output registers held in front of their pins (global route +25.7 / +11.4 ps); not kept"
ring_stop-grt-2d,ring_stop,final,31.3,0.0,10.4,0,0,3117.1,"snoop and event output registers held (global route +25.6 / +11.0 ps); sign-off slack +31.6 / +10.8 ps, DRC, LVS, routing and electrical pass; kept"
chambal_rsb-clock-1a,chambal_rsb,final,37.4,0.0,12.4,,0,,"insertion without the driving cell at the pin's slew, sign-off views from the tree, no lead; routed balance by sum of swaps: flat clock means within 3.4 ps"
chambal_rsb-clock-1b,chambal_rsb,final,22.5,0.0,11.6,,0,,"west context pair back at 101.32 um, tree on the worse corner; routed balance worst 3.3 ps predicted, flat 3.1 ps"
chambal_rsb-clock-1c,chambal_rsb,final,5.1,0.0,11.8,0,0,,"rebuilt partition, pin buffers trimmed at the tree; flat clock means within 2.6 ps, flow within 0.5 ps"
chambal_rsb-clock-1d,chambal_rsb,signoff,6.0,0.0,12.4,0,0,1474.1,"kept: leaf groups on ring_clk only; sign-off slack setup SS +6.0 ps, flat clock means within 2.6 ps"
ring_stop-2-0-2a,ring_stop,signoff,34.8,0.0,15.1,0,0,3077.8,"a19eb96: repaired RTL of release 2.0.2, unchanged flow; sign-off setup +34.8 / hold +15.1 ps; kept"
chambal_rsb-2-0-2a,chambal_rsb,signoff,17.6,0.0,13.4,0,0,1515.1,"a19eb96: repaired RTL, unchanged flow; routed balance predicts 3.6 ps, flat clock means 3.8 ps against 3 ps; kept"
chambal_rsb-2-0-2b,chambal_rsb,global_route,6.6,0.0,12.7,2 tracks on 2 edges,,,"tree aimed 4.3 ps early at SS and 1.8 ps at FF; overflow at the west context pair's bank 1 pin edge; not kept"
chambal_rsb-2-0-3a,chambal_rsb,global_route,7.7,0.0,12.4,1 track on 1 edge,,,"pin buffers trimmed by what the routed balance can leave (the trim of 29043d6) with the M6 reserve at 0.15, never committed; one edge one track over in the band's top row under partition 0's east corner; not kept"
chambal_rsb-2-0-3b,chambal_rsb,signoff,18.6,0.0,12.9,0,0,1561.9,"29043d6: trimmed pin buffers, M6 reserve 0.10; routed balance predicts 2.2 ps, flat clock means within 2.4 ps; kept"
