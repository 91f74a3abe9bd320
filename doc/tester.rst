Production test
===============

Eigg-AISRX is tested through eight full-scan chains and through an IEEE
Std 1149.1 TAP that starts memory BIST and reads its result. Every register
of the core and AXI domains is on a chain. The TAP and its TCK-domain
registers are not, and the twelve SRAM macros are tested by MBIST alone.
This chapter gives the tester the set-up of each test mode, the chains and
the TAP. The order of the cells on each chain is given only in a generated
file, which the hand-off build writes from the final database.

Scan test
---------

Pin settings
~~~~~~~~~~~~

A pattern is loaded and unloaded in shift and applied in one or more
capture cycles. Both modes hold ``scan_mode`` high, which bypasses the
reset synchronizers so that the tester drives the resets directly. Both
resets are held off for the whole test.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Pin
     - Shift
     - Capture
     - Functional use
   * - ``scan_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``clk``
     - 25 MHz (40 ns)
     - 115 MHz (8.695 ns)
     - 115 MHz
   * - ``s_axi_aclk``
     - 25 MHz, in phase with ``clk``
     - 57.5 MHz, rising edges aligned with every second ``clk`` edge
     - 57.5 MHz
   * - ``rst_n``, ``s_axi_aresetn``
     - 1
     - 1
     - functional
   * - ``jtag_trst_n``
     - 0
     - 0
     - functional
   * - ``jtag_tck``
     - 0
     - 0
     - 20 MHz at most
   * - ``scan_in[7:0]``
     - chain data
     - don't care
     - unused
   * - ``scan_out[7:0]``
     - chain data
     - 0
     - 0

The tester drives ``s_axi_aclk`` in shift as well as ``clk``, because the
AXI4-Lite slave and the ``irq`` register shift on their own clock tree.
Both clocks have their rising edges together, so no multiplexer sits on a
functional clock path. ``jtag_trst_n`` is held low so that the TAP stays in
Test-Logic-Reset and cannot request an MBIST run while the core registers
hold scan data. The other functional inputs are pattern inputs.

Port timing
~~~~~~~~~~~

``scan_in`` and ``scan_en`` are timed with a 16 ns input delay and
``scan_out`` with a 16 ns output budget, both against the mean clock
arrival at the registers. ``scan_in`` can therefore change up to 16 ns
after a rising edge of ``clk`` and is taken at the next rising edge.
``scan_out`` is strobed in the last 16 ns before a rising edge. The shift
simulation changes ``scan_in`` on the falling edge and strobes ``scan_out``
1 ns before the rising edge.

``scan_en`` is timed only in shift, with the same 16 ns input delay. It
changes within 16 ns after a rising edge, and the next rising edge follows
at least 40 ns after that edge, both when it falls after a load and when it
rises before an unload. The capture cycles between run at 115 MHz.

``scan_out`` is the AND of the chain's last cell and ``scan_en``. It is low
for the whole of capture and in functional use. Once ``scan_en`` rises, it
shows the last cell of the chain, so the first unloaded bit is strobed
before the first shift edge of the unload.

Chains
~~~~~~

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The length is the
number of scan flip-flops, which is the number of shift cycles from a cell
next to ``scan_in`` to ``scan_out``. The bit shifted in first ends up in
the cell next to ``scan_out``. The final database of the last full build
has the chains below. The generated description holds the figures of the
database that was handed off, and takes precedence over this table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 10 66

   * - Chain
     - Length
     - Lockup latches
     - Clock domains from ``scan_in``
   * - 0 to 5
     - 793
     - 0
     - 793 cells on ``clk``
   * - 6
     - 792
     - 0
     - 792 cells on ``clk``
   * - 7
     - 792
     - 2
     - 692 cells on ``clk``, ``scan_lockup_0``, 90 cells on
       ``s_axi_aclk``, ``scan_lockup_1``, 10 cells on ``clk``

A load of the longest chain takes 793 shift cycles, 31.72 us at 25 MHz.
The two shorter chains are padded by one bit at the ``scan_in`` end, and
the unload of the next pattern overlaps the load.

A chain passes between the core and AXI domains only through a lockup
latch (sg13g2_dllrq, named ``scan_lockup_*``). Its enable is the clock of
the cell before it, and it is transparent while that clock is low, so it
adds no shift cycle and holds the data for the half period in which the
other tree's clock may still arrive. The latches are listed in the
description in chain order, flagged as lockup latches and not counted in
the length.

