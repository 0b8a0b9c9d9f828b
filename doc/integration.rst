=================================
Quartzite-GLB Integration Notes
=================================

The GLB is delivered as a hard block, ``glb``, placed once beside each of the 16 SpMV engines. It takes index groups from
its engine on the west side, returns elements on the east side, and reads memory over AXI4 on the north side. Clocks,
resets and scan enter on the south side. A0 and B0 have the same outline, pins, pin order, macros and grid, so a slot
planned for A0 keeps its place, its wiring to the pins and its supply connections for B0. The timing, test and power
figures of B0 differ, and what you must redo for it is listed under Revision B0 in an A0 slot. B1 is a metal-only
stepping of B0, and what you redo for it is listed under Revision B1 in a B0 slot. These notes give what you
need to place and connect the block. The signals themselves are defined in *Quartzite-GLB Interface*.

Ports by side
=============

===== ========================================================== ===== ====== =============================================
Side  Ports                                                      Pins  Layer  Position
===== ========================================================== ===== ====== =============================================
west  ``idx_*``                                                  265   M4, M6 band between the two rows of data macros
east  ``res_*``                                                  273   M4, M6 band between the two rows of data macros
north ``m_axi_ar*``, ``m_axi_r*``                                328   M5, M7 gap between the two north-side banks
south ``core_clk``, ``fabric_clk``, resets, ``test_mode``,       38    M5, M7 gap between the two south-side banks
      ``scan_en``, ``scan_in``, ``scan_out``
===== ========================================================== ===== ====== =============================================

Place the block so that its engine's index and result buses arrive from the west and leave to the east, and the memory
fabric reaches it from the north.

Pin order
=========

The pin order of each side comes from the A0 floorplan, and B0 is built from the same floorplan with the same pins.
``doc/glb_pin_order.csv`` holds it for both revisions, one row a pin shape with port, direction, side, layer and
position in um. Its first line names the script that writes it. ``make views`` writes the same file as ``glb_pins.csv``
from each routed revision, and it must equal the committed one row for row. Pins that share a side are listed in order
along the edge, from south to north on the west and east sides and from west to east on the north and south sides.

The six wide buses are in bit order, with the highest bit first along the edge: ``idx_index`` and ``res_data`` from
bit 255 at the south end, ``m_axi_rdata`` and ``m_axi_araddr`` from their top bit at the west end, and ``scan_in`` and
``scan_out`` from bit 15 at the west end. Other pins of the same side lie between some of their bits. ``m_axi_arid`` and
``m_axi_arburst`` are in rising bit order from the west, and ``m_axi_rresp`` in falling order. The pins of the other
narrow buses were placed without a bit order, and their order is frozen with the rest:

=================== ====== ==============================
Bus                 Side   Bits in order along the edge
=================== ====== ==============================
``idx_tag``         west   0, 3, 1, 5, 4, 2
``res_tag``         east   2, 5, 1, 4, 3, 0
``res_mask``        east   1, 4, 5, 7, 6, 0, 2, 3
``m_axi_arlen``     north  3, 5, 2, 0, 7, 6, 4, 1
``m_axi_arsize``    north  0, 2, 1
``m_axi_rid``       north  4, 0, 3, 2, 5, 1
=================== ====== ==============================

The positions of every pin are in ``doc/glb_pin_order.csv``.

Clocks
======

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 750 MHz. The two are asynchronous, and the block synchronizes each
crossing itself, so you need no phase relation between them. In scan shift both run at 100 MHz.

The ``core_clk`` tree is rooted at the south centre of the block and ``fabric_clk`` runs up the middle to the north centre.
The insertion delay and skew of each revision at SS, with the specification's driver on the clock ports, are given
under Revision B0 in an A0 slot, and the mean arrival at each corner under Hand-off views.

Resets
======

Both resets are active low, and each may be asserted alone, at any time, and released in any order. The block takes
each reset at an edge of its own domain's clock, so a port may fall at any time, and it synchronizes the release
itself. A pulse of any width on ``core_rst_n`` either resets the core domain fully or has no effect. Each domain leaves
the reset only after its copy has passed through the other domain and back. *Quartzite-GLB Interface*, section Resets,
gives the timing at each port.

