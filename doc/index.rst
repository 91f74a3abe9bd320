==========
Eigg-AISRX
==========

Eigg-AISRX is a multi-hypothesis AIS burst receiver block in IHP SG13G2. It
takes 200 ksps complex baseband from the payload DDC, searches both AIS
channels with parallel Viterbi lanes, cancels each decoded burst and
searches again, and reports the messages through a FIFO read over
AXI4-Lite. It runs at 115 MHz with about 53,000 cells and twelve SRAM
macros, and is implemented flat with OpenROAD-flow-scripts.

The interface chapter specifies the ports, registers, message format and
the behaviour at resets and wherever requests meet, and the testbench is
written from it. The specification gives the units, memories, timing,
clocking, floorplan, power grid and test. The integration chapter gives
the chip what it needs to place, supply, clock and time the block, and the
production test chapter gives the tester the scan chains, the test modes
and the TAP. The design review records the faults found in the plan and
what covers each.

.. contents::
   :depth: 1
   :local:

.. include:: interface.rst

.. include:: specification.rst

.. include:: integration.rst

.. include:: tester.rst

.. include:: design_review.rst
