Reset ports in test mode and the bound on the models' optimism
==============================================================

In test mode each raw reset port is the D input of its own domain's reset root and of the last flop of its copy in the
other domain. The shift constraints of release 1.1 still treated the ports as in function mode, with a 1 ns bound and
no hold check, so these four flops were timed by the bound alone and their hold was never checked. The same false
path stood in the reset constraints of the views. This run gives the ports a clocked budget in shift mode, commits the
sessions behind the reset figures of the interface and the specification, times ``scan_en`` at the SE pins, and
derives the bound on the models' optimism again.

Every figure comes from the routed layouts of release 1.1 (``/var/cache/glb-build/rel-1.1``, A0 in ``glb/`` and B0 in
``b0/glb/``), which were read and never written. They carry the reset RTL of release 1.1, before commit 682e05a
raised the copies from the synchronizers' requests. The runs went to ``build/rel-1.1/a0`` and ``build/rel-1.1/b0``::

    make constraints-check CONSTRAINTS_NETLIST=<rel>/glb/final/glb.v CONSTRAINTS_SPEF=<rel>/glb/final/glb.spef
    make reset-paths RESET_PATHS_SYNTH=<rel>/glb/synth/glb.v RESET_PATHS_PLACED=<rel>/glb/place/4_place.def
    make reset-paths-routed RESET_PATHS_ROUTED=<rel>/glb/final/glb.def RESET_PATHS_SPEF=<rel>/glb/final/glb.spef
    make reset-timing RESET_TIMING_NETLIST=<rel>/glb/final/glb.v RESET_TIMING_SPEF=<rel>/glb/final/glb.spef
    make scan-enable SCAN_ENABLE_NETLIST=<rel>/glb/final/glb.v SCAN_ENABLE_SPEF=<rel>/glb/final/glb.spef
    signoff run signoff/glb.toml -D build=<rel> --only sdc,constrained,slack,exceptions --out build/signoff-a0-timing
    make views-check BUILD=build/views-a0 VIEWS_DB=build/views-a0/database/glb.odb

and likewise for B0, with each output folder set by its ``*_DIR`` variable.

Reset ports in shift mode
-------------------------

The first change gave each port the 4 ns scan budget on both clocks and removed the setup of the launch on one clock
into the other clock's flops with a false path, since the 1 ns crossing bound counted the 4 ns input delay. Sign-off's
constraint check failed it on the routed A0::

    FAIL  constrained  18 of 19 items passed, 2182 s
            fail crossings/shift: core_clk to fabric_clk: no bound on the paths to u_resets.u_core_rst_fabric.reset_stage1$_DFF_PN1_/SETN, ...

A port that loads flops of two clocks is a crossing for the launch on either clock, and sign-off wants a bound of at most
1 ns on every crossing. The committed shift constraints therefore give each port the 400 ps of the functional inputs on
both clocks, with no false path between the clocks. The launch on each clock is timed for setup and hold at the flops
of that clock, and the crossing bound covers the launch into the other clock's flops. The removal checks at the
synchronizers' set pins are left out, because the roots and copies take the port itself in test mode. Timed, they
read -31.6 ps at SS on the routed A0.

============================================= ======================== =========================================
Item                                          Release 1.1              This run
============================================= ======================== =========================================
reset port budget in shift mode               1 ns bound, no clock     400 ps on both clocks
hold of the roots and copies in shift mode    not checked              checked
crossing bound on the other clock's launch    none                     90.1 ps of slack at SS (A0)
endpoints timed by a bound alone, shift       4                        0
functional reset exceptions                   unchanged                unchanged, with their present reasons
============================================= ======================== =========================================

The layout flow reads both constraint files, so the new layouts differ in this way only: in shift mode the four D
inputs that the ports load are repaired for setup and hold against the two clocks, the synchronizers' set pins keep their
recovery check against the clocks and lose the 1 ns bound there, and nothing changes in function mode.

The constraint check passes on both routed revisions in both modes, with no endpoint timed by a bound alone. The
shift session of the routed A0 reads::

    constraints shift: 0 unconstrained endpoints (0 of them timed by a path delay bound alone and not named), 0 more named and timed by a bound alone, ...
    constraints shift PASS: every register clocked, every endpoint constrained, no path from an input to an output through no register

