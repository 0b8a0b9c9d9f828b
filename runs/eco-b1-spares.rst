Spare cells of B1 on the routed B0 of release 1.1
=================================================

B1 was laid out for the first time as a metal-only ECO by ``make b1-eco``, on a copy of the routed B0 of release 1.1
(commit 2ba8579), and signed off with ``signoff/glb_b1.toml``. The stage is the one committed in 3a39d15, and the B1 RTL is
``eco/b1/rtl.patch`` as merged in 015c1df. The routed B0 of release 1.2, from which the real B1 is to be built, did
not exist yet.

Everything ran in the build folder ``/var/cache/glb-build/b1eco/trial`` with ``BUILD=build/trial``, where
``b0/glb/final`` holds a copy of the release's ``glb.def``, ``glb.gds``, ``glb.v`` and ``glb.odb``, so that ``B1_START``
took its default. That B0 predates the reset request of 682e05a. A B1 synthesis of the current RTL would differ from
it in the reset synchronizers as well, and the equivalence step would stop the stage there. The trial's B1 RTL was
therefore made with ``make b1-rtl BUILD=build/trial`` and its three reset files (``glb_resets.sv``,
``glb_reset_sync.sv``, ``glb_reset_copy.sv``) replaced by those of 2ba8579, so that it is the B0 RTL of release 1.1
with the B1 patch and nothing else (``diff -r`` against the release's B0 copy showed only the four hunks of the
patch). ``make b1-synth BUILD=build/trial`` then synthesized it.

Commands, in order, each with ``BUILD=build/trial``: ``make b1-eco`` (3 min 15 s), ``make b1-gds``, ``make
b1-eco-variant``, ``make b1-views`` (7 min), ``make b1-views-check`` (24 min), ``make b1-signoff-command
SIGNOFF_JOBS=3 SIGNOFF_FLAGS="--out build/signoff/b1-trial"`` (80 min, beside other work on the machine) and ``make
b1-signoff-own``. After main was merged into the branch (d1c8f3a), ``make b1-eco BUILD=build/trial -o
build/trial/b1/design.json`` synthesized the trial's B1 again with the new constraints and ran the stage once more in
2 min 26 s, with the same spares, nets, wire and slack in the functional mode.

Mapping and its first trial
---------------------------

The first version of the stage put an OA21 at the data input of each ``offer_valid`` and took the old input to its
B pin, as the RTL notes suggest. The record of that run (same start, scratch folder) showed one slew limit missed at
SS::

    timing final: 1 slew and load limits missed at slow
    spare_bank0_OA21x2_4/B                320.00  351.18  -31.18 (VIOLATED)

The old input of bank 1 is driven by a NOR2xp33 at (92.4, 86.4) um, and the spare group 40 um away put 53 um of wire
behind it. Its setup slack through that input also fell from +311.9 to +91.9 ps. Since ``c_prefetch`` loads nothing but
that input, the stage now clears ``c_prefetch`` on the last line of a page instead, with an AO21 that takes every
functional load of the flop's inverted output (*Quartzite-GLB Revision B0*, section Layout of B1). The weak driver
keeps its own short wire, and the run below missed no limit.

Spares
------

The stage chose the group with the smallest sum of distances to the pins of each change::

    page_end1: group bank0     250.5 um to the 9 pins
    page_end1: group bank1    1090.7 um to the 9 pins
    page_end3: group bank2     471.0 um to the 9 pins
    page_end3: group centre    713.4 um to the 9 pins
    page_end3: group bank3     916.5 um to the 9 pins

=========== ========= ================================== ======================================================
Change      Group     Pins centred at (um)               Spares
=========== ========= ================================== ======================================================
bank 0      bank0     55.4, 101.5                        NOR2x1 0, 1, 2, OR2x2 2, AND2x2 0, AO21x1 1
bank 1      bank0     80.3, 113.4                        NOR2x1 7, 8, 9, OR2x2 1, AND2x2 2, AO21x1 4
bank 2      bank2     54.5, 56.6                         NOR2x1 0, 1, 2, OR2x2 1, AND2x2 1, AO21x1 1
bank 3      bank2     103.4, 58.8                        NOR2x1 7, 8, 9, OR2x2 2, AND2x2 2, AO21x1 4
=========== ========= ================================== ======================================================

