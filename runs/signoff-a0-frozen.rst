Sign-off of the frozen A0
=========================

The frozen A0 RTL (commit ad5f3c2, ``INFLIGHT_PER_BANK`` = 11, outline 253.746 x 180.360 um of
core) was built from synthesis to GDS in a build folder of its own with
``make gds layout-pictures BUILD=build/frozen THREADS=8``, in 18 minutes. The whole sign-off
command was then run on it with ``signoff run signoff/glb.toml -D build=build/frozen -j 8
--record``, in 66 minutes, with the testbench of commit c10eaf7. Its verdict::

    SIGNOFF PASS glb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six items not applicable are: no frozen start (A0 is the start), no antenna rules in the
kit, no committed view to compare, no hardened block, no listed fault, and a first record.

Layout stages
-------------

Timing by the layout flow at each stage, in ps, worst of both modes. Setup is at SS and hold at
FF. The flow adds buffers on every port at the tree, and hold buffers with a margin of -1 ps at
the tree and on the global routes and +2 ps on the extracted wires.

=============================== ============== ================= ========================
Stage                           core_clk setup fabric_clk setup  hold core_clk / fabric_clk
=============================== ============== ================= ========================
placement, ideal clocks         +75.6          +325.2            not timed
clock trees                     +36.1          +45.3             +3.7 / +5.3
global routes                   +24.4          +61.9             -2.8 / -3.0 before repair
detailed routes, extracted      +33.1          +48.1             +2.6 / +4.0, then repaired
final                           +33.1          +48.1             +7.8 / +7.8
=============================== ============== ================= ========================

The detailed router ended with no violation. The insertion delay of core_clk at SS was 204.1 to
230.6 ps (skew 26.5 ps) over 14,855 flops and that of fabric_clk 186.9 to 198.1 ps (skew
11.2 ps) over 2,190 flops, by ``flow/clock_report.tcl``. The 13 memories' clock pins lie within
-12 to +5 ps of the flops' mean.

Sign-off figures
----------------

================================= ========================================
Figure                            Value
================================= ========================================
setup slack, func, SS             +44.7 ps
setup slack, shift, SS            +53.4 ps
hold slack, func and shift, FF    +6.6 ps
hold slack, SS                    +14.7 ps
clock latency, skew               216.4 ps, 24.8 ps
port registers from the mean      9.5 ps
slowest clock edge                42.8 ps at TT (limit 60)
static IR drop                    1.971% (13.8 mV), limit 2%
power of the workload             129.8 mW, of which 108.4 mW in macros
die area                          46,708 um2 (255.906 x 182.520 um)
cells placed                      71,713, cell area 11,638 um2
utilisation_pct (routed)          55.6%
wire length                       754,463 um, M2 to M7 only
DRC                               0 (69,040 markers in rules that stock blocks break too)
LVS                               pass, macros as black boxes
coverage                          100% of lines, 100% of branches
mutants                           29 of 30, 19 of 20 in control logic
================================= ========================================

The IR drop is fed from the 12 M9 pin shapes of each rail and is within 0.03 percentage points
of its limit. Its power counts the 6 mW of each data macro and the 2 mW of each register file
that the limits give, which are 108 mW of the 130 mW.

Own checks
----------

On the same build, ``make scan-check reset-check BUILD=build/frozen
SCAN_NETLIST=build/frozen/glb/final/glb.v`` passed: 16 chains, 1,060 to 1,061 flops on core_clk
and 1,093 on fabric_clk, and no unknown control output after reset on the RTL, the synthesized
netlist and the routed netlist. ``make check-floorplan BUILD=build/frozen`` passed with 52.25%
utilization of the netlist handed to placement.

What was not run
----------------

The testbench phases for the design review's DR10 and DR11 (commits e00e4c7 and 907e2d2) came
after this run. They passed in ``signoff run --only lock,design,bench,coverage,mutants`` on the
same RTL, and ``--only bench --record`` renewed the bench figures of ``runs/signoff.csv``. With
that testbench's workload, ``--only power,ir --record`` on the same layout gave 129.77 mW and
an IR drop of 1.978% (13.8 mV), both passing. The
DRC deck ran on 99 of the die's 494 windows, as the command draws them. The memories have no
layout in the kit, so DRC and LVS see them as their LEF pins. No B0 was built.
