Integration
===========

Eigg-AISRX is delivered to the chip as one flat hard block, ``aisrx``, of
2,107.68 x 1,636.74 um. Its signals are routed on Metal1 to Metal5, its
power grid uses Metal5 and TopMetal1, and TopMetal2 above it belongs to
the chip. The chip sees the block through the views that ``make handoff``
writes from the final database. The figures in this chapter that come from
a layout are those of run signoff-11, the run of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - View
     - Content
   * - ``aisrx.gds``
     - Layout of the block, standard cells and macros included.
   * - ``aisrx.lef``
     - Abstract for the chip's floorplan and router: outline, signal and
       supply pins, obstructions.
   * - ``aisrx.v``
     - Scan-inserted netlist of the final database, without fill cells.
   * - ``aisrx_slow.spef``, ``aisrx_typ.spef``, ``aisrx_fast.spef``
     - Parasitics of every routed net. The typical file is extracted at
       nominal RC, and the slow and fast files scale its capacitance by the
       extraction rules' spread of 12%, as the sign-off's extraction does.
   * - ``aisrx_MODE_CORNER.lib``
     - Liberty timing abstract of one mode (``func``, ``shift``,
       ``capture``, ``mbist``, ``tap``) at one corner (``slow``, ``typ``,
       ``fast``), fifteen in all.
   * - ``aisrx_MODE.sdc``
     - The mode's constraints as the block's sign-off reads them, written
       at the typical corner, as the reference for the chip's own
       constraints.
   * - tester description
     - Chains, cell order and TAP instructions, described in the
       production test chapter.

The block is flat. Its sign-off times the whole netlist at once in every
mode and corner, so flat timing across the hierarchy is the block's own
sign-off, and no separate hierarchical timing run exists for it. A chip
that wants flat timing of its own reads ``aisrx.v`` and the SPEF of the
corner with ``read_spef -path`` for the block's instance.

Outline and pins
----------------

The die area of the block is 2,107.68 x 1,636.74 um (3.450 mm2), with
the core 30.24 um inside each edge. Every signal pin is placed by script on
the die edge, on the routing grid, on the side that faces its source or
load in the chip. Pins on the north and south edges are 0.2 um wide and
1.0 um deep on Metal2, and pins on the west edge 1.0 um deep and 0.2 um
high on Metal3. The east edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 14 34

   * - Ports
     - Side
     - Layer
     - Pins
     - Span along the edge (um)
   * - ``clk``, ``rst_n``
     - north
     - Metal2
     - 2
     - x 39.84 and 49.92
   * - ``s_axi_aclk``, ``s_axi_aresetn``, AXI4-Lite signals, ``irq``
     - north
     - Metal2
     - 109
     - x 70.08 to 948.48
   * - ``smp_valid``, ``smp_i[15:0]``, ``smp_q[15:0]``
     - west
     - Metal3
     - 33
     - y 764.82 to 872.34
   * - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,
       ``jtag_trst_n``
     - south
     - Metal2
     - 5
     - x 105.60 to 252.96
   * - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - Metal2
     - 18
     - x 337.44 to 948.48

The pins of a group are spread evenly over their span in the order of the
table, buses in bit order. The exact positions are in the LEF.

The LEF obstructs Metal1, Metal2, Metal3, Metal4, Metal5 and TopMetal1
over the block's shapes, from x 0 to 2,097.745 um and over the full
height. The strip of 9.9 um along the east edge holds no shape of the
block. TopMetal2 carries no obstruction and no pin, so the chip can route
and strap over the whole block on TopMetal2. The signal pins lie inside
the obstructions of their own layer, so the chip's router must reach each
pin from outside the block's edge.

The LEF carries no antenna areas. A net of the chip that ends on a block
input, or that the block drives, is judged by the chip's antenna check
only up to the block's edge. An sg13g2_antennanp diode must be placed beside
each block input and beside each chip gate that the block drives.

Power
-----

