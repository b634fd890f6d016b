name,figure,value
csm_strip,bench_cycles,2823
csm_strip,bench_mcounts_per_s,320
csm_strip,bench_workload_end_ns,36775
csm_strip,bench_workload_start_ns,14275
csm_strip,cell_area_um2,276957
csm_strip,core_area_um2,6.86132e+06
csm_strip,die_area_um2,7.04762e+06
csm_strip,excepted_endpoints,118
csm_strip,exceptions,12
csm_strip,hold_slack_ns,0.104414
csm_strip,max_delays_ns,10
csm_strip,period_ns,50
csm_strip,power_mw,135.949
csm_strip,setup_slack_ns,0.350999
csm_strip,synth_cells,13299
csm_strip,timed_endpoints,16966
csm_strip,wire_length_um,2.34507e+06
csm_strip-eco,bench_cycles,2823
csm_strip-eco,bench_mcounts_per_s,320
csm_strip-eco,bench_workload_end_ns,36775
csm_strip-eco,bench_workload_start_ns,14275
csm_strip-eco,cell_area_um2,281275
csm_strip-eco,core_area_um2,6.86132e+06
csm_strip-eco,die_area_um2,7.04762e+06
csm_strip-eco,excepted_endpoints,104
csm_strip-eco,exceptions,12
csm_strip-eco,hold_slack_ns,0.037557
csm_strip-eco,max_delays_ns,10
csm_strip-eco,period_ns,50
csm_strip-eco,power_mw,135.824
csm_strip-eco,setup_slack_ns,0.229331
csm_strip-eco,synth_cells,13321
csm_strip-eco,timed_endpoints,17151
csm_strip-eco,wire_length_um,2.37099e+06
csm_tile,bench_cycles,2823
csm_tile,bench_mcounts_per_s,320
csm_tile,bench_workload_end_ns,36775
csm_tile,bench_workload_start_ns,14275
csm_tile,cell_area_um2,143509
csm_tile,core_area_um2,287976
csm_tile,die_area_um2,310047
csm_tile,excepted_endpoints,0
csm_tile,exceptions,1
csm_tile,hold_slack_ns,0.080037
csm_tile,period_ns,12.5
csm_tile,power_mw,11.6035
csm_tile,setup_slack_ns,0.235112
csm_tile,synth_cells,19433
csm_tile,timed_endpoints,5958
csm_tile,wire_length_um,789498
