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

The last three survivors
------------------------

The sign-off of A0 with the reset copies and the sign-off of B0 left the same three survivors,
which ``signoff run signoff/glb.toml --only bench,coverage,mutants -j 4`` at commit 276d08b
gave again::

    note: survivor 3 (all): rtl/glb_clock_gate.sv:14: u_bank1.u_c_gate.gate_enable stuck at 1
    note: survivor 16 (all): rtl/glb_reset_sync.sv:32: u_resets.u_core_rst.held stuck at 1 in 'held & ~(returned & ~acknowledge)', in the logic of u_resets.u_core_rst.held
    note: survivor 97 (control): rtl/glb_walk.sv:201: u_walk.last_buffer[1] inverted (Yosys's $dff, pin Q, bit 1 of 3)

Two of them now have tests, and the third is shown below to be equivalent to the design in every
state after a reset. Each test was run on a copy of the RTL with its mutant written in by hand,
outside the repository, where it failed, and on the RTL as it is, where it passed. The same
was done on the B0 RTL with the B0 testbench.

**Clock gate of bank 1 held on.** With the gate of stage C always open, the stage C registers
of bank 1 load in every cycle. Stage T keeps its own gated copy of the last lookup, so the line,
lanes and tag reloaded are the same, and only the entry match and the two compares with the
lookup ahead change while stage C is empty. Nothing reads them then, so no port differs. The
clock edges do: a bank that no lookup and no fill reaches loads nothing, so none of its gated
clocks may pulse. The testbench's model of the clock gate cell now counts the edges that pass
each gate, by the bank named in its instance path, and the ``conflict`` run ends with four
phases of 100 hit groups on three banks, each leaving a different bank idle. The idle bank must
count no edge and each busy bank must count some. With bank 1 idle, the design and the mutant
gave::

    [  11049.500 ns] conflict: gated clock edges by bank: 1052 0 1036 1032
    [  11049.500 ns] ERROR bank 1 had no lookup or fill, but its gated clocks pulsed 325 times

**A bit of the walk's round-robin pointer inverted.** The order of the walks is free at the
ports, but the walk picks round robin among the fill buffers whose chains are ready, starting
after the buffer picked last, and an R beat is popped into the lowest free buffer. The
``walk_stream`` run ends with a phase that uses both rules. The memory holds the read of one
line that 24 groups missed, and those of seven more lines of one group each. It returns the long
line alone while ``res_ready`` is low, so that its walk fills the result queue and stalls, and
then returns the seven lines, which take buffers 1 to 7 in the order of their return. Once
``res_ready`` rises, the seven one-record chains must be walked in that order, as they were on
the design. The mutant walked them in the order 1, 4, 7, 6, 5, 2, 3::

    [   6028.500 ns] walk_stream: seven chains walked in the order of their fill buffers
    [   6028.500 ns] walk_stream: walk 2 served the line returned 4
    [   6028.500 ns] ERROR the one-record chains were not walked round robin in the order of their fill buffers

**``held`` of the core reset synchronizer.** The mutant computes ``held`` as ``reset_stage2 |
~(returned & ~acknowledge)``, against ``reset_stage2 | (held & ~(returned & ~acknowledge))``.
The two agree whenever ``held`` is 1, so they differ only in a cycle in which ``held`` is 0 and
either ``returned`` is 0 or ``acknowledge`` is 1. No such cycle follows a clock edge at which
``reset_stage2`` was 1:

* ``held`` falls only at an edge at which ``returned`` is 1 and ``acknowledge`` is 0.
* ``returned`` then stays 1 until ``reset_stage2`` rises, and ``reset_stage2`` sets ``held`` at
  that same edge.
* ``acknowledge`` rises only after ``core_rst_n`` has been low for two ``fabric_clk`` edges and
  two ``core_clk`` edges (in test mode, two ``core_clk`` edges). ``core_rst_n`` sets
  ``reset_stage2`` at once through its asynchronous set, which stays until two edges after the
  release, so ``held`` is 1 again before ``acknowledge`` can rise.

The mutant therefore holds the same value in ``held`` and every other register, and drives the
same ports, in every state that the design reaches after its first reset. The only states it
can tell apart are those of power-on before any reset, which the specification leaves
undefined, since both resets must be asserted at power-on. No test is added for it, and it stays
listed as a survivor. Run on a copy with this mutant, all 12 runs passed, for A0 and B0 alike.

Results
~~~~~~~

``signoff run signoff/glb.toml --only bench,coverage,mutants -j 4 --out build/signoff/mut-a0``
on the testbench of commit 00b2ff9, and ``signoff run signoff/glb_b0.toml -D
build=build/mut-b0-build --only bench,coverage,mutants -j 4 --out build/signoff/mut-b0`` after
``make b0-rtl BUILD=build/mut-b0-build`` with the regenerated B0 testbench patch:

===================================== ============ ============ ============ ============
Figure                                A0 before    A0 after     B0 before    B0 after
===================================== ============ ============ ============ ============
mutants over all modules (bar 26)     28 of 30     29 of 30     28 of 30     29 of 30
mutants in control logic (bar 14)     19 of 20     20 of 20     19 of 20     20 of 20
lines covered                         851 of 851   851 of 851   100%         908 of 908
branches covered                      291 of 291   291 of 291   100%         305 of 305
bench runs passing                    12 of 12     12 of 12     12 of 12     12 of 12
===================================== ============ ============ ============ ============

The B0 figures before are those of the run record *Sign-off of B0 in the A0 floorplan*. In both
revisions the one survivor left is ``u_resets.u_core_rst.held``. The B0 testbench patch was
written again with ``make b0-bench-edit`` and ``make b0-bench-patch``, which moved only its line
numbers, and it applies without fuzz. In the simulator, ``make b0-bench BUILD=build/mut-b0-build``
passed 12 of 12 runs of the B0 testbench, and ``make b0-bench-a0`` passed with the A0 testbench
on A0 and on B0 with the enable clear, port for port alike. Both counted the gated clock edges
of the idle banks as zero.

What was not checked
~~~~~~~~~~~~~~~~~~~~

The edge count comes from the testbench's model of the clock gate cell. In a gate-level run that
takes the kit's own model of that cell, no gate is counted, and the phase says so and checks
nothing. The gate-level runs of sign-off were not made here. The walk order test rests on the
pop into the lowest free buffer, which the RTL states and the design documents do not.
