Static drop at the memory clock buffers
=======================================

The B0 layout that the record run of release 1.1 built from commit 5dfd796 read a static drop of 1.842% (12.9 mV
at the VSS pin of ``u_bank2.u_tag.u_macro_clock_buffer``), while the B0 layout of the release, built from 2ba8579,
read 1.396% (9.77 mV at the VDD pin of ``u_bank1.u_tag.u_macro_clock_buffer``). This run finds the cause of that
spread, stands the memory clock buffers on the via stacks of the grid, and derives the block's share of the 2% from
the grid's design.

Cause
-----

The two layouts were read in their build folders ``rec-1.1`` and ``rel-1.1``: the voltage tables that sign-off left in
``signoff/glb_b0/ir`` and the final DEF of B0, whose M2 rails (``FOLLOWPIN``) and rail-to-strap via stacks
(``VIA23`` on a rail) give, for every rail, where its current can leave it for M5.

The flow stands the second buffer of each memory's clock pair at the first site outside the 2 um halo, on the pin side.
The rows stop at the halo, and an M5 strap of the core that falls into the halo does not meet the rails. Beside the west
tag memories the VSS strap at x = 55.38 um ends 0.07 um short of the rails, which start at 55.512 um, so each VSS rail
there runs 5.27 um to its first stack at 60.78 um and is fed from that end only. Beside the east tag memories both
supplies end in stubs of 4.4 and 4.6 um. Each tag memory's buffer stood at the open end of such a stub:

=================================== ================ ================ ==============================
Buffer                              VDD stack (um)   VSS stack (um)   Rail
=================================== ================ ================ ==============================
``u_bank0.u_data0``, ``u_bank2``    2.44             2.24             both on a stub, west end
``u_bank0.u_data1``, ``u_bank2``    0.75             0.94             between stacks
``u_bank0.u_tag``, ``u_bank2``      0.53             4.67             VSS on a stub
``u_bank1.u_data0``, ``u_bank3``    1.79             1.60             between stacks
``u_bank1.u_data1``, ``u_bank3``    1.40             1.59             between stacks
``u_bank1.u_tag``, ``u_bank3``      3.83             4.02             both on a stub, east end
``u_link.u_ram``                    0.53             0.73             between stacks
=================================== ================ ================ ==============================

The distance is from the buffer's centre to the nearest stack on the same rail. It is the same in both layouts for every
buffer, since the buffers stand at the same x and move only by a row or two. What differs is what else stands on the
stub. In ``rec-1.1`` the VSS rail of bank 2's tag buffer (y = 54.54 um) also carries the leaf buffer
``clkbuf_leaf_15_core_clk`` and the clock tap of bank 2's first data memory. In ``rel-1.1`` the buffer stands two rows
higher, beside hold buffers only. The currents are those of the IR check's script (``ir/VSS.tcl``):

========================================== ================ ================
Cell on the stub (x in um)                 rel-1.1 (uA)     rec-1.1 (uA)
========================================== ================ ================
``u_bank2.u_tag.u_macro_clock_buffer``     44.7 (56.11)     44.6 (56.11)
``clkbuf_leaf_15_core_clk``                                 25.9 (57.08)
``u_bank2.u_data0.u_macro_clock_tap``                       18.5 (58.05)
other cells                                1.7              1.8
total                                      46.4             90.8
========================================== ================ ================

The M1 and M2 rails of 0.018 um carry 27.9 ohm per um together, and the stack has 20.2 ohm. In ``rec-1.1`` that gives
(44.6 x 4.67 + 25.9 x 3.70 + 18.5 x 2.73) uA um x 27.9 ohm/um = 9.9 mV along the rail and 1.8 mV in the stack, 11.7 of
the 12.9 mV read. In ``rel-1.1`` the buffer alone gives 5.8 and 0.9 mV, 6.7 of 8.39 mV. The mesh above the stack takes
the remaining 1.2 to 1.7 mV in both. The worst point of ``rel-1.1`` is the same kind of place: bank 1's tag buffer at the
open end of a 4.4 um stub on both supplies, where two leaf buffers add 3.5 uA, reads 9.77 mV on VDD.

