# Quartzite-GLB

The gather line buffer (GLB) is one slice of the memory front end of a sparse-matrix vector
accelerator. It takes groups of eight 32-bit element indices from its engine, turns each index
into the address of an FP32 element, and returns the elements from a four-bank, two-way cache of
32-byte lines. Misses are merged per line in eleven in-flight entries per bank and read over an
AXI4 read manager on the fabric clock. The block is one flat level, `glb`, in ASAP7 at 1.0 GHz,
with 13 SRAM macros. Two revisions come from one floorplan: A0, and B0 with a next-line
prefetcher.

![Routed A0](doc/images/glb_a0.png)

## Status

The A0 RTL is frozen (specification, section RTL freeze), with its outline at 253.746 x 180.360
um of core. The frozen A0 was built to GDS from commit `ad5f3c2` (`make gds BUILD=build/frozen`)
and judged by the whole sign-off run recorded in `runs/signoff-a0-frozen.rst`. It gave SIGNOFF PASS: 28 checks
passed and 6 were not applicable, so A0 is signed off at that commit. The testbench phases added
after that run (design review DR10 and DR11) passed the testbench, coverage and mutant checks on
the same RTL.
B0 has not been started. Hand-off views other than the database, DEF, netlist, SPEF and GDS
(LEF and Liberty of the block) are not built yet.

| Target | Bound | Measured | Run |
|---|---|---|---|
| core_clk setup at SS, 0.63 V, 100 C, 5% OCV | 1.0 ns, slack >= 0 | +44.7 ps (func), +53.4 ps (shift) | signoff-a0-frozen |
| Hold at SS and FF, both modes | slack >= 0 | +6.6 ps at FF, +14.7 ps at SS | signoff-a0-frozen |
| fabric_clk | 1.333 ns | met (the slack above is the worst of both clocks) | signoff-a0-frozen |
| Scan shift | 10 ns | met (mode shift, both corners) | signoff-a0-frozen |
| Logic cells, A0 | about 48,000 | 51,579 at INFLIGHT_PER_BANK = 11 (the floor; see the specification) | make synth at ad5f3c2 |
| SLVT share | at most 28% | 2.07% of the synthesized cells | make synth at ad5f3c2 |
| Utilization of the netlist handed to placement, A0 | 52% | 52.25% | make check-floorplan at ad5f3c2 |
| Outline | about 1.4:1 | core ratio 1.407, die 255.906 x 182.520 um | make outline at ad5f3c2 |
| Signals on M1 to M7, supply on M8 and M9 | | signals M2 to M7, supply pins on M9 | signoff-a0-frozen |
| Static IR drop per rail | at most 2% | 1.971% in the whole run, 1.978% with the later workload; fed from the M9 supply pins | signoff-a0-frozen |
| Hit groups per cycle | at least 1.0 | 1.000 | bench, workload run |
| Fills per fabric cycle | at least 1.0 | 1.000 (and 1.000 with four lines a group) | bench, workload run |
| Hit latency | at most 10 cycles | 9 | bench, workload run |
| Coverage | 90% of lines and branches | 100% and 100% | bench-a0-function |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | bench-a0-function |

Timing through the SRAM macros rests on their typical-only Liberty with a 10% derate, so every
timing figure through them is an estimate. The macros have no layout in the kit, so DRC and LVS
treat them as black boxes.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (`.ci/run` calls it): testbench, coverage and mutants, flow through placement, floorplan check, equivalence of the placed netlist, early sign-off |
| `make signoff` | rebuild A0 from the RTL to GDS, then run the sign-off command and the project's own checks |
| `make synth` | synthesis and the logic cell count |
| `make place` | floorplan, power grid, scan, placement with stitched chains |
| `make gds` | clock trees, routing, fill, final views and GDS |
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
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | the self-checking testbench, macro models, scan and reset checks |
| `model/` | the Python reference model and the Murphi protocol models |
| `tests/cases/` | test inputs that the project writes itself |
| `constraints/` | SDC of the functional and the scan shift modes |
| `flow/` | layout scripts by stage |
| `tools/` | tool command lines, the synthesis script and the equivalence job |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, microarchitecture, integration notes, design review, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
