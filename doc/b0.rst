=========================
Quartzite-GLB Revision B0
=========================

B0 is A0 with a next-line prefetcher. When a lookup misses, the block queues a probe of the following line in the bank
that holds that line. The probe reads the bank's tags in a cycle that no lookup or install needs, and if the line is
neither present nor already being read, it reads the line from memory into the cache without returning anything on the
result port. A later group on that line then hits, or merges into the read already under way. B0 keeps the ports, the
pins, the outline and the floorplan of A0, and everything that *Quartzite-GLB Interface* states for A0 holds for B0 except
where this document says otherwise.

The frozen A0 RTL is not changed. B0 is the patch ``eco/b0/rtl.patch``, which the build applies to a copy of ``rtl/``.
The patch adds ``glb_prefetch`` and changes the address stage, the allocator, the banks, the in-flight entries and the
fill buffers.

Enabling the prefetcher
=======================

You turn the prefetcher on and off with the set prefetch enable packet of A0 (command 2, enable = lane 1 bit 0). The
enable travels with each group: a group accepted after the packet that set it can start probes, and a group accepted before
it cannot, even if its lookups miss later. A core reset clears the enable.

With the enable clear, B0 behaves cycle for cycle like A0 at every port. ``make b0-bench-a0`` checks this on every run of
the A0 testbench (see Build targets).

Probes
======

Offers
------

A demand miss is a lookup of a group accepted with the enable set whose line is not in its bank's tags, whether it
allocates an in-flight entry or merges into one. One cycle after the miss leaves stage C, the next line (line + 1 modulo
2^35) is offered to the probe queue of the bank that the line maps to. The bank is computed as in *Quartzite-GLB
Interface*, section Addresses and banks, with the hash seed in force when the offer is made. A seed packet accepted
while the missing group is still in flight may or may not give the bank of its probe.

B0 makes this offer at the end of a 4 KB page too. A miss on the last line of a page (line bits 6 to 0 all ones) offers
the first line of the next page, and a miss on line 2^35 - 1 offers line 0. The system may not have mapped that page, so
B1 makes no such offer (section Revision B1).

Each bank has a probe queue of ``PREFETCH_DEPTH`` entries, served oldest first. A queue takes at most one offer a cycle.
An offer is dropped when:

* its queue is full, or
* another offer names the same queue in the same cycle and comes from a lower-numbered bank.

Claims
------

The probe at the head of a queue leaves it in a cycle in which its bank issues no lookup and no install waits for the bank
(a line popped from the R channel and not yet granted its slot). As it leaves it claims an entry credit, but only while its
bank has more than three free entry credits. The three are the admission reserve, which belongs to groups already
accepted, so a probe never makes an accepted group wait for an entry. A probe that finds the bank at the reserve is
dropped. Probes take no link record, append slot or result slot.

A claimed probe passes stages T and C like a lookup, with these differences:

* When the line is present in the tags, or an open in-flight entry already fetches it, the probe is dropped and its credit
  returns. A present line is not touched: its LRU bit is not written and no data is read.
* Otherwise the probe allocates an in-flight entry with an empty chain, and the entry requests the line like any other.
  The read has the form that *Quartzite-GLB Interface*, section Memory port, gives, with ``m_axi_arid`` = {bank, entry}.

Probe entries
-------------

A probe entry never produces a result beat. Its fill waits for a slot in its bank and installs like any other fill. If no
lookup merged into the entry before the install, the entry and its fill buffer are freed at the install edge, without a
walk, and the entry credit returns one cycle later. If a demand lookup merged into it first, the entry has a chain and is
walked and released as in A0, so the merged lanes are served from the fill.

An error response to a probe read installs nothing, as in A0. The entry is freed at the install edge if its chain is
empty, and otherwise its waiting lanes are returned with ``res_error`` set. A later miss on the line reads it again.

A probe read takes an entry for its whole round trip and its install needs a hole in the index stream, so with the
enable set the index port can close earlier under misses than in A0. The hit latency of A0 (edge 9 under the conditions
of *Quartzite-GLB Interface*, section Latency and throughput) still holds, because probes use only slots that no
accepted group needs.

