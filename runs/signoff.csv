name,figure,value
aisrx,excepted_endpoints,26280
aisrx,exceptions,22
aisrx,max_delays_ns,91.085
aisrx,power_mw,61.043
aisrx,timed_endpoints,106217
aisrx,wire_length_um,3.47226e+06