Your top must keep to these rules:

- At power-on, assert both resets.
- Drive ``fabric_rst_n`` without runts and hold it low for at least 2.667 ns (two ``fabric_clk`` cycles). It also
  resets the memory side of the AXI port, which need not act on a runt, and both sides must see every pulse.
- Reset the memory side of the AXI port with the same ``fabric_rst_n``. After a fabric reset the block issues again the
  reads that were lost, with the same IDs, so a beat of a read issued before the reset must never arrive after it.
- Run both clocks while a reset is asserted and for 20 ns after it is released.
- Keep ``fabric_clk`` running while you reset the core. If your top stops ``fabric_clk`` while the memory side is
  idle, start it again no later than the core reset. A core reset while ``fabric_clk`` is stopped holds the core
  domain in reset, with ``idx_ready`` and ``res_valid`` low, until ``fabric_clk`` has run again for 20 ns, because the
  core leaves the reset only once its copy has passed through the fabric domain and back. A fabric reset while
  ``core_clk`` is stopped holds the fabric domain in the same way.
- You may stop ``core_clk`` at any time, also with reads outstanding.

While a domain's clock is stopped, its handshake outputs (``idx_ready`` and ``res_valid`` on ``core_clk``,
``m_axi_arvalid`` and ``m_axi_rready`` on ``fabric_clk``) keep the values they had at its last edge, even with its reset
asserted.

After a core reset the index port stays not ready while the cache is cleared. The bound and what happens to traffic in
flight are in *Quartzite-GLB Interface*, section Resets.

AXI4 signals not on the block
=============================

The block has no ``arlock``, ``arcache``, ``arprot``, ``arqos``, ``arregion`` or user signals. Tie them at the level above
to the values that your fabric needs for ordinary cacheable data reads. Every read is a single 32-byte beat, and the block
ignores ``m_axi_rlast``.

Timing at the boundary
======================

The block is timed with an input and output delay on each port, a stated driver and a stated load, all listed in
*Quartzite-GLB Specification*, section Timing budgets. Your logic on each port must fit in the part of the cycle that
those delays leave to it. The reset ports have no clock of their own, and their bounds are given under Reset ports in
Hand-off views below.

Power
=====

The supply pins are the 12 M9 straps of each net, 1.6 um wide and 21.6 um apart. The specification limits the static IR
drop to 2% of the supply on each rail, from the supply to the cells, and the drops of the block and of the grid above
add. In the stack the block is fed through the micro-bumps on its M9: VDD bumps at (25 + 50i, 25 + 50j) um and VSS bumps
at (50 + 50i, 50 + 50j) um from its lower-left corner, 20 and 15 of them, each with a 16 um pad on the M9 strap of its
net under it, or on the nearest one where the pad covers none. Fed that way, with the power of the release run, the
block's own grid drops the following (*Quartzite-GLB Specification*, section Power grid, Feed at the bumps):

======== ================= ================= ===================== =====================
Revision VDD at the bumps  VSS at the bumps  Current of a VDD bump Current of a VSS bump
======== ================= ================= ===================== =====================
A0       3.29% (23.1 mV)   3.98% (27.8 mV)   6.0 to 13.7 mA        5.1 to 21.8 mA
B1       3.28% (23.0 mV)   3.97% (27.8 mV)   5.8 to 13.6 mA        5.0 to 21.8 mA
======== ================= ================= ===================== =====================

This is more than the 2% limit before any drop of your grid, so no revision built so far meets the limit in this stack,
whatever your grid, and this stays open. B0, A1 and B2 have the same M8 and M9 as A0 and B1. The block draws 186 mA per
rail, and the bump at (50, 50), which feeds the south-west corner, carries the most. Size the connection of each bump in
your grid for the currents above.

