name,figure,value
rae_slice,bench_cycles,38974
rae_slice,bench_short_batch_updates_per_kcycle,1008
rae_slice,bench_updates_per_kcycle,2501
rae_slice,cell_area_um2,23041.4
rae_slice,core_area_um2,43563.6
rae_slice,die_area_um2,45387
rae_slice,excepted_endpoints,0
rae_slice,exceptions,4
rae_slice,hold_slack_ns,0.003057
rae_slice,period_ns,0.952
rae_slice,power_mw,157.69
rae_slice,setup_slack_ns,0.008637
rae_slice,synth_cells,91836
rae_slice,timed_endpoints,145510
rae_slice,wire_length_um,1.03714e+06
rae_top,bench_cycles,38974
rae_top,bench_short_batch_updates_per_kcycle,1008
rae_top,bench_two_page_updates_per_kcycle,204
rae_top,bench_updates_per_kcycle,2501
rae_top,cell_area_um2,17765.5
rae_top,core_area_um2,400174
rae_top,die_area_um2,402950
rae_top,excepted_endpoints,1452
rae_top,exceptions,18
rae_top,hold_slack_ns,0.000182
rae_top,max_delays_ns,10.952
rae_top,period_ns,0.952
rae_top,power_mw,999.055
rae_top,setup_slack_ns,0.005055
rae_top,synth_cells,69109
rae_top,timed_endpoints,127495
rae_top,wire_length_um,2.94799e+06
rae_top_rev,bench_cycles,38974
rae_top_rev,bench_short_batch_updates_per_kcycle,1008
rae_top_rev,bench_two_page_updates_per_kcycle,204
rae_top_rev,bench_updates_per_kcycle,2501
rae_top_rev,cell_area_um2,17569.7
rae_top_rev,core_area_um2,383997
rae_top_rev,die_area_um2,386727
rae_top_rev,excepted_endpoints,1452
rae_top_rev,exceptions,18
rae_top_rev,hold_slack_ns,0.004496
rae_top_rev,max_delays_ns,10.952
rae_top_rev,period_ns,0.952
rae_top_rev,power_mw,995.334
rae_top_rev,setup_slack_ns,-0.001425
rae_top_rev,synth_cells,69109
rae_top_rev,timed_endpoints,127495
rae_top_rev,wire_length_um,2.89207e+06
