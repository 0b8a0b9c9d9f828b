Sign-off of release 1.0
=======================

Release 1.0 is commit 9c8cd4e. It was cloned into a new folder with an empty build folder, and
one command, ``make signoff THREADS=8``, rebuilt A0 and B0 from the RTL to GDS, wrote the views of
both, ran ``signoff run --release`` on ``signoff/glb.toml`` and ``signoff/glb_b0.toml`` and ran the
project's own checks and the views checks. It started at 13:08:30 and ended after 82 min 12 s. The
A0 sign-off started once A0 and its views were built (after about 17 min) and took 39 min, and the
B0 sign-off started 897 s later, side by side with it, and took 45 min. The two side by side
peaked at 43.3 GB of the machine's 47.

The routed DEFs of both revisions are identical, byte for byte, to those of the clean rebuild
(run record *Clean rebuild and sign-off of A0 and B0*), whose figures ``runs/signoff.csv`` holds.

Verdicts
--------

::

    SIGNOFF PASS glb: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS glb_b0: 31 passed; not applicable: antenna, levels, faults

``record`` compared the main figures (20 of A0, 22 of B0) with ``runs/signoff.csv`` and passed. The
checks that were not applicable say why: A0 freezes nothing, the kit has no antenna rules, no
macro is a hardened block, and no project fault is listed. B0's frozen check held pins, pin order
and outline to the A0 final DEF with 0 changes, and its goals passed (``bench_prefetch_hit_share``
0.023, at least 0.01; ``b0_cells_over_estimate`` 1.057, recorded).

A0 report lines::

    slack | hold/func/FF | 0.008369 ns, u_input.skid_index[85]$_DFFE_PP_/QN to u_input.skid_index[168]$_DFFE_PP_/SI
    slack | output_setup/func/SS | 0.066591 ns, fabric_rst_n to m_axi_rready
    ir | drop/VSS | 1.3734 % (at most 2), 9.61 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    power | total | 129.9 mW on the run test=workload, mode func, corner TT
    mutants | all | 96.667 % (at least 85), 29 of 30 caught
    drc | deck | ran 258 rules; 0 violations

B0 report lines::

    slack | hold/func/FF | 0.008103 ns, u_input.skid_index[146]$_DFFE_PP_/QN to u_input.skid_index[145]$_DFFE_PP_/SI
    slack | setup/func/SS | 0.069816 ns, res_ready to u_result.output_beat[86]$_DFFE_PP_/D
    ir | drop/VSS | 1.3717 % (at most 2), 9.6 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    power | total | 130.8 mW on the run test=workload, mode func, corner TT
    mutants | all | 96.667 % (at least 85), 29 of 30 caught
    drc | deck | ran 258 rules; 0 violations

Own checks and views
--------------------

``make signoff`` ended with ``signoff: a check failed``, and the only failure was the views check
of B0. The own checks passed on both revisions::

    SCAN PASS: 16 chains, 1061 to 1062 flops on core_clk, 1098 to 1098 on fabric_clk              (A0)
    SCAN PASS: 16 chains, 1119 to 1120 flops on core_clk, 1098 to 1098 on fabric_clk              (B0)
    reset-check PASS: 3 runs                                                                      (each)
    reset-crossing-check PASS: build/glb/synth/glb.v and build/glb/final/glb.v, and the broken variant was caught
    check: all passed                                                                             (each)
    VT SHARE PASS: 2627 of 62624 cells SLVT (4.19%, 3.21% of the cell area), at most 28%
    VT SHARE PASS: 2388 of 66234 cells SLVT (3.61%, 2.78% of the cell area), at most 28%

The floorplan check of B0 held its macros and grid to the A0 final DEF and its routed chains to the
SDCs' fabric chain list. The views of both revisions passed the checks of the delivered files::

    views check PASS: abstract, netlist, 6 models, 6 constraint and parasitic files and pin order agree

The views check of each revision times every model and delivered constraint file against the
flat routed block in both modes at SS, FF and TT, with a bound of 2.0 ps on optimism. The table
gives the model's worst pessimism, so a negative figure is optimistic:

======== ===== ===================================== =====================================
Revision Mode  Worst pessimism, SS / FF / TT (ps)    Verdict
======== ===== ===================================== =====================================
A0       func  -0.1 / -0.2 / -0.1 (input late)     pass
A0       shift -0.1 / -0.2 / -0.1 (input late)     pass
B0       func  -2.4 / -2.6 / -2.9 (idx_index[129]  fail: idx_index[128] and [129]
               input early)
B0       shift -2.4 / -2.6 / -2.9 (the same)       fail: the same two ports
======== ===== ===================================== =====================================

The B0 misses are the input hold arcs of ``idx_index[128]`` and ``idx_index[129]``. A setup repair
of the layout replaced each port's buffer by a buffer far into the block (89 um for
``idx_index[129]``), so each port net carries about 20 fF and 2 kohm. The model holds that net only as the pin's lumped capacitance,
so the top's driver reaches the buffer 7.2 ps later in the model than in flat timing (at FF, before
the 5% margin on the hold arcs, which gives back 4.0 ps). A0's port nets of the same kind hold at
most about 13 fF and stay within the bound. A trial at FF wrote the model without three port nets
and gave their parasitics to the wrapper as a boundary SPEF: the three arcs then agreed within
0.7 ps, pessimistic. That change is not part of this release. The miss is listed in
``signoff/pending`` and in the integration notes, with a margin of 3 ps for the top on these two
inputs.

Not run
-------

No DRC beyond the kit's deck, no antenna check (the kit has no rules), and no placement of the
abstract in a top.
