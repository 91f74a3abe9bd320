Utilisation against the netlist of RTL freeze
=============================================

The outline is sized for 52% utilization at RTL freeze, at about 1.3 to 1 (specification, Floorplan).
The utilisation check used to hold the floorplan's present fill to 52% +- 1, and release 1.1 failed it at 53.82%. That
fill is the frozen outline holding the netlist after the changes made since freeze (README, RTL freeze),
so the check judged a quantity that the requirement does not state.

Fix
---

The check now judges the outline against the frozen netlist. ``make frozen-area`` takes the RTL of commit
``8c8ec75`` out of the repository with ``git archive``, synthesizes it with the flow's own synthesis stage
in the variant ``frozen``, and counts the netlist as the floorplan stage does (standard cells without
synthesis buffers, the growth of every register outside the TCK domain to ``sg13g2_sdfrbpq_1``, and
macros). It writes ``scripts/frozen_area.txt``, which is committed. Run once, it gave the specification's
figures exactly:

.. code-block:: text

    frozen netlist of 8c8ec75: cells 726576 um2, scan growth 92055 um2 for 6342 registers, macros 857586 um2

``scripts/check_utilisation.tcl`` reads the core from the database. The outline rounds the width up to
whole sites (0.48 um) and the height up to whole rows (3.78 um), so a core sized for the frozen area of
1,676,218 um2 at 52% holds between 3,223,496 um2 and that area plus one row of its width (7,738 um2).
The frozen netlist then fills it to between 51.88% and 52%. The aspect ratio may move from 1.3 by one
site of the width and one row of the height, 1.3 +- 0.0034. Either miss fails the check. The present
fill is printed beside it, counting every standard cell but fill and decap cells, with the macros.

Runs
----

On release 1.1's floorplan and final databases (``make check-utilisation`` with ``FLOORPLAN_ODB`` and
``LATEST_ODB`` pointed at them):

.. code-block:: text

    FIGURE floorplan_frozen_utilisation_pct 51.94 (target 52, lowest on the grid 51.88)
    FIGURE floorplan_aspect 1.2988 (target 1.3 +- 0.0034)
    PASS floorplan core sized for the frozen netlist at 51.94% (target 52%) and 1.2988:1, present fill 53.82%
    PASS latest core sized for the frozen netlist at 51.94% (target 52%) and 1.2988:1, present fill 58.54%

The check was seen to fail on bad inputs, each on the floorplan database:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Input
     - Result
   * - ``UTILISATION_TARGET_PCT=53.82``
     - FAIL, core 3,226,919 um2 against 3,114,489 to 3,122,228 um2
   * - ``ASPECT_TARGET=1.25``
     - FAIL, aspect ratio 1.2988 is not 1.25 +- 0.0033
   * - frozen cells 2% larger (741,108 um2)
     - FAIL, core 3,226,919 um2 against 3,251,442 to 3,259,180 um2
   * - no figures file
     - FAIL, no figures of the frozen netlist

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, release 1.1
     - Before
     - After
   * - judged
     - present fill 53.82%
     - frozen netlist 51.94%, 1.2988:1
   * - result
     - FAIL (52% +- 1)
     - PASS

The present fill, 53.82% at the floorplan and 58.54% on the final database, is reported as before.

Not checked: the frozen figures depend on the flow's synthesis settings, which have not changed since
commit ``8c8ec75``. A later change to them changes what ``make frozen-area`` writes, while the outline
stays as it was frozen.
