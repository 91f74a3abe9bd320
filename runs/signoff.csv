name,figure,value
aisrx,bench_full_load_from_ns,4.29528e+06
aisrx,bench_full_load_to_ns,4.49309e+06
aisrx,bench_mbist_cycles,10264
aisrx,bench_slot_cycles,1.54665e+06
aisrx,bench_store_slot_cycles,202286
aisrx,cell_area_um2,1.0097e+06
aisrx,core_area_um2,3.30466e+06
aisrx,die_area_um2,3.53009e+06
aisrx,excepted_endpoints,28094
aisrx,exceptions,22
aisrx,hold_slack_ns,-0.104028
aisrx,max_delays_ns,91.085
aisrx,period_ns,8.695
aisrx,power_mw,63.0126
aisrx,setup_slack_ns,-1.51444
aisrx,synth_cells,115340
aisrx,timed_endpoints,113530
aisrx,wire_length_um,3.60841e+06
