name,figure,value
mca,bench_block_cycles,256
mca,bench_cycles,57430
mca,bench_latency_cycles,21
mca,cell_area_um2,1.03004e+06
mca,core_area_um2,4.03746e+06
mca,die_area_um2,4.21728e+06
mca,excepted_endpoints,15488
mca,exceptions,10
mca,hold_slack_ns,0.041266
mca,max_delays_ns,8
mca,period_ns,8.695
mca,power_mw,72.3207
mca,setup_slack_ns,0.325819
mca,synth_cells,53859
mca,timed_endpoints,46424
mca,wire_length_um,3.83269e+06
