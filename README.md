# Quartzite-GLB

The gather line buffer (GLB) is one slice of the memory front end of a sparse-matrix vector
accelerator. It takes groups of eight 32-bit element indices from its engine, turns each index
into the address of an FP32 element, and returns the elements from a four-bank, two-way cache of
32-byte lines. Misses are merged per line in eleven in-flight entries per bank and read over an
AXI4 read manager on the fabric clock. The block is one flat level, `glb`, in ASAP7 at 1.0 GHz,
with 13 SRAM macros. Two revisions come from one floorplan: A0, and B0 with a next-line
prefetcher. B1 is a metal-only stepping of B0, and A1 and B2 are metal-only steppings of A0 and
B1 that fix an erratum of the reset handshake (`doc/steppings.rst`).

![Routed A0](doc/images/glb_a0.png)

The routed A0 above, B0 in `doc/images/glb_b0.png` and B1 in `doc/images/glb_b1.png` are drawn from the layouts of the release 1.3 run by `make readme-picture` and `flow/picture.tcl` (the A0 and B0 pictures came out byte for byte as those of release 1.2).

## Status: release 1.5

Release 1.5 hands five routed revisions to chip integration from commit `c019661`
(`runs/signoff-release-1.5.rst`). It adds to release 1.4 four document corrections, a placement
stage that also stops on a single unconstrained endpoint (`runs/place-a0-one-unconstrained-port.rst`),
and a four-state reset check that starts every flop unknown (`runs/checks-reset-unknown-start.rst`).
A1 and B2 give SIGNOFF PASS, but they miss that check, and all revisions miss the drop at the
chip's bumps (open items below), so the block is not signed off in full by the requirements.
The figures below name their runs; the release 1.4 text follows.

Release 1.4 handed five routed revisions to chip integration from commit `c2ee6cc`. A0, B0 and B1
are the released masks of release 1.3. A1 and B2 are metal-only steppings of A0 and B1 that fix
an erratum of the reset handshake of all three: a reset that arrives during the release of the
last one is ended early by the acknowledge of the last handshake, so the domain leaves the reset
for one cycle and a short pulse can be lost (`doc/steppings.rst`). A top that keeps A0, B0 or B1
must not assert a reset port again until 20 ns after it rose.

The release run of 1.5 was one `make signoff THREADS=8` of `c019661` on a clean checkout in 49 min
18 s, with all 20 steps passed: A0, B0 and B1 equal their released masks on all 46 layers, and A1
and B2 gave SIGNOFF PASS as a release (31 passed each), with their figures equal to the record and
12 own checks each passed. The release run of 1.4 (`runs/signoff-release-1.4.rst`) was one `make signoff THREADS=8` on a clean
checkout of that commit beside the locked limits, with an empty build folder, in 89 min 24 s. It
rebuilt A0, B0 and B1, whose GDS equal the digests of the released masks on all 46 layers, so the
sign-off of release 1.3 stands for them (`runs/signoff-release-1.3.rst`). It laid out A1 on the
rebuilt A0 and B2 on the rebuilt B1 by their ECO stages, and both gave SIGNOFF PASS as a release
(31 checks passed, 3 not applicable), with their figures equal to the record of
`runs/signoff.csv`. Their frozen checks held cells, base layers, clock tree, ports, pins, pin
order, outline and V7 to M9 to the base with 0 changes, their own checks passed, and their views
checks passed in both modes at SS, FF and TT. Later commits add the record of that run and
documents, and a row of the project's own in `signoff/pending` for the drop at the chip's bumps.

Closed in this release:

- Release 1.5: the placement stage stops on one unconstrained endpoint as on several (a copy of
  A0 without the output delay of `idx_ready` stopped with 1); the release run passed it with no
  endpoint unconstrained. `make reset-check` starts every flop unknown and passes on the RTL,
  synthesized and final netlists of A0, B0 and B1.
