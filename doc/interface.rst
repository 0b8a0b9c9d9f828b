=======================
Quartzite-GLB Interface
=======================

This document gives what you can observe at the ports of ``glb``, which is enough to build a testbench or a reference
model from. You send groups of eight element indices on the index port, and the block returns the FP32 elements that they
name on the result port, reading missing lines from memory over its AXI4 read manager. How the block is built is given in
*Quartzite-GLB Specification*.

Lane n of every 256-bit bus is bits 32n+31 to 32n. A transfer takes place at a rising edge of the port's clock at which
both valid and ready are high. A source holds valid high and its payload unchanged until the transfer, except where a reset
intervenes (see Resets).

Ports
=====

================== ===== ===== ============== ================================================================
Port               Dir   Width Clock          Meaning
================== ===== ===== ============== ================================================================
``core_clk``       in    1                    core clock, at most 1.0 GHz
``fabric_clk``     in    1                    fabric clock, at most 750 MHz, asynchronous to ``core_clk`` at any ratio
``core_rst_n``     in    1                    core reset, active low, taken at a ``core_clk`` edge (see Resets)
``fabric_rst_n``   in    1                    fabric reset, active low, taken at a ``fabric_clk`` edge (see Resets)
``test_mode``      in    1                    1 in scan test, 0 in operation
``scan_en``        in    1                    scan shift enable
``scan_in``        in    16                   scan chain inputs
``scan_out``       out   16                   scan chain outputs
``idx_valid``      in    1     ``core_clk``   index port valid
``idx_ready``      out   1     ``core_clk``   index port ready
``idx_type``       in    1     ``core_clk``   0 for a lookup group, 1 for a configuration packet
``idx_tag``        in    6     ``core_clk``   group tag, ignored for a configuration packet
``idx_index``      in    256   ``core_clk``   eight unsigned 32-bit element indices, or a command and operand
``res_valid``      out   1     ``core_clk``   result port valid
``res_ready``      in    1     ``core_clk``   result port ready
``res_tag``        out   6     ``core_clk``   group tag of the beat
``res_mask``       out   8     ``core_clk``   lanes carried by the beat
``res_data``       out   256   ``core_clk``   eight 32-bit elements
``res_error``      out   1     ``core_clk``   the beat's elements come from a read with an error response
``m_axi_arvalid``  out   1     ``fabric_clk`` read address valid
``m_axi_arready``  in    1     ``fabric_clk`` read address ready
``m_axi_arid``     out   6     ``fabric_clk`` read ID
``m_axi_araddr``   out   40    ``fabric_clk`` byte address of the line
``m_axi_arlen``    out   8     ``fabric_clk`` burst length, always 0
``m_axi_arsize``   out   3     ``fabric_clk`` beat size, always 3'b101 (32 bytes)
``m_axi_arburst``  out   2     ``fabric_clk`` burst type, always 2'b01 (INCR)
``m_axi_rvalid``   in    1     ``fabric_clk`` read data valid
``m_axi_rready``   out   1     ``fabric_clk`` read data ready
``m_axi_rid``      in    6     ``fabric_clk`` read ID of the beat
``m_axi_rdata``    in    256   ``fabric_clk`` the line
``m_axi_rresp``    in    2     ``fabric_clk`` read response
``m_axi_rlast``    in    1     ``fabric_clk`` last beat, not used
================== ===== ===== ============== ================================================================

Every output is driven from flops and never depends combinationally on an input, the reset ports included.

Index port
==========

Lookup groups
-------------

A lookup group (``idx_type`` = 0) has all eight lanes valid. Each lane of an accepted group is returned once, in some
beat on the result port. The block accepts at most one group or packet per ``core_clk`` cycle.

You must not reuse a tag until all eight lanes of the earlier group with that tag have been returned. If you do, each lane
is still returned once, but you cannot tell which group a beat belongs to.

Configuration packets
---------------------

