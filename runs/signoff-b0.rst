Sign-off of B0 in the A0 floorplan
==================================

B0 is the A0 RTL of commit 7f10c68 with ``eco/b0/rtl.patch`` (next-line prefetcher) and its
testbench with ``eco/b0/tb.patch``. It was built to GDS with ``make b0-gds BUILD=build/a0r3
THREADS=8`` in about 17 minutes. The floorplan stage read the A0 floorplan of the same build
folder, cut down to outline, rows, tracks, pins and the 13 macros by ``scripts/floorplan_def.py``,
and placed the same 1,861 taps and 3,504 end caps. The rest of the flow is that of A0, unchanged.
The whole sign-off command was then run with ``signoff run signoff/glb_b0.toml -D
build=build/a0r3 -j 8 --record`` in 75 minutes::

    SIGNOFF PASS glb_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first attempt at the frozen check read the A0 final database and stopped, since the
sign-off's reader takes an older database schema (0.129 against 0.139). With the A0 final DEF as
its start, the check passed pins, pin order and outline, 3 of 3.

Layout stages
-------------

Timing by the layout flow, in ps, setup at SS and hold at FF, worst of both modes. The A0 run
of ``signoff-a0-resets`` is given in brackets.

=============================== ================ ================= ========================
Stage                           core_clk setup   fabric_clk setup  hold core_clk / fabric_clk
=============================== ================ ================= ========================
clock trees, repaired           +42.7 (+43.7)    +39.6 (+32.8)     +1.3 / +0.5
global routes, repaired         +28.0 (+43.3)    +55.8 (+45.4)     +3.3 / +1.1
detailed routes, repaired       +46.8 (+64.8)    +64.8 (+53.5)     +6.0 / +6.6
final                           +46.8 (+64.8)    +64.8 (+53.5)     +6.0 / +6.6
=============================== ================ ================= ========================

Global routing ended with 9 gcell edges one track over their derated capacity, and the
detailed router with no violation. The worst core_clk path at global route lost 15 ps against
A0, and the routed figure came out 18 ps below A0's, both well inside the clock.

Sign-off figures
----------------

================================= ====================== ======================
Figure                            B0                     A0 (signoff-a0-resets)
================================= ====================== ======================
setup slack, func, SS             +57.6 ps               +58.1 ps
setup slack, shift, SS            +70.0 ps               +58.2 ps
hold slack, FF                    +4.9 ps                +3.9 ps
hold slack, SS                    +14.3 ps               +14.0 ps
clock latency, skew               218.3 ps, 27.4 ps      214.0 ps, 25.4 ps
port registers from the mean      10.1 ps                11.5 ps
slowest clock edge                44.2 ps                44.6 ps
static IR drop                    1.977% (13.8 mV)       1.968% (13.8 mV)
power of the workload             130.5 mW               129.6 mW
logic cells (synthesis)           54,758                 52,215
registers                         17,879                 17,065
utilization handed to placement   53.36%                 52.28%
cells placed, cell area           73,625, 12,081 um2     67,275, 11,353 um2
wire length                       794,021 um             752,100 um
DRC                               0                      0
coverage                          100% / 100%            100% / 100%
mutants                           93.3%, 95%             93.3%, 95%
prefetch_hit_share (workload)     0.023                  n/a
================================= ====================== ======================

B0 has 4.9% more logic cells than A0, where the plan estimated about 8%. The utilization of the
netlist handed to placement is 53.36%, under the B0 ceiling of 56% (``make b0-place`` runs the
floorplan check with that ceiling). The frozen check compares only pins, pin order and outline:
its figures of cells added (15,363) and removed (9,013) count the whole netlist, which B0
changes. The pin order of the B0 views (``make b0-views``) is identical to that of A0, row for
row.

The three surviving mutants are those of the A0 run: the clock-gate enable of bank 1 held on,
one inverted bit of the walk's ``last_buffer``, and ``held`` of the core reset synchronizer
held at 1 inside ``held & ~(returned & ~acknowledge)``. The last differs from the design only
in a state with ``held`` and ``returned`` both low after a reset has been seen, which no
sequence of resets reaches, since ``returned`` rises with the acknowledge while ``held`` is
still set and stays high until the next reset. No test has been written for it.

Own checks
----------

``make b0-signoff-own BUILD=build/a0r3 THREADS=2`` passed::

    SCAN PASS: 16 chains, 1119 to 1120 flops on core_clk, 1098 to 1098 on fabric_clk
    RESET PASS: 24 lanes in 3 groups, 16 reads, no unknown control output from 3.100 ns
    RESET CROSSING PASS: 4 copy flops each feed one plain flop of their own clock
    check: pass utilization: 53.36% (10801 um2 of cells and 13619 um2 of macros in 45766 um2), at most 56%

The reset check passed on the RTL, the synthesized and the routed netlist of B0.

What failed or was not checked
------------------------------

``make b0-views`` wrote the views, and the views check first failed on input hold: the models of
``idx_index[97]``, ``idx_index[128]`` and ``idx_tag[2]`` were 5.1 to 6.3 ps optimistic at SS
against the flat routed block::

    views compare SS FAIL: idx_index[97] early: block 125.6 ps, model 119.3 ps

The models carry no on-chip variation in their hold arcs. With those arcs raised by 5% at the
top, as the integration notes now ask, the check passed for both revisions (run record *Hand-off
views of A0 and B0*). The reset-crossing check passed on the synthesized and the routed netlist of B0.