The block has one supply, VDD at 1.2 V, with VSS. The VDDARRAY pins of the
twelve macros join VDD inside the block. Each rail enters at six taps on
TopMetal1, three near the north edge and three near the south edge, each
2.2 um wide and 5.0 um high. The
chip feeds each tap from its TopMetal2 by a TopVia2 array over the tap. The
taps are also the feed points of the block's own IR-drop analysis, and the
sign-off configuration lists them under its power sources, as written from
the final database.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 24 24

   * - Rail
     - Edge
     - West tap (um)
     - Middle tap (um)
     - East tap (um)
   * - VDD
     - north
     - 389.34, 1,604.63
     - 1,069.74, 1,573.42
     - 1,750.14, 1,573.42
   * - VDD
     - south
     - 389.34, 35.89
     - 1,069.74, 35.89
     - 1,750.14, 74.32
   * - VSS
     - north
     - 351.54, 1,600.85
     - 1,031.94, 1,583.42
     - 1,712.34, 1,583.42
   * - VSS
     - south
     - 351.54, 32.11
     - 1,031.94, 32.11
     - 1,712.34, 64.32

The coordinates are the centres of the taps, from the block's origin. Each
tap is the last 5 um at one end of an upright TopMetal1 stripe, and the
three stripes of a rail are those nearest one sixth, one half and five
sixths of the core width. The stripes end at different heights, so the taps
of one edge do not lie on one line.

The requirements allow a static drop of 24 mV (2% of 1.2 V) per rail at
1.25 times full-load power. Drop scales with current, so the bar at the
full load of the testbench's sustained workload is 19.2 mV (1.6%), which
is the limit that the block's sign-off applies. The block is flat, so this
whole share belongs to the block and is measured from its six taps per
rail to its cells. The drop in the chip's TopMetal2 grid, package and supply up to
the taps adds to it and must be budgeted by the chip out of its own share.
In run signoff-11 the full load takes 62.2 mW, about 52 mA per rail or 9 mA
per tap if the six taps of a rail share the current evenly, and the block's
static drop from its taps is 13.8 mV (1.15%) at full load, 17.3 mV (1.44%)
when scaled to 1.25 times.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 24 22 38

   * - Clock
     - ``func``, ``capture``, ``mbist``, ``tap``
     - ``shift``
     - What the chip must provide
   * - ``clk``
     - 8.695 ns (115 MHz)
     - 40 ns (25 MHz)
     - The core clock.
   * - ``s_axi_aclk``
     - 17.39 ns (57.5 MHz)
     - 40 ns, in phase with ``clk``
     - ``clk`` divided by two, rising edges aligned with those of
       ``clk`` at the block's pins.
   * - ``jtag_tck``
     - 50 ns (20 MHz)
     - 50 ns
     - Asynchronous to both other clocks.

Paths between ``clk`` and ``s_axi_aclk`` are timed as synchronous and pass
no synchronizer, so the two clocks must not be declared asynchronous or
exclusive in the chip's constraints. The block builds the AXI tree with a
delay at its root so that its insertion at the crossing registers lies
within 0.15 ns of the mean of the core tree. The chip must therefore
deliver both clocks to the block's pins with their rising edges aligned,
and any skew between the two pins counts in full against the crossing
paths. The divider that makes ``s_axi_aclk`` belongs to the chip.

``jtag_tck`` reaches only the TAP. Its crossings into the core pass
two-flop synchronizers or are qualified by a synchronized flag, so the
chip needs no phase relation to it.

In shift the tester drives ``clk`` and ``s_axi_aclk`` in phase at
25 MHz, so the AXI registers shift on their own tree and lockup latches
absorb the skew between the trees. The chip's clock generation must let
the tester drive both pins in that way.

