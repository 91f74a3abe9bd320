WINDOW_PHASE reset value of release 1.3, bench
==============================================

Release 1.3 changes the reset value of WINDOW_PHASE (register 0x007, byte address 0x01C) from 165 to 218
as a metal-only ECO. At 165 the window ends 4 samples short of the range that the specification derives
in Window timing, so a message with four stuffed bits is lost beyond a delay of 468.1 samples (design
review, C12). The RTL, bench, model and tests stay as release 1.2 left them. ``eco/window_phase.patch``
holds every change, and ``make eco-src`` applies it to a copy in ``build/eco/src``, which the ECO's
design description ``eco/design.json`` reads.

The patch
---------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - File
     - Change
   * - ``rtl/regs.sv``
     - ``cfg_window_phase`` resets to 218.
   * - ``model/receiver.py``
     - The reset registers, and the phase of a case with moved windows that writes none, take 218.
   * - ``model/make_cases.py``
     - A case may leave WINDOW_PHASE unwritten, and its windows then lie at the model's reset value. The new
       case ``window_edge_reset`` is one. The phase of 165 that the other cases write is their own choice
       and stays.
   * - ``tb/aisrx_tb.sv``
     - The reset table, the phase of a case that writes none, the two ``test_regs`` windows at the reset
       phase and the repeated write of the reset value take 218. The case folder comes from ``+cases``.
       The run ``window_reset`` and the test ``window_edge_reset`` are new.

Every committed case writes WINDOW_PHASE before SLOT_REF (165, and 169 in ``window_edge``), so none
depends on the reset value. The patched model regenerated all 18 cases byte for byte. Only
``window_edge_reset`` is new, and the patched model writes it into the copy.

The new run
-----------

``window_reset`` reads WINDOW_PHASE as the first access after the reset at the start. It then writes 200,
enables the receiver, presents samples at the shortest spacing and mixes eight rounds of DOPP_STEP writes,
WINDOW_PHASE reads and SAMPLE_COUNT reads. A core reset alone falls while a read of WINDOW_PHASE waits for
the core, which is answered 0. The first access after the reset ends reads WINDOW_PHASE again, with READY
checked against clk edge 3. The run prints that value and checks every register's reset state. It then
runs ``window_edge_reset`` with no WINDOW_PHASE write since the reset. That case has full-length messages
with four stuffed bits at delays of 471 samples on channel A and 470 on channel B. They end 53.8 and 54.8
samples before the end of a window at 218, and 0.8 and 1.8 samples before it at 165, where the model
needs 3.75.

The bench allows twelve runs, and release 1.2 has twelve, so the run goes after the delays run, which
already holds the window edge case: ``+test=delays +window_reset +cases=build/eco/src/tests/cases``, run
``test=delays,window_reset,cases=cases``. ``+test=window_reset`` runs it alone.

==================================== ============ ========== ==========
run                                  cycles       simulated  CPU
==================================== ============ ========== ==========
``test=delays``, release 1.2         1,479,197    13 ms      3.79 s
``test=delays,window_reset,...``     1,935,367    17 ms      4.90 s
``+test=window_reset`` alone         456,223      4 ms       1.21 s
all twelve runs, release 1.2                                 33.6 s
all twelve runs, patched                                     35.2 s
==================================== ============ ========== ==========

Results on the patched RTL
--------------------------

The ECO's configuration (``design = "eco/design.json"``) gave:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        17 of 17 items passed, 210 s
   figures: bench_window_phase_reset=218 bench_mbist_cycles=10260 bench_store_slot_cycles=2.0229e+05 ...
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 681 s

The run's own lines:

.. code-block:: text

   FIGURE window_phase_reset 218
   case window_edge_reset: 6477 samples, 1 windows, 2 messages
   SLOT_CYCLES 26411, the model estimates 26618
   run delays: 1935367 cycles, 0 errors
   BENCH PASS

Coverage is 97.07% of lines and 94.99% of branches, and the mutant check caught 26 of 30 and 18 of 20
in control logic, the same figures as run signoff-11. The survivors are 3, 4, 15 and 21 of the whole
draw, which the record of surviving mutants explains, and 90 and 94 in control logic. The six fault
patches, aimed at the copy by ``make eco-faults``, each fail their bench run on it (faults, 6 of 6 items,
632 s). Planted in ``tests/faults`` instead, with ``make eco-src`` as their build step so that the copy
is made again from the faulted sources, they pass as well (6 of 6, 745 s). The frozen configuration's
bench still passes, 17 of 17 items, with release 1.2's figures.

The same case on the frozen RTL
-------------------------------

``make window-c12-frozen`` builds the patched bench against the frozen ``rtl/`` through the sign-off's
bench check, runs ``+test=window_edge_reset`` alone and passes only if that run fails with both messages
missing. The window closes at phase 165, so neither message is decoded, the FIFO threshold event is
missing and the register check shows the old reset value:

.. code-block:: text

   ERROR: 3653038000: IRQ_STATUS 00000001, the case expects 00000003 under mask 0000000f
   SLOT_CYCLES 25707, the model estimates 26618
   ERROR: 3653386000: 0 messages read, the case expects 2
   ERROR: 3653386000: expected message 0 (a_471) not read: 00a80000 000001da 20ea129f ...
   ERROR: 3653386000: expected message 1 (b_470) not read: 80a80000 000001da 20eaf2c8 ...
   ERROR: 3653960000: window_edge_reset end: register 01c reads 000000a5, last written 000000da
   BENCH FAIL

The frozen model agrees: on the same case it decodes neither message (``0 messages, expected 2``). Its
log stays in ``build/eco/c12-frozen/run.log``. With the whole run (``+test=window_reset``) on the frozen
RTL, both first accesses read 0xa5 as well:

.. code-block:: text

   ERROR: 283000: WINDOW_PHASE in the first access after the reset is 000000a5, expected 000000da
   ERROR: 181177000: WINDOW_PHASE in the first access after the core reset is 000000a5, expected 000000da

Not run
-------

Gate simulation and every layout, logic and timing check of the ECO's configuration were not run here.
``window_edge`` still reports SLOT_CYCLES 25,707 against the model's 26,343 as a note, as in
release 1.2. The specification and the interface chapter still give 165 as the reset value.
