Floorplan with one logic region
===============================

Release 1.1 missed the project's clock check at slow with extracted parasitics (clk insertion 3.084 ns, skew
1.047 ns). The records of the three attempts on that miss name two causes: the macro row of the survivor memories
and banks A2 and A3 crossed the logic, so that one lane's registers lay on both sides of it, and the tree was
balanced on an estimate that cannot see the detours round the macros. This record covers the first cause. The
macros now stand against the north, east and south edges with their pins facing the logic, so that the standard
cells form one region (specification, Floorplan). The balance step on the global route and the channel feeds have
records of their own.

Each arrangement was judged at placement and at the clock stage, and the kept one also at global route. The
trials ran in scratch build folders at six or eight threads from the synthesis of release 1.1, whose stage hash
is equal.

Arrangements
------------

.. list-table::
   :header-rows: 1
   :widths: 8 44 16 32

   * - Trial
     - Arrangement
     - Placement setup
     - Result
   * - 1
     - North row: FIFO, survivor memories 0 and 1, A0, A1 (R0). The A and B blocks stay against the east edge,
       and soft blockages cover both snapshot channels. The delay line stays an island at the west edge, mid-
       height. Each bank's collar and input registers move into its channel after global placement.
     - -0.05 ns, -0.34 ns
     - 16 units straddle the delay line: lanes 1 and 3, the canceller, the channelizer, the record store and
       MBIST lie above and below it
   * - 2
     - As 1, with each bank's exclusive fan-in cone (the write-back subtraction, 4,338 cells in all) also moved
       into its channel.
     - -3.65 ns after 70 repair steps, stopped
     - The canceller's model registers feed the cones of all eight banks, so their paths crossed the channels
   * - 3
     - As 1, with the delay line in the southwest corner facing north, and the JTAG and scan ports between it
       and the B block.
     - -0.07 ns, -0.21 ns
     - No unit straddles a row except the snapshot arbiters of the eight banks, whose memory, read and write
       enables stay outside the channel because they reach the collar through a gate
   * - 4
     - As 3, with every macro's collar and input registers moved beside its pins, and the spare cells.
     - -0.06 ns, -0.30 ns
     - As 3

The unit maps of trials 3 and 4 show each lane in one piece and only the banks' own cells in the channels. In trial
4 lane 0 lies in the southwest, lane 1 in the west, lane 2 below the survivor memories and lane 3 in the middle,
with the canceller south of the middle. Lane 3, which the survivor row split in release 1.1, has all its registers
on one side of every row.

Clock stage and global route
----------------------------

Trial 3 was taken through the clock stage of release 1.1 and the global route, trial 4 through the new clock
stage with its balance step. Figures are at slow with the 5% late derate, insertion and skew of clk::

    clock trunk: root at the centroid of 6704 clk registers, 840.1 804.8
    clock tree before repair: clk at slow, 6717 sinks, insertion 2.740, earliest 2.182, mean 2.559, skew 0.558 ns
    clock tree: u_snap_b0.rdata[22]$_DFF_PN0_/CLK 0.384 ns late on the global route

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - clk at slow
     - Release 1.1
     - Trial 3
     - Trial 4
   * - Clock stage's estimate
     - 2.982 / 0.722 ns
     - 2.740 / 0.558 ns
     - 2.722 / 0.535 ns before the step
   * - Latest pin against the median on the stage's route
     - 0.920 ns (lane 3)
     - 0.384 ns (bank B0's capture registers)
     - 
   * - Stage's global route
     - 3.24 to 3.59 / 0.83 to 1.27 ns
     - 
     - 3.439 / 1.187 ns before the step, 3.012 / 0.841 ns after it, 3.299 / 0.916 ns after repair

Trial 3's global route had no overflow, with 5,483,059 um of wire against 5,166,604 um in release 1.1 (6% more,
since every channel is entered from its west end). Its repair ended at -0.35 ns setup and -1.28 ns TNS with
-0.18 ns hold, against +0.05 ns in release 1.1. The worst endpoints are the write-data registers of banks B0 and
B3 (``u_snapshot.g_bank[4].u_arbiter.din[17]``, ``g_bank[7]...din[9]``): the write-back subtraction that feeds
them stays at the channel's mouth while its capture and write-data registers sit in the channel beside the pins.

Run signoff-8's placement
-------------------------

Run signoff-8 placed trial 4's arrangement again in its clean clone at ten threads, with setup at -0.05 ns and
-0.25 ns of TNS after placement repair. ``make unit-map-placed`` draws its unit map (``runs/placed-units.png``)
and counts each unit's registers below and above every macro row, within the row's width. Every unit but one has
them on one side of each row. The exception is the snapshot's arbiter of each bank, with 41 registers in the
channel on the bank's pins and its memory, read and write enables outside, at the channel's side of the
middle band, since they reach the collar through a gate and so are not the bank's own by the script's rule::

    macro row y 1062.2 to 1253.5, x 1183.7 to 2057.3: registers below / above
      g_lane[2]                       208      0
      g_lane[3]                        95      0
      u_canceller                     304      0
      u_snapshot                      300      0
      u_snapshot.g_bank[0]              3     41  STRADDLES
    ...
    units straddling a macro row: 8

Setup at the global route and the clock figures of the full pass are in the record of run signoff-8.

What was not run
----------------

Trials 1 to 4 were not routed in detail.
