Routing hot spot of A0 south of the link macro
==============================================

The global routes of A0 are tightest in the middle band just above the south
memory row, between x 110 and 175 um and y 48 and 80 um, south of the link
macro. This record finds the cells and nets that fill it and tries four
placement guides against it. The A0 netlist of ``build/a0r3`` was placed, given
its clock trees and routed globally again in ``build/hot`` with the flow of
revision e7d7d7e and four threads (``make global-route BUILD=build/hot
THREADS=4 PNR_THREADS=4``). Every figure came out as in the eight-thread build
of ``build/a0r3``. The first global routes left 16 gcell edges one track
over the capacity that the 25% adjustment leaves, each with free tracks, and
the tightest area, (155.0, 54.7) to (157.3, 57.0) um, was at 108% of what
detailed routing can fill. After the repairs of the stage 14 edges were left
over, and detailed routing of the same layout in ``build/a0r3`` ended with no
violation. The congestion map counts 224 gcells at or over their capacity
inside the window, 199 of them on M4.

Cells and nets of the hot spot
------------------------------

``runs/place-a0-hotspot-units.png`` shows the cells of ``build/hot`` after
global routing, coloured by unit, with the memories in dark grey, the gcells
at or over capacity in white and the window in magenta. It was drawn, and the
net list ``runs/place-a0-hotspot-nets.tsv`` written, by ``flow/unit_map.py``::

    openroad -no_init -no_splash -exit -python flow/unit_map.py --platform $FLOW_HOME/platforms/asap7 \
      --def build/hot/glb/route/6_global_route.def --guides build/hot/glb/route/6_global_route.guide \
      --adjustment 0.25 --window 110 48 175 80 \
      --png runs/place-a0-hotspot-units.png --nets runs/place-a0-hotspot-nets.tsv

Only registers, clock gates, ties and memories keep their unit in the
flattened netlist (``u_bank0.c_line\[0\]$_DFF_P_``, ``u_link.u_ram.u_macro``),
which is 17,344 of the 64,622 cells, and the routed DEF of ``build/a0r3``
keeps the same 17,344. Logic cells are named ``_NNNNNN_``, buffers of the
repairs ``rebufferN``, ``holdN`` or ``inputN``, the tree ``clkbuf_*`` and the
scan enable tree ``scan_enable_buffer_*``. The script therefore gives every other cell the unit whose
registers or memories its output reaches in the fewest cells (its sink unit),
and also the unit that reaches its inputs first (its source unit). Clock,
scan enable and supply pins are not followed. Two cells stayed unlabelled.
The picture uses the sink unit, and the legend strip under it runs, from the
left: u_xbar red, u_fill orange, u_walk yellow, u_link lilac, u_result green,
u_bank0 blue, u_bank1 cyan, u_bank2 navy, u_bank3 teal, u_axi magenta,
u_input brown, u_addr lime, u_alloc pink, u_miss_request maroon, u_config mint,
u_tag_clear olive, u_resets peach, ports light blue, clock tree and scan enable
dark greys, others grey.

Of the 1,184 um2 of cells that stand in the window, 46% belong to the link
unit (its append queues) and 38% to the crossbar, which is the word select and
lane merge in front of the X register, with the way select of the banks ahead
of it. The crossbar logic for banks 2 and 3 lies along the floor of the band,
at x 130 to 175 um and y 48 to 62 um, and its registers at x 167, y 83 um
(median). The nets through the hot gcells, by the unit that drives them and
the units that they load:

.. list-table::
   :header-rows: 1

   * - Source unit
     - Load unit
     - Nets
     - Hot edge crossings
     - Share
     - Layers of the crossings
   * - u_bank2
     - u_xbar
     - 220
     - 1,335
     - 52%
     - M4 1,307, M3 12, M5 16
   * - u_bank3
     - u_xbar
     - 204
     - 845
     - 33%
     - M4 551, M3 170, M5 124
   * - u_bank1
     - u_xbar
     - 44
     - 170
     - 7%
     - M4 97, M3 29, M5 44
   * - u_link
     - u_link
     - 24
     - 72
     - 3%
     - M4 72
   * - u_bank0
     - u_xbar
     - 16
     - 68
     - 3%
     - M4 67, M3 1
   * - others
     -
     - 22
     - 74
     - 3%
     - M4 74

