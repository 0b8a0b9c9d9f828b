Sign-off figures recorded for release 1.2
=========================================

The changes of release 1.2 moved the layouts of both revisions: the reset root now follows the
request of its synchronizer (commits a870d55 and 68e7f0d), the memory clock buffers stand on the
via stacks of both supplies (commit 1020acc), and the reset ports are timed in shift mode (commits
a9666a9 and later). ``runs/signoff.csv`` was therefore renewed before the release run, from one
build of commit 2592b81 in the project's build folder (``make gds`` and ``make b0-gds`` with
``THREADS=8``; the later commits up to the release change no input of the layout).

The sign-off groups that give the recorded figures ran with ``--record`` on each revision, side by
side with ``-j 8``: design, bench, size, placement, routing, slack, power, sdc, constrained,
exceptions, goals, ir, clocks, electrical, corners, parasitics, crossings, structure, and frozen for
B0. Coverage, mutants, gate-level simulation, equivalence, DRC and LVS were left to the release run.
Every group passed on both revisions::

    SIGNOFF PARTIAL glb (not signed off): 18 passed; not applicable: record; not run: lock, coverage, mutants, gatesim, equiv, rtl, frozen, macros, grid, antenna, drc, lvs, rebuilt, levels, faults
    SIGNOFF PARTIAL glb_b0 (not signed off): 19 passed; not applicable: record; not run: lock, coverage, mutants, gatesim, equiv, rtl, macros, grid, antenna, drc, lvs, rebuilt, levels, faults

=============================== ================= ================= ================= =================
Figure                          A0, release 1.1   A0, recorded      B0, release 1.1   B0, recorded
=============================== ================= ================= ================= =================
setup, func SS                  +46.7 ps          +38.0 ps          +94.3 ps          +53.3 ps
hold, FF                        +7.9 ps           +8.8 ps           +9.0 ps           +8.0 ps
static drop, worst rail         1.375%            1.374%            1.396%            1.376%
power of the workload           130.1 mW          130.3 mW          130.8 mW          131.0 mW
wire length                     794,754 um        800,086 um        830,872 um        836,572 um
logic cells (sign-off's count)  53,304            53,148            55,803            55,384
=============================== ================= ================= ================= =================

The drop goal of 1.65% that both configurations now carry passed on both (goals, 5 of 5 items on
A0 and 6 of 6 on B0). The crossing check passed 8 of 8 items on both, with the request of each synchronizer as a
plain flop that samples the second stage. The earlier run of these groups on the RTL of a870d55
had failed crossings and rtl only because it read the final netlist of an older layout.