Invalidate and resets
=====================

An invalidate waits, as in A0, until the whole lookup path is empty, and in B0 also until no probe is queued or offered.
Queued probes are not flushed. They still claim slots and read their lines while the invalidate waits, and the clear then
removes those lines with all others.

A core reset empties the probe queues, frees every entry, probe entries included, and clears the enable. The reads in
flight are handled as in A0. A fabric reset treats probe entries like any other entry: an entry whose beat was not popped
requests its line again after the reset, under the same ID.

Figures
=======

======================================================= ============================================================
Figure                                                  Value
======================================================= ============================================================
``PREFETCH_DEPTH``, probes queued per bank              4 (the RTL accepts 2 or 4)
offers a queue takes per cycle                          1, from the lowest-numbered offering bank
free entry credits a bank needs for a claim             4 or more (more than the admission reserve of 3)
offers from the last line of a 4 KB page                one, of the first line of the next page (B1: none)
probe read after the demand read, idle block            4 core cycles apart leaving the core, at most 6 ns apart on
                                                        ``m_axi_ar`` with ``m_axi_arready`` high
result beats of a probe                                 none
======================================================= ============================================================

The smoke run (``make b0-smoke`` at commit 55ac0b3) measured the probe read 4.0 ns after its demand read at the port,
and 16.3 ns after the group was accepted, with the memory answering after 12 fabric cycles.

Size and timing
===============

``make b0-synth`` at commit 55ac0b3, whose patch is the one built since, counts 54,752 logic cells, 17,879 of them
registers, against 52,207 and 17,065 for A0 at the same settings, or 4.9% more. These are the project's counts, which
leave out buffers, ties and inverters that only buffer a signal. The cell area grows from 9,066 to 9,498 um2. The
utilization of the A0 outline is estimated from that growth and the scan flops of the added registers at 53.35%, against
52.28% for A0 and a limit of 56%. The figure is an estimate until B0 is placed.

Synthesis meets the 1.0 ns clock by its estimate of the layout with 1 ps to spare (A0: 2 ps). By the report before repair,
with ideal clocks and wires by fan-out, the worst slack is -375.7 ps (A0: -435.0 ps), and the paths of the new logic are:

================================================ ============= ============= =====================================
Endpoint                                         B0 (ps)       A0 (ps)       Path
================================================ ============= ============= =====================================
stage T line register                            -68.0         -68.1         fill entry select into the line mux
stage T clock gate enable                        +72.8         +128.0        allocator issue into the gate
allocator issue permission (``bank_ok``)         +59.6         +67.3         entry counter with the probe take
allocator replay mask (``remaining``)            -21.6         +93.2         replay loop through the A register
                                                                             load, which the patch does not change
next-line register of each bank                  +130.0        none          stage C line into the split adder
probe queue entries                              -12.4         none          seed fold and offer select
in-flight chain flags                            -12.9         none          stage C merge into the flag
================================================ ============= ============= =====================================

These slacks come before buffering and sizing, which is why A0 itself shows negative ones. The real margin of stage T and
the allocator is known only from a placed B0.

Layout
======

B0 is placed and routed by the A0 flow in the A0 floorplan. Its floorplan stage reads the outline, rows, tracks, pins
and macro places of the A0 floorplan and adds nothing of its own but the taps, and the power grid is built by the A0
script on those macros. The sign-off configuration ``signoff/glb_b0.toml`` has the limits of A0 and a frozen table that
holds the pins, their order and the outline to the A0 final layout.

In the run record *Sign-off of B0 in the A0 floorplan*, the netlist handed to placement filled 53.36% of the core
(ceiling 56%), the size check of sign-off counted 54,758 logic cells in the synthesized netlist (it keeps the inverters
that only buffer a signal), and the routed B0 passed the whole sign-off with setup slack +57.6 ps at SS and hold slack
+4.9 ps at FF. The paths of the table above met with the rest, so the margins that A0 kept for stage T and the allocator
were enough.

