===============================
Quartzite-GLB Microarchitecture
===============================

The block is built as a chain of units that follow the lookup pipeline from the index port in the west to the result port
in the east, with the miss path (in-flight entries, link records, fills and the chain walk) beside the banks and the AXI
manager across the clock boundary. This document gives the units, the signals and credits between them, and what each
stage does. The rules seen at the ports are in *Quartzite-GLB Interface*, and the sizes and their derivations in
*Quartzite-GLB Specification*.

Units
=====

Every unit runs on ``core_clk`` except ``glb_axi_fabric`` and the fabric halves of ``glb_async_fifo``, which run on
``fabric_clk``. Each module is in a file of its own name under ``rtl/``.

======================= ======= ================================================================================
Module                  Stage   Work
======================= ======= ================================================================================
``glb``                         top level, ports, instances and wiring only
``glb_pkg``                     parameters
``glb_resets``                  each reset in its own domain, its copy in the other one, and the copy's return
``glb_input``           I       two-entry skid buffer, ``idx_ready`` from a flop, holes, invalidate hold
``glb_config``          A       base, seed and prefetch enable, applied in order
``glb_addr``            A       element addresses, line, word and bank of each lane, line-equality matrix
``glb_alloc``           L       lowest-lane pick per bank, merge, replay mask, credit counters, admission
``glb_bank``            T, C, D one bank: stage T register, tag macro, compare, LRU, bypass, entry search, data
``glb_inflight``        C       in-flight entries of one bank
``glb_tag_clear``               64-cycle clear of all four tag macros
``glb_link``                    free list, append queues and arbiter, link macro writes, chain heads and lengths
``glb_walk``                    chain walk, its beat register and the count of beats due
``glb_fill``                    fill buffers, R pops, install grant, install data register
``glb_miss_request``            choice of the next read among all entries, push into the AR FIFO
``glb_xbar``            X       word select in each bank and the crossbar from four banks to eight lanes
``glb_result``          Q, O    result queue, arbitration of hit and walk beats, output register
``glb_axi``                     AR FIFO, R FIFO and ``glb_axi_fabric``, stream ports to the core side
``glb_axi_fabric``              AR output register, R input, outstanding-read count, drain after a core reset
``glb_async_fifo``              flop-based FIFO with Gray pointers, 8 entries
======================= ======= ================================================================================

Macros, clock gates and synchronizers are reached only through wrappers. The floorplan finds the macros by their
instance names.

======================= ========================= ====================================================================
Wrapper                 Contains                  Instances or use
======================= ========================= ====================================================================
``glb_tag_ram``         fakeregfile_64x64         ``u_bank0.u_tag.u_macro`` to ``u_bank3.u_tag.u_macro``
``glb_data_ram``        fakeram7_64x256           ``u_bankN.u_data0.u_macro`` (way 0) and ``u_bankN.u_data1.u_macro``
``glb_link_ram``        fakeregfile_64x64         ``u_link.u_ram.u_macro``
``glb_clock_gate``      ICGx1_ASAP7_75t_L         enable ORed with the reset, SE on ``scan_en``
``glb_reset_sync``      two set, two plain        two flops set by the port and released after two edges, the request
                                                  to the other domain (raised by the second stage, held until the copy
                                                  has come back), the registered root, ``test_mode`` bypass
``glb_reset_copy``      two plain flops           two flops on the other clock that follow the request, ``test_mode``
                                                  bypass at the second
``glb_sync``            two or three flops        two for control and read pointers, three for write pointers
======================= ========================= ====================================================================

Inside the core domain the resets are active high and used synchronously. ``core_rst`` is the core reset and
``fabric_rst_core`` is the fabric reset seen in the core domain. All other reset names end in ``_rst`` as well. Each
reset is the output of a registered root, so the handshake outputs and the logic take it from a flop at a clock edge.
The root stays set until the copy of the reset in the other domain has risen, returned, and fallen again.

Stage by stage
==============

The edges are counted for a hit of a group without a bank conflict, from edge 0 at which the group is accepted.

* Edge 0. The group enters the I register in ``glb_input``. In the next cycle ``glb_addr`` computes from it.
* Edge 1. The A register in ``glb_addr`` holds the addresses, banks and equality matrix. In the next cycle ``glb_alloc``
  picks from it and from its replay mask.
