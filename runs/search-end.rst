Search end, scheduler and record store
======================================

Two faults let the state of one window's search reach the next window. Both were seen at the block's
ports on the RTL of d9c9317 and are mended in ``rtl/scheduler.sv`` and ``rtl/record_store.sv``.

Round left open
---------------

The scheduler marks a round open when it issues the round's first pass and closes it once the round's
last pass has been post-processed. A search that ends in mid-round never issues that last pass. This
happens when ENABLE is cleared while a round of two or more passes runs, and when a pass that is not the
first of its round finds the ring has overwritten the rest of the window. The round stayed open, and the
next window's search waited in its select state for that channel to become ready. SEARCHING then stayed
high, no WINDOW_DONE came, and every later window was counted in SKIPPED until a core reset or an MBIST
run. The window close now clears ``round_open`` along with the rest of the search state, so no open round
survives however the previous search ended.

Records outliving their window
------------------------------

The record store cleared a channel's records only at the end of that channel's cancellation, and the
cancellation after a channel's last round is not run. The records of a last round, and those of a search
ended by ENABLE or by an overwritten window, stayed in the store. The next window's first cancellation of
that channel then subtracted them again at the old bursts' positions, took about 19 cycles a sample for
each, and used up slots of that round's eight. The store now holds both counts at zero and drops any
write while ``searching`` is low, so the records of every window end with its search. An MBIST run is
accepted only while no search runs, so it always finds the store empty. The model keeps a window's
records within that window's search and has no open round across windows, so it already agreed with
the mended RTL and the cases were not regenerated.

Checks
------

Both checks are in the ``collision`` run. After the collision case, whose last round decodes the two
weaker bursts, two windows are searched with HYP_COUNT 1, ROUNDS 2, FORCE_ROUNDS and DOPP_START 0x4000,
so that nothing decodes, and their SLOT_CYCLES must agree within 2,000 cycles. After the interrupted
search that the run already makes, a window with HYP_COUNT 1 and ROUNDS 1 must raise WINDOW_DONE within
100,000 cycles of its close.

On d9c9317's RTL with the new bench (``+test=collision``):

.. code-block:: text

   SLOT_CYCLES after the last round 71421, a window later 50077
   ERROR: 5831142000: SLOT_CYCLES 71421 after the last round and 50077 a window later
   ERROR: 8410341000: window after the interrupted search: no WINDOW_DONE 100000 cycles after the close
   SLOT_CYCLES after the interrupted search 50077
   run collision: 1908197 cycles, 2 errors
   BENCH FAIL

The last SLOT_CYCLES line there is the register's old value, since no window ended.

On the mended RTL (``build/signoff/function``, run ``test=collision``):

.. code-block:: text

   SLOT_CYCLES after the last round 50077, a window later 50077
   SLOT_CYCLES after the interrupted search 25389
   run collision: 1813535 cycles, 0 errors
   BENCH PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - d9c9317
     - Mended
   * - SLOT_CYCLES, first window after the collision case
     - 71,421
     - 50,077
   * - SLOT_CYCLES, second window
     - 50,077
     - 50,077
   * - WINDOW_DONE after the interrupted search
     - none in 100,000 cycles
     - after 25,389 cycles

Wall times of the twelve runs, from ``signoff run ... --only design,bench`` on d9c9317 and from the
mended RTL's run, both at two jobs on a shared machine:

=============================  ============  =======  ============  =======
run                            cycles before  wall     cycles after  wall
=============================  ============  =======  ============  =======
``test=regs``                  646,801       2.5 s    646,801       3.5 s
``test=single``                1,017,683     6.0 s    1,017,683     5.1 s
``test=delays,window_reset``   1,935,367     8.1 s    1,935,367     7.3 s
``test=collision``             1,681,961     7.1 s    1,813,535     6.3 s
``test=off_grid``              1,933,515     9.8 s    1,933,515     9.1 s
``test=fifo_overflow``         1,318,001     5.3 s    1,320,301     6.9 s
``test=resets``                582,967       3.3 s    582,967       3.6 s
``test=reset_offsets``         57,497        0.2 s    57,497        0.3 s
``test=mbist``                 70,411        0.2 s    70,411        0.4 s
``test=tap_noclk``             11,285        0.1 s    11,285        0.1 s
``test=record_store``          1,961,777     7.1 s    1,961,777     9.9 s
``test=workload``              1,941,939     9.0 s    1,941,939     10.2 s
all twelve                                   58.3 s                 62.6 s
=============================  ============  =======  ============  =======

The load of other work on the machine moves the wall times by more than the change does. The
``collision`` run gains 131,574 cycles (7.8%). The ``fifo_overflow`` run gains 2,300 cycles in the
last of its case's five windows, all of ROUNDS 1, and its checks pass as before. That window's SLOT_CYCLES
went from 28,724 to 29,944 against the model's estimate of 28,543, which the bench prints as a note
beyond its tolerance of 285 and does not fail on:

.. code-block:: text

   SLOT_CYCLES 29944, the model estimates 28543
   NOTE: 7048374000: SLOT_CYCLES 29944 differs from the model's estimate 28543 by more than 285

The likely cause is that d9c9317 kept the store full from the case's earlier windows, so the later
windows wrote no records, while every window now writes its own. The model's post-processing time may
count record writes too lightly. This was not examined further.

``signoff run signoff/aisrx.toml --only design,bench,coverage`` on the mended RTL passed design (14 of 14),
bench (17 of 17) and coverage (3 of 3, lines 97.1%, branches 95.0%), with the bench figures unchanged
(``bench_slot_cycles`` 1,546,650 and ``bench_store_slot_cycles`` 202,286).

Not checked
-----------

The bench does not make a ring overrun in mid-round, because reaching it takes about 2,000 channel
samples at the shortest spacing (over 500,000 cycles). The overrun ends its search through the same
drain state, and the same window close and ``searching`` clear mend it, but no run shows it. The mutants check was not run on the mended RTL.
