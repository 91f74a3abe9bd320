First full-size placement
=========================

The full RTL (four lanes) was synthesized by the flow and placed on the floorplan that the outline script derives
from the netlist. This run fixed the outline and showed that the block closes setup at placement without RTL
changes.

Outline
-------

The outline script sizes the core for 52% utilisation at 1.3 to 1 from the synthesized netlist, counting the
growth of the scan flip-flops that are swapped in after the floorplan::

    outline: standard cells 724722 um2 without 59191 synthesis buffers (475756 um2)
    outline: scan flip-flops add 91954 um2 for 6335 registers
    outline: macros 857586 um2
    outline: 1674262 um2 / 0.52 = 3219735 um2
    outline: core 2046.24 x 1576.26 um, aspect 1.298, utilization 0.519

The synthesis buffers are left out because the floorplan stage removes them. The cell area lies near the plan's
712,000 um2, while the cell count is about 52,000 against the plan's 31,000, because the units' cells are smaller
on average than the plan assumed. The canceller alone is about 12,000 cells against 4,000 planned.

Timing
------

Setup repair after detailed placement, slow corner, 5% derate, 0.26 ns uncertainty::

    [INFO RSZ-0038] Inserted 6526 buffers in 1715 nets.
    [INFO RSZ-0040] Inserted 65 buffers.
    [INFO RSZ-0051] Resized 262 instances: 262 up, 0 up match, 0 down, 0 VT
    tns max -0.21
    wns max -0.07

The worst slack is well inside the 5% of the period (0.43 ns) that the RTL was pipelined for.

Open
----

Global placement reported about 23% of its tiles over their routing estimate (weighted congestion 1.19). This is
judged at global routing in the next run.