The block's sign-off feeds each net along all of its M9 straps and holds that drop to the block's share of 1.65% (1.372%
to 1.376% in release 1.3). That figure bounds the block's own grid only and leaves out the spread from the bumps over M8
and M9. A full-layer revision with M8 and M9 of 2.0 um every 6.25 um for each net would drop 0.77% on VDD and 1.40% on
VSS at the bumps in the specification's grid solve, within the share. Your grid could then take the other 0.35%
(2.45 mV) from its supply to the bumps at 186 mA per rail, a resistance of at most 13 mohm from your supply to all the
bumps of one net in parallel.

At the activity of the workload run, on the routed netlist with its parasitics, the block draws about 130 mW in either
revision (the figures of the release run are in the README). The memories count twice over in that figure. Their Liberty
gives each an internal power (50.4 mW for the 13 macros at the workload's activity), and the sign-off adds the share
that the specification gives, 6 mW for each data memory and 2 mW for each register file (58 mW), since the kit's
memories have no real power model. The memories thus stand for about 108 mW of the total, and the static drop is
computed with the same currents. The grid over the register files is denser than over the data memories, because a
register file draws about six times the current per area (*Quartzite-GLB Specification*, section Power grid).

Revision B0 in an A0 slot
=========================

B0 is built in the A0 floorplan, and its sign-off holds its pins, pin order and outline to the A0 layout. Its logic,
clock trees and scan chains are its own, so the figures below differ. They are those of the release run of release 1.2
(run record *Sign-off of release 1.2*). The insertion delay is the latest at a register, and the skew the spread over
all registers, from the final clock report of the layout.

================================================ =========================== ===========================
Item                                             A0                          B0
================================================ =========================== ===========================
``core_clk`` mean arrival at SS                  211.1 ps                    207.1 ps
``fabric_clk`` mean arrival at SS                188.8 ps                    184.2 ps
``core_clk`` insertion delay and skew at SS      233.5 ps and 17.9 ps        247.6 ps and 47.4 ps
worst optimism of a model arc                    0.3 ps                      0.4 ps
flops of the ``core_clk`` chains 0 to 13         1,061 or 1,062              1,119 or 1,120
flops of the ``fabric_clk`` chains 14 and 15     1,098 or 1,099              1,098 or 1,099
power of the workload                            130.3 mW                    131.0 mW
static drop, worst rail                          1.374%                      1.376%
================================================ =========================== ===========================

For B0 you must therefore:

- balance your clock tree to B0's arrivals, which are listed for every corner under Timing the models,
- load B0's models (``make b0-views``), whose arcs differ from A0's,
- take the chain lengths and inversions from B0's ``glb.v`` and generate the scan patterns again.

The power and drop of B0 stay within the share of the drop given under Power.

Revision B1 in a B0 slot
========================

B1 changes only wires and vias of B0 (*Quartzite-GLB Revision B0*, section Revision B1). Its cells, their places, the
clock tree, the scan chains, the pins, the pin order, the outline, the supply grid above M6 and every mask below M1 are
those of B0, and its sign-off holds the base layers, ports, pins, pin order and outline to the B0 layout. The 24 spare
gates that it connects are gates, not flops. The figures below compare the B1 and the B0 of the release run of 1.3
(run record *Sign-off of release 1.3*); the model figures were made with ``scripts/compare_models.py`` on the views of
that run.

================================================ ============================================================
Item                                             B1 against B0
================================================ ============================================================
outline, pins, pin order, LEF abstract           equal (``glb.lef`` lists the same pins with the same shapes)
masks                                            M1 to M7 and V1 to V6 change; no shape changes on any other layer
clock tree                                       the same cells and wires; ``core_clk`` mean arrival at SS
                                                 225.3 ps against 225.2 ps, insertion delay and skew equal
scan chains                                      the same flops in the same order, so the same lengths and inversions
delivered constraints                            equal, apart from the register named as reference pin of each input
                                                 budget and the order of lines
port timing of the models                        every table entry within 1.02 ps of B0's in both modes at SS, FF and
                                                 TT, but two tables: at FF the second clock-to-output table of
                                                 ``scan_out[8]`` differs by up to 3.9 ps in one load column, and at
                                                 SS the second falling table of ``res_data[212]`` has four load
                                                 points in B1 against five in B0 and was not compared entry by entry
power of the workload                            129.7 mW (B0 131.0 mW)
static drop, worst rail                          1.372% (B0 1.376%)
================================================ ============================================================

For B1 in a slot built for B0 you must therefore:

- take B1's GDS, since the metal masks M1 to M7 and their vias differ, and run the top's DRC and LVS again with it;
- load B1's models, parasitics and constraints (``make b1-views``) and time the top again; the input budgets of B1's
  delivered constraints name another register as their reference pin, with the same values;
- generate the scan patterns again, since the logic that feeds the prefetch offer of each bank changed, while the
  chains stay as they are.

Your clock tree, floorplan, pin wiring and supply connections stay as they are for B0.

Steppings A1 and B2 in an A0 or B1 slot
=======================================

A1 and B2 fix the erratum of the reset handshake of A0, B0 and B1 (*Quartzite-GLB Steppings A1 and B2*). A1 changes only
wires and vias of A0, and B2 only those of B1. Their cells, cell places, clock tree, scan chains, pins, pin order,
outline, the supply grid above M7 and every mask below M1 are those of the base. The sign-off of each holds its base
layers, clock tree, ports, pins, pin order, outline and the layers V7, M8, V8 and M9 to the base, and the ECO stage
held the masks to the released ones by digest before it started.

If you keep A0, B0 or B1, do not assert a reset port again until 20 ns after it rose, since a reset that arrives during
the release of the last one is mishandled (*Quartzite-GLB Interface*, section A reset again during the release).

For A1 in a slot built for A0, or B2 in one built for B1, you must:

- take the stepping's GDS, since the metal masks M1 to M7 and their vias differ, and run the top's DRC and LVS again
  with it;
- load the stepping's models, parasitics and constraints (``make a1-views`` or ``make b2-views``) and time the top
  again, since the reset synchronizers' nets changed;
- generate the scan patterns again, with the pending flops taken as unknown and the request flops masked (Test
  patterns below); the chains stay as they are;
- keep both clocks running for 27 ns after a reset port rises, where a reset can arrive again during the release of
  the last one, and hold both resets low for at least 20 ns with both clocks running at power-on;
- start the six flops of each reset handshake in the table below at 0 or 1 in a four-state simulation of your top.
  They have no reset, and from an unknown start they stay unknown, and so do ``idx_ready``, ``res_valid``,
  ``res_error``, ``m_axi_arvalid``, ``m_axi_rready`` and every output behind them, for the whole simulation. Any
  values will do, as in silicon (*Quartzite-GLB Steppings A1 and B2*, section Power-up and test).

======================== =================================================== ===================================================
Flop                     ``core_rst_n`` handshake                            ``fabric_rst_n`` handshake
======================== =================================================== ===================================================
request                  ``u_resets.u_core_rst.request$_DFF_P_``             ``u_resets.u_fabric_rst.request$_DFF_P_``
pending                  ``spare_bank2_DFFHQNx2_3`` (A1 and B2)              ``spare_axi_DFFHQNx2_2`` (A1), ``spare_axi_DFFHQNx2_0`` (B2)
copy, first and second   ``u_resets.u_core_rst_fabric.sync_stage1$_DFF_P_``  ``u_resets.u_fabric_rst_core.sync_stage1$_DFF_P_``
                         and ``sync_stage2$_DFF_P_`` (on ``fabric_clk``)     and ``sync_stage2$_DFF_P_`` (on ``core_clk``)
return, first and second ``u_resets.u_core_rst_seen.sync_stage1$_DFF_P_``    ``u_resets.u_fabric_rst_seen.sync_stage1$_DFF_P_``
                         and ``sync_stage2$_DFF_P_``                         and ``sync_stage2$_DFF_P_``
======================== =================================================== ===================================================

Your clock tree, floorplan, pin wiring and supply connections stay as they are for the base.

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``. Each chain lies in one clock domain, and the split between the
domains is given in *Quartzite-GLB Specification*, section Modes, scan and clock gating. Raise ``test_mode`` and ``scan_en`` to shift, with both clocks at 100 MHz.
In ``test_mode`` the reset ports act directly, without their synchronizers. Chains 0 to 13 are on ``core_clk`` and chains 14 and
15 on ``fabric_clk``. In A0 the ``core_clk`` chains hold 1,061 or 1,062 flops and the ``fabric_clk`` chains 1,098 or
1,099; in B0 the ``core_clk`` chains hold 1,119 or 1,120 flops. Each scan flop passes on its inverted output, so a chain
with an odd number of flops inverts. Take the length and the inversion of each chain from the delivered ``glb.v`` of
the revision (in release 1.0, chains 7 to 13 of A0 and 9 to 13 of B0 inverted). The flops are ordered along each chain after the clock tree, leaf by leaf, so take the order of a chain
from the delivered netlist ``glb.v`` and not from a placed database.

Test patterns
-------------

Hold ``test_mode`` high through shift and capture, and raise ``scan_en`` for shift only. Each reset root and the last
flop of each reset copy then take the raw reset port as data, so ``core_rst_n`` and ``fabric_rst_n`` are ordinary test
inputs.

The two stage flops of each reset synchronizer (``u_resets.u_core_rst.reset_stage*`` and
``u_resets.u_fabric_rst.reset_stage*``, cell DFFASRHQNx1) are not scan flops. The patterns cannot load them, and the
reset port still sets them without a clock in test mode, along a path that is not timed there. Treat their state as
unknown. The request flop of each synchronizer is a scan flop, but in capture it samples the second stage of its
synchronizer, so its captured value is unknown too. Mask the capture of these flops in your ATPG:

==================================== =================================================================================
Flops to mask (name pattern)         Reason
==================================== =================================================================================
``u_resets.u_core_rst.request*``     captures ``u_resets.u_core_rst.reset_stage2``, which is set asynchronously and is
                                     not on a chain
``u_resets.u_fabric_rst.request*``   captures ``u_resets.u_fabric_rst.reset_stage2``, likewise
==================================== =================================================================================

Mask in the same way any other flop whose capture depends on an asynchronously set flop or on a non-scan flop. The
delivered netlists of A0, B0 and B1 have no other such flop: the second stages drive only the request flops, and the
outputs of the 32 spare flops are open.

The steppings A1 and B2 add one non-scan flop to each reset synchronizer. It is a spare DFFHQNx2 of the layout that holds
a pending reset request and has no reset, and in function mode its state feeds the request flop and the reset root.
Take the names of the two from the delivered ``glb.v`` of the stepping. Your ATPG must treat them as uncontrolled (X)
and mask the capture of the two request flops as above. The roots do not see them in test mode, because with
``test_mode`` high each root takes its raw reset port.

Spare cells
===========

Both revisions carry 504 spare gates and flops for a late fix in the metal layers alone. They stand in eight groups of
63, one at the pins of each bank's tag macro (``bank0`` to ``bank3``), one in the allocator at the west (``alloc``), one
at the centre among the crossbar, walk and fill buffers (``centre``), one in the result queue at the east (``result``)
and one on the AXI side below the north pins (``axi``). Every group holds the same mix of NAND, NOR, inverters, buffers,
AND, OR, AND-OR, OR-AND, AO22 for a mux, XOR, a tie pair and four flops. The flops of ``axi`` are on ``fabric_clk``
and all others on ``core_clk``. The mix and the reasons for it are given in *Quartzite-GLB Specification*, section Spare
cells.

A spare's name begins with ``spare_`` and its group, and its inputs are held low by the group's own tie cells
(``spare_<group>_tie_<n>`` on nets ``spare_<group>_low_<n>``). Its outputs are open. You can list a group with its
places from the final DEF in OpenROAD::

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeram7_64x256.lef
    read_lef $platform/lef/fakeregfile_64x64.lef
    read_def glb.def
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
      if {[string match spare_bank2_* [$inst getName]]} {
        puts "[$inst getName] [[$inst getMaster] getName] [$inst getLocation]"
      }
    }

