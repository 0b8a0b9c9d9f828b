# Quartzite-GLB

The gather line buffer (GLB) is one slice of the memory front end of a sparse-matrix vector
accelerator. It takes groups of eight 32-bit element indices from its engine, turns each index
into the address of an FP32 element, and returns the elements from a four-bank, two-way cache of
32-byte lines. Misses are merged per line in eleven in-flight entries per bank and read over an
AXI4 read manager on the fabric clock. The block is one flat level, `glb`, in ASAP7 at 1.0 GHz,
with 13 SRAM macros. Two revisions come from one floorplan: A0, and B0 with a next-line
prefetcher.

![Routed A0](doc/images/glb_a0.png)

The routed A0 above and B0 in `doc/images/glb_b0.png` are drawn from the layouts of the release run by `make readme-picture` and `flow/picture.tcl`.

## Status: release 1.1

Release 1.1 hands both routed revisions to chip integration from commit `2ba8579`: the databases,
GDS, sign-off results, the hand-off views of both modes, the pin order (`doc/glb_pin_order.csv`,
unchanged since release 1.0) and the integration notes (`doc/integration.rst`). The figures below
come from the release run on that commit (`runs/signoff-release-1.1.rst`): a clean checkout with an
empty build folder, one `make signoff THREADS=8` in 106 min 40 s, which rebuilt A0 and B0 from the RTL to
GDS, wrote and checked their views, ran `signoff run --release` on both configurations and ran the
project's own checks.

Both revisions are signed off. A0 gave SIGNOFF PASS as a release (30 checks passed, 4 not
applicable) and B0 gave SIGNOFF PASS as a release (31 passed, 3 not applicable), each with its main
figures within the record of `runs/signoff.csv`, the locked limits compared and the built pin order
equal to the committed one. The project's own checks passed on both: scan shift through all 16
chains, the four-state reset simulation on RTL, synthesized and routed netlists, the reset-crossing
check, the floorplan check with the routed chains, port buffers and spare cells (and, for B0, the A0
macros and grid), the SLVT share, the constraint check of both modes on the routed netlist, the reset
paths, and the views check of both revisions in both modes at SS, FF and TT. `signoff/pending` is
empty at the release commit.

Closed in this release, each at its cause and in both revisions:

- Resets: each reset now reaches its domain through a registered reset root, which also gates the
  handshake outputs, so no input reaches an output without a flop in either mode. The top gets
  500 ps of the 1 ns bound on each reset pin, where release 1.0 left it 70 ps and 50 ps. The
  outcome of a transfer at the assertion edge is specified at every port and checked by the
  testbench for each reset alone in mid-traffic. The change after freeze was reviewed against the
  requirements alone, and its seven rows stand in `doc/design_review.rst`.
- Port buffers: every data, reset and scan port meets one buffer placed beside its pin and kept
  through every repair. The floorplan check holds the largest pin-to-buffer distance and port net
  capacitance to limits that the specification derives.
- Timing models: the hold arcs are written from port nets without resistance, so the models read
  pessimistic with the specification's derates alone. The top needs no instance derate and no
  per-port margin. The views check passes on both revisions in both modes at SS, FF and TT.
- Shift mode: the project's own timing sessions read Liberty copies whose clock gates pass both
  edges, so they, the layout flow and the sign-off time all 17,000 and more registers in shift mode.
  A constraint check counts unclocked registers, unconstrained endpoints and input-to-output paths in
  both modes, on the placed netlist in CI and on the routed netlist in `make signoff`.
- Spare cells: 8 groups of 63 gates and flops (584 cells with their tie cells) stand beside each bank,
  the allocator, the crossbar, the result queue and the AXI side, tied and kept from every repair.
- The specification now describes the placement that the flow makes, the Gray pointers launched on
  `core_clk` are bounded to 500 ps, and the integration notes were corrected.

Open items:

- In the run that recorded the figures, B0's static drop read 1.842%, at a clock buffer beside the
  tag macro of bank 2, against 1.396% in the release layout. The buffer stood at the open end of a
  rail stub with two more clock buffers, which the release layout did not put there
  (`runs/grid-b0-clock-buffer-drop.rst`). After the release, the clock tree stage stands every
  memory clock buffer on the via stacks of both supplies, and both sign-off configurations hold
  the drop to the block's share of 1.65% that the specification now derives from the grid; the
  release layouts were not rebuilt with that change.
- After this release the reset copies were changed (682e05a) so that a pulse which sets any reset
  flop ends in one full handshake. Pulses of 0.3 ns on each reset, in mid-traffic and over the
  phases of both clocks, and pulses on parts of the synchronizer flops are now tested on the RTL and
  the synthesized, placed and routed netlists, with release bounds derived from the handshake
  (`runs/bench-a0-reset-pulses.rst`). The specification and the interface still describe the copy
  of release 1.1.
- The idle-bank clock edge count of the `conflict` run fails on RTL without the counting model only
  when the run starts from zeros; from ones or a random start such a run skips the phase with its
  reason, as the gate-level runs do (`runs/bench-a0-idle-bank-rule.rst`). On both netlists the phase
  is skipped and says why.
- A mutant of `held` in the core reset synchronizer stuck at 1 differs from the design only before
  the first reset. It was not drawn in this release's runs and stays listed
  (`runs/bench-a0-function.rst`).
- A top that times the block flat in shift mode with OpenSTA must read a Liberty whose clock gates
  pass both edges, as the project's own sessions do (`flow/liberty_gates.py`); with the kit's files
  it leaves the registers behind the gates untimed (`doc/integration.rst`, Timing the models).
- The spare cells have been used only in a trial connection on a copy of the routed A0; no
  functional ECO has been made with them.
- The grid above the block was not analysed for the 0.35% of drop that the block's share leaves it
  (`runs/grid-b0-clock-buffer-drop.rst`).
- The hot spot south of the centre still overflows a few gcell edges at global route, which
  detailed routing clears.
- Every figure through the memories is an estimate: their Liberty is typical only, and their power
  is Liberty plus the specification's share.