* Edge 2. Each ``glb_bank`` loads its stage T register with the lookup that the allocator issued to it, or with a fill
  granted its free slot. The tag macro's read address comes straight from this register.
* Edge 3. The tag macro samples the address. In the next cycle stage C compares the ways, updates the LRU, applies the
  bypass of the previous write and searches the in-flight entries.
* Edge 4. The stage C register is loaded. The tag write (LRU on a hit, install for a fill) is issued from stage C and
  lands at this edge.
* Edge 5. The data macro samples the address of the hit way, with ``ce_in`` raised for that way only, or writes a fill line.
* Edge 6. The X register in ``glb_xbar`` holds the beat, its tag and its lane mask.
* Edge 7. The Q stage of ``glb_result`` holds the beat, in the queue or in its bypass register.
* Edge 8. The O register drives the ``res_*`` outputs. The beat is transferred at edge 9.

Issue from the allocator
------------------------

One group is issued per cycle, so the tag and the word of each lane are shared by all banks. The signals are
combinational in the cycle before edge 2 and registered by each bank at edge 2.

================== ====== =========================================================
Signal             Width  Meaning
================== ====== =========================================================
``issue_valid[b]`` 1      a lookup is issued to bank b
``issue_line[b]``  35     its line
``issue_lanes[b]`` 8      the lanes that it serves
``issue_words``    8 x 3  word of every lane, shared
``issue_tag``      6      group tag, shared
================== ====== =========================================================

Free slots and holes
--------------------

``slot_free[b]`` tells ``glb_fill`` that the allocator will not issue to bank b in this cycle. It is high when stage A
holds no lookup group, when the remaining lanes have none in bank b, or when bank b lacks a credit, and it depends on
flops only. A fill that waits to install a line of bank b is granted the bank's stage T register (``fill_grant[b]``) in a
cycle in which ``slot_free[b]`` is high. One fill is granted per cycle, the oldest waiting one whose bank has a free slot,
because the install data register is shared.

To make such cycles when lookups arrive in every cycle, ``glb_input`` makes holes. A hole is a cycle in which stage L
holds no group, so every bank has a free slot, and in which the allocator issues nothing, so the X register holds no hit
beat five cycles later. ``glb_input`` is told from flops how many installs and walk beats wait, and whether stage A kept
lanes in the previous cycle.

==================== ===== ============= ============= ====================================================
Signal               Width From          To            Meaning
==================== ===== ============= ============= ====================================================
``fill_hole_demand`` 4     ``glb_fill``  ``glb_input`` fill buffers whose install waits for a slot
``walk_hole_demand`` 4     ``glb_walk``  ``glb_input`` records of the walk in progress not yet in the beat
                                                       register, the beat register if full, and every record
                                                       of the next chain, saturated at 15
``a_held``           1     ``glb_alloc`` ``glb_input`` stage A kept lanes that it could not issue in the
                                                       previous cycle, for a bank conflict or a credit
``chain_length``     7     ``glb_link``  ``glb_walk``  records written to the chain that the walk starts next
==================== ===== ============= ============= ====================================================

A hole is counted in the cycle in which it lands, when no lookup passes from the I register to stage A and stage A frees
(``a_free``). Stage L is then empty in the next cycle. No lookup passes when the I register is empty, holds a
configuration packet, waits behind an invalidate, or holds a lookup that is kept back for the hole. A hole that lands in
cycle m leaves stage L empty in cycle m+1 and the X register empty in cycle m+6, and the install or walk beat that takes
it has left the registered demand by cycle m+3 or m+8. ``glb_input`` therefore keeps the holes that landed in the last
seven cycles, and a hole counts against ``fill_hole_demand`` for 2 cycles and against ``walk_hole_demand`` for 7. One hole
can serve both an install and a walk beat. A cycle in which a hole lands counts only while one is wanted, that is while
either demand exceeds the holes that it still counts. An empty cycle of the I register that is not wanted is not counted,
although a fill may still use it.

A group that replays keeps stage A busy, and stage A takes the next group from the I register in the cycle after the
replay ends. An empty I register during the replay therefore never reaches stage L. While a hole is wanted and
``a_held`` is high, the lookup in the I register is kept back for one cycle, so the cycle in which stage A frees becomes
the hole. That lookup, and a group in the skid register behind it, wait behind a replaying group, which the latency rule
in *Quartzite-GLB Interface*, section Latency and throughput, already excludes. A hole that was tried while stage A did
not free is tried again in the next cycle, with the same rule.

