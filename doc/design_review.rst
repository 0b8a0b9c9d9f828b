===========================
Quartzite-GLB Design Review
===========================

The plan of the block was reviewed before any design work by engineers who had no part in it and saw only the
requirements and the plan. They worked concrete cases through it and reported each fault with the case that fails. Every
fault below has been fixed in the design that *Quartzite-GLB Specification*, *Quartzite-GLB Interface* and
*Quartzite-GLB Microarchitecture* describe, and each one names the run or check that must show the fix.
A later change to the architecture is reviewed the same way and adds rows here. The holes sized to the waiting installs
and walk beats and the admission check at the index port, which replaced the first fix of DR1, are such a change. Its
review is in rows DR10 to DR12, and both faults that it found have been fixed. A second review of the plan, made by
reading only, gave the cases of rows DR13 to DR16. One was a fault of the design and has been fixed, and the design
already handled the other three. Each now has a directed test or check.

The status of each row gives the result of the run or check that covers it. The testbench runs of rows DR1 to DR9 are
those of the design and bench checks of sign-off at commit 55d65a0, those of rows DR10 and DR11 the design, bench,
coverage and mutant checks at commit 907e2d2, those of rows DR13 to DR16 the design, bench and coverage checks at commit
52ffe3e, and the protocol models are those of ``make model``. A row stays planned
while its run has not been made, and a fault stays open while it has no fix. The failing cases of rows DR10 to DR12 come
from directed simulations of the RTL at 55d65a0 with a small bench of the review, which drives the ports as the
testbench does and checks every lane's data, but is not part of the repository.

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
     - pass: ``fills_per_fabric_cycle`` 1.000 at 8, run record *Sizing of the in-flight entries*. The floor was
       later raised to 11 by DR11, which counts the entries that the admission check keeps free, and the workload
       gives 1.000 at 11 as well.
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
     - The handshake outputs are gated with the reset root, a flop on the domain's clock (commit 1051cf9). They fall
       just after the assertion edge, a transfer at that edge completes and is cleared with the logic, and none follows
       until the domain leaves the reset. ``m_axi_arvalid`` can therefore stay high into the AXI link's reset for up to
       two ``fabric_clk`` edges, which the interface states as a deviation (RR2). Every clock gate except those of the
       FIFO words is forced on while its domain is in reset.
     - ``+test=core_reset`` and ``+test=fabric_reset``, which count the transfers at each assertion edge and fail a
       handshake output that is high at a later edge of the reset, the four-state reset simulation, the gate-level runs
       of sign-off from random and all-ones starts
     - Both runs pass (sign-off at 5a1f824 and b1c7fac, both revisions). The four-state simulation passes on the RTL
       and the synthesized netlist of 1051cf9 (run record *Reset outcomes at the ports of A0 and B0*). Sign-off's
       gate-level check passes all 12 runs on the synthesized and the routed netlist of 1051cf9 from random
       and all-ones starts, on the testbench of b1c7fac, which changes ``test_mode`` between clock edges (run record
       *Idle-bank phase on RTL without the counting model*).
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
   * - DR10
     - A group misses on four new lines, one in each bank, and is followed by hit groups that each have two lines in
       every bank (eight consecutive resident lines). Stage A replays each of them for two cycles, so it takes the next
       group from the I register in the cycle after its replay ends, and the one-cycle hole that the input stage leaves
       there never reaches stage L. No install gets a slot, and the X register holds a hit beat in every cycle, so no
       walk beat gets one either. Over 2,000 such groups the input stage made 668 holes, the four installs waited until
       the stream ended, and the missing lanes returned 4,015 cycles after their group was accepted (12,015 cycles over
       6,000 groups). With conflict-free hit groups in the same place they return in 56 cycles. The holes of commit
       316aca3 show the same, so the fix of DR1 never covered this case. A requester that frees tags as groups complete
       can keep such a stream going, so the group waits without bound.
     - high
     - A hole is counted only in the cycle in which it lands, when no lookup passes to stage A and stage A frees, so
       stage L is empty in the next cycle. While a hole is wanted and stage A kept lanes at the last edge, the lookup in
       the I register is held for the cycle in which stage A frees, and that cycle is the hole. The lookup held back
       waits behind a replaying group, so the latency rule in *Quartzite-GLB Interface*, section Latency and
       throughput, already allows its delay. The hold and the counts come from flops, so the allocator loop gains no
       path to ``idx_ready`` or to the I and A enables (commit 83bc83f).
     - ``+test=conflict``: a group missing on four new lines, one in each bank, ahead of 2,000 hit groups with two
       lines in every bank, and eight such groups inside a second stream of 2,000. Each must return in full within 112
       cycles of its acceptance while the stream still runs.
     - pass: all nine groups return within 58 cycles. On the RTL of 55d65a0 the run fails, and the first group returns
       after 4,015 cycles.
   * - DR11
     - Groups that each miss on four new lines, one in each bank with two lanes on each line, are offered back to back,
       and the memory answers in 12 fabric cycles. No group replays, so the admission check is never waived, and it
       closes the port while any bank has fewer than 3 free entries. The entry credits held per bank then average 5.96,
       and the R channel takes 877 beats in 1,200 fabric cycles (0.731 per cycle). The same stream reaches 1.000 at
       commit 316aca3, before the check, and also with the entry term alone removed from the check, and it then holds
       7.83 of the 8 entries of each bank on average, more than the 6.75 that the specification derives. The workload's
       miss phase still reaches 1.000, because its groups miss on eight lines each and replay, which waives the check.
       The floor of 8 entries per bank in *Quartzite-GLB Specification*, section Entry round
       trip, does not count the 3 entries that the check keeps free.
     - high
     - The floor of *Quartzite-GLB Specification*, section Entry round trip, counts the reserve, and
       ``INFLIGHT_PER_BANK`` is raised to 11. With 11 the stream reaches 1.000, and with 10 it reaches 0.953. The run
       record *Sizing of the in-flight entries* puts the cost at about 850 logic cells per entry, or about 2,500 for
       three.
     - ``+test=workload``, second miss phase: groups on four new lines, one in each bank, give
       ``fills_four_lines_per_fabric_cycle``, and the run fails below 1.0
     - pass: 1.000 at 11 entries (commit 7674469). On copies of the RTL with 8 and 10 entries the figure is 0.770 and
       0.977, and the run fails.
   * - DR12
     - Review of the holes sized to the demand and the admission check (commits 88d551f, dd1cee7 and 55d65a0). The
       diffs and the RTL of the input stage, allocator, fill buffers, walk and link unit were read, and the cases below
       were worked through cycle by cycle and run as directed simulations. DR10 and DR11 are the only faults found.
       The credits were never overdrawn. The allocator issues only against registered credits, and every counter stayed
       inside its pool in every cycle of every run. Nothing deadlocked. When ``admit`` closes the port the I register
       empties and holes are still made, and a bank without a credit offers its slot to installs. With ``res_ready`` low
       for 300 to 370 cycles in every 450 to 520, 2,991 of 3,000 groups were accepted only through the waiver and waited
       at most 424 cycles, and every lane returned once with its data. With 3 to 6 groups of slow misses (400 fabric
       cycles) holding entries, a group with two lines in every bank followed by conflict-free hits gave hits at 10 and
       11 cycles. Each came after an earlier group had waited at stage A from edge -2 on, which the interface excuses,
       and without that group the worst hit took 9 cycles. An install and a walk beat of different lines share a hole
       (1.4 holes per miss with a single-line miss every 8 groups). An isolated miss costs two holes, because its walk
       beat is not ready when its install's hole reaches the X register, and that is no fault. A core reset, an
       invalidate and a fabric reset, each with 3 installs and 1 walk beat waiting for holes, lost no lane apart from
       those that the core reset discards, and the traffic after them was served, with ``idx_ready`` back 67 cycles
       after the core reset. ``admit`` only reaches the D input of the flop that drives ``idx_ready``. On the routed
       layout of c62ec0d (the same RTL), timed at SS with the extracted wires and 5% derate, that input has 66.8 ps of
       slack, and the flop reaches the pin with 15.6 ps to spare within its 450 ps budget. These rest on the typical-only
       memory views and are estimates. A B0 probe takes an entry credit only in a cycle in which its bank issues
       nothing, so the three cycles after an admission still take at most the 3 credits that the check counted. That
       was worked by hand, because the B0 RTL is not written.
     - none
     - None beyond DR10 and DR11.
     - the directed simulations and the static timing of the routed layout above
     - Reviewed at 55d65a0. Not examined: gate-level runs, the B0 RTL, random traffic beyond the testbench's own runs
       (which the review did not rerun), sizes other than 8, 10 and 11 entries, and the port budget of ``idx_ready`` as
       sign-off counts the clock tree's latency. The protocol models leave out the holes and the admission check.
   * - DR13
     - ``core_rst_n`` falls alone 10 ps before a ``fabric_clk`` edge that accepts an AR. The copy of the core reset in the
       fabric domain also rose asynchronously, and it blocked the FIFO pop that goes with counting the read. The
       outstanding-read count, which only ``fabric_rst_n`` resets, could then take its enable inside the setup window while
       stepping from 7 to 8 and capture 15, so the count never reaches zero and no read is issued again. A lone fabric reset
       did the same to the core's entry states. Zero-delay simulation does not show it, timing analysis does not time the
       asynchronous assertion, and the crossing check sees a proper reset synchronizer.
     - high
     - Each reset reaches the other domain through a reset copy, two more plain flops on that domain's clock, so the
       running domain sees it change on its own edges. A write pointer crosses through three flops, one more than the
       copy, so a pointer that moves or clears as the writer's reset rises reaches a reader that has already stopped. A
       reset no longer opens the clock gates of the FIFO words, which the other side may still pop. The domain being
       reset stays in reset until its copy has come back and gone, so a short pulse cannot end before the other side has
       cleared its halves. Until the copy arrives the fabric side can still issue reads that the core requested before a
       core reset, and *Quartzite-GLB Interface*, section Resets, allows them up to the third ``fabric_clk`` edge.
     - ``make reset-crossing-check`` on the synthesized netlist (in CI), and ``+test=core_reset`` and
       ``+test=fabric_reset`` with each reset asserted 200, 50 and 10 ps before and 10 ps after an edge of the other
       clock at which a read or a beat is accepted
     - fixed at 52ffe3e (commits 4c2cf24, afe6116 and 52ffe3e). The check fails on the netlist of the first freeze
       (ad5f3c2) with 27 findings: the copy of ``core_rst_n`` reached 82 ``fabric_clk`` flops, ``m_axi_rready`` and the
       R FIFO's word gates, and the copy of ``fabric_rst_n`` reached 474 ``core_clk`` flops. It passes on the new netlist,
       and a netlist with a second flop on a copy fails it. The bench runs pass, with 2 late reads after each core reset,
       the last rising at the second edge. These runs show order and the absence of phantom reads only, because a
       zero-delay simulation has no metastability.
   * - DR14
     - ``INFLIGHT_PER_BANK`` entries of bank 0 are busy with misses and a group that hits one line of bank 0 is accepted.
       It reaches the allocator, finds no entry credit, and waits about 29 cycles for a fill, where the bound is 10. With
       ``fabric_rst_n`` held, it waits for the whole reset.
     - high
     - None needed. The admission check (DR1, DR11) keeps ``idx_ready`` low unless every bank's credits cover the next
       group and the two ahead of it, so an accepted group never waits for a credit unless it is behind a replay, which
       the latency rule excludes. The specification now states that hits go on during a fabric reset while the port is
       open, and that the port closes once a bank has fewer than three free entries.
     - ``+test=exhaust``: all 11 entries of bank 0 held by the memory, then a group on a resident line of bank 0.
       ``+test=fabric_reset``: a long fabric reset under hits and misses to bank 0
     - pass at 52ffe3e and at 7674469. The hit group is refused while the entries are held, and once accepted its hit
       comes at edge 9. During the fabric reset the port closes after 9 misses to bank 0, with 2 entries free, and the
       960 hit lanes accepted before that come at edge 9 at most.
   * - DR15
     - All entries of bank 0 are in flight and the next group waits at the allocator for an entry credit, with later
       groups in stages I and A. A fill of bank 0 then waits for a hole that cannot reach the allocator until the waiting
       group moves, which needs that fill. A walk beat that waits for its hole when the 64 link records run out is caught
       the same way.
     - high
     - None needed. An install uses any cycle in which the allocator issues nothing to its bank, and a bank without a
       credit issues nothing, so its slot serves installs while the group waits. A walk beat uses any cycle in which the
       X register holds no beat, which a stalled allocator also leaves.
     - ``+test=exhaust``: bank 0 full, a conflicting group in front so that the admission check is waived, a group
       waiting at the allocator for an entry, then the memory answers. Second form: all link records taken behind a
       full input stage
     - pass at 52ffe3e and at 7674469. The port stays closed for 288 cycles, and every group completes with its data
       once the memory answers, in both forms.
   * - DR16
     - The fabric runs with ``m_axi_arvalid`` high and ``m_axi_arready`` low, and ``core_rst_n`` is asserted alone. If the
       AR FIFO's reset withdrew the offered read, ``m_axi_arvalid`` would fall without a handshake, against AXI4.
     - high
     - None needed. The read on the port sits in the AR output register, which only ``fabric_rst_n`` resets. It stays
       valid until ``m_axi_arready``, counts as outstanding from its load, and its beat is taken and discarded before any
       new read is issued.
     - ``+test=core_reset``: arready held low over a core reset, released before and after the core reset ends. The AR
       check of every run fails a valid that falls or a payload that changes before arready.
     - pass at 52ffe3e and at 7674469. The address stays valid and unchanged until arready, is accepted once, its beat
       is dropped, and no later read comes before it returns.

