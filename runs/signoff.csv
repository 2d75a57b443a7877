name,figure,value
l1d_store,bench_store_rate,2
l1d_store,cell_area_um2,10198.4
l1d_store,core_area_um2,36508.7
l1d_store,die_area_um2,37552
l1d_store,excepted_endpoints,1718
l1d_store,exceptions,34
l1d_store,hold_slack_ns,-0.10111
l1d_store,max_delays_ns,13.571
l1d_store,period_ns,1.071
l1d_store,power_mw,160.109
l1d_store,setup_slack_ns,-0.104978
l1d_store,synth_cells,52327
l1d_store,timed_endpoints,61213
l1d_store,wire_length_um,1.47052e+06
