name,figure,value
l1d_store,bench_store_rate,2
l1d_store,cell_area_um2,10138.2
l1d_store,core_area_um2,36508.7
l1d_store,die_area_um2,37552
l1d_store,excepted_endpoints,1718
l1d_store,exceptions,34
l1d_store,hold_slack_ns,-0.069415
l1d_store,max_delays_ns,13.571
l1d_store,period_ns,1.071
l1d_store,power_mw,158.992
l1d_store,setup_slack_ns,-0.254939
l1d_store,synth_cells,52327
l1d_store,timed_endpoints,61213
l1d_store,wire_length_um,1.44534e+06
