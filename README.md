# Quartzite-GLB

The gather line buffer (GLB) is one slice of the memory front end of a sparse-matrix vector
accelerator. It takes groups of eight 32-bit element indices from its engine, turns each index
into the address of an FP32 element, and returns the elements from a four-bank, two-way cache of
32-byte lines. Misses are merged per line in eleven in-flight entries per bank and read over an
AXI4 read manager on the fabric clock. The block is one flat level, `glb`, in ASAP7 at 1.0 GHz,
with 13 SRAM macros. Two revisions come from one floorplan: A0, and B0 with a next-line
prefetcher.

![Routed A0](doc/images/glb_a0.png)

The routed A0 above and B0 in `doc/images/glb_b0.png` are drawn by `make layout-pictures`.

## Status

Both revisions were built to GDS in one build folder (`make gds BUILD=build/a0r3`, then `make b0-gds
BUILD=build/a0r3`) and judged by whole sign-off runs: A0 from the RTL of commit `7f10c68`, and B0 from
that RTL with the prefetcher patch of `2d2c492` and the testbench patch of `b03a32c`. The RTL and both
patches are unchanged since, and the flow changes since then only add the B0 stages, so the figures
below hold for the commit of this README.

- A0 gave SIGNOFF PASS (28 checks passed, 6 not applicable; `runs/signoff-a0-resets.rst`). Its RTL
  is that of the freeze with the reset change of design review DR13 (commit `52ffe3e`), which came
  after the freeze and is stated in the specification, section RTL freeze. The frozen RTL of
  `ad5f3c2` had SIGNOFF PASS as well (`runs/signoff-a0-frozen.rst`), and the reset change replaces it.
- B0 is the patch `eco/b0/rtl.patch` with its testbench patch `eco/b0/tb.patch` (`doc/b0.rst`), built
  in the A0 floorplan with the A0 pins. It gave SIGNOFF PASS (29 checks
  passed, 5 not applicable; `runs/signoff-b0.rst`), with pins, pin order and outline held to the A0
  final layout by the frozen check.
- The hand-off views (abstract, Liberty per corner, SPEF, netlist, SDC, pin order) are written by
  `make views` and `make b0-views`. The pin order of B0 is identical to that of A0. The timing
  models of both pass the project's views check against the flat routed block once their hold arcs
  are raised by 5% at the top, as the integration notes ask (`runs/views-a0.rst`).

| Target | Bound | A0 | B0 | Run |
|---|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, slack >= 0 | +58.1 ps (func), +58.2 ps (shift) | +57.6 ps (func), +70.0 ps (shift) | signoff-a0-resets, signoff-b0 |
| Hold at SS and FF, both modes | slack >= 0 | +3.9 ps at FF, +14.0 ps at SS | +4.9 ps at FF, +14.3 ps at SS | signoff-a0-resets, signoff-b0 |
| fabric_clk | 1.333 ns | met (the slack above is the worst of both clocks) | met | signoff-a0-resets, signoff-b0 |
| Scan shift | 10 ns | met (mode shift, both corners) | met | signoff-a0-resets, signoff-b0 |
| Logic cells | about 48,000 (A0), about 8% more (B0) | 52,215 at INFLIGHT_PER_BANK = 11 (the floor; see the specification) | 54,758 (4.9% more than A0) | sign-off size check |
| SLVT share | at most 28% | 1.2% of the synthesized cells | 1.4% | synthesis in build/a0r3 |
| Utilization of the netlist handed to placement | 52% (A0), at most 56% (B0) | 52.28% | 53.36% | make check-floorplan, make b0-place |
| Outline | about 1.4:1 | core ratio 1.407, die 255.906 x 182.520 um | the same outline and pins (frozen check) | signoff-b0 |
| Signals on M1 to M7, supply on M8 and M9 | | signals M2 to M7, supply pins on M9 | the same | signoff-a0-resets, signoff-b0 |
| Static IR drop per rail | at most 2% | 1.968%, fed from the M9 supply pins | 1.977% | signoff-a0-resets, signoff-b0 |
| Hit groups per cycle | at least 1.0 | 1.000 | 1.000 (prefetch enabled) | bench, workload run |
| Fills per fabric cycle | at least 1.0 | 1.000 (and 1.000 with four lines a group) | 1.000 (and 1.000) | bench, workload run |
| Hit latency | at most 10 cycles | 9 | 9 | bench, workload run |
| Coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutant check |

Timing through the SRAM macros rests on their typical-only Liberty with a 10% derate, so every
timing figure through them is an estimate. The macros have no layout in the kit, so DRC and LVS
treat them as black boxes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): testbench, coverage and mutants, flow through placement, floorplan check, equivalence of the placed netlist, reset-crossing check, early sign-off, and the B0 testbench and coverage |
| `make signoff` | rebuild A0 and B0 from the RTL to GDS, then run the sign-off command and the project's own checks on both |
| `make synth` | synthesis and the logic cell count |
| `make place` | floorplan, power grid, scan, placement with stitched chains |
| `make gds` | clock trees, routing, fill, final views and GDS |
| `make b0-gds`, `make b0-signoff-command` | B0 from its patch to GDS in the A0 floorplan, and its sign-off (more B0 targets in `doc/b0.rst`) |
| `make views views-check`, `make b0-views` | hand-off views of the routed A0 or B0, read back and timed against the routed block |
| `make model` | the two protocol models (outside CI) |
| `make scan-check reset-check` | the scan shift simulation and the four-state reset simulation |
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