The two layouts differ throughout (setup +99.0 against +94.3 ps, wire 826,840 against 830,870 um), because the changed
stitching of 182b199 gives the clock tree and the repairs another start. Their grids are equal. The spread of 1.396% to
1.842% therefore comes from where the placement puts the clock cells around a buffer that already stands at the open
end of a rail stub, and not from the grid or the chain end.

Change
------

Commit 1020acc changes ``flow/cts.tcl``. Each buffer of a memory's clock pair now stands at the legal site nearest its
former place at which a VSS stack and a VDD stack lie under its own rails, clear of fixed cells, and is fixed there
(``FIRM``), so that legalization and the repairs move other cells around it. The second buffer of a west tag memory moves
4.8 um east and that of an east tag memory 3.9 um west, to the next pair of straps, and the others move by 0.6 to
2.3 um.
The grid is unchanged, so B0 keeps the grid of A0. A stronger grid at the rail ends was not tried.

Runs after the change
---------------------

Both revisions were built with the change as commit 00b0838, on top of 682e05a, which also changes the reset RTL, so
the timing and wire figures below do not come from the buffers alone. The branch was then moved onto a870d55 and
165e09e, which change the reset RTL again, as commit 1020acc with the same ``flow/cts.tcl``. The layouts of that RTL
were not built::

    make place THREADS=4 PNR_THREADS=4
    make gds layout-pictures THREADS=4 PNR_THREADS=4
    make b0-gds THREADS=4 PNR_THREADS=4
    make check-floorplan THREADS=4
    make b0-place THREADS=4 PNR_THREADS=4

The build folder is ``/var/cache/glb-build/ir``. The clock tree stage reports each buffer on its stacks, for example::

    cts: u_bank2.u_tag.u_macro on clknet_leaf_13_core_clk beside clkbuf_4_9__f_core_clk, 14.8 um from its pins, buffer at (60.372, 54.540) on the via stacks

In both final DEFs every one of the 26 buffers has its rails on a VSS stack 0.08 um and a VDD stack 0.11 um from its
centre. Global routing ended with 7 tracks over on 7 gcell edges in A0 and 19 on 19 in B0 (5 and 15 in the release
layouts), and detailed routing with no violation in either. The congestion maps of the global routes
(``build/glb/route/congestion_map.txt``) count 229 gcells of M5 over capacity in A0 against 109 in the release A0, and
700 of M4 against 560, while B0 counts 212 and 631 against 197 and 724. Whether the rise in A0 comes from the reset RTL
or from the buffers was not separated. The floorplan checks of A0 and B0 passed, B0's with its grid
equal to that of the A0 final DEF::

    check: pass VDD grid as reference: 55893 shapes with 12 pin shapes in the reference, 0 differ
    check: pass VSS grid as reference: 55497 shapes with 12 pin shapes in the reference, 0 differ

Sign-off ran as ``signoff run signoff/glb.toml --only ir,power,goals -j 4 --out build/signoff/ir-a0`` and with
``signoff/glb_b0.toml`` into ``build/signoff/ir-b0``. A0 gave::

    PASS  power        4 of 4 items passed, 935 s
    PASS  ir           2 of 2 items passed, 1421 s
    ERROR goals        1 of 5 items passed, 0 s
    figures: power_mw=130.37

with ``ir_drop_pct`` 1.3771 (9.64 mV) and its goal passed (``1.3771 (at most 1.65)``). The other goals of the
configuration name figures of the bench and the layout, which a run of these groups does not measure, so ``goals``
reports them as errors and the verdict is SIGNOFF FAIL. B0 gave::

    PASS  power        4 of 4 items passed, 801 s
    PASS  ir           2 of 2 items passed, 1190 s
    ERROR goals        1 of 7 items passed, 0 s
    figures: power_mw=130.87

with ``ir_drop_pct`` 1.3781 (9.65 mV) and its goal passed (``1.3781 (at most 1.65)``).

The worst ten instances, from the voltage tables of each run, leave out fill, tap and boundary cells, which draw no
current and take the drop of the rail they stand on. Each instance is given at its worse supply.