The floorplan check (``make check-floorplan``) prints the count of the spares and holds every group to its mix, its
place, its tied inputs and its open outputs.

Metal-only fix
--------------

No tool derives the fix. You synthesize the changed RTL, compare the changed registers' input cones with the routed
netlist, and map the difference onto spares of the nearest group. B1 is made this way by ``make b1-eco``, whose scripts
you can take as the pattern of a later fix (*Quartzite-GLB Revision B0*, section Layout of B1):

1. Read the final DEF of the routed revision, connect the spares and write the edited DEF and netlist. For each spare
   that you use, disconnect its inputs from the tie net and connect them and its output to the nets of the fix, and
   move the old load pins that the fix takes over.
2. Prove the edited netlist equal to the synthesis of the changed RTL before anything is routed.
3. In a session of its own on the edited DEF, turn every net that the fix did not touch into special wiring with its
   own shapes, then route the touched nets alone with ``global_route`` and ``detailed_route``. The tie nets whose loads
   changed are among them. Without the special wiring the router rips up and moves neighbouring nets and clock trunks.
4. Copy the routes of the touched nets into the edited DEF, read it, check it, write the database, DEF and netlist,
   extract again and write a new GDS.

No cell moves, so the base layers stay as they were. Give the sign-off configuration of the fix a ``[frozen]`` table with
``base_layers``, so that sign-off proves that only metal changed. The new vias on the cell pins add M1 landing shapes,
so M1 changes with the metal above it.