Review of the reset change after freeze
=======================================

The change that gave each domain a reset root after RTL freeze (commit 1051cf9) was reviewed in the same way. The
reviewer had no part in it and read only the requirements and the changed sections (*Quartzite-GLB Interface*, section
Resets, and *Quartzite-GLB Specification*, section Clocks and resets and its RTL freeze paragraph). Each case was then
worked against the RTL. None of them is a fault of the design, so the RTL is unchanged. All seven were faults or gaps of
the text, which has been fixed in both documents. The runs are those of sign-off at 5a1f824 and again at b1c7fac (lock, design,
bench, coverage and mutants, both revisions) and the timing of the routed layout of 1051cf9 named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 26 7 26 18 18

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RR1
     - ``fabric_rst_n`` is low for 50 ps while the R FIFO holds beats. The review assumed that the pointer synchronizers
       keep running, so the core half would leave its reset at 4.6 ns with the old write pointer in its third flop and pop
       stale beats. The mirror case with a core pulse and the AR FIFO restarts the fabric half at 5.43 ns the same way.
     - high
     - None needed in the design. Each pointer synchronizer is reset with its half, by the same OR, so the core half
       holds zero in all three flops through 3.6 ns and samples the write pointer again at 4.6 ns, which has been zero
       since 1.83 ns. The text did not say so and bounded only how early a pointer may arrive. Clocks and resets now
       states the synchronizer reset and the order that matters: the writer clears less than 3.17 ns after the fall,
       and the reader samples again no earlier than 4.0 ns (5.33 ns on ``fabric_clk``), for any pulse width.
     - ``+test=core_reset`` and ``+test=fabric_reset``: pulses of 0.3 ns in mid-traffic and at 16 phases of both
       clocks, with reads outstanding, and the misses behind them must be served
     - text fixed. Pass on the RTL of 682e05a, run record *Reset pulses of any width on A0*.
   * - RR2
     - ``fabric_rst_n`` falls 0.4 ns before a ``fabric_clk`` edge, inside the 500 ps window. The root takes it only at the
       next edge, so ``m_axi_arvalid`` stays high for about 1.8 ns while the AXI link is in reset, where AXI4 wants ARVALID
       low. The AR row also counted a read as issued at an edge at which the memory is already in reset.
     - high (port rule, no data lost)
     - The registered gate stays, because a gate straight from the port would give the top a path from the reset pin to
       an output. The interface states the deviation (high up to just after the second ``fabric_clk`` edge after the
       fall) and requires the memory side, reset by the same ``fabric_rst_n``, to ignore the AR channel while in reset.
       The AR row now says that the read may not reach the memory and is issued again after the release.
     - ``+test=fabric_reset``: an AR transfer at each assertion edge, whose read must be issued again with its ID and line
     - pass (sign-off at 5a1f824, both revisions)
   * - RR3
     - The AXI restart bound of 10 ``fabric_clk`` cycles was taken from one measured phase. With the pointer
       synchronizers reset with their half, ``m_axi_arvalid`` of the first read issued again rises after edge 11 or 12,
       beyond the bound, and the text did not say which signal the bound is for.
     - medium
     - Clocks and resets derives the bounds from the stage counts at the worst phase, with one edge for a late-settling
       flop. The root falls after fabric edge 6 to 9, so ``m_axi_rready`` rises then and a beat can be taken by edge 10.
       ``m_axi_arvalid`` of the first read issued again rises after edge 10 to 13, three pointer flops and the output
       register later. The core root falls after core edge 11 or 12, and ``idx_ready`` rises after edge 77 at the latest,
       within 80. The interface gives the two AXI figures separately.
     - ``+test=fabric_reset`` fails unless ``m_axi_rready`` or an AR transfer comes within 10 edges, and
       ``+test=core_reset`` unless ``idx_ready`` rises within 80 cycles
     - pass (sign-off at 5a1f824, both revisions), at 8 fabric and 75 core cycles. Not tested: the AR figure alone and a sweep of the clock
       phases, and no zero-delay run shows a late-settling flop.
   * - RR4
     - No minimum low time was given. A 0.2 ns pulse on ``fabric_rst_n`` between two edges is caught by the block, which
       issues its reads again, while a memory side that samples its reset on ``fabric_clk`` misses it and still returns
       the old reads, so one ID is outstanding twice. A runt that sets the synchronizer's flops but not the copy's leaves
       the domain in reset until the next full pulse.
     - medium
     - The interface requires each reset port to stay low for two cycles of its own clock (2.0 ns for ``core_rst_n``,
       2.667 ns for ``fabric_rst_n``) and the memory side to act on every pulse of that width. A port low that long is
       seen at an edge with the full setup time, and it sets every asynchronous flop of the synchronizer and the copy.
       The runt case is outside the rule, and the design is not changed for it.
     - ``make reset-reach-check``: pulses on both stage flops, the request flop or one stage flop of each
       synchronizer, on the RTL and the three netlists. Not tested at exactly the minimum width.
     - text fixed. The runt that left a domain in reset was removed by 682e05a and fails on the RTL of 3f551f0,
       run record *Reset pulses of any width on A0*.
   * - RR5
     - The root samples an asynchronous event. It can settle late after an assertion inside its aperture, and it drives
       the handshake gates and every synchronous reset of its domain, so an output can carry a runt or the flops behind
       it can split between two edges. The text gave no settling time.
     - low
     - Clocks and resets gives the setup slack of each root's fan-out at SS with 5% OCV on the routed layout of 1051cf9:
       167.0 ps for the core root (204.2 ps to ``idx_ready``) and 398.4 ps for the fabric root (398.4 ps to
       ``m_axi_rready``), more than twice the root's clock-to-output delay of 65.2 ps. The kit gives no metastability
       data, so no failure rate is stated, and no second flop is added.
     - ``report_checks`` from both roots on the routed layout of 1051cf9 with the functional constraints
     - met, as above
   * - RR6
     - "A group offered from the first cycle after the release is accepted then" cannot hold, because ``idx_ready`` stays
       low for at least the 64 cycles of the tag clear, and "the release" could mean the port or the root.
     - low
     - The interface defines the end of a reset as the rise of its port. A group offered from the first cycle after the
       rise waits with its valid high and is accepted at the first edge at which ``idx_ready`` is high, within 80
       ``core_clk`` cycles of the rise.
     - ``+test=core_reset`` queues two miss groups for the first cycle after each core reset, and ``+test=fabric_reset``
       offers one after each fabric reset, and both require them served
     - pass (sign-off at 5a1f824, both revisions)
   * - RR7
     - Only the setup side of the reset timing was given. A port that falls shortly after an edge at the clock pin can
       still be seen at that edge when the clock reaches the root later than the port reaches its D input, also in
       test mode, where the port is the D input of the root and of the copy's last flop.
     - low
     - The interface gives the hold time of each port, in function and test mode at SS and FF, from the routed layout.
       The constraints handed to the top keep no hold check on the reset pins, because the interface allows either
       edge.
     - timing of the ports to the flops that take them on the routed layout of 1051cf9, with propagated clocks and
       extracted parasitics
     - given in *Quartzite-GLB Interface*, section Reset timing. Not simulated, since a zero-delay run has no such window.

