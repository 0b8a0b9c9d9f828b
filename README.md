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

## Status: release 1.0

Release 1.0 hands both routed revisions to chip integration from commit `9c8cd4e`: the
databases, GDS, sign-off results, the hand-off views of both modes, the pin order
(`doc/glb_pin_order.csv`) and the integration notes (`doc/integration.rst`). The figures below come
from the release run on that commit (`runs/signoff-release.rst`): a clean checkout with an empty
build folder, one `make signoff THREADS=8` in 82 minutes, which rebuilt A0 and B0 from the RTL to
GDS, wrote and checked their views, ran `signoff run --release` on both configurations and ran the
project's own checks. Later commits add only documents, run records and `signoff/pending`.

- A0 (RTL of `52ffe3e`) gave SIGNOFF PASS as a release: 30 checks passed, 4 not applicable.
- B0 (A0 with `eco/b0/rtl.patch` and `eco/b0/tb.patch`, built in the A0 floorplan with the A0 pins,
  held by the frozen check to the A0 final DEF) gave SIGNOFF PASS as a release: 31 checks passed, 3
  not applicable.
- The project's own checks passed on both: scan shift through all 16 chains, the four-state reset
  simulation on RTL, synthesized and routed netlists, the reset-crossing check, the floorplan check
  with the routed chains and, for B0, the A0 macros and grid, and the SLVT share. The views check
  passed for A0 (worst arc 0.2 ps optimistic) and failed for B0, whose models read the input hold
  arcs of `idx_index[128]` and `idx_index[129]` 2.2 to 2.9 ps optimistic against the check's bound
  of 2.0 ps. That miss stands in `signoff/pending`, and the release goes out with it.

Closed in this release: hold on the scan paths at its cause (chains stitched again by clock leaf
after the tree, `runs/scan-a0-leaf-order.rst`), the static IR drop with a grid of its own over the
register files (`runs/grid-a0-ir.rst`), the south-centre hot spot found to come from the crossbar's
word select fed by banks 2 and 3, with no placement guide kept (`runs/place-a0-hotspot.rst`), B0's
own goals and checks, two of the three surviving mutants, models of both modes with the block's
derates, the reset bounds for the top, and the committed pin order.

Open items:
- The B0 views check above. A setup repair moved the buffer of each of the two ports far from its
  pin, and a model holds the port net only as a lumped capacitance. The integration notes give the
  top 3 ps of hold margin on these inputs; a model written without the port nets, with a boundary
  SPEF for the top, removed the optimism in a trial at FF and is not in this release.
- One mutant survives in both revisions: `held` of the core reset synchronizer stuck at 1, which
  differs from the design only before the first reset (argued in `runs/bench-a0-function.rst`).
- The idle-bank clock edge count of the `conflict` run needs the testbench's clock-gate model, so
  on a netlist simulated with the kit's model that phase reports that it cannot count and asserts
  nothing.
- The timing models carry the block's derates, but the top must still raise their hold arcs by 5%
  on the instance, since without it input hold arcs read several ps optimistic (`runs/views-release.rst`);
  the two B0 ports above trace such optimism to port nets that the models lump. The reset bounds for the top are short (50 and 70 ps).
- The hot spot still holds 21 gcell edges one track over capacity at global route in A0, which
  detailed routing clears.
- Every figure through the memories is an estimate: their Liberty is typical only, and their power
  is Liberty plus the specification's share.

| Target | Bound | A0 | B0 | Run |
|---|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 5% OCV, worst of both clocks | slack >= 0 | +66.6 ps (func), +66.7 ps (shift) | +69.8 ps (func), +76.5 ps (shift) | release |
| Hold at FF and SS, both modes | slack >= 0 | +8.4 ps at FF, +20.5 ps at SS | +8.1 ps at FF, +23.0 ps at SS | release |
| core_clk and fabric_clk periods | 1.0 ns and 1.333 ns | met | met | release |
| Scan shift | 10 ns, both clocks | met | met | release |
| Logic cells (project's count / sign-off's) | about 48,000 (A0), about 8% more (B0) | 52,207 / 52,215 at INFLIGHT_PER_BANK = 11 | 54,752 / 54,758 (4.9% more) | synthesis, release |
| SLVT share of the routed netlist | at most 28% | 4.19% of the cells | 3.61% | make vt-share, release |
| Utilization of the netlist handed to placement | 52% (A0), at most 56% (B0) | 52.28% | 53.36% | make check-floorplan, release |
| Die and outline | 46,708 um2, about 1.4:1 | 255.906 x 182.520 um, core ratio 1.407 | the same outline, pins and pin order | release |
| Signals on M1 to M7, supply on M8 and M9 | | signals M2 to M7, supply pins on M9 | the same | release |
| Static IR drop per rail | at most 2% | 1.373% | 1.372% | release |
| Power of the workload | none | 129.9 mW | 130.8 mW | release |
| Hit groups per cycle | at least 1.0 | 1.000 | 1.000 (prefetch enabled) | release, workload run |
| Fills per fabric cycle | at least 1.0 | 1.000 (and 1.000 with four lines a group) | 1.000 (and 1.000) | release, workload run |
| Hit latency | at most 10 cycles | 9 | 9 | release, workload run |
| Prefetcher's share of first requests | at least 0.01 (B0) | n/a | 0.023 | release, workload run |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | release |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | release |
| DRC, LVS | no error beyond a stock block's | 0, pass | 0, pass | release |

Timing through the SRAM macros rests on their typical-only Liberty with a 10% derate, so every
timing figure through them is an estimate. The macros have no layout in the kit, so DRC and LVS
treat them as black boxes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): testbench, coverage and mutants, flow through placement, floorplan check, equivalence of the placed netlist, reset-crossing check, constraint check and reset paths of the placed netlist, early sign-off, and the B0 testbench and coverage |
| `make signoff` | rebuild A0 and B0 from the RTL to GDS with their views, then run `signoff run --release` and the project's own checks on both (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` instead) |
| `make synth` | synthesis and the logic cell count |
| `make place` | floorplan, power grid, scan, placement with stitched chains |
| `make gds` | clock trees, routing, fill, final views and GDS |
| `make b0-gds`, `make b0-signoff-command` | B0 from its patch to GDS in the A0 floorplan, and its sign-off (more B0 targets in `doc/b0.rst`) |
| `make views-check`, `make b0-views-check` | hand-off views of the routed A0 or B0 in both modes, read back and timed against the routed block |
| `make model` | the two protocol models (outside CI) |
| `make scan-check reset-check` | the scan shift simulation and the four-state reset simulation |
| `make constraints-check` | every register clocked, every endpoint constrained and no path from an input to an output through no register, in both modes (placed netlist, or `CONSTRAINTS_NETLIST` and `CONSTRAINTS_SPEF`) |
| `make timing-groups`, `make reset-paths-routed` | setup and hold of the routed block by clock, crossing, port group and reset bound, and the room left to the top on each reset pin |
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