Further holes are opened at the port. The hole tried in the current cycle counts as on its way, and a further hole is
due while either demand exceeds the holes counted and the one tried. ``idx_ready`` then falls, so that the I and skid
registers empty, and the I register is left empty for one cycle once no accepted group waits in front of stage A. Such a
hole never delays an accepted group. ``idx_ready`` is low in the cycle after one in which a hole is due, unless that cycle
leaves the I register empty and no further hole is due, so holes follow each other in consecutive cycles when more are
needed.

The hold and the counts are computed from flops. Besides the occupancy of the I and skid registers, which
``idx_ready`` already followed, ``a_free`` reaches the hole logic only through the landing flag, which loads the count
register. The allocator loop therefore gains no path to ``idx_ready`` or to the I and A enables. A core reset clears the
count together with both demands.

Credits
=======

When it issues a lookup, the allocator reserves one in-flight entry and one append-queue slot of its bank, and one link
record. It also reserves one result-queue slot for each cycle in which it issues any lookup. The counters live in
``glb_alloc``, and the returns arrive as counts per cycle.

============ ===================================== =================================================================
Credit       Counts                                Returned by
============ ===================================== =================================================================
entry[b]     free entries of bank b                ``glb_bank`` at C on a hit or a merge, ``glb_inflight`` on release
append[b]    free append-queue slots of bank b     ``glb_bank`` at C on a hit, ``glb_link`` when the record is written
record       free link records (64)                ``glb_bank`` at C on a hit, up to 4 a cycle, ``glb_walk`` per record
result       free result-queue slots               ``glb_xbar`` for a cycle that produced no beat, ``glb_result`` when
                                                   a beat leaves Q
============ ===================================== =================================================================

The allocator issues to bank b only when entry[b] and append[b] are non-zero, record is at least 4 and result is at least
1, all read from flops. The walk reserves its own result-queue slot, and only while at least 2 are left, so that it never
takes the allocator's last one. The entry counter has a second decrement input, tied off in A0, for the B0 probe.

The allocator also admits groups at the index port. ``admit`` goes to ``glb_input``, which raises ``idx_ready`` at the
next edge only if ``admit`` is high. It is high when the counts left after the cycle's issues and returns are at least:

* 3 entry credits and 3 append credits in every bank,
* 12 link records,
* 5 result-queue slots.

That covers one lookup in every bank for the group that the port may accept next and for the two groups ahead of it in
stages I and A, with room for two walk beats. Credits that lookups in flight will return are not counted. The check is
waived (``admit`` high) in every cycle after one in which stage A kept lanes that it could not issue, whether for a bank
conflict or for a missing credit. The groups behind such a group are late anyway, and filling the input buffer keeps the
allocator busy. A group accepted then may wait at the allocator for a credit.

Stage C
=======

A lookup has one of three outcomes in stage C of its bank.

* Hit, a valid way with an equal tag. The lanes go on to stages D and X, the LRU is written, and the entry, append and
  record credits are returned.
* Miss that matches an in-flight entry that is not filled. The lookup merges into it. One record (group tag, lane mask,
  eight words) is appended to the entry's chain through the bank's append queue, and the unused entry credit is returned.
* Miss with no matching unfilled entry. A free entry is allocated, which the credit guarantees, with its line and the state
  WAIT_REQUEST, and the record is appended to its chain.

The search compares the line with every valid, unfilled entry of the bank. An entry allocated by the lookup one cycle
ahead is bypassed into the search. A read of a set written in the same cycle is bypassed with the written word and mask,
because the macro does not define it.

In-flight entries
=================

=============== ==================================================== =====================================================
State           Entered when                                         Left when
=============== ==================================================== =====================================================
FREE            reset, or the walk of its chain ends                 a miss allocates it at C
WAIT_REQUEST    allocated, or a fabric reset lost its read           ``glb_miss_request`` pushes the read into the AR FIFO
REQUESTED       the read is pushed, with ID {bank, entry}            ``glb_fill`` pops its R beat into a fill buffer
POPPED          the beat is in a fill buffer                         the fill reaches stage C of its bank
FILLED          install edge, also for an error response             the walk ends, returning the entry credit
=============== ==================================================== =====================================================

