Shift-mode timing and slack by path group of release 1.0
========================================================

The release layouts of 1.0 (commit 9c8cd4e) were timed again in OpenSTA from their routed
netlists, in both modes, to settle why the views check and sign-off read different hold margins
in shift mode, to count what the constraints leave unclocked or unconstrained, and to give the
slack of each clock, port group and reset bound on its own. No layout was rebuilt. The runs read
``build/glb/final/glb.v`` of A0 and B0 from the release build folder, with the SPEF of sign-off's
own extraction for the slack figures and the layout's ``glb.spef`` for the constraint check::

    make constraints-check CONSTRAINTS_NETLIST=<release>/glb/place/glb.v
    make constraints-check CONSTRAINTS_NETLIST=<release>/glb/final/glb.v CONSTRAINTS_SPEF=<release>/glb/final/glb.spef
    make timing-groups TIMING_GROUPS_NETLIST=<release>/glb/final/glb.v TIMING_GROUPS_SPEF=<signoff>/glb/parasitics/SS.spef

and likewise for B0, each with its own output folder under ``build/rel1``.

Shift mode
----------

The kit's clock gate, ``ICGx1_ASAP7_75t_L``, describes ``CLK`` to ``GCLK`` with three arcs: a
falling arc under ``when : "(ENA) + (!ENA * SE)"``, a falling arc under ``(!ENA * !SE)`` and an
unconditional arc with both edges. OpenSTA drops an unconditional arc whenever another arc between
the same pins is proven true by the constants. With ``scan_en`` held at 1 at the port, as
``glb_shift.sdc`` did, the first condition is proven, the unconditional arc is dropped, and only the
falling edge passes the gate. The clock network still reaches every register, so ``check_setup
-no_clock`` finds nothing missing and ``all_registers -clock`` lists all 17,078, but the rising edge
never arrives behind the 135 gates of A0. The constraint check below, on the routed A0 at SS with the
release ``glb_shift.sdc``::

    constraints shift: 17078 clock pins of edge-triggered registers, 13551 of them without a clock edge
    constraints shift: 19289 unconstrained endpoints, and 0 more on pins that the constraints hold unknown
    constraints shift FAIL: registers_without_clock 13551, unconstrained_endpoints 19289, port_to_port_paths 319, untimed_exceptions 0

The unconstrained endpoints are 13,540 ``SI`` pins, 3,580 ``D`` pins, 2,158 memory inputs and 11
scan outputs (counted at FF with sign-off's SPEF), such as ``u_axi.u_r_fifo.g_entry[1].stored[186]/SI``,
whose path reads ``Path is unconstrained``.

The three timers therefore disagreed on the same constraints:

- The router's timer carries the rising edge through the gates. Timed there, the same endpoint
  is clocked through ``u_axi.u_r_fifo.g_entry[1].u_gate.u_icg/GCLK``, so the layout flow repaired
  every register in shift mode.
- Sign-off loads a copy of the kit's sequential Liberty whose clock gates have no ``when`` on the
  first arc, so it clocks every register as well.
- OpenSTA with the kit's Liberty, which the views, the delivered ``glb_shift.sdc`` and a top's flat
  timing use, left the 13,551 registers behind the gates unclocked.

The port budgets count from ``at_mean_arrival``, which takes the mean over the registers that the
clock reaches when the constraints are read. In OpenSTA that mean left out the registers behind the
gates, so the budgets of the delivered ``glb_shift.sdc`` name ``u_input.i_index[131]`` and
``u_resets.u_fabric_rst.returned`` as reference registers, where sign-off names
``u_result.g_entry[6].entry_beat[60]`` and ``u_axi.u_r_fifo.g_entry[2].stored[70]``. The views check
moved the case analysis from the port to the ``SE`` pins of the scan flops after reading the
constraints. That clocked the gated registers but kept the reference registers of the ungated mean,
and it left the 135 ``SE`` pins of the gates as unconstrained endpoints, since ``scan_en`` then had
neither a value nor an input delay. On the release A0 at FF, with sign-off's SPEF, the three ways read
the same worst hold (+8.37 ps), because that path passes no gate.

The +2.4 ps of the record *Hand-off views of release 1.0* was read that way on the layout of that
record (``build/views-a0``, before the chains were stitched by clock leaf). It is not the release
layout, whose views check reads +8.3 ps against sign-off's +8.4 ps. On the older layout, the path
was an AXI read data input into an R FIFO word behind a gate, and the two sessions differ only in
the reference register of the ``fabric_clk`` budgets:

============================================ ============================== ==============================
Session on the layout of the views record    Reference of ``m_axi_*``       ``m_axi_rdata[201]`` hold, FF
============================================ ============================== ==============================
views check, ``SE`` held at the scan flops   ``u_axi.u_fabric.outstanding`` +2.4 ps (worst of the block)
                                             ``[1]`` at 115.9 ps
sign-off's Liberty, ``scan_en`` at the port  ``u_axi.u_r_fifo.g_entry[4]``  +5.2 ps (worst of the block
                                             ``.stored[235]`` at 118.8 ps   +3.95 ps, an ``SI`` hop)
