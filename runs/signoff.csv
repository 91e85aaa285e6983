name,figure,value
careen_l1d,bench_cycles,4307
careen_l1d,bench_load_rate,2
careen_l1d,bench_single_bank_store_rate,0.496
careen_l1d,bench_store_rate,1
careen_l1d,cell_area_um2,2709.59
careen_l1d,core_area_um2,129690
careen_l1d,die_area_um2,130470
careen_l1d,excepted_endpoints,0
careen_l1d,exceptions,2
careen_l1d,hold_slack_ns,0.012899
careen_l1d,period_ns,1.25
careen_l1d,power_mw,152.831
careen_l1d,setup_slack_ns,0.118838
careen_l1d,synth_cells,11760
careen_l1d,timed_endpoints,17302
careen_l1d,wire_length_um,375257
l1d_bank,bench_cycles,4307
l1d_bank,bench_load_rate,2
l1d_bank,bench_single_bank_store_rate,0.496
l1d_bank,bench_store_rate,1
l1d_bank,cell_area_um2,3341.17
l1d_bank,core_area_um2,11846.5
l1d_bank,die_area_um2,11932.9
l1d_bank,excepted_endpoints,0
l1d_bank,exceptions,2
l1d_bank,hold_slack_ns,0.018529
l1d_bank,period_ns,1.25
l1d_bank,power_mw,18.1292
l1d_bank,setup_slack_ns,0.079857
l1d_bank,synth_cells,18700
l1d_bank,timed_endpoints,16394
l1d_bank,wire_length_um,211588
