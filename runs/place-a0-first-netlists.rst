First placements of the A0 netlist
==================================

The first netlists from synthesis were taken through the floorplan, the power
grid, the scan flop swap, a first global placement, the chain stitching and the
final placement (``make place congestion picture check-floorplan``). The RTL was
still being written: the units were those of commit 4a0819e with the edits then
in progress in the chain and walk units, so these figures describe the
floorplan, not a frozen design. Timing is at the slow corner (SS, 0.63 V,
100 C) with ideal clocks and wires estimated from the placement, and the macros
carry their typical-only view with the 10% derate, so every figure is an
estimate.

The outline had first been sized for 7,500 um2 of estimated cells. The first
netlist held 9,100 um2 of cells once its flops were scan flops, so make outline
gave a core of 247.320 x 176.040 um at 52.18%. The next netlist grew to
9,580 um2 and the floorplan check failed on it::

    check: FAIL utilization: 53.28% (9580 um2 of cells and 13619 um2 of macros in 43538 um2), target 52%

make outline then gave 249.912 x 178.200 um (4,628 sites by 660 rows, 1.402:1),
which is now in the settings. The row count is kept at 4 modulo 8, so that the
pins of the north and the south macros alike fall on M4 tracks. With the wider
core the gap between the north pairs, which carries the AXI pins, is 56.9 um.

The placement met timing at both clocks. Its worst core_clk path runs from the
hash seed register to the same-bank matrix of the address stage, which is the
path that synthesis had flagged at -375 ps with ideal wires and no repair::

    timing: core_clk WNS 50.4 ps TNS 0.0 ps, 0 failing endpoints, worst from u_config.hash_seed[30]$_SDFFE_PP0P_/QN to u_addr.a_same_bank[6]$_DFFE_PP_/D
    timing: fabric_clk WNS 322.6 ps TNS 0.0 ps, 0 failing endpoints, worst from m_axi_arready to u_axi.u_fabric.discard_held$_DFF_P_/D
    timing: path delay WNS 21.4 ps TNS 0.0 ps, 0 failing endpoints, worst from core_rst_n to m_axi_rready

The path from core_rst_n to m_axi_rready crosses the die from the south pins to
the north pins inside the 300 ps that the 1.0 ns bound leaves after the 700 ps
output delay. On the first netlist it missed by 3.7 ps, so it is the path to
watch once the clock tree and the output ports add their delay.

The scan swap turned 16,050 flops into scan flops; the 8 reset synchronizer
flops have an asynchronous reset and stay out. The chains took 14 chains of 990
or 991 flops on core_clk and 2 of 1,089 on fabric_clk (chains 14 and 15).
Global routing on M2 to M7 left 12 GCells over capacity by one track (10 on
M6, one each on M2 and M4). Ten lie over the pin edges of data macros of banks
0, 1 and 3 and two at the foot of the middle band beside the south gap; the
centre, where the crossbar meets the four banks, has none.

In these two runs scan_en was buffered by the repair through an option of the
router's own, because the port is under case analysis. The stitching step now
builds the tree itself from the select pins' places (674 leaf buffers of 24
pins, then 29 and 2), and the third column is the run that followed, on a
netlist that had changed again (16,044 scan flops, 52.07%). Its worst core_clk
path starts at the input register instead of the hash seed, and its 11 GCells
of overflow sit at the data macro pin edges and beside the link macro.

.. list-table::
   :header-rows: 1

   * - Figure
     - First netlist
     - Second netlist
     - Third netlist, own scan_en tree
   * - Core (um)
     - 247.320 x 176.040
     - 249.912 x 178.200
     - 249.912 x 178.200
   * - Utilization of the netlist handed to placement
     - 52.18%
     - 52.10%
     - 52.07%
   * - Cell area after placement and repair (um2, macros included)
     - 23,262
     - 23,769
     - 23,734
   * - core_clk WNS at placement / on global routes (ps)
     - +39.5 / +34.1
     - +50.4 / +54.0
     - +43.2 / +40.9
   * - fabric_clk WNS at placement / on global routes (ps)
     - +304.4 / +306.7
     - +322.6 / +322.6
     - +292.4 / +297.9
   * - Worst set_max_delay bound (ps)
     - -3.7
     - +21.4
     - +4.1
   * - Global routing overflow (GCells)
     - 9
     - 12
     - 11
   * - Floorplan check
     - passed
     - passed
     - passed

The floorplan check was also run on a copy of the second placement with bank
0's right data macro flipped to MY; it failed as it should::

    check: FAIL bank 0 data pair: MY/MY, pins facing the channel False, channel 30.000 um, west north corner True

The early sign-off run on the second placement passed its tap rule for all
54,106 cells and failed on the port budgets of the shift mode and of the scan
ports, which the configuration does not give yet. Its note that scan_in[14],
scan_in[15] and scan_out[14] are timed by set_max_delay alone shows that the
functional constraints still time chains 14 and 15 on core_clk.

Not checked here: hold, the clock tree and its latencies, the shift mode, and
the sign-off checks that need a routed layout. The picture of the placement
is build/glb/place/glb_place.png.
