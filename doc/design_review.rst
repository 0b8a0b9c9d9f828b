===========================
Quartzite-GLB Design Review
===========================

The plan of the block was reviewed before any design work by engineers who had no part in it and saw only the
requirements and the plan. They worked concrete cases through it and reported each fault with the case that fails. Every
fault below has been fixed in the design that *Quartzite-GLB Specification*, *Quartzite-GLB Interface* and
*Quartzite-GLB Microarchitecture* describe, and each one names the run or check that must show the fix.
A later change to the architecture is reviewed the same way and adds rows here. The holes sized to the waiting installs
and walk beats and the admission check at the index port, which replaced the first fix of DR1, are such a change and have
not had that review yet.

The status of each row gives the result of the run or check that covers it. The testbench runs are those of the design
and bench checks of sign-off at commit 55d65a0, and the protocol models are those of ``make model``. A row stays planned
while its run has not been made.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR1
     - With a hit accepted every cycle, a fill that needs its bank slot or a walk beat that needs the result port pushes
       every later hit to edge 10, then 11, although no group has a bank conflict. A stream of hits alone does not show it.
     - high
     - The input stage makes holes, cycles in which no group enters, until every install that waits for a slot and
       every walk beat that is due has one, in consecutive cycles if needed. One hole serves an install and a walk beat. Accepted groups are not delayed, and hits do not
       queue behind walk beats. ``idx_ready`` also falls before a credit can run out, so an accepted group does not wait
       at the allocator unless an earlier group was being replayed.
     - ``+test=workload`` (``max_hit_latency_cycles`` over the mixed phase), ``+test=walk_stream``
     - pass: ``max_hit_latency_cycles`` 9, ``walk_stream`` passes
   * - DR2
     - Three lines in one set. A fill installs M1, a hit ages it, a second fill replaces it, and a later lookup of M1
       misses, finds M1's entry still valid and merges after its chain has been walked. The record leaks and the group
       never completes, or gets another line.
     - high
     - The entry is marked filled at its install edge, also for an error fill, and the stage C search skips filled
       entries. The walk starts when the entry is filled and no append is pending. A lookup that read the tags before
       the install has passed stage C by then.
     - pipeline model under ``make model`` with three lines in one set, ``+test=merge``
     - pass: the model passes and its variant without the skip fails, ``merge`` passes
   * - DR3
     - An entry is held about 28 core cycles, so one fill per fabric cycle keeps about 21 entries busy. Choosing
       ``INFLIGHT_PER_BANK`` by size alone could pick 6 (88% busy), and a single fill buffer caps fills at 0.33 per fabric
       cycle.
     - high
     - The round trip is derived, with a floor of 8 entries per bank. ``FILL_BUFFERS`` is 8, from the time a line is
       held, and the buffers are counted in the size estimate. Counted from the RTL, an entry is held about 36 cycles,
       which keeps the floor at 8.
     - ``+test=workload`` (``fills_per_fabric_cycle``) at the chosen value, run record of the first synthesis
     - pass: ``fills_per_fabric_cycle`` 1.000 at 8, run record *Sizing of the in-flight entries*
   * - DR4
     - A reset of one domain resets only its own half of each FIFO. The Gray pointers fall out of step, stale beats are
       popped under reused IDs and reads that nobody waits for are issued.
     - high
     - Each reset is synchronized into both domains. Both halves of both FIFOs are reset by the OR of the resets, and
       neither side pushes or pops while either is asserted. The outstanding-read count is reset by the fabric reset
       alone, and an entry counts as filled only once its beat has been popped.
     - ``+test=core_reset``, ``+test=fabric_reset``, each in mid-traffic with reads outstanding and beats in the FIFOs,
       with an access in the first cycle after the reset
     - pass: both runs
   * - DR5
     - With synchronous resets a transfer completes at the first edge of a reset, ``m_axi_arvalid`` stays high into a
       fabric reset, and flops behind clock gates never see the reset, so entries stay busy while the credits say free.
     - high
     - The handshake outputs are gated with the synchronized reset, which falls asynchronously. Every clock gate is
       forced on while its domain is in reset.
     - ``+test=core_reset`` and ``+test=fabric_reset`` with the reset asserted during a transfer, the four-state reset
       simulation, the gate-level runs from an all-ones start
     - Both runs pass. The four-state simulation passed at 90e7b01 (run record *Scan shift and reset checks of the A0
       netlists*). Gate-level runs planned.
   * - DR6
     - In B0 a probe takes the last free entry of a bank outside the credit count. A demand miss already issued against
       that credit finds no entry at stage C and loses its lanes.
     - high
     - The probe takes a credit from the same counter and is dropped when none is free. A0 builds the counter with a
       second decrement input tied off.
     - ``+test=exhaust`` on B0 with probes raised while entries are nearly used up, pipeline model extended with the probe
     - planned
   * - DR7
     - An invalidate right after a group with eight lines in one bank starts clearing while that group still reads tags.
       A group accepted before the invalidate then misses, and the clear and the group's LRU writes collide on the one
       write port.
     - medium
     - The invalidate waits until the lookup path is empty: replay mask, stages T to D, append queues, in-flight entries
       and, in B0, pending probes.
     - ``+test=config`` with an invalidate right after such a group and under miss traffic
     - pass
   * - DR8
     - An error response returns undefined read data to the waiting lanes as ordinary elements, and the result port
       cannot mark them. The pins are frozen at A0.
     - medium
     - ``res_error`` is added to the result port and set on every beat served from an error fill. The line is not
       installed.
     - ``+test=axi_error``
     - pass
   * - DR9
     - The size limit was called a ceiling at twice the estimate, and a B0 bound of 56% on the utilization that sign-off
       reports would fail on the routed layout's tree, repair and hold buffers although the netlist meets it.
     - medium
     - The size limit is set at twice the estimate, and the estimate is tracked by the project's logic-cell count. The
       52% and 56% figures are measured on the netlist handed to placement, and sign-off's utilization is reported
       without a bound.
     - the floorplan check script in CI on the placed design, cell count in the run record of the first synthesis
     - pass: floorplan check on the placement of run record *First placements of the A0 netlist*, cell count in
       *Sizing of the in-flight entries*