================================================= ====== ========= =======
Instance, A0, rel-1.1                             Supply Drop (mV) Percent
================================================= ====== ========= =======
``u_bank1.u_tag.u_macro``                         VSS         9.63  1.375%
``u_link.u_ram.u_macro``                          VDD         9.61  1.372%
``u_bank3.u_tag.u_macro``                         VSS         9.36  1.337%
``u_bank2.u_tag.u_macro_clock_buffer``            VSS         8.27  1.181%
``u_bank1.u_tag.u_macro_clock_buffer``            VDD         8.25  1.179%
``u_bank0.u_tag.u_macro_clock_buffer``            VSS         8.08  1.154%
``hold14025``                                     VSS         8.05  1.149%
``u_axi.u_ar_fifo.g_entry[0].stored[16]$_DFF_P_`` VSS         7.49  1.070%
``_084554_``                                      VSS         7.42  1.059%
``u_bank2.u_inflight.g_line[4].line[28]$_DFF_P_`` VSS         7.42  1.059%
================================================= ====== ========= =======

=========================== ====== ========= =======
Instance, A0, after         Supply Drop (mV) Percent
=========================== ====== ========= =======
``u_link.u_ram.u_macro``    VDD         9.64  1.377%
``u_bank1.u_tag.u_macro``   VSS         9.61  1.373%
``u_bank3.u_tag.u_macro``   VSS         9.38  1.339%
``u_bank0.u_tag.u_macro``   VSS         7.24  1.034%
``u_bank2.u_tag.u_macro``   VSS         7.15  1.022%
``u_bank3.u_data1.u_macro`` VDD         5.88  0.839%
``u_bank2.u_data0.u_macro`` VDD         5.87  0.838%
``rebuffer7462``            VDD         5.72  0.817%
``rebuffer9373``            VDD         5.63  0.804%
``u_bank2.u_data1.u_macro`` VDD         5.61  0.801%
=========================== ====== ========= =======

====================================== ====== ========= =======
Instance, B0, rel-1.1                  Supply Drop (mV) Percent
====================================== ====== ========= =======
``u_bank1.u_tag.u_macro_clock_buffer`` VDD         9.77  1.396%
``u_bank1.u_tag.u_macro``              VSS         9.67  1.382%
``u_link.u_ram.u_macro``               VDD         9.53  1.362%
``u_bank3.u_tag.u_macro``              VSS         9.40  1.342%
``rebuffer803``                        VSS         8.39  1.199%
``u_bank2.u_tag.u_macro_clock_buffer`` VSS         8.39  1.199%
``u_bank2.u_tag.u_macro_13146``        VSS         8.36  1.194%
``hold15004``                          VSS         8.09  1.156%
``u_bank3.u_tag.u_macro_clock_buffer`` VDD         8.09  1.156%
``u_fill.g_data[4].data[112]$_DFF_P_`` VSS         7.91  1.129%
====================================== ====== ========= =======

=================================================== ====== ========= =======
Instance, B0, rec-1.1                               Supply Drop (mV) Percent
=================================================== ====== ========= =======
``u_bank2.u_tag.u_macro_clock_buffer``              VSS        12.90  1.842%
``u_bank2.u_inflight.g_line[10].u_line_gate.u_icg`` VSS        12.89  1.842%
``clkbuf_leaf_15_core_clk``                         VSS        11.52  1.646%
``u_bank2.u_inflight.g_line[3].u_line_gate.u_icg``  VSS        11.52  1.646%
``u_bank2.u_data0.u_macro_clock_tap``               VSS         9.78  1.398%
``u_bank1.u_tag.u_macro``                           VSS         9.63  1.376%
``u_link.u_ram.u_macro``                            VDD         9.59  1.370%
``u_bank1.u_tag.u_macro_clock_buffer``              VDD         9.55  1.364%
``u_bank3.u_tag.u_macro``                           VSS         9.40  1.343%
``_081244_``                                        VDD         8.90  1.272%
=================================================== ====== ========= =======

