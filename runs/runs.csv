run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
synth_lanes8,2026-12-21,6079ff7-dirty,synth,1.330,0.000,n/a,n/a,n/a,668888,50325,"ideal clocks at the slow corner, cells and area without ABC buffers or macros"
synth_lanes4,2026-12-21,6079ff7-dirty,synth,1.277,0.000,n/a,n/a,n/a,601780,43634,LANES = 4 size reference
synth_flat,2026-12-21,6079ff7-dirty,synth,-5.126,-2555.390,n/a,n/a,n/a,643034,45636,"flat synthesis trial with ABC buffers in the timing, not kept"
profile_alone,2026-12-21,6079ff7-dirty,place,0.694,0.000,0.169,n/a,n/a,77386,5921,"scd_profile alone with scan flops, loop setup at slow and loop hold at fast after repair_timing"
