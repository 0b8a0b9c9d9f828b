Registered handshake gates and reset roots
==========================================

A hand-off review of release 1.0 found the reset budgets of ``glb_views_resets.sdc`` unusable
for a chip top: 70 ps to ``core_rst_n`` and 50 ps to ``fabric_rst_n`` of the 1 ns bound. The
release's worst setup figure in the functional mode was this port-to-port path, not a register
path (sign-off of the release, ``timing/func/SS/setup.rpt``)::

    Startpoint: fabric_rst_n (input port)
    Endpoint: m_axi_rready (output port clocked by fabric_clk)
                                        0.2334   data arrival time
                              1.0000    1.0000   max_delay
                             -0.7000    0.3000   output external delay
                                        0.0666   slack (MET)

Cause
-----

Each reset port reached ``idx_ready``, ``res_valid``, ``m_axi_arvalid`` and ``m_axi_rready``,
and the fields gated by them, through the asynchronous set of its synchronizer and the gate. In
test mode the raw port also drove the synchronous reset of every flop of both domains. As
synthesized, the test-mode select kept a consensus term, so the timer followed the raw port into
the whole reset distribution in the functional mode too. A timer session on the routed A0 of the
release and its parasitics (functional SDC, SS, paths to register pins only) leaves 288.2 ps to
``core_rst_n`` at ``u_input.i_index[220]`` and 229.5 ps to ``fabric_rst_n`` at
``u_bank2.u_inflight.request_line[9]``, so removing the output paths alone cannot give the top
500 ps.

The first proposal kept that distribution and made only the handshake gate a flop whose D is the
reset as the logic sees it. Synthesized and placed from a scratch copy of 6b55002 with that one
change, it failed ``make reset-paths`` in both modes. ``m_axi_rready`` still follows
``fabric_rst_n`` through the R FIFO's write reset and the discard term, and in shift mode the raw
``core_rst_n`` reaches ``u_bank2.u_inflight.request_line[32]`` after 1130.2 ps, 172.9 ps past
the bound. For ``idx_ready``, ``res_valid`` and ``m_axi_arvalid`` the gate flop would only repeat
the synchronous reset of the output flop it gates.

Fix
---

Commit 1051cf9 puts a plain flop at the root of each domain's reset, whose D is the reset as the
logic saw it before (the raw port in test mode). The whole domain and the four handshake gates
take their reset from it, so the outputs fall just after the assertion edge and the logic clears
one edge later. Each reset copy takes the raw port at its last flop in test mode, which leaves
its functional timing as it was. The handshake reset outputs of the synchronizers are gone.

``make reset-paths`` (``scripts/reset_paths.tcl``) times each reset port to every register pin,
memory pin and output at SS with each mode's SDC, with the asynchronous set arcs of the
synchronizers timed too, and lists every path from an input port to an output port, constrained
or not. It fails when any such path exists or a reset leaves the top less than 500 ps.

Results
-------

Room left to the top inside the 1 ns bound, in ps at SS, the worst of the functional and shift
modes. The synthesized netlist has no wires.

======================================= ============== ================ ========================
Netlist                                 ``core_rst_n`` ``fabric_rst_n`` Paths from input to output
======================================= ============== ================ ========================
release 1.0, synthesized                132.7          28.5             319 in each mode
release 1.0, placed                     -42.7          -158.3           319 in each mode
first proposal, placed                  -172.9         -157.0           1 in each mode
1051cf9, synthesized                    859.4          859.4            0 in each mode
1051cf9, placed                         736.1          648.0            0 in each mode
bound handed to the top                 70 before      50 before
                                        500 now        500 now
======================================= ============== ================ ========================

On the placed netlist of 1051cf9 the worst path of each reset ends at a flop of the reset logic::

    reset paths: func core_rst_n worst path 232.0 ps to u_resets.u_core_rst.reset$_DFF_P_/D, 738.2 ps left to the top
    reset paths: func fabric_rst_n worst path 304.7 ps to u_resets.u_fabric_rst.reset$_DFF_P_/D, 648.0 ps left to the top
    reset paths: shift core_rst_n worst path 217.5 ps to u_resets.u_core_rst_fabric.sync_stage2$_DFF_P_/D, 736.1 ps left to the top
    reset paths: shift fabric_rst_n worst path 243.6 ps to u_resets.u_fabric_rst.reset$_DFF_P_/D, 709.1 ps left to the top

