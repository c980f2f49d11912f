run,netlist,stage,cells,area_mm2,util_pct,clk_tx_wns_ns,clk_tx_tns_ns,clk_sys_wns_ns,clk_sys_tns_ns,capture_clk_tx_wns_ns,capture_clk_sys_wns_ns,hold_wns_ns,overflow_edges,overflow_tracks,drc,minutes,record
r01,A,global placement (stopped by constraint check),,,,,,,,,,,,,,1.5,r01_constraint_check.rst
r02,B,detailed placement,77847,2.786,,0.692,0.000,1.505,0.000,0.692,1.505,0.024,224,234,,1.4,r02_clock_root.rst
r03,B,detailed placement,75932,2.777,,0.285,0.000,1.802,0.000,0.285,1.802,0.023,17,19,,1.4,r02_clock_root.rst
r04,C,detailed placement,80451,2.806,50.6,-0.395,-10.834,1.530,0.000,-0.395,1.530,0.056,1599,,,1.6,r04_register_reach.rst
r05,C,detailed placement (failed to legalize),,,,,,,,,,,,,,3.1,r04_register_reach.rst
r06,C,detailed placement,77730,2.786,50.2,0.515,0.000,1.818,0.000,0.515,1.818,0.039,358,397,,1.1,r04_register_reach.rst
r07,C,detailed placement,75708,2.774,50.0,0.515,0.000,1.808,0.000,0.515,1.808,0.032,6,6,,0.9,r04_register_reach.rst
r08,D,detailed placement,77652,2.788,50.3,0.475,0.000,1.725,0.000,0.475,1.725,0.032,355,378,,1.4,r08_placement.rst
r09,E,detailed placement,55841,2.571,49.6,0.704,0.000,1.954,0.000,0.704,1.954,0.069,7,9,,1.3,r08_placement.rst
r10,E,detailed placement,,2.567,49.5,0.738,0.000,1.827,0.000,0.738,1.827,0.053,,,,1.0,r10_scan_outputs.rst
r11,F,detailed placement,57152,2.597,49.7,0.917,0.000,1.695,0.000,0.917,1.695,0.042,21,21,,1.1,r10_scan_outputs.rst
r12,F,detailed placement,57098,2.596,49.7,0.968,0.000,1.504,0.000,0.968,1.504,0.068,9,9,,0.8,r10_scan_outputs.rst
r13,G,detailed placement,57508,2.597,49.6,0.659,0.000,1.742,0.000,0.659,1.742,0.021,14,15,,0.9,r13_ci_placement.rst
r14,G,GDS and whole sign-off,58161,2.561,50.0,1.193,0.000,,,-0.020,,-0.063,,,0,37.2,r14_first_signoff.rst
r15,G,GDS and sign-off of slack clocks and electrical,,,,1.000,0.000,,,1.000,,0.148,,,0,16.0,r15_test_mode_repair.rst
r16,H,GDS and whole sign-off,57948,2.556,49.9,1.019,0.000,,,1.019,,0.100,,,0,39.5,r16_second_signoff.rst
r17,I,GDS and whole sign-off from a clean checkout,58406,2.559,49.9,1.089,0.000,,,1.089,,0.109,21,23,0,39.2,r17_clean_signoff.rst
r18,I,GDS and sign-off stopped after timing,,,,,,,,,,,3,3,0,,r17_clean_signoff.rst
r19,I,GDS and whole sign-off from a clean checkout,57831,2.559,49.9,0.924,0.000,,,0.924,,0.125,5,5,0,41.6,r17_clean_signoff.rst
r20,I,GDS and whole sign-off from a clean checkout,57839,2.559,49.9,0.921,0.000,,,0.921,,0.137,5,5,0,43.1,r17_clean_signoff.rst
r21,I,GDS and sign-off of slack and electrical,,,,0.921,0.000,,,0.921,,0.137,5,5,0,9.2,r21_eco_stage.rst
r22,I,GDS with the ECO stage and sign-off of slack and electrical,,,,0.924,0.000,,,0.924,,0.112,5,5,0,11.0,r21_eco_stage.rst
r23,I,GDS with the ECO stage and whole sign-off,57690,2.564,50.0,1.053,0.000,,,1.053,,0.114,0,0,0,48.8,r21_eco_stage.rst
r24,I,GDS and the clock controller simulation with delays,57839,,,,,,,,,,,,,17.8,r24_occ_delays.rst
r25,J,GDS with the ECO stage,,,47.9,1.128,0.000,,,1.128,,0.121,3,,0,7.0,r25_paged_closure.rst
r26,J,GDS with the ECO stage,,,47.9,0.757,0.000,,,0.757,,0.135,4,,0,7.0,r25_paged_closure.rst
r27,J,GDS with the ECO stage,,,47.9,0.661,0.000,,,0.661,,0.122,11,,0,7.5,r25_paged_closure.rst
r28,J,GDS with the ECO stage,,,47.9,0.572,0.000,,,0.572,,0.124,12,,0,7.5,r25_paged_closure.rst
r29,K,GDS with the ECO stage,,,48.1,0.839,0.000,,,0.839,,0.124,24,,0,7.5,r25_paged_closure.rst
r30,K,GDS and whole sign-off from a clean checkout,,,48.1,1.183,0.000,,,1.183,,0.132,10,,0,60.8,r25_paged_closure.rst
r31,K,GDS with the ECO stage,,,48.1,1.150,0.000,,,1.150,,0.125,12,,0,7.5,r25_paged_closure.rst
r32,K,GDS with the ECO stage,,,48.1,0.987,0.000,,,0.987,,0.116,12,,0,7.5,r25_paged_closure.rst
r33,L,GDS with the ECO stage and tree sizing,,,48.1,1.314,0.000,,,1.314,,0.083,24,,0,7.5,r25_paged_closure.rst
r34,M,GDS and whole sign-off from a clean checkout (release 1.0),55551,,48.2,0.769,0.000,,,0.769,,0.129,1,1,0,62.2,r34_release.rst
r35,N,GDS; trees from the OCCs only (power 71.0 mW; clock slew failed),51056,,,,,,,,,,42,,,7.5,r35_clock_gating.rst
r36,N,GDS; one tree per bank gate; strip at C kept free,51056,,,,,,,,,,44,,,7.5,r35_clock_gating.rst
r37,N,clock trees; gate trees built first (stopped),51056,,,,,,,,,,,,,4.0,r35_clock_gating.rst
r38,N,clock trees; gate copies per 24 registers (stopped),51056,,,,,,,,,,,,,4.0,r35_clock_gating.rst
r39,N,clock trees; gate copies per 14 registers (stopped),51056,,,,,,,,,,,,,4.0,r35_clock_gating.rst
r40,N,GDS; copies per 24 registers within 100 um,51056,,,,,,,,,,12,,,8.0,r35_clock_gating.rst
r41,N,GDS; copies per 16 registers within 70 um (power 83.8 mW),51056,,,,,,,,,,14,,,8.0,r35_clock_gating.rst
r42,N,clock trees; copies moved up the tree (stopped),51056,,,,,,,,,,,,,4.0,r35_clock_gating.rst
r43,N,GDS; ungated registers behind a buffer of their own,51056,,,,,,,,,,37,,,8.0,r35_clock_gating.rst
r44,N,GDS; tree without clkinv_8,51056,,,,,,,,,,14,,,9.0,r35_clock_gating.rst
r45,N,GDS; sink clusters of 64 (power 82.6 mW),51056,,,,,,,,,,13,,,9.0,r35_clock_gating.rst
r46,N,GDS; 40 um keep-out at the gate list macro corner,51056,,,,,,,,,,1,1,,9.0,r35_clock_gating.rst
r47,N,GDS; 60 um keep-out at the corner,51056,,,,,,,,,,0,0,,9.0,r35_clock_gating.rst
r48,N,GDS and whole sign-off from a clean checkout of the r47 configuration (electrical and clocks failed),51048,,47.5,,,,,,,,,,,,r51_release.rst
r49,N,GDS and whole sign-off from a clean checkout (rtl check error; power 80.2 mW),51048,,47.5,0.953,0.000,,,0.954,,0.105,0,0,0,116.6,r51_release.rst
r50,O,GDS and whole sign-off from a clean checkout; packed FIFO storage (clock slew failed),51048,,47.5,0.908,0.000,,,0.908,,0.088,17,22,0,133.8,r51_release.rst
r51,O,GDS and whole sign-off from a clean checkout (release 1.1; SIGNOFF OPEN with the mutant bar listed),51048,,47.5,0.844,0.000,,,0.844,,0.088,17,22,0,124.2,r51_release.rst
r52,O,GDS; ptp_time pins over the passage east of C (flow report setup +0.591 ns; hold +0.137 ns),51048,,,,,,,,,,1,1,0,18.5,route_overflow.rst
r53,O,detailed routing; r52 and no cell within 40 um west of the wall above C,51048,,,,,,,,,,6,6,,6.9,route_overflow.rst
r54,O,detailed routing; r52 and a 40% density limit above C,51048,,,,,,,,,,11,12,,8.0,route_overflow.rst
r55,O,GDS; ptp_time pins beyond the passage (flow report setup +0.405 ns; hold +0.132 ns),51048,,,,,,,,,,1,1,0,13.9,route_overflow.rst
r56a,O,clock trees; builder's slew aim scaled by 0.5 (func 4.144 ns; shift 4.582 ns by estimate),51048,,,,,,,,,,,,,,r56_clock_roots.rst
r56b,O,clock trees; builder's slew aim 0.1 ns (func 3.978 ns; shift 4.538 ns; clock power +5.1 mW by estimate),51048,,,,,,,,,,,,,,r56_clock_roots.rst
r57,O,clock trees; scan_clk trunk as two inverters (shift 4.601 ns by estimate),51048,,,,,,,,,,,,,,r56_clock_roots.rst
r58,O,clock trees; clk_tx controller 340 um west and south of its pin (func 4.109 ns; shift 4.303 ns by estimate),51048,,,,,,,,,,,,,,r56_clock_roots.rst
r59,O,routed and ECO; r58 and a local buffer for the controller's registers (func 4.060 ns; shift 4.167 ns),51048,,,,,,,,,,3,3,,,r56_clock_roots.rst
r60,O,clock trees; r59 with the small gate cells barred (func 4.157 ns by estimate),51048,,,,,,,,,,,,,,r56_clock_roots.rst
r61,O,clock trees; r58 with the scan_clk pin below the controller (8 levels; func 4.538 ns by estimate),51048,,,,,,,,,,,,,,r56_clock_roots.rst
r61b,O,clock trees; r61 without clkbuf_16 (func 4.328 ns by estimate),51048,,,,,,,,,,,,,,r56_clock_roots.rst
r62,O,routed and ECO; controller at 1000 x 800 um and scan_clk pin below it (func 4.105 ns; shift 3.971 ns),51048,,,,,,,,,,6,6,,,r56_clock_roots.rst
r63,O,routed and ECO; controller at the centre of the rows and ptp_time pins over the passage (func 4.195 ns; shift 4.412 ns),51048,,,,,,,,,,1,1,,,r56_clock_roots.rst
r64,O,routed and ECO; r59 with the ptp_time pins over the passage (func 4.371 ns; shift 4.396 ns),51048,,,,,,,,,,3,3,,,r56_clock_roots.rst
r65,O,routed and ECO; r59 with the pin buffer held at the clk_tx pin and the last-stage trim (func 3.907 ns; shift 4.348 ns),51048,,,,,,,,,,1,1,,,r56_clock_roots.rst
r66,O,routed and ECO; r65 without the trim (func 3.962 ns; shift 4.439 ns),51048,,,,,,,,,,1,1,,,r56_clock_roots.rst
r67,O,GDS and whole sign-off from a clean checkout (release 1.2; SIGNOFF PASS; clock tree script and hand-off read-back failed),51048,,47.5,1.033,0.000,,,1.033,,0.123,3,3,0,115.0,r67_release.rst
r70,O,global route; no cell and no row under the gate list channel (setup +0.292 ns by estimate),51048,,,,,,,,,,8,8,,5.5,route_overflow.rst
r71,O,global route; r70 and one site of padding in global placement (setup +0.740 ns by estimate),51048,,,,,,,,,,3,3,,5.7,route_overflow.rst
r72,O,global route; one site of padding in global placement (setup +1.390 ns by estimate),51048,,,,,,,,,,20,21,,8.3,route_overflow.rst
r73,O,global route; west arm macro columns 160 um apart (setup +1.395 ns by estimate),51048,,,,,,,,,,1,1,,6.7,route_overflow.rst
r74,O,global route; r73 and a 30% density limit east of the passage (setup +0.497 ns by estimate),51048,,,,,,,,,,1,1,,5.0,route_overflow.rst
r75,O,global route; r73 and frame buffer rows 50 um apart (setup +0.341 ns by estimate),51048,,,,,,,,,,1,1,,6.4,route_overflow.rst
r76,O,GDS; r73 and the top rows under the floor free for 200 um east of the passage (flow report setup +0.500 ns; hold +0.141 ns),51048,,,,,,,,,,0,0,0,14.3,route_overflow.rst
r77,O,global route; r76 with the west arm columns 200 um apart (setup +0.520 ns by estimate),51048,,,,,,,,,,1,1,,6.9,route_overflow.rst
r78,O,global route; r77 with the rows under the floor free 30 um deep (setup +0.573 ns by estimate),51048,,,,,,,,,,1,1,,5.7,route_overflow.rst
r80,O,clock trees; release 1.2's structure again (func 4.079/0.644 ns; shift 4.305/0.665 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r81,O,clock trees; r80 with the builder's skew limit at 0.1 ns (func 4.392/0.685 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r82,O,"clock trees; open gate copies and 36 fF clusters, sizes left to repair (func 4.212/0.669 ns by estimate)",51048,,,,,,,,,,,,,,r80_clock_structure.rst
r83,O,"global route; one last-stage cell at 18 to 28 fF, light copies moved, sizes kept (func 3.693/0.523 ns; shift 4.089/0.627 ns by estimate)",51048,,,,,,,,,,,,,,r80_clock_structure.rst
r84,O,clock trees; r83 without clkbuf_16 in the builder's cells (func 3.777/0.524 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r85,O,clock trees; r83 with a slew aim of 0.22 ns (func 3.739/0.502 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r86,O,global route; r83 with the clk_sys controller 400 um below its pin (func 3.857/0.658 ns; shift 4.060/0.678 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r87,O,clock trees; r83 and r86 with a sink cluster diameter of 200 um (trees unchanged),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r88,O,global route; r83 with the clk_tx controller 200 um lower (func 4.053/0.583 ns; shift 4.163/0.623 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r89,O,global route; r83 with the clk_tx controller 400 um lower (func 4.117/0.549 ns; shift 4.079/0.582 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r90,O,"clock trees; own top of clkbuf_16 to 16 taps, builder below the taps (func 4.786/1.120 ns by estimate)",51048,,,,,,,,,,,,,,r80_clock_structure.rst
r91,O,global route; r83 without the wide rule on the scan_clk trunk and branch (func 3.711/0.526 ns; shift 4.059/0.620 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r92,O,global route; last-stage band of 20 to 36 fF (func 3.689/0.509 ns; shift 4.058/0.628 ns by estimate),51048,,,,,,,,,,,,,,r80_clock_structure.rst
r93,P,global route; latch-and-NAND clock controllers with r92 (func 3.474/0.579 ns; shift 3.670/0.595 ns by estimate),51198,,,,,,,,,,,,,,r80_clock_structure.rst
r94,P,clock trees; r93 with the builder's skew limit at 0.4 ns (tree unchanged),51198,,,,,,,,,,,,,,r80_clock_structure.rst
r95,P,clock trees; r93 with at most six registers a copy (func 3.238/0.481 ns by estimate; 2 mW more clock power),51198,,,,,,,,,,,,,,r80_clock_structure.rst
r96,P,"GDS; r93 with the floorplan of r76 (func 3.172/0.497 ns; shift 3.737/0.547 ns by estimate at global route; sign-off's slack, clocks, power 81.9 mW)",51198,,,,,,,,,,,,,,r80_clock_structure.rst
r97,P,global route; r96 with a load floor of 28 fF (func 3.350/0.506 ns; shift 3.652/0.591 ns by estimate),51198,,,,,,,,,,,,,,r80_clock_structure.rst
r98,P,global route; r96 with the clk_sys controller 400 um below its pin (func 3.393/0.523 ns; shift 3.659/0.645 ns by estimate),51198,,,,,,,,,,,,,,r80_clock_structure.rst
r99,P,"GDS and whole sign-off from a clean checkout (release 1.3; SIGNOFF PASS; clock tree script passes; timed controller simulation, gated bank table, triage and hand-off read-back failed)",51190,,47.55,1.102,0.000,,,1.102,,0.136,2,2,0,68.7,r99_release.rst
r100,Q,ECO stage (stopped: ODB-0370 splitting the clk_tx root wire at 152.7 ps to the controller's latch); the dispatcher's first repairs absent,,,,,,,,,,,,,,5.3,r100_repairs.rst
r101,R,ECO stage (stopped: ODB-0372 splitting the scan_clk trunk at 218 ps); repeater on the clk_tx root wire and the repaired gate walk,,,,,,,,,,,,,,5.3,r100_repairs.rst
r102,R,"GDS; kept clock nets not split by the ECO (sign-off's slack, electrical and parasitics pass; clocks fail at 218.08 ps on the clk_tx controller's scan latch in shift and capture)",,,,0.000,0.000,,,,,0.131,,,,3.4,r100_repairs.rst
r103,S,"GDS and whole sign-off (trial of the release); second scan_clk trunk buffer at the clk_tx controller",55072,,48.07,0.000,0.000,,,,,,6,7,0,7.3,r100_repairs.rst
r104,S,"GDS and whole sign-off from a clean checkout (release 1.4; SIGNOFF PASS; 18 of 22 steps pass; clock controller simulation without delays and timing triage failed on their scripts, fixed after; timed controller simulation and gated bank simulation failed)",55072,,48.07,0.000,0.000,,,,,0.128,6,7,0,73.0,r104_release.rst
r105,T,GDS (gate walk repairs; not examined further),,,,,,,,,,,,,,7.8,r105_walk_repairs.rst
r106,U,ECO stage (stopped: FLW-0994 on the open gate copy clk_tx_open_gate624 at 143.2 ps); walk again at one entry a cycle,,,,,,,,,,,,,,6.8,r105_walk_repairs.rst
r107,V,"GDS; sign-off's slack, clocks, power (84.037 mW) and IR pass",,,,0.000,0.000,,,,,0.13,2,2,,6.5,r105_walk_repairs.rst
r108,W,"GDS; parasitics, timed clock controller and gated bank simulations pass, capture states generated",,,,,,,,,,,,,,,r105_walk_repairs.rst
r109,W,"release run from a clean checkout of 9bc71ad (stopped in sign-off: the floorplan check's clock reach failed at 2,000.2 um on this layout)",,,,,,,,,,,,,,8.3,r105_walk_repairs.rst
r110,W,"GDS; far clk_tx registers pulled to 1.90 mm, floorplan check passes (clock reach 1,955.3 um), capture states generated",56485,,48.29,,,,,,,,,,,6.9,r105_walk_repairs.rst
r111,W,"release run from a clean checkout of d41964a (stopped in sign-off: antenna failed on 2 SRAM data nets, met4 side area ratios 1,134 and 1,087 against 400)",,,,,,,,,,,,,,8.1,r105_walk_repairs.rst
r112,W,ECO stage with antenna diodes (OpenROAD's check still 554 against 400 on one net),,,,,,,,,,,,,,4.5,r105_walk_repairs.rst
r113,W,"ECO stage with antenna buffers at two SRAM pins; OpenROAD's antenna check finds none",,,,,,,,,,,,,,3.4,r105_walk_repairs.rst
r114,W,"GDS and whole sign-off from a clean checkout (release 1.5; SIGNOFF PASS; 21 of 22 steps pass; the hand-off read-back failed on two view slacks 11.7 ps optimistic)",56477,,48.29,0.000,0.000,,,,,0.123,87,,0,90.2,r114_release.rst
r115,X,"stopped in the ECO stage (ODB-0368: the held port buffer of scan_in_9 on the slew list)",,,,,,,,,,,,,,8,r115_walk_share.rst
r116,X,"GDS; sign-off's placement, antenna, electrical, slack and routing pass; clocks failed on a 166.2 ps edge at u_occ_sys's scan latch in shift and capture",,,,0.000,0.000,,,,,0.114,9,1,0,11,r115_walk_share.rst
r117,X,"release run from a clean checkout of fbf149d (stopped in sign-off once 18 checks had passed, because CI of that commit failed its clk_sys reset check)",,,,,,,,,,,,,,12,r115_walk_share.rst
r118,X,"GDS and whole sign-off from a clean checkout of 2417e25 (SIGNOFF PASS; 21 of 22 own steps pass; the timed clock controller simulation failed on 75 gate misses 11.30 to 12.03 ns after rst_tx_n fell)",56877,,48.39,0.000,0.000,,,,,0.113,9,1,0,91,r115_walk_share.rst
r119,Y,"GDS and whole sign-off from a clean checkout of 7edb67e (release 1.6; SIGNOFF PASS, 30 pass with the lock beside the clone; 21 of 22 steps pass; the clock tree check failed on scan_clk in shift at ss, 4.020 ns and 0.664 ns)",56442,,48.34,0.000,0.000,,,,,0.141,8,11,0,104,r119_release.rst
