Port buffers and hold repair of A0
==================================

This run follows "First routed layout of A0", whose only sign-off failure was
the port buffer rule of the electrical check. It was made on the netlist that
synthesis wrote from revision c62ec0d, placed again by ``make place``, with
``make finish gds layout-pictures``.

Port buffers
------------

The clock tree stage now starts with ``buffer_ports``, which put 517 buffers
on inputs and 335 on outputs. Left to choose, it took HB1xp67, the hold buffer,
and the slow cell cost 32 ps of core_clk setup at the tree (+8.1 ps against
+40.7 ps), so the stage names BUFx4f_ASAP7_75t_SL. The repairs later size some
of them, and in the final layout every port but the clocks and three unread AXI
inputs (m_axi_rid[3], m_axi_rlast, m_axi_rresp[0]) meets exactly one BUF, HB or
INV cell, and scan_en the two buffers at the top of its own tree.

The first sign-off run of this netlist then failed electrical on slew::

    fail slew/func/SS: 6 pins over; worst _051321_/B1 0.4276 ns (at most 0.32), _051333_/B1 0.4241 ns (at most 0.32)

The five pins are the loads of test_mode, 80 to 130 um from the port. The
placement had driven them with a BUFx12f, and a repair of the tree stage had
shrunk it to HB1xp67, because test_mode is constant in both modes, so no repair
and no report of the router looks at slew on that net (the router read 104 ps
where sign-off read 428). The HB cells are now free for hold repair alone, and
the tree stage repairs slew and load behind test_mode and scan_en once with
their case analysis lifted and keeps the 721 buffers there as they are.

Hold repair
-----------

With a positive or zero hold margin the repair also pads the ends that meet
hold narrowly, and on 16,000 scan paths from one flop's QN to the next flop's
SI most ends do. Each stage added 1,900 to 2,600 buffers beyond the ends that
missed, whatever its margin. A margin of -1 ps at the tree halves what it adds
there; on the global routes it still added 1,700 for 70 missing ends. The
repair on the extracted wires keeps 2 ps in hand, against the 0.4 ps by which
sign-off read hold lower than the router in the first run. On the earlier
netlist, with the port buffers in place, the margins gave:

.. list-table::
   :header-rows: 1

   * - Hold margin: tree / global / extracted (ps)
     - HB cells
     - core_clk setup SS (ps)
     - Hold FF (ps)
   * - 5 / 3 / 3
     - 16,198
     - +44.9
     - +7.6
   * - 2 / -1 / 2
     - 12,300
     - +66.7
     - +6.7
   * - -1 / -1 / 2
     - 10,917
     - +42.0
     - +5.5

The last is in ``flow/cts.tcl`` and ``flow/route.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk setup SS (ps)
     - fabric_clk setup SS (ps)
     - core_clk / fabric_clk hold FF (ps)
     - Hold buffers added
   * - clock tree
     - +38.9
     - +32.7
     - +2.9 / +5.1
     - 8,646
   * - global routes, before repair
     - +30.9
     - +55.5
     - -7.9 / -1.2
     -
   * - global routes, repaired
     - +30.9
     - +55.5
     - +4.6 / +5.6
     - 1,737
   * - detailed routes, extracted
     - +43.2
     - +59.1
     - +1.7 / +4.3
     -
   * - detailed routes, repaired
     - +43.1
     - +59.1
     - +7.0 / +7.1
     - 2,539

The shift mode met at every stage, with fabric_clk setup at SS +62.4 ps on the
final wires. No stage missed a slew or load limit by the router's reports.
Global routing left 18 gcell edges one track over the capacity that the 25%
adjustment leaves, each with free tracks; the tightest area, at
(151.6, 51.3) um beside the crossbar, was at 100% of what detailed routing can
fill. The detailed router ended with no violation, and so did its check after
fill. The layout holds 68,851 cells, 13,360 of them HB cells (12,910 placed by
hold repair), and SLVT cells are 2.2% of all.

The core_clk trunk runs from the port at (101.5, 0) um to a buffer at
(124.4, 89.1) um, at the centre of the die, and every unit is reached 6 or 7
cells below the port. The fabric_clk trunk runs up the middle to
(129.1, 160.9) um at the north centre. On the extracted wires:

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Insertion delay (ps)
     - Skew (ps)
     - Port registers from the mean (ps)
     - Slowest clock edge (ps)
   * - core_clk, SS
     - 204.8 to 235.3
     - 30.5
     - +15.5
     - 58.5
   * - core_clk, FF
     - 130.5 to 159.3
     - 28.8
     - +11.3
     - 41.0
   * - fabric_clk, SS
     - 186.9 to 198.7
     - 11.8
     - +6.4
     - 47.1
   * - fabric_clk, FF
     - 123.9 to 134.3
     - 10.4
     - +6.1
     - 29.8

The memories' clock pins lie between -3.3 and +9.8 ps of the flops' mean.
The skew is the spread of each register's mean of early and late arrival, as
``flow/clock_report.tcl`` gives it in ``build/glb/final/clock.rpt``.

Sign-off
--------

The groups slack, electrical, clocks, parasitics, corners, placement, macros,
grid and routing all passed on the final layout (``signoff run signoff/glb.toml
--only ... --out build/signoff-route``, 59 minutes, 49 of them in clocks)::

    PASS  electrical   13 of 13 items passed, 1221 s
    PASS  slack        42 of 42 items passed, 1231 s
    PASS  clocks       16 of 16 items passed, 3525 s
    figures: ... setup_slack_ns=0.053551 hold_slack_ns=0.006191

.. list-table::
   :header-rows: 1

   * - Figure
     - Router, extracted
     - Sign-off
   * - Setup slack at SS, func (ps)
     - +43.1
     - +53.6
   * - Hold slack at FF, func and shift (ps)
     - +7.0
     - +6.2
   * - Setup slack at SS, shift (ps)
     - +62.4
     - +60.6
   * - core_clk latency at SS (ps)
     - 219.8 (mean)
     - 220.8
   * - Clock skew (ps)
     - 30.5
     - 31.0
   * - Port registers from the mean (ps)
     - 15.5
     - 15.4
   * - Slowest clock edge (ps)
     - 58.5 at SS
     - 42.3 at TT

Sign-off also gave 68,851 placed cells, 55.9% utilisation, 720,213 um of
signal wire and no router violation.

Pictures: ``build/glb/route/congestion.png`` (guide crossings of each gcell
edge against the tracks left by the adjustment; at the memories' pin edges on
M4 it counts more than the router, which saw one track over at most) and
``build/glb/final/glb.png``. Not run here: drc, lvs, antenna, power, ir and the
logic checks of the final netlist, which the full sign-off makes.
