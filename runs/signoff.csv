name,figure,value
aisrx,bench_full_load_from_ns,4.2953e+06
aisrx,bench_full_load_to_ns,4.50682e+06
aisrx,bench_mbist_cycles,10260
aisrx,bench_slot_cycles,1.54665e+06
aisrx,bench_store_slot_cycles,222057
aisrx,bench_window_phase_reset,218
aisrx,cell_area_um2,1.11007e+06
aisrx,core_area_um2,3.22692e+06
aisrx,die_area_um2,3.44972e+06
aisrx,excepted_endpoints,29524
aisrx,exceptions,22
aisrx,hold_slack_ns,0.091023
aisrx,max_delays_ns,91.085
aisrx,period_ns,8.695
aisrx,power_mw,64.2196
aisrx,setup_slack_ns,0.044388
aisrx,synth_cells,124354
aisrx,timed_endpoints,117523
aisrx,wire_length_um,4.42519e+06
