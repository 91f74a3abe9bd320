Run signoff-17b: the sign-off's memory on eight processors
==========================================================

A clean checkout of release 1.7 (commit ``dbd2a7e``) ran ``make signoff`` with its defaults on a machine with
8 processors and 24,679,748 kB of memory. Every stage, hand-off view and own check passed, and the sign-off
printed PASS up to ``goals``. Its faults check then built the benches of its six faulty copies side by side,
and the kernel's out-of-memory killer ended the sign-off's own process (python3, 6.9 to 7.7 GB resident)
while up to six C++ compilers of 2 to 5 GB each ran beside it. The log stops with no verdict, and make exits
with 2.

Causes
------

The bench compiled to one huge function. Verilator compiles each call of a task as a copy of its body, and
``run_case`` was called at 23 places and the AXI reads and writes at some 270, so the main initial block of
``tb/aisrx_tb.sv`` became one C++ function of 411,499 lines (32 MB). Verilator took 593 s to write it, and in
run signoff-17 each faulty copy's bench took 13 to 15 minutes to build. Commit ``f37db36`` runs the accesses and
the cases in one process each, started by a request, so the compiled bench holds one copy of each. Its
largest function has 79,567 lines, Verilator takes 5 s, and the whole compile, one job at a time, takes 131 s
with a largest compiler of 1.0 GB. All twelve runs print the same lines as before, but for the file's line
numbers and the run times. A comment line that begins with the word Verilator is read by Verilator as a
metacomment: the first sign-off attempt with the mended bench stopped on one (BADVLTPRAGMA) in every check
that builds the bench.

``make signoff`` ran the sign-off, the hand-off views and the own checks side by side, each at ``NUM_CORES``.
A first attempt with the new bench and that order, confined like the run below, held 20.94 GB resident after
six minutes (15.94 GB under the sign-off, 5.85 GB under the hand-off views), with the page cache squeezed to
1.42 GB at the 22.41 GB limit. It was stopped after 19 minutes. Commit ``b388523`` runs the three parts one after
another.

The run
-------

Run signoff-17b ran ``make signoff`` with no arguments in a clone whose files are those of commit ``b388523``,
in a memory cgroup limited to 24,064,000,000 bytes (22.41 GB) and a cpuset of 8 processors. Its build folder
held a second clean build of release 1.7's files (build B2 of the run record of the clean builds), whose
stages matched the hashes of these files, so only the supply feed points, the hand-off views, the sign-off and
the own checks ran. Its final database is release 1.7's, byte for byte. ``runs/memory_sampler.py`` read the
cgroup every 5 s (1,050 samples); figures are GB of 2^30 bytes.

========================== =============== ================ ==============================================
part                       time            peak resident    largest part
========================== =============== ================ ==============================================
hand-off views             05:02 to 05:09  6.50 GB          eight timing sessions
sign-off                   05:09 to 06:13  14.28 GB         at 05:30, 6.85 GB in the command's own process
sign-off, faults check     06:08 to 06:12  10.76 GB         6.69 GB own process, 4.07 GB in compilers
own checks                 06:13 to 06:25  2.60 GB          three checks at a time
========================== =============== ================ ==============================================

The cgroup's largest use, page cache included, was 16.97 GB; it never reached its limit (failure count 0)
and nothing was killed (``oom_kill 0``). The command's own process grew to 7.54 GB. ``make signoff`` took
83 minutes and exited with 0::

    PASS  faults       6 of 6 items passed, 258 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS aisrx: 31 passed; not applicable: frozen, rebuilt, levels

Every own check passed, the wire estimate and MBIST power among them. Setup is +0.044 ns and hold +0.091 ns,
as in run signoff-17; ``record`` passes against ``runs/signoff.csv``.

=================================== ================== ==================
figure                              run signoff-17     run signoff-17b
=================================== ================== ==================
sign-off threads                    12                 8
faulty copies' bench builds         13 to 15 min       1 min
faults check                        1,570 s            258 s
sign-off                            77 min             63 min
bench runs, in all                  60 s               84 s
=================================== ================== ==================

The bench runs take longer with the requests. Run one after another on an idle processor, the twelve runs took
66 to 76 s with release 1.7's bench and 77 to 87 s with this one; a handshake by named events was no faster.

Not checked
-----------

The run reused built stages; a clean checkout's layout stages were not run under the limit here. The flow's
logs of release 1.7's build at eight threads give detailed routing as their largest step, at 4.68 GB; the ECO
stage's sessions log no figure. No figure was taken on a machine of 24 GB itself, and no other thread count was
run under the limit.
