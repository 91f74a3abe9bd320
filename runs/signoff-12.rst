Run signoff-12
==============

The release 1.3 pass. WINDOW_PHASE's reset value changes from 165 to 218 in metal alone, on the spare cells
of the base of release 1.2 (design review C12). A clean clone at commit ``40fbcb0`` was placed beside the
locked limits, its build folder holding the base of run rebuild-1.2, whose stage hashes are those of this
commit. ``make signoff NUM_CORES=12 SIGNOFF_CORES=7 SIGNOFF_ARGS=--record`` ran the patched RTL's synthesis, the
window ECO stage, and then both configurations side by side, each with its hand-off views and the project's own
checks: ``aisrx`` on the base and ``aisrx-window-eco`` on the changed database.

Base
----

The ECO stage compared the base with ``eco/base.sha256`` before it started, and it matched::

    1a9b608f8f67c5e53e2729e176b4b25cd7a4952097449f809ee680a72fe99845  build/aisrx/final.odb
    681771fb8a165205b101dafa5e386cde0e4f4ff9208eeb7b20a628ccfce1d66e  build/aisrx/final.gds

These are the hashes of the base built again in run rebuild-1.2, which passed ``signoff run signoff/aisrx.toml``
with 31 checks before the change was made on it. Release 1.2's own files of run signoff-11 were lost with the
old machine, so its hashes are not known and its figures differ from this base's (run record of rebuild-1.2).

The change
----------

The edit finds the register's eleven flops by their register name and checks each one's reset value in its
name against 165. It then finds the timed core reset from the reset synchronizer's ``hold2`` register: the
first gate after it is ``scan_mode ? rst_n : (stage2 | hold2)``, which it proves by evaluating the gate's cone
from the Liberty functions at every value of ``stage2``, ``hold2`` and the reset pin. Below that gate the
buffer tree has 40 leaf nets. The free spares are the dont_touch cells whose inputs all sit on tie cells and
whose outputs have no load, grouped by nearness. There are 560 of them in 56 groups.

Each changed bit gets a spare gate between its data logic and its flop. The flop keeps its net, and with it the
wire at its D pin, and the old data logic drives a new net:

.. list-table::
   :header-rows: 1
   :widths: 8 12 50 30

   * - Bit
     - Reset
     - Spare cells
     - Group (um)
   * - 0
     - 1 to 0
     - ``spare_49_nand_1``, ``spare_49_inverter_3``: D = NOT NAND2(data, reset)
     - 296.9, 1207.7
   * - 1
     - 0 to 1
     - ``spare_49_nand_0``, ``spare_49_inverter_2``: D = NAND2(NOT data, reset)
     - 296.9, 1207.7
   * - 2
     - 1 to 0
     - ``spare_48_mux``: S the reset, A1 the data, A0 on its tie-low
     - 122.2, 1207.7
   * - 3
     - 0 to 1
     - ``spare_48_nand_1``, ``spare_48_inverter_3``
     - 122.2, 1207.7
   * - 4
     - 0 to 1
     - ``spare_48_nand_0``, ``spare_48_inverter_2``
     - 122.2, 1207.7
   * - 5
     - 1 to 0
     - ``spare_38_mux``
     - 296.9, 1018.7
   * - 6
     - 0 to 1
     - ``spare_50_nand_1``, ``spare_50_inverter_3``
     - 485.0, 1203.9
   * - reset
     -
     - ``spare_49_inverter_1`` on leaf ``net3137``, which is active high and had 7 loads, now 8
     - 296.9, 1207.7

Thirteen spare cells in four groups are used; 52 groups are left whole. No cell is left without a load.

The first attempt gave bit 0 the group's MUX2, ``spare_49_mux``. The router could not reach its output pin
without a short to the neighbouring tie cell ``spare_49_tie_held`` on Metal1, so the stage left that MUX2 out
and made the edit again.

Routing
-------