============================================ ============================== ==============================

Sign-off's figure is the right one: in shift mode every gate is open, so every register is a sink of
the tree and counts in the mean. The +2.4 ps was 2.9 ps pessimistic. On the release layout the
delivered constraints erred the other way on the same inputs: the AXI input hold at FF reads
+20.2 ps with the release ``glb_shift.sdc`` in OpenSTA and +14.3 ps with the budgets of the full mean.

Trial fix
---------

A trial ``glb_shift.sdc`` still held ``scan_en`` at 1 at the port, and also marked the ``SE`` pins of
the clock gates (135 in A0, 151 in B0) unknown with ``set_logic_dc``. No condition of the gate's arcs is then proven,
the unconditional arc stays, and OpenSTA clocks every register with the kit's Liberty. Its budgets
now name the same reference registers as in func mode (``u_fill.g_data[3].data[166]`` and
``u_axi.u_r_fifo.g_entry[2].stored[12]`` with the layout's SPEF), as they should, since scan shift
uses the same trees. The timer warns once per gate (``Warning 1521: propagated logic value 1
differs from constraint value of X``), and the gates' ``SE`` checks have no timed arrival. Those
pins are the one exception the constraint check lists instead of counting, because the
constraints hold them unknown on purpose and ``scan_en`` holds still through shift. The views
check's own move of the case analysis was removed from ``scripts/views_ports.tcl``, so its flat
session reads the constraints as sign-off does.

Constraint check
----------------

``scripts/check_constraints.tcl`` counts, in one mode: registers whose active edge never arrives at
the clock pin (besides those that ``check_setup -no_clock`` lists), unconstrained endpoints from
``check_setup -unconstrained_endpoints``, outputs that an input other than a clock reaches through
no register (``find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -unconstrained``),
and full false paths or disabled arcs in the constraints as written back by the timer. It fails on
any of them. Check results on the release, at SS, with the pointer bound in func mode and the trial
shift constraints in shift mode (the released shift constraints fail as quoted above):

========== ========= ===== ===================== ============= =================== ========
Revision   Netlist   Mode  Registers without     Unconstrained Outputs reached     Verdict
                           a clock edge          endpoints     from an input
========== ========= ===== ===================== ============= =================== ========
A0         placed    func  0                     0             319                 FAIL
A0         placed    shift 0                     0             319                 FAIL
A0         routed    func  0                     0             319                 FAIL
A0         routed    shift 0                     0             319                 FAIL
B0         placed    func  0                     0             319                 FAIL
B0         placed    shift 0                     0             319                 FAIL
B0         routed    func  0                     0             319                 FAIL
B0         routed    shift 0                     0             319                 FAIL
========== ========= ===== ===================== ============= =================== ========

Every failure is the reset ports: ``core_rst_n`` and ``fabric_rst_n`` reach 319 of the 350 outputs
through no register, in both modes, for example ``core_rst_n -> idx_ready`` and
``fabric_rst_n -> m_axi_araddr[10]``. That is expected until the outputs are gated from registers
only, and the check is meant to fail on it. The check was seen to fail on two broken inputs:

- the release ``glb_shift.sdc`` on the routed A0: 13,551 registers without a clock edge and 19,289
  unconstrained endpoints, as quoted above;
- a copy of ``glb_func.sdc`` without the input delays of the AXI inputs, on the placed A0: 2,104
  unconstrained endpoints, such as ``u_axi.u_r_fifo.g_entry[0].stored[0]/D``.

With ideal clocks (the placed netlists), ``check_setup`` lists no unconstrained endpoint behind a
gate that passes no rising edge, so the count of clock edges at the registers is what catches it.
A path through a flop's asynchronous set or clear counts as passing a register, as in the timer's
default. The count of port paths is one per output (its worst path), not one per pair of ports.

Slack by path group
-------------------

``scripts/timing_groups.tcl`` times each group with ``find_timing_paths -from ... -to ...`` in one
session per mode and corner, with the derates and uncertainty that the constraints set. Setup and
hold slack in ps; a crossing and a reset have no hold check, and the reset rows include the paths
from the reset ports to the outputs:

Functional mode:

================================ =============== =============== =============== ===============
Group                            A0 SS           A0 FF           B0 SS           B0 FF
================================ =============== =============== =============== ===============
core_clk, register to register   +79.4 / +20.5   +397.5 / +8.4   +79.1 / +23.0   +399.9 / +8.1
fabric_clk, register to register +595.5 / +33.3  +918.8 / +11.6  +686.4 / +33.4  +972.5 / +11.1
core_clk to fabric_clk           +333.2 / none   +412.7 / none   +334.0 / none   +414.4 / none
fabric_clk to core_clk           +606.2 / none   +799.7 / none   +479.8 / none   +720.6 / none
index inputs                     +136.0 / +45.9  +324.4 / +17.4  +140.2 / +40.5  +331.5 / +14.2
res_ready                        +78.3 / +50.6   +291.7 / +25.3  +69.9 / +69.8   +295.6 / +25.5
AXI inputs                       +267.8 / +45.9  +409.2 / +14.3  +292.0 / +33.7  +423.4 / +12.2
scan_in, core_clk chains         +326.2 / +36.1  +426.1 / +16.6  +295.1 / +34.6  +410.1 / +18.8
scan_in, fabric_clk chains       +669.2 / +43.3  +769.6 / +19.6  +705.8 / +60.6  +782.9 / +30.0
idx_ready                        +184.0 / +207.5 +329.0 / +104.8 +174.5 / +196.4 +315.1 / +103.8
result outputs                   +191.2 / +104.7 +330.6 / +52.4  +151.6 / +120.7 +306.9 / +67.6
AXI outputs                      +309.3 / +124.1 +442.1 / +64.0  +338.8 / +121.7 +457.4 / +62.8
scan_out                         +203.5 / +135.1 +348.2 / +70.0  +195.0 / +121.8 +345.6 / +54.8
core_rst_n bound                 +84.8 / none    +172.8 / none   +93.5 / none    +175.4 / none
fabric_rst_n bound               +66.6 / none    +163.5 / none   +76.4 / none    +164.9 / none
================================ =============== =============== =============== ===============

Shift mode, with the trial shift constraints:

================================ ================ ================ ================ ================
Group                            A0 SS            A0 FF            B0 SS            B0 FF
================================ ================ ================ ================ ================
core_clk, register to register   +9079.4 / +20.5  +9397.5 / +8.4   +9079.1 / +23.0  +9399.9 / +8.1
fabric_clk, register to register +9262.5 / +33.3  +9585.8 / +11.6  +9353.4 / +33.4  +9639.5 / +11.1
core_clk to fabric_clk           +712.7 / none    +850.1 / none    +703.7 / none    +845.3 / none
fabric_clk to core_clk           +606.2 / none    +799.7 / none    +479.8 / none    +720.6 / none
index inputs                     +9136.0 / +45.9  +9324.4 / +17.4  +9140.2 / +40.5  +9331.5 / +14.2
res_ready                        +9078.3 / +50.6  +9291.7 / +25.3  +9069.9 / +69.8  +9295.6 / +25.5
AXI inputs                       +8934.8 / +45.9  +9076.2 / +14.3  +8959.0 / +33.7  +9090.4 / +12.2
scan_in, core_clk chains         +5726.2 / +36.1  +5826.1 / +16.6  +5695.2 / +34.6  +5810.1 / +18.8
scan_in, fabric_clk chains       +5736.2 / +43.3  +5836.6 / +19.6  +5772.8 / +60.6  +5849.9 / +30.0
idx_ready                        +9184.1 / +207.5 +9329.1 / +104.8 +9174.7 / +196.4 +9315.1 / +103.8
result outputs                   +9191.3 / +104.7 +9330.6 / +52.4  +9151.7 / +120.7 +9306.9 / +67.6
AXI outputs                      +8976.3 / +124.1 +9109.1 / +64.0  +9005.8 / +121.7 +9124.4 / +62.8
scan_out                         +5653.2 / +135.1 +5789.3 / +70.0  +5645.0 / +121.8 +5792.5 / +54.8
core_rst_n bound                 +84.2 / none     +172.2 / none    +92.8 / none     +174.8 / none
fabric_rst_n bound               +66.7 / none     +163.5 / none    +76.5 / none     +164.9 / none
================================ ================ ================ ================ ================

Against sign-off
----------------

Worst setup and hold in shift mode, in ps: sign-off's figures from its release reports
(``timing/shift/<corner>/setup.rpt`` and ``hold.rpt`` of ``glb`` and ``glb_b0``), and this
record's, with the release ``glb_shift.sdc`` (A0 only) and with the trial one (new SDC):

======== ====== =============== ================== ============== ============== ================= =============
Revision Corner Setup, sign-off Setup, release SDC Setup, new SDC Hold, sign-off Hold, release SDC Hold, new SDC
======== ====== =============== ================== ============== ============== ================= =============
A0       SS     +66.7           +66.7              +66.7          +20.5          +25.6             +20.5
A0       FF     +163.5          +163.5             +163.5         +8.4           +8.4              +8.4
B0       SS     +76.5           not run            +76.5          +23.0          not run           +23.0
B0       FF     +164.9          not run            +164.9         +8.1           not run           +8.1
======== ====== =============== ================== ============== ============== ================= =============

The setup figures are the reset bound of ``fabric_rst_n`` to ``m_axi_rready`` in every case, and
the hold figures ``core_clk`` register to register paths. With the release constraints, OpenSTA
missed sign-off's worst hold path of A0 at SS, between two fill buffer registers
(``u_fill.install_data[135]`` to ``[231]``) behind a clock gate, and read +25.6 ps instead of
+20.5 ps. With the new constraints every figure equals sign-off's. The AXI input hold of A0 at FF
moves from +20.2 ps to +14.3 ps with the reference registers, which the worst figures do not show.

Gray pointers
-------------

Arrival of each pointer bit at the ``D`` pin of its first synchronizer stage, from the edge of the
pointer's own clock with its latency, in func mode at SS. The spread is the latest late arrival of
any bit less the earliest early arrival of any bit. The allowed spread is one period of the
pointer's clock less the first stage's setup and the 30 ps of uncertainty, as the specification
states in Clocks and resets:

======== ==================== ========== ============== ============== ============= =======
Revision Pointer              Clock      Latest arrival Spread of late Spread, late  Allowed
                                                        arrivals       to early
======== ==================== ========== ============== ============== ============= =======
A0       AR FIFO write        core_clk   388.8          24.9           80.3          943.2
A0       AR FIFO read         fabric_clk 356.7          22.7           71.3          1,280.9
A0       R FIFO write         fabric_clk 353.5          42.3           88.3          1,278.2
A0       R FIFO read          core_clk   382.7          28.8           82.6          944.1
B0       AR FIFO write        core_clk   379.2          38.1           91.3          944.7
B0       AR FIFO read         fabric_clk 364.0          56.8           102.4         1,278.0
B0       R FIFO write         fabric_clk 351.7          40.0           82.4          1,274.7
B0       R FIFO read          core_clk   376.5          34.0           88.3          943.5
======== ==================== ========== ============== ============== ============= =======

The largest spread, 102.4 ps on the read pointer of the AR FIFO in B0, is 8% of what that pointer
allows. At FF every spread is 59.4 ps or less.

``glb_func.sdc`` now bounds the two ``core_clk`` pointers to 500 ps with ``set_max_delay
-ignore_clock_latency``. The 1.0 ns crossing bound alone leaves them no room for the skew of their
launching clock. The ``core_clk`` to ``fabric_clk`` crossing of A0 then reads +333.2 ps at SS
instead of +712.7 ps, the slack of the pointer paths under the tighter bound. OpenSTA has no
``set_max_skew``, so the spread itself is measured here and not constrained.

Sign-off was run on the release A0 with both new constraint files, with its own output folder::

    signoff run signoff/glb.toml -D build=<release> --only timing --out build/so-timing -j 2

It accepted the pointer bound (sdc, exceptions and slack passed, the bound on the eight registers),
but failed constrained on the shift constraints::

    FAIL  constrained  18 of 19 items passed, 3583 s
            fail endpoints/shift: 135 endpoints are unconstrained: u_axi.u_ar_fifo.g_entry[0].u_gate.u_icg/SE, ...

The gates' ``SE`` pins, held unknown, are endpoints without an arrival, which sign-off does not
excuse. The shift change was therefore taken back: ``glb_shift.sdc``, the views check and the
integration notes are as released, and the constraint check still fails the released shift
constraints on the 13,551 registers without a clock edge. This stays open. A fix must clock every
register in OpenSTA with the kit's Liberty and leave no endpoint without an arrival, for example by
timing ``scan_en`` into the gates with an input delay of its own, which the crossing bounds of
shift mode would then have to allow for.

Not run or not checked
----------------------

- No layout was built with the new constraints. The layout flow's timer already clocked the gated
  registers, so the shift repairs should not change, but that is not shown.
- The views were not written again, so the delivered ``glb_shift.sdc`` of release 1.0 still names
  the reference registers of the ungated mean. ``make views-check`` was not run.
- The gates' ``SE`` pins are untimed in shift mode by construction. The step from shift to capture,
  when ``scan_en`` falls, is timed in no mode of this project.
- The functional figures were taken with the pointer bound written with escaped brackets, which
  OpenSTA matched on the netlists (the same eight registers). Sign-off's database names carry the
  backslashes and matched nothing, so the committed bound names the registers by a plain wildcard.
- The figures through the memories rest on their typical-only Liberty and are estimates.

Liberty copies for the clock gates
----------------------------------

The open shift fix was taken up in the Liberty instead of the constraints. ``glb_shift.sdc`` is
unchanged and still holds ``scan_en`` at 1 at the port, so the layout flow reads the same file as
before. Every timer session of the project that reads the standard cells (the constraint check,
the slack by path group, the reset paths, the views writers and the flat sessions of the views
check) now reads the list ``timer_libs`` of the ``Makefile``. It names the kit's cells, except that
the sequential files are copies that ``flow/liberty_gates.py`` writes into ``build/liberty``. In
those copies the two falling ``CLK`` to ``GCLK`` arcs of each ``ICGx*`` cell carry no ``when`` and
no ``sdf_cond``. None of the gate's arcs is then conditional, so OpenSTA keeps the arc with both
edges and clocks the registers behind the gates, as the router's timer and sign-off do. The gate
passes both edges with ``SE`` at 1, so the copy describes the cell in shift mode. Each copy is
made once per build folder::

    liberty gates: ICGx1_ASAP7_75t_L: 2 CLK to GCLK arcs made unconditional
    liberty gates: 10 cells changed, written to build/liberty/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

The script fails where it finds no such arc, as it did when it was given the kit's INVBUF file
(``liberty gates FAIL: no conditional CLK to GCLK arc of an ICG cell``). The views check's flat
shift sessions and ``scripts/reset_paths.tcl`` no longer move the case analysis from the port to
the scan flops, so the views check, the reset paths, the delivered ``glb_shift.sdc`` and sign-off
read the same constraints.

Constraint check, at SS, on the release netlists (``make constraints-check`` with
``CONSTRAINTS_NETLIST`` and, for the routed ones, ``CONSTRAINTS_SPEF`` of the layout), and on the
placed and routed netlists of the reset RTL, in which the reset ports no longer reach the outputs:

========== ======= ===== ================= ============== =============== =======
Design     Netlist Mode  Registers without Unconstrained  Outputs reached Verdict
                         a clock edge      endpoints      from an input
========== ======= ===== ================= ============== =============== =======
A0 release placed  func  0                 0              319             FAIL
A0 release placed  shift 0                 0              319             FAIL
A0 release routed  func  0                 0              319             FAIL
A0 release routed  shift 0 (was 13,551)    0 (was 19,289) 319             FAIL
B0 release placed  func  0                 0              319             FAIL
B0 release placed  shift 0                 0              319             FAIL
B0 release routed  func  0                 0              319             FAIL
B0 release routed  shift 0                 0              319             FAIL
reset RTL  placed  func  0                 0              0               PASS
reset RTL  placed  shift 0                 4              0               FAIL
reset RTL  routed  func  0                 0              0               PASS
reset RTL  routed  shift 0                 4              0               FAIL
========== ======= ===== ================= ============== =============== =======

Every register is now clocked in shift mode: 17,078 clock pins in A0, 17,892 in B0 and 17,080 with
the reset RTL. The release netlists still fail on the reset ports only, as above. With the reset
RTL, shift mode fails on four ``D`` pins of the reset synchronizers::

    constraints shift: unconstrained_endpoints: u_resets.u_core_rst.reset$_DFF_P_/D
    constraints shift: unconstrained_endpoints: u_resets.u_core_rst_fabric.sync_stage2$_DFF_P_/D
    constraints shift: unconstrained_endpoints: u_resets.u_fabric_rst.reset$_DFF_P_/D
    constraints shift: unconstrained_endpoints: u_resets.u_fabric_rst_core.sync_stage2$_DFF_P_/D

With ``test_mode`` high, these flops load ``!reset_n`` straight from the port
(``rtl/glb_reset_sync.sv`` and ``rtl/glb_reset_copy.sv``). The only constraint on that path is the
1 ns bound of the reset ports, which OpenSTA does time (``core_rst_n`` to
``u_resets.u_core_rst.reset`` meets it with +900.9 ps on the placed netlist), but the arrival carries
no clock, so ``check_setup`` counts the pin as unconstrained. It has nothing to do with the clock
gates and is left open. The check was seen to fail on a copy of ``glb_shift.sdc`` without the input
delays of the AXI inputs, on the routed A0: 2,104 unconstrained endpoints, such as
``u_axi.u_r_fifo.g_entry[0].stored[102]/D``.

Views check on the release A0 (``make views-check BUILD=build/views-rel-a0
VIEWS_DB=<release>/glb/final/glb.odb``), which wrote every view again with the copies. The
delivered ``glb_shift.sdc`` now takes its port budgets from the same reference registers as
``glb_func.sdc`` (``u_fill.g_data[3].data[166]`` for ``core_clk`` and
``u_axi.u_r_fifo.g_entry[2].stored[12]`` for ``fabric_clk``), where the release file named
``u_input.i_index[131]`` and ``u_resets.u_fabric_rst.returned``. Shift mode, from the check's
compare reports:

====== ============= =========== ========================= ============
Corner Block setup   Block hold  Delivered SDC against own Hold, sign-off
====== ============= =========== ========================= ============
SS     +65.2 ps      +20.5 ps    0.0 ps                    +20.5 ps
FF     +163.1 ps     +8.3 ps     0.0 ps                    +8.4 ps
TT     +128.5 ps     +13.2 ps    0.1 ps                    not compared
====== ============= =========== ========================= ============

The check reads the SPEF of the layout's extraction, and the 0.1 ps against sign-off's FF hold
comes from that SPEF. Every port arc of the six models is within the 2.0 ps bound. The check
still fails, in every mode and corner, on the reset bounds alone, because ``glb_views_resets.sdc``
now hands the top 500 ps of each reset pin and the release layout's reset-to-output paths leave it
far less::

    views compare shift FF FAIL: core_rst_n late: block 171.9 ps, model 495.2 ps
    views compare shift FF FAIL: fabric_rst_n late: block 163.1 ps, model 494.9 ps

Because of that failure, the step that feeds the check a broken model and a broken reset budget did
not run. The same comparison was run by hand on the shift ports at FF with a model whose
``idx_ready`` is 5 ps earlier than the block's, and it failed on that port (``idx_ready late: block
352.2 ps, model 347.2 ps``). The structure check passed, and failed on its broken pin order.

The slack by path group of the routed A0 in shift mode at FF, with sign-off's SPEF and the released
``glb_shift.sdc`` (``make timing-groups`` with ``TIMING_GROUPS_SPEF`` of sign-off), now reads what the
trial constraints gave above, and the worst hold equals sign-off's::

    timing groups shift FF: core_clk core_clk                 setup    9397.5 ps  hold       8.4 ps
    timing groups shift FF: input    axi                      setup    9076.2 ps  hold      14.3 ps

The AXI input hold of +14.3 ps is the figure of the budgets from the full mean, against +20.2 ps with
the kit's Liberty.

Not run with the copies:

- No layout was built again. The layout flow reads the kit's Liberty and ``glb_shift.sdc`` as
  before, so it is not affected.
- The views check of B0 and sign-off were not run. Of ``make timing-groups`` only the shift
  session at FF of the routed A0 was run (above). ``make reset-paths`` was not run. Its script was
  run by hand in shift mode on the routed layout of the reset RTL, and it passed with the figures
  that it gave with the case analysis at the scan flops (756.8 ps left to the top on
  ``core_rst_n`` and 791.2 ps on ``fabric_rst_n``, no path from an input to an output).
- The four reset synchronizer inputs of the reset RTL in shift mode remain open.