Since then the scan chains are stitched again by clock leaf after the tree, and the register files have a grid of
their own. The floorplan check holds the placed B0 to the A0 final DEF, macro by macro and shape by shape of the grid.
In the clean rebuild of both revisions (run record *Clean rebuild and sign-off of A0 and B0*) B0 passed the whole
sign-off with setup slack +69.8 ps at SS, hold slack +8.1 ps at FF, a static drop of 1.372%, its own goals
(``bench_prefetch_hit_share`` 0.023 against at least 0.01, and ``b0_cells_over_estimate`` 1.057, the synthesized cells
over the estimate of 52,000, recorded without a bound), and the frozen pins, pin order and outline.

The clock trees, port buffers and repair buffers of the layout are largely SLVT, so the SLVT share is measured on the
routed netlist with ``make b0-vt-share``. In the same clean rebuild it counts 2,388 of the 66,234 cells in SLVT (3.61% of
the cells and 2.78% of the cell area), against the limit of 28%.

Spare cells
-----------

B0 carries the spare cells of A0, made by the same placement script after its first global placement. The eight groups
have the same names, mix and flop clocks as in A0 (*Quartzite-GLB Specification*, section Spare cells). The four bank
groups stand at the same places as in A0, since the tag macros do not move. The ``alloc``, ``centre``, ``result`` and
``axi`` groups follow the B0 cells of their units and so lie within a few micrometres of their A0 places.

============ ========================== ==========================
Group        A0 place (um)              B0 place (um)
============ ========================== ==========================
``bank0``    63.5, 114.3                63.5, 114.3
``bank1``    192.4, 114.3               192.4, 114.3
``bank2``    63.5, 68.3                 63.5, 68.3
``bank3``    192.4, 68.3                192.4, 68.3
``alloc``    28.8, 78.7                 29.1, 75.4
``centre``   134.2, 101.7               136.4, 98.1
``result``   220.6, 93.5                222.2, 94.4
``axi``      131.9, 158.1               133.0, 157.5
============ ========================== ==========================

These are the points at which each group was set before legalization, as the placement log prints them
(run record *Spare cells in A0 and B0*). You can list the cells of a group as *Quartzite-GLB Integration Notes*,
section Spare cells, shows. In the B0 placement the netlist fills 53.36% of the core and 53.48% with the spares, under the
ceiling of 56%, which holds for the netlist alone.

Build targets
=============

You build and check B0 with these targets. Every target takes ``BUILD=`` like the A0 targets and works in
``$(BUILD)/b0``.

====================== ========================================================================================
Target                 What it does
====================== ========================================================================================
``b0-rtl``             copies ``rtl/`` and applies the patch without fuzz, so that a change under a hunk stops it
``b0-lint``            lints A0 and the copy with every warning on, and fails on a warning that A0 does not give
``b0-synth``           synthesizes the copy and counts its cells
``b0-bench-a0``        runs the A0 testbench on A0 and B0, as it is and with the enable held clear, and compares a
                       digest of every port at every clock edge
``b0-smoke``           directed run of the probes on the copy
``b0-edit``            puts the A0 RTL and the patched copy side by side for editing
``b0-patch``           writes the patch from the edited copy
``b0-bench``           runs the twelve runs of the B0 testbench (the A0 testbench with ``eco/b0/tb.patch``)
                       on the copy
``b0-bench-edit``      puts the A0 testbench and the patched copy side by side for editing
``b0-bench-patch``     writes the testbench patch from the edited copy
``b0-place``           runs the A0 flow on the copy through placement in the A0 floorplan, then the floorplan
                       check against the B0 ceiling of 56%
``b0-gds``             runs the A0 flow on the copy to GDS in the A0 floorplan
``b0-signoff-command`` runs the sign-off command with ``signoff/glb_b0.toml`` on the built B0
``b0-signoff-own``     runs the scan, reset and reset-crossing checks and the floorplan check on the built B0
====================== ========================================================================================

