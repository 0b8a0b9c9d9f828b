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
west  ``idx_*``                                                  265   M4     band between the two rows of data macros
east  ``res_*``                                                  273   M4     band between the two rows of data macros
north ``m_axi_ar*``, ``m_axi_r*``                                328   M5     gap between the two north-side banks
south ``core_clk``, ``fabric_clk``, resets, ``test_mode``,       38    M5     gap between the two south-side banks
      ``scan_en``, ``scan_in``, ``scan_out``
===== ========================================================== ===== ====== =============================================

Place the block so that its engine's index and result buses arrive from the west and leave to the east, and the memory
fabric reaches it from the north.

Pin order
=========

The pin order of each side comes from the A0 floorplan, and B0 is built from the same floorplan with the same pins.
``make views`` writes it as ``glb_pins.csv`` with the other hand-off views (see Hand-off views below). The pins of each
bus are in bit order along their edge.

Clocks
======

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 750 MHz. The two are asynchronous, and the block synchronizes each
crossing itself, so you need no phase relation between them. In scan shift both run at 100 MHz.

The ``core_clk`` tree is rooted at the south centre of the block and ``fabric_clk`` runs up the middle to the north centre.
At SS the insertion delay to the registers is 214 ps in A0 and 218 ps in B0, with a skew of 25 and 27 ps, by the
sign-off runs *Sign-off of A0 with the reset copies* and *Sign-off of B0 in the A0 floorplan*. The mean arrival at each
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
those delays leave to it.

Power
=====

The supply pins are the M9 straps of the block's grid. The block keeps its static IR drop within 2% of the supply on each
rail, measured from those pins. Drops add up through the levels of the hierarchy, so the grid above must keep its drop
within the share left to it.

At the activity of the workload run, on the routed netlist with its parasitics, the block draws 129.6 mW in A0 and
130.5 mW in B0, by the same sign-off runs. Both figures count 6 mW for each data memory and 2 mW for each register
file, the macros' share that the specification gives, since the memories have no power model.

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``. Each chain lies in one clock domain, and the split between the
domains is given in *Quartzite-GLB Specification*, section Modes, scan and clock gating. Raise ``test_mode`` and ``scan_en`` to shift, with both clocks at 100 MHz.
In ``test_mode`` the reset ports act directly, without their synchronizers. Chains 0 to 13 are on ``core_clk`` and chains 14 and
15 on ``fabric_clk``. In A0 the ``core_clk`` chains hold 1,061 or 1,062 flops and the ``fabric_clk`` chains 1,098; in B0
the ``core_clk`` chains hold 1,119 or 1,120 flops. Each scan flop passes on its inverted output, so a chain with an odd number of flops inverts: chains 7 to 13 in A0 and
9 to 13 in B0.

Hand-off views
==============

The views are written from the final database of a routed revision into ``glb/views`` of its build folder. Run
``make views BUILD=<folder>`` after ``make gds``, or give ``VIEWS_DB=<path>/glb.odb`` to write them from another build's
final database. ``make views-check`` then reads them back and times the Liberty models against the routed block.

================= ==============================================================================================
File              Contents
================= ==============================================================================================
``glb.lef``       abstract: outline, signal pins, the M9 supply pins and routing blockages
``glb_SS.lib``    timing model of the ports at SS, one cell ``glb``; likewise ``glb_FF.lib`` and ``glb_TT.lib``
``glb_SS.spef``   parasitics of the routed wires; likewise ``glb_FF.spef`` and ``glb_TT.spef``
``glb.v``         netlist of the routed block with its supply connections, without taps and fillers
``glb.sdc``       functional constraints of the block as it was timed, for flat timing with the netlist and SPEF
``glb_pins.csv``  pin order: one row a pin shape with port, direction, side, layer and position in um
``glb.gds``       layout of the routed block, from ``make gds`` in ``glb/final``
================= ==============================================================================================

The block is 255.906 x 182.520 um. The abstract blocks M1 to M7 over the whole block and M8 over the straps of the
block's grid. M9 is left open apart from the 24 supply pins (12 straps of 1.6 um for each rail), so your grid can land
on them. Pins that share a side are listed in ``glb_pins.csv`` in order along the edge, from south to north on the west
and east sides and from west to east on the north and south sides.

The corners are those of sign-off: SS and FF for setup and hold, and TT. The memories have a typical view only, so
every figure of a path through them is an estimate at each corner. The kit has one set of extraction rules, so the
three SPEF files hold the same parasitics.

The models describe mode func, with ``test_mode`` and ``scan_en`` held low. Each was written with its own corner
alone loaded and from constraints without driving cells, so a model counts neither the other corners' cells nor a
driver of the clock ports. Time them as follows:

- Apply the specification's 5% derates to the top as a whole. The model's arcs carry no on-chip variation of their
  own, so the clock-to-output arcs take it from there. Raise the model's hold arcs by 5% as well, with
  ``set_timing_derate -early -cell_check 1.05`` on the ``glb`` instance, since the block's own clock and data paths
  would otherwise be timed without their derates. Without it, some input hold arcs of B0 were 6.3 ps optimistic.
- Let the top's own drivers and wires drive and load the ports, since the models count neither. The arcs count
  from the clock pins of ``glb``.
- Balance your clock tree to the block's. The port budgets of the specification count from the mean clock arrival at
  the block's registers, which is listed below. The clock pins of each model also give the earliest and latest
  arrival as ``min_clock_tree_path`` and ``max_clock_tree_path``.

============ ======================== ==========================
Corner       ``core_clk`` mean (ps)   ``fabric_clk`` mean (ps)
============ ======================== ==========================
SS           202.5                    182.9
TT           157.7                    143.7
FF           134.3                    123.3
============ ======================== ==========================

These arrivals are those of the A0 build in the run record *Hand-off views of A0 and B0*, without a driver on the clock
ports. ``make views-check`` times each model against flat timing of the routed block, port by port, and fails where a
model is more than 5 ps optimistic. The models of both revisions pass it when timed as above. The resets are asynchronous and are bounded in the block by a ``set_max_delay`` that
ignores clock latency. Give them the same bound at the top, and time their paths into the block flat, because the
models' arcs from the resets to the synchronizers are not compared. No view of the shift mode is written, so scan
shift across the block is timed flat with the netlist and SPEF.
