Run rebuild-1.2
===============

Release 1.2's build folder did not survive a change of machine, so its base was built again before the
WINDOW_PHASE change was made on it. A clean clone at commit ``1664a8d`` (tag ``v1.2``, flow and sign-off of
``1fd78cc``) was placed beside the locked limits with an empty build folder. ``make final NUM_CORES=14`` ran
every stage from synthesis to the final database, and ``make signoff NUM_CORES=8`` made the hand-off views,
the sign-off and the project's own checks (``runs/rebuild-1.2.log``). It took 65 minutes to the final
database and 47 minutes for the sign-off.

The verdict is SIGNOFF PASS with 31 checks passed, every own check passing, and the record check holding
the run's 20 figures to run signoff-11's within their tolerances::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS aisrx: 31 passed; not applicable: frozen, rebuilt, levels

The figures differ from run signoff-11's from placement on, as they did between runs signoff-9 and
signoff-10, since runs repeat exactly only on one machine at one thread count.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - signoff-11
     - rebuild-1.2
   * - Setup slack, slow
     - +0.050 ns
     - +0.084 ns
   * - Hold slack, fast
     - +0.098 ns
     - +0.062 ns
   * - clk insertion / skew, slow
     - 2.808 / 0.503 ns
     - 2.742 / 0.512 ns
   * - clk insertion / skew, fast
     - 1.171 / 0.199 ns
     - 1.202 / 0.256 ns
   * - Power of the workload
     - 62.18 mW
     - 62.15 mW
   * - IR drop
     - 13.8 mV
     - 13.9 mV (1.16%)
   * - Cell area
     - 1,048,315 um2
     - 1,048,589 um2
   * - Wire length
     - 4,173,527 um
     - 4,163,374 um

The ECO stage was clean after its first round: the clock skew trim put 23 buffers in three rounds (0.786
to 0.499 ns on the stage's estimate), and the repair ended at setup +0.084 ns, hold +0.010 ns, 0 slew and 0
capacitance misses. The sign-off's extraction gives hold +0.062 ns.

The SHA-256 of the rebuilt base, which the WINDOW_PHASE change checks before it starts (``eco/base.sha256``)::

    1a9b608f8f67c5e53e2729e176b4b25cd7a4952097449f809ee680a72fe99845  build/aisrx/final.odb
    681771fb8a165205b101dafa5e386cde0e4f4ff9208eeb7b20a628ccfce1d66e  build/aisrx/final.gds

Release 1.2's own database and GDS from run signoff-11 were lost with the old machine, so their hashes are
not known. The rebuilt base is the one release 1.3 is made on, and this run's SIGNOFF PASS is what admits it.
