# Quartzite-GLB

The gather line buffer (GLB) is one slice of the memory front end of a sparse-matrix vector
accelerator. It takes groups of eight 32-bit element indices from its engine, turns each index
into the address of an FP32 element, and returns the elements from a four-bank, two-way cache of
32-byte lines. Misses are merged per line in eleven in-flight entries per bank and read over an
AXI4 read manager on the fabric clock. The block is one flat level, `glb`, in ASAP7 at 1.0 GHz,
with 13 SRAM macros. Two revisions come from one floorplan: A0, and B0 with a next-line
prefetcher.

![Routed A0](doc/images/glb_a0.png)

The routed A0 above, B0 in `doc/images/glb_b0.png` and B1 in `doc/images/glb_b1.png` are drawn from the layouts of the release 1.3 run by `make readme-picture` and `flow/picture.tcl` (the A0 and B0 pictures came out byte for byte as those of release 1.2).

## Status: release 1.3

Release 1.3 hands three routed revisions to chip integration from commit `12b4837`: A0, B0 and B1,
a metal-only stepping of B0 whose prefetcher offers no probe for a line in another 4 KB page than
the demand miss that offered it. It delivers the databases, GDS, sign-off results, the hand-off
views of both modes, the pin order (`doc/glb_pin_order.csv`, unchanged since release 1.0) and the
integration notes (`doc/integration.rst`, which say what a top redoes for B1 in a B0 slot). The
figures below come from the release run on that commit (`runs/signoff-release-1.3.rst`): a clean
checkout beside the locked limits with an empty build folder, one `make signoff THREADS=8` in
292 min 52 s, which rebuilt A0 and B0 from the RTL to GDS, laid out B1 by its ECO stage on the rebuilt
B0, wrote and checked the views of all three, ran `signoff run --release` on the three
configurations and ran the project's own checks, with no step started by hand. Later commits add
the record of that run, these notes, and `scripts/compare_models.py`, which the integration notes
used to compare the models of B1 and B0 and which no build step runs.

All three revisions are signed off. A0 gave SIGNOFF PASS as a release (30 checks passed, 4 not
applicable), B0 gave SIGNOFF PASS as a release (31 passed, 3 not applicable) and B1 gave SIGNOFF
PASS as a release (31 passed, 3 not applicable), each with its main figures equal to the record of
`runs/signoff.csv`, the locked limits compared, the built pin order equal to the committed one and
the static drop inside the block's share of 1.65%. B1's frozen check held its base layers, ports,
pins, pin order and outline to the rebuilt B0 with 0 changes, and its bench read no unmapped page.
The project's own checks passed on all three: scan shift through all 16 chains, the four-state
reset simulation, the reset pulse check (A0), the reset-crossing check, the floorplan check with
the routed chains, port buffers and spare cells (A0 and B0; B1 has no placement of its own), the
SLVT share, the constraint check of both modes, the reset paths, reset timing and scan enable
sessions, and the views check of all three revisions in both modes at SS, FF and TT.
`signoff/pending` is empty at the release commit.

Closed in this release:

- Revision B1 (*Quartzite-GLB Revision B0*, section Revision B1). The page rule sits in each bank
  (`glb_bank`): the offer of a next-line probe is gated by the page end of the missed line, and in
  the layout 24 spare gates of the `bank0` and `bank2` groups clear the bank's `c_prefetch` on the
  last line of a page. `make b1-eco` builds it on the routed B0 with no cell added, removed, moved
  or resized, proves the edited netlist equal to the synthesis of the B1 RTL before routing,
  reroutes the 66 nets it touches and leaves 53 of 65 spares in `bank0` and `bank2` and all 65 in
  the other six groups (`runs/eco-b1-spares.rst`). The B1 GDS differs from B0's on M1 to M7 and V1
  to V6 only; no shape changed on the 23 held layers. The B1 testbench maps a page and leaves the
  next unmapped; it fails on B0 with reads of the unmapped page and passes on B1 with none
  (`runs/bench-b1-page-rule.rst`), and CI runs it on the B1 RTL.
- `make signoff` builds B1 by its ECO stage on the B0 it has just rebuilt and signs off all three
  revisions.

Release 1.2's closures (static drop at the memory clock buffers, the reset handshake, the reset
ports in test mode, the models' bound and the records) stand as described in
`runs/signoff-release-1.2.rst`; this run repeated each of their checks.

Open items:

- `make signoff` took 292 min on the release machine (15 cores). The project's own checks of the
  three revisions run one after another, mostly on one thread; those of A0 and B0 alone took 130 of
  those minutes (`runs/signoff-release-1.3.rst`). CI took 1,521 s there, above its aim of 20
  minutes (837 s on the machine before).
