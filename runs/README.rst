Runs
====

Each row is one run that decided something. Slack is in ps at the slow corner
and area in um2 of standard cells, without the memories. The memories' LEF
outlines cover 13,619 um2 (8 data macros of 33.25 x 46.8 um and 5 register
files of 8.36 x 28.0 um), which the layout and the utilization count, and where
a record gives the design area of a layout, that figure is taken off it. Their
Liberty gives them 13,286 um2 (1,517.4 and 229.3 um2 each), which synthesis
counts and leaves out of its cell area. Figures from synthesis rest on its
estimate of the layout, and every timing figure rests on the typical-only
memory views.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - `synth-a0-first <synth-a0-first.rst>`_
     - synthesis and equivalence
     - +3 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 8,401
   * - `synth-a0-sizing <synth-a0-sizing.rst>`_, INFLIGHT_PER_BANK 8 / 10 / 12
     - synthesis
     - +2 to +3 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 8,401 / 8,709 / 8,993
   * - `place-a0-first-netlists <place-a0-first-netlists.rst>`_
     - placement with stitched scan chains
     - core_clk +43.2, fabric_clk +292.4 (ideal clocks)
     - 0
     - not timed
     - 11 GCells (one track each)
     - not routed
     - 10,115 with taps
   * - `bench-a0-function <bench-a0-function.rst>`_
     - testbench, coverage and mutants on RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 48,667 logic cells (synthesis)
   * - `route-a0-first-layout <route-a0-first-layout.rst>`_
     - routed, GDS; sign-off of timing and layout groups
     - +50.6 (sign-off, worst of both clocks)
     - 0
     - +7.1 (FF)
     - 9 gcell edges one track over the derated capacity
     - 0
     - not recorded
   * - `route-a0-port-buffers <route-a0-port-buffers.rst>`_
     - routed, GDS; sign-off of timing and layout groups
     - +53.6 (sign-off, func SS)
     - 0
     - +6.2 (FF)
     - 18 gcell edges one track over the derated capacity
     - 0
     - not recorded
   * - `signoff-a0-frozen <signoff-a0-frozen.rst>`_
     - frozen A0 to GDS; whole sign-off, SIGNOFF PASS
     - +44.7 (func SS)
     - 0
     - +6.6 (FF)
     - none reported by the router
     - 0
     - 11,638
   * - `signoff-a0-resets <signoff-a0-resets.rst>`_
     - A0 with the reset copies (RTL of 52ffe3e) to GDS; whole sign-off, SIGNOFF PASS
     - +58.1 (func SS)
     - 0
     - +3.9 (FF)
     - 16 gcell edges one track over the derated capacity
     - 0
     - 11,353
   * - `views-a0 <views-a0.rst>`_
     - hand-off views of the routed A0 and B0 of signoff-a0-resets and signoff-b0, checked against their flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-b0 <signoff-b0.rst>`_
     - B0 in the A0 floorplan to GDS; whole sign-off, SIGNOFF PASS
     - +57.6 (func SS)
     - 0
     - +4.9 (FF)
     - 9 gcell edges one track over the derated capacity
     - 0
     - 12,081
   * - `scan-a0-leaf-order <scan-a0-leaf-order.rst>`_
     - A0 and B0 routed with the chains stitched again by clock leaf; sign-off slack and power
     - +62.2 (func SS; B0 +63.8)
     - 0
     - +8.6 (FF; B0 +8.6)
     - 9 gcell edges one track over the derated capacity (B0 22)
     - 0
     - 11,097 (B0 11,703)
   * - `place-a0-hotspot <place-a0-hotspot.rst>`_
     - A0 to global route with placement screens over the crossbar; no guide kept
     - +4.1 to +70.8 (flow, global route, core_clk); base with the flow's seed +43.3 and +46.8
     - 0
     - not timed at sign-off
     - 3 to 107 router edges over capacity; base with the flow's seed 16 and 9
     - not routed in detail on the current flow
     - 11,265 to 11,837 with taps
   * - `grid-a0-ir <grid-a0-ir.rst>`_
     - A0 and B0 routed with the register files' own grid; sign-off power, IR, slack and routing
     - +66.6 (worst of both modes at SS; B0 +69.8)
     - 0
     - +8.4 (FF; B0 +8.1)
     - 21 gcell edges one track over the derated capacity (B0 20)
     - 0
     - not recorded
   * - `views-release <views-release.rst>`_
     - hand-off views of both revisions in both modes, written and checked against the flat routed block
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-clean <signoff-clean.rst>`_
     - A0 and B0 rebuilt from a clean checkout to GDS; whole sign-off of both with --record, own checks and views checks
     - +66.6 (A0, func SS; B0 +69.8)
     - 0
     - +8.4 (FF; B0 +8.1)
     - 21 gcell edges one track over the derated capacity (B0 20)
     - 0
     - 11,100 (B0 11,686)
   * - `signoff-release <signoff-release.rst>`_
     - release 1.0 (9c8cd4e): one make signoff from a clean checkout; SIGNOFF PASS of both with --release, B0 views check failed
     - +66.6 (A0, func SS; B0 +69.8)
     - 0
     - +8.4 (FF; B0 +8.1)
     - 21 gcell edges one track over the derated capacity (B0 20)
     - 0
     - 11,100 (B0 11,686)
   * - `place-release-units <place-release-units.rst>`_
     - placed and routed A0 and B0 of release 1.0, measured: where each unit's cells lie and the fill of each region
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `views-a0-no-instance-derate <views-a0-no-instance-derate.rst>`_
     - models of both release layouts with the input hold arcs written from short port nets, checked with no derate or margin on the instance; both pass
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `reset-a0-registered-handshakes <reset-a0-registered-handshakes.rst>`_
     - registered reset roots (1051cf9) through detailed routing; reset budgets and port-to-port paths at SS
     - +93.4 (sign-off slack, func SS); reset room 693.7 and 735.2
     - 0
     - +9.5 (FF, sign-off slack)
     - 32 gcell edges over at global route
     - 0
     - 11,754
   * - `route-a0-port-buffers-held <route-a0-port-buffers-held.rst>`_
     - A0 and B0 from the release placement to the final layout with every port buffer held at its pin; sign-off slack and electrical, views checks (B0 failed on the core_rst_n bound)
     - +66.4 (A0, func SS; B0 +49.8)
     - 0
     - +6.4 (FF; B0 +8.2)
     - 11 gcell edges one track over the derated capacity (B0 12)
     - 0
     - not recorded
   * - `place-a0-spares <place-a0-spares.rst>`_
     - release netlists with spare cells to GDS; CI placement checks, own checks and sign-off of timing and netlist groups
     - +61.7 (A0, func SS; B0 +68.1)
     - 0
     - +7.8 (FF; B0 +8.7)
     - 5 gcell edges one track over the derated capacity (B0 31)
     - 0
     - 11,151 (B0 11,652), without the 57 of the spares
   * - `timing-a0-shift-and-groups <timing-a0-shift-and-groups.rst>`_
     - release 1.0 timed again in OpenSTA: cause of the shift-mode gap, constraint check, slack by path group, Gray pointer spread; shift fix failed sign-off and was taken back
     - +66.6 (A0, func SS; B0 +69.8)
     - 0
     - +8.4 (FF; B0 +8.1)
     - n/a
     - n/a
     - n/a
   * - `checks-a0-scan-reset <checks-a0-scan-reset.rst>`_
     - scan shift and four-state reset checks of the synthesized and placed A0 netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-a0-reset-outcomes <bench-a0-reset-outcomes.rst>`_
     - testbench: the transfer at the assertion edge of each port for each reset alone, failing on the RTL of release 1.0 and passing on the reset roots
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-a0-idle-bank-rule <bench-a0-idle-bank-rule.rst>`_
     - testbench: the idle-bank clock edge count fails on RTL without the counting model and is skipped with its reason on netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-a0-reset-pulses <bench-a0-reset-pulses.rst>`_
     - testbench: 0.3 ns reset pulses in mid-traffic and over the clock phases, and pulses on parts of the reset flops on the RTL and all three netlists; release bounds derived and met, stuck reset on the RTL of 3f551f0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-1.1-record <signoff-1.1-record.rst>`_
     - figures of release 1.1 recorded from the sign-off groups that make them; B0 crossing check failed on a chain ending on a synchronizer's second stage
     - +46.7 (A0, func SS; B0 +99.0)
     - 0
     - +7.9 (FF; B0 +8.9)
     - n/a
     - 0 (router)
     - 11,339 (B0 11,775)
   * - `signoff-release-1.1 <signoff-release-1.1.rst>`_
     - release 1.1 (2ba8579): one make signoff from a clean checkout; SIGNOFF PASS of both with --release, every own check and both views checks passed
     - +46.7 (A0, func SS; B0 +94.3)
     - 0
     - +7.9 (FF; B0 +9.0)
     - n/a
     - 0
     - 11,339 (A0)
   * - `signoff-1.2-record <signoff-1.2-record.rst>`_
     - sign-off groups with --record on a build of 2592b81, which renewed runs/signoff.csv for release 1.2
     - +38.0 (A0, func SS; B0 +53.3)
     - 0
     - +8.8 (FF; B0 +8.0)
     - n/a
     - 0
     - 11,316 (A0)
   * - `signoff-release-1.2 <signoff-release-1.2.rst>`_
     - release 1.2 (fb9ae66): one make signoff from a clean checkout, no step by hand; SIGNOFF PASS of both with --release, every own check and both views checks passed
     - +38.0 (A0, func SS; B0 +53.3)
     - 0
     - +8.8 (FF; B0 +8.0)
     - n/a
     - 0
     - 11,316 (A0)
   * - `bench-b1-page-rule <bench-b1-page-rule.rst>`_
     - testbench: B1's page rule; the B1 testbench fails 4 of 12 runs on B0 with 4 reads of unmapped pages and passes all 12 on B1 with none; synthesis of B1
     - +4 (estimate)
     - 0 (estimate)
     - not timed
     - n/a
     - n/a
     - 9,577 (synthesis, 55,853 logic cells)
   * - `grid-b0-clock-buffer-drop <grid-b0-clock-buffer-drop.rst>`_
     - A0 and B0 routed with the memory clock buffers on the via stacks; sign-off power, IR and the drop goal
     - +108.8 (flow, core_clk, func SS; B0 +64.7)
     - 0
     - +6.3 (flow, FF; B0 +9.5)
     - 7 gcell edges over (B0 19)
     - 0 (router)
     - 11,539 (B0 11,989)
   * - `timing-a0-reset-test-mode <timing-a0-reset-test-mode.rst>`_
     - release 1.1 layouts timed again: reset ports clocked in shift mode, reset setup, hold and settling, scan_en at the SE pins, models' bound at 1.0 ps; sign-off's constraint and slack checks pass on A0, the views check fails on the delivered shift constraints of the reset ports
     - +46.7 (A0, func SS, sign-off)
     - 0
     - +7.9 (FF, sign-off)
     - n/a
     - n/a
     - n/a
   * - `eco-b1-spares <eco-b1-spares.rst>`_
     - B1 as a metal-only ECO on the routed B0 of release 1.1: 24 spares, 66 nets rerouted, base layers unchanged; sign-off 29 passed, crossings and record failed on the older base
     - +94.3 (func SS, as B0)
     - 0
     - +9.0 (FF, as B0)
     - n/a
     - 0
     - 11,813 (as B0)
   * - `signoff-release-1.3 <signoff-release-1.3.rst>`_
     - release 1.3 (12b4837): one make signoff from a clean checkout, no step by hand; A0 and B0 rebuilt, B1 by its ECO stage on the rebuilt B0 (24 spares, 66 nets rerouted, base layers unchanged); SIGNOFF PASS of all three with --release, every own check and all three views checks passed
     - +38.0 (A0, func SS; B0 +53.3, B1 +52.9)
     - 0
     - +8.8 (FF; B0 and B1 +8.0)
     - n/a
     - 0
     - 11,316 (A0)
   * - `masks-release-1.3-digests <masks-release-1.3-digests.rst>`_
     - digests of every layer of the A0, B0 and B1 GDS of release 1.3; the stepping comparison on B1 against B0 and four broken copies
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `bench-reset-two-pulse <bench-reset-two-pulse.rst>`_
     - two-pulse reset sweep (7,047 pairs): fails on A0, B0 and B1 by the erratum, passes on A1 and B2; four-state runs from a random start and from every start state of the handshake
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `grid-stub-ends <grid-stub-ends.rst>`_
     - open rail ends of A0, B0 and B1 with their currents (worst 6.97 mV); grid solve with rail-end straps for the next full-layer layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `grid-bumps <grid-bumps.rst>`_
     - static drop of the released A0 and B1 fed at the chip's bumps: 3.978% and 3.969% on VSS, over the 2% limit (open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `eco-a1-b2-reset <eco-a1-b2-reset.rst>`_
     - A1 and B2 by their ECO stages on the routed A0 and B1 of release 1.3: 18 spares each, 34 and 38 nets rerouted, masks on M1 to M7 and V1 to V6 only; SIGNOFF PASS of both (30 passed) with --record
     - +38.6 (A1, func SS; B2 +51.9)
     - 0
     - +8.8 (A1, FF; B2 +8.1)
     - n/a
     - 0
     - 11,316 (A1, as A0)
   * - `signoff-release-1.4-plan <signoff-release-1.4-plan.rst>`_
     - run order and time estimate of the release 1.4 run; own checks of A0 side by side in 23 min against 71
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-release-1.4 <signoff-release-1.4.rst>`_
     - release 1.4 (c2ee6cc): one make signoff from a clean checkout in 89 min, no step by hand; A0, B0 and B1 rebuilt equal to their released masks on all 46 layers; A1 and B2 by their ECO stages, SIGNOFF PASS of both with --release, own checks and views checks passed
     - +38.6 (A1, func SS; B2 +51.9)
     - 0
     - +8.8 (A1, FF; B2 +8.1)
     - n/a
     - 0
     - 11,316 (A1, as A0)
   * - `place-a0-one-unconstrained-port <place-a0-one-unconstrained-port.rst>`_
     - placement stops on one unconstrained endpoint (7ae70a3): a copy of A0 without the output delay of ``idx_ready`` stopped with 1 endpoint; A0 as it stands passed
     - +76.1 (ideal)
     - n/a
     - n/a
     - n/a
     - n/a
     - 24,615 (design area)
   * - `checks-reset-unknown-start <checks-reset-unknown-start.rst>`_
     - four-state reset with every flop unknown at power-up: A0, B0 and B1 pass; A1 and B2 miss, all five control outputs unknown to the end, listed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `signoff-release-1.5 <signoff-release-1.5.rst>`_
     - release 1.5 (c019661): one make signoff from a clean checkout in 49 min, no step by hand; A0, B0 and B1 equal to their released masks on all 46 layers; A1 and B2 SIGNOFF PASS with --release, 12 own checks each passed, with the unknown-start miss held
     - +38.6 (A1, func SS; B2 +51.9)
     - 0
     - +8.8 (A1, FF; B2 +8.1)
     - n/a
     - 0
     - 11,316 (A1, as A0)
