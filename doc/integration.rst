=================================
Quartzite-GLB Integration Notes
=================================

The GLB is delivered as a hard block, ``glb``, placed once beside each of the 16 SpMV engines. It takes index groups from
its engine on the west side, returns elements on the east side, and reads memory over AXI4 on the north side. Clocks,
resets and scan enter on the south side. A0 and B0 have the same outline and the same pins, so a slot planned for A0
takes B0 unchanged. These notes give what you need to place and connect the block. The signals themselves are defined in
*Quartzite-GLB Interface*.

Some sections below cannot be written before the block has been placed and routed. They say so.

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
along the edge, from south to north on the west and east sides and from west to east on the north and south sides. The
pins of each bus are in bit order along their edge.

Clocks
======

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 750 MHz. The two are asynchronous, and the block synchronizes each
crossing itself, so you need no phase relation between them. In scan shift both run at 100 MHz.

The ``core_clk`` tree is rooted at the south centre of the block and ``fabric_clk`` runs up the middle to the north centre.
At SS, with the specification's driver on the clock ports, the insertion delay to the registers is 224 ps in A0 and
231 ps in B0, with a skew of 22 and 41 ps, by the release run (run record *Sign-off of release 1.0*). The mean arrival at each
corner is listed under Hand-off views.

Resets
======

Both resets are active low and may be asserted asynchronously. Each may be asserted alone, at any time, and released in
any order. At power-on assert both. The block synchronizes their release itself.

You must reset the memory side of the AXI port with the same ``fabric_rst_n``. After a fabric reset the block issues again
the reads that were lost, with the same IDs, so a beat of a read issued before the reset must never arrive after it.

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

The supply pins are the M9 straps of the block's grid. The block keeps its static IR drop within 2% of the supply on each
rail, measured from those pins. Drops add up through the levels of the hierarchy, so the grid above must keep its drop
within the share left to it.