On ``fabric_rst_core`` every REQUESTED entry returns to WAIT_REQUEST, because its beat is lost. POPPED and FILLED entries
carry on. The stage C search skips FILLED entries, so a later miss on that line allocates a new entry.

Chains and the walk
===================

The 64 records sit in the link macro, with their free list in flops. The list gives one record a cycle at the link write
and takes one back a cycle from the walk.

============ ====== ==========================================
Field        Width  Meaning
============ ====== ==========================================
tag          6      group tag
mask         8      lanes waiting on the line
words        8 x 3  word of each lane
link         6      next record of the chain
last         1      the link is null
============ ====== ==========================================

Each bank has an append queue of ``APPEND_DEPTH`` entries holding the entry number and the record fields. A round-robin
arbiter writes one record a cycle into the link macro. A chain is a stack. The new record links to the entry's current
head and becomes the head, so an append costs a single write. ``pending[bank][entry]`` counts the records decided at C
but not yet written. It rises at C and falls at the write.

An entry is ready to walk when it is FILLED and its pending count is 0. A lookup that read the tags before the install
has always passed stage C by the install edge, so no record can be added after that and the chain is final.

The walk reads one record a cycle. The first read address is the head, and each next one is the link field of the record
just read, fed back from the link macro's read data. The record with last set ends the walk. The entry is then released
with its credit, its fill buffer is freed, and the walked records have gone back to the free list. Records are served
newest first. The next walk is chosen round robin among the fill buffers whose entries are ready, and it starts in the
cycle in which the last record of the previous walk enters the beat register, or at once when the walk is idle.

``glb_link`` also counts the records written to each chain and clears the count at release. One adder serves every
count, because one record is written a cycle. The walk reads the length of the next chain (``chain_length``), loads it
when it starts that chain, and counts it down as records enter the beat register.

A walk beat carries the record's tag and lane mask, and for each lane in the mask the word ``words[lane]`` of the fill
buffer, with ``res_error`` equal to the fill's error. It enters Q only in a cycle in which the X register holds no beat.

Fill path
=========

``glb_fill`` pops an R beat from the R FIFO whenever a fill buffer is free. The beat's ID names the bank and the entry.
The buffer holds the line from the pop until the entry's walk ends. The install waits in its buffer, and in each cycle
the oldest waiting install whose bank has a free slot is granted. Its line is loaded into the install data register at
the edge at which the fill leaves stage C, and written into the victim way's data macro at the next edge, in stage D.
The victim is an invalid way if there is one, and otherwise the way that the LRU bit names. The install writes valid and
tag into the victim way and points the LRU bit at the other way. An error fill takes its slot and marks the entry
FILLED, but writes no tag and no data.

Invalidate and tag clear
========================

An invalidate packet stays at stage A until the lookup path is empty. The replay mask must be clear, stages T, C and D
idle, the append queues empty and every in-flight entry FREE. ``glb_tag_clear`` then writes zero to sets 0 to 63 of all
four tag macros, one set a cycle with the full mask, and the packet retires. The same clear runs after a core reset, and
``idx_ready`` stays low until it ends.

Memory side
===========

``glb_miss_request`` picks one WAIT_REQUEST entry at a time over all banks and pushes its read into the AR FIFO.
``glb_axi_fabric`` holds the read in the AR output register until ``m_axi_arready``, counts the reads outstanding, and
pushes R beats into the R FIFO. Each half of each FIFO is reset by its domain's reset or the copy of the other one, and neither side
pushes or pops while either is asserted. The outstanding count is reset by the fabric reset only. After the copy of a
core reset arrives, the fabric side discards the beats of the reads still outstanding and issues nothing until the count
reaches zero. A read
that is on the AR port when a core reset arrives stays there until it is accepted, as AXI requires, and is counted with
the others.

Parameters
==========

===================== ========= ======================================================================
Parameter             Value     Meaning
===================== ========= ======================================================================
INFLIGHT_PER_BANK     11        in-flight entries per bank, the floor that the specification derives
RECORDS               64        link records shared by all banks
FILL_BUFFERS          8         lines held between the R pop and the end of the walk
RESULT_DEPTH          16        result-queue entries
APPEND_DEPTH          8         append-queue entries per bank
FIFO_DEPTH            8         entries of each asynchronous FIFO
LANES, BANKS, SETS    8, 4, 64  lanes per group, banks, sets per bank
===================== ========= ======================================================================