Sign-off's four timing checks of constraints and slack then passed on the routed A0 of release 1.1 with the committed
constraints::

    PASS  slack        42 of 42 items passed, 750 s
    PASS  constrained  19 of 19 items passed, 1859 s
    PASS  exceptions   3 of 3 items passed, 1859 s
    PASS  sdc          23 of 23 items passed, 1860 s

Reset figures
-------------

``make reset-timing`` traces each port through the netlist to the register pins that it loads, takes the root and the
copy from the data pins by their clocks and fails unless it finds exactly one of each and some set pins. The root
settling slack is timed from the root with the functional constraints at SS. The setup and hold times are timed from an
edge at the port, without derates or uncertainty, through the set arcs in function mode.

========================================== ================= =================
Figure, function mode at SS                A0                B0
========================================== ================= =================
core root settling, worst load             139.5 ps          177.2 ps
core root settling to ``idx_ready``        207.3 ps          194.6 ps
core root settling to ``res_valid``        257.2 ps          286.4 ps
fabric root settling to ``m_axi_rready``   410.6 ps          368.6 ps
fabric root settling to ``m_axi_arvalid``  414.1 ps          429.1 ps
core root clock to output                  89.0 ps           89.5 ps
reset setup time, core and fabric root     112.2, 92.8 ps    57.4, 23.2 ps
========================================== ================= =================

The hold times of every root and copy at SS and FF are in *Quartzite-GLB Interface*, section Reset timing. In test mode
the setup times are at most 48.0 ps in A0 and 25.6 ps in B0. Room left to the top in function mode, by the reset paths:

============ ================= ================= ================= =================
Port         A0 placed         A0 routed         B0 placed         B0 routed
============ ================= ================= ================= =================
core_rst_n   641.6 ps          646.0 ps          702.4 ps          714.9 ps
fabric_rst_n 655.7 ps          698.9 ps          682.4 ps          780.9 ps
============ ================= ================= ================= =================

The routed figures equal those of the release run. In shift mode the routed A0 reads a setup slack of 90.1 ps on
``core_rst_n`` and 107.5 ps on ``fabric_rst_n``, both on the crossing bound, and a hold slack of 141.8 ps and 131.7 ps.
B0 reads a setup slack of 162.9 ps and 157.8 ps and a hold slack of 82.2 ps and 62.1 ps.

The 500 ps of the block stays with the reset paths, because sign-off's timer passes no path through a set pin. The
reasons are given in *Quartzite-GLB Specification*, section Clocks and resets.

Scan enable
-----------

``make scan-enable`` lifts the case analysis on ``scan_en``, drives it with the 4 ns budget of the chains on both clocks
and times the SE pins that it finds behind the port's buffer tree: 17,059 flops and 135 clock gates through 754 buffers
in A0, and 17,873 and 151 through 795 in B0. Worst slack in ps:

================ ========== ========== ========== ==========
Pins, check      A0 SS      A0 FF      B0 SS      B0 FF
================ ========== ========== ========== ==========
flops, setup     5436.0     5663.1     5282.1     5582.1
flops, hold      156.0      83.9       155.0      81.6
gates, setup     5338.0     5628.2     5190.7     5536.8
gates, hold      316.0      171.7      288.4      161.9
================ ========== ========== ========== ==========

Bound on the models' optimism
-----------------------------

The bound returned to 1.0 ps, derived in *Quartzite-GLB Specification*, section Timing budgets, as the port net's share
of 0.5 ps, which the floorplan's limits of 10 um and 2.0 fF keep, and 0.5 ps for the model's tables. The release run of 1.1
read its worst arc at 0.1 ps optimistic in A0 and 0.3 ps in B0 in every mode and corner.

The views check was run on copies of both release databases with the bound at 1.0 ps and the shift models carrying the
reset arcs. The first shift models failed, because the flat block accepts a reset port no later than the crossing bound
allows (740.8 ps at SS in A0) while a model arc knows only the setup of its own clock (9898.2 ps)::

    views compare shift SS FAIL: core_rst_n late: block 740.8 ps, model 9898.2 ps

