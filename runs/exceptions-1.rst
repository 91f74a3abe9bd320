Excepted endpoints between builds
=================================

The sign-off's ``excepted_endpoints`` read 28,120 in runs signoff-11 and signoff-12 and 28,130 in a clean build
of release 1.3's commit on another machine, where the record check failed on it. The figure is formed at the
slow corner only. For each of the 11 path exceptions and each of the five modes, the audit counts the distinct
pins where a path matching the exception ends: register D and SCD pins, RESET_B recovery and removal checks,
and pins with nothing downstream, such as an antenna diode's input. The 11 case analyses make up the rest of
the 22 exceptions and cover no endpoint. A read-only query on run rebuild-1.2's final database gave every
per-exception count of the audit exactly.

============================================ ====== ======= ====== ====== ==== ===============
term                                         func   capture mbist  shift  tap  pins x 2 lines
============================================ ====== ======= ====== ====== ==== ===============
jtag_tck to clk                              1      1       1      1      1    10
clk to jtag_tck                              16     16      16     16     17   162
rst_n                                        4      6,703   4      6,703  4    26,836
s_axi_aresetn                                3      93      3      93     3    390
jtag_trst_n                                  69     69      69     69     69   690
scan_in (one line, not in shift)             8      8       8             8    32
total                                                                          28,120
============================================ ====== ======= ====== ====== ==== ===============

One more pin ahead of the scan-mode reset bypass, or on the TAP reset, counts in all five modes and both lines
of its port, so it adds 10. A pin on the core or AXI reset tree behind the bypass counts only in capture and
shift (4), and a chain-head scan input counts 4.

Of the cells that the placement and later stages add or choose, the two lockup latches count nothing (their
RESET_B is tied high and their D comes from a register), nor do the 56 spare flops (every input tied), the scan
order (only the eight chain heads count, whichever registers they are), the reset tree's buffers or the
capture registers. Antenna diodes count. None is in the placed or clock-stage database; antenna repair adds
132 at global route, 157 after routing and 158 at the end, and one of them (``ANTENNA_89``) sits on the
jtag_trst_n port net, whose input buffer placement put about 535 um from the port. The rst_n and s_axi_aresetn
input buffers sit 200 and 140 um from their ports and their nets have no diode.

So the count follows placement through the diodes on the reset port nets, not through the lockup latches. One
diode more on the rst_n or s_axi_aresetn port net, or a second one on jtag_trst_n, adds exactly 10, while any
other way to 10 needs several changes at once. The other machine's sign-off folder was not available, so this
is the most likely cause and is not confirmed there. Its signs would be a ``diode`` line for one of those
ports in the sign-off's timing table and a timed endpoint count five higher (112,632 for 112,627). The two
builds of release 1.4 at two thread counts (run record of signoff-13) give a direct comparison. Placing the
reset ports' input buffers at their ports, as the scan ports' are, would keep those nets short enough to need
no diode; that was not tried.