The abstracts give each clock's insertion from its pin to the block's
registers as a clock tree path. In run signoff-11, on extracted parasitics
with the 5% late derate, the earliest and latest arrivals at the registers
and macro clock pins are:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Corner
     - Earliest (ns)
     - Latest (ns)
   * - ``clk``
     - slow
     - 2.305
     - 2.808
   * - ``clk``
     - fast
     - 0.972
     - 1.171
   * - ``s_axi_aclk``
     - slow
     - 2.385
     - 2.411
   * - ``s_axi_aclk``
     - fast
     - 1.007
     - 1.021
   * - ``jtag_tck``
     - slow
     - 0.616
     - 0.665
   * - ``jtag_tck``
     - fast
     - 0.246
     - 0.271

The chip balances its own registers that talk to the block against these
insertions.

Reset inputs
------------

Each of the three resets acts on its own domain only. The chip may assert
each asynchronously. ``rst_n`` and ``s_axi_aresetn`` may be released at
any time, because they pass two-flop synchronizers on their own clocks
inside the block. ``jtag_trst_n`` is asynchronous by IEEE Std 1149.1 and
must be released while ``jtag_tms`` is high, so that the TAP stays in
Test-Logic-Reset until the next TCK edge with TMS low. The interface chapter gives the full behaviour at each
reset and the first transfer after it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - What the block does
   * - ``rst_n``
     - The core, its registers and the FIFO return to their reset values
       and a search or MBIST run stops. The AXI slave holds every READY
       low until the core is out of reset, ``irq`` falls, and the sample
       port ignores ``smp_valid``. The TAP keeps working and reports the
       core reset.
   * - ``s_axi_aresetn``
     - The AXI slave returns to idle with every READY, ``s_axi_bvalid``,
       ``s_axi_rvalid`` and ``irq`` low, and a pending response is lost.
       The core keeps receiving, decoding and filling the FIFO.
   * - ``jtag_trst_n``
     - The TAP enters Test-Logic-Reset, and a running MBIST run stops and
       returns the macros to functional use. The core and AXI domains
       carry on.

In scan mode (``scan_mode`` high) the synchronizers are bypassed and the
resets act directly, so the chip must let the tester drive ``rst_n`` and
``s_axi_aresetn`` in that mode.

Port timing budgets
-------------------

Each budget is the part of the clock period that the chip may take outside
the block. An input budget is the latest arrival at the block's pin, and
an output budget is the time that the chip needs after the pin, both
counted from the mean arrival of the port's clock at the block's
registers, with a minimum of 0. The block meets them with the driver and
load below, so a chip whose registers are clocked at the block's mean
insertion has exactly these budgets.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Ports
     - Clock
     - ``func``, ``capture``, ``mbist``, ``tap`` (ns)
     - ``shift`` (ns)
   * - ``smp_valid``, ``smp_i``, ``smp_q`` (inputs)
     - ``clk``
     - 3.5
     - 16
   * - AXI4-Lite inputs and outputs
     - ``s_axi_aclk``
     - 9.5
     - 16
   * - ``irq`` (output)
     - ``s_axi_aclk``
     - 4.3
     - 16
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``
     - ``jtag_tck``
     - 25
     - 25
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 16
     - 16

``jtag_tdo`` changes on the falling edge of ``jtag_tck`` and its budget
counts from that edge. Every input is assumed driven by an sg13g2_buf_4
and every output loaded with 20 fF. No path runs combinationally from an
AXI input to an AXI output, and every READY is a register.

Timing exceptions
-----------------