Review of the reset handshake after freeze
==========================================

The change that raises each reset's copy from a request of its own synchronizer (commits 682e05a and a870d55) was
reviewed in the same way, by a reviewer who had no part in it and read only the requirements and the changed sections
(*Quartzite-GLB Specification*, section Clocks and resets, *Quartzite-GLB Interface*, section Resets, and the
integration notes, section Resets). Each case was then worked against the RTL. One was a fault of the design, which
commit 68e7f0d fixes. The others were faults or gaps of the text, fixed in the documents named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RS1
     - The root and the request both sampled the second stage, which the port sets without a clock. A runt that sets
       the second stage alone just before an edge can resolve to 1 in the root and 0 in the request. The core domain is
       then reset for one cycle and clears its FIFO pointers, while no copy reaches the fabric, whose halves keep
       theirs.
     - high
     - The root takes the reset from the request and the returned copy only (commit 68e7f0d), so only the request samples
       the second stage and every flop of the domain follows its decision. The assertion edge comes one edge after
       the request edge, and the interface counts its windows from there.
     - ``make reset-reach-check`` and the sign-off bench with the later assertion edge (run record *Reset pulses of any
       width on A0*); sign-off's crossing check of the release run. The metastable case itself cannot be simulated.
     - fixed in the design and in both documents
   * - RS2
     - A ``fabric_rst_n`` pulse shorter than the minimum can reset the block and not the memory side, or the memory
       side and not the block, so IDs are outstanding twice or beats never come.
     - high
     - Only ``core_rst_n`` may carry pulses of any width. ``fabric_rst_n`` must be driven without runts and held low for
       at least 2.667 ns, because it also resets the memory side (interface, Resets, and integration notes, Resets).
     - Nothing in the block can check it. The testbench's memory side acts on exactly the pulses that the block takes.
     - fixed in the text
   * - RS3
     - The specification discarded only the beats of reads issued before the copy arrived. A read that waits in the AXI
       output register with ARREADY low across a core reset seemed to be kept, so its ID could be outstanding twice.
     - medium
     - None needed in the design. A read is counted from its load into the output register, so one still waiting there
       is drained too. The specification now says so.
     - ``+test=core_reset``: ARREADY held low across a core reset; the address stays valid, is accepted once and its
       beat is dropped.
     - fixed in the text
   * - RS4
     - The interface gave ``m_axi_rready`` after fabric edge 7 at the earliest, and edge 9 and ``idx_ready`` edge 77 at
       the latest, and the specification added a flat 4.67 ns for late settling. A long pulse releases after fabric
       edge 6, a pulse on the first stage alone needs 10 and 78, and a late ``core_clk`` crossing can cost two fabric
       edges, so the fabric root can fall as late as fabric edge 14 (18.67 ns).
     - medium
     - The interface gives edge 6 at the earliest, 10 at the latest and 14 with late settling for ``m_axi_rready``, and
       78 for ``idx_ready``. The specification counts late settling per crossing in edges of the sampling clock (core
       root by edge 17, fabric root by edge 14). The 20 ns bound stands.
     - The testbench's release bounds (``glb_tb_pkg``) and ``make reset-reach-check``.
     - fixed in the text
   * - RS5
     - The window in which ``m_axi_arvalid`` can still rise after ``core_rst_n`` falls was given as three fabric edges,
       which holds only without delays. With the port inside the setup window and a late copy flop, a read can be loaded
       after the fifth edge.
     - low
     - The interface gives the fifth edge, and the third when the port falls at least 500 ps before an edge and no flop
       settles late. The load at the edge where the copy takes effect is not blocked, and the specification says so.
     - Text only. The window is a permission, which the testbench does not bound.
     - fixed in the text
   * - RS6
     - The text disagreed on which flops the port reaches: the specification had the port set the request, and Reset
       timing had the copy take the port through two flops.
     - low
     - The specification and the interface state once that a port sets only its two stage flops in function mode, and
       that it is a data input of the root and of the copy's second flop in ``test_mode``.
     - ``make reset-crossing-check``, which fails when an asynchronously set flop reaches another domain.
     - fixed in the text
   * - RS7
     - "Every clock gate's enable is forced on while its domain is in reset" left out flops that a copy clears. A FIFO
       read pointer behind a gate enabled by a pop would keep its value through a core reset.
     - low
     - None needed in the design. No flop that a copy clears or changes stands behind a clock gate, and the
       specification now says so. The FIFO words stay the only gated flops that a reset does not open.
     - Read from the RTL: every ``glb_clock_gate`` instance and the flops behind it.
     - fixed in the text