| Target | Bound | A0 | B0 | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, worst of sign-off, functional mode | slack >= 0 | +46.7 ps (`res_ready` to the result register) | +94.3 ps (`u_link.free`) | release |
| Setup, shift mode at SS | slack >= 0 | +633.5 ps | +473.3 ps | release |
| Setup by group, func SS (`make timing-groups`) | slack >= 0 | core_clk registers +41.7, fabric_clk registers +669.2, crossings +342.7 and +622.0, index inputs +93.9, `res_ready` +39.3, AXI inputs +268.4, `idx_ready` +207.3, result outputs +139.5, AXI outputs +337.8 ps | see `runs/signoff-release-1.1.rst` | release |
| Reset pins: room inside the 1 ns bound left to the top | at least 500 ps | core_rst_n 646.0 ps, fabric_rst_n 698.9 ps (func); 713.6 and 736.4 ps (shift) | 714.9 and 780.9 ps (func) | release, `make reset-paths-routed`; the top is given 500 ps on each |
| Hold at FF and SS, both modes | slack >= 0 | +7.9 ps at FF, +26.8 ps at SS | +9.0 ps at FF | release |
| core_clk and fabric_clk periods | 1.0 ns and 1.333 ns | met | met | release |
| Scan shift | 10 ns, both clocks | met | met | release |
| Logic cells (sign-off's count) | about 48,000 (A0), about 8% more (B0) | 53,304 at INFLIGHT_PER_BANK = 11 | 55,803 | release |
| Spare cells | about 1% of the logic cells | 584 (504 gates and flops in 8 groups, with their tie cells) | 584 | release, `make check-floorplan` |
| SLVT share of the routed netlist | at most 28% | 3.29% of the cells | 2.86% | release, `make vt-share` |
| Utilization of the netlist handed to placement | 52% (A0), at most 56% (B0) | 52.38% (52.51% with the spares) | 53.50% (53.63%) | release, `make check-floorplan` |
| Port buffers | within 10 um of the pin, port wire at most 2.0 fF | 4.7 um, 0.84 fF | 4.6 um, 0.81 fF | release, `make check-floorplan` |
| Die and outline | 46,708 um2, about 1.4:1 | 255.906 x 182.520 um, core ratio 1.407 | the same outline, pins and pin order | release |
| Pins and pin order | unchanged since release 1.0 | `doc/glb_pin_order.csv` equals the built order | the same | release (rebuilt check) |
| Signals on M1 to M7, supply on M8 and M9 | | signals M2 to M7, supply pins on M9 | the same | release |
| Static IR drop per rail | at most 2% | 1.375% | 1.396% | release |
| Power of the workload | none | 130.1 mW | 130.8 mW | release |
| Hit groups per cycle | at least 1.0 | 1.000 | 1.000 (prefetch enabled) | release, workload run |
| Fills per fabric cycle | at least 1.0 | 1.000 (and 1.000 with four lines a group) | 1.000 (and 1.000) | release, workload run |
| Hit latency | at most 10 cycles | 9 | 9 | release, workload run |
| Prefetcher's share of first requests | at least 0.01 (B0) | n/a | 0.023 | release, workload run |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | release |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | release |

The setup figures by group come from `make timing-groups` on the routed netlist with the layout's
own parasitics, so they differ from the sign-off's worst figure by a few ps. Timing through the SRAM
macros rests on their typical-only Liberty with a 10% derate, so every timing figure through them is
an estimate. The macros have no layout in the kit, so DRC and LVS treat them as black boxes.

### Building release 1.0

Release 1.0 is commit `9c8cd4e`. To rebuild it, check out that commit in a clean clone with an empty
build folder and run `make signoff THREADS=8`, as for this release. It needs the same installed tools
and the installed `signoff` command. Its run took 82 minutes and peaked at 43.3 GB while the two
sign-offs ran side by side (`runs/signoff-release.rst`).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): testbench, coverage and mutants, flow through placement, floorplan check, equivalence of the placed netlist, reset-crossing check, reset pulse check, constraint check and reset paths of the placed netlist, early sign-off, and the B0 testbench and coverage |
| `make signoff` | rebuild A0 and B0 from the RTL to GDS with their views, then run `signoff run --release` and the project's own checks on both (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` instead) |
| `make synth` | synthesis and the logic cell count |
| `make place` | floorplan, power grid, scan, placement with stitched chains |
| `make gds` | clock trees, routing, fill, final views and GDS |
| `make b0-gds`, `make b0-signoff-command` | B0 from its patch to GDS in the A0 floorplan, and its sign-off (more B0 targets in `doc/b0.rst`) |
| `make views-check`, `make b0-views-check` | hand-off views of the routed A0 or B0 in both modes, read back and timed against the routed block |
| `make model` | the two protocol models (outside CI) |
| `make scan-check reset-check` | the scan shift simulation and the four-state reset simulation |
| `make reset-reach-check` | reset pulses on the ports and on parts of the reset flops, on the RTL, the synthesized netlist and `SCAN_NETLIST` |
| `make constraints-check` | every register clocked, every endpoint constrained and no path from an input to an output through no register, in both modes (placed netlist, or `CONSTRAINTS_NETLIST` and `CONSTRAINTS_SPEF`) |
| `make timing-groups`, `make reset-paths-routed` | setup and hold of the routed block by clock, crossing, port group and reset bound, and the room left to the top on each reset pin |
| `make reset-timing`, `make scan-enable` | reset setup and hold times at the roots and copies and the roots' settling slack, and the slack of `scan_en` at every SE pin against the shift period, on the routed netlist (`RESET_TIMING_NETLIST`, `SCAN_ENABLE_NETLIST` and their SPEF) |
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
| `tb/` | the self-checking testbench, macro models, scan and reset checks |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | test inputs that the project writes itself |
| `constraints/` | SDC of the functional and the scan shift modes |
| `flow/` | layout scripts by stage |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
