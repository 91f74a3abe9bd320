name,figure,value
aisrx,bench_full_load_from_ns,4.2953e+06
aisrx,bench_full_load_to_ns,4.50682e+06
aisrx,bench_mbist_cycles,10260
aisrx,bench_slot_cycles,1.54665e+06
aisrx,bench_store_slot_cycles,222057
aisrx,bench_window_phase_reset,218
aisrx,cell_area_um2,1.10898e+06
aisrx,core_area_um2,3.22692e+06
aisrx,die_area_um2,3.44972e+06
aisrx,excepted_endpoints,29524
aisrx,exceptions,22
aisrx,hold_slack_ns,0.08507
aisrx,max_delays_ns,91.085
aisrx,period_ns,8.695
aisrx,power_mw,64.077
aisrx,setup_slack_ns,0.055035
aisrx,synth_cells,124354
aisrx,timed_endpoints,117523
aisrx,wire_length_um,4.35051e+06
aisrx-window-eco,bench_full_load_from_ns,4.2953e+06
aisrx-window-eco,bench_full_load_to_ns,4.49311e+06
aisrx-window-eco,bench_mbist_cycles,10260
aisrx-window-eco,bench_slot_cycles,1.54665e+06
aisrx-window-eco,bench_store_slot_cycles,202286
aisrx-window-eco,bench_window_phase_reset,218
aisrx-window-eco,cell_area_um2,1.04859e+06
aisrx-window-eco,core_area_um2,3.22692e+06
aisrx-window-eco,die_area_um2,3.44972e+06
aisrx-window-eco,excepted_endpoints,28120
aisrx-window-eco,exceptions,22
aisrx-window-eco,hold_slack_ns,0.061898
aisrx-window-eco,max_delays_ns,91.085
aisrx-window-eco,period_ns,8.695
aisrx-window-eco,power_mw,62.1539
aisrx-window-eco,setup_slack_ns,0.084117
aisrx-window-eco,synth_cells,118825
aisrx-window-eco,timed_endpoints,112627
aisrx-window-eco,wire_length_um,4.1665e+06