``b0-bench-a0`` passes when every run passes on A0 and, with the enable held clear, on B0 with the A0 digest, and when
every run that never sets the enable also passes on B0 as it is with the A0 digest. With this revision all twelve runs
pass with the enable clear and give the A0 digest. As it is, the A0 testbench sets the enable in its config run and in both
random runs. The config run still passes with the A0 digest: its 30 groups of misses hold every bank at the admission
reserve, so each of its probes is dropped as it leaves its queue and none reads a line. The random runs fail on B0, since the A0 testbench takes the probe reads as reads that no group asked
for. That is A0's rule, and the B0 testbench must replace it.

Test plan
=========

A B0 testbench keeps the A0 runs with the enable clear, and accepts with the enable set a read of line L + 1 for every line
L that a group accepted with the enable asked for. It covers these cases:

============================ ====================================================================== =====================
Case                         What it checks                                                         Run, phase
============================ ====================================================================== =====================
enable clear                 every A0 run gives the same ports as on A0                             ``b0-bench-a0``
next line after a miss       idle block: one read of L + 1 within the figure above, no beat for     merge, next line
                             it, and a group on L + 1 afterwards hits within 10 cycles without a
                             read
present or in flight         a miss on L with L + 1 present reads nothing more and leaves the age   merge, present or in
                             of L + 1 in its set, misses on L and L + 1 in one group read L + 1     flight
                             once, and every dropped probe returns its entry
offers in one cycle          of two offers to one queue in one cycle, the one from the              merge, offers in one
                             lower-numbered bank is taken                                           cycle
merge into a probe entry     a group on L + 1 sent while its probe read is outstanding merges and   merge, probe entry
                             is served from the fill, with one read of L + 1
queue overflow               more than four offers to one bank whose slot stays busy lose the       exhaust, queue
                             excess, and nothing leaks                                              overflow
entries near the reserve     misses that leave a bank at three free entries drop its probes, and    exhaust, reserve
                             accepted hits still return within 10 cycles (design review DR6)
invalidate                   an invalidate right behind misses with probes queued waits for them,   config, invalidate
                             and the probed lines miss after it
core reset                   probes queued and probe reads in flight at the reset, an access in     core_reset, probes
                             the first cycle after it, and the enable clear afterwards
fabric reset                 probe reads outstanding at the reset are read again under their IDs    fabric_reset, probes
error response               an error on a probe read returns nothing, and an error on a probe      axi_error, probes
                             entry that a group merged into returns that group's lanes with
                             ``res_error``
seed change                  a probe offered after a seed change goes to the bank of the new seed   config, seed change
enable changes               the enable follows the groups under traffic                            config, enable
                                                                                                    changes
line wrap                    a miss on line 2^35 - 1 probes line 0                                  config, line wrap
workload                     the A0 figures with the enable set, and the share of misses that       workload, every
                             became hits                                                            phase
============================ ====================================================================== =====================

The B0 testbench is ``eco/b0/tb.patch`` on the A0 testbench, in the same twelve runs. ``make b0-rtl`` applies it to a copy
of ``tb/`` and names the copy in ``$(BUILD)/b0/design.json``, and ``make b0-bench`` runs it on the B0 copy. The B0 phases
come after the A0 phases of their run, so that each A0 phase keeps its own stimulus.

The scoreboard allows one rule more than in A0. A read of line L + 1 is accepted for every line L of a group accepted with
the enable set, except the lines that the testbench knows to be present, and its ID may name the bank of L + 1 under the
seed in force at the group's acceptance or under any seed accepted while the group is in flight. Every other read that no
group asked for is still an error, and a core reset drops these lines as it drops the lines that groups asked for. While
the enable is set, the stimulus leaves out lines of set 63, whose next line would fall into the sets of the working set and
evict a line that must hit.

The workload run sets the enable after it has made its working set resident and prints the A0 figures in their form, with
``FIGURE prefetch_hit_share``, the share of the lines asked for a first time that a probe had already read and returned.

Revision B1
===========

B1 is the stepping of B0 for release 1.3. The accelerator's system translates addresses in 4 KB pages of 128 lines, and
the read that B0 issues for the first line of the next page after a miss on the last line of a page asks for a page that
no program touched. If that page is not mapped, the read returns an error response and can raise a translation fault in
the system. B1 therefore offers no probe for a line in another page than the demand miss that offered it:

* A demand miss on a line whose bits 6 to 0 are all ones offers nothing. This includes line 2^35 - 1, whose next line
  is line 0.
* Every other demand miss offers line + 1 as in B0, and the probe queues, claims, probe entries, invalidate and resets
  behave as in B0.

Demand misses and everything else at the ports are those of B0. With the enable clear B1 is therefore A0 cycle for
cycle, as B0 is.

Metal-only change
-----------------

B1 starts from the routed B0 of release 1.2 and keeps its base layers, so the outline, pins, pin order, macros, cells and
cell places are those of B0. The logic that B1 adds is made from the spare cells already placed beside each bank (section
Spare cells), and no register is added. B1's RTL is ``eco/b1/rtl.patch``, which the build applies after the B0 patch to
a copy of ``rtl/``. It changes one module:

============ ================= ===================================== =================================================
Module       Signal            B0                                    B1
============ ================= ===================================== =================================================
``glb_bank`` ``c_page_end``    none                                  ``&c_line[6:0]``, the stage C line is the last of
                                                                     its page
``glb_bank`` ``offer_valid``   data input ``demand_miss &            ``demand_miss & c_prefetch & ~c_page_end``
                               c_prefetch``
============ ================= ===================================== =================================================

Each of the four banks (``u_bank0`` to ``u_bank3``) has its own ``offer_valid`` flop, so the change is made four
times, each time from the seven ``c_line`` flops of stage C of that bank to the data input of its ``offer_valid``. In the
synthesized B0 these flops have an inverted output alone, so ``~c_page_end`` is the OR of the seven outputs. With such
flops, one way that fits the mix of one bank group is three NOR2, two NAND2, one inverter and one OA21 per bank, where
the OA21 takes the old data input of ``offer_valid`` as its B input. The routed B0 was not read for this.

``make b1-cone`` lists what the synthesized B1 adds to the cone of each ``offer_valid`` against the synthesized B0:
10 to 14 gates per bank, all of them on ``c_line[6:0]`` and the final gate at the flop (run record *The page rule of B1
in the testbench*, section Netlist). The rest of that cone is the B0 logic of ``demand_miss``, which synthesis laid out
again in B1 but which is not changed.

Layout of B1
------------

B1 is laid out by a script on the final DEF of a routed B0, with no placement, clock tree or repair of its own. You run
it with ``make b1-eco``, which starts from the B0 of the same build folder, or with
``make b1-eco B1_START=<folder>/b0/glb/final/glb.def`` for the B0 of another build, whose GDS must lie beside its DEF.
The stage works in ``$(BUILD)/b1/glb`` in four steps:

1. ``flow/eco_connect.tcl`` reads the B0 DEF, times it, connects spare gates of the nearest group for each bank (the
   change of ``flow/eco_page_end.tcl``, with the spare handling of ``flow/eco_spares.tcl``) and
   writes the edited DEF and netlist into ``eco/``.
2. The edited netlist is compared with the synthesis of the B1 RTL (``make b1-synth``) with ``scan_en`` held low.
   Nothing is routed until the two are proved equal.
3. ``flow/eco_route.tcl`` reads the edited DEF in a session of its own, turns every other net into special wiring with
   the shapes it has, so that the router takes it as fixed metal, and routes the touched nets alone.
   ``flow/eco_splice.py`` copies their routes into the edited DEF, and stops if a cell, pin, supply wire or any other
   net differs from B0.
4. ``flow/eco_finish.tcl`` checks placement, grid, DRC and wiring, writes the final database, DEF, netlist and
   parasitics into ``final/``, and times both modes at both corners as the finish stage of B0 does.

``final/eco_record.txt`` is the record of the stage. It gives every spare used with its group and place, the distance
from each group to the pins of each change, the spares left in every group, the nets rerouted, the verdict of the
equivalence check, the router's violations, the count of nets outside the change whose wires moved, and the setup
slack, hold slack and wire of every net that the change loads, before and after.