- The erratum is shown by a two-pulse sweep of each reset port (7,047 pairs), which fails on the
  RTL, synthesized and final netlists of A0, B0 and B1 and passes on A1 and B2
  (`runs/bench-reset-two-pulse.rst`); `make reset-sweep-erratum` holds the released revisions to
  it, and CI runs it with the A1 and B2 benches and reset checks. The new handshake was reviewed
  by a reviewer who had no part in it (rows RH1 to RH4 of `doc/design_review.rst`).
- A1 and B2 use 18 spares each (a pending flop of the domain's clock and 8 gates a direction),
  reroute 34 and 38 nets, add 931 and 947 um of wire, leave worst setup and hold unchanged, and
  change masks on M1 to M7 and V1 to V6 only; the stepping comparison fails on any changed supply
  shape, held layer or untouched net, and was seen to fail on a broken copy of each kind.
- Own checks of A1 and B2 passed in the release run: scan shift, four-state reset from a random
  start of the handshake flops and from every start state, the reset pulses and two-pulse sweep,
  reset crossing, SLVT share, constraints, reset paths, path groups, reset timing (pending flops'
  settling slack 672.7 and 856.6 ps in A1) and `scan_en`.
- The static drop: open rail ends are listed with their currents (worst 6.97 mV, within the
  share) and held by a floorplan check item; a grid fix for the next full-layer layout is in
  `flow/pdn_rail_ends.tcl`; the specification gives the history of the 1.65% share as it was set.
- `make signoff` builds the release in two lanes with own checks side by side, in 89 min against
  292 min for release 1.3, and `make signoff-all` signs off all five revisions.

Open items:

- A1 and B2 miss the four-state reset rule of the requirements: from a power-up with every flop
  unknown, `idx_ready`, `res_valid`, `res_error`, `m_axi_arvalid` and `m_axi_rready` stay
  unknown to the end of the run (228.5 ns), on RTL, synthesized and final netlists, since the
  return-to-zero request loop has no reset and no spare flop has one. `make
  reset-check-unknown-miss` holds them to that miss; a top must start the flops that the
  Integration Notes, section Steppings A1 and B2 in an A0 or B1 slot, list (`signoff/pending`,
  `reset_unknown_start`).
- The drop at the chip's bumps (`analysis/`, sign-off fed at the bump plan) is 3.293% on VDD and
  3.978% on VSS for A0, and 3.285% and 3.969% for B1, over the 2% limit. The block's own grid
  meets its 1.65% share only with the sign-off's feed along every M9 strap. Meeting it at the
  bumps needs M8 and M9 straps of 2.0 um every 6.25 um a net, a change for the next full-layer
  layout (`runs/grid-bumps.rst`).
- A reset that arrives during the release of the last one needs 27 ns of running clocks in A1
  and B2 (20 ns otherwise); the late-settling bounds rest on a count, not a simulation.
- Sign-off's mutant run of A1 and B2 leaves one survivor each in the pending flop's logic, since
  its bench has no two-pulse case; the project's sweep kills it on a mutated copy.
- The pending flops have no scan, so their input gates are not tested by scan.
- CI (13 checks) took 905 s on `c019661`, on the machine of the release run of 1.5, beside that
  run, and passed. On the machine of release 1.4 it took 1,367 s on `c2ee6cc` and 1,337 s on
  `4f241ba`, above its aim of 20 minutes.
- `make signoff-all`, which signs off A0, B0 and B1 again, has not been run; their sign-off is
  that of release 1.3, on masks equal to those of this release.
- Metastability of the reset request and the late-settling edge at each crossing are derived, not
  simulated. The testbench re-runs a core reset phase whose index packet misses the assertion
  edge, up to eight times.
- The idle-bank clock edge count of the `conflict` run fails on RTL without the counting model only
  when the run starts from zeros (`runs/bench-a0-idle-bank-rule.rst`).
- A top that times the block flat in shift mode with OpenSTA must read a Liberty whose clock gates
  pass both edges, as the project's own sessions do (`flow/liberty_gates.py`).
- The hot spot south of the centre still overflows a few gcell edges at global route, which
  detailed routing clears.
- Every figure through the memories is an estimate: their Liberty is typical only, and their power
  is Liberty plus the specification's share.
- Release 1.1 was called signed off although its views checks had been started by hand beside its
  release run, which then found them up to date (`runs/signoff-release-1.1.rst`).

The A0, B0 and B1 columns come from the release run of 1.3 and the A1 and B2 columns from that
of 1.4, with the same sources as the Run column names.

| Target | Bound | A0 | B0 | B1 | A1 | B2 | Run |
|---|---|---|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, worst of sign-off, functional mode | slack >= 0 | +38.0 ps (`res_ready` to the result register) | +53.3 ps (`res_ready` to the result register) | +52.9 ps (`res_ready` to the result register) | +38.6 ps | +51.9 ps | release |
| Setup, shift mode at SS | slack >= 0 | +112.3 ps | +194.9 ps | +194.9 ps | +111.1 ps | +194.4 ps | release |
| Setup by group, func SS (`make timing-groups`) | slack >= 0 | core_clk registers +43.1, fabric_clk registers +516.4, crossings +341.9 and +574.3, index inputs +88.8, `res_ready` +33.9, AXI inputs +271.6, `idx_ready` +254.0, result outputs +158.6, AXI outputs +338.2 ps | core_clk registers +45.0, fabric_clk registers +616.8 ps (more in `runs/signoff-release-1.2.rst`) | core_clk registers +45.0, fabric_clk registers +616.8 ps | core_clk registers +43.1, fabric_clk registers +516.4 ps | core_clk registers +45.0, fabric_clk registers +616.8 ps | release |
| Reset pins: room inside the 1 ns bound left to the top | at least 500 ps | core_rst_n 819.2 ps, fabric_rst_n 816.8 ps (func) | 841.2 and 844.3 ps (func) | 841.2 and 844.3 ps (func) | 586.1 and 579.6 ps (func) | 584.7 and 578.2 ps (func) | release, `make reset-paths-routed`; the top is given 500 ps on each |
| Reset pins in shift mode, 400 ps budget on both clocks | slack >= 0 | setup +106.3 ps, hold +59.7 ps | setup +190.6 ps, hold +38.9 ps | setup +190.6 ps, hold +38.0 ps | setup +104.6 ps, hold +60.8 ps | setup +188.9 ps, hold +38.0 ps | release, `make reset-paths-routed` |
| `scan_en` at every SE pin, 10 ns shift | slack >= 0 | +176.5 ps at SS, +98.8 ps at FF (hold) | +180.9 ps at SS, +95.4 ps at FF (hold) | +180.9 ps at SS, +94.2 ps at FF (hold) | +177.8 ps at SS, +98.6 ps at FF (hold) | +180.9 ps at SS, +95.3 ps at FF (hold) | release, `make scan-enable` |
| Hold at FF and SS, both modes | slack >= 0 | +8.8 ps at FF, +28.5 ps at SS | +8.0 ps at FF, +26.6 ps at SS | +8.0 ps at FF, +26.6 ps at SS | +8.8 ps at FF, +28.5 ps at SS | +8.1 ps at FF, +26.6 ps at SS | release |
| core_clk and fabric_clk periods | 1.0 ns and 1.333 ns | met | met | met | met | met | release |
| Scan shift | 10 ns, both clocks | met | met | met | met | met | release |
| Logic cells (sign-off's count) | about 48,000 (A0), about 8% more (B0) | 53,148 at INFLIGHT_PER_BANK = 11 | 55,384 | B0's 55,384 placed cells, 24 spares of them connected (synthesis of the B1 RTL: 55,237) | A0's placed cells, 18 spares of them connected (synthesis of the A1 RTL: 53,086) | B1's placed cells, 18 more spares connected (synthesis of the B2 RTL: 55,759) | release |
| Spare cells | about 1% of the logic cells | 584 (504 gates and flops in 8 groups, with their tie cells) | 584 | 560 left (24 used: 12 in `bank0`, 12 in `bank2`; `make b1-eco` record) | 566 left (18 used: 17 in `bank2`, 1 in `axi`) | 542 left (18 more used: 9 in `bank2`, 8 in `centre`, 1 in `axi`) | release, `make check-floorplan` |
| SLVT share of the routed netlist | at most 28% | 3.30% of the cells | 2.88% | 2.88% | 3.3% of the cells | 2.88% | release, `make vt-share` |
| Utilization of the netlist handed to placement | 52% (A0), at most 56% (B0) | 52.36% | 53.51% | B0's (no placement of its own) | A0's | B0's | release, `make check-floorplan` |
| Port buffers | within 10 um of the pin, port wire at most 2.0 fF | 4.7 um, 0.81 fF | 4.5 um, 0.76 fF | B0's | A0's | B0's | release, `make check-floorplan` |
| Die and outline | 46,708 um2, about 1.4:1 | 255.906 x 182.520 um, core ratio 1.407 | the same outline, pins and pin order | B0's outline, pins and pin order (frozen check, 0 changes) | A0's outline, pins and pin order (frozen check, 0 changes) | B1's (frozen check, 0 changes) | release |
| Pins and pin order | unchanged since release 1.0 | `doc/glb_pin_order.csv` equals the built order | the same | the same | the same | the same | release (rebuilt check) |
| Signals on M1 to M7, supply on M8 and M9 | | signals M2 to M7, supply pins on M9 | the same | the same | the same | the same | release |
| Static IR drop per rail, fed along every M9 strap (sign-off) | at most 2%, the block's share 1.65% | 1.374% | 1.376% | 1.372% | 1.374% | 1.372% | release |
| Static IR drop per rail at the chip's bumps (`analysis/`) | at most 2% | 3.293% VDD, 3.978% VSS (open) | not run, same M8 and M9 | 3.285% VDD, 3.969% VSS (open) | not run, same M8 and M9 | not run, same M8 and M9 | `runs/grid-bumps.rst` |
| Power of the workload | none | 130.3 mW | 131.0 mW | 129.7 mW | 130.3 mW | 129.7 mW | release |
| Hit groups per cycle | at least 1.0 | 1.000 | 1.000 (prefetch enabled) | 1.000 (prefetch enabled) | 1.000 | 1.000 (prefetch enabled) | release, workload run |
| Fills per fabric cycle | at least 1.0 | 1.000 (and 1.000 with four lines a group) | 1.000 (and 1.000) | 1.000 (and 1.000) | 1.000 (and 1.000) | 1.000 (and 1.000) | release, workload run |
| Hit latency | at most 10 cycles | 9 | 9 | 9 | 9 | 9 | release, workload run |
| Prefetcher's share of first requests | at least 0.01 (B0 and B1) | n/a | 0.023 | 0.024 | n/a | 0.024 | release, workload run |
| Reads of an unmapped page in the bench (B1) | none | n/a | n/a | 0 | n/a | 0 | release, workload run |
| Metal-only change (B1) | no cell added, removed, resized or moved; base layers unchanged | n/a | n/a | 0, 0, 0, 0 cells; 66 nets rerouted; no shape changed on the 23 held layers | 0, 0, 0, 0 cells; 34 nets rerouted; masks changed on M1 to M7 and V1 to V6 only | 0, 0, 0, 0 cells; 38 nets rerouted; masks changed on M1 to M7 and V1 to V6 only | release, frozen check and `make b1-gds` |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 19 of 20 (one survivor, see open items) | 30 of 30, 19 of 20 (one survivor) | release |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | 0, pass | 0, pass | 0, pass | release |

The setup figures by group come from `make timing-groups` on the routed netlist with the layout's
own parasitics, so they differ from the sign-off's worst figure by a few ps. Timing through the SRAM
macros rests on their typical-only Liberty with a 10% derate, so every timing figure through them is
an estimate. The macros have no layout in the kit, so DRC and LVS treat them as black boxes.

### Building earlier releases

Release 1.0 is commit `9c8cd4e`, release 1.1 is commit `2ba8579`, release 1.2 is commit
`fb9ae66` and release 1.3 is commit `12b4837`. To rebuild one, check out its commit in a clean
clone beside the locked limits, with an empty build folder, and run `make signoff THREADS=8`. Each needs the same
installed tools and the installed `signoff` command. The run of release 1.0 took 82 minutes
(`runs/signoff-release.rst`), that of release 1.1 107 minutes (`runs/signoff-release-1.1.rst`) and
that of release 1.2 121 minutes (`runs/signoff-release-1.2.rst`) and that of release 1.3 293
minutes (`runs/signoff-release-1.3.rst`). Releases before 1.3 build A0 and B0 only, and release
1.3 A0, B0 and B1.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): testbench, coverage and mutants, flow through placement, floorplan check, equivalence of the placed netlist, reset-crossing check, the erratum check of the two-pulse sweep, constraint check and reset paths of the placed netlist, early sign-off, the B0 and B1 testbenches, and the A1 and B2 testbenches with their reset checks |
| `make signoff` | rebuild A0, B0 and B1 and hold their GDS to the released digests, build A1 and B2 by their ECO stages with their views, and run `signoff run --release`, the own checks and the views checks on A1 and B2 (`runs/signoff-release-1.4-plan.rst`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` instead) |
| `make signoff-all` | the same, and the sign-off, own checks and views checks of A0, B0 and B1 again |
| `make synth` | synthesis and the logic cell count |
| `make place` | floorplan, power grid, scan, placement with stitched chains |
| `make gds` | clock trees, routing, fill, final views and GDS |
| `make b0-gds`, `make b0-signoff-command` | B0 from its patch to GDS in the A0 floorplan, and its sign-off (more B0 targets in `doc/b0.rst`) |
| `make b1-eco`, `make b1-gds`, `make b1-signoff-command` | B1 by its metal-only ECO on the routed B0, its GDS compared layer by layer with B0's, and its sign-off (more B1 targets in `doc/b0.rst`) |
| `make a1-eco`, `make a1-gds`, `make a1-signoff-command`, and the same for `b2` | A1 and B2 by their ECO on the routed A0 or B1 (`A1_START`, `B2_START`), their masks against the base, and their sign-off (more targets in `doc/steppings.rst`) |
| `make released-a0-check`, `released-b0-check`, `released-b1-check` | a rebuilt GDS against the digests of the released masks (`masks/release-1.3`) |
| `make views-check`, `make b0-views-check`, `make b1-views-check` | hand-off views of the routed A0, B0 or B1 in both modes, read back and timed against the routed block |
| `make model` | the two protocol models (outside CI) |
| `make scan-check reset-check` | the scan shift simulation and the four-state reset simulation from every flop unknown |
| `make reset-check-known-start reset-check-states reset-check-unknown-miss` | the reset from a random start of the handshake flops, from every start state, and the A1 and B2 miss from an unknown start (passes only on the listed failure) |
| `make reset-reach-check` | reset pulses on the ports and on parts of the reset flops, and the two-pulse sweep, on the RTL, the synthesized netlist and `SCAN_NETLIST` (A1 and B2) |
| `make reset-sweep-erratum` | the same on a released revision, which must fail the sweep by its erratum |
| `make stubs-a0` (to `stubs-b2`) | the open rail ends of a final layout with their currents, against the share of the drop |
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
| `eco/a1/`, `eco/b2/` | the RTL patch of the return-to-zero reset handshake, for A0 and for B1 |
| `masks/` | digests of the layers of the released GDS |
| `analysis/` | configurations of analyses outside sign-off, such as the drop at the chip's bumps |
| `tb/` | the self-checking testbench, macro models, scan and reset checks |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | test inputs that the project writes itself |
| `constraints/` | SDC of the functional and the scan shift modes |
| `flow/` | layout scripts by stage |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, revision B0 and B1, steppings A1 and B2, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
