name,figure,value
atsugi_fmc,bench_act_bytes_per_cycle,32
atsugi_fmc,bench_axi_bytes_per_cycle,16
atsugi_fmc,bench_cycles,9968
atsugi_fmc,cell_area_um2,3890.66
atsugi_fmc,core_area_um2,80386
atsugi_fmc,die_area_um2,81732.9
atsugi_fmc,excepted_endpoints,174
atsugi_fmc,exceptions,10
atsugi_fmc,hold_slack_ns,0.007497
atsugi_fmc,max_delays_ns,0.9375
atsugi_fmc,period_ns,0.9375
atsugi_fmc,power_mw,173.872
atsugi_fmc,setup_slack_ns,0.018421
atsugi_fmc,synth_cells,16408
atsugi_fmc,timed_endpoints,24566
atsugi_fmc,wire_length_um,284574
atsugi_fmc_1200,bench_act_bytes_per_cycle,32
atsugi_fmc_1200,bench_axi_bytes_per_cycle,16
atsugi_fmc_1200,bench_cycles,10647
atsugi_fmc_1200,cell_area_um2,4011.5
atsugi_fmc_1200,core_area_um2,80386
atsugi_fmc_1200,die_area_um2,81732.9
atsugi_fmc_1200,excepted_endpoints,174
atsugi_fmc_1200,exceptions,10
atsugi_fmc_1200,hold_slack_ns,0.004957
atsugi_fmc_1200,max_delays_ns,0.8333
atsugi_fmc_1200,period_ns,0.8333
atsugi_fmc_1200,power_mw,195.043
atsugi_fmc_1200,setup_slack_ns,0.006075
atsugi_fmc_1200,synth_cells,16365
atsugi_fmc_1200,timed_endpoints,24566
atsugi_fmc_1200,wire_length_um,290318
atsugi_fmc_m1,bench_act_bytes_per_cycle,32
atsugi_fmc_m1,bench_axi_bytes_per_cycle,16
atsugi_fmc_m1,bench_cycles,9968
atsugi_fmc_m1,cell_area_um2,3878.79
atsugi_fmc_m1,core_area_um2,80386
atsugi_fmc_m1,die_area_um2,81732.9
atsugi_fmc_m1,excepted_endpoints,174
atsugi_fmc_m1,exceptions,10
atsugi_fmc_m1,hold_slack_ns,0.004355
atsugi_fmc_m1,max_delays_ns,0.9375
atsugi_fmc_m1,period_ns,0.9375
atsugi_fmc_m1,power_mw,173.23
atsugi_fmc_m1,setup_slack_ns,0.002903
atsugi_fmc_m1,synth_cells,16467
atsugi_fmc_m1,timed_endpoints,24564
atsugi_fmc_m1,wire_length_um,281980
atsugi_fmc_revb,bench_act_bytes_per_cycle,32
atsugi_fmc_revb,bench_axi_bytes_per_cycle,16
atsugi_fmc_revb,bench_cycles,9968
atsugi_fmc_revb,cell_area_um2,3948.26
atsugi_fmc_revb,core_area_um2,72229.1
atsugi_fmc_revb,die_area_um2,73559.6
atsugi_fmc_revb,excepted_endpoints,174
atsugi_fmc_revb,exceptions,10
atsugi_fmc_revb,hold_slack_ns,0.007371
atsugi_fmc_revb,max_delays_ns,0.9375
atsugi_fmc_revb,period_ns,0.9375
atsugi_fmc_revb,power_mw,173.945
atsugi_fmc_revb,setup_slack_ns,0.020636
atsugi_fmc_revb,synth_cells,16408
atsugi_fmc_revb,timed_endpoints,24566
atsugi_fmc_revb,wire_length_um,285514
atsugi_fmc_revb_1200,bench_act_bytes_per_cycle,32
atsugi_fmc_revb_1200,bench_axi_bytes_per_cycle,16
atsugi_fmc_revb_1200,bench_cycles,10647
atsugi_fmc_revb_1200,cell_area_um2,4029.52
atsugi_fmc_revb_1200,core_area_um2,72229.1
atsugi_fmc_revb_1200,die_area_um2,73559.6
atsugi_fmc_revb_1200,excepted_endpoints,174
atsugi_fmc_revb_1200,exceptions,10
atsugi_fmc_revb_1200,hold_slack_ns,0.003232
atsugi_fmc_revb_1200,max_delays_ns,0.8333
atsugi_fmc_revb_1200,period_ns,0.8333
atsugi_fmc_revb_1200,power_mw,194.873
atsugi_fmc_revb_1200,setup_slack_ns,0.003379
atsugi_fmc_revb_1200,synth_cells,16365
atsugi_fmc_revb_1200,timed_endpoints,24566
atsugi_fmc_revb_1200,wire_length_um,288098
atsugi_fmc_revb_m1,bench_act_bytes_per_cycle,32
atsugi_fmc_revb_m1,bench_axi_bytes_per_cycle,16
atsugi_fmc_revb_m1,bench_cycles,9968
atsugi_fmc_revb_m1,cell_area_um2,3893.9
atsugi_fmc_revb_m1,core_area_um2,72229.1
atsugi_fmc_revb_m1,die_area_um2,73559.6
atsugi_fmc_revb_m1,excepted_endpoints,174
atsugi_fmc_revb_m1,exceptions,10
atsugi_fmc_revb_m1,hold_slack_ns,0.008884
atsugi_fmc_revb_m1,max_delays_ns,0.9375
atsugi_fmc_revb_m1,period_ns,0.9375
atsugi_fmc_revb_m1,power_mw,173.233
atsugi_fmc_revb_m1,setup_slack_ns,0.012933
atsugi_fmc_revb_m1,synth_cells,16467
atsugi_fmc_revb_m1,timed_endpoints,24564
atsugi_fmc_revb_m1,wire_length_um,282460
fmc_slice,bench_act_bytes_per_cycle,32
fmc_slice,bench_axi_bytes_per_cycle,16
fmc_slice,bench_cycles,9968
fmc_slice,cell_area_um2,4142.82
fmc_slice,core_area_um2,9395.42
fmc_slice,die_area_um2,9818.83
fmc_slice,excepted_endpoints,0
fmc_slice,exceptions,4
fmc_slice,hold_slack_ns,0.004683
fmc_slice,period_ns,0.9375
fmc_slice,power_mw,24.7777
fmc_slice,setup_slack_ns,0.055067
fmc_slice,synth_cells,21127
fmc_slice,timed_endpoints,24198
fmc_slice,wire_length_um,165119
fmc_slice_1200,bench_act_bytes_per_cycle,32
fmc_slice_1200,bench_axi_bytes_per_cycle,16
fmc_slice_1200,bench_cycles,10647
fmc_slice_1200,cell_area_um2,4126.07
fmc_slice_1200,core_area_um2,9395.42
fmc_slice_1200,die_area_um2,9818.83
fmc_slice_1200,excepted_endpoints,0
fmc_slice_1200,exceptions,4
fmc_slice_1200,hold_slack_ns,0.004278
fmc_slice_1200,period_ns,0.8333
fmc_slice_1200,power_mw,27.4772
fmc_slice_1200,setup_slack_ns,0.037277
fmc_slice_1200,synth_cells,20652
fmc_slice_1200,timed_endpoints,24194
fmc_slice_1200,wire_length_um,163772
