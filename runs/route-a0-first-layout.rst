First routed layout of A0
=========================

The placement of the scan netlist (``build/glb/place/4_place.odb``) was taken
through the clock trees, global and detailed routing, fill and the final views
with ``make cts route finish gds layout-pictures``. Every stage from the tree on
reads SS for setup and FF for hold, with the memories' typical view at both,
and times the shift mode beside the functional one. The layout was then judged
by the sign-off groups slack, electrical, clocks, parasitics, corners,
placement, macros, grid and routing.

Clock trees
-----------

Both trees are built from their ports in the south gap with a 30 ps bound on
skew and a 60 ps bound on the slowest clock edge at SS. The core_clk trunk runs
from the port at (104.7, 0) um to one buffer at (144.6, 91.8) um, near the
centre of the die, and every unit is reached 6 or 7 cells below the port. The
fabric_clk trunk runs up the middle to (128.4, 159.3) um at the north centre.

The memories' clock pins are taken off the tree before it is built. Their pins
sit at the far ends of the channels, 65 to 85 um from the nearest leaf buffer,
and three ways of hanging them on the register tree were tried:

.. list-table::
   :header-rows: 1

   * - Memory clock at SS after the tree
     - Against the flops' mean
   * - on the nearest leaf net
     - +120 ps, clock edge 146 ps
   * - one buffer at the pins, fed from the net ahead of that leaf
     - +17 to +42 ps
   * - one buffer at the pins, fed two levels up
     - -13 to +20 ps, but four memories on one branch made bank 1's leaves 26 ps late
   * - a pair of buffers, the first beside the leaf's parent, the second at the pins
     - +1 to +23 ps, and -8 to +6 ps once routed

The last is what ``flow/cts.tcl`` does.

Shift mode
----------

The first routed layout had been repaired in the functional mode only. Timed in
the shift mode, 46 AXI outputs missed their 300 ps from fabric_rst_n (the 1.0
ns bound less the 700 ps output delay) by up to 42.7 ps::

    fabric_rst_n (in) ... rebuffer8714/Y (HB1xp67_ASAP7_75t_L) 74.87 ... m_axi_rready (out) 342.69
    -42.69   slack (VIOLATED)

With test_mode high the raw reset reaches the outputs through the bypass, a
path that the functional mode does not see, so the repair had left a slow
HB1xp67 delay cell on the reset net. The stages now time and repair both modes at both
corners.

Global estimates against extraction
-----------------------------------

Several long nets were estimated at 1.2 fF on the global routes and extracted
at 3 to 4.6 fF. Hold that met on the global routes then missed by up to 3 ps on
the extracted wires (7 fabric_clk ends at FF), so the detailed routing stage
repairs on the extracted wires and routes the changed nets again.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup SS (ps)
     - fabric_clk setup SS (ps)
     - core_clk / fabric_clk hold FF (ps)
   * - clock tree
     - +38.8
     - +54.6
     - +4.4 / +5.4
   * - global routes, before repair
     - +31.7
     - +80.3
     - -5.8 / -1.2
   * - global routes, repaired
     - +31.7
     - +305.4
     - +6.2 / +6.5
   * - detailed routes, extracted
     - +37.2
     - +82.9
     - +3.4 / -1.7
   * - detailed routes, repaired
     - +37.2
     - +82.9
     - +7.5 / +9.2
   * - sign-off (worst of both clocks)
     - +50.6
     -
     - +7.1

The shift mode met in every stage after the repair (fabric_clk setup at SS
+86.3 ps on the final wires). Global routing left 9 gcell edges one track over
the capacity that the 25% adjustment leaves, each with free tracks, and the
detailed router ended with no violation. The layout held 69,156 cells, of
which about 15,000 were hold buffers (9,900 after the tree, 2,700 on the global
routes and 2,500 on the extracted wires), most of them on the scan paths from
one flop's QN to the next flop's SI.

Sign-off passed placement, grid, macros, parasitics, slack (42 items), corners,
routing and clocks (latency 216 ps, skew 19.2 ps, port registers within
10.4 ps of the mean, slowest clock edge 41.6 ps at TT). It failed electrical::

    fail port_buffers: 340 ports meet logic with no buffer or pad between: idx_index[122], ...

No stage had put buffers on the ports. The next run adds them and cuts the
hold buffers, see "Port buffers and hold repair of A0".
