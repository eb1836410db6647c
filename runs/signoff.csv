name,figure,value
ldpc_partition,bench_block_cycles,42998
ldpc_partition,cell_area_um2,11867.4
ldpc_partition,core_area_um2,29225.3
ldpc_partition,die_area_um2,29889.7
ldpc_partition,excepted_endpoints,0
ldpc_partition,exceptions,2
ldpc_partition,hold_slack_ns,0.009323
ldpc_partition,period_ns,1.111
ldpc_partition,power_mw,122.508
ldpc_partition,setup_slack_ns,0.042078
ldpc_partition,synth_cells,73492
ldpc_partition,timed_endpoints,49922
ldpc_partition,wire_length_um,717624
ldpc_top,bench_block_cycles,42998
ldpc_top,cell_area_um2,12071.3
ldpc_top,core_area_um2,312744
ldpc_top,die_area_um2,315021
ldpc_top,excepted_endpoints,148
ldpc_top,exceptions,18
ldpc_top,hold_slack_ns,-0.002917
ldpc_top,max_delays_ns,3.611
ldpc_top,period_ns,1.111
ldpc_top,power_mw,633.034
ldpc_top,setup_slack_ns,-0.109883
ldpc_top,synth_cells,45123
ldpc_top,timed_endpoints,65974
ldpc_top,wire_length_um,2.66335e+06