The spare registers (``spare_N_register``, sg13g2_sdfrbpq) are on no
chain. A tie cell holds their clock, SCE and RESET_B low, so they keep 0
in every mode and are not part of any pattern. The description lists them
under ``spares``, generated from the same database, and the hand-off
build stops if a chain passes through one. A metal change that makes one
of them a functional register splices it into a chain, and the
description written afterwards gives the new order.

Every clock gate (sg13g2_slgcp) has ``scan_en`` on its SCE pin, so every
gated register shifts as if ungated, and in capture the functional enable
decides. The clock domain of a cell is the clock port that reaches its
clock pin through buffers, inverters and clock gates. Memory enables are
held low while ``scan_en`` is high, so shifting never accesses a macro.

Tester description file
-----------------------

``make handoff`` writes ``aisrx_tester.json`` into the hand-off folder,
beside the scan-inserted netlist ``aisrx.v``. The script
``scripts/tester_description.tcl`` traces each chain in the final database
from its ``scan_in`` port along the scan-data pins and lockup latch inputs,
through any repair buffers, to the scan-out gate. Its first field,
``generated_by``, names that script. Instance names are written as in the
hand-off netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Field
     - Contents
   * - ``generated_by``
     - ``scripts/tester_description.tcl``
   * - ``database``
     - The database that the file was written from.
   * - ``chains[n].scan_in``, ``scan_out``
     - Port names, ``scan_in[n]`` and ``scan_out[n]``.
   * - ``chains[n].scan_out_gate``
     - The AND gate that drives ``scan_out[n]``.
   * - ``chains[n].length``
     - Scan flip-flops on the chain, the shift cycles of a load.
   * - ``chains[n].lockup_latches``
     - Lockup latches on the chain.
   * - ``chains[n].scan_out_inverted``
     - True if an odd number of inverters lies between ``scan_in`` and
       ``scan_out``.
   * - ``chains[n].domains``
     - Flip-flops on each clock.
   * - ``chains[n].cells[i].instance``
     - Instance name, in order from ``scan_in`` to ``scan_out``.
   * - ``chains[n].cells[i].domain``
     - ``clk`` or ``s_axi_aclk``.
   * - ``chains[n].cells[i].lockup``
     - True for a lockup latch.
   * - ``chains[n].cells[i].inverted``
     - True if the cell holds the inverse of the bit applied at
       ``scan_in``.
   * - ``spares[g].group``, ``register``, ``x``, ``y``
     - Spare group g, its register and that register's place in um from
       the block's origin.
   * - ``spares[g].cells``
     - The cells of the group that are still unused, and its tie cells.
   * - ``spares[g].used``
     - The cells of the group that a metal change has put to use, empty
       in a group left whole.
   * - ``tap``
     - Instruction length and codes, data registers with their fields,
       the IDCODE value and the macro behind each MBIST fail bit.

``make check-scan`` reads this file for the order, length and domains of
the chains. It simulates the netlist written from the same database at
25 MHz with both clocks driven, shifts 1,650 cycles of random data
followed by alternating bits through all eight chains, and measures each
chain's length at ``scan_out``. Once the longest chain is full, it compares
every cell listed in the file with the bit that the file's order puts
there, in every cycle. It then pulses ``clk`` alone and ``s_axi_aclk``
alone, and each cell must shift or hold as its listed domain requires. The
check fails if the file is missing, does not name the generator, or
disagrees with the netlist in any cell. On the final database it passes
with all 6,344 cells. A copy of the file with two neighbouring cells of
chain 3 swapped fails on both cells.

TAP
---

Registers
~~~~~~~~~

The TAP follows IEEE Std 1149.1 with a 4-bit instruction register, which
captures 0b0001. Test-Logic-Reset selects IDCODE. Registers shift least
significant bit first, ``jtag_tms`` and ``jtag_tdi`` are sampled on the
rising edge of ``jtag_tck``, and ``jtag_tdo`` changes on the falling edge.
``jtag_tdo`` is 0 outside Shift-DR and Shift-IR. TCK runs at 20 MHz at
most, and the JTAG pins are timed at 25 ns both ways. There is no
boundary-scan register.

