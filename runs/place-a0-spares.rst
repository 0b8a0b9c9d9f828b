Spare cells in A0 and B0
========================

Both revisions were built with the spare cells of commit fcfa48a (``flow/spares.tcl``, sourced by the placement
after the scan chains are stitched) and the checks of cff1ffa. The netlists are those of release 1.0 (commit
9c8cd4e): the floorplan, grid and scan stages of the release build were copied into a fresh build folder, so
``make place THREADS=4`` started at placement, and ``make gds`` and ``make b0-gds`` then took both revisions
to GDS with ``PNR_THREADS=4``. A0 was placed in under a minute and reached GDS 13 minutes later, and B0, run
beside it, reached GDS in 16 minutes.

Spares
------

The placement log gives each group with the point it was found at::

    spares: bank2 with 73 cells at (63.5, 68.3) um, from 206 pins of u_bank2.u_tag.u_macro, flops on core_clk
    spares: centre with 73 cells at (134.2, 101.7) um, from 5410 cells of u_xbar u_walk u_fill u_link, flops on core_clk
    spares: axi with 73 cells at (131.9, 158.1) um, from 2570 cells of u_axi, flops on fabric_clk
    spares: 552 gates and ties, 32 flops

A first trial of the script in OpenROAD on the release placement DEF, with every group at the middle of its
units' cells, put all four bank groups between x = 64 and 105 um, because the named cells of every bank lie mostly
in the west half of the band. The bank groups were then set at the pin edge of each tag macro instead, which
spreads the eight groups over the core.

The tree stage (``flow/cts.tcl``) gained two lines, which mark the spare flops dont_touch once the tree is built.
The floorplan check leaves the spare flops out of its count of plain flops, which must otherwise be zero.

The cell count of the placed netlist (``make build/glb/place/counts.json``) keeps the spares apart, so the logic
cells stay at the 52,207 of the release netlist:

===================== ========= =========
Figure                A0        B0
===================== ========= =========
logic cells           52,207    54,752
spare cells           584       584
spare gates           472       472
spare flops           32        32
spare and input ties  80        80
spare area            57.4 um2  57.4 um2
utilization, netlist  52.28%    53.36%
with the spares       52.41%    53.48%
===================== ========= =========

The utilization is that of the floorplan check on the netlist handed to placement (``3_scan.def``), once without
and once with the area of the spares in the placed DEF.

Checks
------

``make check-floorplan`` passed on the A0 placement and, with ``FLOORPLAN_ROUTED``, on the final A0 DEF.
``make b0-place`` held the B0 placement to the A0 final DEF and passed, and the same script with ``--routed`` passed
on the final B0 DEF. Every spare item passed in each::

    check: pass spare mix: 8 groups of 65 cells each, as specified
    check: pass spare places: every group within 15 um of its middle and 20 um of what it serves
    check: pass spare inputs: 0 spare inputs not held by their group's tie cells
    check: pass spare clocks: 0 spare flops off their group's clock
    check: pass spare outputs: 0 spare outputs connected

To see the spare items fail, a copy of the A0 placed DEF was written by OpenROAD with the 73 cells and the tie nets
of ``bank2`` deleted and the output of ``spare_result_NAND2x1_0`` joined to its own tie net. The check exited 1::

    check: FAIL spare mix: 8 groups of 65 cells each, bank2 has 0 of 65
    check: FAIL spare places: every group within 15 um of its middle and 20 um of what it serves; bank2: 0 of 0 placed in the core
    check: FAIL spare inputs: 16 spare inputs not held by their group's tie cells, first spare_result_NAND2x1_0/A
    check: FAIL spare outputs: 1 spare outputs connected, first spare_result_NAND2x1_0/Y
    check: FAILED 4: spare mix, spare places, spare inputs, spare outputs

The placement checks of CI were run on the A0 placement, each on its own: ``make equiv-scan`` (proved in 43 s,
``Verdict: EQUIVALENT``), ``make reset-crossing-check``, ``make scan-check``, ``make reset-check``, and
``signoff run signoff/glb.toml --early build/glb/place/4_place.def --out build/signoff/early-a0-spares``, whose
verdict was ``SIGNOFF PARTIAL glb (not signed off): 5 passed``. The scan check counts the spare flops with the
flops that have no scan (``40 flops without scan (DFFASRHQNx1_ASAP7_75t_L, DFFASRHQNx1_ASAP7_75t_SL,
DFFHQNx2_ASAP7_75t_L)``) and found all 17,057 scan flops on the 16 chains. On the final netlists of both revisions
``make scan-check reset-check reset-crossing-check vt-share`` passed (B0 through the B0 build folder).