At the activity of the workload run, on the routed netlist with its parasitics, the block draws about 130 mW in either
revision (the figures of the release run are in the README). The memories count twice over in that figure. Their Liberty
gives each an internal power (50.4 mW for the 13 macros at the workload's activity), and the sign-off adds the share
that the specification gives, 6 mW for each data memory and 2 mW for each register file (58 mW), since the kit's
memories have no real power model. The memories thus stand for about 108 mW of the total, and the static drop is
computed with the same currents. The grid over the register files is denser than over the data memories, because a
register file draws about six times the current per area (*Quartzite-GLB Specification*, section Power grid).

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``. Each chain lies in one clock domain, and the split between the
domains is given in *Quartzite-GLB Specification*, section Modes, scan and clock gating. Raise ``test_mode`` and ``scan_en`` to shift, with both clocks at 100 MHz.
In ``test_mode`` the reset ports act directly, without their synchronizers. Chains 0 to 13 are on ``core_clk`` and chains 14 and
15 on ``fabric_clk``. In A0 the ``core_clk`` chains hold 1,061 or 1,062 flops and the ``fabric_clk`` chains 1,098; in B0
the ``core_clk`` chains hold 1,119 or 1,120 flops. Each scan flop passes on its inverted output, so a chain with an odd number of flops inverts: chains 7 to 13 in A0 and
9 to 13 in B0. The flops are ordered along each chain after the clock tree, leaf by leaf, so take the order of a chain
from the delivered netlist ``glb.v`` and not from a placed database.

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
``glb_resets.sdc``       any     any        bounds on the reset pins of every ``glb`` instance, for the top
``glb.gds``              any     any        layout of the routed block, from ``make gds`` in ``glb/final``
======================== ======= ========== =========================================================================

The block is 255.906 x 182.520 um. The abstract blocks M1 to M7 over the whole block and M8 over the straps of the
block's grid. M9 is left open apart from the 24 supply pins (12 straps of 1.6 um for each rail), so your grid can land
on them.

The corners are those of sign-off: SS and FF for setup and hold, and TT. The memories have a typical view only, so
every figure of a path through them is an estimate at each corner. The kit has one set of extraction rules, so the
three SPEF files hold the same parasitics. Each model was written with its own corner alone loaded, in a session of
its own, from the constraints of its mode without driving cells, so a model counts neither the other corners' cells
nor a driver of the clock ports. The constraint files name a register near the mean clock arrival at SS as the
reference of each port budget, as sign-off reads them.

Timing the models
-----------------

Time each model with the following at the top:

- Apply the specification's 5% derates to the top as a whole, early and late, on cells and nets. The setup, hold and
  pulse-width arcs of the models already carry the derates of the block's own constraints. The clock-to-output arcs
  carry none and take the top's derates as any cell delay does.
- Raise the models' hold arcs by a further 5% with ``set_timing_derate -early -cell_check 1.05`` on each ``glb``
  instance. This is not on-chip variation, which the arcs hold already, but a margin for the input hold arcs. Without
  it, some of them read up to 3.7 ps optimistic against flat timing of A0 at FF, close to the block's own hold margin.
- Let your own drivers and wires drive and load the ports, since the models count neither. The arcs count from the
  clock pins of ``glb``.
- Source ``glb_resets.sdc`` after your own constraints. The models carry no arc of ``core_rst_n`` or ``fabric_rst_n``.
- For scan shift, load the ``glb_shift_*`` models, run both clocks at 10 ns and hold ``test_mode`` and ``scan_en``
  high.
- Balance your clock tree to the block's. The port budgets of the specification count from the mean clock arrival at
  the block's registers, which is listed below. The clock pins of each model also give the earliest and latest
  arrival as ``min_clock_tree_path`` and ``max_clock_tree_path``.

============ ============================== ==============================
Corner       ``core_clk`` mean, A0 / B0     ``fabric_clk`` mean, A0 / B0
============ ============================== ==============================
SS           214.6 / 210.0 ps               185.9 / 186.6 ps
TT           167.0 / 162.6 ps               146.2 / 146.6 ps
FF           141.9 / 137.9 ps               125.6 / 125.8 ps
============ ============================== ==============================

These arrivals are those of the release run (run record *Sign-off of release 1.0*), without a driver on the clock
ports. Scan shift uses the same trees and reads the same arrivals.

If you time the block flat instead, with ``glb.v``, the SPEF of the corner and ``glb_func.sdc`` or ``glb_shift.sdc``,
add your drivers and loads. In shift mode OpenSTA passes no clock edge through a clock gate whose ``SE`` pin is held
at 1, so hold ``scan_en`` high at the ``SE`` pins of the scan flops rather than at the port, or the registers behind
the clock gates go untimed.

Reset ports
-----------

The specification bounds each reset port by 1 ns from the port, ignoring clock latency, with no hold check. A model arc
cannot carry such a bound, so the models leave the reset ports out, and ``glb_resets.sdc`` gives the part of the bound
that the block leaves to you instead. It bounds the path from your reset source to each reset pin of every ``glb``
instance, ignoring clock latency, and removes its hold check:

================ =========== ======================================================================================
Pin              Bound (ps)  Tightest path inside the block, A0 at SS
================ =========== ======================================================================================
``core_rst_n``   70          to ``m_axi_rready``, whose output delay of 700 ps counts against the same 1 ns
``fabric_rst_n`` 50          to ``m_axi_araddr``, likewise
================ =========== ======================================================================================

The resets gate the AXI and result outputs inside the block, and those paths with their output delays take most of
the 1 ns. The bounds are therefore short, and a reset source on a register with its own clock-to-output will not meet
them at SS unless it sits next to the block.

Checks of the views
-------------------

``make views-check`` holds the views to one another and to the routed block:

- The abstract is read back and compared with the routed die, and its pins, the netlist's ports, the pins of every
  model and the rows of the pin order must agree. Each row of the pin order must lie on a pin shape of the abstract,
  on the side that the floorplan gives its group.
- No model may have an arc on or from a reset port.
- The routed block is timed flat in OpenSTA in each mode and at each corner, with the netlist, the SPEF of the corner
  and the project's own constraints. The SPEF must annotate every driver that has a load.
- The same flat timing with the delivered ``glb_func.sdc`` or ``glb_shift.sdc`` must give every port the same
  arrivals within 0.5 ps.
- Each model is timed in a wrapper with the same ports, drivers, loads, uncertainty and derates, as listed under
  Timing the models, with ``glb_resets.sdc`` applied. For every port the check compares the latest and earliest
  arrival that an input accepts and that an output gives, counted from the clock edge at the clock port. The reset
  bounds are compared with the latest arrival that the flat block accepts at the reset port.
- It fails where a model arc or a reset bound is more than 2.0 ps optimistic, and where the block's own worst setup
  or hold slack in that mode and corner is not above those 2.0 ps. The bound was set when the smallest margin of the
  block was the hold slack in shift mode at FF, +2.4 ps in A0. The layouts of the release hold +8.1 ps or more.

On the layouts of the release, the A0 models are within 0.2 ps and the check passes. The B0 check fails on two input
hold arcs, ``idx_index[128]`` and ``idx_index[129]``, which read 2.2 to 2.9 ps optimistic in both modes at every corner
(run record *Sign-off of release 1.0*). A setup repair moved the buffer of each of these ports far into the block (89 um for
``idx_index[129]``), so the port net carries about 20 fF and 2 kohm, and a model can give it only as a lumped pin capacitance. Your
driver then reaches the buffer faster in flat timing than in the model, by about 7 ps before the 5% margin. Add 3 ps
of hold margin on these two B0 inputs at the top, or time them flat. A pessimistic arc costs you margin only, and the
check does not bound it.

Not checked
-----------

The abstract has not been placed or routed in a top, and the GDS was not compared with it. The check drives every port
with the specification's driver and load, so a different driver or a longer wire at the top moves the optimism of the
input arcs. Their cause is the resistance of the port nets, which the models hold as a lumped capacitance, as found
for the two B0 ports above. A model written without the port nets, with their parasitics delivered as a boundary SPEF
for the top, removed the optimism of three ports in a trial at FF, but it is not part of this release. The margin of 5% on the hold arcs was measured on these two layouts only.
M8 and M9 carry only the supply straps, whose resistance the extraction guessed and which the SPEF does not contain.
The reset paths through the models to the outputs are not timed at the top, since the models leave them out, and
``glb_resets.sdc`` stands in for them.