Hand-off views
==============

The views are written from the final database of a routed revision into ``glb/views`` of its build folder. Run
``make views BUILD=<folder>`` after ``make gds``, or give ``VIEWS_DB=<path>/glb.odb`` to write them from another build's
final database. ``make views-check`` builds any view that is missing, reads every one back and times each model against
the routed block. For B0 the targets are ``make b0-views`` and ``make b0-views-check``, which write into ``b0/glb/views``.

======================== ======= ========== =========================================================================
File                     Mode    Corner     Contents
======================== ======= ========== =========================================================================
``glb.lef``              any     any        abstract: outline, signal pins, the M9 supply pins and routing blockages
``glb.v``                any     any        netlist of the routed block with its supply connections, without taps
                                            and fillers
``glb_pins.csv``         any     any        pin order, equal to ``doc/glb_pin_order.csv``
``glb_SS.spef``          any     SS         parasitics of the routed wires; likewise ``glb_FF.spef`` and
                                            ``glb_TT.spef``
``glb_func_SS.lib``      func    SS         timing model of the ports, one cell ``glb``; likewise
                                            ``glb_func_FF.lib`` and ``glb_func_TT.lib``
``glb_shift_SS.lib``     shift   SS         timing model of the ports in scan shift; likewise ``glb_shift_FF.lib``
                                            and ``glb_shift_TT.lib``