- Metastability of the reset request and the late-settling edge at each crossing are derived, not
  simulated. The reset pulse check runs on A0 only, and pulses on the request flop are skipped,
  since no port sets it (`runs/bench-a0-reset-pulses.rst`). The testbench re-runs a core reset
  phase whose index packet misses the assertion edge, up to eight times.
- The idle-bank clock edge count of the `conflict` run fails on RTL without the counting model only
  when the run starts from zeros; from ones or a random start such a run skips the phase with its
  reason, as the gate-level runs do (`runs/bench-a0-idle-bank-rule.rst`).
- A top that times the block flat in shift mode with OpenSTA must read a Liberty whose clock gates
  pass both edges, as the project's own sessions do (`flow/liberty_gates.py`).
- The grid above the block was not analysed for the 0.35% of drop that the block's share leaves it.
- The hot spot south of the centre still overflows a few gcell edges at global route, which
  detailed routing clears.
- Every figure through the memories is an estimate: their Liberty is typical only, and their power
  is Liberty plus the specification's share.
- Release 1.1 was called signed off although its views checks had been started by hand beside its
  release run, which then found them up to date (`runs/signoff-release-1.1.rst`).

| Target | Bound | A0 | B0 | B1 | Run |
|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, worst of sign-off, functional mode | slack >= 0 | +38.0 ps (`res_ready` to the result register) | +53.3 ps (`res_ready` to the result register) | +52.9 ps (`res_ready` to the result register) | release |
| Setup, shift mode at SS | slack >= 0 | +112.3 ps | +194.9 ps | +194.9 ps | release |
| Setup by group, func SS (`make timing-groups`) | slack >= 0 | core_clk registers +43.1, fabric_clk registers +516.4, crossings +341.9 and +574.3, index inputs +88.8, `res_ready` +33.9, AXI inputs +271.6, `idx_ready` +254.0, result outputs +158.6, AXI outputs +338.2 ps | core_clk registers +45.0, fabric_clk registers +616.8 ps (more in `runs/signoff-release-1.2.rst`) | core_clk registers +45.0, fabric_clk registers +616.8 ps | release |
| Reset pins: room inside the 1 ns bound left to the top | at least 500 ps | core_rst_n 819.2 ps, fabric_rst_n 816.8 ps (func) | 841.2 and 844.3 ps (func) | 841.2 and 844.3 ps (func) | release, `make reset-paths-routed`; the top is given 500 ps on each |
| Reset pins in shift mode, 400 ps budget on both clocks | slack >= 0 | setup +106.3 ps, hold +59.7 ps | setup +190.6 ps, hold +38.9 ps | setup +190.6 ps, hold +38.0 ps | release, `make reset-paths-routed` |
| `scan_en` at every SE pin, 10 ns shift | slack >= 0 | +176.5 ps at SS, +98.8 ps at FF (hold) | +180.9 ps at SS, +95.4 ps at FF (hold) | +180.9 ps at SS, +94.2 ps at FF (hold) | release, `make scan-enable` |
| Hold at FF and SS, both modes | slack >= 0 | +8.8 ps at FF, +28.5 ps at SS | +8.0 ps at FF, +26.6 ps at SS | +8.0 ps at FF, +26.6 ps at SS | release |
| core_clk and fabric_clk periods | 1.0 ns and 1.333 ns | met | met | met | release |
| Scan shift | 10 ns, both clocks | met | met | met | release |
| Logic cells (sign-off's count) | about 48,000 (A0), about 8% more (B0) | 53,148 at INFLIGHT_PER_BANK = 11 | 55,384 | B0's 55,384 placed cells, 24 spares of them connected (synthesis of the B1 RTL: 55,237) | release |
| Spare cells | about 1% of the logic cells | 584 (504 gates and flops in 8 groups, with their tie cells) | 584 | 560 left (24 used: 12 in `bank0`, 12 in `bank2`; `make b1-eco` record) | release, `make check-floorplan` |
| SLVT share of the routed netlist | at most 28% | 3.30% of the cells | 2.88% | 2.88% | release, `make vt-share` |
| Utilization of the netlist handed to placement | 52% (A0), at most 56% (B0) | 52.36% | 53.51% | B0's (no placement of its own) | release, `make check-floorplan` |
| Port buffers | within 10 um of the pin, port wire at most 2.0 fF | 4.7 um, 0.81 fF | 4.5 um, 0.76 fF | B0's | release, `make check-floorplan` |
| Die and outline | 46,708 um2, about 1.4:1 | 255.906 x 182.520 um, core ratio 1.407 | the same outline, pins and pin order | B0's outline, pins and pin order (frozen check, 0 changes) | release |
| Pins and pin order | unchanged since release 1.0 | `doc/glb_pin_order.csv` equals the built order | the same | the same | release (rebuilt check) |
| Signals on M1 to M7, supply on M8 and M9 | | signals M2 to M7, supply pins on M9 | the same | the same | release |
| Static IR drop per rail | at most 2%, the block's share 1.65% | 1.374% | 1.376% | 1.372% | release |
| Power of the workload | none | 130.3 mW | 131.0 mW | 129.7 mW | release |
| Hit groups per cycle | at least 1.0 | 1.000 | 1.000 (prefetch enabled) | 1.000 (prefetch enabled) | release, workload run |
| Fills per fabric cycle | at least 1.0 | 1.000 (and 1.000 with four lines a group) | 1.000 (and 1.000) | 1.000 (and 1.000) | release, workload run |
| Hit latency | at most 10 cycles | 9 | 9 | 9 | release, workload run |
| Prefetcher's share of first requests | at least 0.01 (B0 and B1) | n/a | 0.023 | 0.024 | release, workload run |
| Reads of an unmapped page in the bench (B1) | none | n/a | n/a | 0 | release, workload run |
| Metal-only change (B1) | no cell added, removed, resized or moved; base layers unchanged | n/a | n/a | 0, 0, 0, 0 cells; 66 nets rerouted; no shape changed on the 23 held layers | release, frozen check and `make b1-gds` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | release |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | release |

The setup figures by group come from `make timing-groups` on the routed netlist with the layout's
own parasitics, so they differ from the sign-off's worst figure by a few ps. Timing through the SRAM
macros rests on their typical-only Liberty with a 10% derate, so every timing figure through them is
an estimate. The macros have no layout in the kit, so DRC and LVS treat them as black boxes.

### Building earlier releases

Release 1.0 is commit `9c8cd4e`, release 1.1 is commit `2ba8579` and release 1.2 is commit
`fb9ae66`. To rebuild one, check out its commit in a clean clone beside the locked limits, with an
empty build folder, and run `make signoff THREADS=8`, as for this release. Each needs the same
installed tools and the installed `signoff` command. The run of release 1.0 took 82 minutes
(`runs/signoff-release.rst`), that of release 1.1 107 minutes (`runs/signoff-release-1.1.rst`) and
that of release 1.2 121 minutes (`runs/signoff-release-1.2.rst`). Releases before 1.3 build A0 and
B0 only.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): testbench, coverage and mutants, flow through placement, floorplan check, equivalence of the placed netlist, reset-crossing check, reset pulse check, constraint check and reset paths of the placed netlist, early sign-off, and the B0 testbench and coverage |
| `make signoff` | rebuild A0 and B0 from the RTL to GDS with their views and B1 by its ECO on the rebuilt B0, then run `signoff run --release` and the project's own checks on all three (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` instead) |
| `make synth` | synthesis and the logic cell count |
| `make place` | floorplan, power grid, scan, placement with stitched chains |
| `make gds` | clock trees, routing, fill, final views and GDS |
| `make b0-gds`, `make b0-signoff-command` | B0 from its patch to GDS in the A0 floorplan, and its sign-off (more B0 targets in `doc/b0.rst`) |
| `make b1-eco`, `make b1-gds`, `make b1-signoff-command` | B1 by its metal-only ECO on the routed B0, its GDS compared layer by layer with B0's, and its sign-off (more B1 targets in `doc/b0.rst`) |
| `make views-check`, `make b0-views-check`, `make b1-views-check` | hand-off views of the routed A0, B0 or B1 in both modes, read back and timed against the routed block |
| `make model` | the two protocol models (outside CI) |
| `make scan-check reset-check` | the scan shift simulation and the four-state reset simulation |
| `make reset-reach-check` | reset pulses on the ports and on parts of the reset flops, on the RTL, the synthesized netlist and `SCAN_NETLIST` |
| `make constraints-check` | every register clocked, every endpoint constrained and no path from an input to an output through no register, in both modes (placed netlist, or `CONSTRAINTS_NETLIST` and `CONSTRAINTS_SPEF`) |
| `make timing-groups`, `make reset-paths-routed` | setup and hold of the routed block by clock, crossing, port group and reset bound, and the room left to the top on each reset pin |
| `make reset-timing`, `make scan-enable` | reset setup and hold times at the requests, roots and copies and the requests' settling slack, and the slack of `scan_en` at every SE pin against the shift period, on the routed netlist (`RESET_TIMING_NETLIST`, `SCAN_ENABLE_NETLIST` and their SPEF) |
| `make` | the list of targets |

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions and steps. Build results go to `build/`, which may be a link to a cache folder; `BUILD=`
moves them.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file (A0) |
| `eco/b0/` | the B0 patches of the RTL and the testbench, and the B0 smoke run |
| `eco/b1/` | the B1 patches of the RTL and the testbench, applied on top of the B0 patches, and the bench monitor of page-end lookups |
| `tb/` | the self-checking testbench, macro models, scan and reset checks |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | test inputs that the project writes itself |
| `constraints/` | SDC of the functional and the scan shift modes |
| `flow/` | layout scripts by stage |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