The block's constraints hold the exceptions below, each with its reason.
A chip that times the block flat, from ``aisrx.v`` and its SPEF, must carry
all of them in the modes named. The abstracts already contain the effect of
those inside the block, so a chip that times through them carries the case
analysis on the mode pins and the bounds on the reset inputs, on its own
paths to those pins.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Exception
     - Modes
     - Reason
   * - ``set_case_analysis 0`` on ``scan_mode`` and ``scan_en``
     - ``func``, ``mbist``, ``tap``
     - Scan logic is off. ``scan_en`` is also 0 in ``capture``.
   * - ``set_case_analysis 1`` on ``scan_mode``
     - ``shift``, ``capture``
     - Scan mode, with the reset synchronizers bypassed. ``scan_en`` is
       timed in ``shift``.
   * - ``set_case_analysis`` on the output pin of the register that drives
       net ``bist_active``, 0 in ``func``, 1 in ``mbist``
     - ``func``, ``mbist``
     - Selects the macros' functional or BIST ports. It is left free in
       ``tap``, so the switch between them is timed.
   * - ``set_false_path -setup -from scan_in[*]``
     - all but ``shift``
     - With ``scan_en`` low no register takes its scan input, and the
       Liberty setup check on a scan flop's SCD pin has no SCE condition.
   * - ``set_max_delay -ignore_clock_latency 8.695`` between ``jtag_tck``
       and ``clk``, both ways, with ``set_false_path -hold``
     - all (40 ns for ``clk`` in ``shift``)
     - The clocks are asynchronous. The crossings pass synchronizers or
       are qualified, and are bounded by one core period.
   * - ``set_max_delay -ignore_clock_latency`` from ``rst_n`` (one
       ``clk`` period), ``s_axi_aresetn`` (one ``s_axi_aclk`` period)
       and ``jtag_trst_n`` (half a ``jtag_tck`` period), with
       ``set_false_path -hold`` from each
     - all
     - The resets assert asynchronously and release through
       synchronizers, so removal is not a timed relation. The TAP reset
       is bounded by half a period for the falling-edge ``jtag_tdo``
       register.

The flow's own constraints also hold multicycle paths for the scan ports,
which let one constraint set repair shift paths during placement. They are
not part of any mode and the chip does not carry them.

Timing abstracts
----------------

Each abstract models the block at one mode and one corner, as seen from its
pins. It holds the setup and hold of every timed input against its clock,
the clock-to-output of every output as a table over the load, and the
insertion of each clock as a clock tree path. Its arcs start at the block's
pins, because the views are written without the SDC's driving cell, and
the chip's own driver is timed as the cell before the pin. The abstracts
carry no clock uncertainty, so the chip's constraints add their own.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Chip mode
     - Abstract and conditions
   * - functional
     - ``aisrx_func_CORNER.lib``, with ``scan_mode`` and ``scan_en`` at 0.
   * - scan shift
     - ``aisrx_shift_CORNER.lib``, with ``scan_mode`` at 1, ``clk`` and
       ``s_axi_aclk`` at 40 ns in phase.
   * - scan capture
     - ``aisrx_capture_CORNER.lib``, with ``scan_mode`` at 1 and
       ``scan_en`` at 0.
   * - MBIST
     - ``aisrx_mbist_CORNER.lib``, with ``scan_mode`` and ``scan_en`` at
       0 while the sequencer runs the macros through their BIST ports.
   * - TAP access
     - ``aisrx_tap_CORNER.lib``, with ``scan_mode`` and ``scan_en`` at 0.

Load one abstract, of one mode and one corner, in a session. With several
corners loaded at once, OpenSTA gives every corner the slow corner's
clock-to-output, which hides hold misses at the chip. Time the chip with
propagated clocks. With ideal clocks OpenSTA moves each check of the block
by the block's own insertion, which does not describe the routed chip.
Take setup from the slow abstract and hold from the fast one.

The abstracts carry the block's 5% on-chip variation on every arc, so the
chip must not derate the block's instance again. ``write_timing_model``
leaves the variation out of the setup and hold arcs of the inputs, and the
hand-off build puts it back on each arc from the block's own timing.

The reset inputs are bound by ``set_max_delay -ignore_clock_latency`` from
the pin to every register that they reach, and their setup arcs carry that
bound.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Arcs against
     - Bound from the pin
   * - ``rst_n``
     - ``clk``, and ``jtag_tck`` in ``shift`` and ``capture``
     - one core period, 8.695 ns (40 ns in ``shift``)
   * - ``s_axi_aresetn``
     - ``s_axi_aclk``
     - one AXI period, 17.39 ns (40 ns in ``shift``)
   * - ``jtag_trst_n``
     - rising and falling edge of ``jtag_tck``
     - half a TCK period, 25 ns