``glb_func.sdc``         func    any        constraints of the block as it was timed, without drivers, for flat
                                            timing with the netlist and SPEF
``glb_shift.sdc``        shift   any        likewise for scan shift
``glb_resets.sdc``       func    any        bounds on the reset pins of every ``glb`` instance, for the top
``glb_resets_shift.sdc`` shift   any        likewise in scan shift, with the hold check kept
``glb.gds``              any     any        layout of the routed block, from ``make gds`` in ``glb/final``
======================== ======= ========== =========================================================================

The block is 255.906 x 182.520 um. The abstract blocks M1 to M7 over the whole block and M8 over the straps of the
block's grid. M9 is left open apart from the 24 supply pins (12 straps of 1.6 um for each rail), so your grid can land
on them.

The corners are those of sign-off: SS and FF for setup and hold, and TT. The memories have a typical view only, so every
figure of a path through them is an estimate at each corner. The kit has one set of extraction rules, so the three SPEF
files hold the same parasitics. Each model was written with its own corner alone loaded, in two sessions of its own (one
for the hold arcs of the inputs), from the constraints of its mode without driving cells, so a model counts neither the
other corners' cells nor a driver of the clock ports. The constraint files name a register near the mean clock arrival
at SS as the reference of each port budget, as sign-off reads them.

Timing the models
-----------------

Time each model with the following at the top:

- Apply the specification's 5% derates to the top as a whole, early and late, on cells and nets. The setup, hold and
  pulse-width arcs of the models already carry the derates of the block's own constraints. The clock-to-output arcs
  carry none and take the top's derates as any cell delay does.
- Set no derate and no margin of your own on the ``glb`` instances. The models are checked without them.
- Let your own drivers and wires drive and load the ports, since the models count neither. The arcs count from the
  clock pins of ``glb``. Each input pin carries the whole capacitance of its port net inside the block.
- Source ``glb_resets.sdc`` after your own constraints in function mode, and ``glb_resets_shift.sdc`` in scan shift.
  The functional models carry no arc of ``core_rst_n`` or ``fabric_rst_n``, and the shift models carry both (see Reset
  ports).
- For scan shift, load the ``glb_shift_*`` models, run both clocks at 10 ns and hold ``test_mode`` and ``scan_en``
  high.
- Balance your clock tree to the block's. The port budgets of the specification count from the mean clock arrival at
  the block's registers, which is listed below. The clock pins of each model also give the earliest and latest
  arrival as ``min_clock_tree_path`` and ``max_clock_tree_path``.

============ ============================== ==============================
Corner       ``core_clk`` mean, A0 / B0     ``fabric_clk`` mean, A0 / B0
============ ============================== ==============================
SS           211.1 / 207.1 ps               188.8 / 184.2 ps
TT           163.6 / 161.6 ps               147.6 / 144.9 ps
FF           138.8 / 138.3 ps               126.3 / 124.3 ps
============ ============================== ==============================

These arrivals are those of the release run of release 1.2 (run record *Sign-off of release 1.2*), without a driver
on the clock ports. Scan shift uses the same trees and reads the same arrivals.

The setup and hold arcs of an input treat the wire inside the block, from the pin to the first cell, in two ways. Your
timer drives the whole capacitance of that wire at the pin, so it cannot see the wire's own delay. The setup arcs add
that delay as the routed net gives it, which is pessimistic for setup. The hold arcs leave it out and start at the first
cell with the slew that your driver gives at the pin, which is pessimistic for hold. With the wire in the hold arcs too,
the data of ``idx_index[129]`` of A0 at FF reached its first cell 2.3 ps later than in flat timing (run record *Hand-off
models without the instance derate*), and input hold arcs read up to 3.7 ps optimistic (run record *Hand-off views of
release 1.0*). The hold arcs are therefore pessimistic by the delay of that wire. It is largest where a port buffer sits
far from its pin, such as ``idx_index[129]`` of B0.

If you time the block flat instead, with ``glb.v``, the SPEF of the corner and ``glb_func.sdc`` or ``glb_shift.sdc``,
add your drivers and loads. In shift mode hold ``scan_en`` high at the port, as ``glb_shift.sdc`` does. With the kit's
sequential Liberty, OpenSTA then passes no rising edge through the clock gates (``ICGx*_ASAP7_75t_*``), because the
condition of their falling ``CLK`` to ``GCLK`` arc holds and the unconditional arc is dropped, which leaves the
registers behind the gates untimed. Time the block with a copy of that Liberty whose clock gate arcs carry no ``when``
or ``sdf_cond``, as the block's own timing and its sign-off do. The gate passes both edges with ``SE`` at 1, so the
copy describes the cell in this mode. ``flow/liberty_gates.py`` writes such a copy from the kit's file.

Reset ports
-----------

In function mode the specification bounds each reset port by 1 ns from the port, ignoring clock latency, with no hold
check. A model arc cannot carry such a bound, so the functional models leave the reset ports out, and ``glb_resets.sdc``
gives the part of the bound that the block leaves to you instead. It bounds the path from your reset source to each reset pin of every ``glb``
instance, ignoring clock latency, and removes its hold check:

================ =========== ======================================================================================
Pin              Bound (ps)  Tightest path inside the block, A0 at SS
================ =========== ======================================================================================
``core_rst_n``   500         to the D input of the core request, through the asynchronous set of its synchronizer
``fabric_rst_n`` 500         to the D input of the fabric request, likewise
================ =========== ======================================================================================

