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
