Run signoff-4
=============

The fourth full pass, made by ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` in a clean clone of this
repository placed beside the locked limits. It started at commit ``d26c2ca``, which built synthesis, the
floorplan, placement and the clock tree. The global-route repair then changed (antenna repair inside each
round), so the run was stopped in that stage, the clone was brought to commit ``d6a8ca8`` and ``make signoff``
was started again: the stage stamps kept synthesis to the clock tree, whose inputs had not changed, and every
later stage was built at ``d6a8ca8``. This run's ECO lost setup, the ECO was mended (run signoff-5), and the
sign-off was stopped after 26 of its checks had ended, since run signoff-5 took its place. The tool's lines up
to there are in ``runs/signoff-4.log``; no report.json was written.

What changed since run signoff-3
--------------------------------

* The snapshot subtracts beside each bank from that bank's capture register (signoff-3: -0.57 ns over about
  38 levels gathering four banks and returning to them).
* The global-route repair repeats, up to four rounds, while it gains, with the antenna repair inside each round
  (signoff-3 lost 1.5 ns to the incremental reroute after one round).
* Scan inputs get port buffers after stitching.
* The outline is kept at its RTL-freeze size (die 2,107.68 x 1,636.74 um).
* The ECO stage runs inside the pass.
* The RTL change of review R15 (timed reset of the AXI and core crossing registers) is in.

Flow
----

================== ============ ============ ============ ==========================================================
stage              setup WNS    setup TNS    hold WNS     note
================== ============ ============ ============ ==========================================================
placement          -0.06 ns     -0.35 ns                  352 capture registers beside their pins; 6,799 registers
                                                          in 8 chains with 2 lockup latches
clock tree         -0.06 ns     -0.12 ns     +0.07 ns     estimate; clk insertion 2.778 ns, skew 0.484 ns at slow;
                                                          AXI gap -0.044 ns slow, +0.047 ns fast with 17 delay
                                                          buffers; 497 hold cells beside macro pins; hold cells
                                                          1.49%; 375 clock pins late on the stage's global route
global route       +0.02 ns     0.00 ns      -0.08 ns     guides' estimate before repair -9.311 ns with 640 slew
                                                          and 200 capacitance misses; rounds began at -0.722,
                                                          -0.311 and -0.072 ns; 0 misses and 0 overflow after;
                                                          22.6 minutes
detailed route     -0.120 ns    -0.29 ns     -0.115 ns    extracted by the ECO stage; 0 router violations
ECO                -1.176 ns    -12.90 ns    +0.096 ns    220 cells (214 hold cells), 441 nets routed again with
                                                          0 violations; extracted; 23.9 minutes
sign-off           -1.176 ns    -12.9 ns     met          setup at slow in func, capture and tap
================== ============ ============ ============ ==========================================================

The global-route figures are the trial's and this run's alike: a trial of the same inputs at 8 threads gave
the same -9.311 ns before repair. In the trial, with the antenna repair after the rounds, the rounds reached
+0.052 ns and the antenna repair then left -0.67 ns and 6 slew misses, which moved it into the rounds.

Sign-off
--------

Of the 26 checks that ended, 18 passed (lock, design, size, structure, antenna, placement, equiv, bench,
coverage, grid, corners, power, macros, exceptions, constrained, clocks, sdc, drc) or were not applicable
(frozen, rebuilt), and 6 failed:

* slack: setup -1.176 ns at slow (32 endpoints, TNS -12.9 ns), from the post-processor's trace unit to the
  survivor memory's address through a hold cell that the ECO added. Hold met at every corner.
* electrical: the eight ``scan_out`` ports are driven by their scan-out gates with no buffer. The scan
  inputs' buffers mended the other seven of signoff-3's fifteen ports.
* crossings: ``u_mbist.busy`` to the TAP's busy synchronizer is unlisted in shift, capture and tap.
  Synthesis had merged that register with ``u_mbist.bist_active`` before, under whose name the crossing
  was listed.
* parasitics, lvs and routing: the clock trunk net ``clock_trunk_16868`` is open at ``clock_trunk_16870/A``
  on Metal1, with a Metal5 piece below the minimum area beside it. It is a net with a non-default rule
  that the ECO's change did not need; the ECO takes every wire through extraction as a copy and restores
  it, and this net came back broken. Whether the copy or the router lost the via stack was not found.

The project's own checks beside it: abstracts pass in all ten modes and corners (largest difference 12.5 ps),
MBIST through the TAP passes (10,299 cycles; the stuck bit in B2 gives fail bits 0x040), chains pass (850 and
849 registers), hold cells 1.80% of cell area, the wire estimate passes (median 1.001 signal, 0.964 clock,
placement estimate). The clock check fails on clk skew 0.705 ns at slow (insertion 2.804 ns). The
utilisation check fails at 53.78% against 52% +- 1. The RTL reset run did not compile in Icarus (a variable
array index in the per-bank subtraction), and the scan shift check failed because two checks running at once
wrote the shared cell models together; both are mended after this run.