Of the 484 bank-to-crossbar nets, 258 carry a bank's read data after its way
select and buffering to the word select of all eight lanes (fanout 8 and
more, 29.5 um wide on average), and 226 carry a selected word to the lane merge
(OR4 outputs and their like, fanout 1 to 7, 16.8 um wide).

Cause
-----

The crossbar has no region of its own, and the placer pulls its word select
for banks 2 and 3 down to the floor of the middle band, where the read data
of those banks arrive. Each south bank's 256 read bits leave their channel
mouth at y 48 um (x 34 to 64 um for bank 2, 191 to 221 um for bank 3) and run
along the floor on M4 in buffered segments up to 94 um long, and each bit then
fans out to the eight lanes inside the window. The link unit's append queues fill the west half
of the same area. The floor of the band is where this traffic is tightest,
because M2 to M4 are blocked over the memories below it. The logic of banks 1
and 3 itself is placed west of the centre (median x 75 and 93 um), far from
their memories, so the south traffic is not only bank 2's.

The routed A0 of release 1.0 shows the same placement. There ``flow/unit_places.py``
finds the logic of banks 1 and 3 at a median x of 75.3 and 93.0 um, 169 and 130 um
from their channel mouths, and the crossbar's word select with half of its cells
below y 63 um (run record *Placement of the units in release 1.0*, with the command
and the figures of every unit and region).

Placement guides
----------------

Four guides were tried in ``flow/place.tcl`` on copies of ``build/hot``
(``build/hot-screen``, ``build/hot-screen70``, ``build/hot-pad`` and
``build/hot-region``), and each was taken through the clock tree and the
global routes as above. The base and both screens were also placed with seeds
2 and 3 of global placement besides the flow's seed 1, because the base alone
moved by 25 ps of core_clk setup and 8 router edges between seeds.

- Screen 45 and screen 70: ``create_blockage -region {110 50 175 80}
  -max_density 45`` (or 70) ahead of both global placements, removed with
  ``odb::dbBlockage_destroy`` before legalizing. The blockage must start above
  the memories' halo and must be gone before ``check_placement``, which
  otherwise fails on the taps under it. The cell density in the rectangle
  fell from 55.0% to 25.4% and 37.7%.
- Padding: ``set_placement_padding -left 1 -right 1`` on the 5,864 logic cells
  that ``get_fanin`` finds in front of ``u_xbar.x_*/D``.
- Region: those cells and the crossbar registers (6,139 cells, 852 um2) kept
  in an odb region at x 112 to 168 um, y 62 to 100 um, the middle of the band.

.. list-table::
   :header-rows: 1

   * - Run (seed)
     - Router edges over capacity, routed / repaired
     - Tightest area
     - Window gcells at 100%
     - M4 gcells over 100% (map)
     - core_clk / fabric_clk setup SS, repaired (ps)
     - Hold buffers, tree and global routes
     - Design area (um2)
   * - base (1)
     - 16 / 14
     - 108%
     - 224
     - 734
     - +43.3 / +45.4
     - 5,063
     - 24,987
   * - base (2)
     - 11 / 11
     - 104%
     - 225
     - 564
     - +18.4 / +53.6
     - 7,461
     - 25,167
   * - base (3)
     - 7 / 6
     - 104%
     - 192
     - 562
     - +20.6 / +60.7
     - 7,289
     - 25,139
   * - screen 45 (1)
     - 9 / 6
     - 101%
     - 8
     - 534
     - +35.2 / +49.3
     - 12,406
     - 25,456
   * - screen 45 (2)
     - 23 / 19
     - 101%
     - 5
     - 530
     - +4.1 / +63.0
     - 11,830
     - 25,440
   * - screen 45 (3)
     - 22 / 11
     - 103%
     - 8
     - 576
     - +25.5 / +63.6
     - 8,962
     - 25,250
   * - screen 70 (1)
     - 8 / 7
     - 100%
     - 17
     - 442
     - +37.8 / +62.3
     - 10,295
     - 25,324
   * - screen 70 (2)
     - 11 / 9
     - 101%
     - 22
     - 462
     - +32.7 / +29.0
     - 8,361
     - 25,230
   * - screen 70 (3)
     - 8 / 7
     - 103%
     - 46
     - 584
     - +44.7 / +37.3
     - 7,800
     - 25,178
   * - padding (1)
     - 17 / 12
     - 102%
     - 62
     - 409
     - +25.0 / +67.2
     - 10,590
     - 25,337
   * - region (1)
     - 107 / 97
     - 104%
     - 37
     - 1,073
     - +50.0 / +65.6
     - 7,825
     - 25,135

