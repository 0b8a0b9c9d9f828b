Sign-off of release 1.2
=======================

Release 1.2 is commit fb9ae66. It was cloned into a new folder beside the project's usual one
(``/work/rel-1.2``), so that the lock check compared the locked limits, with an empty build folder,
and one command, ``make signoff THREADS=8``, rebuilt A0 and B0 from the RTL to GDS, wrote the views
of both, ran ``signoff run --release`` on ``signoff/glb.toml`` and ``signoff/glb_b0.toml``, and ran
the project's own checks and the views checks of both revisions. No step was started by hand, and
no other make ran in that folder. It started at 02:43:21 and ended after 121 min 5 s with
every step passed (exit status 0). The A0 sign-off started once the A0 layout and views were built, and the B0 sign-off
860 s after it, side by side.

Verdicts
--------

::

    SIGNOFF PASS glb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS glb_b0: 31 passed; not applicable: antenna, levels, faults

Both compared their main figures with ``runs/signoff.csv``, which was recorded from a build of the
same layout inputs (run record *Sign-off figures recorded for release 1.2*), and every figure equalled
its recorded value. The lock check compared the locked limits and passed. The rebuilt check found
the built pin order of both revisions equal to ``doc/glb_pin_order.csv``. B0's frozen check held
pins, pin order and outline to the A0 final DEF with 0 changes.

Static drop against the block's share of 1.65%:

=========== ============= ========================================================
Revision    Worst drop    Where
=========== ============= ========================================================
A0          1.374%        VSS, 9.62 mV at ``u_bank1.u_tag.u_macro``
B0          1.376%        VDD, 9.63 mV at ``u_link.u_ram.u_macro``
=========== ============= ========================================================

No memory clock buffer is the worst point any more. Release 1.1 read 1.375% and 1.396%, the
latter at ``u_bank1.u_tag.u_macro_clock_buffer``.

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
    A0 drc | deck | ran 258 rules; markers in /var/cache/glb-build/rel-1.2/signoff/glb/drc/violations.txt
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
    B0 drc | deck | ran 258 rules; markers in /var/cache/glb-build/rel-1.2/signoff/glb_b0/drc/violations.txt

Own checks and views
--------------------

================================================= ============================== ==============================
Check                                             A0                             B0
================================================= ============================== ==============================
scan shift, 16 chains                             pass, 1,061 to 1,062 and 1,098 pass, 1,119 to 1,120 and 1,098
four-state reset simulation, RTL/synth/routed     pass, 3 runs                   pass, 3 runs
reset pulse check, RTL/synth/routed               pass, 3 runs (request skipped) not run on B0
reset crossing, with the broken variant caught    pass                           pass
floorplan check, routed chains, ports, spares     pass, 52.36%, 4.7 um, 0.81 fF  pass, 53.51%, 4.5 um, 0.76 fF
SLVT share                                        3.30% of the cells             2.88%
constraint check, func and shift                  pass                           pass
reset paths, room left to the top (func)          819.2 and 816.8 ps             841.2 and 844.3 ps
reset ports in shift, setup and hold slack        +106.3 and +59.7 ps            +190.6 and +38.9 ps
request settling slack at SS, core and fabric     795.3 and 870.2 ps             756.2 and 869.7 ps
``scan_en`` worst slack, SS and FF                +176.5 and +98.8 ps            +180.9 and +95.4 ps
views check, both modes, SS/FF/TT                 pass, worst arc 0.3 ps         pass, worst arc 0.4 ps
================================================= ============================== ==============================

Each views check also ran its four broken inputs (a pin order without its first pin, a model output
5 ps early, a reset budget 5 ps above what the block allows, and delivered shift constraints without
the reset ports' ``fabric_clk`` budget), and each was caught. The worst model arcs were
``idx_tag[3]`` (A0, input late, 0.3 ps optimistic at FF) and ``res_data[131]`` (B0, output early,
0.4 ps), against the bound of 1.0 ps.

CI ran ``.ci/run`` on a clean clone of fb9ae66 with an empty ``HOME`` beside the release run: 11 of
11 checks passed in 900 s.

Not checked in this run: metastability and the late-settling edges of the reset handshake, which
are derived in the specification and not simulated, and the reset pulse check on B0.