Each reset port ends at flops of the reset logic, and no output depends on it combinationally, so the block needs
only part of the 1 ns. The routed layouts of release 1.2 leave 819.2 ps of it on ``core_rst_n`` and 816.8 ps on
``fabric_rst_n`` in A0, and 841.2 ps and 844.3 ps in B0 (``make reset-paths-routed`` in the release run). The 500 ps bound keeps a margin below that, and it is also
the reset setup time of *Quartzite-GLB Interface*, section Resets, which gives the hold time and the minimum low time
of each port too.

In scan shift the reset ports are test inputs. Each is the D input of a flop on each clock, so the shift models carry
their setup and hold arcs like those of any other input, and the block's own shift constraints give each port 400 ps
after the edge of either clock. The launch on one clock into the flops of the other is a crossing inside the block,
which no arc can carry, so in that mode you source ``glb_resets_shift.sdc`` instead. It sets the same 500 ps bounds and
keeps the hold check.

Checks of the views
-------------------

``make views-check`` holds the views to one another and to the routed block:

- The abstract is read back and compared with the routed die, and its pins, the netlist's ports, the pins of every
  model and the rows of the pin order must agree. Each row of the pin order must lie on a pin shape of the abstract,
  on the side that the floorplan gives its group.
- No functional model may have an arc on or from a reset port, and every shift model must have arcs of both.
- The routed block is timed flat in OpenSTA in each mode and at each corner, with the netlist, the SPEF of the corner
  and the project's own constraints. The SPEF must annotate every driver that has a load.
- The same flat timing with the delivered ``glb_func.sdc`` or ``glb_shift.sdc`` must give every port the same
  arrivals within 0.5 ps.
- Each model is timed in a wrapper with the same ports, drivers, loads, uncertainty and derates, and with no derate
  or margin on the instance, as listed under Timing the models, with the reset constraints of its mode applied. For every port the
  check compares the latest and earliest arrival that an input accepts and that an output gives, counted from the
  clock edge at the clock port. At a port launched on both clocks, as the reset ports are in shift mode, each clock's
  accepted arrival is read from its own paths, and each clock's figures are compared as well as the tighter ones. The
  reset bounds are compared with the latest arrival that the flat block accepts at the reset port.
- It fails where a model arc or a reset bound is more than 1.0 ps optimistic, and where the block's own worst setup
  or hold slack in that mode and corner is not above those 1.0 ps. Half of the bound is the RC delay that the
  floorplan allows a port net (*Quartzite-GLB Specification*, section Floorplan). The other half stands for the error
  of the models' tables, and it is not derived from them. It was set from the worst optimism seen on the layouts of
  release 1.1 (0.1 ps in A0 and 0.3 ps in B0), which the check measures with the specification's driver and load
  alone. The interpolation error of the tables at other slews and loads has not been measured or bounded.

On the layouts of the release, the models of both revisions pass in both modes at SS, FF and TT. No arc is more than
0.5 ps optimistic, and the input hold arcs are pessimistic by 0.6 ps or less at the median and by at most 18.3 ps, at
``idx_index[129]`` of B0 (run record *Hand-off models without the instance derate*). In release 1.0 the timing-driven
placement had left the buffers of ``idx_index[128]`` and ``idx_index[129]`` of B0 far inside the block (89 um for
``idx_index[129]``), so the hold arcs of these two ports carried the most pessimism. Since release 1.1 every port's
buffer is placed beside its pin and kept there (run record *Port buffers held at their pins*). A pessimistic arc costs you margin only, and the check does not bound it.

Not checked
-----------

The abstract has not been placed or routed in a top, and the GDS was not compared with it. The check drives every port
with the specification's driver and load, so a different driver or a longer wire at the top moves the error of the
input arcs. The split of the port nets between the setup and the hold arcs was checked on the two release layouts
only, and not against a circuit simulation.
M8 and M9 carry only the supply straps, whose resistance the extraction guessed and which the SPEF does not contain.
The reset paths through the models to the outputs are not timed at the top, since the models leave them out, and
``glb_resets.sdc`` stands in for them.
