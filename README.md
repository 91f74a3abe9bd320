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
`make signoff` run from a clean checkout of commit `@COMMIT@` (run signoff-2), and each row names the run that `runs/`
records.

## Targets and results

| target | specification | measured | source |
|---|---|---|---|
@TABLE@

## RTL freeze

The RTL is frozen at commit `8c8ec75`, which put the clock gates in. Its synthesized netlist gives the outline, at
52% utilisation and 1.3:1: core 2,047.20 x 1,576.26 um and die 2,107.68 x 1,636.74 um, 3.450 mm2 (specification,
Floorplan). A later change of the RTL needs a reason from a report, a review or a failing test.

## Status

@STATUS@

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
