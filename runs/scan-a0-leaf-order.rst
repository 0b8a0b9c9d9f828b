Scan chains stitched by clock leaf
==================================

Hold at the fast corner was the smallest margin of both revisions (+3.9 ps in A0 and +4.9 ps in
B0 by sign-off), and the routed A0 of signoff-a0-resets held 7,929 HB cells among its 67,275.
Most of them sat on scan hops from one flop's QN to the next flop's SI. The chains are stitched by
location after the first global placement, before any clock tree exists, so neighbours in a chain
landed under different leaf buffers of the tree. Of the 17,041 hops of A0, 13,506 joined two
flops of different leaves, and each of those inherits the skew between them. The earlier record
*Port buffers and hold repair of A0* met this with a hold margin of -1 ps at the tree and the
global routes, which mends the ends that miss and pads none that meet.

Change
------

``flow/scan_reorder.tcl`` runs in the clock tree stage, after the trees and the memory clock
buffers and before the repairs. It traces the stitched chains, keeps each chain's domain, length,
``scan_in`` head net and ``scan_out`` buffer, and stitches the flops of each domain again:

- the flops are grouped by the net on their clock pin, which is the leaf of the tree;
- the leaves are taken along a snake of 10.8 um strips through the core, by their mean position;
- inside a leaf the path starts at the flop nearest the last one taken and is shortened by 2-opt;
- the path is cut into chains whose lengths differ by at most one, and a chain that would end on
  a flop that samples the other domain swaps its end as at the first stitching.

The buffers and inverters that fed only the old order are removed (31 in A0). With most hops
inside a leaf, the hold margin of every repair is now +2 ps, and the -1 ps at the tree and the
global routes is gone. The shared procedures of both stitchings moved to ``flow/scan_common.tcl``.

Both revisions were built with ``make gds`` and ``make b0-gds`` at ``BUILD=build/scan THREADS=4``
(commit 554d9a9 for the flow), and judged by ``signoff run ... --only slack,power`` and, for A0,
``--only slack,clocks,power,ir``; the clocks check of that run was stopped by its time-out and
was not judged. The layouts before are those of signoff-a0-resets and signoff-b0, rebuilt
in build/a0r3 today with identical cell counts and wire lengths::

    scan reorder: 16 chains, leaf crossings 13506 to 653, hop wire 24889 to 56233 um      (A0)
    scan reorder: 16 chains, leaf crossings 14168 to 753, hop wire 26326 to 57079 um      (B0)

Results
-------

Hold and setup by sign-off, in ps; the functional and shift modes give the same hold at both
corners, since the worst hold ends are on paths that both modes time.

=============================== =============== =============== =============== ===============
Figure                          A0 before       A0 after        B0 before       B0 after
=============================== =============== =============== =============== ===============
HB cells / all cells            7,929 / 67,275  3,567 / 62,847  11,393 / 73,625 3,968 / 66,108
cell area (um2)                 11,353          11,097          12,081          11,703
hold at FF, func and shift      +3.9            +8.6            +4.9            +8.6
hold at SS, func and shift      +14.0           +21.3           +14.3           +24.0
setup at SS, func / shift       +58.1 / +58.2   +62.2 / +62.0   +57.6 / +70.0   +63.8 / +63.9
hold buffers added: tree,       5,044, 19,      1,618, 1,517,   6,456, 2,080,   1,748, 1,895,
global routes, extracted        2,666           39              2,654           22
wire length (um)                752,100         786,860         794,021         827,694
power of the workload (mW)      129.6           129.7           130.5           130.7
global route overflow (edges)   16              9               9               22
DRC of the router               0               0               0               0
=============================== =============== =============== =============== ===============

The figures after came from runs scan-slack, scan-power and scan-b0-slack of build/scan. The
scan shift simulation (``make scan-check``) passed on the routed A0 with 16 chains of 1,061 to
1,098 flops, and the equivalence check proved the routed A0 netlist equal to the RTL with
``scan_en`` low (``make equiv-scan``).

The wire grows by 35,000 um in A0 (4.6%), since a leaf's flops spread over a box of about 34 um
half perimeter (median of 655 leaves), against the 1.1 um hop of the order by location. The
power stays within 0.2 mW, where the fewer hold buffers make up for the longer hops. The global
repair now adds about 1,500 buffers at the +2 ps margin, but the repair on the extracted wires,
which added 2,666, adds 39, and the total falls from 7,729 to 3,174 in A0 and from 11,190 to 3,665 in B0.

Not done: the leaves themselves are the tree builder's clusters, which overlap, and no attempt was
made to build the tree with more compact leaves.

Checks that hold it
-------------------

Both SDCs list the ``fabric_clk`` chains by hand (``set fabric_scan_chains {14 15}``), while the
stitching decides them. The floorplan check now traces the chains of the placed DEF, and of the
routed DEF when ``make signoff-own`` passes it, and compares the chains whose flops are all on
``fabric_clk`` with the list of each SDC. On build/a0r3 it passed, and with a copy of the shift
SDC that lists chains 13 and 15 it failed::

    check: pass fabric chain list: fabric_clk chains [14, 15], as listed in 2 SDC files
    check: FAIL fabric chain list: fabric_clk chains [14, 15], /tmp/wrong_shift.sdc lists [13, 15]

For B0 the same check now compares the macros (name, master, orientation and box), the supply
pins and every shape of the grid with the A0 final DEF, and still holds the B0 netlist at 56% or
less. On the placed B0 of build/a0r3 it passed, and on a copy whose link macro
``scripts/move_macro.py`` had moved by 0.864 um it failed::

    check: pass macros as reference: 13 macros in the reference, 0 differ
    check: pass VDD grid as reference: 55423 shapes with 12 pin shapes in the reference, 0 differ
    check: FAIL macros as reference: 13 macros in the reference, 1 differ, first u_link.u_ram.u_macro
      ('fakeregfile_64x64', 'R0', (124.637, 102.336, 132.997, 130.336)) against
      ('fakeregfile_64x64', 'R0', (123.773, 102.336, 132.133, 130.336))
