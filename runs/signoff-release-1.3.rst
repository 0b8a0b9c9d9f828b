Sign-off of release 1.3
=======================

Release 1.3 is commit 12b4837. It was cloned into a new folder beside the project's usual one
(``/work/rel-1.3``), so that the lock check compared the locked limits, with an empty build folder
(a link to ``/var/cache/glb-build/rel-1.3``) on a machine whose build cache had been emptied, and
one command, ``make signoff THREADS=8``, did all of the following with no step started by hand and
no other make in that folder:

* rebuilt A0 and B0 from the RTL to GDS and wrote the views of both;
* ran ``signoff run --release`` on ``signoff/glb.toml`` (from 08:09) and ``signoff/glb_b0.toml``
  (26 min later), side by side;
* ran the project's own checks of A0 and then of B0;
* laid out B1 by its ECO stage on the B0 it had just rebuilt (``b1-eco``, ``b1-eco-variant``,
  ``b1-gds`` and ``b1-views``, 22 min);
* ran ``signoff run --release`` on ``signoff/glb_b1.toml`` once the A0 sign-off had ended;
* ran the views checks of A0 and B0, the own checks of B1 and the views check of B1.

It started at 07:45:58 and ended at 12:38:50, after 292 min 52 s, with every step passed (exit
status 0). The A0 sign-off started at 08:08:59 and the B0 sign-off at 08:34:50; the B1 ECO stage
started at 10:44:30, after the own checks of A0 and B0, which run one after another, and the B1
sign-off at 11:06:51 (it ended at about 12:07). The steps that release 1.2 also ran took 178 min
here against 121 min there; this machine has 15 cores, and no other work ran on it. The own checks
of A0 and B0, which run one after another and mostly on one thread, took 130 min (08:34:50 to
10:44:30) while the two sign-offs ended at 09:15 and 09:33.

Verdicts
--------

::

    SIGNOFF PASS glb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS glb_b0: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS glb_b1: 31 passed; not applicable: antenna, levels, faults

Each compared its main figures with ``runs/signoff.csv`` and every figure equalled its recorded
value (record: 20 of 20 items on A0, 22 of 22 on B0, 22 of 22 on B1). The A0 and B0 rows are
those of the run record *Sign-off figures recorded for release 1.2*; the B1 rows come from the B1
laid out on a B0 of the same layout inputs (run record *Spare cells of B1 on the routed B0 of
release 1.1*, section On a B0 of the release 1.2 inputs). Every figure of A0 and B0 equals that of
the release run of 1.2, so the layouts were rebuilt exactly. The lock check compared the locked
limits and passed. The rebuilt check found the built pin order of each revision equal to
``doc/glb_pin_order.csv``. B0's frozen check held pins, pin order and outline to the A0 final DEF,
and B1's held base layers, ports, pins, pin order and outline to the rebuilt B0's, each with 0
changes. The figures of B1's frozen check, from its report:

::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 66

B1's hold slack at SS was +26.6 ps in both modes, as B0's, and its wire length 837,527 um against
B0's 836,572 um (+955 um), with 873,508 vias against 873,015 (+493).

Static drop against the block's share of 1.65%:

=========== ============= ========================================================
Revision    Worst drop    Where
=========== ============= ========================================================
A0          1.374%        VSS, 9.62 mV at ``u_bank1.u_tag.u_macro``
B0          1.376%        VDD, 9.63 mV at ``u_link.u_ram.u_macro``
B1          1.372%        VSS, 9.61 mV at ``u_bank1.u_tag.u_macro``
=========== ============= ========================================================

Report lines
------------