Hold at FF ended between -0.8 and +6.2 ps after the repairs of every run, as
the base's margin of -1 ps allows. The region drew all four reads into the
middle of the band and raised the overflow sevenfold. The padding and screen 45
cleared the window but left as many edges over capacity elsewhere, mostly at
the mouth of bank 1 (192.7, 133.4) um and in the south gap. Screen 70 did best.
Over three seeds the router's edges fell from 10.3 to 7.7 on average, the
tightest area from 105% to 101%, and the worse of the two clocks rose from
+27.4 to +34.7 ps. With the flow's own seed it cost 5.5 ps of core_clk setup on
the global routes (+37.8 against +43.3 ps), because the stage's setup repair
was taken back there for costing hold slack while the base kept its own.
Detailed routing of the screened layout (``make route``) ended with no
violation, as the base had in ``build/a0r3``, and on the extracted wires
core_clk setup was +48.2 ps against +64.8 ps and fabric_clk +68.2 against
+53.5 ps. Every guide also added hold buffers, 2,200 on average for screen 70
and 5,200 with the flow's seed, and the routed layout with the screen held
333 um2 more cells. ``runs/place-a0-hotspot-units-screen.png``, drawn by the
same command from ``build/hot-screen70``, shows the link and crossbar cells
spread over the window and partly down into the south gap.

Meanwhile the flow moved on to revision 80b626c, which stitches the chains
again by clock leaf after the tree and keeps 2 ps of hold margin at the tree
and on the global routes. The base and screen 70 were repeated on it in
``build/hot-head_*``, with the same three seeds:

.. list-table::
   :header-rows: 1

   * - Run (seed)
     - Router edges over capacity, routed / repaired
     - Tightest area
     - Window gcells at 100%
     - M4 gcells over 100% (map)
     - core_clk / fabric_clk setup SS, repaired (ps)
     - Hold buffers, tree and global routes
     - Design area (um2)
   * - base (1)
     - 9 / 9
     - 106%
     - 270
     - 802
     - +46.8 / +58.3
     - 3,135
     - 24,884
   * - base (2)
     - 16 / 13
     - 103%
     - 265
     - 617
     - +28.0 / +60.8
     - 3,124
     - 24,904
   * - base (3)
     - 3 / 3
     - 104%
     - 184
     - 543
     - +24.9 / +60.3
     - 3,484
     - 24,922
   * - screen 70 (1)
     - 11 / 9
     - 99%
     - 19
     - 495
     - +70.8 / +57.8
     - 2,956
     - 24,942
   * - screen 70 (2)
     - 23 / 23
     - 101%
     - 12
     - 450
     - +31.6 / +29.0
     - 3,042
     - 24,923
   * - screen 70 (3)
     - 16 / 14
     - 103%
     - 78
     - 661
     - +65.9 / +52.1
     - 3,279
     - 24,965

On this flow the screen no longer costs hold buffers, and the worse of the two
clocks rose from +33.2 to +46.3 ps on average, but fabric_clk lost 32 ps with
seed 2. The router's edges over capacity after the repairs rose from 8.3 to
15.3 on average, and the tightest areas moved to the mouth of bank 1 and into
the south gap. A guide that only moves the overflow is not worth its timing
risk while the base routes without a violation, so no guide is kept and
``flow/place.tcl`` is unchanged. The screen can be added back
above the first global placement as::

    set screen [create_blockage -region {110 50 175 80} -max_density 70]

with ``odb::dbBlockage_destroy $screen`` after the second.

Selecting the word at each bank's channel mouth would send 256 nets of one
load per bank across the band instead of 256 nets that fan out to eight lanes
inside the window. That is a change of the RTL and the floorplan, and it was
not tried.

Not checked
-----------

No guide was taken to sign-off. Only screen 70 on the flow of e7d7d7e with
seed 1 was routed in detail, and B0 was not placed with a guide. The unit of
an unnamed cell is the script's attribution through the netlist, not a name
kept by synthesis, and the shares above depend on it. The congestion map
counts guide crossings at every gcell edge, so near the memories' pin edges
it counts more than the router.
