name,figure,value
careen_l1d,bench_cycles,4307
careen_l1d,bench_load_rate,2
careen_l1d,bench_single_bank_store_rate,0.496
careen_l1d,bench_store_rate,1
careen_l1d,cell_area_um2,2706.25
careen_l1d,core_area_um2,131290
careen_l1d,die_area_um2,131290
careen_l1d,excepted_endpoints,0
careen_l1d,exceptions,2
careen_l1d,hold_slack_ns,0.014129
careen_l1d,period_ns,1.25
careen_l1d,power_mw,250.923
careen_l1d,setup_slack_ns,0.110809
careen_l1d,synth_cells,11952
careen_l1d,timed_endpoints,17252
careen_l1d,wire_length_um,367494
l1d_bank,bench_cycles,4307
l1d_bank,bench_load_rate,2
l1d_bank,bench_single_bank_store_rate,0.496
l1d_bank,bench_store_rate,1
l1d_bank,cell_area_um2,3381.38
l1d_bank,core_area_um2,12105.8
l1d_bank,die_area_um2,12105.8
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.017401
l1d_bank,period_ns,1.25
l1d_bank,power_mw,30.2066
l1d_bank,setup_slack_ns,0.093438
l1d_bank,synth_cells,20083
l1d_bank,timed_endpoints,16250
l1d_bank,wire_length_um,198987