::

    A0 slack | setup/func/SS | 0.037999 ns (at least 0), res_ready to u_result.output_beat[251]$_DFFE_PP_/D
    A0 slack | output_setup/func/SS | 0.16878 ns (at least 0), u_resets.u_core_rst.reset$_DFF_P_/QN to res_data[127]
    A0 slack | hold/func/FF | 0.008751 ns (at least 0), u_input.skid_index[238]$_DFFE_PP_/QN to u_input.skid_index[231]$_DFFE_PP_/SI
    A0 slack | setup/shift/SS | 0.11229 ns (at least 0), core_rst_n to u_resets.u_core_rst_fabric.sync_stage2$_DFF_P_/D
    A0 slack | hold/shift/FF | 0.008751 ns (at least 0), u_input.skid_index[238]$_DFFE_PP_/QN to u_input.skid_index[231]$_DFFE_PP_/SI
    A0 ir | drop/VDD | 1.3554 % (at most 2), 9.49 mV at u_link.u_ram.u_macro (127.953, 116.256)
    A0 ir | drop/VSS | 1.3737 % (at most 2), 9.62 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    A0 power | total | 130.3 mW on the run test=workload, mode func, corner TT
    A0 mutants | all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    A0 mutants | control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    A0 coverage | lines | 100 % (at least 90), 842 of 842 covered
    A0 coverage | branches | 100 % (at least 90), 287 of 287 covered
    A0 lvs | shorts | 0 shorts
    A0 lvs | opens | 0 of 68172 nets open
    A0 goals | bench_hit_groups_per_cycle | 1 (at least 1)
    A0 goals | bench_fills_per_fabric_cycle | 1 (at least 1)
    A0 goals | bench_max_hit_latency_cycles | 9 (at most 10)
    A0 goals | die_area_um2 | 46708 (at most 46708)
    A0 goals | ir_drop_pct | 1.3737 (at most 1.65)
    A0 drc | gds/wires | 0 wires, vias or pins of the database are missing from the GDS
    A0 drc | gds/cells | 0 cells differ between the GDS and the database
    A0 drc | deck | ran 258 rules; markers in build/signoff/glb/drc/violations.txt
    B0 slack | setup/func/SS | 0.053294 ns (at least 0), res_ready to u_result.output_beat[15]$_DFFE_PP_/D
    B0 slack | output_setup/func/SS | 0.16315 ns (at least 0), u_resets.u_core_rst.reset$_DFF_P_/QN to idx_ready
    B0 slack | hold/func/FF | 0.008029 ns (at least 0), m_axi_rdata[111] to u_axi.u_r_fifo.g_entry[5].stored[111]$_DFF_P_/D
    B0 slack | setup/shift/SS | 0.19492 ns (at least 0), core_rst_n to u_resets.u_core_rst.reset$_DFF_P_/D
    B0 slack | hold/shift/FF | 0.008029 ns (at least 0), m_axi_rdata[111] to u_axi.u_r_fifo.g_entry[5].stored[111]$_DFF_P_/D
    B0 ir | drop/VDD | 1.3761 % (at most 2), 9.63 mV at u_link.u_ram.u_macro (127.953, 116.256)
    B0 ir | drop/VSS | 1.3754 % (at most 2), 9.63 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    B0 power | total | 131 mW on the run test=workload, mode func, corner TT
    B0 mutants | all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    B0 mutants | control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    B0 coverage | lines | 100 % (at least 90), 899 of 899 covered
    B0 coverage | branches | 100 % (at least 90), 301 of 301 covered
    B0 lvs | shorts | 0 shorts
    B0 lvs | opens | 0 of 70438 nets open
    B0 goals | bench_hit_groups_per_cycle | 1 (at least 1)
    B0 goals | bench_fills_per_fabric_cycle | 1 (at least 1)
    B0 goals | bench_max_hit_latency_cycles | 9 (at most 10)
    B0 goals | die_area_um2 | 46708 (at most 46708)
    B0 goals | bench_prefetch_hit_share | 0.023 (at least 0.01)
    B0 goals | ir_drop_pct | 1.3761 (at most 1.65)
    B0 frozen | pins | 0 changes
    B0 frozen | pin_order | 0 changes
    B0 frozen | outline | 0 changes
    B0 drc | gds/wires | 0 wires, vias or pins of the database are missing from the GDS
    B0 drc | gds/cells | 0 cells differ between the GDS and the database
    B0 drc | deck | ran 258 rules; markers in build/signoff/glb_b0/drc/violations.txt
    B1 slack | setup/func/SS | 0.052926 ns (at least 0), res_ready to u_result.output_beat[15]$_DFFE_PP_/D
    B1 slack | output_setup/func/SS | 0.16299 ns (at least 0), u_resets.u_core_rst.reset$_DFF_P_/QN to idx_ready
    B1 slack | setup/func/FF | 0.2857 ns (at least 0), res_ready to u_result.output_beat[45]$_DFFE_PP_/D
    B1 slack | hold/func/FF | 0.008029 ns (at least 0), m_axi_rdata[111] to u_axi.u_r_fifo.g_entry[5].stored[111]$_DFF_P_/D
    B1 slack | setup/shift/SS | 0.19492 ns (at least 0), core_rst_n to u_resets.u_core_rst.reset$_DFF_P_/D
    B1 slack | setup/shift/FF | 0.34547 ns (at least 0), fabric_rst_n to u_resets.u_fabric_rst.reset$_DFF_P_/D
    B1 slack | hold/shift/FF | 0.008029 ns (at least 0), m_axi_rdata[111] to u_axi.u_r_fifo.g_entry[5].stored[111]$_DFF_P_/D
    B1 ir | drop/VDD | 1.3714 % (at most 2), 9.6 mV at u_link.u_ram.u_macro (127.953, 116.256)
    B1 ir | drop/VSS | 1.3723 % (at most 2), 9.61 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    B1 power | total | 129.7 mW on the run test=workload, mode func, corner TT
    B1 mutants | all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    B1 mutants | control | 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    B1 coverage | lines | 100 % (at least 90), 899 of 899 covered
    B1 coverage | branches | 100 % (at least 90), 301 of 301 covered
    B1 lvs | shorts | 0 shorts
    B1 lvs | opens | 0 of 70462 nets open
    B1 goals | bench_hit_groups_per_cycle | 1 (at least 1)
    B1 goals | bench_fills_per_fabric_cycle | 1 (at least 1)
    B1 goals | bench_max_hit_latency_cycles | 9 (at most 10)
    B1 goals | die_area_um2 | 46708 (at most 46708)
    B1 goals | bench_unmapped_reads | 0 (at most 0)
    B1 goals | bench_prefetch_hit_share | 0.024 (at least 0.01)
    B1 goals | ir_drop_pct | 1.3723 (at most 1.65)
    B1 frozen | base_layers | 0 changes
    B1 frozen | ports | 0 changes
    B1 frozen | pins | 0 changes
    B1 frozen | pin_order | 0 changes
    B1 frozen | outline | 0 changes
    B1 drc | gds/wires | 0 wires, vias or pins of the database are missing from the GDS
    B1 drc | gds/cells | 0 cells differ between the GDS and the database
    B1 drc | deck | ran 258 rules; markers in build/signoff/glb_b1/drc/violations.txt