The stage does not gate the data input of ``offer_valid``. That input is driven by a NOR2xp33 whose other input is the
``demand_miss`` logic from the tags, and in the first trial the wire from it to a spare group 40 to 60 um away broke the
slew limit at SS (351 ps against 320 ps, run record *Spare cells of B1 on the routed B0 of release 1.1*). Since ``c_prefetch`` loads nothing but that input, the stage clears
``c_prefetch`` on the last line of a page instead, which gives the same next state of ``offer_valid``. The flops give
``c_line`` and ``c_prefetch`` inverted, so each bank takes six gates:

============ ============ ================================== ================================================
Gate         Cell         Inputs                             Output
============ ============ ================================== ================================================
``low01``    NOR2x1       ``~c_line[0]``, ``~c_line[1]``     bits 0 and 1 set
``low23``    NOR2x1       ``~c_line[2]``, ``~c_line[3]``     bits 2 and 3 set
``any45``    OR2x2        ``~c_line[4]``, ``~c_line[5]``     bit 4 or 5 clear
``low46``    NOR2x1       ``any45``, ``~c_line[6]``          bits 4 to 6 set
``low03``    AND2x2       ``low01``, ``low23``               bits 0 to 3 set
``prefetch`` AO21x1       ``low03`` and ``low46``, or        ``~c_prefetch | c_page_end``, which replaces the
                          ``~c_prefetch``                    flop output at every input but the scan input
============ ============ ================================== ================================================

Each change takes the group with the smallest sum of distances from its centre to the pins that it connects (the
seven ``c_line`` flops, ``c_prefetch`` and the gate that ``c_prefetch`` drives), among the groups that still hold the
cells. The logic of every bank lies in the west half of the band, so bank 1 takes the ``bank0`` group and bank 3 the
``bank2`` group, which then hold two changes each.

``make b1-gds`` merges the GDS of B1 and compares it with the GDS of the B0 it started from, layer by layer
(``scripts/compare_gds_layers.py``). The change may touch M1 to M7 and V1 to V6, because every new via on a cell pin
lands on M1. Every other layer, from the wells to V0 and the cell markers, and the supply layers V7 to M9, must keep
every shape. The comparison is also run on a copy of B1 with one NAND2 moved by one site, and must fail there.
``make b1-eco-variant`` likewise runs the equivalence check on the B0 netlist, which lacks the change, and must find a
difference.

The sign-off configuration ``signoff/glb_b1.toml`` has the limits of A0 and B0, a frozen table that holds the base
layers, ports, pins, pin order and outline to the B0 DEF that ``B1_START`` names, and B1's goals. ``make
b1-signoff-own`` runs the scan, reset, reset-crossing, SLVT share, constraint, reset path, path group, reset timing and
scan enable checks on the final B1, as ``make b0-signoff-own`` does on B0. The floorplan check is not run on B1, since B1 has no placement of its own and that check wants every spare
output open. The frozen check of sign-off holds the cells and their places instead.

``make signoff`` builds B1 after the own checks of B0: ``b1-eco``, ``b1-eco-variant``, ``b1-gds`` and ``b1-views`` on
the B0 that the same run has just rebuilt, while the sign-offs of A0 and B0 run. The sign-off of B1 starts once that
of A0 has ended, so that no more than two run at once, and ``b1-signoff-own`` and ``b1-views-check`` follow.

Test plan
---------

The B1 testbench is ``eco/b1/tb.patch`` on the B0 testbench, in the same twelve runs. Its scoreboard accepts a read of
L + 1 only for a line L that is not the last of its page, and its memory model can leave pages unmapped. A read of an
unmapped page gets an error response, is counted, and fails the run if no group asked for the line. While the enable is
set, the stimulus also draws lines of set 63 that are the last of their page, since their next line is never read.

============================ ====================================================================== =====================
Case                         What it checks                                                         Run, phase
============================ ====================================================================== =====================
page end                     for four pages whose last lines fall in the four banks, each followed  workload, page end
                             by an unmapped page: misses on lines 63 and 126 of the page probe
                             lines 64 and 127, line 127 then hits, and after an invalidate one
                             group missing on line 127 and on a line inside the page reads the
                             probe of the inner line and nothing of the unmapped page
