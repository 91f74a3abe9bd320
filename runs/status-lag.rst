MBIST status across a core reset
================================

MBIST_STATUS could read DONE with no fail bit after a failing run. The TAP built the status word from
``done_sync``, its two-flop copy of the core's DONE, and from the twelve fail bits taken straight from the
collars. A core reset clears DONE and every fail bit at once. For up to three edges of ``jtag_tck`` the TAP's copy
of DONE was still 1 while the fail bits already read 0, and a Capture-DR in that time read 0x0001, which the
production test takes as a pass. The crossing's stated reason, that the fail bits are stable while done is set,
held for the core's DONE but not for the TAP's copy.

Change
------

The TAP takes the fail bits through two registers of its own (``u_tap.fail_sample``, ``u_tap.fail_held``) on
every edge while ``done_sync`` is 0 and holds them while it is 1. The edge on which ``done_sync`` rises therefore
takes the bits that the first stage sampled on the same edge as the first stage of DONE's synchronizer, so the
status word shows DONE and that run's fail bits together, and keeps them until DONE falls. A core reset that
lands between those two edges finds the bits already sampled. The lag of the status behind the core stays at up
to three TCK cycles. The crossing entry now names ``u_tap.fail_sample``, whose enable follows from the
synchronizer on ``u_mbist.done``.

Check
-----

The MBIST check's bench (``make check-mbist``, ``tests/mbist_tb.sv``) now drops ``rst_n`` 40, 10 and 75 ns ahead
of the Capture-DR edge of MBIST_STATUS after a complete run, with TCK at 20 MHz. It fails if the capture shows
DONE with fail bits other than the run's, and if the next capture in the reset reads other than 0x0008. The
check runs on the clean models and with a stuck bit in ``u_snap_b2`` (FAIL[6]). Only this bench can give a
memory a fault, so the main bench, which sees the block only at its ports, cannot show the defect.

On the RTL as it was (``scripts/check_mbist.sh rtl``):

::

    FIGURE mbist_stuck_status 0x0401
    FIGURE mbist_stuck_reset_40ns_status 0x0001
    FAIL MBIST_STATUS reads 0x0001 with the core reset 40 ns ahead of Capture-DR, 0x0401 or no DONE expected
    FIGURE mbist_stuck_reset_10ns_status 0x0001
    FAIL MBIST_STATUS reads 0x0001 with the core reset 10 ns ahead of Capture-DR, 0x0401 or no DONE expected
    FIGURE mbist_stuck_reset_75ns_status 0x0001
    FAIL MBIST_STATUS reads 0x0001 with the core reset 75 ns ahead of Capture-DR, 0x0401 or no DONE expected

After the change:

::

    FIGURE mbist_stuck_reset_40ns_status 0x0401
    FIGURE mbist_stuck_reset_10ns_status 0x0401
    FIGURE mbist_stuck_reset_75ns_status 0x0401
    PASS MBIST through the TAP, fail bits 0x040 as expected

.. list-table::
   :header-rows: 1

   * - Core reset ahead of Capture-DR
     - Capture before
     - Capture after
   * - 10 ns
     - 0x0001
     - 0x0401
   * - 40 ns
     - 0x0001
     - 0x0401
   * - 75 ns
     - 0x0001
     - 0x0401

The clean run reads 0x0001 at each point before and after, as it should.

Not covered
-----------

The check does not place a core reset in the two TCK cycles after the core's DONE rises, where the two-stage
path matters, since the bench cannot see that edge. A reset on the very edge on which both first stages sample
can still resolve differently in DONE's stage and a fail bit's stage, as for any pair of synchronized bits.