The top therefore gets the reset bounds of scan shift as ``glb_resets_shift.sdc``, the 500 ps bounds of function mode
with the hold check kept. With it every model comparison passed in both revisions, modes and corners:

======== ===== ======================================== ========================================
Revision Mode  Worst arc, SS / FF / TT (ps)             Reset ports, model against block, FF
======== ===== ======================================== ========================================
A0       func  -0.1 / -0.1 / -0.1                       not in the model
A0       shift -0.1 / -0.1 / -0.1                       481.4 against 860.5 ps late (core_rst_n)
B0       func  -0.1 / -0.3 / -0.3                       not in the model
B0       shift -0.1 / -0.3 / -0.3                       506.1 against 892.0 ps late (core_rst_n)
======== ===== ======================================== ========================================

::

    views compare shift SS PASS: no port arc optimistic by more than 1.0 ps of 1766

The check still fails on the delivered shift constraints, which must time every port within 0.5 ps of the block's own.
The reset ports differ at FF and TT, by 1.0 ps in A0 and up to 3.3 ps in B0::

    views compare shift FF FAIL: the delivered constraints move fabric_rst_n early by 1.0 ps
    views compare shift FF FAIL: the delivered constraints move fabric_rst_n late by 3.3 ps

The delivered file names the reference registers of the port budgets as the slow corner picks them, and the block's own
constraints pick them at each corner. Every other port agrees within 0.1 ps. The reset ports alone meet the crossing
bound, which ignores the latency of the capturing clock but not that of the reference register, so the likely cause is
the latency of the two reference registers at FF and TT. This was not confirmed, and it stands in ``signoff/pending``.
Since the target stops there, its three broken inputs were not run in this revision.

The views SDC files drop ``set_driving_cell`` before the functional and shift constraints are read, and the session that
writes a model stops when a clock port has a slew at its pin. Each model is written in two sessions of its own corner and
mode (one for the full model and one for the hold arcs). Neither was changed, so the trap of a driver counted into every
arc changed no figure of the views check.

Failures seen on purpose
------------------------

The constraint check was run on the routed A0 with the release shift constraints and with only the two roots named as
timed by a bound alone. It counted the two copies::

    constraints shift: not named, timed by a path delay bound alone, slack: u_resets.u_core_rst_fabric.sync_stage2$_DFF_P_/D 759.7 ps
    constraints shift FAIL: registers_without_clock 0, unconstrained_endpoints 2, port_to_port_paths 0, untimed_exceptions 0

``make reset-timing`` stopped on its first version, which took the paths through the port from the clock, with
``0 max checks from core_rst_n to u_resets.u_core_rst.reset$_DFF_P_/D on core_clk, where one was expected``. The
views check failed on the first shift models, whose reset arcs could not carry the crossing bound (below).

Not checked
-----------

The placed A0 of the new RTL (``/var/cache/glb-build/glb/place``, copied into the build folder) passed the constraint
check in both modes, with no endpoint timed by a bound alone, and the reset paths. They leave the top 559.5 ps on
``core_rst_n`` and 685.3 ps on ``fabric_rst_n`` on the placed netlist (875.1 ps and 877.3 ps synthesized), so the core
reset keeps only 59.5 ps above its 500 ps, against 141.6 ps on the placed A0 of release 1.1. In shift mode the placed
netlist reads a setup slack of 235.0 ps and 356.5 ps and a hold slack of 174.3 ps and 117.9 ps. On that synthesized netlist the hold of ``core_rst_n`` in shift mode reads -2.8 ps before
hold repair, so the reset paths judge that hold on a routed layout only. The tracing in ``make reset-timing`` and ``make
scan-enable`` found the same root, copy and set pins on the old and the new netlists by design, but only the old was timed.

The reset timing and the scan enable were not run on the new RTL, whose routed layouts did not exist during this run.
Sign-off was run on A0 only, for the four timing checks above. The hold of the reset ports in shift mode on a placed
netlist is printed but not judged, since it is repaired after the clock tree.
