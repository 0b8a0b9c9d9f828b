Clean rebuild and sign-off of A0 and B0
=======================================

This run shows that a clean checkout rebuilds both revisions and passes sign-off after the
closure changes: the chains stitched again by clock leaf (commit 554d9a9), the register files'
grid (8cccff1), the floorplan check with the fabric chain list and B0's reference, B0's own
goals and the rebuilt pin order. It also renewed ``runs/signoff.csv``, which the release run
compares with.

The repository was cloned at commit 795d908 into a new folder with an empty build folder, and
built with ``make gds layout-pictures THREADS=8`` and then ``make b0-gds THREADS=8``, in
17 min 23 s together. The clone was then brought to b58f2f1, which adds only documents and run
records, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` found both layouts up to date,
wrote the views, ran the A0 sign-off while the B0 views were written, then the B0 sign-off, and
the project's own checks and views checks of both. The sign-off command took 38 min for A0 and
about 48 min for B0, one after the other::

    SIGNOFF PASS glb: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS glb_b0: 30 passed; not applicable: antenna, levels, faults, record

``record`` is not applicable since the run wrote the figures. ``make signoff`` took 94 min 36 s and
ended with ``signoff: a check failed``: the views check of B0 failed, and every other own check
passed on both revisions::

    scan-check PASS: build/glb/final/glb.v
    reset-check PASS: 3 runs
    reset-crossing-check PASS: build/glb/synth/glb.v and build/glb/final/glb.v, and the broken variant was caught
    check: all passed
    VT SHARE PASS: 2627 of 62624 cells SLVT (4.19%, 3.21% of the cell area), at most 28%
    VT SHARE PASS: 2388 of 66234 cells SLVT (3.61%, 2.78% of the cell area), at most 28%
    views check PASS: abstract, netlist, 6 models, 6 constraint and parasitic files and pin order agree   (A0)

The B0 views check found the input hold arcs of two ports optimistic by more than its bound of
2.0 ps in every mode and corner, worst 2.9 ps at TT::

    views compare func FF FAIL: idx_index[128] early: block 75.5 ps, model 72.9 ps
    views compare func FF FAIL: idx_index[129] early: block 80.2 ps, model 77.6 ps

On the B0 of signoff-b0 the same check passed with 1.2 ps at worst. The bound stays; the miss is
listed in ``signoff/pending`` and in the release notes.

Figures against the README before this run
------------------------------------------

The README gave the figures of signoff-a0-resets and signoff-b0, whose layouts had neither
change.

================================= ====================== ====================== ====================== ======================
Figure                            A0 README              A0 this run            B0 README              B0 this run
================================= ====================== ====================== ====================== ======================
setup at SS, func                 +58.1 ps               +66.6 ps               +57.6 ps               +69.8 ps
hold at FF / SS                   +3.9 / +14.0 ps        +8.4 / +20.5 ps        +4.9 / +14.3 ps        +8.1 / +23.0 ps
static IR drop                    1.968%                 1.373%                 1.977%                 1.372%
power of the workload             129.6 mW               129.9 mW               130.5 mW               130.8 mW
cells placed / cell area          67,275 / 11,353 um2    62,624 / 11,100 um2    73,625 / 12,081 um2    66,234 / 11,686 um2
wire length                       752,100 um             788,837 um             794,021 um             826,042 um
logic cells (sign-off)            52,215                 52,215                 54,758                 54,758
utilization for placement         52.28%                 52.28%                 53.36%                 53.36%
SLVT share                        1.2% (synthesis)       4.19% (routed)         1.4% (synthesis)       3.61% (routed)
mutants                           28 of 30, 19 of 20     29 of 30, 20 of 20     28 of 30, 19 of 20     29 of 30, 20 of 20
================================= ====================== ====================== ====================== ======================

Every difference has its cause in a change of this closure. Setup, hold, the cell count and
area follow the second stitching, which took more than half of the hold buffers out, and the
wire grows with it (run record *Scan chains stitched by clock leaf*). The drop follows the grid
of the register files (*Power grid of A0 for the static drop*). The SLVT share is now counted on
the routed netlist, whose clock trees and port buffers are SLVT, and the mutant figures follow
the two new tests of the testbench. The synthesized netlists, the logic cell counts and the
utilization are unchanged, since neither the RTL nor synthesis changed.
