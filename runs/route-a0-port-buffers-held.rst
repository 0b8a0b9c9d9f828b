Port buffers held at their pins
===============================

This run moves no logic. It changes the clock tree stage so that every data, reset and scan port keeps one buffer beside
its pin through all later repairs, in both revisions. A0 and B0 were started from copies of the synthesis and placement
stages of release 1.0 (run record *Sign-off of release 1.0*), taken with ``touch`` so that make began at the clock tree
stage, and were carried to the final layout at commit 72d1897 with ``make cts global-route route finish THREADS=4
PNR_THREADS=4``. B0 ran the same targets with the settings of ``b0-gds`` (``BUILD=build/b0``, the A0 floorplan and
``FLOORPLAN_REVISION=B0``).

Cause
-----

In the release B0, the port nets of ``idx_index[128]`` and ``idx_index[129]`` ran to ``rebuffer442`` (HB1xp67) and
``rebuffer443`` (BUFx2), 99.6 and 89.1 um inside the west edge. Neither cell came from a repair of the tree or routing
stages. Both stand at the same place in the placed, tree, global route and final DEFs of the release, and both were made
by the buffering of timing-driven global placement. ``buffer_ports`` at the tree stage then passes over every input
whose net already drives a single buffer, wherever that buffer stands. Run again on the release B0 placement, it passed
over 49 inputs, among them ``idx_index[128]``, ``idx_index[129]``, both reset ports, ``test_mode``, ``scan_en`` and ten
scan inputs, and buffered the other 501.

Those ports kept the placement's buffer to the end, and nothing held the buffers of the other ports in place either.
The release A0 had the same fault on 40 ports, at most 81.5 um (``scan_in[5]``), which stayed inside the views check's
bound only because its nets were shorter.

Fix
---

``flow/cts.tcl`` now records the loads of each port before ``buffer_ports``, and gives every port whose net was left
as it was a buffer of its own (``insert_buffer``) in front of the placement's one. These are 57 ports in A0 and 62 in
B0: the inputs that ``buffer_ports`` passed over (47 in B0), and the 15 constant AXI outputs (``m_axi_arlen``,
``m_axi_arsize``, ``m_axi_arburst`` and the five low bits of ``m_axi_araddr``), which it leaves out. Each
port buffer is then moved to its pin, legalized and set FIRM, and ``set_dont_touch`` is put on the 898 port buffers and
their port nets, so that the repairs of the tree, global route and detailed route stages size and buffer behind them.
The chain stitching of the tree stage moves the inputs of the ``scan_out`` buffers, which ``dont_touch`` refused on the
first attempt, so the mark is lifted from those 16 buffers for the stitching alone.

The two clock ports are left out, since they feed the roots of the trees. ``test_mode`` and ``scan_en`` are left out
too: they are constant in both modes, so no model has an arc on them, and the tree stage already keeps their buffer trees
as they are. The reset ports are held, because the views bound the top's paths to them.

Check
-----

