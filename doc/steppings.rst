==================================
Quartzite-GLB Steppings A1 and B2
==================================

A1 is A0, and B2 is B1, each with a reset handshake that returns to zero. Both are metal-only steppings of the routed
databases of release 1.3. They connect spare cells that are already placed, and change wires and vias on M1 to M7 and
V1 to V6 alone, so that the masks below M1, the clock tree, the supply grid above M7, the pins, the pin order and the
outline stay those of the base. Everything that *Quartzite-GLB Interface* states for A0 holds for A1, and everything
that *Quartzite-GLB Revision B0* states for B1 holds for B2, except the release of the resets described below.

The released RTL is not changed. A1 is ``eco/a1/rtl.patch`` on a copy of ``rtl/``, and B2 is ``eco/b2/rtl.patch`` on a
copy that already carries the B0 and B1 patches. Both patches make the same change to ``glb_reset_sync``.

Erratum of A0, B0 and B1
========================

In A0, B0 and B1 the request flop of each reset synchronizer takes ``reset_stage2 | (request & ~acknowledge)``. It
tests the level of the acknowledge, which is the request's copy returned from the other domain. An acknowledge that is
still high from the last handshake therefore also ends a new request. A reset that arrives after the last request has
fallen, but before its returned copy has fallen, raises the request again, and the request falls as soon as the
second stage clears, before its own copy has crossed:

* The copy in the other domain falls for one to three cycles and rises again.
* When the return catches that gap, the root of the reset's own domain is low for one cycle, and the handshake outputs
  of that domain leave the reset and enter it again.
* A short second pulse on ``core_rst_n`` can end before its copy has risen, so the other domain never sees it.

The two-pulse sweep of ``make reset-reach-check`` fails on the RTL, the synthesized netlist and the final netlist of
every released revision (run record *Two reset pulses and the stale acknowledge*). Its first failure is the same on
all nine:

.. code-block:: text

   ERROR copy of core_rst_n fell at 392.979 ns and rose again at 394.312 ns, low for 1 fabric_clk edges, within one
   reset (a return takes 3) (the last pulse was taken at 392.500 ns with the request low and the acknowledge of the last
   request still high, a stale acknowledge)

On ``fabric_rst_n`` alone, a pulse of 3 ns followed by one of 0.3 ns takes the fabric root low from 1158.121 ns to
1159.454 ns, and ``m_axi_rready`` leaves its reset value in between.

A top that keeps A0, B0 or B1 must not assert a reset port again until both domains have left the reset of its last
pulse, which is 20 ns after the port rose (*Quartzite-GLB Interface*, section Resets). A pulse that starts later is a
new reset and is served in full. ``make reset-sweep-erratum`` holds the released revisions to this erratum: it passes
only while the single pulses pass and the sweep fails with the stale acknowledge.

The handshake of A1 and B2
==========================

Each synchronizer gains a pending flop, on the domain's own clock and without a reset:

.. code-block:: systemverilog

   pending <= !request & acknowledge & (reset_stage2 | pending);
   request <= (request & reset_stage2) | (!acknowledge & (request | reset_stage2 | pending));
   reset   <= test_mode ? !reset_n : (request | acknowledge | pending);

A reset that the second stage shows while the request is low and the acknowledge of the last request is still high
waits as pending. The request rises at the first edge after that acknowledge has fallen, so every request meets a
returned copy that is low and is ended only by its own copy. The root takes the pending flop as well, so the domain
stays in reset from its first assertion edge until the last handshake is over. A single pulse never meets a high
acknowledge, and its handshake is that of A0 edge for edge. In any state at most one of the request and the pending
flop samples the second stage.

The copy in the other domain falls when the first request falls and rises again for the pending one. It stays low for
at least three ``fabric_clk`` edges (copy of ``core_rst_n``) or four ``core_clk`` edges (copy of ``fabric_rst_n``),
since its fall must cross back as the acknowledge before the new request can cross, so the other domain leaves its
FIFO halves' reset and enters it again, as it does for two resets. The domain of the port itself sees one reset.

Release bounds
--------------

The bounds of *Quartzite-GLB Specification*, section Clocks and resets, hold for a single pulse. A second pulse that
arrives while the acknowledge of the last request is still high first waits for that acknowledge to fall, and then
takes a whole handshake. Counted in edges of each clock after the end of that pulse, the worst place of the second
pulse gives:

===================================================== ================= ================= ====================
Second pulse while the acknowledge is high            core root         fabric root       both domains out of
                                                      (``core_clk``)    (``fabric_clk``)  the reset by
===================================================== ================= ================= ====================
simulated, RTL and netlists, no late settling         15 (14.5 ns)      13 (16.9 ns)      16.9 ns
counted, no late settling                             15 port, 16 first 10 port, 13 first
                                                      stage alone       stage alone
counted, one late edge at each of the crossings       25 (25.0 ns)      20 (26.7 ns)      27 ns
===================================================== ================= ================= ====================