line wrap                    a miss on line 2^35 - 1 reads nothing of line 0, and a group on line 0 config, line wrap
                             then misses and reads it
error response               the line before the error region, now in mid-page, probes a failing    axi_error, probes
                             line of its own page
page ends in traffic         no read of a line after the last line of a page in any run             every run
B0 behaviour elsewhere       every run of the B0 testbench without a miss at a page end gives the   ``b1-bench-b0``
                             ports of B0, cycle for cycle
workload                     the figures of B0, with ``FIGURE unmapped_reads``                      workload
============================ ====================================================================== =====================

The workload run prints ``FIGURE unmapped_reads``, which sign-off takes as ``bench_unmapped_reads``. B1's goals are that
figure at 0 and ``bench_prefetch_hit_share`` at 0.01 or more, as for B0.

``make b1-bench-b0`` runs the B0 testbench on B0 and on B1 with the port digest of ``b0-bench-a0`` and a watch of the index
port, which follows the base and the enable and counts the lanes on the last line of a page in groups accepted with the
enable set. A run with no such lane must pass on B1 with the digest of B0. A run with one is shown and not judged,
because the B0 testbench expects the probe that B1 leaves out.

Build targets
-------------

Every B1 target takes ``BUILD=`` like the others and works in ``$(BUILD)/b1``.

====================== ========================================================================================
Target                 What it does
====================== ========================================================================================
``b1-rtl``             copies ``rtl/`` and applies the B0 and the B1 patch without fuzz, and the same to ``tb/``
``b1-lint``            lints B0 and B1 with every warning on, and fails on a warning that B0 does not give
``b1-synth``           synthesizes the copy and counts its cells
``b1-cone``            lists the gates that the synthesized B1 adds to the cone of each ``offer_valid``
``b1-bench``           runs the twelve runs of the B1 testbench on B1
``b1-bench-on-b0``     runs the B1 testbench on B0, which must fail it
``b1-bench-b0``        runs the B0 testbench on B0 and B1 and compares their ports where no page end is missed
``b1-smoke``           runs the directed probe run of B0 on B1
``b1-function``        writes a sign-off configuration of B1's design and bench and runs those checks
``b1-edit``            puts the B0 and the B1 RTL side by side for editing, and ``b1-patch`` writes the patch
``b1-bench-edit``      does the same for the testbench, and ``b1-bench-patch`` writes its patch
``b1-eco``             lays out B1 as a metal-only ECO on the routed B0 that ``B1_START`` names, with its record
``b1-eco-variant``     runs the equivalence check of the ECO on the B0 netlist, which must fail it
``b1-gds``             merges the GDS of B1 and compares its shapes with B0 layer by layer
``b1-views``           writes the hand-off views of the final B1
``b1-views-check``     reads the views back and times each model against the routed B1, in both modes at SS, FF and TT
``b1-signoff-command`` runs the sign-off command with ``signoff/glb_b1.toml`` on the built B1
``b1-signoff-own``     runs the project's own checks on the built B1
====================== ========================================================================================

Figures
-------

All from the runs of the run record *The page rule of B1 in the testbench*:

============================================ ============== ==============
Figure                                       B0             B1
============================================ ============== ==============
``unmapped_reads``, B1 testbench             4              0
``prefetch_hit_share``                       0.023          0.024
``hit_groups_per_cycle``                     1.000          1.000
``fills_per_fabric_cycle``                   1.000          1.000
``max_hit_latency_cycles``                   9              9
runs of the B1 testbench that pass           8 of 12        12 of 12
logic cells, synthesis                       55,671         55,853
============================================ ============== ==============

The B0 column of the first and second-last rows is B0 under the B1 testbench, and the other B0 figures come from the B0
testbench on B0. The synthesized cell counts differ by more than the change, because synthesis lays out the ``demand_miss``
logic afresh. What counts for B1 is the number of spare cells used, which the layout of B1 gives.