``scripts/check_floorplan.py`` gives the largest pin to buffer distance and the largest wire capacitance of a port net
on the routed layout, against the limits of 10 um and 2.0 fF that the specification derives (section Floorplan). On
the release B0 final DEF (``make check-floorplan`` with B0's settings and ``FLOORPLAN_ROUTED`` set to it) it fails::

    check: port net  17.94 fF  idx_index[129], 96.7 um, 2857 ohm
    check: FAIL port buffers: 897 ports, largest pin to buffer 102.7 um (idx_index[128]), at most 10 um, 45 over, first fabric_rst_n buffer rebuffer437 15.9 um from the pin
    check: FAIL port nets: largest wire 18.65 fF on idx_index[128] (104.7 um, 2072 ohm, RC 19.32 ps), at most 2.0 fF, 43 over, first fabric_rst_n wire 15.9 um, 2.72 fF

The release A0 fails it as well (81.5 um, 14.64 fF on ``scan_in[5]``). On the new layouts both revisions pass::

    check: pass port buffers: 898 ports, largest pin to buffer 5.2 um (m_axi_arvalid), at most 10 um, 0 over        (A0)
    check: pass port nets: largest wire 0.91 fF on m_axi_arvalid (5.2 um, 192 ohm, RC 0.09 ps), at most 2.0 fF, 0 over
    check: pass port buffers: 898 ports, largest pin to buffer 4.7 um (m_axi_araddr[18]), at most 10 um, 0 over     (B0)
    check: pass port nets: largest wire 0.79 fF on m_axi_araddr[18] (4.7 um, 200 ohm, RC 0.08 ps), at most 2.0 fF, 0 over

The release counts one port fewer because ``scan_in[7]`` met an inverter there (``rebuffer9469``), which the check
lists as a fault of its own.

The port net of ``idx_index[129]`` in B0 is now 1.3 um long with 0.24 fF. All 898 port buffers are still
BUFx4f_ASAP7_75t_SL and FIRM in both final DEFs, at the places where the tree stage left them. The other checks of
``make check-floorplan`` passed on both. Two AXI inputs are unread (``m_axi_rlast``, ``m_axi_rresp[0]``), have no
buffer and are listed apart.

Timing by stage
---------------

Timing by the layout flow in ps, setup at SS and hold at FF in mode func, with the release in brackets. The
``fabric_clk`` setup figure includes the reset bounds to the AXI outputs.

======================= ============== ================ ============== ============== ================ ==============
Stage                   A0 core setup  A0 fabric setup  A0 hold        B0 core setup  B0 fabric setup  B0 hold
                                                        core / fabric                                  core / fabric
======================= ============== ================ ============== ============== ================ ==============
tree, repaired          +26.5 (+23.5)  +35.6 (+32.9)    +6.5 / +7.3    +25.7 (+31.4)  +34.3 (+39.2)    +5.9 / +6.6
                                                        (+6.9 / +2.9)                                  (+5.7 / +3.4)
global routes           +15.7 (+4.7)   +53.4 (+60.0)    -5.2 / +2.2    +17.3 (+18.9)  +52.6 (+60.4)    +1.8 / +1.9
                                                        (-2.5 / -1.6)                                  (-12.3 / -0.3)
global routes, repaired +57.2 (+51.9)  +54.6 (+60.0)    +6.1 / +10.9   +45.8 (+60.5)  +37.3 (+64.2)    +8.6 / +13.6
                                                        (+8.4 / +10.9)                                 (+7.3 / +6.2)
final                   +61.2 (+68.3)  +62.3 (+62.2)    +6.3 / +13.1   +66.8 (+63.2)  +44.3 (+71.5)    +8.0 / +11.9
                                                        (+8.3 / +11.4)                                 (+8.2 / +11.6)
======================= ============== ================ ============== ============== ================ ==============

Global routing ended with 11 gcell edges one track over the derated capacity in A0 (21 in the release) and 12 in B0
(20), with 948,616 um of wire in A0 (948,406) and 992,866 um in B0 (993,905). The detailed router ended with no
violation in both, and the design area grew from 24,889 to 25,000 um2 in A0 and went from 25,475 to 25,469 um2 in B0.
Mode shift met at every stage.

At global route the ``core_clk`` setup of B0 read 14.7 ps below the release, on the path from
``u_config.base_line[0]`` to ``u_addr.a_same_bank[14]``, which holds no port buffer. It came out 3.6 ps above the
release once routed. Two routed figures fell. The worst hold of A0 at FF is +6.3 ps against +8.3, on the scan hop from
``u_fill.install_data[99]`` to ``install_data[100]`` in one clock leaf, which no port touches. Hold repair keeps
2 ps in hand and pads no further, so where the worst end comes to rest above that is not held from run to run. The
``fabric_clk`` figure of B0 fell from +71.5 to +44.3 ps on the reset bound from ``fabric_rst_n`` to ``m_axi_rready``
(300 ps for the block)::

     1    1.2   12.3    3.6    3.6 ^ fabric_rst_n (in)
     1    6.9   23.5   21.5   25.1 ^ port_buffer12593/Y (BUFx4f_ASAP7_75t_SL)
     1    6.4   17.2   25.0   50.1 ^ rebuffer10645/Y (BUFx6f_ASAP7_75t_SL)
     1    5.6   15.4   22.2   72.3 ^ load_slew14857/Y (BUFx6f_ASAP7_75t_SL)
     5    9.3   15.3   20.4   92.7 ^ rebuffer10540/Y (BUFx12f_ASAP7_75t_SL)
    ...
     1    2.7   10.0   16.8  233.6 ^ rebuffer4694/Y (BUFx6f_ASAP7_75t_SL)
     1    5.6   19.1   21.0  254.6 ^ output12303/Y (BUFx4f_ASAP7_75t_SL)

The release reached the reset logic through three buffers, the first 15.9 um from the pin, and drove the output through
a BUFx6f that a repair had sized up from the port buffer. Against it, the input side is now 15 ps slower and the output
side 13 ps, with the held BUFx4f at each end (see Views for two trials). No repair works on the path, since its
slack is positive. The same path of A0 is unchanged (+62.3 against +62.2).

Sign-off
--------

The groups slack and electrical were run on both final DEFs, side by side, in 28 and 22 minutes::

    signoff run signoff/glb.toml -D build=build --only slack,electrical -j 4 --out build/signoff-a0-slack
    signoff run signoff/glb_b0.toml -D build=build --only slack,electrical -j 4 --out build/signoff-b0-slack

Both passed, 42 of 42 slack items and 13 of 13 electrical items, among them the buffer at every switching port::

    slack | output_setup/func/SS | 0.049784 ns (at least 0), fabric_rst_n to m_axi_rready                     (B0)
    slack | hold/func/FF | 0.006415 ns (at least 0), u_fill.install_data[99]$_DFF_P_/QN to u_fill.install_data[100]$_DFF_P_/SI   (A0)
    electrical | port_buffers | 0 ports meet logic with no buffer or pad between

Sign-off slack in ps against the release (``runs/signoff.csv`` and the release's reports):

====================================== ============= ============= ============= =============
Item                                   A0 release    A0            B0 release    B0
====================================== ============= ============= ============= =============
setup, func SS, registers              +77.3         +70.9         +69.8         +76.3
reset bound to an AXI output, func SS  +66.6         +66.4         +76.4         +49.8
setup, shift SS                        +66.7         +66.5         +76.5         +49.9
hold, FF, both modes                   +8.4          +6.4          +8.1          +8.2
``setup_slack_ns`` / ``hold_slack_ns`` +66.6 / +8.4  +66.4 / +6.4  +69.8 / +8.1  +49.8 / +8.2
====================================== ============= ============= ============= =============

Sign-off reads the same two falls as the router: the reset bound of B0, now its worst setup in both modes, and the
scan hop of A0 at FF.

Views
-----

The views of the new A0 were written and checked with ``make -j 2 views-check``, and pass in both modes at every
corner, with every arc within 0.3 ps and every input hold arc pessimistic (at least +3.0 ps at FF, on ``scan_in[8]``,
against +1.3 ps in the release)::

    views compare func FF: input  early  546 ports, model pessimism   +3.0 ps (scan_in[8]) to  +11.5 ps (idx_index[32])
    views check PASS

The views of the new B0 were written and checked in the same way under the settings of ``b0-views-check``. The two
input hold arcs that failed in the release are now pessimistic, as every input hold arc is.
The check fails instead on the bound of ``core_rst_n`` at SS, in both modes::

    views compare func FF: input  early  546 ports, model pessimism   +3.5 ps (idx_index[128]) to  +10.9 ps (idx_index[237])
    views compare func FF PASS: no port arc optimistic by more than 2.0 ps of 1764
    views compare func SS FAIL: core_rst_n late: block 61.5 ps, model 66.4 ps

============================================ ===================== =====================
Worst model pessimism (ps), SS / FF / TT     Release B0            B0 held
============================================ ===================== =====================
input hold arcs                              -2.4 / -2.6 / -2.9    +4.1 / +3.5 / +3.7
latest arrival at ``core_rst_n``, SS         +27.9 (93.5 accepted) -4.9 (61.5 accepted)
============================================ ===================== =====================

The bound of ``core_rst_n`` is 70 ps at the top, and the flat block now accepts only 61.5 ps, because its path to
``m_axi_rready`` (300 ps inside the block) lost 32 ps. Flat, at the router's extraction, the path runs through the held
port buffer (19.7 ps) into ``rebuffer432``, the BUFx6f that placement had made and that was the port's first cell in
the release, and at its end through ``rebuffer4694`` into the held output buffer::

     1    1.2   12.2    3.6    3.6 ^ core_rst_n (in)
     1    4.7   17.3   19.7   23.3 ^ port_buffer12592/Y (BUFx4f_ASAP7_75t_SL)
     1    7.2   18.4   21.4   44.6 ^ rebuffer432/Y (BUFx6f_ASAP7_75t_SL)
    ...
     1    2.7   10.0   16.8  220.4 ^ rebuffer4694/Y (BUFx6f_ASAP7_75t_SL)
     1    5.6   19.1   21.0  241.4 ^ output12303/Y (BUFx4f_ASAP7_75t_SL)

A port that placement had buffered now has two buffers in series. At the other end, the release had sized the output
buffer of ``m_axi_rready`` up to BUFx6f at the same place by the pin, which ``dont_touch`` now forbids, and a repeater
stands in front of it instead. Two trials on B0, carried to global route only and not kept, moved the two reset bounds
(worst slack from each reset port, at the router's estimate after repair) but restored neither:

============================================================== ============== ================
B0 at global route, repaired (ps)                              ``core_rst_n`` ``fabric_rst_n``
============================================================== ============== ================
as committed                                                   +60.6          +37.3
BUFx12f as the port buffer of the two reset ports              +55.0          +46.2
placement's own buffer moved to the pin, where it is a BUF     +36.6          +29.8
============================================================== ============== ================

Removing the second buffer made the bounds worse, so the extra stage is not the main cause, and the held size of the
cells at both ends is the likelier one. Letting the repairs size the port buffers in place, with only the port net and
the place held, was not tried. The miss replaces the release's in ``signoff/pending``.

Not run
-------

No GDS was merged, and neither the whole sign-off nor the project's scan, reset and equivalence checks were run on
these layouts. The fall of the B0 reset bounds was not mended:
the repairs aim at no margin above zero, and the two trials above went no further than global route.