The simulated figures are the worst of the 7,047 pairs of the sweep (run record *Two reset pulses and the stale
acknowledge*). The counted ones take each crossing as two flops of the sampling clock, so that a change arrives at
the second sampling edge, or one edge later when the first flop settles late, and the wait for the acknowledge adds two
crossings to the four of a single handshake. Late settling cannot be simulated, so the last row rests on the count
alone.

A1 and B2 therefore need both clocks to run for 27 ns after a reset port rises, where A0 and B1 need 20 ns, and
after a core reset ``idx_ready`` is high by ``core_clk`` edge 82, or 91 with late settling, against 78 and 83. After a
fabric reset ``m_axi_rready`` rises after ``fabric_clk`` edge 13 at the latest, or 19 with late settling, against 10
and 14. These figures apply only when a reset arrives again during the release of the last one. *Quartzite-GLB
Interface*, section Resets, gives them for the user.

Power-up and test
-----------------

The request, the pending flop, the two flops of the copy and the two of the return form a loop with no reset in each
direction. At power-up they may hold any value. While the port is held low the second stage is set, so the request
rises at the latest one edge after the acknowledge has fallen, and the acknowledge falls within two crossings of a
request that is low. The root is then set for good, at most 11 ns after both clocks run with the port low, counted with
a late edge at each crossing. Before that, from a few start states, the root can fall for one cycle. At power-on you
must therefore hold both resets low for at least 20 ns with both clocks running, and the outputs are undefined until
then. ``make reset-check-states`` starts the handshake from each of its 64 states in each direction with the port low for
the shortest pulse and sees both domains leave the reset by 13.6 ns. From 6 of the 256 core starts on the RTL (7 on the
netlists), all of them with a 0 between two 1s along the copy and the return, which no run of the handshake leaves,
the root fell and rose once before its release.

A1 and B2 do not meet the requirement of a four-state simulation in which no control output is unknown after reset. A
four-state simulation cannot resolve the loop, since with the second stage set the request takes request |
~acknowledge and each of the six flops waits for another. Started with every flop unknown, these flops, the roots and
every control output stay unknown for good. No spare flop has a reset, so a metal-only stepping cannot give the loop
one. ``make reset-check`` starts every flop unknown and passes on A0, B0 and B1, whose request is set by the second stage
alone. On A1 and B2 it fails with ``idx_ready``, ``res_valid``, ``res_error``, ``m_axi_arvalid`` and ``m_axi_rready``
unknown from 4.6 ns to the end of the run, and ``make reset-check-unknown-miss`` holds them to that failure. ``make
reset-check-known-start`` starts the six flops of each direction at a random 0 or 1 from a seed that it prints, leaves
every other flop unknown, and passes, so any other flop that lacked its reset would still show. The pulse and sweep
checks (``make reset-reach-check``) start the same way. A four-state
simulation of your top must start these flops at 0 or 1 (*Quartzite-GLB Integration Notes*, section Steppings A1 and
B2 in an A0 or B1 slot).

The pending flop is a spare ``DFFHQNx2``, which has no scan. In ``test_mode`` the roots take the raw ports and never
see it, but in capture the request flops take its value, so the top's ATPG must mask the request flops and take the
pending flops as unknown (*Quartzite-GLB Integration Notes*, section Test patterns). The gates that build the pending
flop's input are not tested by scan.

A pending flop that goes metastable when a port falls inside its setup window has the slack of its slowest path to
settle before the request or the root takes it. ``make reset-timing`` gives it beside the request's, at SS with 5% OCV
on the routed layouts of the ECO runs: 672.7 ps (core) and 856.6 ps (fabric) in A1, and 652.4 and 953.6 ps in B2.
The request's own slack fell from 795.3 to 648.5 ps (core) and from 870.2 to 788.0 ps (fabric) in A1, and to 642.1 and
764.8 ps in B2, because its inverted output now also runs to the spare gates. A port needs at most 99.9 ps of setup at
a pending flop, within the 500 ps of the interface.

Layout
======

The ECO stage of B1 builds both steppings (``flow/eco_connect.tcl`` with ``flow/eco_reset_pending.tcl``). For each
direction it checks that the request's input is still the AO21 of the released handshake and that the root's input is
an AO32 fed by the inverted acknowledge and request, and then connects nine spare cells:

================= ============ =================================================== =====================================
Gate              Cell         Inputs                                              Output
================= ============ =================================================== =====================================
``request``       INVx2        ``~request``                                        request
``stage2``        INVx2        ``~reset_stage2``                                   second stage
``either``        NAND2x1      ``~reset_stage2``, ``~pending``                     ``reset_stage2 | pending``
``hold``          AO22x1       ``~acknowledge`` and ``either``, or ``request`` and to the B pin of the request's AO21,
                               ``stage2``                                          in place of the second stage
``waiting``       AO21x1       ``~reset_stage2`` and ``~pending``, or ``request``  ``~(reset_stage2 | pending) |
                                                                                   request``
