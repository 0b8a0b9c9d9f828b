# Quartzite-GLB

The gather line buffer (GLB) is one slice of the memory front end of a sparse-matrix vector
accelerator. It takes groups of eight 32-bit element indices from its engine, turns each index
into the address of an FP32 element, and returns the elements from a four-bank, two-way cache of
32-byte lines. Misses are merged per line in eight in-flight entries per bank and read over an
AXI4 read manager on the fabric clock. The block is one flat level, `glb`, in ASAP7 at 1.0 GHz,
with 13 SRAM macros. Two revisions come from one floorplan: A0, and B0 with a next-line
prefetcher.

![Placement of A0](doc/images/glb_a0.png)

## Status

A0 is placed with its scan chains stitched and meets timing at the slow corner with ideal
clocks. Clock trees, routing, GDS and the full sign-off run are the next steps, so nothing is
signed off yet. B0 has not been started. The figures below come from commit `5e4e887` (netlist)
and the placement recorded in `runs/place-a0-first-netlists.rst`.

| Target | Bound | Measured | Run |
|---|---|---|---|
| core_clk at SS, 0.63 V, 100 C | 1.0 ns, WNS >= 0 | +43.2 ps after placement, ideal clocks (estimate) | place-a0-first-netlists |
| fabric_clk at SS | 1.333 ns, WNS >= 0 | +292.4 ps after placement, ideal clocks (estimate) | place-a0-first-netlists |
| Logic cells, A0 | about 48,000 | 47,859 at INFLIGHT_PER_BANK = 8 | synth-a0-sizing |
| SLVT share | at most 28% | 1.6% of cells in synthesis | synth-a0-sizing |
| Utilization of the netlist handed to placement, A0 | 52% | 52.1% | place-a0-first-netlists |
| Outline | about 1.4:1 | core 249.912 x 178.200 um (1.402:1) | place-a0-first-netlists |
| Hit groups per cycle | at least 1.0 | see the testbench record | bench |
| Fills per fabric cycle | at least 1.0 | see the testbench record | bench |
| Hit latency | at most 10 cycles | see the testbench record | bench |
| Static IR drop per rail | at most 2% | not run | |
| Hold at SS and FF | >= 0 | not run | |

Timing through the SRAM macros rests on their typical-only Liberty with a 10% derate, so every
timing figure is an estimate.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): testbench, mutants, flow through placement, floorplan check, equivalence, early sign-off |
| `make synth` | synthesis and the logic cell count |
| `make place` | floorplan, power grid, scan, placement with stitched chains |
| `make model` | the two protocol models (outside CI) |
| `make scan-check reset-check` | the scan shift simulation and the four-state reset simulation |
| `make` | the list of targets |

The project needs the installed sign-off command `signoff`, which is the project's sign-off, and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst` names with their
versions. Build results go to `build/`, which may be a link to a cache folder.

## Where things are

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench, macro models, scan and reset checks |
| `model/` | the Python reference model and the Murphi protocol models |
| `constraints/` | SDC of the functional and the scan shift modes |
| `flow/` | layout scripts by stage |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
