Four-state reset from an unknown start
======================================

The requirement asks for a four-state simulation in which no control output is unknown after reset. The reset check
(``tb/reset/glb_reset_tb.sv``) had started the six handshake flops of each direction (request, pending, two copy flops
and two return flops) at a random 0 or 1 and every other flop unknown. That start was chosen for A1 and B2, whose
return-to-zero request ``(request & stage2) | (!acknowledge & (request | stage2 | pending))`` keeps an unknown value
while the acknowledge is unknown, even with the second stage set. It hid that A1 and B2 fail the check as the
requirement states it. The request of A0, B0 and B1 (``stage2 | (request & ~acknowledge)``) is set by the second stage
alone, so their loop becomes known during the reset.

Commit 87211c8 made ``make reset-check`` start every flop unknown. The run fails when a handshake flop reads known at
3 ns, although none was forced, when a domain is never armed, or when ``idx_ready`` is not high 200 core cycles after
the last release. It tracks ``idx_ready``, ``res_valid``, ``res_error``, ``m_axi_arvalid`` and ``m_axi_rready`` one by
one and ends with those still unknown. The random start is kept as ``make reset-check-known-start``, and the runs from
every start state as ``make reset-check-states``. ``make reset-check-unknown-miss`` passes only when the unknown start
fails with all five outputs unknown to the end of the run. A1 and B2 run it in their own checks and in CI in place of
``make reset-check``. A metal-only stepping cannot give the loop a reset, since no spare flop has one, so the miss is
listed (``signoff/pending``, README).

Runs
----

All runs used ``THREADS=4``. A0 ran on its RTL and on the synthesized, placed and final netlists of a build of commit
7ae70a3, whose GDS equalled the released digests, A1 on its RTL, its synthesized netlist and the final netlist of its ECO on that build, and B2 on its RTL and
synthesized netlist. B0 and B1 ran on their RTL.

========================================= ========================================================= ==========
Run                                       Result                                                    Time
========================================= ========================================================= ==========
A0 ``make reset-check``                   RESET PASS on RTL, synthesized, placed and final, from    17 s, 22 s
                                          an unknown start, no unknown control output from
                                          4.769 ns; STATES PASS
A0 ``make reset-check-unknown-miss``      fails on all three, "it did not fail as it must"          4 s
A0 ``make reset-check-variants``          2 variants caught                                         2 s
A1 and B2 ``make reset-check`` (RTL and   RESET FAIL, all five outputs unknown from 4.600 ns        7 s, 6 s
synthesized)                              (4.769 ns for the fabric pair) to the end at 228.5 ns
A1 ``make reset-check-known-start``,      RESET PASS, STATES PASS 512 starts, miss caught, on       36 s
``reset-check-states`` and                RTL, synthesized and final netlists
``reset-check-unknown-miss``
B2 the same on RTL and synthesized        the same results                                          17 s
B0 and B1 RTL, unknown start              RESET PASS                                                3 s, 2 s
B0 and B1 ``make reset-check`` on RTL,    RESET PASS from an unknown start, no unknown control      11 s, 10 s
synthesized and final netlists of the     output from 4.769 ns; STATES PASS 256 starts
release run of 1.5, in its folder after
the run
========================================= ========================================================= ==========

The first errors of the miss, the same on every stage of A1 and B2::

    ERROR: tb/reset/glb_reset_tb.sv:116: reset: unknown control output at 4.600 ns: idx_ready res_valid res_error
    ...
    RESET FAIL: idx_ready res_valid res_error m_axi_arvalid m_axi_rready unknown to the end of the run at 228.500 ns, 3 errors

Two bad inputs were run once on A0's RTL, in copies that were not kept: with arming removed, the run failed with
"control outputs never checked", and with every handshake flop started at a known value the run failed with "handshake
flops known at 3.000 ns although none was forced".

The own checks of the release run of 1.5 ran the three targets of A1 and B2 on their RTL, synthesized and final
netlists, with the results above (*Sign-off of release 1.5*).