and ``report_checks -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained`` finds
nothing in either mode, on the synthesized and the placed netlist::

    No paths found.
    reset paths: func: 0 paths from 552 inputs to 350 outputs
    No paths found.
    reset paths: shift: 0 paths from 552 inputs to 350 outputs

The same script fails on the release netlists, which is the bad input that shows the check can
fail: 319 port-to-port paths in each mode of the synthesized and the placed netlist (one per
output, 273 of them first reached from ``core_rst_n`` and 46 from ``fabric_rst_n``), and too
little room on both reset ports.

The synthesized netlist of 1051cf9 has 53,218 logic cells and 17,067 registers, against 52,207
and 17,065 for the same synthesis of 6b55002. Nearly all of the difference is 1,019 more
inverters (cell area 9,112 against 9,066 um2), which synthesis spends on the distribution from
the two root flops. The placement check gives 52.39% utilization against the target of 52%
(52.28% in the release).

Testbench and equivalence
-------------------------

``make equiv`` proved the synthesized netlist of 1051cf9 equal to its RTL. ``signoff run
signoff/glb.toml --only lock,design,bench,coverage,mutants --out build/so-a0 -j 4`` passed 12
of the 16 bench items. The four failing runs fail only on the rule that the assertion edge now
completes a transfer, which the testbench forbids:

======================== ========================================================================
Run                      Errors
======================== ========================================================================
``core_reset``           ``idx_ready`` and ``res_valid`` high at the edge after ``core_rst_n``
                         fell, a beat of a group counted as discarded, and the group taken at
                         that edge never returned
``fabric_reset``         ``m_axi_arvalid`` (7 times) and ``m_axi_rready`` (8 times) high at the
                         edge after ``fabric_rst_n`` fell
``random``, seeds 2, 3   the same checks at their resets, and a group taken at the assertion edge
                         never returned
======================== ========================================================================

Coverage and mutants did not run, because sign-off needs every run to pass first. B0 with the
updated ``eco/b0/rtl.patch`` (``signoff run signoff/glb_b0.toml --only lock,design,bench,coverage,mutants
--out build/so-b0 -j 4``) gives the same 12 of 16 with the same four failures. ``make b0-smoke``
passes.

The four-state reset simulation (``make reset-check``) fails on the RTL with two errors. Its
bench asserts both resets at 3.0 ns and checks the control outputs from 3.1 ns, because the old
gates fell at once::

    ERROR: tb/reset/glb_reset_tb.sv:65: reset: unknown control output at 3.100 ns: idx_ready x res_valid x res_error x m_axi_arvalid x m_axi_rready x
    ERROR: tb/reset/glb_reset_tb.sv:65: reset: unknown control output at 3.335 ns: idx_ready x res_valid x res_error x m_axi_arvalid 0 m_axi_rready 0

The outputs are now known from just after the assertion edge of each clock (3.333 ns for
``fabric_clk`` and 3.5 ns for ``core_clk`` there), and no unknown follows. The bench waits for
the same change as the testbench. Its netlist runs were not reached. The reset-crossing check
passes on the synthesized and placed netlists and catches its broken variant, the scan shift
check passes through all 16 chains of the placed netlist (1,061 to 1,062 flops on ``core_clk``,
1,098 to 1,099 on ``fabric_clk``), and the floorplan check passes.

The runs that pass show the extra edge of release: ``idx_ready`` rose at most 75 cycles after a
core reset (74 in the release run, bound 80), and the AXI port took a transfer at most 8 fabric
cycles after a fabric reset (7 before, bound 10).

Not run
-------

The layout was not taken past placement, so no routed figure is given, and sign-off's timing,
gate-level, crossing and views checks were not run on this RTL. Coverage and mutants wait for a
passing testbench. The checks of the testbench and of the four-state reset bench at the
assertion edge are still to be written from *Quartzite-GLB Interface*, section Resets.