.. list-table::
   :header-rows: 1
   :widths: 18 10 10 62

   * - Instruction
     - Code
     - Length
     - Capture and update
   * - IDCODE
     - 0x1
     - 32
     - Captures 0x0A15_C001.
   * - MBIST_CTRL
     - 0x8
     - 1
     - Captures START. Update-DR loads START, except while the TAP sees
       the core in reset.
   * - MBIST_STATUS
     - 0x9
     - 16
     - Captures the MBIST status. Update-DR has no effect.
   * - BYPASS
     - 0xF
     - 1
     - Captures 0. Every code not listed also selects BYPASS.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Register
     - Bits
     - Field
   * - IDCODE
     - 31:28
     - Version, 0x0.
   * - IDCODE
     - 27:12
     - Part number, 0xA15C.
   * - IDCODE
     - 11:1
     - Manufacturer, 0x000. The chip integrator replaces it with its
       JEDEC code.
   * - IDCODE
     - 0
     - 1.
   * - MBIST_CTRL
     - 0
     - START. Writing 1 requests a run, writing 0 stops one.
   * - MBIST_STATUS
     - 0
     - DONE, the last accepted run completed.
   * - MBIST_STATUS
     - 1
     - BUSY, a run is active.
   * - MBIST_STATUS
     - 2
     - REFUSED, the receiver was enabled or searching.
   * - MBIST_STATUS
     - 3
     - CORE_IN_RESET.
   * - MBIST_STATUS
     - 4 to 9
     - FAIL of ``u_snap_a0`` to ``u_snap_a3``, ``u_snap_b0`` and
       ``u_snap_b1`` (512x32 macros).
   * - MBIST_STATUS
     - 10 to 12
     - FAIL of ``u_snap_b2``, ``u_snap_b3`` and ``u_fifo_mem`` (512x32).
   * - MBIST_STATUS
     - 13, 14
     - FAIL of ``u_surv0`` and ``u_surv1`` (512x16).
   * - MBIST_STATUS
     - 15
     - FAIL of ``u_dline`` (256x32).

The fail bits read 0 until DONE is set. Each macro is the instance
``g_macro.u_macro`` inside the wrapper named in the table. The interface
chapter gives the full behaviour of the MBIST control and status.

MBIST sequence
~~~~~~~~~~~~~~

MBIST runs with ``scan_mode`` and ``scan_en`` low, ``rst_n`` and
``s_axi_aresetn`` high after a core reset, ``clk`` at 115 MHz and
``s_axi_aclk`` at 57.5 MHz. A run is refused while the receiver is enabled,
and CTRL.ENABLE is 0 after the core reset. The sequence below starts the
run, waits for it in Run-Test/Idle and reads the result. Each step is
counted in TCK cycles, with ``jtag_tms`` listed in order.

.. list-table::
   :header-rows: 1
   :widths: 26 46 10 18

   * - Step
     - ``jtag_tms``, ``jtag_tdi``
     - Cycles
     - ``jtag_tdo``
   * - TAP reset
     - ``jtag_trst_n`` pulsed low, then TMS 1 for 5 cycles and 0 once to
       Run-Test/Idle
     - 6
     -
   * - Read IDCODE
     - TMS 1, 0, 0, then 32 shift cycles with TMS 1 on the last, then 1, 0
     - 37
     - 0x0A15_C001
   * - Select MBIST_CTRL
     - TMS 1, 1, 0, 0, then 4 shift cycles with TDI 0, 0, 0, 1 and TMS 1
       on the last, then 1, 0
     - 10
     - 1, 0, 0, 0
   * - Write START
     - TMS 1, 0, 0, one shift cycle with TDI 1 and TMS 1, then 1, 0
     - 6
     -
   * - Select MBIST_STATUS
     - As for MBIST_CTRL, with TDI 1, 0, 0, 1
     - 10
     - 1, 0, 0, 0
   * - Wait
     - TMS 0 in Run-Test/Idle
     - 2,000
     -
   * - Read MBIST_STATUS
     - TMS 1, 0, 0, then 16 shift cycles with TMS 1 on the last, then 1, 0
     - 21
     - 0x0001 when every macro passes
   * - Total
     -
     - 2,090
     -

The run takes 10,264 cycles of ``clk``, as measured in the testbench on the
final netlist, which is 89.3 us at 115 MHz. With the request and DONE
crossing between the clocks, DONE reaches the TAP about 1,790 TCK cycles
after the Update-DR that writes START. The 2,000 cycles of the wait at
20 MHz (100 us) leave about 12% of margin. A simulation of this sequence
on the RTL read DONE from a wait of 1,775 cycles on, and still read BUSY
at 1,770. At a slower TCK the wait is kept at 100 us or more. Instead of a
fixed wait, the tester can repeat one-bit scans of MBIST_STATUS until DONE
(bit 0) is 1, at 6 TCK cycles a scan.

A failing macro m sets bit 4 + m beside DONE, so a failure of ``u_dline``
alone reads 0x8001. BUSY still set at the read means that
the wait was too short, and REFUSED means that the receiver was enabled.
The end of the run empties the FIFO and clears SLOT_VALID, and the macros
hold zeros after a run that passed.