``pending_next``  NOR2x1       ``waiting``, ``~acknowledge``                       next state of the pending flop
``pending_d``     BUFx4        ``pending_next``                                    input of the pending flop
``pending_n``     DFFHQNx2     ``pending_d``                                       ``~pending``
``quiet``         AND2x2       ``~acknowledge``, ``~pending``                      to the root's AO32, in place of
                                                                                   ``~acknowledge``
================= ============ =================================================== =====================================

The flops give their bits inverted, and the gates take them from the inverted outputs, since the true copies in the
netlist come from the weakest inverters. The gates take the nearest group that holds them, and the flop the nearest
group on the domain's clock. The only ``fabric_clk`` group is ``axi`` at the north edge, 100 um from the synchronizers
in the south, so a BUFx4 drives the flop's input over that distance. In a first trial with all the fabric gates in
the ``axi`` group, three flop outputs of the synchronizer each drove 137 um of wire, and the returned acknowledge
missed the 320 ps slew limit at SS by 6.9 ps (``spare_axi_AND2x2_0/A``, 326.9 ps). The stage now stops on any router or
DRC violation and on any net of the base outside the change whose wires moved.

================================== ====================================== ======================================
Item                               A1 on the A0 of release 1.3            B2 on the B1 of release 1.3
================================== ====================================== ======================================
core gates and flop                ``bank2``                              ``bank2``
fabric gates                       ``bank2``                              ``centre`` (``bank2`` has no AND2 left)
fabric flop                        ``axi``                                ``axi``
spares left                        ``bank2`` 48 of 65, ``axi`` 64 of 65,  ``bank2`` 44, ``centre`` 57, ``bank0``
                                   65 of 65 in the other six groups       53, ``axi`` 64, 65 in the other four
nets rerouted                      34                                     38
wire of those nets                 1,011.0 um (+931.2 um)                 1,074.2 um (+946.7 um)
router violations, DRC             0, 0                                   0, 0
nets outside the change moved      0                                      0
worst setup at SS, func / shift    +32.1 / +106.8 ps (A0 +32.1 / +108.4)  +39.3 / +193.8 ps (as B1)
worst hold at FF                   +8.8 ps (as A0)                        +8.5 ps (as B1)
================================== ====================================== ======================================

The figures are those of the stage's record (``final/eco_record.txt``) in the runs of run record *Steppings A1 and B2
on the routed layouts of release 1.3*, which gives the slack and wire of every net that the change loads. The largest
setup cost on one path is the core request's input in B2, from +810.7 to +574.4 ps at SS. The second stage's inverted
output now also runs to the spare gates, which slows the path from each reset port through its set pin to the request:
``make reset-paths-routed`` leaves 586.1 ps (``core_rst_n``) and 579.6 ps (``fabric_rst_n``) of the 1 ns bound to the
top in A1, and 584.7 and 578.2 ps in B2, against 819.2 and 816.8 ps in A0. The top is given 500 ps of it.

Before anything is routed, the edited netlist is proved equal to the synthesis of the stepping's RTL with ``scan_en``
held low. The copy that is compared names each pending spare after the RTL register it holds
(``eco/eco_registers.txt``), since the check pairs registers by name before it searches for a relation. With
the spares' own names it found none in three runs of 21 to 41 minutes, and with the names it passed in about a minute. The registers stay
free in the proof, so the names only guide the search. ``make a1-eco-variant`` (``b2-eco-variant``) runs the same check
on the base's netlist, which must differ.

Every ECO stage starts only on a base whose GDS matches the digests of the released masks (``masks/release-1.3``), and
``make a1-gds`` (``b2-gds``) compares the stepping's masks with its base. The comparison fails on any changed supply
shape, any changed shape on a layer other than M1 to M7 and V1 to V6, and any changed wire of a net that the ECO did
not touch (run record *Released masks of release 1.3 held by digest*).

Build targets
=============

Every target takes ``BUILD=`` and works in ``$(BUILD)/a1`` or ``$(BUILD)/b2``. ``A1_START`` names the final DEF of the
A0 to start from (by default that of the same build folder), and ``B2_START`` that of the B1.

======================================== ===================================================================
Target                                   What it does
======================================== ===================================================================
``a1-rtl``, ``b2-rtl``                   copy the RTL and the testbench and apply the patches
``a1-reset-rtl``, ``b2-reset-rtl``       the reset checks and the two-pulse sweep on the stepping's RTL
``a1-eco``, ``b2-eco``                   the ECO stage on the routed base, with its record
``a1-eco-variant``, ``b2-eco-variant``   the equivalence check on the base's netlist, which must fail
``a1-gds``, ``b2-gds``                   the GDS and its masks against the base
``a1-views``, ``b2-views``               the hand-off views
``a1-views-check``, ``b2-views-check``   the views read back and timed against the routed block
``a1-signoff-command``, ...              the sign-off command, with ``signoff/glb_a1.toml`` or ``glb_b2.toml``
``a1-signoff-own``, ``b2-signoff-own``   the project's own checks on the final layout
======================================== ===================================================================
