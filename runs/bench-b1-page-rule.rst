The page rule of B1 in the testbench
====================================

B0 offers line + 1 to the probes after every demand miss with the prefetch enable set. After a miss on the last line of
a 4 KB page (line bits 6 to 0 all ones) that line is the first line of the next page, which no group asked for, and B0
reads it. If the system has not mapped that page, the read gets an error response and can raise a translation fault.
B1 offers no probe for a line in another page than the demand miss that offered it.

Fix
---

``eco/b1/rtl.patch`` (commit 147b14e, unchanged since) adds ``c_page_end = &c_line[6:0]`` to ``glb_bank`` and gates
the data input of each bank's ``offer_valid`` flop with ``~c_page_end``. No register is added, and nothing else changes.
The testbench patch ``eco/b1/tb.patch`` (final form in commit bc5bead) makes the scoreboard allow no probe read from
the last line of a page, lets the memory model leave pages unmapped, answering their reads with an error and counting
them, and ends the workload run with four pages whose next pages are unmapped.

All runs below were made in the worktree at commit bc5bead with the build folder ``/var/cache/glb-build/b1rtl`` and 4
threads, after ``build/b0`` and ``build/b1`` had been emptied. The synthesis runs were made on commit 75775fe, whose
RTL patches are the same.

B0 under the B1 testbench
-------------------------

``make b1-bench-on-b0`` runs the B1 testbench on the B0 copy. Four of the twelve runs fail (``workload``, ``merge``,
``config`` and ``random,seed=2``). In the page-end phase of the workload run, each of the four pages draws a read of the
first line of its unmapped next page::

    [   8632.500 ns] workload: page of lines 093a2b380 to 093a2b3ff, last line in bank 3, next page unmapped
    [   8818.872 ns] ERROR read of line 093a2b400, which no accepted group asked for, nor as the next line with the prefetch enable set
    [   8818.872 ns] ERROR read of line 093a2b400 with ID 17 in page 1274568, which is not mapped and which no group asked for
    [   8845.500 ns] ERROR first line of the unmapped page: line 093a2b400 was read 1 times, expected 0
    ...
    FIGURE unmapped_reads 4
    [   9483.500 ns] workload: 4 reads of lines in unmapped pages
    BENCH FAIL

The other failing runs draw the same kind of read from lines of set 63 that end a page, which the B1 stimulus no longer
leaves out while the enable is set, and the ``config`` run from line 2^35 - 1, whose next line is line 0. B0 also evicts
working lines with those reads, which is why its workload shows a late hit of 47 cycles.

Figures
-------

=========================================== ===================== ==================== =====================
Figure                                      B0, B0 testbench      B0, B1 testbench     B1, B1 testbench
=========================================== ===================== ==================== =====================
runs passed                                 12 of 12              8 of 12              12 of 12
``unmapped_reads``                          not measured          4                    0
``prefetch_hit_share``                      0.023                 0.024                0.024
``hit_groups_per_cycle``                    1.000                 1.000                1.000
``fills_per_fabric_cycle``                  1.000                 1.000                1.000
``fills_four_lines_per_fabric_cycle``       1.000                 1.000                1.000
``max_hit_latency_cycles``                  9                     47                   9
workload cycles                             8,632                 9,483                9,475
=========================================== ===================== ==================== =====================

The share of B1 comes from the B1 stimulus, which also draws the lines of set 63 that end a page. 112 of 4,576 lines
asked for a first time had been read and returned by a probe (B0 testbench on B0: 105 of 4,576).

``make b1-function`` wrote ``build/b1/glb_b1_function.toml`` (the locked limits, the B1 design description, the macro
models and the goals ``bench_prefetch_hit_share >= 0.01`` and ``bench_unmapped_reads <= 0``) and ran ``signoff run
build/b1/glb_b1_function.toml --only design,bench --out build/signoff/b1-function -j 4``::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 51 s
    figures: ... bench_prefetch_hit_share=0.024 bench_unmapped_reads=0 bench_max_hit_latency_cycles=9 bench_cycles=9475

The CI step of B1 (``make b1-function B1_FUNCTION_CHECKS=design,bench,coverage``, then ``make b1-bench-b0``) took
120 s and passed, with coverage of 904 of 904 lines and 303 of 303 branches.

B0 testbench on B1
------------------

