Power grid of A0 for the static drop
====================================

The A0 layout of ``signoff-a0-resets`` passed the static IR drop with 1.968%, against the
specification's limit of 2%, and B0 with 1.977%. This run finds where the drop sits, gives
the register files a grid of their own and measures both revisions again.

Cause
-----

``build/ir`` started as a copy of ``build/a0r3`` (revision f609cab, built with ``make gds
layout-pictures BUILD=build/a0r3 THREADS=8``). ``signoff run signoff/glb.toml -D build=build/ir
--only power,ir -j 4 --out build/signoff/ir-0`` gave::

    PASS  power        4 of 4 items passed, 916 s
    PASS  ir           2 of 2 items passed, 1292 s
            note: static, with ideal supplies: VDD over its 12 pin shapes on M9; VSS over its 12 pin shapes on M9
    drop/VDD  1.9683 % (at most 2), 13.8 mV at u_link.u_ram.u_macro (127.953, 116.256)
    drop/VSS  1.7911 % (at most 2), 12.5 mV at u_link.u_ram.u_macro (127.953, 116.256)

The drop map (``runs/grid-a0-ir-before.png``, VDD left and VSS right, blue at no drop and red at
14.0 mV) shows that the five register files are the worst places by far: the link macro at
13.8 mV and the four tag macros at 12.6 to 12.8 mV on VDD. The data macros reach 5.9 mV, and no
cell more than 9.2 mV, beside the tag macro of bank 1.

Both checks count each macro at its Liberty power plus the share of the specification. The
power check's table ``power/instances.tsv`` holds Liberty alone::

    u_bank0.u_data0.u_macro  fakeram7_64x256    ...  total_w 0.0028638902585953474
    u_bank0.u_tag.u_macro    fakeregfile_64x64  ...  total_w 0.005522328428924084

and the IR check's script ``ir/VDD.tcl`` gives the same instances 6 mW and 2 mW more::

    "u_bank0.u_data0.u_macro" "0.008863890258595348"
    "u_bank0.u_tag.u_macro" "0.007522328428924083"

The figures of ``report.json`` are ``power_mw`` 129.56 and ``macro_power_mw`` 108.36. The
macros' Liberty accounts for 50.36 mW of it (the clock pin alone takes 1.345 pJ a cycle in a
data macro), and 58.0 mW are the 8 x 6 mW and 5 x 2 mW of the specification. The 108.4 mW of
the older record and the 58 mW of the specification are therefore both right, for different
things, and every macro current is an estimate.

A register file draws 7.52 mW, or 10.7 mA, from 234 um2, six times the current per area of a
data macro. Its grid was that of the data macros: M5 straps of 0.12 um every 2.16 um, which meet
the core's M6 straps every 5.4 um. The macro is 8.36 um wide and the core's M7 straps are 10.8 um
apart, so no M7 strap of its net crosses the link macro, and its current ran up to 7 um along
M6 to reach one.

To see which layer took the drop, the flow's own solver was run on the final DEF with the
sign-off's resistances, sources and instance powers (it gave 13.78 mV, as the sign-off did), and
then again with the resistance of one layer raised by 10%. The change of the link macro's drop,
times ten, is that layer's share, and the shares add up to the drop.

