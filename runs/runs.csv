run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_lanes8,2026-12-21,6079ff7-dirty,synth,1.330,0.000,n/a,n/a,n/a,668888,50325,"ideal clocks at the slow corner, cells and area without ABC buffers or macros"
synth_lanes4,2026-12-21,6079ff7-dirty,synth,1.277,0.000,n/a,n/a,n/a,601780,43634,LANES = 4 size reference
synth_flat,2026-12-21,6079ff7-dirty,synth,-5.126,-2555.390,n/a,n/a,n/a,643034,45636,"flat synthesis trial with ABC buffers in the timing, not kept"
profile_alone,2026-12-21,6079ff7-dirty,place,0.694,0.000,0.169,n/a,n/a,77386,5921,"scd_profile alone with scan flops, loop setup at slow and loop hold at fast after repair_timing"
place_soft_channels,2026-12-21,6079ff7-dirty,place,-0.572,-17.049,-0.145,n/a,n/a,824260,60864,"soft blockages over the macro channels, execute_dft_plan chains; plane write data routed from outside the channel"
place_partial_channels,2026-12-21,6079ff7-dirty,place,-20.769,-331.290,-0.166,n/a,n/a,824993,60941,"partial blockages at 50% over the channels; legalizer moved cells up to 480 um, dropped"
place_open_channels,2026-12-21,6079ff7-dirty,place,-0.574,-24.716,-0.175,n/a,n/a,818352,60196,"open channels, own scan stitching with one lockup latch; profile loop -0.574 slow, 4.703 fast"
global_route_open_channels,2026-12-21,6079ff7-dirty,global_route,n/a,n/a,n/a,234,n/a,818352,60196,"overflow 0 in the corridor and the corner, hot spots at the block buffer channel mouths"
place_timing_driven,2026-12-21,35c41bc-dirty,place,-0.044,-0.990,-0.164,n/a,n/a,806895,60213,"timing-driven global placement, 100 um block buffer channels, netlist of 09:17; profile loop 0.757 slow, 5.277 fast"
global_route_timing_driven,2026-12-21,35c41bc-dirty,global_route,-1.870,-97.533,-0.180,306,n/a,806895,60213,"corridor 0 and corner 0; worst paths into block buffer column registers at the congested channel mouths; profile loop -0.191 slow, 4.890 fast"
profile_loop_placed,2026-12-21,46078f0,place,0.772,n/a,0.389,n/a,n/a,810890,60016,"profile loop alone of the placed design: setup slow, hold fast"
place_steer_fence,2026-12-21,8501b2f-dirty,floorplan,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"exclusive fence for u_steer in the strip east of the block buffer; global placement diverged (GPL-0305), fences dropped"
place_steer_strip,2026-12-21,8501b2f-dirty,place,0.056,0.000,-0.163,n/a,n/a,813283,60219,"netlist of 10:13, corridor 135 um, u_steer spread over the strip east of the block buffer; profile loop 0.695 slow, 5.224 fast"
global_route_steer_strip,2026-12-21,8501b2f-dirty,global_route,-6.283,-169.498,-0.187,70,n/a,813283,60219,"no overflow over the block buffer; plane logic spilled under u_plane1 and routed round its west end"
place_profile_south,2026-12-21,8501b2f-dirty,place,-0.019,-0.042,-0.191,n/a,n/a,810890,60016,"channels 120 um, profile macro under u_plane1 with pins south; profile loop 0.809 slow, 5.268 fast"
global_route_profile_south,2026-12-21,8501b2f-dirty,global_route,-1.574,-25.700,-0.198,0,n/a,810890,60016,"first clean global route (23 s); profile loop -0.008 slow, 4.940 fast; ideal clocks, no repair after routing"
cts,2026-12-21,8501b2f-dirty,cts,0.292,0.000,0.050,n/a,n/a,873761,61788,"tree built, macros 0.50 to 0.67 ns ahead of the median register, repaired with placement parasitics; profile loop 0.726 slow, 5.212 fast"
rtl_freeze,2026-12-21,188ddf3,floorplan,n/a,n/a,n/a,n/a,n/a,661672,50279,"frozen RTL: synthesis without ABC buffers, outline 1815.84 x 1648.08 um with a 726.24 x 657.72 um notch at 52%"
route_m2_m4_closed,2026-12-21,8501b2f-dirty,route,-0.286,-1.209,0.051,0,545,n/a,62008,"global-route estimate after repair; detailed route stopped at iteration 10, Metal4 shorts to SRAM supply pins where TopMetal1 crossings landed on the macro edge"
route_topmetal1_closed,2026-12-21,8501b2f-dirty,route,n/a,n/a,n/a,16,n/a,n/a,n/a,"TopMetal1 closed over the SRAMs; three nets could not go round the block buffer stack, detailed routing not started"
route_edge_gcell,2026-12-21,8501b2f-dirty,route,-0.194,-0.746,0.050,0,0,n/a,62195,"Metal4 closed one gcell round each SRAM; detailed route 0 violations in 8 iterations; 24 antenna nets left"
final_a,2026-12-21,8501b2f-dirty,final,-0.863,-14.739,-0.013,0,0,878284,62195,"own extraction; worst paths u_plane/_271_ (0.235 pF on sg13g2_o21ai_1) into u_ahb readout and u_steer operands into lane 1; profile loop 0.916 slow, 5.293 fast; 24 antenna nets"
frozen_place,2026-12-21,e05d704,place,0.160,0.000,-0.194,n/a,n/a,810801,60011,"frozen RTL, netlist of 12:00; profile loop 0.658 slow, 5.214 fast"
frozen_cts,2026-12-21,e05d704,cts,0.248,0.000,0.049,n/a,n/a,874374,61818,"macros 0.51 to 0.64 ns ahead of the median register at slow; 223 hold buffers; profile loop 0.552 slow, 5.162 fast"
frozen_route,2026-12-21,c0aabd7,route,-0.208,-0.409,0.006,0,0,n/a,62604,"global-route estimate after repair to a 0.4 ns margin; detailed route 0 violations in 7 iterations; one antenna round, 33 diodes, 0 antenna nets"
frozen_final,2026-12-21,c0aabd7,final,-0.648,-1.907,-0.074,0,0,883593,62604,"own extraction, one nominal SPEF for both corners; profile loop 1.031 slow, 5.360 fast; not sign-off timing"
signoff_first,2026-12-21,6c1346c,signoff,-1.265,-14.09,-0.967,0,0,883593,62604,"whole sign-off run on the frozen RTL's final database: 24 checks pass, slack, electrical, clocks, ir and rtl fail; DRC and LVS pass"
closing1_route,2026-12-21,9e9cbad,route,-0.557,-4.002,-0.037,0,0,n/a,n/a,"clean make signoff; routed design extracted at both corners with sign-off's capacitance scale; 0 router violations, one antenna round"
closing1_eco,2026-12-21,9e9cbad,eco,0.016,0.000,-0.014,0,0,890586,63024,"one ECO pass: 88 cells changed or added, 1898 nets rerouted, two antenna rounds; shift hold -0.014 fast, +0.132 slow"
signoff_second,2026-12-21,9e9cbad,signoff,0.016,0.000,-0.014,0,0,890586,63024,"whole clean make signoff: 25 checks pass; slack (hold 2 endpoints), electrical, clocks (port skew 0.530) and record fail; IR 0.16%; rtl, DRC and LVS pass"
closing2_eco,2026-12-21,4003310,eco,-0.732,-6.703,0.029,0,0,n/a,n/a,"first ECO pass: 111 cells, 2058 nets rerouted, 41 clock leaves moved; rerouted steering nets left setup open"
closing2_eco2,2026-12-21,4003310,eco2,0.103,0.000,0.025,0,0,940264,66091,"second ECO pass: 33 cells, 1365 nets rerouted, 23 leaves moved; 21 SRAM pin slew and capacitance misses left"
signoff_third,2026-12-21,4003310,signoff,0.112,0.000,0.025,0,0,940264,66091,"whole clean make signoff (sign-off step at 7aefea7): 27 checks pass incl. slack and clocks (port skew 0.411); electrical (18 SRAM A_DIN slew, 3 A_DOUT cap) and record (area +5.6%) fail"
closing3_route,2026-12-21,07e202f,route,n/a,n/a,n/a,0,6,n/a,n/a,"clean make signoff with channel buffers at placement (427 buffers, +379 cells): 64 router iterations left 6 shorts over u_bb_o1 on Metal5 and TopMetal1; stopped in the first antenna round after 2 h 56 min of routing"
closing4_pins_a,2026-12-22,adc2746,pins,0.104,0.000,0.025,0,0,940743,66124,"SRAM pin ECO on the third run's build: 33 channel buffers; sign-off then failed electrical on 6 slew and 1 capacitance standard-cell pins that the third run already had"
closing4_pins,2026-12-22,d018f38,pins,0.103,0.000,0.025,0,0,940837,66128,"SRAM pin ECO with far drivers buffered: 37 buffers, 30 nets rerouted; flow extraction lists no pin over a limit"
signoff_fourth,2026-12-22,26b4a3e,signoff,0.112,0.000,0.025,0,0,940837,66128,"make signoff in the build continued from the third clean run: SIGNOFF PASS, 28 checks pass; own checks pass; not from a clean checkout"
signoff_fifth,2026-12-22,27eb703,signoff,0.112,0.000,0.025,0,0,940837,66128,"make signoff from a clean checkout: SIGNOFF PASS, 28 checks pass; own checks pass; final database identical to the fourth run's; 152 min at 8 threads"
release_1_0,2026-12-22,27eb703,release,0.112,0.000,0.025,0,0,940837,66128,"signoff run --release on the fifth (clean) run's build: SIGNOFF PASS, 29 checks, record compared; views rebuilt from the same database, views-check passes"
baseline_1_0,2026-12-22,5bd1c5e,final,0.103,0.000,0.025,0,0,940837,66128,"make final from a clean clone of 5bd1c5e at 8 threads; final database identical to the fifth sign-off run's; flow's extracted figures; table in runs/baseline_1_0.rst"
cts_tree_stock,2026-12-22,a33b83f-dirty,cts,0.033,0.000,0.050,n/a,n/a,873147,61610,"1.0 clock tree on the 1.1 placement without shared ties; tree 1,546 cells 59,324 um2; clock group 24.5 mW at slow with activity 0.1"
cts_tree_small,2026-12-22,a33b83f-dirty,cts,0.044,0.000,0.050,n/a,n/a,834459,61243,"buf_4 leaves, buf_8 branches, no dummy loads; tree 1,185 cells 20,896 um2; clock group 11.0 mW; per-path shift hold added 48 cells; kept"
cts_hclk_balance,2026-12-22,a33b83f,hold_shift,0.044,0.000,0.050,n/a,n/a,834508,61246,"three delay cells at the hclk root; shift hold stage added 0 cells against 48 per path; kept"
cts_power_recovery,2026-12-22,a7eb1a3,cts,0.021,0.000,0.050,n/a,n/a,790079,55653,"repair_timing -recover_power 100 after the clock tree: -3,835 um2 (0.5%), setup +0.040 to +0.021 ns; not kept"
signoff_sixth_a7eb1a3,2026-12-22,a7eb1a3,route,n/a,n/a,n/a,0,54,n/a,n/a,"clean make signoff stopped in detailed routing: tenth iteration 42 min, 54 violations over u_bb_o1 after eleven iterations; led to 79e1ec6"
signoff_sixth,2026-12-22,79e1ec6,eco,-0.667,n/a,-0.045,0,4,807883,56784,"clean make signoff stopped in the first ECO pass: 4 Metal5 shorts at the south edge of u_bb_o1; figures are the routed extraction's slack and the ECO pass's cells before routing"
signoff_seventh,2026-12-22,31ccbcd,eco,-0.667,-1.177,-0.045,0,4,807883,56784,"clean make signoff stopped in the first ECO pass: both in-session retry rounds left the same 4 Metal5 shorts at u_bb_o1; routed database identical up to the pass with signoff_sixth"
eco_retry_metal5,2026-12-23,31ccbcd-dirty,eco,n/a,n/a,n/a,n/a,0,807883,56784,"new session on signoff_seventh's ECO database, 4 threads: Metal5 closed over the SRAMs to the global router, net6388 and net6456 routed again, 0 violations, 0 antenna nets"
eco_retry_in_session,2026-12-23,02f1e57,eco,n/a,n/a,n/a,n/a,4,807883,56784,"first ECO pass rerun on signoff_seventh's routed database at 8 threads with the closure inside the pass's session: same 4 shorts after both rounds"
eco_retry_session,2026-12-23,4b1ea2e,eco,n/a,n/a,n/a,n/a,0,807883,56784,"flow/route_retry.tcl on signoff_seventh's ECO database at 4 threads: 0 violations, 0 antenna nets"
eco_preview_4b1ea2e,2026-12-23,4b1ea2e,pins,-0.385,-2.987,-0.049,0,0,809202,56877,"ECO stages of 4b1ea2e at 8 threads outside make on signoff_seventh's routed database; every database equals signoff_eighth's (pins SHA-256 c7d207cb052d2451)"
eco_third_pass,2026-12-23,4b1ea2e,eco3,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"third functional pass on the preview's second pass: stopped in repair_timing with RSZ-0074 (no global route tree for a u_power net)"
eco_estimate_new_nets,2026-12-23,4b1ea2e-dirty,eco,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"first pass with estimate_parasitics -global_routing then the extraction read again: stopped with EST-0104 inconsistent parasitics state"
signoff_eighth,2026-12-23,4b1ea2e,final,-0.385,-2.987,-0.049,0,0,809202,56877,"clean make signoff stopped at the shift timing gate (hold -0.049 fast); final stage and signoff run past it: SIGNOFF FAIL on slack, clocks (port skew 0.651 ns) and record; 96.67 mW; DRC, LVS, IR (0.10%) pass"
arrivals_eighth,2026-12-23,4b1ea2e,pins,n/a,n/a,n/a,n/a,n/a,809202,56877,"clk register arrivals by unit at slow, clock tree estimates against the SRAM pin stage's extraction: u_steer 2.441-2.622 ns became 2.074-2.907 ns (125 over 0.5 ns from the mean 2.223)"
tree_eighth,2026-12-23,4b1ea2e,pins,n/a,n/a,n/a,n/a,n/a,809202,56877,"clock buffers and register arrivals at slow on signoff_eighth's clock tree (estimates), route and SRAM pin (extracted) databases: 114 clk registers over 0.5 ns after the mean at route, 166 after the ECO passes, which moved 76 and 37 leaves, up to 7 onto one net"
grt_eighth,2026-12-23,4b1ea2e,global_route,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"global route of signoff_eighth's shift-mode hold database, arrivals on its estimate: latest unit +0.534 ns after the mean (block buffer columns), driver of clknet_3_2_0_clk_regs with three SRAM clock buffers 0.244 ns"
cts_near_net,2026-12-23,ad6e5e4,global_route,n/a,n/a,0.051,n/a,n/a,794315,55656,"clock tree stage of ad6e5e4 at 6 threads on signoff_eighth's placement, then a global route: latest unit +0.312 ns after the mean (u_steer), none over 0.5 ns; SRAMs clocked 0.53-0.66 ns before the median register"
eco_estimate_placement,2026-12-23,4b1ea2e,eco2,-0.82,n/a,n/a,n/a,n/a,n/a,n/a,"repair_design on signoff_eighth's shift-mode ECO database: extraction alone left 253 drivers unannotated (every new buffer's net), placement estimate then extraction 232 (those unannotated before); worst setup before repair -0.82 ns in both"
signoff_ninth_stopped,2026-12-23,28d45c8,route,-0.421,-4.096,0.030,0,172,n/a,n/a,"clean make signoff stopped in the route stage: 172 router violations after 15 iterations over the block buffer SRAMs, SRAM clock buffers placed beside tree nets across other macros; figures are the global-route estimate after repair"
cts_leaf_buf8,2026-12-23,ad6e5e4-dirty,cts,0.027,0.000,0.050,n/a,n/a,801948,55684,"clock tree stage with sg13g2_buf_8 leaves on signoff_eighth's placement (6 threads): 7,633 um2 more than cts_near_net with sg13g2_buf_4 leaves"
grt_tenth,2026-12-23,a4546ca,cts,n/a,n/a,n/a,n/a,n/a,n/a,n/a,"global route of signoff_tenth_stopped's clock tree database, arrivals on its estimate: latest unit u_steer +0.401 ns after the mean, earliest register 0.421 ns before it"
signoff_tenth_stopped,2026-12-23,a4546ca,route,-0.125,n/a,0.025,0,0,794629,55680,"clean make signoff with sg13g2_buf_4 leaves: route stage clean after 51 router iterations; stopped before extraction; figures are the global-route estimate after repair, cells and area at the clock tree stage"
signoff_eleventh_stopped,2026-12-23,8e1f803,route,-0.095,n/a,-0.054,0,0,802148,55702,"clean make signoff with sg13g2_buf_8 leaves: route clean after 7 iterations; extracted setup and hold as given; stopped in the first ECO pass for 94c64f7; cells and area at the clock tree stage"
tree_eleventh,2026-12-23,8e1f803,route,-0.095,n/a,-0.054,n/a,n/a,n/a,n/a,"clk register arrivals on signoff_eleventh_stopped's route extraction: mean 2.244 ns, u_steer to 2.892 ns, 369 registers over 0.5 ns from the mean; clkbuf_2_1_1 and clkbuf_2_1_2 0.284 and 0.210 ns against 0.129 and 0.126 estimated"
upsize_eleventh_route,2026-12-23,94c64f7,route,-0.05,n/a,-0.02,n/a,n/a,n/a,n/a,"upsize_late_branches 0.3 0.3 60 on signoff_eleventh_stopped's routed database and extraction (4 threads): 60 buffers to sg13g2_buf_16, latest register 0.65 to 0.37 ns after the mean, 369 to 0 over 0.5 ns; timing read without reroute"
eco_upsize_preview,2026-12-23,05fc18a,eco,0.064,n/a,0.035,n/a,0,819189,56878,"first ECO pass of 05fc18a (7 threads) on signoff_eleventh_stopped's routed database, outside make: 60 clock buffers upsized, 0 router violations; extracted as given; clk registers mean 2.139 ns, latest +0.387, but 8 u_plane registers 0.547 ns before the mean (94c64f7 without the estimate again had stopped with EST-0104)"
upsize_floor_trial,2026-12-23,1d70a54,route,-0.05,n/a,-0.02,n/a,n/a,n/a,n/a,"upsize_late_branches 0.3 0.35 60 with the floor checked after each resize, on signoff_eleventh_stopped's routed database (3 threads): registers -0.332 to +0.373 ns from the mean 2.182 ns; with floor 0.3 -0.276 to +0.429; timing read without reroute"
signoff_twelfth,2026-12-23,b0940e4,pins,0.238,0.000,-0.068,0,0,820209,56930,"clean make signoff stopped at the shift timing gate after the SRAM pin stage (hold -0.073 slow, -0.068 fast, a pin-stage buffer sped a u_power path into u_plane1 B_DIN[18]); ECO passes +0.092/+0.044 before that stage"
eco_preview_53dcc4b,2026-12-23,53dcc4b,final,0.238,0.000,0.051,0,0,820307,56936,"ECO passes, hold pass, final and signoff run (no --record) outside make on signoff_twelfth's routed database: 28 checks pass, record fails against 1.0's figures; 101.24 mW, port skew 0.325 ns, IR 0.12%, clock slew 45 ps"
views_preview_53dcc4b,2026-12-23,53dcc4b,final,0.238,n/a,0.051,n/a,n/a,820307,56936,"make views views-check on eco_preview_53dcc4b's final database: under make -j 2 the func constraint session read the shift session's half-written SPEF copy (STA-1670); without -j, and with -j 2 after the fix in views_sdc.tcl, every view check and both model comparisons pass"
signoff_thirteenth,2026-12-23,53dcc4b,final,0.238,0.000,0.051,0,0,820307,56936,"clean make signoff: SIGNOFF PASS 28 checks with --record, own checks pass; views and views-check pass; --release SIGNOFF PASS 29 checks; 101.24 mW, port skew 0.325 ns"
eco1_or2_trial,2026-12-23,d4c6cb8,eco1,0.238,0.000,0.051,0,0,820370,56942,"first ECO 1 form on signoff_thirteenth's final database (8 threads): an sg13g2_or2_1 ORs the full flag into the step enable beside the counter; 22 sign-off checks pass, frozen and goals pass (cells_added 6, nets_rerouted 29); the s_axis_tlast model setup rose from 0.877 to 1.158 ns at slow, so the gate moved to the enable gate's register-fed input"
eco1_preview_72a6ff7,2026-12-23,72a6ff7,eco1,0.238,0.000,0.051,0,0,820381,56943,"committed ECO 1 stage on signoff_thirteenth's final database (8 threads, one diode round for a rerouted u_power net at ratio 216): signoff run of zabrze_scd_eco1 without --record, 30 checks pass, record fails for want of a row; cells_added 6, nets_rerouted 27; views and views-check pass, models within 0.010 ns of 1.1's"
signoff_fourteenth,2026-12-23,72a6ff7,eco1,0.238,0.000,0.051,0,0,820381,56943,"clean make signoff: rebuilt 1.1 final database with 1.1's SHA-256 (SIGNOFF PASS zabrze_scd, 28 checks), ECO stage (ECO database be9e2f254828b176, as in eco1_preview_72a6ff7), SIGNOFF PASS zabrze_scd_eco1 29 checks with --record, own checks pass on both; make eco-views passes (11 PASS, models within 1 ps); frozen cells_added 6, nets_rerouted 27"
eco2_preview_80cd3c7,2026-12-24,80cd3c7,handshake_eco,0.238,0.000,0.051,0,0,820581,56953,"ECO 2 stage on a development build of release 1.2 (1.1 final and ECO 1 databases with their releases' SHA-256, 8 threads): two echo flops, tie, scan enable buffer, NAND2B, NAND3B, four AND2, no diode; signoff run of zabrze_scd_eco2 without --record: every check passes but frozen (clock_tree: the two echo flops, then listed under except; frozen passes in its own run) and record (no row yet); cells_added 10, nets_rerouted 26; own checks pass; views and views-check pass. A first try took scan enable and tie nets up to 1,296 um away, since every nearby one drives eight pins, so the flops got their own tie cell and buffer"
signoff_fifteenth,2026-12-24,80cd3c7,handshake_eco,0.238,0.000,0.051,0,0,820581,56953,"clean make signoff: rebuilt 1.1 and 1.2 databases with their releases' SHA-256, ECO 2 stage (database 67641f863e05a2c5, as in eco2_preview_80cd3c7); SIGNOFF PASS zabrze_scd 29 checks and zabrze_scd_eco1 30 checks (record compared), zabrze_scd_eco2 29 checks with --record; own checks pass on all three; make eco2-views passes (11 PASS, models within 1 ps); --release SIGNOFF PASS 30 checks; frozen cells_added 10, nets_rerouted 26"
