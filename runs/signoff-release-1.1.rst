Sign-off of release 1.1
=======================

Release 1.1 is commit 2ba8579. It was cloned into a new folder beside the project's usual one, so
that the lock check compared the locked limits, with an empty build folder, and one command,
``make signoff THREADS=8``, rebuilt A0 and B0 from the RTL to GDS, wrote the views of both, ran
``signoff run --release`` on ``signoff/glb.toml`` and ``signoff/glb_b0.toml`` and ran the project's
own checks and the views checks. It started at 20:09:48 and ended after 106 min 40 s with every step passed (exit status 0). The A0 sign-off started after the A0
layout and views were built and took about 45 minutes; the B0 sign-off started 1,060 s after it and
ran side by side with it. The views checks of both revisions were started by hand beside the own
checks once both sign-offs had finished, from the same build folder, to save time; ``make signoff``
then found them up to date.

Verdicts
--------

::

    SIGNOFF PASS glb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS glb_b0: 31 passed; not applicable: antenna, levels, faults

Both compared their main figures with ``runs/signoff.csv`` and passed (record). B0's figures there
were taken from a layout whose chain 13 ended on a synchronizer's second stage (run record *Sign-off
figures recorded for release 1.1*); the release layout, stitched with that stage kept off the chain
ends, lies within the record's bands (setup 0.094319 ns against 0.099044, hold 0.008978 against
0.00886, power 130.77 against 130.72 mW, wire 830,870 against 826,840 um). The lock check compared
the locked limits and passed. The rebuilt check found the built pin order of both revisions equal to
``doc/glb_pin_order.csv``, so the pins are those of release 1.0. B0's frozen check held pins, pin
order and outline to the A0 final DEF with 0 changes.

A0 report lines::

    slack | setup/func/SS | 0.046676 ns (at least 0), res_ready to u_result.output_beat[226]$_DFFE_PP_/D
    slack | output_setup/func/SS | 0.14922 ns (at least 0), u_resets.u_core_rst.reset$_DFF_P_/QN to res_data[84]
    slack | hold/func/FF | 0.007898 ns (at least 0), u_input.skid_index[187]$_DFFE_PP_/QN to u_input.skid_index[221]$_DFFE_PP_/SI
    slack | setup/shift/SS | 0.63348 ns (at least 0), u_axi.u_r_fifo.g_entry[1].stored[260]$_DFF_P_/QN to u_fill.buffer_bank[8]$_DFFE_PP_/D
    ir | drop/VSS | 1.3751 % (at most 2), 9.63 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    power | total | 130.1 mW on the run test=workload, mode func, corner TT
    mutants | all | 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    coverage | lines | 100 % (at least 90), 850 of 850 covered
    lvs | opens | 0 of 68759 nets open

B0 report lines::

    slack | setup/func/SS | 0.094319 ns (at least 0), u_link.free[60]$_DFFE_PP_/QN to u_link.free[53]$_DFFE_PP_/D
    slack | hold/func/FF | 0.008978 ns (at least 0), u_link.g_queue[2].g_slot[1].stored[0]$_DFF_P_/QN to u_link.g_queue[0].g_slot[7].stored[0]$_DFF_P_/SI
    slack | setup/shift/SS | 0.47327 ns (at least 0), u_axi.u_r_fifo.g_entry[0].stored[261]$_DFF_P_/QN to u_fill.bank_pending[11]$_DFF_P_/D
    ir | drop/VDD | 1.396 % (at most 2), 9.77 mV at u_bank1.u_tag.u_macro_clock_buffer (199.8, 128.25)
    power | total | 130.8 mW on the run test=workload, mode func, corner TT
    goals | bench_prefetch_hit_share | 0.023 (at least 0.01)
    frozen | pins | 0 changes

No reset port reaches an output any more, so the worst output path now starts at the core reset root
(A0, +149.2 ps at SS).

Own checks
----------

================================================= ============================== ==============================
Check                                             A0                             B0
================================================= ============================== ==============================
scan shift, 16 chains                             pass, 1,061 to 1,062 and       pass, 1,119 to 1,120 and
                                                  1,098 to 1,099 flops           1,098 to 1,099 flops
four-state reset, RTL, synthesized and routed     pass                           pass
reset crossing (broken variant caught)            pass                           pass
floorplan check, placed and routed                pass                           pass
port buffers, largest distance and wire           4.7 um, 0.84 fF                4.6 um, 0.81 fF
spare cells                                       584, 52.38% without and        584, 53.50% without and
                                                  52.51% with them               53.63% with them
SLVT share                                        3.29%                          2.86%
constraint check, func and shift, routed          pass                           pass
reset room left to the top, func (shift)          646.0 and 698.9 ps             714.9 and 780.9 ps
                                                  (713.6 and 736.4 ps)
views check, func and shift at SS, FF, TT         pass                           pass
================================================= ============================== ==============================

Slack by group at SS in the functional mode (``make timing-groups``, layout parasitics), A0:
core_clk registers +41.7 ps, fabric_clk registers +669.2 ps, core_clk to fabric_clk +342.7 ps,
fabric_clk to core_clk +622.0 ps, index inputs +93.9 ps, ``res_ready`` +39.3 ps, AXI inputs +268.4
ps, ``idx_ready`` +207.3 ps, result outputs +139.5 ps, AXI outputs +337.8 ps, reset bounds +948.0 and
+948.2 ps. The Gray pointers' spread of late arrivals at SS is at most 54.0 ps (AR FIFO read pointer),
against the 940 ps and 1,273 ps that the specification allows.

CI (``.ci/run`` on a clean clone of 2ba8579 with an empty HOME) passed 9 of 9 in 14 min 25 s, while
the release run's builds ran beside it.

Not run or not checked: no functional ECO with the spare cells; the grid above the block; short
reset pulses (design review rows RR1 and RR4).
