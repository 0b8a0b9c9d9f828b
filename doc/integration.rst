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

The pin order of each side is taken from the placed A0 layout and frozen for B0. It will be published here once A0 has
been placed. Until then, plan your routing by side only.

Clocks
======

``core_clk`` runs at 1.0 GHz and ``fabric_clk`` at 750 MHz. The two are asynchronous, and the block synchronizes each
crossing itself, so you need no phase relation between them. In scan shift both run at 100 MHz.

The ``core_clk`` tree is rooted at the south centre of the block and ``fabric_clk`` runs up the middle to the north centre.
The insertion delay of each tree will be given here after clock tree synthesis.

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

The power of the block at the workload's activity will be given here once the workload run and the routed database exist.

Scan
====

The block has 16 scan chains on ``scan_in`` and ``scan_out``. Each chain lies in one clock domain, and the split between the
domains is given in *Quartzite-GLB Specification*, section Modes, scan and clock gating. Raise ``test_mode`` and ``scan_en`` to shift, with both clocks at 100 MHz.
In ``test_mode`` the reset ports act directly, without their synchronizers. The chain lengths and the domain of each chain
will be listed here after scan stitching.

Hand-off views
==============

============ ===================================================================================
View         Contents
============ ===================================================================================
GDS          layout of the routed block
LEF          outline, pins, routing obstructions on M1 to M7 and the M9 supply pins
Liberty      timing of the ports at the slow and fast corners
netlist      Verilog netlist of the routed block
SPEF         parasitics of the routed block
SDC          constraints of modes func and shift
============ ===================================================================================

All views are built from the routed database of each revision, A0 and B0. The macros have only typical timing views, so
the Liberty figures of paths through them are estimates. None of these views has been built yet. How to build them, and
the corners of each, will be given here once the flow produces them.