Review of the return-to-zero reset handshake of A1 and B2
=========================================================

The handshake of steppings A1 and B2 (``eco/a1/rtl.patch``) was reviewed by a reviewer who had no part in it and read
the requirements, the plan, the reset RTL with the patch, *Quartzite-GLB Specification*, section Clocks and resets,
and *Quartzite-GLB Interface*, section Resets. The reviewer ran about 57,000 simulations of ``glb_resets`` alone, in
which late settling was modelled by a first crossing flop that takes its input one edge late, and runs of the whole
RTL. The review found that the released fault is gone: in 832 cases of a second 0.2 ns core pulse 0 to 3 ns after the
request fell, the released RTL dropped the root within one reset 320 times and the patched RTL never, and no root fell
within one reset in pairs or in random sequences of four pulses under any of the three settling models. It found the
four faults below. None needed a change of the logic.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 26 18 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - RH1
     - A four-state simulation never leaves the reset. With the second stage set, the request takes request |
       ~acknowledge and the pending flop ~request & acknowledge at every edge, and the six flops of each direction that
       have no reset (request, pending, two copy flops and two return flops) stay unknown, so the roots and the
       handshake outputs do too. The released request took the second stage alone at the first edge. Hardware is not
       affected: all 128 start states took the reset and ended idle.
     - high
     - No spare flop has a reset, and the request must wait for a known acknowledge, so the logic stays and A1 and B2
       miss the four-state requirement. A four-state simulation of the top must start these six flops of each
       direction at 0 or 1 (*Quartzite-GLB Integration Notes*, section Steppings A1 and B2 in an A0 or B1 slot).
     - ``make reset-check`` (every flop unknown) fails on the RTL and netlists of A1 and B2 and passes on A0, B0 and
       B1; ``make reset-check-unknown-miss`` holds A1 and B2 to that failure. ``make reset-check-known-start`` (these
       six flops at a random 0 or 1) and ``make reset-check-states`` (every start state) pass on A1 and B2.
     - open, a listed miss
   * - RH2
     - The 20 ns release bound fails for a second reset that arrives while the last acknowledge is still high. A
       2.667 ns ``fabric_rst_n`` pulse that starts as the request falls, with every crossing one edge late, releases the
       fabric root 21.3 ns after the port rose, and a first stage set alone 25.3 ns. A core pulse of 0.2 ns gives
       20.8 ns. Without late settling the core root falls by edge 14 where the table says 11.
     - medium
     - The extra wait is the cost of a handshake that returns to zero. The bounds for this case are counted per
       crossing: both domains out of the reset by 27 ns, ``idx_ready`` by edge 82 (91 late), ``m_axi_rready`` after
       fabric edge 13 (19 late). The single-pulse bounds are unchanged.
     - The two-pulse sweep of ``make reset-reach-check`` (worst simulated release 16.9 ns); the late-settling figures
       rest on the count in *Quartzite-GLB Steppings A1 and B2*, section Release bounds.
     - fixed in the text
   * - RH3
     - The pending flop samples the second stage when the request is low and the acknowledge high. If the port falls
       in its setup window as the acknowledge falls, an unsettled pending flop can give the root 0 and the request 1 at
       the next edge. ``make reset-timing`` also stopped on A1, since it expected the request alone to sample the stage
       flops, and in the layout the fabric pending flop comes from the ``axi`` group, 100 um from the synchronizer.
     - medium
     - ``scripts/reset_timing.tcl`` takes the request and one pending flop as samplers and gives the settling slack of
       each. In every state at most one of them depends on the second stage.
     - ``make reset-timing`` on the routed A1 and B2 (pending settling slack 672.7 ps core and 856.6 ps fabric in A1),
       and the slew report of the ECO stage.
     - fixed
   * - RH4
     - The pending flop has no scan, and in capture the request flop takes its value, which no pattern sets and no
       chain reads. The gates that build its input cannot be tested.
     - low
     - None in metal: the spare flops are ``DFFHQNx2`` without scan. The integration notes tell the top's ATPG to
       mask the request flops and to take the pending flops as unknown. A full-layer revision would use a scan flop.
     - ``make scan-check`` on A1 and B2, with the chains unchanged. No test covers the untested gates.
     - open, as stated
