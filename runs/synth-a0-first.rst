First synthesis of the A0 RTL
=============================

The whole RTL synthesized for the first time at commit 57e56f0, while the
units were still being written, and again at fdba29d (``make synth``,
``INFLIGHT_PER_BANK`` = 8). Synthesis reads the slow corner (SS, 0.63 V,
100 C) of the LVT and SLVT cells with the functional constraints, keeps every
register of the RTL under its own name and polarity, and times against an
estimate of the layout's wires, buffers and clock tree. The memories carry
their typical-only view with the 10% derate, so every timing figure here is an
estimate.

Equivalence
-----------

The first equivalence check failed. The netlist and the reference of the RTL
had been built a minute apart, and an edit of the allocator's result-slot
counter landed in between, so the check compared two different designs and
reported the counter as the point that differs::

    points that differ: u_alloc.result_count[0] (data)

Synthesis now copies its sources into ``build/glb/synth/sources`` with the
revision they came from, and the reference is built from that copy. With it
the synthesized netlist of fdba29d was proved equal to the RTL in 3.5 minutes
on 4 threads, with all 13 memories compared at their pins::

    equivalence: proved

The placed netlist that the layout built from the same sources, with its
16 chains stitched, was proved equal too, with ``scan_en`` held low and the
scan outputs removed (``make equiv-scan``, 4.5 minutes). To see that the
check can fail, one AND gate in front of ``m_axi_arvalid`` was changed to an
OR gate in a copy of the netlist, and the check reported the two designs as
different.

Size
----

``scripts/count_cells.py`` on the netlist of fdba29d::

    cells                 48085
    logic_cells           47859
    buffers               215
    inverters_as_buffers  9
    ties                  2
    registers             16052
    clock_gates           123
    macros                13
    cell_area_um2         8400.777
    register_area_um2     4681.492
    slvt_share_pct        1.64

The flops are 6,000 more than the plan's estimate of about 10,000, and they
take 56% of the cell area. By unit:

==============  =====
Unit            Flops
==============  =====
u_result        4,894
u_bank0 to 3    2,676
u_axi           2,538
u_fill          2,457
u_link          1,810
u_input           534
u_addr            398
u_walk            329
u_xbar            275
others            141
==============  =====

Timing
------

By the estimate of the layout, core_clk is met with 3 ps to spare, and no
fabric_clk path is among the twelve latest paths, whose slack runs up to
+20 ps. The tightest paths by that estimate are these:

==========  =================================  ==================================  ==========
Unit        Start                              End                                 Slack (ps)
==========  =================================  ==================================  ==========
glb_result  u_resets.u_core_rst.reset_stage2   res_mask[4], res_data[*]            +3.5
glb_addr    u_input.i_index[3]                 u_addr.a_same_bank[6]               +3.9
glb_alloc   u_alloc.remaining[1]               u_input.ready_q                     +6.8
glb_alloc   u_alloc.remaining[0]               u_bank3.t_line[6]                   +7.0
glb_result  res_ready                          u_result.output_beat[251]           +17.0
==========  =================================  ==================================  ==========

The result outputs are gated with the core reset and the output valid flag
after the O register, so one reset net fans out to all 271 output gates within
the 550 ps that the 450 ps output delay leaves. The address stage computes the
element address, the bank hash and the same-bank matrix in one cycle, through
chains of full adders.

Timed at ideal clocks, with wires by fan-out alone and no buffering, the worst
slack is -435 ps at core_clk and -174 ps at fabric_clk. Both are high fan-out
nets that the layout buffers. The tag write flag of each bank reaches the mask
pins of its tag macro through gates with 30 to 122 loads, and
``m_axi_arready`` reaches the outstanding-read counter and ``discard_held``.
The first placement of the same netlist met both clocks (core_clk +50 ps,
fabric_clk +323 ps; see place-a0-first-netlists.rst).

Constraints
-----------

The early sign-off run (``signoff run --early``) on this netlist and on the
placed DEF passed lock, sdc, constrained and exceptions in both modes, but only
with five more port entries in the sign-off configuration. Without them the sdc
check failed in the shift mode, because every delay on a port needs a
``[[timing.port]]`` entry for the mode that sets it::

    fail input_delay/shift: idx_index[0], idx_index[100], idx_index[101] and 262 more: no [[timing.port]] gives input_ns

The entries give the index, result and AXI ports their functional budgets in
the shift mode, and the scan ports 0.4 and 0.45 ns in the functional mode and
4 ns in the shift mode. With them::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    SIGNOFF PARTIAL glb (not signed off): 5 passed

Not checked here: hold, the shift mode's timing, and any sign-off check
beyond the early run.