``write_timing_model`` refers every setup arc to the clock at the block's
pin and takes the block's clock insertion off it, although the bound never
counts that insertion. The hand-off build therefore puts the insertion back
on each reset arc, at each clock edge, from the block's own timing with
every register searched. Under the views' own constraints a reset arc gives
the chip the block's own slack. A chip that times its reset drivers against
a propagated clock without the bound finds the reset arcs pessimistic by
the block's insertion, about 2.0 ns at ``clk`` and ``s_axi_aclk`` and
0.4 ns at ``jtag_tck`` at slow. The resets have no hold arcs, since their
removal is not a timed relation.

``make check-abstracts`` compares every abstract at slow and fast with the
block's own timing on its netlist and SPEF, port by port and clock by
clock, and fails on a difference above 20 ps. For a reset it compares the
worst slack under the mode's own constraints at each clock edge, with every
register that the reset reaches searched.

Spare cells
-----------

The block carries groups of spare cells for a change in metal alone: four
inverters, two NAND2, two NOR2, a MUX2, a buffer and a scan flip-flop with
reset in each, with their tie cells, on a regular grid over the logic
between the macros. Their inputs are tied and their outputs unconnected,
so they draw only leakage. The spare flip-flops have their clock tied low
and are neither on the clock tree nor on a scan chain. The netlist names
every spare ``spare_N_*``, with N the group, and the tester description
lists each group with its cells and place, generated from the final
database. The specification's section on spare cells gives the mix and
how a change of a reset value, a decode gate or an added register uses it.
A chip that reads the block's netlist sees these cells unloaded by
design, so the chip's own checks of unloaded outputs must pass over
``spare_*``.

Release 1.3
-----------

Release 1.3 changes only the reset value of WINDOW_PHASE, from 165 to 218,
the middle of the range in which messages at the window's edges decode
(specification, Window timing). The change is made in metal alone on the
base layers of release 1.2 with spare cells (specification, Spare cells).
No cell is added, removed, resized or moved, only Metal1 to Metal3, Via1
and Via2 change, and Metal4, Metal5 and TopMetal1 are those of release 1.2.
The RTL of release 1.3 is that of release 1.2 with the new reset value,
and its synthesis is the equivalence reference of the changed database.
The sign-off configuration ``aisrx-window-eco`` holds the changed database
to the limits of release 1.2 and keeps release 1.2's ports, pins, outline,
placement, base layers and clock tree.

ID and the TAP IDCODE are the same in both releases. Software tells them
apart by reading WINDOW_PHASE after a core reset and before its first write
to it, which returns 165 on release 1.2 and 218 on release 1.3. Software
that writes WINDOW_PHASE before SLOT_REF after every core reset, as the
documents of release 1.2 advise, works on both. Software that keeps the reset phase sees its
windows and WINDOW_DONE 53 channel samples (1.06 ms) later against its slot
grid on release 1.3 than on release 1.2.

The hand-off build writes the GDS, the netlist, the SPEF of each corner,
the Liberty abstracts and the SDC again from the changed database. The LEF
is unchanged, because no pin moves and its obstructions cover Metal1 to
TopMetal1 over the whole block. The spare cells that the change uses keep
their ``spare_N_*`` names. The tester description lists them under
``used`` in their group, beside the cells still unused, and a group left
whole has no used cells. The chains, their order and the TAP are as in
release 1.2.

Release 1.4
-----------

Release 1.4 is a new database of the same block, that of run signoff-14
at commit ``37a4f9c``. Its ports, pin names, pin
order, outline, supply taps, register map, ID and TAP IDCODE are those of
release 1.3, and WINDOW_PHASE resets to 218 as in release 1.3. Every layer
is made again from the RTL, so the GDS, the LEF's pin shapes, the netlist,
the SPEF, the abstracts and the tester description all change and must be
taken together from one hand-off. The scan chains keep their count, their
ports and their lengths within one register, but their order follows the
new placement, and the tester description gives it. The insertion delays
that the chip balances against come from the new abstracts.