A configuration packet (``idx_type`` = 1) carries a command in bits 1 to 0 of lane 0 and an operand in lanes 1 and 2. All
other bits, ``idx_tag`` and lanes 3 to 7 are ignored. A packet produces no result beat.

======= ==================== =============================================================== ==============
Command Name                 Operand                                                         Reset value
======= ==================== =============================================================== ==============
0       set base             base[39:0] = {lane 2 bits 7 to 0, lane 1}, bits 4 to 0 ignored   0
1       set hash seed        seed[31:0] = lane 1                                             0
2       set prefetch enable  prefetch enable = lane 1 bit 0, stored, no effect in A0         0
3       invalidate all       none
======= ==================== =============================================================== ==============

A packet takes effect for every group accepted after it and for none accepted before it. An invalidate clears all lines
from the cache (see Requests that meet). The block does not observe writes to memory, so you must send an invalidate
after the memory changes and before the first group that must see the new contents.

Addresses and banks
===================

Each lane's element address, line, word, set and tag are:

=========== ===========================================================================
Field       Value
=========== ===========================================================================
address     (base with bits 4 to 0 cleared + 4 x index) modulo 2^40, index unsigned
line        address[39:5], 35 bits
word        address[4:2], which equals index[2:0]
set         line[5:0]
tag         line[34:6], 29 bits
=========== ===========================================================================

Two lanes share a line exactly when their indices agree in bits 31 to 3.

