Sign-off of A0 with the reset copies
====================================

The reset change that followed the RTL freeze (commits 4c2cf24, afe6116 and 52ffe3e, design
review DR13) was built from synthesis to GDS with ``make gds layout-pictures BUILD=build/a0r3
THREADS=8`` at commit 7f10c68, whose RTL is that of 52ffe3e, in 14 minutes. The outline, pins and
macros are those of the frozen A0. The whole sign-off command was then run on it with
``signoff run signoff/glb.toml -D build=build/a0r3 -j 8 --record`` in 70 minutes::

    SIGNOFF PASS glb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The earlier build of afe6116 had failed the crossings check, because its configuration still
described the reset synchronizers of the frozen A0. With the crossing entries of 52ffe3e (reset
copies, write pointers of three stages, the copies' returns) crossings passed 8 of 8 here.

Layout stages
-------------

Timing by the layout flow, in ps, setup at SS and hold at FF, worst of both modes.

=============================== ============== ================= ========================
Stage                           core_clk setup fabric_clk setup  hold core_clk / fabric_clk
=============================== ============== ================= ========================
clock trees, repaired           +43.7          +32.8             +3.1 / +3.3
global routes, repaired         +43.3          +45.4             -0.8 / -0.6
detailed routes, repaired       +64.8          +53.5             +5.3 / +4.0
final                           +64.8          +53.5             +5.3 / +4.0
=============================== ============== ================= ========================

Global routing ended with 16 gcell edges one track over their derated capacity, and the
detailed router with no violation.

Sign-off figures
----------------

The frozen A0 of ``signoff-a0-frozen`` is given for comparison.

================================= ====================== ======================
Figure                            This run               Frozen A0 (ad5f3c2)
================================= ====================== ======================
setup slack, func, SS             +58.1 ps               +44.7 ps
hold slack, FF                    +3.9 ps                +6.6 ps
hold slack, SS                    +14.0 ps               +14.7 ps
clock latency, skew               214.0 ps, 25.4 ps      216.4 ps, 24.8 ps
port registers from the mean      11.5 ps                9.5 ps
slowest clock edge                44.6 ps                42.8 ps
static IR drop                    1.968% (13.8 mV)       1.971%
power of the workload             129.6 mW               129.8 mW
logic cells (synthesis)           52,215                 51,579
cells placed, cell area           67,275, 11,353 um2     71,713, 11,638 um2
wire length                       752,100 um             754,463 um
DRC                               0                      0
coverage                          100% / 100%            100% / 100%
mutants                           93.3%, 95%             29 of 30, 19 of 20
================================= ====================== ======================

Two of the 30 mutants survived: the clock-gate enable of bank 1 held on, which only costs
power, and ``held`` of the core reset synchronizer held at 1 inside ``held & ~(returned &
~acknowledge)``. One of the 20 control mutants survived, an inverted bit of the walk's
``last_buffer``, as in the frozen run. The ``held`` mutant differs from the design only in a
state with ``held`` and ``returned`` both low after a reset has been seen, which no sequence of
resets reaches: ``returned`` rises with the acknowledge while ``held`` is still set and stays
high until the next reset. No test has been written for it.

Own checks
----------

``make scan-check reset-check scan-check-variants reset-check-variants reset-crossing-check
SCAN_NETLIST=build/a0r3/glb/final/glb.v BUILD=build/a0r3 THREADS=4`` passed:

::

    SCAN PASS: 16 chains, 1061 to 1062 flops on core_clk, 1098 to 1098 on fabric_clk
    RESET PASS: 24 lanes in 3 groups, 16 reads, no unknown control output from 3.100 ns
    scan-check-variants PASS: 6 broken netlists caught
    reset-check-variants PASS: 2 variants caught
    RESET CROSSING PASS: 4 copy flops each feed one plain flop of their own clock
    reset-crossing-check PASS: build/a0r3/glb/synth/glb.v, and the broken variant was caught

The reset check passed on the RTL, the synthesized and the routed netlist. ``make
check-floorplan BUILD=build/a0r3`` passed with 52.28% utilization of the netlist handed to
placement.

What was not checked
--------------------

The reset-crossing check was first run on the synthesized netlist only. It was later given the
routed netlist as well (``make reset-crossing-check BUILD=build/a0r3
SCAN_NETLIST=build/a0r3/glb/final/glb.v``), where it passed too. Hold at FF is 3.9 ps, 2.7 ps
less than in the frozen run, and it is the smallest margin of the block.
