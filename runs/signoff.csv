name,figure,value
zabrze_scd,bench_block_cycles,532.2
zabrze_scd,bench_steady_from_ns,13095
zabrze_scd,bench_steady_to_ns,59375
zabrze_scd,cell_area_um2,820307
zabrze_scd,core_area_um2,2.96317e+06
zabrze_scd,die_area_um2,2.99265e+06
zabrze_scd,excepted_endpoints,1232
zabrze_scd,exceptions,11
zabrze_scd,hold_slack_ns,0.050888
zabrze_scd,max_delays_ns,8.695
zabrze_scd,period_ns,8.695
zabrze_scd,power_mw,101.238
zabrze_scd,setup_slack_ns,0.238246
zabrze_scd,synth_cells,52362
zabrze_scd,timed_endpoints,28442
zabrze_scd,wire_length_um,2.68338e+06
zabrze_scd_eco1,bench_block_cycles,532.2
zabrze_scd_eco1,bench_steady_from_ns,13095
zabrze_scd_eco1,bench_steady_to_ns,59375
zabrze_scd_eco1,cell_area_um2,820381
zabrze_scd_eco1,core_area_um2,2.96317e+06
zabrze_scd_eco1,die_area_um2,2.99265e+06
zabrze_scd_eco1,excepted_endpoints,1232
zabrze_scd_eco1,exceptions,11
zabrze_scd_eco1,hold_slack_ns,0.05088
zabrze_scd_eco1,max_delays_ns,8.695
zabrze_scd_eco1,period_ns,8.695
zabrze_scd_eco1,power_mw,101.238
zabrze_scd_eco1,setup_slack_ns,0.238246
zabrze_scd_eco1,synth_cells,52321
zabrze_scd_eco1,timed_endpoints,28442
zabrze_scd_eco1,wire_length_um,2.68414e+06
zabrze_scd_eco2,bench_block_cycles,532.2
zabrze_scd_eco2,bench_steady_from_ns,13095
zabrze_scd_eco2,bench_steady_to_ns,59375
zabrze_scd_eco2,cell_area_um2,820581
zabrze_scd_eco2,core_area_um2,2.96317e+06
zabrze_scd_eco2,die_area_um2,2.99265e+06
zabrze_scd_eco2,excepted_endpoints,1238
zabrze_scd_eco2,exceptions,11
zabrze_scd_eco2,hold_slack_ns,0.05088
zabrze_scd_eco2,max_delays_ns,8.695
zabrze_scd_eco2,period_ns,8.695
zabrze_scd_eco2,power_mw,101.243
zabrze_scd_eco2,setup_slack_ns,0.238246
zabrze_scd_eco2,synth_cells,52317
zabrze_scd_eco2,timed_endpoints,28454
zabrze_scd_eco2,wire_length_um,2.68493e+06