Spares left, of the 65 cells of each group (63 gates and flops with the group's tie pair):

=========== ====== ============================================================================
Group       Left   Cells used
=========== ====== ============================================================================
bank0       53     6 NOR2x1, 2 OR2x2, 2 AND2x2, 2 AO21x1 (left: 1 AND2x2, 1 OR2x2, 4 NOR2x1)
bank2       53     the same
alloc, axi, 65     none
bank1,
bank3,
centre,
result
=========== ====== ============================================================================

The bank1 and bank3 groups are idle, because the logic of banks 1 and 3 lies in the west half of the band, 90 um and
more from their groups. Each used group can take one more change of this mix, and a further one would move on to
``alloc`` or ``centre``.

Checks of the stage
-------------------

The edited netlist was proved equal to the trial's B1 synthesis in 33 s, and the B0 netlist, which lacks the change,
was found different in 8 min 26 s (``make b1-eco-variant``)::

    equivalence: EQUIVALENT to the synthesis in build/trial/b1/synth
    equivalence: FAILED with exit 1 (1 different, 2 no answer, 3 to 5 refused or not run); see /var/cache/glb-build/b1eco/trial/b1/glb/equiv_start/run.log

The route session held every other net as special wiring and routed the 66 touched nets (24 new, 32 of B0 that
gained or lost pins, 10 tie nets) in 8 s. The splice found nothing else changed::

    route: 69990 nets held as special wiring with 1807324 shapes, 66 nets to route
    route: 0 router violations left
    splice: COMPONENTS as in the start, 687183 lines
    splice: SPECIALNETS as in the start, 111370 lines
    splice: 0 nets of the start outside the ECO with other wires or pins, 0 nets added outside it
    finish: 0 DRC violations in the spliced layout

The rerouted nets lie within (41.9, 41.7) to (174.4, 121.6) um. The new gate nets stay within their groups, and the
far ends are the old loads of the ``c_line`` flops of bank 3 near its tag macro, which B0 already wired.

Cost
----

The ECO nets hold 1,732.2 um of wire against 617.1 um in B0 (+1,115.1 um). Sign-off measured +1,115 um of signal wire
(830,872 to 831,987 um) and 465 more vias. By the stage's own timing, with the layout's extraction, the worst slack of
every scene is unchanged. The worst paths through the changed nets lost up to 161 ps of setup and gained hold:

====================================== ======================= ======================= ===================
Net (B0 name)                          Setup at SS (ps)        Hold at FF (ps)         Wire (um)
====================================== ======================= ======================= ===================
bank 0 ``offer_valid`` data input      +327.6 to +326.6        +41.2 to +85.5          0.4, unchanged
bank 1 ``c_prefetch`` output           +791.1 to +630.5        +24.6 to +48.7          19.5 to 75.6
bank 1 ``c_line[6]`` output            +222.5 to +202.9        +27.8 to +35.7          41.8 to 52.4
bank 3 ``c_line[0]`` output            +320.4 to +209.4        +16.5 to +44.7          0.7 to 59.7
bank 3 ``c_line[6]`` output            +222.2 to +154.7        +15.6 to +36.6          2.5 to 41.1
====================================== ======================= ======================= ===================

The full table of the 36 nets is in ``final/eco_record.txt`` of the build.

Masks
-----

``make b1-gds`` compared the B1 GDS with the release's B0 GDS. Every held layer (wells, fin, gate, gate cut, active,
implants, LIG, LISD, V0, the threshold and boundary markers, and V7 to M9) kept every shape. The changed shapes, as
counted on each side:

========= ========= ========= ========= ========= ========= ========= =========
Layer     M1        V1        M2        V2        M3        V3        M4
========= ========= ========= ========= ========= ========= ========= =========
B0 alone  99        99        450       144       423       97        250
B1 alone  123       123       639       250       771       228       693
========= ========= ========= ========= ========= ========= ========= =========

========= ========= ========= ========= ========= =========
Layer     V4        M5        V5        M6        V6        M7
========= ========= ========= ========= ========= =========
B0 alone  57        146       24        54        12        18
B1 alone  211       500       73        131       13        20
========= ========= ========= ========= ========= =========

Every M1 shape that changed is the landing of a V1 via on a cell pin, one for each V1 via. A copy of the B1 GDS with
one NAND2x1 moved by one site failed the comparison::

    compare FAIL: 15 held layers changed: well drawing (1/0), well pin (1/251), fin drawing (2/0), ...

Sign-off
--------

The whole sign-off gave ``SIGNOFF FAIL glb_b1 (not signed off): 29 passed; failed: crossings, record; not applicable:
antenna, levels, faults``. Against the release sign-off of B0:

=================================== =============== ===============
Figure                              B0, release 1.1 B1 trial
=================================== =============== ===============
setup, func, SS                     +94.3 ps        +94.3 ps
setup, func, FF                     +307.5 ps       +307.7 ps
setup, shift, SS                    +473.3 ps       +473.3 ps
setup, shift, FF                    +716.4 ps       +716.4 ps
hold, func and shift, SS            +28.6 ps        +28.6 ps
hold, func and shift, FF            +9.0 ps         +9.0 ps
static drop, worst rail             1.396%          1.381%
power of the workload               130.8 mW        130.2 mW
cells added, removed, resized,      n/a             0, 0, 0, 0
moved
nets rerouted                       n/a             66
``bench_unmapped_reads``            n/a             0 (at most 0)
``bench_prefetch_hit_share``        0.023           0.024 (at least 0.01)
=================================== =============== ===============

The frozen check passed 5 of 5 (base layers, ports, pins, pin order and outline against the B0 DEF), and equiv, rtl,
gatesim (24 of 24), bench, coverage, mutants, slack (42 of 42), electrical, drc, lvs, ir and goals passed. The two
failures are not the ECO's:

* crossings: the entries for ``u_resets.u_core_rst.request`` and ``u_resets.*.request``, which 682e05a added, match
  nothing in the release 1.1 netlist. Every crossing found was covered by the other entries.
* record: ``runs/signoff.csv`` has no row for ``glb_b1``. The row should come from the B1 built on the routed B0 of
  release 1.2, with ``--record``.

The drop goal of 1.65% had not reached this branch when sign-off ran, so ``goals`` judged the two bench figures alone.
The drop of 1.381% lies under it.

The views check passed in both modes at SS, FF and TT, with no model arc optimistic by more than 0.3 ps against the
2.0 ps then allowed, and ``glb_pins.csv`` equal to ``doc/glb_pin_order.csv``. ``make b1-signoff-own`` passed every
check on the final B1 (28 min)::

    scan-check PASS: build/trial/b1/glb/final/glb.v
    reset-check PASS: 3 runs
    reset-crossing-check PASS: build/trial/b1/synth/glb.v and build/trial/b1/glb/final/glb.v, and the broken variant was caught
    VT SHARE PASS: 1911 of 66762 cells SLVT (2.86%, 2.49% of the cell area), at most 28%
    constraints func PASS: every register clocked, every endpoint constrained, no path from an input to an output through no register
    reset paths: func core_rst_n worst path 257.4 ps to u_resets.u_core_rst.reset$_DFF_P_/D, 714.7 ps left to the top
    timing groups func SS: core_clk core_clk                 setup      85.9 ps  hold      28.7 ps

Not run or open
---------------

* The stage has not run on the routed B0 of release 1.2, which did not exist. There the equivalence and sign-off use
  the current RTL with the reset request, and no file is replaced.
