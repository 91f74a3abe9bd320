Estimated against extracted parasitics
======================================

The flow repairs at placement and after the clock tree on estimated wire parasitics, and sign-off times the
routed block on its own extraction. This record compares the two on the routed database of run signoff-2,
taken without the ECO stage, net by net. The estimates are made on the routed database itself, so that
each estimate and the extraction see the same pins, and sign-off's slow-corner extraction is the reference,
since the flow repairs at the slow corner and its extraction carries 12% more capacitance than the
nominal one. The comparison and its check run as::

    ODB=build/aisrx/final.odb SDC=build/flow/results/ihp-sg13g2/aisrx/base/6_final.sdc \
    SPEF=build/signoff/aisrx-full/parasitics/slow_1p08V_125C.spef OUT=build/rc-correlation \
    PROJECT_DIR=$PWD openroad -no_splash -threads 4 -exit flow/rc_correlation.tcl

The script writes three estimates as SPEF (placement with the signal and clock values of the wire file,
placement with the clock tree's Metal4 and Metal5 values, global route from the routing guides), the guided
and routed length of every net on each layer, and the clock nets. Its Python part reads the SPEF files, sums
the ground and coupling capacitance of every net, and takes the largest resistance from the driver to a
load. It fails when a median of extracted over estimated capacitance misses 1 by more than 10% for signal
or clock nets at placement, for clock nets under the clock tree's values, or for signal nets over 50 um at
global route. Of 63,241 nets, 1,341 are clock nets.

Cause
-----

The estimate was too high on most nets and far too low on a few hundred long ones. The platform's values
scaled by 1.5 put the median of extracted over estimated capacitance at 0.70 for signal nets and 0.68 for
clock nets. Per routed micron the extraction gives 0.171, 0.183, 0.173 and 0.210 fF on Metal2 to Metal5,
which is the platform's value on Metal2 to Metal4 and 2.4 times its value on Metal5. Sign-off reads every
routing layer at 0.44 ohm a micron and every via at 20 ohm a cut, where the platform has 0.6 to 2.5 ohm a
micron and 2 ohm a cut. Short nets thus carried 4.4 times the estimated resistance, mostly in their vias.

The nets that sign-off found on the failing paths detour. Of the 401 signal nets routed over 1 mm, 312 run
more than 1.5 times their Steiner length, and 422 of the 423 nets over 10 fF that read more than twice the
estimate do so. The macros block Metal1 to Metal4 and Metal5 runs east and west, so a net with pins north
and south of a macro row passes one of the 40 um channels between the macros or goes round the row's end.
The global router already takes that path, so its estimate sees these loads, and the placement estimate
does not. These nets also read 0.210 fF a routed micron against 0.179 fF on the other nets over 200 um,
as they run on Metal5 and beside parallel wires in the channels, with coupling at 56% of their capacitance
against 41%. The detour accounts for most of their excess. 8,091 signal nets (13%) are routed mainly on
another layer than their guides, which moves their capacitance by at most a quarter, since the layers differ
that little. A net made or moved after placement is rare. 376 signal nets of the routed database do not
exist at placement, and the placement estimate of the others keeps its median on the placed database.

========================================= ========= ========= ============ ================
net (driver)                              extracted placement global route routed, Steiner
========================================= ========= ========= ============ ================
_052419_ (_136541_, sg13g2_nand2_1)       370 fF    137, 96   262, 326     1,653, 527 um
_052426_ (_136548_, sg13g2_nor2_1)        382 fF    77, 54    319, 339     1,718, 296 um
cx_rd_index[6] (register output)          307 fF    73, 51    203, 262     1,286, 280 um
========================================= ========= ========= ============ ================

The estimates are in fF, with the old values and then the new ones. The first two nets have their driver at
y = 1,290 um and loads at y = 995 to 1,020 um, on either side of snapshot bank A2.

Fix
---

The wire file now holds sign-off's slow-corner values. Each layer takes its capacitance per routed micron
and 0.44 ohm a micron, each via the cut resistance that sign-off uses, and the wires before routing take
0.183 fF and 1.6 ohm a micron of Steiner length for signals and 0.149 fF and 2.6 ohm for clocks. The
capacitance is the median over all nets, and the resistance the median over nets longer than 100 um, on
which the vias weigh less. Nets over 1 mm remain at about twice the placement estimate, and the wire file
names that class. The fast corner reads these values 27% high, because one set serves both corners.

The check fails on the old values and passes on the new ones::

    median signal capacitance, placement estimate: 0.704 (off, limit 10%)
    median clock capacitance, placement estimate: 0.684 (off, limit 10%)
    median signal capacitance over 50 um, global-route estimate: 0.663 (off, limit 10%)
    median clock capacitance, clock tree's estimate: 0.698 (off, limit 10%)
    rc correlation: FAIL

    median signal capacitance, placement estimate: 0.999 (ok, limit 10%)
    median clock capacitance, placement estimate: 0.976 (ok, limit 10%)
    median signal capacitance over 50 um, global-route estimate: 0.927 (ok, limit 10%)
    median clock capacitance, clock tree's estimate: 0.947 (ok, limit 10%)
    rc correlation: PASS

Extracted over estimated capacitance, first quartile, median and third quartile, by the routed net's main
layer:

==================================== ================== ==================
class                                old values         new values
==================================== ================== ==================
placement, signal nets               0.59 0.70 0.83     0.84 1.00 1.17
placement, Metal2                    0.54 0.64 0.75     0.76 0.91 1.07
placement, Metal3                    0.66 0.77 0.89     0.94 1.09 1.27
placement, Metal4                    0.59 0.70 0.82     0.85 0.99 1.17
placement, Metal5                    0.62 0.78 0.95     0.89 1.11 1.35
placement, nets over 1 mm            1.09 1.53 2.36     1.55 2.16 3.35
placement, clock nets                0.62 0.68 0.76     0.88 0.98 1.08
clock tree's values, clock nets      0.63 0.70 0.78     0.84 0.95 1.04
global route, signal nets            0.38 0.55 0.70     0.56 0.80 1.00
global route, Metal2                 0.32 0.49 0.64     0.48 0.72 0.94
global route, Metal3                 0.41 0.57 0.70     0.61 0.84 1.03
global route, Metal4                 0.56 0.66 0.78     0.77 0.90 1.04
global route, Metal5                 0.86 1.06 1.31     0.75 0.93 1.07
global route, nets over 1 mm         0.88 1.00 1.15     0.94 1.02 1.09
global route, clock nets             0.54 0.61 0.70     0.75 0.86 0.96
==================================== ================== ==================

Extracted over estimated resistance from the driver to the farthest load:

==================================== ================== ==================
class                                old values         new values
==================================== ================== ==================
placement, signal nets               1.54 2.74 4.24     0.89 1.25 1.61
placement, nets under 10 um          3.22 4.39 5.83     0.89 1.52 1.71
placement, nets of 200 to 1000 um    0.47 0.57 0.71     0.56 0.67 0.83
clock tree's values, clock nets      1.27 1.66 2.18     1.08 1.28 1.46
global route, signal nets            1.10 1.50 2.07     0.94 0.97 1.03
==================================== ================== ==================

Limits
------

The new values lower the placement estimate of every net by 30%, the detouring nets included, so repair at
placement buffers those nets even less than before. The first net of the table now reads 96 fF at placement
for 370 fF extracted. Only the global-route estimate, on which the flow does not repair now, and the repair
on extracted parasitics after routing, which run signoff-2 skipped, see these loads.

The global-route estimate counts whole routing cells, about three times the routed length of a net under
10 um, so its median over all signal nets stays at 0.80 and only nets over 50 um are held to the limit.
Clock nets route mostly on Metal2 and Metal3, not on Metal4 and Metal5 as the clock tree's values assume.
Their capacitance agrees all the same, but their resistance reads 1.28 times the estimate. One resistance a
micron cannot fit short nets, where the vias dominate, and long ones together, so the placement estimate
reads nets of 200 to 1,000 um at 1.5 times their extracted resistance. The values come from one block and
one run and hold only as long as the floorplan keeps its macro rows and channels.