B1 by its ECO stage
-------------------

The stage started from ``build/b0/glb/final/glb.def`` of the run and chose, for each bank, the spare
group with the smallest sum of distances to the nine pins of the change: ``bank0`` for banks 0 and 1
(139.7 and 218.1 um) and ``bank2`` for banks 2 and 3 (232.4 and 445.1 um). The logic of bank 3
lies at (100.3, 61.5) um, in the west half of the band like that of bank 1, so its own group
``bank3`` was 927.9 um away and ``centre`` 688.8 um. Each change takes three NOR2x1, one OR2x2, one AND2x2 and one AO21x1; the AO21 clears the
bank's ``c_prefetch`` on the last line of a page. 24 spares were used, and the record lists:

::

    spares left: alloc   65 of 65
    spares left: axi     65 of 65
    spares left: bank0   53 of 65: AND2x2 1, AO21x1 3, AO22x1 5, BUFx4 4, DFFHQNx2 4, INVx2 10, NAND2x1 10, NOR2x1 4, OA21x2 5, OR2x2 1, TIEHIx1 1, TIELOx1 1, XOR2x2 4
    spares left: bank1   65 of 65
    spares left: bank2   53 of 65: AND2x2 1, AO21x1 3, AO22x1 5, BUFx4 4, DFFHQNx2 4, INVx2 10, NAND2x1 10, NOR2x1 4, OA21x2 5, OR2x2 1, TIEHIx1 1, TIELOx1 1, XOR2x2 4
    spares left: bank3   65 of 65
    spares left: centre  65 of 65
    spares left: result  65 of 65
    nets to reroute: 66, 581.2 um of wire in B0
    equivalence: EQUIVALENT to the synthesis in build/b1/synth
    route: 70142 nets held as special wiring with 1787420 shapes, 66 nets to route
    route: 0 router violations left
    splice: COMPONENTS as in the start, 685699 lines
    splice: PINS as in the start, 3648 lines
    splice: SPECIALNETS as in the start, 111370 lines
    splice: 0 nets of the start outside the ECO with other wires or pins, 0 nets added outside it
    splice: ECO routes within (42.2, 41.2) to (154.5, 124.0) um
    finish: 0 DRC violations in the spliced layout
    cost: 1537.3 um of wire on the ECO nets, against 581.2 um in B0 (+956.1 um)

(The lines of the six unused groups are cut short here; in the record each lists its full mix.)
The router kept the change local: every rerouted net lies in the box above, which holds the
west half of the bank band, and no net outside the 66 gained or lost a wire. The stage's own
timing of the routed B0 and of B1 with the layout's extraction:

::

    B0 timing: slow       setup    39.3 ps, hold    27.2 ps
    B0 timing: fast       setup   277.6 ps, hold     8.5 ps
    B0 timing: shift_slow setup   193.8 ps, hold    27.2 ps
    B0 timing: shift_fast setup   345.9 ps, hold     8.5 ps
    B1 timing: slow       setup    39.3 ps, hold    27.2 ps
    B1 timing: fast       setup   277.4 ps, hold     8.5 ps
    B1 timing: shift_slow setup   193.8 ps, hold    27.2 ps
    B1 timing: shift_fast setup   345.8 ps, hold     8.5 ps

The worst cost on one net was on ``line_n6`` of bank 3, whose setup slack at SS fell from +158.3
to +93.1 ps as its wire grew from 36.9 to 84.6 um. ``b1-eco-variant`` ran the same equivalence
check on the B0 netlist, which lacks the change, and it was found not equivalent, as it must be.

``b1-gds`` compared the B1 GDS with the rebuilt B0's::

    compare PASS: no shape changed on the 23 held layers; the change is on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6

and the copy of B1 with one cell moved by one site failed the comparison::

    compare FAIL: 15 held layers changed: well drawing (1/0), well pin (1/251), fin drawing (2/0), ...

Shapes counted on each side of the comparison, for the layers that changed (``before`` is B0 alone,
``after`` is B1 alone; pin and label layers of M1 to M7 held 0 on both sides):

========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Layer     M1    V1    M2    V2    M3    V3    M4    V4    M5    V5    M6    V6    M7
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
B0 alone  92    92    409   119   362   83    197   39    122   24    58    12    18
B1 alone  116   116   598   228   759   234   667   193   494   81    139   10    15
========= ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

Own checks and views
--------------------

================================================= ============================== ============================== ==============================
Check                                             A0                             B0                             B1
================================================= ============================== ============================== ==============================
scan shift, 16 chains                             pass, 1,061 to 1,062 and 1,098 pass, 1,119 to 1,120 and 1,098 pass, 1,119 to 1,120 and 1,098
four-state reset simulation, RTL/synth/routed     pass, 3 runs                   pass, 3 runs                   pass, 3 runs
reset pulse check, RTL/synth/routed               pass, 3 runs (request skipped) not run on B0                  not run on B1
reset crossing, with the broken variant caught    pass                           pass                           pass
floorplan check, routed chains, ports, spares     pass, 52.36%, 4.7 um, 0.81 fF  pass, 53.51%, 4.5 um, 0.76 fF  not run (B0's placement)
SLVT share                                        3.30% of the cells             2.88%                          2.88%
constraint check, func and shift                  pass                           pass                           pass
reset paths, room left to the top (func)          819.2 and 816.8 ps             841.2 and 844.3 ps             841.2 and 844.3 ps
reset ports in shift, setup and hold slack        +106.3 and +59.7 ps            +190.6 and +38.9 ps            +190.6 and +38.0 ps
request settling slack at SS, core and fabric     795.3 and 870.2 ps             756.2 and 869.7 ps             755.9 and 869.7 ps
``scan_en`` worst slack, SS and FF                +176.5 and +98.8 ps            +180.9 and +95.4 ps            +180.9 and +94.2 ps
views check, both modes, SS/FF/TT                 pass, worst arc 0.3 ps         pass, worst arc 0.4 ps         pass, worst arc 0.4 ps
================================================= ============================== ============================== ==============================

The own checks of B1 ran on its final netlist and parasitics (``make b1-signoff-own``), and its path
groups at SS in the functional mode were core_clk registers +45.0 ps and fabric_clk registers
+616.8 ps, as B0's. The worst model arcs of the views checks were ``idx_tag[3]`` (A0, input late,
0.3 ps optimistic at FF), ``res_data[131]`` (B0, output early, 0.4 ps) and ``res_data[89]`` and ``idx_tag[4]`` (B1, output early at SS and input late at FF, 0.4 ps each), against the
bound of 1.0 ps.

Each views check also ran its four broken inputs (a pin order without its first pin, a model output
5 ps early, a reset budget 5 ps above what the block allows, and delivered shift constraints without
the reset ports' ``fabric_clk`` budget), and each was caught.

CI ran ``.ci/run`` with an empty ``HOME`` on a clean clone of 12b4837 on the machine before this
one (11 of 11 checks passed in 837 s), and after the run on a clean clone of d25f6b0, which adds
only this record, the README, the integration notes, the B1 picture and the model comparison
script to the release commit: 11 of 11 passed in 1,521 s, above the aim of 20 minutes on this
slower machine.

Not checked in this run: metastability and the late-settling edges of the reset handshake, which
are derived in the specification and not simulated; the reset pulse check on B0 and B1; and the
floorplan check on B1, which has no placement of its own (its cells and places are held to B0's
by the frozen check).