The touched nets lose their wires. In a scratch session read from the edited DEF, every other net becomes a
special net, with its shapes (the patches that odb's path iterator leaves out are read from the DEF) as
special wires, so the router can neither move nor reroute it. The touched nets are routed on Metal1 to Metal3
with ``-min_access_points 6``, and their wires are copied back into the database op by op.

.. list-table::
   :header-rows: 1
   :widths: 18 16 14 52

   * - Attempt, run
     - Released
     - Violations
     - Note
   * - 1, 1
     - none
     - 3
     - ``cfg_window_phase[5]`` (Metal2 and Metal3 only) and ``net6448`` (a scan enable net with Metal4) in
       spacing violations at bit 3's D pin; the short at ``spare_49_mux``
   * - 1, 2
     - ``cfg_window_phase[5]``
     - 1
     - the short at ``spare_49_mux`` stays; ``spare_49_mux`` is left out
   * - 2, 1
     - ``cfg_window_phase[5]``
     - 0
     - bit 0 on ``spare_49_nand_1`` and ``spare_49_inverter_3``

Nets routed again (29): the seven flops' nets ``_013030_``, ``_013027_``, ``_013023_``, ``_013021_``,
``_013018_``, ``_013014_``, ``_013011_``; seven new data nets and five inner nets
(``eco_window_phase_data_*``, ``eco_window_phase_inner_*``); the local reset ``eco_window_phase_reset`` and the
leaf ``net3137``; the tie nets ``spare_48_low``, ``spare_48_high``, ``spare_49_low``, ``spare_49_high``,
``spare_38_low``, ``spare_50_low`` and ``spare_50_high``; and the released neighbour ``cfg_window_phase[5]``.
Every one of them was on Metal2 and Metal3 before and is on Metal1 to Metal3 after. No wire on Metal4, Metal5 or
TopMetal1 changed.

Timing on the stage's own extraction: setup +0.084 ns and hold +0.010 ns over the block, as on the base, with
0 slew and 0 capacitance misses. The worst paths through the rewired nets have +3.657 ns of setup at slow and
+0.187 ns of hold at fast, so no hold or slew repair was needed.

Sign-off
--------

Both configurations ran side by side with seven threads each (``build/signoff-base.log`` and
``build/signoff-window-eco.log`` in the build folder; the sign-off's own logs are ``runs/signoff-12-base.log``
and ``runs/signoff-12-window-eco.log``)::

    SIGNOFF PASS aisrx: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS aisrx-window-eco: 31 passed; not applicable: rebuilt, levels, record

Every own check passed on the base. On the changed database every own check passed but the wire estimate,
``make check-rc``, which stopped before it compared anything::

    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The 13 nets that the change created had wires but no global-route guides, since the wires were copied from
the scratch session and its guides were not. A database in that state also stops the flow's own ECO stage, which
needs guides on every net it routes again. The ECO stage now writes the scratch session's guides and gives them
to every rerouted net, and stops if a routed net is left without guides (commit ``ec7e7b8``). The guides change
no wire or cell, but they change the database, so the stage and the ``aisrx-window-eco`` configuration were run
again on the same build folder, with the clone fast-forwarded to ``ec7e7b8``:
``make final FLOW_VARIANT=window-eco NUM_CORES=8`` and ``make signoff-one FLOW_VARIANT=window-eco NUM_CORES=8
SIGNOFF_ARGS=--record``.

The second pass of the ECO stage repeated the first exactly: the same attempts, the same released neighbour and
left-out MUX2, 29 nets copied, and 28 nets given the scratch session's guides (the released neighbour keeps its
own, since the router only mended its wire).

Frozen figures
--------------

Each figure counts a difference from the start database, so each is 0 on the base itself.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Goal
     - Changed database
   * - cells_added
     - at most 0
     - 0
   * - cells_removed
     - at most 0
     - 0
   * - cells_resized
     - at most 0
     - 0
   * - cells_moved
     - at most 0
     - 0
   * - nets_rerouted
     - at most 34
     - 28
   * - bench_window_phase_reset
     - 218
     - 218

The bound on rerouted nets follows from what the change can touch: at most three nets for each of the seven
bits (the flop's net, the new data net and an inner net), the reset leaf and the local reset net, and the two tie
nets of each of up to four spare groups, 31 in all, and up to three held neighbours that the router releases. The
sign-off counts 28 of the 29 nets that the stage routed again; which one it leaves out was not traced.

The keep items all pass with 0 changes: ports, pins, pin order, outline, placement, base layers (fill
included), the clock tree, and the layers Metal4, Metal5 and TopMetal1. ``make check-lef`` shows the hand-off's
LEF equal to one written the same way from the base (it fails on a copy of the base's LEF with the block's size
changed, which was tried once). The tester description lists 13 used spare cells in groups 38, 48, 49 and 50 and
52 groups left whole.

Figures against the base
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Base (``aisrx``)
     - Changed (``aisrx-window-eco``)
   * - Setup slack, slow
     - +0.084 ns
     - +0.084 ns
   * - Hold slack, fast
     - +0.062 ns
     - +0.062 ns
   * - clk insertion / skew, slow
     - 2.742 / 0.512 ns
     - 2.742 / 0.512 ns
   * - Power of the workload
     - 62.152 mW
     - 62.154 mW
   * - IR drop
     - 13.867 mV
     - 13.867 mV
   * - Cell area
     - 1,048,589 um2
     - 1,048,589 um2
   * - Wire length
     - 4,163,374 um
     - 4,166,505 um
   * - WINDOW_PHASE after reset (bench)
     - 165
     - 218

The second pass ended as the first, and ``make check-rc`` now compares 68,858 nets, the change's 13 new ones
among them, with the same medians as the base (1.006 on signal and 0.967 on clock nets at placement)::

    SIGNOFF PASS aisrx-window-eco: 31 passed; not applicable: rebuilt, levels, record
    rc correlation: PASS

Every own check passed on the changed database: four-state reset, MBIST through the TAP (10,299 cycles, and a
stuck bit in snapshot B2 raising exactly its fail bit), scan shift through the 8 chains and 6,801 cells of the
tester description, chains, clock, hold, utilisation, MBIST power (49.26 mW), the wire estimate, the ten
abstracts and the LEF. The four-state reset check's RTL run reads the frozen ``rtl/``, not the patched copy; its
netlist run reads the patched RTL's synthesis.

The SHA-256 of the changed database and its GDS::

    b517cf04dd11a8ff85f9f5f6f0cf09a677ef3906c4a5f29a00280f44f8371eeb  build/aisrx-window-eco/final.odb
    00bb284dc5036f47d4bf8238e0ccfa47d28b66fb26ab84626c92deb1cbc1b833  build/aisrx-window-eco/final.gds

Release runs
------------

``signoff run signoff/aisrx.toml --release -j 6`` and ``signoff run signoff/aisrx_window_eco.toml --release -j 6``
ran side by side on the same build folder after the recorded runs (``runs/release-1.3-base.log`` and
``runs/release-1.3-window-eco.log``)::

    SIGNOFF PASS aisrx: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS aisrx-window-eco: 32 passed; not applicable: rebuilt, levels

Not run in this pass: a rebuild of the base from an empty build folder at the release 1.3 commit (the base's
stages were run rebuild-1.2's, whose input hashes are the same), and ``make window-c12-frozen`` (run in the
record of the window-phase bench).