============================ ====== ========= =======
Instance, B0, after          Supply Drop (mV) Percent
============================ ====== ========= =======
``u_bank1.u_tag.u_macro``    VSS         9.65  1.378%
``u_link.u_ram.u_macro``     VDD         9.61  1.373%
``u_bank3.u_tag.u_macro``    VSS         9.37  1.339%
``u_bank0.u_tag.u_macro``    VSS         7.26  1.037%
``u_bank2.u_tag.u_macro``    VSS         7.19  1.027%
``clkbuf_leaf_116_core_clk`` VDD         6.41  0.915%
``rebuffer4614``             VDD         6.41  0.915%
``rebuffer4615``             VDD         6.40  0.914%
``rebuffer4616``             VDD         6.40  0.914%
``rebuffer4613``             VDD         6.40  0.914%
============================ ====== ========= =======

Every memory's clock buffer, at its worse supply (mV):

=========================== ============ ============ ============ ============ ============
Memory                      A0, rel-1.1  A0, after    B0, rel-1.1  B0, rec-1.1  B0, after
=========================== ============ ============ ============ ============ ============
``u_bank0.u_data0.u_macro`` 3.44 VDD     1.51 VDD     3.23 VSS     3.25 VSS     1.49 VDD
``u_bank0.u_data1.u_macro`` 2.15 VSS     1.50 VDD     1.93 VSS     1.83 VSS     1.48 VDD
``u_bank0.u_tag.u_macro``   8.08 VSS     2.94 VDD     7.41 VSS     8.77 VSS     3.12 VDD
``u_bank1.u_data0.u_macro`` 3.07 VSS     1.74 VDD     3.13 VDD     3.12 VDD     1.64 VDD
``u_bank1.u_data1.u_macro`` 2.23 VDD     1.29 VDD     2.32 VDD     2.29 VSS     1.28 VDD
``u_bank1.u_tag.u_macro``   8.25 VDD     4.53 VDD     9.77 VDD     9.55 VDD     4.94 VDD
``u_bank2.u_data0.u_macro`` 3.19 VDD     1.74 VDD     3.56 VDD     3.18 VDD     1.72 VDD
``u_bank2.u_data1.u_macro`` 2.23 VDD     1.85 VDD     2.05 VDD     2.24 VDD     1.85 VDD
``u_bank2.u_tag.u_macro``   8.27 VSS     3.19 VSS     8.39 VSS     12.90 VSS    3.42 VSS
``u_bank3.u_data0.u_macro`` 3.19 VDD     1.73 VDD     2.95 VDD     2.85 VDD     1.73 VDD
``u_bank3.u_data1.u_macro`` 2.42 VDD     1.65 VDD     2.60 VDD     2.64 VDD     1.68 VDD
``u_bank3.u_tag.u_macro``   7.04 VDD     3.33 VDD     8.09 VDD     6.96 VDD     3.28 VDD
``u_link.u_ram.u_macro``    5.35 VDD     4.99 VDD     5.11 VDD     5.11 VDD     4.91 VDD
=========================== ============ ============ ============ ============ ============

The maps of the release layouts and of this run are ``grid-b0-clock-buffer-drop-b0-rel-1.1.png`` and
``-b0-rec-1.1.png`` (B0 before), ``-a0-rel-1.1.png`` (A0 before) and ``-a0-after.png`` and ``-b0-after.png``, drawn
with ``flow/drop_map.py`` from the voltage tables and the final DEF, VDD left and VSS right, from no drop to the 2%
limit. The stubs beside the tag memories no longer show.

The worst cell of B0 after the change that is not a memory is the leaf buffer ``clkbuf_leaf_116_core_clk`` (BUFx6f,
19.4 uA) at the open end of the 4.4 um VDD stub beside bank 1's tag memory, with 6.41 mV. That is the case that the
budget of the specification allows for with a leaf buffer of 26 uA, 9.6 mV.

The flow's own figures of the same layouts, with the release layouts for comparison (setup of ``core_clk`` at SS in the
functional mode, hold the worst at FF of both clocks, global routes from the router's log, and the design area of the
final stage less the 13,619 um2 of the memories):

