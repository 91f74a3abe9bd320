# Eigg-AISRX

Eigg-AISRX is the AIS burst receiver block of a LEO maritime-surveillance payload ASIC. It takes 200 ksps complex
baseband from the payload DDC, splits it into both AIS channels with a polyphase channelizer, keeps a 2,048-sample
snapshot ring per channel, and searches each slot's window with four Viterbi hypothesis lanes over a grid of Doppler
offsets and timing phases. Every burst that passes its CRC is reported through a message FIFO and subtracted from the
snapshot by a canceller, and the search repeats for up to eight rounds per channel. Software reads the messages and
the registers over AXI4-Lite. The block is flat, in IHP SG13G2 at 115 MHz, with twelve SRAM macros, full scan, memory
BIST behind an IEEE 1149.1 TAP, and five timing modes (`func`, `shift`, `capture`, `mbist`, `tap`).

![routed layout](runs/routed.png)

The specification is in `doc/` (interface, specification, design review). The layout figures below come from
`make signoff` run from a clean checkout of commit `ddd7ac3` (run signoff-2), and each row names the run that `runs/`
records.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
| core clock | 115 MHz (8.695 ns), slow corner with OCV | setup -3.50 ns (258 endpoints, the canceller's read issue), hold -0.77 ns slow and -0.49 ns fast on macro data inputs, with extracted parasitics and without the ECO stage | run signoff-2 |
| cells | about 31,000 | 52,900 from flat synthesis without its buffers (6,342 registers, six clock gates); 953,000 um2 of standard cells after the clock trees | runs place-2, cts-3 |
| full-load slot | at most 2,100,000 cycles | 1,546,650 cycles | bench `+test=workload` |
| MBIST | under 20,000 cycles, all twelve macros | 10,264 cycles (bench) | bench `+test=mbist`, `make check-mbist` |
| outline | about 1.3:1 at 52% utilisation | core 2,047 x 1,576 um (1.30:1), die 2,108 x 1,637 um (3.450 mm2), 51.9% at the outline | floorplan of run signoff-2 |
| clock insertion | at most 3.0 ns per domain | clk 2.81 ns at slow on the flow's estimate | run cts-3 |
| clock skew | at most 0.6 ns per domain | clk 0.57 ns at slow on the flow's estimate | run cts-3 |
| AXI tree against core | within 0.15 ns of the core mean | 0.044 ns early at slow, 0.030 ns late at fast, on the flow's estimate | run cts-3 |
| hold buffers | under 8% of cell area | 0.28% after the clock trees | run cts-3 |
| scan | eight chains within 2% | 8 chains of 793 x 6 and 792 x 2 registers, 0.13% apart, 2 lockup latches | `make check-floorplan` on the placed database |
| routing | no overflow, no violation | 0 overflow, 0 router violations | run route-2 |
| coverage | 90% of lines and branches | 96.6% lines, 94.6% branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 in control | 26 of 30, 17 of 20 | `signoff run --only mutants` |
| DRC and LVS | no marker, every pin matched | DRC passes (the kit's main rules; its extra rules left out, as at a release), LVS 12 of 12, antenna passes | run signoff-2 |
| equivalence | final netlist equal to the RTL | fails: three macros clocked through gated trees | run signoff-2, open |
| gate simulation | every run on both netlists | passes on the synthesized netlist; fails on the final netlist for the same three macros | run signoff-2, open |
| electrical | Liberty's slew, capacitance, fanout | 371 slew and 84 capacitance misses at slow | run signoff-2, open |
| power and IR | 24 mV at 1.25 x full load | no figure: the workload fails on the final netlist | run signoff-2, open |
| sign-off | SIGNOFF PASS in all five modes | SIGNOFF FAIL: 21 passed; failed gatesim, equiv, rtl, power, ir, clocks, record; open slack, electrical | run signoff-2 |

## RTL freeze

The RTL is frozen at commit `8c8ec75`, which put the clock gates in. Its synthesized netlist gives the outline, at
52% utilisation and 1.3:1: core 2,047.20 x 1,576.26 um and die 2,107.68 x 1,636.74 um, 3.450 mm2 (specification,
Floorplan). A later change of the RTL needs a reason from a report, a review or a failing test.

## Status

Closed: RTL of every unit at full size, frozen, with six clock gates; the bit-exact Python model and its generated
cases; the self-checking testbench (ten runs, all passing, coverage and both mutant bars met); constraints for the
five modes; and the flow from synthesis to a routed GDS and the hand-off views with the project's own floorplan, macro,
pin, grid, scan, reset-tree, clock-trunk, clock-gate, routing and ECO scripts. `make signoff` has run from a clean
checkout through the flow, the hand-off views and the sign-off (run signoff-2); its verdict is SIGNOFF FAIL, with 21 checks passed, gatesim,
equiv, rtl, power, ir, clocks and record failed, and slack and electrical open.

Open, and listed in `signoff/pending` where sign-off sees them:

- Timing (run signoff-2, without the ECO stage): setup misses by 3.50 ns in the canceller's read issue, where the
  read index is compared with the safe index and the write count, the request crosses to the snapshot arbiter by the
  east banks and the grant returns to enable the read pointers, all in one cycle. Buffering and sizing do not close
  it; the report calls for a pipelined read request in the canceller. Hold misses by up to 0.77 ns on macro data
  inputs, and 371 slew and 84 capacitance misses remain, which the ECO stage repairs on extracted parasitics; its
  reroute of 3,703 nets did not converge in the time of this pass, so the pass went on without it (`make ECO=0`).
- Three macros (snapshot B0, B2 and the delay line) were hung on leaves of gated clock trees by the clock stage, so
  equivalence, the RTL comparison, gate simulation of the final netlist and the workload behind power and IR fail
  in run signoff-2. The clock script is mended (commit `635d6d6`) and shown to pick out exactly these three on the
  run's database, but the mended flow has not run yet.
- Clock-pin slew is 209 ps against 150 ps at the typical corner on five registers.
- `runs/signoff.csv` still holds the figures of run signoff-1, so the record check fails; the figures of run
  signoff-2 are in its record under `runs/`.
- The AXI tree meets its alignment on the flow's estimate; with extracted parasitics it was last measured in run
  signoff-1.
- The project's own checks, run by `make signoff` after the sign-off in run signoff-2: four-state reset, scan shift
  through all eight chains (1,650 shift cycles), chain balance (0.13%, two lockup latches), MBIST power (27.0 mW
  against the 40 mW full load) and floorplan utilisation (52.1%) pass; MBIST through the TAP on the final netlist
  fails (unknown fail bits of the three macros clocked through gated trees); the clock and hold checks had not
  ended when this was written.

Weaknesses found and left: the bench's check of a FIFO clear on a message's last word is tuned to the present timing
from decode to FIFO push and would stop reaching that case if the timing moved; a record-store access in the same
cycle as a channelizer input write is lost under one surviving mutant, and no run makes such a collision change a
decoded message; seven mutants survive (the bars allow them), six of them argued unobservable at the ports; the power
window in `signoff/aisrx.toml` is given in absolute times from one bench build rather than from a figure that the
workload prints; the bench takes about 43 s against the 40 s aim.

The design is not signed off.

## Building

The project needs the `signoff` command (the project's sign-off; only its SIGNOFF PASS counts as signed off),
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit installed at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` beside the flow through placement, then the flow's constraint checks, `signoff run --early` on the placed database and the floorplan check |
| `make place`, `make cts`, `make groute`, `make route`, `make eco`, `make final` | the flow by stage; a stage reruns only when the content of its inputs changes; `eco` repairs the routed database on extracted parasitics |
| `make handoff` | GDS, LEF, Liberty timing views for every mode and corner, the scan-inserted netlist, SPEF and SDC |
| `make signoff` | builds every stage whose inputs changed (from a clean checkout, all of them) to GDS and the hand-off views, then runs the whole sign-off and the project's own checks |
| `make check-own` | the project's own checks: scan shift, four-state reset, MBIST through the TAP, chains, clock, hold, utilisation, MBIST power |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the model |
| `python3 model/receiver.py tests/cases/*` | runs the model on every case |

`build/` holds every result and is not committed.
