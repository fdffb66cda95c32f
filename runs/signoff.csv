name,figure,value
aoa,bench_job_interval_cycles,17700
aoa,bench_passthrough_latency_cycles,2
aoa,bench_result_latency_cycles,26600
aoa,bench_result_latency_spread_cycles,0
aoa,cell_area_um2,16395.9
aoa,core_area_um2,34721.2
aoa,die_area_um2,35149.6
aoa,excepted_endpoints,0
aoa,exceptions,2
aoa,hold_slack_ns,0.006902
aoa,period_ns,1.17647
aoa,power_mw,63.6432
aoa,result_latency_spread_cycles,0
aoa,setup_slack_ns,0.028761
aoa,synth_cells,101482
aoa,timed_endpoints,71660
aoa,wire_length_um,613426
aoa_grid,bench_job_interval_cycles,17700
aoa_grid,bench_passthrough_latency_cycles,2
aoa_grid,bench_result_latency_cycles,26600
aoa_grid,bench_result_latency_spread_cycles,0
aoa_grid,cell_area_um2,16509.2
aoa_grid,core_area_um2,34721.2
aoa_grid,die_area_um2,35149.6
aoa_grid,excepted_endpoints,0
aoa_grid,exceptions,2
aoa_grid,hold_slack_ns,0.006842
aoa_grid,period_ns,1.17647
aoa_grid,power_mw,63.9457
aoa_grid,result_latency_spread_cycles,0
aoa_grid,setup_slack_ns,0.02642
aoa_grid,synth_cells,102348
aoa_grid,timed_endpoints,71904
aoa_grid,wire_length_um,627679
aoa_l3,bench_job_interval_cycles,12400
aoa_l3,bench_passthrough_latency_cycles,2
aoa_l3,bench_result_latency_cycles,22900
aoa_l3,bench_result_latency_spread_cycles,0
aoa_l3,cell_area_um2,19177.6
aoa_l3,core_area_um2,39121.5
aoa_l3,die_area_um2,39576.1
aoa_l3,excepted_endpoints,0
aoa_l3,exceptions,1
aoa_l3,hold_slack_ns,0.006235
aoa_l3,period_ns,1.17647
aoa_l3,power_mw,75.8385
aoa_l3,result_latency_spread_cycles,0
aoa_l3,setup_slack_ns,0.031241
aoa_l3,synth_cells,119355
aoa_l3,timed_endpoints,103750
aoa_l3,wire_length_um,705654
aoa_rs,bench_job_interval_cycles,17700
aoa_rs,bench_passthrough_latency_cycles,2
aoa_rs,bench_result_latency_cycles,26600
aoa_rs,bench_result_latency_spread_cycles,0
aoa_rs,cell_area_um2,16509.8
aoa_rs,core_area_um2,34721.2
aoa_rs,die_area_um2,35149.6
aoa_rs,excepted_endpoints,0
aoa_rs,exceptions,1
aoa_rs,hold_slack_ns,0.006842
aoa_rs,period_ns,1.17647
aoa_rs,power_mw,63.9468
aoa_rs,result_latency_spread_cycles,0
aoa_rs,setup_slack_ns,0.02642
aoa_rs,synth_cells,102122
aoa_rs,timed_endpoints,89389
aoa_rs,wire_length_um,627991
aoa_sr3,bench_job_interval_cycles,17700
aoa_sr3,bench_passthrough_latency_cycles,2
aoa_sr3,bench_result_latency_cycles,26600
aoa_sr3,bench_result_latency_spread_cycles,0
aoa_sr3,cell_area_um2,16509.2
aoa_sr3,core_area_um2,34721.2
aoa_sr3,die_area_um2,35149.6
aoa_sr3,excepted_endpoints,0
aoa_sr3,exceptions,2
aoa_sr3,hold_slack_ns,0.006842
aoa_sr3,period_ns,1.17647
aoa_sr3,power_mw,63.9456
aoa_sr3,result_latency_spread_cycles,0
aoa_sr3,setup_slack_ns,0.026418
aoa_sr3,synth_cells,102348
aoa_sr3,timed_endpoints,71904
aoa_sr3,wire_length_um,627679