The bank is an XOR fold of the line and the seed in 2-bit slices. With x = line XOR {3'b000, seed}, 35 bits:

    bank = x[1:0] ^ x[3:2] ^ x[5:4] ^ ... ^ x[33:32] ^ {1'b0, x[34]}

Four consecutive aligned lines (line[1:0] from 0 to 3, all other bits equal) therefore fall in four different banks.

Result port
===========

A beat carries lanes of one group only, and its mask is never zero. The masks of the beats of one group are disjoint and
together cover all eight lanes. The element of lane i is in ``res_data`` lane i. Lanes outside ``res_mask`` carry zero. While
``res_valid`` is low, ``res_tag``, ``res_mask``, ``res_data`` and ``res_error`` are zero.

Lanes of one group on one line always arrive together in one beat. A group may take several beats. Beats of different
groups may interleave, and groups may complete in any order.

Memory port
===========

The block issues single-beat reads of one 32-byte line.

=================== =============================================================================================
Field               Rule
=================== =============================================================================================
``m_axi_araddr``    {line, 5'b00000}
``m_axi_arid``      {bank[1:0], entry[3:0]}, the in-flight entry that waits for the line
``m_axi_arlen``     0
``m_axi_arsize``    3'b101
``m_axi_arburst``   2'b01
``m_axi_rid``       must equal the ``m_axi_arid`` of the read that it answers
``m_axi_rdata``     word w of the line is ``m_axi_rdata`` lane w (little endian)
``m_axi_rresp``     bit 1 set (SLVERR or DECERR) is an error, bit 0 is ignored
``m_axi_rlast``     ignored, because every read is one beat
=================== =============================================================================================

While ``m_axi_arvalid`` is low, every ``m_axi_ar*`` field is zero. A read ID is never outstanding twice. At most
4 x ``INFLIGHT_PER_BANK`` reads (44 at the value of 11) are outstanding at once. The memory must return exactly one
beat for each read. Beats for different IDs may come in any order. ``m_axi_rready`` may stay low while the block has no
room for a beat.

The order of the reads is free. The same address can be read twice, for example after a line is evicted while its
waiting lanes are still being served, or after a seed change.

Error responses
===============

When the R beat of a read has ``m_axi_rresp[1]`` set, all lanes that wait for that read are returned in beats with
``res_error`` set. The data of those lanes are the words of the returned ``m_axi_rdata`` and must not be used. The line is not installed, so
a later lookup of it misses and reads it again. A beat with ``res_error`` set carries lanes of the failed line only, and
a beat of a hit never has ``res_error`` set. One group can therefore receive both kinds of beat.

Latency and throughput
======================

A lane that hits is transferred at edge 9, where edge 0 is the edge that accepted its group, when:

* no two different lines of the group fall in one bank,
* at no edge from edge -2 on does an earlier group or packet wait at the allocator (for a replay, a credit or an
  invalidate),
* no earlier beat waits in the result queue, and ``res_ready`` is high at edge 9.

The second condition reaches back to edge -2 because ``idx_ready`` for edge 0 is decided in the cycle before edge -1,
and the block checks its credits for the group only while no earlier group waits at the allocator. The requirement is at
most 10 cycles. Fills and walk beats delay no group that meets these conditions. A miss has no bound. With the memory
answering in 12 fabric cycles and no contention it returns after about 40 core cycles.

The workload run of the testbench measures these figures.

===================================== =========================================================================== ======
Figure                                Condition                                                                   Bound
===================================== =========================================================================== ======
``hit_groups_per_cycle``              groups accepted per core cycle over at least 1,000 cycles of conflict-free  >= 1.0
                                      hits, with ``res_ready`` high
``fills_per_fabric_cycle``            R beats accepted per fabric cycle over at least 1,000 fabric cycles, with   >= 1.0
                                      the memory offering a beat every cycle at a latency of 12 fabric cycles and
                                      every lane missing on its own line
``fills_four_lines_per_fabric_cycle`` as ``fills_per_fabric_cycle``, but with every group missing on four new      >= 1.0
                                      lines, one in each bank with two lanes on each line, offered back to back
``max_hit_latency_cycles``            accepting edge to transfer edge of every hit of a conflict-free group, over <= 10
                                      the hit phase and the mixed phase of hits and misses, with ``res_ready``
                                      high
===================================== =========================================================================== ======

The other rates are limits, not goals:

* A group whose busiest bank holds k different lines takes k cycles of the allocator.
* Records of misses, new or merged, are written one per core cycle, so groups that miss on many lines are taken at about one
  line per cycle. The append queues absorb bursts of 8 records per bank.
* The walk returns one record, which is one beat, per core cycle, in cycles without a hit beat.
* At most one line is installed per core cycle.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 25 60 15

   * - Case
     - Outcome
     - Testbench run
   * - Lanes of one group on one line
     - They are merged into one lookup and return in one beat.
     - conflict
   * - Lanes of one group on different lines of one bank
     - The line of the lowest-numbered waiting lane is looked up first, and each further line takes one more cycle. The
       order of the resulting beats is free.
     - conflict
   * - The same line, absent, in consecutive groups or while its read is outstanding
     - The later lookup merges into the entry of the earlier one. One read is issued, and both groups are served from it,
       in an order that is free.
     - merge
   * - A hit under a fill of its set
     - A lookup that read the tags before the install edge sees the old contents. It hits a line that is still there, or it
       misses the new line and merges into its entry. A lookup after the install edge sees the new line. Each lane gets
       the data of its line.
     - merge, random
   * - A miss after an install
     - Once an entry has installed its line, a miss on that line (evicted again, or never installed after an error)
       allocates a new entry and issues a new read of the same address. It does not join the earlier chain.
     - merge
   * - In-flight entries, append-queue slots or link records running short
     - ``idx_ready`` falls before they run out, so that the groups already accepted are issued without waiting. A group
       accepted while an earlier group waited at the allocator can still find them used up. Its lanes for that bank then
       wait at the allocator while its lanes for other banks are issued, and ``idx_ready`` falls once the input buffer is
       full. No lane is lost.
     - exhaust
   * - A returning line and lookups for its bank
     - The line takes a cycle in which nothing is issued to its bank. While lines wait for such a cycle, ``idx_ready``
       is held low for about one cycle per waiting line, in consecutive cycles if needed. A cycle in which you offer no
       group serves as well, and so does each configuration packet. An accepted group is held one cycle longer only
       when it waits behind a group that is being replayed, which the latency rule excludes.
     - workload, conflict
   * - A walk beat and hit beats for the result port
     - Hit beats go first. The walk beat takes a cycle without a hit beat. ``idx_ready`` is held low in the same way for
       each beat still to come from the chain under walk and from the chain that will be walked next. One such cycle
       serves one line and one walk beat.
     - walk_stream
   * - Result backpressure
     - Beats wait in a 16-entry result queue. ``idx_ready`` falls before its slots run out. When no slot is free, no
       lookup is issued and the walk stops. No beat is lost.
     - backpressure
   * - A configuration packet and lookups
     - It applies to all groups accepted after it. A change of base or seed keeps the cached lines, because they are held
       by line address. After a seed change a line may also be fetched into a second bank, with correct data.
     - config
   * - An invalidate and lookups
     - The packet waits until every group accepted before it has been looked up and every outstanding read has been
       installed and walked. The tags are then cleared in 64 cycles. Groups accepted after it find nothing cached before
       it. Beats of earlier groups may still leave the result port after the clear.
     - config
   * - Responses to different IDs
     - Any order is accepted.
     - random
   * - A tag reused too early
     - Not allowed (see Lookup groups).
     -
   * - An error response
     - See Error responses.
     - axi_error
   * - A reset of one domain alone
     - See Resets.
     - core_reset, fabric_reset

Resets
======

The bounds below hold at the rated frequencies. With slower clocks, take each latest bound, and each time that you
must keep to, as a time at the rated frequencies and multiply it by the larger of the two ratios of actual to rated
period. The earliest bounds, and the four edges before the first read issued again, are then free.

Each reset port sets the two stage flops of its own domain's reset synchronizer at once, without a clock, and sets no
other flop. The request flop of the synchronizer takes the reset from the second stage at the first rising edge of the
domain's clock at which it sees it (the request edge), and the reset root follows at the next edge, which is the
assertion edge of the reset. A port that falls at least 500 ps (the reset setup time) before a rising edge at the clock
pin is taken by the request at that edge, and one that falls later is taken at that edge or the next. A port that falls
within the reset hold time after an edge can still be taken at that edge (see Reset timing). In a simulation of the RTL,
which has no delays, a port that falls at any time before an edge is taken at that edge, and the assertion edge is the
next one.

A pulse of at least two cycles of the port's own clock (2.0 ns on ``core_rst_n``, 2.667 ns on ``fabric_rst_n``) is
always seen. A shorter pulse, down to a runt, is either taken as a full reset or has no effect at all, and it never
leaves a domain in reset. Only ``core_rst_n`` may carry such pulses. The memory side of the
AXI port is reset by the same ``fabric_rst_n`` and need not act on a pulse shorter than the minimum, so the two sides
could disagree on one. You must therefore drive ``fabric_rst_n`` without runts and hold it low for at least 2.667 ns. The end of a reset is the rise of its port. The domain leaves the reset some cycles
later, once the reset has passed to the other domain and back, and the bounds below count from the rise of the port.
Whatever the width of the pulse, both domains have left the reset by 20 ns after the port rises, except for a reset that
arrives during the release of the last one (see A reset again during the release).

Both clocks must run while a reset port is low and for 20 ns after it rises, because the domain that was
reset leaves the reset only once its copy has passed through the other domain and back. A domain whose own clock is
stopped takes no reset: its flops, its handshake outputs among them, keep their values until its clock runs again, and
the reset is then seen at its first edge if the port is still low. A pulse that ends while the domain's clock is stopped
is still held by the synchronizer's flops, which the port sets without a clock, and is seen at the first edge. While the
other clock is stopped, a domain that was reset stays in the reset, with its handshake outputs low, until that clock has
run for the bound.

A transfer at the request edge completes as usual, and so does a transfer at the assertion edge. The handshake
outputs of the domain are low from just after the assertion edge until the domain leaves the reset, so no later
transfer completes in between. An output that is valid at the assertion edge
without a transfer is withdrawn, which is the one exception to the holding rule above.

====================================== ================================================ =================================================
Port and reset                         Transfer at the assertion edge                   After the assertion edge
====================================== ================================================ =================================================
index port, ``core_rst_n``             The group or packet is taken and discarded. No   ``idx_ready`` is low until after the release
                                       lane of it is ever returned.                     (see Core reset alone).
result port, ``core_rst_n``            The beat is delivered as it stands and its       ``res_valid`` is low, and no further lane of the
                                       lanes count as returned.                         groups in flight is returned.
AXI read address, ``fabric_rst_n``     The block counts the read as issued, but the     ``m_axi_arvalid`` is low.
                                       memory side, already in reset, may ignore it.
                                       The read is abandoned with every outstanding
                                       read and issued again after the release.
AXI read data, ``fabric_rst_n``        The beat is taken and lost, like the beats still ``m_axi_rready`` is low.
                                       in the FIFOs.
====================================== ================================================ =================================================

The handshake outputs fall just after the assertion edge and not when the port falls, because no reset port reaches
an output without passing a flop. ``m_axi_arvalid`` can therefore stay high while the AXI link is already in reset, up to
just after the third ``fabric_clk`` edge after ``fabric_rst_n`` falls, where AXI4 expects ARVALID low. This deviation is
deliberate, since a gate straight from the port would give the chip top a path from the reset pin to an output. The
memory side is reset by the same ``fabric_rst_n`` and must ignore the AR channel while that reset is asserted. No data
is lost either way, because both sides drop every outstanding read.

At power-on you assert both resets, and they may be released in any order. The outputs of each domain are undefined
until its assertion edge. Both resets together discard all traffic and all outstanding reads. With ``test_mode`` high
the reset ports bypass their synchronizers. Each is then a data input of its own domain's root and of the second flop
of its copy in the other domain, so it is seen at the next edge of each clock, with the setup and hold times of Reset
timing.

Reset timing
------------

The reset setup time is the 500 ps that ``glb_views_resets.sdc`` leaves to the top, and the rest of the 1 ns bound of
*Quartzite-GLB Specification*, section Clocks and resets, is the block's own. The flops that take a port need less: the
delay from the port to their D input plus their setup time, less the clock latency there, is below zero in function
mode and at most 44.8 ps in test mode. The hold time is the time after an edge at the clock pin during which a falling
port can still be taken at that edge. It is the clock latency at the flop that takes the port, plus its hold time, less
the shortest delay from the port to it. In function mode that flop is the request, which the port reaches through the
set pins of the stage flops. ``make reset-timing`` finds the flops by tracing each port, gives both times for each,
and fails when a setup time in function mode exceeds 500 ps. On the routed layouts of release 1.2 the hold times are:

================ ======== ====================================== ======== ======== ======== ========
Port             Mode     Flop                                   A0 at SS A0 at FF B0 at SS B0 at FF
================ ======== ====================================== ======== ======== ======== ========
``core_rst_n``   function core request                           100.6 ps 77.5 ps  100.0 ps 75.8 ps
``fabric_rst_n`` function fabric request                         69.1 ps  58.2 ps  81.8 ps  69.4 ps
``core_rst_n``   test     core reset root                        123.4 ps 86.6 ps  94.0 ps  73.6 ps
``core_rst_n``   test     last flop of its copy (``fabric_clk``) 19.7 ps  34.5 ps  114.2 ps 79.7 ps
``fabric_rst_n`` test     fabric reset root                      29.2 ps  37.4 ps  103.3 ps 72.8 ps
``fabric_rst_n`` test     last flop of its copy (``core_clk``)   77.5 ps  64.8 ps  148.1 ps 99.2 ps
================ ======== ====================================== ======== ======== ======== ========

The figures were timed with the clocks propagated from their ports, the extracted parasitics and no derate or
uncertainty (``make reset-timing`` in the release run, run record *Sign-off of release 1.2*). In function mode no copy
takes the port as data, so a copy has no hold time there. In test mode the shift constraints time each port against a
budget of 400 ps on both clocks, with its hold checked.

A reset launched from a flop on the same clock is seen at the next edge when its clock-to-output delay, less the skew
by which the block's clock arrives later than the source's, exceeds the hold time. Otherwise it can be seen at the
launching edge or the next, which the rules above allow.

Core reset alone
----------------

* ``idx_ready`` and ``res_valid`` are low from just after the assertion edge. Inputs on the index port are ignored.
* The groups in flight, a group taken at the assertion edge among them, are discarded, and their lanes that have not
  been transferred are not returned. The cache is emptied, and base, seed and prefetch enable return to 0.
* After ``core_rst_n`` rises the tags are cleared, and ``idx_ready`` is high within 83 ``core_clk`` cycles of the rise
  (78 when no synchronizer flop settles late, as in simulation). A
  group offered from the first cycle after the rise waits with its valid high and is accepted at the first edge at
  which ``idx_ready`` is high, and served normally.
* The AXI port keeps running. An address that is on ``m_axi_ar*`` when the reset is asserted stays valid until it is
  accepted. Up to the fifth ``fabric_clk`` edge after ``core_rst_n`` falls (the third when the port falls at least 500 ps before a
  ``core_clk`` edge and no synchronizer flop settles late), ``m_axi_arvalid`` can still rise for a read that the core
  requested before the reset. The beats of all these reads are accepted and discarded. No further read is
  issued until all of them have returned.

Fabric reset alone
------------------

* ``m_axi_arvalid`` and ``m_axi_rready`` are low from just after the assertion edge.
* Outstanding reads are abandoned, and beats not yet taken into the core are lost, a beat taken at the assertion edge
  among them. You must reset the memory side with the same ``fabric_rst_n`` and have it act on every pulse of the
  minimum width, so that no beat of a read issued before the reset arrives after it.
* Groups in flight are not lost. Hits go on, and each lane is still returned once. Each read whose beat was lost is issued
  again after the release, with the same address and ID. Hits go on while ``idx_ready`` is high. Misses keep
  their entries until their reads have been answered after the release, so ``idx_ready`` falls once a bank has fewer than three free
  entries and no group is being replayed, and rises again after the release.
* Counting the ``fabric_clk`` edges after ``fabric_rst_n`` rises, ``m_axi_rready`` rises with the fabric root, after
  edge 6 at the earliest and edge 10 at the latest (14 when synchronizer flops settle late), so a beat can be taken
  from edge 11 on at the latest (edge 15). The first read issued again is offered on ``m_axi_arvalid`` four edges after ``m_axi_rready`` rises.

A reset again during the release
--------------------------------

In A0, B0 and B1, a reset that arrives after the request of the last reset has fallen, but before that request's
returned copy has fallen, is mishandled. The domain leaves the reset for one cycle within what is one reset, its
handshake outputs can rise in that cycle, and a short second pulse on ``core_rst_n`` can be missed by the other domain
(*Quartzite-GLB Steppings A1 and B2*, section Erratum of A0, B0 and B1). With these revisions you must not assert a reset
port again until 20 ns after it rose.

A1 and B2 take such a reset in full. The domain stays in the reset from its first assertion edge until the last
handshake is over, so its handshake outputs stay low throughout and every pulse of any width reaches the other domain.
The copy in the other domain falls and rises again, at least three ``fabric_clk`` edges (copy of ``core_rst_n``) or four
``core_clk`` edges (copy of ``fabric_rst_n``) apart, and that domain's FIFO halves are reset twice. The release then
waits for the last handshake to return, so the bounds above are longer when, and only when, a reset arrives during
the release of the last one:

* Both domains have left the reset by 27 ns after the port rises, so both clocks must run for 27 ns after it.
* After a core reset, ``idx_ready`` is high by ``core_clk`` edge 82 after the rise (91 when synchronizer flops settle
  late).
* After a fabric reset, ``m_axi_rready`` rises after ``fabric_clk`` edge 13 at the latest (19 when synchronizer flops
  settle late).

At power-on, hold both resets of A1 and B2 low for at least 20 ns with both clocks running. The outputs of each domain
are undefined until then, since the handshake's flops have no reset.