``make b1-bench-b0`` runs the B0 testbench on B0 and on B1 with the port digest and a watch of the index port that counts
the lanes on the last line of a page in groups accepted with the enable set::

    run                        B0     B1     page ends  B1 ports against B0
    test=workload              PASS   PASS   0          same
    test=conflict              PASS   PASS   0          same
    test=merge                 PASS   PASS   4          DIFFER (not judged: misses at a page end)
    test=exhaust               PASS   PASS   0          same
    test=backpressure,seed=1   PASS   PASS   0          same
    test=config                PASS   FAIL   8          DIFFER (not judged: misses at a page end)
    test=core_reset            PASS   PASS   0          same
    test=fabric_reset          PASS   PASS   0          same
    test=axi_error             PASS   FAIL   8          DIFFER (not judged: misses at a page end)
    test=random,seed=2         PASS   PASS   1          DIFFER (not judged: misses at a page end)
    test=random,seed=3         PASS   PASS   2          same (not judged: misses at a page end)
    test=walk_stream           PASS   PASS   0          same
    b1-bench-b0 PASS: 12 runs

The seven runs without such a lane give the B0 digest, cycle for cycle at every port. ``config`` and ``axi_error`` fail on
B1 in the B0 testbench's line wrap and failing-probe phases, which expect a probe across a page end.

Netlist
-------

``make b0-synth b1-synth`` gives 55,671 and 55,853 logic cells with 17,877 registers in both, and synthesis meets the
clock by its estimate with 7 and 4 ps to spare. ``make b1-cone`` finds the data input of the four ``offer_valid`` flops
changed and nothing under them on leaves other than ``c_line[6:0]`` and the old cone. For bank 0::

    u_bank0.offer_valid$_DFF_P_: D cone of 227 gates, 14 of them on leaves that the old cone does not read
      INVx1_ASAP7_75t_L _061817_ Y=_023269_ <- A=u_bank0.c_line[0]$_DFF_P_/QN
      ...
      AND2x2_ASAP7_75t_L _069853_ Y=_031618_ <- A=_031615_, B=_023286_ (INVx1_ASAP7_75t_L _061834_ of u_bank0.c_line[6]$_DFF_P_/QN)
      INVx1_ASAP7_75t_L _069854_ Y=_031619_ <- A=_031618_
      AND3x1_ASAP7_75t_L _095704_ Y=_057708_ <- A=_057706_ (logic of the old cone, 96 leaves), B=_057707_ (INVx1_ASAP7_75t_L _095703_ of u_bank0.c_prefetch$_DFF_P_/QN), C=_031619_

Banks 1, 2 and 3 need 13, 13 and 10 gates. The other difference of 182 cells is ``demand_miss`` laid out afresh.
``make b1-lint`` gives 11 warnings in B0 and in B1 and none new.

Checks seen to fail
-------------------

Each variant below was made by editing ``build/b1/rtl/glb_bank.sv`` after the copy was made, and the file was restored
and the runs repeated afterwards.

======================================== ========================================================================
Variant                                  Outcome
======================================== ========================================================================
no rule (B0)                             B1 testbench: 4 of 12 runs fail, above
rule on bits 5 to 0                      B1 testbench: ``workload`` (no probe of line 64) and ``axi_error`` fail
rule on bits 6 to 1                      B1 testbench: ``workload`` (no probe of line 127) and ``config`` (seed change) fail
rule inverted                            B1 testbench: 9 of 12 runs fail; ``b1-bench-b0``: 4 judged runs differ
unused signal added                      ``b1-lint`` fails with one new warning
B0's rule in the model's B1              two of the five new tests of the reference model fail
======================================== ========================================================================

Not covered
-----------

* Nothing was placed or routed here. The spare cells that the change uses, its timing in the routed B0 and the
  equivalence of the changed netlist with the B1 RTL belong to the B1 layout and ECO and were not run.
* Neither the B1 netlist at gate level (sign-off's gatesim), mutants on B1 nor sign-off's goals check was run. The goals
  check fails without a layout on the outline goal of the limits, so ``bench_unmapped_reads`` was read from the report
  and was not judged there.
* The unmapped pages exist only in the page-end phase of the workload run. The other runs meet page ends only through
  lines of set 63 and the error region, where the scoreboard rejects a read across the page end but no page is unmapped.
* A miss at a page end is not directed during a seed change, an invalidate or a reset.
* The whole CI was not run, only its B1 step.
