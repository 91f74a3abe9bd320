First sign-off of the routed block
==================================

The routed database of run route-1 was judged by the sign-off command in three parts, to fit the time
available: the logic, timing and layout checks on the routed database, the decks on the GDS, and a second
pass of the layout checks after two faults of the database were mended. The function checks (gate
simulation, coverage and mutants) did not finish and are not judged here.

Results
-------

=============== ======== =====================================================================================
check           verdict  figure or first failing item
=============== ======== =====================================================================================
lock, design    PASS
size            PASS
structure       PASS     lockup latches listed under [[allow]]
crossings       PASS     16 of 16
equiv           PASS     final netlist equal to the synthesized one
antenna         PASS
placement       PASS
parasitics      PASS
corners         PASS     21 of 21
clocks          PASS     55 of 55, clock latency 2.40 ns, clock-pin slew 135 ps
sdc             PASS     49 of 49
constrained     PASS     40 of 40
exceptions      PASS     3 of 3
power           PASS     61.0 mW in the workload's cancellation window (clock 22.3 mW)
ir              PASS     15.2 mV (1.27%) against 19.2 mV, six TopMetal1 feed points a rail
lvs             PASS     12 of 12
routing         PASS     6 of 6
grid            PASS     7 of 7, after the trunk buffers' supply pins were connected
electrical      FAIL     5 of 46: 173 slew and 96 capacitance misses at slow, worst 519.9 fF for 300 on
                         u_snapshot.entry_data[61]; fanout 16 for 8 at clkbuf_0_s_axi_aclk
slack           FAIL     76 of 99: setup -2.74 ns (186 endpoints, TNS -135.6 ns), recovery -1.28 ns (671
                         endpoints) at slow; hold -0.17 ns (6 to 25 endpoints, macro inputs) at every corner
goals           ERROR    bench_slot_cycles needs the bench, which this part did not run
drc             open     not finished at the time of writing
=============== ======== =====================================================================================

Cause
-----

The flow repaired every stage to its 0.05 ns margins on its own parasitic estimate, which reads about half
the wire capacitance that sign-off extracts. The widest nets of the reset and snapshot distribution read 0.2
to 0.3 pF in the flow and 0.5 pF in sign-off, so their buffers miss slew and capacitance, and the paths
through them miss setup and recovery.

The clock tree was balanced on the platform's clock wire resistance, about four times that of the Metal4 and
Metal5 that the clocks route on. With extracted parasitics the core tree's insertion is 1.76 ns and its skew
0.14 ns, well inside their limits, but the AXI tree, whose delay sits in its root buffers, arrives about 0.5 ns
after the core registers' mean::

    FIGURE clock_insertion_clk_ns 1.758
    FIGURE clock_skew_clk_ns 0.138
    FIGURE clock_insertion_s_axi_aclk_ns 2.245
    FIGURE hold_area_pct 0.48

Fixes
-----

The clock stage now estimates clock wires on Metal4 and Metal5. On the same placement the tree's mean fell
from 2.63 to 2.27 ns, the trunk from 0.93 to 0.70 ns, and the AXI tree's gap to 0.012 ns at slow and 0.038
ns at fast with 16 root buffers. The stage also splits any clock net of more than eight loads. Repair on
extracted parasitics after detailed routing, or layer capacitances that match the extraction, remain to be
added to the route stage.