* After the merge, ``make b1-views-check BUILD=build/trial -o build/trial/b1/design.json`` wrote the views again and
  ran the check of main, with its bound of 1.0 ps (29 min). Every model arc passed in both modes at SS, FF and TT, but
  the delivered shift constraints failed at FF and TT, as they do on B0 (``signoff/pending``)::

      views compare shift FF FAIL: the delivered constraints move fabric_rst_n late by 4.4 ps
      views compare shift TT FAIL: the delivered constraints move core_rst_n late by 3.1 ps

* The reset timing and scan enable reports, which main added to the own checks, were not run on the trial, whose reset
  synchronizers predate the request.
* No row for ``glb_b1`` was recorded in ``runs/signoff.csv``.

On a B0 of the release 1.2 inputs
---------------------------------

After the release run of 1.2 had started, the stage ran in the project's build folder on the routed B0 there, which
was built from commit 2592b81 with the same layout inputs as release 1.2 (its sign-off figures equal those of the
release record). The B1 RTL was the current one, with no file swapped. Commands, in order: ``make b1-gds``
(synthesis of B1, the ECO stage and the GDS with its layer comparison), ``make b1-views``, ``make b1-views-check``,
``make b1-signoff-own`` and ``make b1-signoff-command SIGNOFF_JOBS=6 SIGNOFF_FLAGS="--record --out
build/signoff/b1-1.2"``, which also wrote the ``glb_b1`` rows of ``runs/signoff.csv``.

The stage used the same groups and the same mix as on release 1.1 (bank0 for banks 0 and 1, bank2 for banks 2 and 3),
24 spares in all, and left 53 of 65 cells in bank0 and bank2 and all 65 in the other six groups. The edited netlist was
proved equal to the B1 synthesis before routing. The route session held 70,142 nets as special wiring and routed the
66 touched nets with 0 router violations, and the splice changed nothing outside them. The ECO nets hold 1,537.3 um of
wire against 581.2 um in B0 (+956.1 um). The GDS comparison found no changed shape on the 23 held layers::

    compare PASS: no shape changed on the 23 held layers; the change is on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6

The whole sign-off passed::

    SIGNOFF PASS glb_b1: 30 passed; not applicable: antenna, levels, faults, record

=================================== =============== ===============
Figure                              B0, release 1.2 B1
=================================== =============== ===============
setup, func, SS                     +53.3 ps        +52.9 ps
setup, func, FF                                     +285.7 ps
setup, shift, SS                    +194.9 ps       +194.9 ps
setup, shift, FF                                    +345.5 ps
hold, func and shift, SS            +26.6 ps        +26.6 ps
hold, func and shift, FF            +8.0 ps         +8.0 ps
static drop, worst rail             1.376%          1.372% (share 1.65%)
power of the workload               131.0 mW        129.7 mW
wire length                         836,572 um      837,527 um
frozen: base layers, ports, pins,   n/a             0 changes each
pin order, outline
``bench_unmapped_reads``            n/a             0 (at most 0)
``bench_prefetch_hit_share``        0.023           0.024 (at least 0.01)
hits per cycle, fills per fabric    1.000, 1.000, 9 1.000, 1.000, 9
cycle, hit latency (cycles)
=================================== =============== ===============

The views check of B1 passed in both modes at SS, FF and TT, and the project's own checks of B1 passed (scan shift,
four-state reset simulation, reset crossing, SLVT share 2.88%, constraint check, reset paths, reset timing, and
``scan_en`` at +180.9 ps at SS and +94.2 ps at FF). This B1 was not made from the release folder and is not part of a
release run: ``make signoff`` does not build B1 yet, and release 1.3 has not been run.

In release 1.3
--------------

The release run of 1.3 built B1 by this stage inside ``make signoff``, on the B0 that it had rebuilt from commit
12b4837, and the stage chose the same spares, rerouted the same 66 nets and gave the same wire (+956.1 um) as the run
above. Its sign-off result is in the run record *Sign-off of release 1.3*.