Release 1.5
-----------

Release 1.5 is a new database of the same block, that of run signoff-15,
laid out from commit ``6bf1ee1``. Its ports, pin names, pin order, outline, supply
taps, register map, ID and TAP IDCODE are those of release 1.4. As in
release 1.4, every layer is made again from the RTL and the hand-off is
taken together, with the chain order from its tester description.

Software sees these changes:

* A search ended by clearing ENABLE or by a ring overrun no longer leaves
  the next window's search waiting. Every window closed afterwards is
  searched and raises WINDOW_DONE.
* The records of a window end with its search, so a window's search time
  no longer depends on what the previous window decoded.
* The canceller subtracts each decoded burst over its whole transmission,
  both ramps included, so a burst 15 dB weaker that overlaps a stronger
  one's ramps decodes in the next round. Each record takes longer to
  cancel, and eight of the largest records in every round of both
  channels no longer fit the window spacing (specification, Canceller).
* A start flag that lies on the first symbols of a pass is no longer lost
  when the pass's first level comes out wrong.
* MBIST_STATUS shows DONE only together with the fail bits of the run,
  also when a core reset falls just before Capture-DR.

Release 1.6
-----------

Release 1.6 is a new database of the same block, that of run signoff-16,
laid out from the RTL of commit ``80eb0f1``. Its ports, pin names, pin
order, outline, supply taps, register map, ID and TAP IDCODE are those of
release 1.5. As in release 1.5, every layer is made again from the RTL and
the hand-off is taken together, with the chain order from its tester
description.

Software sees these changes:

* A start flag that begins up to 1.0 sample before the window's first
  sample is found on the reset grid's timing phases, as the
  specification's Window timing states; release 1.5 lost about one in 14
  of those that begin 0.5 to 1.0 sample before it.
* The time stamp (message word 1) of such a message may lie before the
  window's first sample (interface, Message FIFO).

Release 1.7
-----------

Release 1.7 is a new database of the same block, that of run signoff-17,
laid out from the same RTL as release 1.6 (commit ``80eb0f1``) by a flow
whose placement no longer changes from one build to the next. Its ports,
pin names, pin order, outline, supply taps, register map, ID and TAP
IDCODE are those of release 1.6, and software sees no change. Every layer
is made again, so the hand-off is taken together, with the chain order
from its tester description and the insertion delays from its abstracts.

Test access
-----------

The production test chapter gives the tester the scan chains, the pin
settings of the scan and MBIST modes and the TAP instructions. The chip
must bring every scan, JTAG and mode pin of the block to the tester, or
mux it there in test mode, with the budgets above.

What the block does not check
-----------------------------

The block's sign-off and checks stop at its pins and taps. The following
belong to the chip:

* Alignment of ``clk`` and ``s_axi_aclk`` at the block's pins, and the
  divider that makes ``s_axi_aclk``.
* Timing from the chip's registers to the block's pins and back, against
  the budgets above, with the chip's own clock insertion.
* Antenna rules on nets that cross the block's edge, since the LEF has no
  antenna areas.
* The TopMetal2 grid over the block, its vias onto the taps, and the drop
  and current density from the chip's supply to the taps.
* Density and fill of TopMetal2 over the block, and the DRC of the chip's
  shapes against the block's. The block's own DRC runs the kit's main
  rules without its extra rules.
* Crosstalk between the chip's TopMetal2 wires and the block's signals
  below. No signal-integrity analysis is run on the block.
* The values of ``scan_mode`` and ``scan_en`` in each mode of the chip,
  which the block's modes assume and cannot enforce.
* The sequence of the three resets that the chip's reset control
  produces. The testbench asserts each reset alone, in mid-traffic, and
  does not run the chip's sequence.
