Second full pass, from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of the repository, with an empty build folder and eight threads,
from synthesis through placement, clock trees, routing, the ECO stage on extracted parasitics, fill, GDS,
the hand-off views and the whole sign-off, followed by the project's own checks. The flow's inputs are
those of commit ``ddd7ac3``; stages are kept or rebuilt by the content of their inputs, so the
stages built before a later commit was pulled into the clone came from the same files. The first
attempts stopped in the ECO stage, whose router could not read back its own diagonal steps into macro and
block pins (DRT-1010); each was mended and the run resumed at that stage. RTL: commit
``8c8ec75`` (frozen).

Flow
----

================ =========================================================================================
stage            result
================ =========================================================================================
synthesis        45,100 logic cells without synthesis buffers, six clock gates, 6,342 registers
floorplan        core 2,047.20 x 1,576.26 um, die 2,107.68 x 1,636.74 um (3.450 mm2), 51.9% at the outline
placement        reset tree of 932 leaf buffers (depth 10 to 11) before design repair; 5,822 buffers in
                 2,012 nets by design repair; setup repair, then 87 series rebuffers taken out;
                 setup WNS -1.60 ns, TNS -505 ns (estimate at 1.5 times the platform's wire capacitance)
clock trees      trunk of five sg13g2_buf_16 over 1,812 um, 0.79 ns; clk insertion 2.806 ns slow and
                 1.315 ns fast, skew 0.573 and 0.326 ns; the six gated trees within 0.17 ns of the
                 ungated mean; AXI tree 0.044 ns early slow and 0.030 ns late fast after 17 delay buffers;
                 setup WNS -1.71 ns, TNS -62 ns, hold +0.05 ns, hold cells 0.28% of the cell area
global route     no overflow on any layer (27.1% of the resources used), no antenna violation, no repair
detailed route   0 violations after four optimization passes (24 minutes), 35 and then 2 antenna
                 diodes each followed by another detailed route, 3,668 mm of wire and 454,954 vias
ECO              extracted with the sign-off's rules and spread: setup WNS -3.504 ns (TNS -458 ns), hold
                 -0.772 ns (TNS -64 ns), 371 slew and 84 capacitance misses at slow; the repair on these
                 parasitics reached -1.00 ns setup (64 endpoints) and +0.05 ns hold (326 hold buffers) on
                 its own estimate, but the detailed routing of the 3,703 nets it had to route again stood
                 at 129,605 violations halfway through its first pass and was stopped; this pass went on
                 with the routed database as it was (``make signoff ECO=0``)
================ =========================================================================================

Tool lines::

    reset tree: _057532_ with 6215 reset pins
    [INFO CTS-0100]  Leaf buffers 932
    rebuffer chains: 87 series buffers taken out
    tns max -505.26
    wns max -1.60
    clock trunk: 5 buffers over 1812 um, root net clock_trunk_07685
    clock trunk: trees on 9 nets, 6 of them behind clock gates
    clock gate u_canceller.u_clock_gate.u_cell: 1437 registers 0.239 ns slow and 0.150 ns fast after the ungated mean; moved 0.323 ns up to clknet_0_clock_trunk_07685
    clock tree after repair: clk at slow, 6265 sinks, insertion 2.806, earliest 2.233, mean 2.482, skew 0.573 ns
    clock tree after repair: clk at fast, 6265 sinks, insertion 1.315, earliest 0.989, mean 1.108, skew 0.326 ns
    hold cells: 164 cells, 2678 um2, 0.28% of 953121 um2 of standard cells
    tns max -62.26
    wns max -1.71
    worst slack min 0.05
    Total          1870598        507060           27.11%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    eco before repair: setup -3.504 ns, tns -458.09 ns
    eco before repair: hold -0.772 ns, tns -63.87 ns
    eco before repair: 371 slew and 84 capacitance misses
    eco: 978 cells new, resized or moved, 1966 nets routed again, and 1737 more on macro and block pins
        Completing 50% with 129605 violations.

Setup misses after the clock trees, by start and end unit (slow corner, the flow's estimate)::

    u_canceller -> u_canceller    43 endpoints, worst -1.709 ns
    u_canceller -> u_snapshot     23 endpoints, worst -0.714 ns
    u_canceller -> u_snap_b1       2 endpoints, worst -0.307 ns
    u_canceller -> u_snap_b2       2 endpoints, worst -0.236 ns
    u_snapshot  -> u_scheduler     1 endpoint,  worst -1.196 ns

The canceller's read issue binds: the read index is compared against the safe index and the write count
(16-bit subtractions), the request crosses to the snapshot arbiter beside the east banks and its grant
returns to enable the read pointers, about 9.6 ns of logic and wire in one cycle. Buffering and sizing
do not close it; a pipelined read issue in the canceller is the fix that the report calls for.

Sign-off
--------

The sign-off ran on the routed database without the ECO stage, beside the hand-off views (GDS, LEF, the
scan-inserted netlist, SPEF at three corners, SDC for the five modes and Liberty views for every mode and
corner, each written in a session of its own).

=============== ======== =====================================================================================
check           verdict  figure or first failing item
=============== ======== =====================================================================================
design, size    PASS
structure       PASS     two lockup latches, four constant and four unread ports listed under [[allow]]
antenna, grid   PASS
crossings       PASS     16 of 16
placement       PASS
bench           PASS     15 of 15
coverage        PASS     96.6% of lines, 94.6% of branches
parasitics      PASS
corners         PASS     21 of 21
routing         PASS     6 of 6
lvs             PASS     12 of 12
drc             PASS     the kit's main rules; its extra rules left out (decks.extra_rules = false)
macros          PASS     15 of 15
exceptions      PASS     3 of 3
constrained     PASS     40 of 40
sdc             PASS     49 of 49
mutants         PASS     26 of 30, 17 of 20
goals, faults   PASS
equiv           FAIL     6 of 1,742 macro inputs differ: A_CLK and A_BIST_CLK of snapshot B0, B2, delay line
rtl             FAIL     the same six macro inputs; 7 of 6,642 registers' next states undecided
gatesim         FAIL     11 of 20: every run passes on the synthesized netlist, and on the final netlist every
                         run but regs fails (no FIFO interrupt, MBIST fail bits on the gated macros)
power, ir       ERROR    the workload fails on the final netlist, so no activity and no figure
clocks          FAIL     50 of 55: clock-pin slew 209 ps against 150 ps at typical on 5 of 6,412 pins
electrical      OPEN     15 of 46: 371 slew and 84 capacitance misses at slow (worst 469 fF on snapshot A2's
                         data output against 64 fF)
slack           OPEN     80 of 99: setup -3.504 ns at slow (258 endpoints, TNS -458.1 ns), from
                         u_canceller.cx_rd_index[6] to u_canceller.cx_rd_index[1]; hold -0.772 ns at slow,
                         -0.618 at typical, -0.492 at fast, on the FIFO macro's data inputs and others
=============== ======== =====================================================================================

Tool lines::

    FAIL  equiv        5 of 6 items passed, 905 s
            fail macros: 6 of 1742 macro inputs differ from the synthesised netlist: u_snap_b2.g_macro.u_macro/A_BIST_CLK, u_snap_b2.g_macro.u_macro/A_CLK, u_snap_b0.g_macro.u_macro/A_BIST_CLK, u_snap_b0.g_macro.u_macro/A_CLK, u_dline.g_macro.u_macro/A_BIST_CLK and 1 more
    PASS  lvs          12 of 12 items passed, 1640 s
    PASS  drc          3 of 3 items passed, 1824 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    FAIL  clocks       50 of 55 items passed, 2232 s
            fail slew/func/typ_1p20V_25C: 209.29 ps (at most 150), u_scheduler.lane_freq[12]$_DFFE_PN0P_/CLK; 5 of 6412 pins over
    OPEN  slack        80 of 99 items passed, 865 s
            fail setup/func/slow_1p08V_125C: -3.5043 ns (at least 0), u_canceller.cx_rd_index[6]$_DFFE_PN0P_/Q to u_canceller.cx_rd_index[1]$_DFFE_PN0P_/D; 258 of 13741 endpoints miss, by 458.1 ns in all
            fail hold/func/fast_1p32V_m40C: -0.49216 ns (at least 0), u_postproc.u_trace.fifo_wdata[7]$_DFF_PN0_/Q to u_fifo_mem.g_macro.u_macro/A_DIN[7]; 346 of 13741 endpoints miss, by 63.82 ns in all
    ERROR power        0 of 1 items passed, 1213 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR: 16885567000: IRQ_STATUS 00000009, the case expects 0000000b under mask 0000000f

Violation classes
-----------------

- Gated macro clocks (equiv, rtl, gatesim, power, ir): the clock stage hung each macro on the parent of the
  nearest leaf buffer, and for snapshot B0, B2 and the delay line that leaf belonged to the canceller's or the
  channelizer's gated tree. The script now takes only leaves of the ungated tree; run on this database, the new
  test in it picks out exactly these three macros.
- Setup (slack): the canceller's read issue, 258 endpoints, up to 3.5 ns with extracted parasitics.
- Hold (slack): macro data inputs and scan paths, up to 0.77 ns, left for the ECO stage.
- Slew and capacitance (electrical): long nets into the snapshot banks and their read data, left for the ECO
  stage.
- Clock-pin slew (clocks): five registers of the scheduler at 209 ps at the typical corner.

Verdict::

    PASS  mutants      2 of 2 items passed, 2703 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       2 of 2 items passed, 158 s
    FAIL  record       3 of 7 items passed, 0 s
    SIGNOFF FAIL aisrx (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, clocks, record; open: slack, electrical; not applicable: lock, frozen, rebuilt, levels

The record check fails because ``runs/signoff.csv`` still holds the figures of run signoff-1. Lock is not
applicable in the clone, which has no lock folder beside it. The project's own checks, which ``make signoff``
runs after the sign-off, gave::

    PASS no output or memory enable unknown in 400 cycles after reset      (netlist and RTL)
    FAIL fail bits 0xXX0, 0x000 expected                                   (MBIST through the TAP, final netlist)
    PASS 8 chains, 1650 shift cycles
    PASS chains                                                            (spread 0.13%, 2 lockup latches)
    PASS MBIST power within the functional full load                       (27.02 mW)
    PASS floorplan utilisation within 1.0 of 52%                           (52.12%)

The clock and hold checks had not ended when this record was written.