Sign-off groups on the final layouts, each with its own ``--out``:

================================================== ======================================================================================================
Run                                                Verdict
================================================== ======================================================================================================
A0 ``--only slack,electrical``                     2 passed (slack 42 of 42, electrical 13 of 13)
A0 ``--only structure,equiv,crossings``            3 passed (structure 7 of 7, equiv 6 of 6, crossings 8 of 8)
A0 ``--only clocks,placement,routing,constrained`` 4 passed (clocks 16 of 16, placement 4 of 4, routing 6 of 6, constrained 19 of 19)
B0 ``--only slack,electrical``                     2 passed (slack 42 of 42, electrical 13 of 13)
B0 ``--only structure,equiv,crossings,frozen``     4 passed
B0 ``--only clocks,placement,routing,constrained`` 4 passed (clocks 16 of 16, placement 4 of 4, routing 6 of 6, constrained 19 of 19)
================================================== ======================================================================================================

Structure listed no new constant output or unread input, so the open outputs and tied inputs of the spares need
no entry, and equiv proved both final netlists equal to their synthesized netlists with the spare flops in them.
B0's frozen check held its pins, pin order and outline to the A0 final DEF of this build. The worst A0 slack
lines::

    slack | output_setup/func/SS | 0.061707 ns (at least 0), fabric_rst_n to m_axi_rready
    slack | setup/func/SS | 0.069533 ns (at least 0), u_config.base_line[0]$_DFFE_PP_/QN to u_addr.a_same_bank[15]$_DFFE_PP_/D
    slack | hold/func/FF | 0.007783 ns (at least 0), u_fill.install_data[92]$_DFF_P_/QN to u_fill.install_data[183]$_DFF_P_/SI

and of B0::

    slack | output_setup/func/SS | 0.068145 ns (at least 0), fabric_rst_n to m_axi_rready
    slack | setup/func/SS | 0.081138 ns (at least 0), u_config.base_line[0]$_DFFE_PP_/QN to u_addr.a_same_bank[1]$_DFFE_PP_/D
    slack | hold/func/FF | 0.008705 ns (at least 0), u_prefetch.g_queue[1].g_slot[2].stored[15]$_DFF_P_/QN to u_prefetch.g_queue[1].g_slot[1].stored[15]$_DFF_P_/SI

Against the release (run record *Sign-off of release 1.0*), A0 lost 4.9 ps of setup (+61.7 against +66.6 ps, on
the same reset path) and 0.6 ps of hold (+7.8 against +8.4 ps). B0 lost 1.7 ps of setup (+68.1 against +69.8 ps)
and gained 0.6 ps of hold (+8.7 against +8.1 ps).

Timing
------

Slack is in ps at the slow corner for setup and at the fast corner for hold, from the flow's own reports. The
release columns are the layouts of release 1.0.

================================ ========== ========== ========== ==========
Stage and figure                 A0 release A0 spares  B0 release B0 spares
================================ ========== ========== ========== ==========
placement, core_clk setup        +45.0      +48.5      +40.6      +36.9
tree, core_clk setup             +23.5      +21.4      +31.4      +17.0
final, core_clk setup            +68.3      +60.1      +63.2      +70.1
final, fabric_clk setup          +62.2      +60.8      +71.5      +64.6
final, core_clk hold (FF)        +8.3       +7.9       +8.2       +8.9
final, fabric_clk hold (FF)      +11.4      +11.6      +11.6      +10.7
final cells without the spares   62,624     63,169     66,234     65,471
router violations                0          0          0          0
================================ ========== ========== ========== ==========

The differences lie within the spread between runs of one netlist; A0 took 510 more buffers than in the release and
B0 740 fewer. The tree reaches every spare flop through the same six levels as its neighbours (227.6 to 239.2 ps
at the slow corner in A0).

ECO trial
---------

A scratch session on the final A0 database moved input A of ``spare_bank2_NAND2x1_0`` from its tie net to the
output net of the nearest ``u_bank2`` flop, 0.3 um away, leaving the spare's output open, so that the function did
not change. It followed the steps of *Quartzite-GLB Integration Notes*, section Metal-only fix: incremental global
route, ``unset_dont_touch``, the new connection, ``odb::dbWire_destroy`` on both nets, then ``detailed_route``. The
router finished in 5.5 s with 0 violations and ``check_wiring: 0 faults``, and both nets were routed. No GDS was
written from it and no sign-off was run on it.

Not run
-------

The whole sign-off was not run on either revision, so DRC, LVS, IR drop, power, the bench on the final netlists
(gatesim) and the rtl check of the final netlists were not judged with the spares in. ``runs/signoff.csv`` is
unchanged. The hand-off views were not written again.
