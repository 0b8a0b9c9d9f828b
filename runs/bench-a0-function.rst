Testbench, coverage and mutants of A0
=====================================

``signoff run signoff/glb.toml --only lock,design,bench,coverage,mutants`` was run on
commit 55d65a0 (the RTL after the fix of the late hits below), with 6 cores, in 5 minutes
42 seconds. Every check passed::

    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_hit_groups_per_cycle=1 bench_fills_per_fabric_cycle=1 bench_max_hit_latency_cycles=9 bench_cycles=6560

Before the fix, 4 of the 12 runs failed on late hits (design review DR1): conflict-free
hits came back up to 24 cycles after acceptance in the workload, walk_stream, core_reset
and fabric_reset runs. Two causes were found in the traces. Holes were too rare, because a
fill or a walk beat asked for one only after two cycles of waiting and the input stage then
ignored requests for seven cycles. And a bank could run out of in-flight entries after a
group was accepted, so its lookup waited in stage A. Holes are now made to the number of
fills and walk beats that wait (commit 88d551f), and the index port closes before the
credits left could fail the next three groups (commit dd1cee7).

=================================  ==========  =========
Figure                             Before      After
=================================  ==========  =========
Runs passing                       8 of 12     12 of 12
hit_groups_per_cycle               1.000       1.000
fills_per_fabric_cycle             1.000       1.000
max_hit_latency_cycles             24          9
Logic cells (synthesis)            47,859      48,667
=================================  ==========  =========

Coverage reached 831 of 831 lines and 282 of 283 branches. The branch left out is the
test-mode arm of the reset synchronizer, which no functional run takes. Mutants: 26 of 30
caught over all modules (bar 26) and 16 of 20 in control logic (bar 14). The eight
survivors of that draw are answered by better tests in later runs; until then they are
listed here: a clock gate enable stuck at 1, a walked-record free stuck at 0, the output
register's empty term stuck at 0, two terms of the hole count, one bit of the walk's
buffer register, and the bank match of the fill grant in two banks.

Later runs
----------

The testbench gained phases for the survivors above (commits df79e52, f5e01e5, c10eaf7) and for
the design review's DR10 and DR11 (e00e4c7, 907e2d2), and the RTL was frozen at
``INFLIGHT_PER_BANK`` = 11 (ad5f3c2). On that RTL and the testbench of 907e2d2 the same checks
passed with 831 of 831 lines and 283 of 283 branches covered, and 29 of 30 mutants caught over
all modules and 19 of 20 in control logic. The two survivors are a clock gate enable of bank 1
stuck at 1, which changes no value that is read, and one bit of the walk's round-robin pointer,
which changes only the order of chains, and the order is free.