========================== ======================= =======================
Layer                      Before (mV)             After (mV)
========================== ======================= =======================
M4 (the macro's pins)      2.4                     1.0
V4                         0.9                     0.2
M5                         1.1                     0.5
V5                         0.4                     0.2
M6                         4.6                     2.4
V6, V7, V8                 0.5                     0.5
M7                         1.9                     1.1
M8                         1.6                     3.2
M1 to M3, V1 to V3         0.2                     0.2
sum of the shares          13.5                    9.3
solver's drop              13.8                    9.6
========================== ======================= =======================

Change
------

Commit 8cccff1 gives the register files a grid of their own in ``flow/pdn.tcl``. The data
macros and the rest of the core keep theirs.

* M5 straps of 0.216 um every 1.08 um across the macro, in place of 0.12 um every 2.16 um. They
  halve the length of M4 pin between two straps, and each meets an M6 strap with four cuts
  instead of two.
* M7 straps of 0.544 um every 3.2 um across the macro, joined to the core's M6 straps below and
  to the M8 mesh above, so that the current leaves M6 within 1.6 um.

Variants were tried first with the same solver on the routed A0 DEF, the grid rebuilt in place.
They are estimates of VDD on the link macro, which stayed the worst place in each.

============================================================== ========
Register files' grid                                           VDD drop
============================================================== ========
as the data macros (M5 0.12 um every 2.16 um)                  1.97%
M5 0.216 um every 2.16 um                                      1.76%
M5 0.312 um every 2.16 um                                      1.77%
M5 0.216 um every 1.08 um                                      1.63%
M5 0.12 um every 2.16 um, M7 every 3.2 um                      1.77%
M5 0.216 um every 2.16 um, M7 every 3.2 um                     1.56%
M5 0.216 um every 2.16 um, M6 every 2.7 um, M7 every 3.2 um    2.01%
M5 0.216 um every 1.08 um, M7 every 3.2 um (landed)            1.36%
============================================================== ========

The grid with its own M6 straps was worse than none, since the macro grid took the core's M6
straps off the macro and its own did not reach the core's M7 straps. It was not landed. With no
halo at all, M5 every 2.16 um and M7 read 1.44% against 1.56%, because the core's M7 straps just
beside the macro then stay. The landed grid keeps the half halo of the data macros, whose joins
to the core's straps have passed the DRC deck before, and gets its margin from the denser M5
straps instead.

The grid generator now warns 90 times (PDN-0110) that one M5 strap at the edge of each register
file overlaps the ends of its M4 pins by only 0.024 um, too little for a via. That strap still
reaches the pins' other straps through M6, and ``check_power_grid`` finds both nets in one
piece.

Runs after the change
---------------------

``make gds layout-pictures BUILD=build/ir THREADS=4 PNR_THREADS=4`` rebuilt A0 from the grid
stage at revision 41dd914. Note that this revision also holds commit 554d9a9, which stitches the
scan chains again by clock leaf after the tree and keeps 2 ps of hold in hand, so the timing
and the wire length below do not come from the grid alone. ``make b0-gds BUILD=build/ir
THREADS=4 PNR_THREADS=4`` then built B0 from the A0 floorplan of that folder. Sign-off ran as
``--only power,ir,slack,routing -j 4`` into ``build/signoff/ir-1`` (A0) and
``build/signoff/ir-b0-1`` (B0), and ``--only grid,macros`` into ``build/signoff/ir-1g``.
A0 gave::

    drop/VDD  1.3653 % (at most 2), 9.56 mV at u_link.u_ram.u_macro (127.953, 116.256)
    drop/VSS  1.3734 % (at most 2), 9.61 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    PASS  routing      6 of 6 items passed, 1222 s
    PASS  slack        42 of 42 items passed, 1259 s
    PASS  grid         7 of 7 items passed, 119 s
    PASS  macros       11 of 11 items passed, 143 s

and B0::

    drop/VDD  1.3714 % (at most 2), 9.6 mV at u_link.u_ram.u_macro (127.953, 116.256)
    drop/VSS  1.3717 % (at most 2), 9.6 mV at u_bank1.u_tag.u_macro (206.576, 116.256)
    PASS  slack        42 of 42 items passed, 722 s
    PASS  routing      6 of 6 items passed, 1110 s

``make b0-place BUILD=build/ir`` held the placed B0 to the A0 final DEF of the same folder::

    check: pass VDD grid as reference: 55893 shapes with 12 pin shapes in the reference, 0 differ
    check: pass VSS grid as reference: 55497 shapes with 12 pin shapes in the reference, 0 differ

The map of the same run is ``runs/grid-a0-ir-after.png``. The register files now range from
5.6 to 9.6 mV on VDD, and the east ones and the link macro are the worst, since an M9 strap of
their net lies over the west ones. No cell sees more than 7.8 mV (9.2 mV before), and the data
macros stay at 5.9 mV. M8 now takes the largest share at the link macro, because the current of the
macro's M7 straps meets one M8 strap and runs 8 um along it to the nearest M9 pin.

========================== ===================== ===================== ===================== =====================
Figure                     A0 before             A0 after              B0 before             B0 after
========================== ===================== ===================== ===================== =====================
IR drop VDD                1.968% (13.8 mV)      1.365% (9.56 mV)      1.977% (13.8 mV)      1.371% (9.60 mV)
IR drop VSS                1.791% (12.5 mV)      1.373% (9.61 mV)      not recorded          1.372% (9.60 mV)
worst place                link macro            link macro (VDD),     not recorded          link macro (VDD),
                                                 bank 1 tag (VSS)                            bank 1 tag (VSS)
power of the workload      129.6 mW              129.9 mW              130.5 mW              130.8 mW
global route, edges over   16, one track each    21, one track each    9, one track each     20, one track each
detailed route violations  0                     0                     0                     0
sign-off routing           not run               pass                  pass                  pass
setup, sign-off            +58.1 ps              +66.6 ps              +57.6 ps              +69.8 ps
hold, sign-off             +3.9 ps               +8.4 ps               +4.9 ps               +8.1 ps
setup, flow, core_clk      +64.8 ps              +68.3 ps              +46.8 ps              +63.2 ps
setup, flow, fabric_clk    +53.5 ps              +62.2 ps              +64.8 ps              +71.5 ps
wire length (sign-off)     752,100 um            788,837 um            794,021 um            826,042 um
========================== ===================== ===================== ===================== =====================

In the A0 before column, the drop and the power are those of ``build/signoff/ir-0`` and the flow's
figures those of ``build/a0r3``, while the sign-off slack and wire length are the figures of
``runs/signoff.csv`` from ``signoff-a0-resets``, an earlier build of the same RTL. The B0 before
column is the run of ``signoff-b0``. Setup is the worst at SS and hold the worst at FF, of both
modes. The grid takes 1.2% of the M5 tracks and 0.7% of
the M7 tracks of the global router (1,102,119 to 1,088,631 and 748,057 to 743,170), all over the
register files.

DRC and what was not checked
----------------------------

``signoff run signoff/glb.toml -D build=build/ir --only drc -j 4 --out build/signoff/ir-1d``
passed on the A0 GDS of the new grid::

    PASS  drc          3 of 3 items passed, 1376 s
            note: the deck ran on 99 of the die's 494 windows; --seed draws others
            note: 71288 markers lie in 16 rules that stock blocks break too, and are not judged

Whether the drawn windows cover the register files was not determined. LVS was not run, nor DRC
on B0, whose grid equals A0's. A0 with the first grid was not rebuilt at revision 41dd914, so
the share of the grid and of the new scan stitching in the changes of overflow, slack and wire
length is not separated. The margin to the limit rests on the macros' Liberty and the
specification's shares, which are estimates.