=============================== ============ ============ ============ ============ ============
Figure                          A0, rel-1.1  A0, after    B0, rel-1.1  B0, rec-1.1  B0, after
=============================== ============ ============ ============ ============ ============
static drop, sign-off           1.375%       1.377%       1.396%       1.842%       1.378%
worst memory clock buffer (mV)  8.27         4.99         9.77         12.90        4.94
power of the workload (mW)      130.11       130.37       130.77       130.72       130.87
setup, flow (ps)                +39.5        +108.8       +84.0        +82.7        +64.7
hold, flow (ps)                 +7.6         +6.3         +9.8         +9.7         +9.5
global route, edges over        5            7            15           21           19
global route wire (um)          955,090      967,261      999,662      994,653      999,835
detailed route violations       0            0            0            0            0
cell area, flow (um2)           11,510       11,539       11,983       11,946       11,989
=============================== ============ ============ ============ ============ ============

The worst places are bank 1's tag memory on VSS (A0 before), the link memory on VDD (A0 after), bank 1's tag buffer
on VDD (B0, rel-1.1), bank 2's tag buffer on VSS (B0, rec-1.1) and bank 1's tag memory on VSS (B0 after). The setup
changes come with the reset RTL of 682e05a and the different start of every later stage, and were not separated from
the buffers' moves.

Share of the drop
-----------------

``flow/grid_drop.tcl`` solves the grid of the floorplan alone, with the macros at the power of the specification's
table (8.9 mW for a data memory, 7.5 mW for a register file) and the cells' 21.2 mW spread evenly over the 5,841 tap
and boundary cells. It ran on the grid stage of the A0 build above::

    PLATFORM_DIR=$FLOW_HOME/platforms/asap7 GRID_DEF=build/glb/place/2_grid.def RESULTS_DIR=build/griddrop \
      openroad -no_init -no_splash -exit -threads 4 flow/grid_drop.tcl

and gave::

    grid drop: the cells' 21.2 mW over 5841 tap and boundary cells
    grid drop: VDD worst macro 9.42 mV at u_link.u_ram.u_macro (127.9530, 116.2560)
    grid drop: VDD worst cell 5.23 mV at PHY_EDGE_ROW_442_3_Left_75 (134.1900, 120.6900)
    grid drop: VSS worst macro 9.54 mV at u_bank1.u_tag.u_macro (206.5760, 116.2560)
    grid drop: VSS worst cell 5.08 mV at PHY_EDGE_ROW_441_3_Left_74 (134.1900, 120.4200)

The worst cells are the boundary cells at the row ends beside the link memory, each drawing 3.6 uW (5.2 uA) of the
cells' power. These are the 9.5 and 5.2 mV of the budget in *Quartzite-GLB Specification*, section Power grid, which
sets the block's share at 1.65% and leaves 0.35% to the grid above. The solve reads 0.1 to 0.2 mV less
than sign-off's 9.64 and 9.61 mV at the same memories on the routed A0.

The goal was seen to fail once on a layout over the share. A scratch copy of ``signoff/glb_b0.toml`` in
``build/scratch`` pointed its build entry at the read-only ``rec-1.1`` folder, and ``signoff run
build/scratch/glb_b0_rec.toml --only ir,power,goals -j 4 --out build/signoff/goal-rec-b0`` gave::

    PASS  ir           2 of 2 items passed, 1194 s
    FAIL  goals        0 of 7 items passed, 0 s
            fail ir_drop_pct: 1.8423 (at most 1.65)
    SIGNOFF FAIL glb_b0 (not signed off): 2 passed; failed: goals; ...

Nothing in ``rec-1.1`` was written by that run.

What failed or was not checked
------------------------------

The runs above made no full sign-off. Slack, routing, DRC, LVS, the views and the project's other checks were not run on
the new layouts, so the setup and hold above are the flow's and not sign-off's. The goals of the bench and the layout
report an error in a run of ``ir,power,goals`` alone, because those groups do not measure their figures, which makes the
verdict of all three runs SIGNOFF FAIL. Only the drop goal was judged. The buffers of a memory now stand up to 4.8 um
farther from its clock pins, which was not timed apart from the rest. Leaf buffers of the tree can still stand at the open
end of a stub, as in B0 above, and the share allows for one. A grid that closes the stubs beside the halos was not tried.
``runs/signoff.csv`` was not renewed, since no whole sign-off ran.
