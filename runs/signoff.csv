name,figure,value
atsugi_fmc,bench_act_bytes_per_cycle,32
atsugi_fmc,bench_axi_bytes_per_cycle,16
atsugi_fmc,bench_cycles,9822
atsugi_fmc,cell_area_um2,4141.33
atsugi_fmc,core_area_um2,80386
atsugi_fmc,die_area_um2,81732.9
atsugi_fmc,excepted_endpoints,174
atsugi_fmc,exceptions,10
atsugi_fmc,hold_slack_ns,-0.11886
atsugi_fmc,max_delays_ns,0.9375
atsugi_fmc,period_ns,0.9375
atsugi_fmc,power_mw,172.982
atsugi_fmc,setup_slack_ns,0.009866
atsugi_fmc,synth_cells,16423
atsugi_fmc,timed_endpoints,24308
atsugi_fmc,wire_length_um,285822
fmc_slice,bench_act_bytes_per_cycle,32
fmc_slice,bench_axi_bytes_per_cycle,16
fmc_slice,bench_cycles,9822
fmc_slice,cell_area_um2,4199.29
fmc_slice,core_area_um2,9395.42
fmc_slice,die_area_um2,9818.83
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,4
fmc_slice,hold_slack_ns,0.00947
fmc_slice,period_ns,0.9375
fmc_slice,power_mw,24.4781
fmc_slice,setup_slack_ns,0.052867
fmc_slice,synth_cells,21145
fmc_slice,timed_endpoints,24136
fmc_slice,wire_length_um,157953
